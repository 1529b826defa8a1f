# The 130 MHz grade, built from the RTL on the later kit release into its own folder. Its stages
# are the base grade's, run with the grade's netlist, constraints, kit and the settings folder
# that holds what the grade changes.

FAST_SETTINGS = flow/valbonne_rng_fast/settings
FAST_NETLIST = $(FAST)/synth/valbonne_rng.v
FAST_SDC = constraints/fast/func.sdc
FAST_KIT_FILES = $(addprefix $(KIT_UPDATE)/,sg13g2_tech.lef sg13g2_stdcell.lef setRC.tcl rcx_patterns.rules \
  $(KIT_CORNERS:%=sg13g2_stdcell_%.lib))
FAST_VARS = FLOW=$(FAST) NETLIST=$(FAST_NETLIST) SDC=$(FAST_SDC) LEVEL_SETTINGS=$(FAST_SETTINGS) \
  LEVEL_FILES="$(FAST_KIT_FILES)"
SIGNOFF_FAST_CONFIG = signoff/valbonne_rng_fast.toml

.PHONY: fast-synth fast-floorplan fast-place fast-clock fast-route fast-final fast-ci-place fast-path-classes fast-early fast-check-floorplan \
  fast-equivalence-placed

# Synthesis reads the later kit's views, which hold no banned cell, and bars the banned masters
# as well, so that a cell coming back into the views would still be refused.
FAST_SYNTH_VARS = SYNTH_DIR=$(FAST)/synth SYNTH_SDC=$(FAST_SDC) SYNTH_TECH_LEF=$(KIT_UPDATE)/sg13g2_tech.lef \
  SYNTH_SLOW_LIB=$(KIT_UPDATE)/sg13g2_stdcell_slow_1p08V_125C.lib SYNTH_EXCLUDED_CELLS="$(METAL_BANNED)" \
  SYNTH_DEFINES="$(FAST_DEFINES)"

fast-synth: kit-update
	$(MAKE) --no-print-directory synth $(FAST_SYNTH_VARS)
	$(call metal_banned,$(FAST_NETLIST))

fast-floorplan fast-place fast-clock fast-route fast-final fast-ci-place fast-path-classes fast-check-floorplan: fast-%: fast-synth
	$(MAKE) --no-print-directory $* $(FAST_VARS)

fast-equivalence-placed: fast-ci-place
	$(MAKE) --no-print-directory equivalence NETLIST=$(FAST)/ci_place.v EQ_DIR=build/eq_fast_placed $(FAST_SYNTH_VARS)

fast-early: fast-ci-place fast-source
	signoff run $(SIGNOFF_FAST_CONFIG) --early $(FAST)/ci_place.def --out build/signoff/early_fast

# The grade from the RTL to GDS, its views, the sign-off command and the own checks. It shares
# nothing with the base levels but the RTL and the derived kit.
.PHONY: signoff-fast
signoff-fast: fast-source
	$(MAKE) fast-final fast-bench
	$(MAKE) handoff check-views abstract-compare HANDOFF_NAME=fast
	signoff run $(SIGNOFF_FAST_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)
	$(MAKE) own-checks-fast own-checks-fast-bad
	$(MAKE) macro-energy LEVEL=fast
