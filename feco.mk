# functional ECO of the base grade: epoch time tags on the metal revision's routed database

FECO = build/feco
FECO_SRC = $(FECO)/src
FECO_DEFINES = RNG_TIME_TAG=1 RNG_MASK_REVISION=3
FECO_NETLIST = $(FECO)/synth/valbonne_rng.v
SIGNOFF_FECO_CONFIG = signoff/valbonne_rng_feco.toml

.PHONY: feco-source feco-synth feco-equivalence

# reference netlist, on the later kit without the banned cells
FECO_SYNTH_VARS = SYNTH_DIR=$(FECO)/synth SYNTH_TECH_LEF=$(KIT_UPDATE)/sg13g2_tech.lef \
  SYNTH_SLOW_LIB=$(KIT_UPDATE)/sg13g2_stdcell_slow_1p08V_125C.lib SYNTH_EXCLUDED_CELLS="$(METAL_BANNED)" \
  SYNTH_DEFINES="$(FECO_DEFINES)"

feco-synth: kit-update
	$(MAKE) --no-print-directory synth $(FECO_SYNTH_VARS)
	$(call metal_banned,$(FECO_NETLIST))

feco-equivalence: feco-synth
	$(MAKE) --no-print-directory equivalence NETLIST=$(FECO_NETLIST) EQ_DIR=build/eq_feco $(FECO_SYNTH_VARS)
