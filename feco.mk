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

# the added logic alone, on the same kit views, and its cells for the ECO stage
FECO_PATCH = $(FECO)/patch
FECO_PATCH_RTL = rtl/rng_pkg.sv eco/feco_patch.sv
FECO_PATCH_SDC = constraints/feco_patch.sdc

$(FECO_PATCH)/patch.key: tools/feco_patch.tcl $(FECO_PATCH_SDC) $(FECO_PATCH_RTL) $(KIT_UPDATE)/changes.txt FORCE
	@mkdir -p $(FECO_PATCH)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(SYNTH_THREADS) $(METAL_BANNED)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FECO_PATCH)/feco_patch.v: $(FECO_PATCH)/patch.key | kit-update
	SLOW_LIB=$(KIT_UPDATE)/sg13g2_stdcell_slow_1p08V_125C.lib TECH_LEF=$(KIT_UPDATE)/sg13g2_tech.lef \
	  SYNTH_EXCLUDED_CELLS="$(METAL_BANNED)" PATCH_SDC=$(FECO_PATCH_SDC) \
	  $(PATCH_SYNTH) $(FECO_PATCH) $(SYNTH_THREADS) $(FECO_PATCH_RTL) > $(FECO_PATCH)/synth.log 2>&1 || \
	  { tail -n 30 $(FECO_PATCH)/synth.log; exit 1; }
	$(call metal_banned,$@)

# the reference netlist gives the registers' names, so it is synthesized first
$(FECO_PATCH)/cells.tsv: $(FECO_PATCH)/feco_patch.v scripts/patch_cells.py feco-synth
	python3 scripts/patch_cells.py $< $@ --reference $(FECO_NETLIST)

# The ECO is a script on the routed metal revision. It starts only from the metal DEF that was
# signed off, adds the patch and its clock, reset, scan and repair cells in free sites, and routes
# only the new and changed nets.
FECO_START_SHA ?= runs/metal_def.sha256
FECO_SCRIPTS = $(COMMON) $(BLOCK)/feco.tcl $(foreach name,floorplan pdn clock route eco spares scan feco,$(BLOCK)/settings/$(name).tcl) \
  scripts/scale_spef.py
FECO_ENV = FLOW_BUILD=$(FECO) SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOOKS=$(FLOW_HOOKS) \
  START_DEF=$(METAL)/final.def START_DEF_SHA=$(FECO_START_SHA) KIT_UPDATE=$(KIT_UPDATE) FECO_PATCH=$(FECO_PATCH)/cells.tsv

.PHONY: feco feco-check-gds

feco: $(FECO)/final.gds $(FECO)/reports/shift_summary.rpt
	cat $(FECO)/reports/feco_summary.rpt $(FECO)/reports/shift_summary.rpt

$(FECO)/feco.key: $(FECO_SCRIPTS) $(METAL)/metal.key $(FECO_START_SHA) $(FECO_PATCH)/cells.tsv $(KIT_UPDATE)/changes.txt FORCE
	@mkdir -p $(FECO)
	@{ sha256sum $(filter-out FORCE,$^) $(ECO_KIT_FILES); echo '$(PNR)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FECO)/final.odb: $(FECO)/feco.key | $(METAL)/final.odb
	$(FECO_ENV) $(PNR) $(BLOCK)/feco.tcl > $(FECO)/feco.log 2>&1 || { tail -n 30 $(FECO)/feco.log; exit 1; }

$(FECO)/gds.key: $(FECO)/feco.key scripts/def_to_gds.py FORCE
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FECO)/final.gds: $(FECO)/gds.key | $(FECO)/final.odb
	python3 scripts/def_to_gds.py --inputs $(FECO)/gds_inputs.txt --def $(FECO)/final.def --out $@ \
	  > $(FECO)/gds.log 2>&1 || { tail -n 20 $(FECO)/gds.log; exit 1; }
	tail -n 1 $(FECO)/gds.log

$(FECO)/reports/shift_summary.rpt: $(FECO)/final.odb $(BLOCK)/timing_shift.tcl $(SHIFT_SDC)
	$(FECO_ENV) $(PNR) $(BLOCK)/timing_shift.tcl > $(FECO)/timing_shift.log 2>&1 || \
	  { tail -n 30 $(FECO)/timing_shift.log; exit 1; }

feco-check-gds: $(FECO)/final.gds
	python3 scripts/check_gds.py --inputs $(FECO)/gds_inputs.txt --def $(FECO)/final.def --gds $(FECO)/final.gds

# Release 1.5's check that the time tag left the other levels' netlists at those of release 1.4
# (runs/netlists_1.4.sha256). It passes at commit 9807412 and is outside the build and CI, since
# the record's sequence number mended in the shared RTL changed every netlist.
.PHONY: feco-released
feco-released: synth metal-synth fast-synth
	sha256sum --check runs/netlists_1.4.sha256

# Own checks of the level. The start is the ECO database, on which the metal revision built: the
# ECO returns the two spares that the revision used to the ties they had there, and moves no cell.
OWN_FECO = --layout $(FECO) --name valbonne_rng_feco --frozen $(ECO) --floorplan $(FLOW)/floorplan.def \
  --chains $(FECO)/scan_chains.txt --base $(FLOW)/final.def

.PHONY: own-checks-feco own-checks-feco-bad feco-abstract-compare

own-checks-feco: $(FECO)/final.odb $(FLOW)/final.odb
	$(OWN_CHECKS) $(OWN_FECO)

own-checks-feco-bad: $(FECO)/final.odb
	$(OWN_CHECKS) --bad $(OWN_FECO)

feco-abstract-compare:
	python3 scripts/compare_abstract.py --base views/frozen/valbonne_rng.lef --lef build/handoff/feco/valbonne_rng.lef

# the ECO record, written into the build and compared with the committed one
FECO_RECORD = $(FECO)/record
FECO_RECORD_FILES = --changes-built $(FECO_RECORD)/feco_changes.txt --changes-kept runs/feco_changes.txt

.PHONY: feco-record feco-record-compare feco-record-update

feco-record: $(FECO)/final.odb
	mkdir -p $(FECO_RECORD)
	python3 scripts/feco_record.py --start $(METAL)/final.def --final $(FECO)/final.def --changes $(FECO)/feco_changes.tsv \
	  --summary $(FECO)/reports/feco_summary.rpt --out $(FECO_RECORD)/feco_changes.txt

feco-record-compare: feco-record
	cmp $(FECO_RECORD)/feco_changes.txt runs/feco_changes.txt || \
	  { diff $(FECO_RECORD)/feco_changes.txt runs/feco_changes.txt | head -20; echo "the ECO record changed"; exit 1; }

feco-record-update: feco-record
	cp $(FECO_RECORD)/feco_changes.txt runs/feco_changes.txt

# the level from the metal revision, its views, the sign-off command and the own checks
.PHONY: signoff-feco
signoff-feco: signoff-metal
	$(MAKE) feco-synth feco-source
	$(MAKE) feco feco-bench feco-check-gds
	$(MAKE) handoff check-views HANDOFF_NAME=feco
	$(MAKE) feco-abstract-compare
	signoff run $(SIGNOFF_FECO_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)
	$(MAKE) feco-record-compare own-checks-feco own-checks-feco-bad
	$(MAKE) macro-energy LEVEL=feco

# the routed layout, drawn into the build, and copied into the documents by feco-picture alone
$(FECO)/routed.png: $(FECO)/final.odb scripts/routed_picture.tcl
	FLOW_BUILD=$(FECO) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(THREADS) \
	  scripts/routed_picture.tcl > $(FECO)/routed_picture.log 2>&1 || { tail -n 20 $(FECO)/routed_picture.log; exit 1; }

.PHONY: feco-picture
feco-picture: $(FECO)/routed.png
	mkdir -p doc/images
	cp $< doc/images/routed_feco.png
