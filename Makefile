include tools/tools.mk

FLOW = build/flow
BLOCK = flow/valbonne_rng
NETLIST ?= build/synth/valbonne_rng.v
SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
# A level other than the base grade gives the folder of the settings that it changes, and the
# files that it reads beyond the base grade's, such as the later kit.
LEVEL_SETTINGS ?=
LEVEL_FILES ?=
level_settings = $(if $(LEVEL_SETTINGS),$(wildcard $(addprefix $(LEVEL_SETTINGS)/,$(addsuffix .tcl,$(1)))))
FLOW_ENV = FLOW_BUILD=$(FLOW) NETLIST=$(NETLIST) SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_HOOKS=$(FLOW_HOOKS) $(if $(LEVEL_SETTINGS),LEVEL_SETTINGS=$(LEVEL_SETTINGS) KIT_UPDATE=$(KIT_UPDATE))
COMMON = flow/lib/common.tcl $(BLOCK)/setup.tcl

.PHONY: floorplan place clock route gds final check-gds drc ci-place census check-floorplan check-floorplan-bad \
  pictures clean-flow FORCE

floorplan: $(FLOW)/1_floorplan.odb

place: $(FLOW)/5_place.odb
	cat $(FLOW)/reports/place_summary.rpt

clock: $(FLOW)/6_clock.odb
	cat $(FLOW)/reports/clock_summary.rpt

route: $(FLOW)/final.odb
	cat $(FLOW)/reports/route_summary.rpt $(FLOW)/reports/final_summary.rpt

gds: $(FLOW)/final.gds

final: gds check-gds $(FLOW)/reports/shift_summary.rpt $(FLOW)/reports/census.rpt $(FLOW)/routed.png

# cells by the step that placed them, and the instances that the later kit release bans
$(FLOW)/reports/census.rpt: $(FLOW)/final.odb scripts/cell_census.py
	python3 scripts/cell_census.py --def $(FLOW)/final.def --out $@

ci-place: $(FLOW)/4_global_place.odb
	cat $(FLOW)/reports/scan_stitch.rpt

# A stage reruns when the content of its inputs changes: each key holds a hash of the stage's
# scripts, the key of the stage before it and the layout command, and is rewritten only when
# that hash changes.
define stage
$(FLOW)/$(1).key: $(2) FORCE
	@mkdir -p $(FLOW)
	@{ sha256sum $$(filter-out FORCE,$$^); echo '$$(PNR)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW)/$(1).odb: $(FLOW)/$(1).key | $(3)
	$$(FLOW_ENV) $$(PNR) $(BLOCK)/$(4).tcl > $(FLOW)/$(1).log 2>&1 || { tail -n 30 $(FLOW)/$(1).log; exit 1; }
endef

$(eval $(call stage,1_floorplan,$(NETLIST) $(SDC) $(COMMON) $(BLOCK)/floorplan.tcl $(BLOCK)/settings/floorplan.tcl $(BLOCK)/pins.lef \
  $(call level_settings,kit floorplan) $(LEVEL_FILES),,floorplan))
$(eval $(call stage,2_scan,$(FLOW)/1_floorplan.key $(BLOCK)/scan.tcl $(BLOCK)/settings/scan.tcl \
  $(call level_settings,scan),$(FLOW)/1_floorplan.odb,scan))
$(eval $(call stage,3_pdn,$(FLOW)/2_scan.key $(BLOCK)/pdn.tcl $(BLOCK)/settings/pdn.tcl \
  $(call level_settings,pdn),$(FLOW)/2_scan.odb,pdn))
$(eval $(call stage,4_global_place,$(FLOW)/3_pdn.key $(BLOCK)/global_place.tcl $(BLOCK)/spares.tcl $(BLOCK)/settings/spares.tcl $(BLOCK)/stitch.tcl $(BLOCK)/ports.tcl $(BLOCK)/settings/floorplan.tcl $(BLOCK)/settings/scan.tcl $(BLOCK)/settings/place.tcl \
  $(call level_settings,spares place),$(FLOW)/3_pdn.odb,global_place))
$(eval $(call stage,5_place,$(FLOW)/4_global_place.key $(BLOCK)/place.tcl $(BLOCK)/settings/place.tcl \
  $(call level_settings,place),$(FLOW)/4_global_place.odb,place))
$(eval $(call stage,6_clock,$(FLOW)/5_place.key $(BLOCK)/clock.tcl $(BLOCK)/settings/clock.tcl \
  $(call level_settings,clock),$(FLOW)/5_place.odb,clock))
$(eval $(call stage,7_route,$(FLOW)/6_clock.key $(BLOCK)/route.tcl $(BLOCK)/settings/route.tcl \
  $(call level_settings,route),$(FLOW)/6_clock.odb,route))
$(eval $(call stage,final,$(FLOW)/7_route.key $(BLOCK)/final.tcl scripts/scale_spef.py,$(FLOW)/7_route.odb,final))

# GDS, streamed by KLayout from the routed DEF with the kit's cell and SRAM layouts
$(FLOW)/gds.key: $(FLOW)/final.key scripts/def_to_gds.py FORCE
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW)/final.gds: $(FLOW)/gds.key | $(FLOW)/final.odb
	python3 scripts/def_to_gds.py --inputs $(FLOW)/gds_inputs.txt --def $(FLOW)/final.def --out $@ \
	  > $(FLOW)/gds.log 2>&1 || { tail -n 20 $(FLOW)/gds.log; exit 1; }
	tail -n 1 $(FLOW)/gds.log

# scan shift timing of the final database
$(FLOW)/reports/shift_summary.rpt: $(FLOW)/final.odb $(BLOCK)/timing_shift.tcl $(SHIFT_SDC)
	$(FLOW_ENV) $(PNR) $(BLOCK)/timing_shift.tcl > $(FLOW)/timing_shift.log 2>&1 || { tail -n 30 $(FLOW)/timing_shift.log; exit 1; }
	cat $@

# worst setup path of each class, at placement, after the clock tree and on the routed database
PATH_CLASS_STAGES = 5_place 6_clock final
.PHONY: path-classes
path-classes: $(PATH_CLASS_STAGES:%=$(FLOW)/reports/path_classes_%.rpt)
	@for stage in $(PATH_CLASS_STAGES); do echo "$$stage"; cat $(FLOW)/reports/path_classes_$$stage.rpt; done

$(FLOW)/reports/path_classes_%.rpt: $(FLOW)/%.odb $(BLOCK)/path_classes.tcl
	PATH_STAGE=$* $(FLOW_ENV) $(PNR) $(BLOCK)/path_classes.tcl > $(FLOW)/path_classes_$*.log 2>&1 || \
	  { tail -n 20 $(FLOW)/path_classes_$*.log; exit 1; }

check-gds: $(FLOW)/final.gds
	python3 scripts/check_gds.py --inputs $(FLOW)/gds_inputs.txt --def $(FLOW)/final.def --gds $(FLOW)/final.gds

# The kit's own DRC deck, as an early warning ahead of sign-off. Its exit code only says that some
# rule fired, so the verdict comes from the summary of its reports.
DRC_DIR = $(FLOW)/drc
drc: $(FLOW)/final.gds
	rm -rf $(DRC_DIR)
	-python3 $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$(FLOW)/final.gds \
	  --topcell=valbonne_rng --run_dir=$(DRC_DIR) --mp=$(THREADS) --disable_extra_rules --no_density \
	  > $(FLOW)/drc.log 2>&1
	python3 scripts/drc_summary.py $(DRC_DIR)

# The kit's whole deck but for the density rules, which belong to the filled chip. Its extra rules
# run on one core for most of an hour, so this stays out of the sign-off run. Each SRAM's own layout
# goes through the same deck, to tell markers inside the kit's macros from the block's.
DRC_GDS ?= $(FLOW)/final.gds
DRC_DEF ?= $(FLOW)/final.def
DRC_FULL_DIR ?= $(FLOW)/drc_full
DRC_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
.PHONY: drc-full drc-sram
drc-full: $(DRC_GDS)
	rm -rf $(DRC_FULL_DIR)
	-python3 $(DRC_DECK) --path=$(DRC_GDS) --topcell=valbonne_rng --run_dir=$(DRC_FULL_DIR) --mp=$(THREADS) \
	  --no_density > $(DRC_FULL_DIR).log 2>&1
	python3 scripts/drc_summary.py $(DRC_FULL_DIR) --def $(DRC_DEF) > $(DRC_FULL_DIR).txt 2>&1 || \
	  { cat $(DRC_FULL_DIR).txt; exit 1; }
	cat $(DRC_FULL_DIR).txt

# Markers inside the kit's SRAM layouts are expected, so only a run that gives no report fails.
drc-sram:
	mkdir -p build/drc_sram
	for name in $(SRAM_NAMES); do \
	  rm -rf build/drc_sram/$$name; \
	  python3 $(DRC_DECK) --path=$(KIT_REF)/sg13g2_sram/gds/$$name.gds --topcell=$$name \
	    --run_dir=build/drc_sram/$$name --mp=$(THREADS) --no_density > build/drc_sram/$$name.log 2>&1; \
	  echo "$$name"; python3 scripts/drc_summary.py build/drc_sram/$$name > build/drc_sram/$$name.txt 2>&1; \
	  cat build/drc_sram/$$name.txt; grep -q '^DRC markers' build/drc_sram/$$name.txt || exit 1; \
	done

# The extra rules alone, in windows of about 400 um cut from the GDS with a border wider than the
# longest rule distance on the block's layers (50 um against 30 um). Each window runs the kit's
# deck in tiling mode as one tile, because a tile seam gives false markers, and a marker counts
# only in the window whose core holds its centre. Windows run largest first, seven at a time on
# one thread each, and the running ones may hold 35 million flat shapes together, which keeps a
# run under about 19 GB, so that the frozen and the ECO GDS can run side by side. A run still
# going after three hours is stopped and fails. A window that an earlier run of the same GDS and
# settings finished is taken from it, so a stopped run goes on where it was.
DRC_EXTRA_DIR ?= $(FLOW)/drc_extra
DRC_EXTRA_SRAM_DIR ?= build/drc_extra_sram
DRC_EXTRA_BAD_DIR ?= build/drc_extra_bad
DRC_EXTRA_JOBS ?= 7
DRC_EXTRA = python3 scripts/drc_windows.py --window 400 --border 50 --jobs $(DRC_EXTRA_JOBS) --threads 1 --tile 700 \
  --max-shapes 35 --timeout 10800
.PHONY: drc-extra drc-extra-sram drc-extra-bad
drc-extra: $(DRC_GDS)
	mkdir -p $(DRC_EXTRA_DIR)
	$(DRC_EXTRA) --gds $(DRC_GDS) --top valbonne_rng --run-dir $(DRC_EXTRA_DIR) > $(DRC_EXTRA_DIR).log 2>&1 || \
	  { tail -n 20 $(DRC_EXTRA_DIR).log; exit 1; }
	python3 scripts/drc_cut_markers.py $(DRC_EXTRA_DIR) > $(DRC_EXTRA_DIR)_cut.txt
	tail -n 1 $(DRC_EXTRA_DIR)_cut.txt
	python3 scripts/drc_summary.py $(DRC_EXTRA_DIR)/extra.lyrdb --def $(DRC_DEF) --locations > $(DRC_EXTRA_DIR).txt 2>&1 || \
	  { cat $(DRC_EXTRA_DIR).txt; exit 1; }
	cat $(DRC_EXTRA_DIR).txt

drc-extra-sram:
	mkdir -p $(DRC_EXTRA_SRAM_DIR)
	for name in $(SRAM_NAMES); do \
	  rm -rf $(DRC_EXTRA_SRAM_DIR)/$$name; \
	  $(DRC_EXTRA) --gds $(KIT_REF)/sg13g2_sram/gds/$$name.gds --top $$name --run-dir $(DRC_EXTRA_SRAM_DIR)/$$name \
	    > $(DRC_EXTRA_SRAM_DIR)/$$name.log 2>&1 || { tail -n 20 $(DRC_EXTRA_SRAM_DIR)/$$name.log; exit 1; }; \
	  echo "$$name"; python3 scripts/drc_summary.py $(DRC_EXTRA_SRAM_DIR)/$$name/extra.lyrdb --top $$name \
	    > $(DRC_EXTRA_SRAM_DIR)/$$name.txt 2>&1; \
	  cat $(DRC_EXTRA_SRAM_DIR)/$$name.txt; grep -q '^DRC markers' $(DRC_EXTRA_SRAM_DIR)/$$name.txt || exit 1; \
	done

# the run must flag each defect of the generated layout
drc-extra-bad:
	rm -rf $(DRC_EXTRA_BAD_DIR)
	mkdir -p $(DRC_EXTRA_BAD_DIR)
	python3 tests/cases/drc_extra_bad.py --out $(DRC_EXTRA_BAD_DIR)/drc_extra_bad.gds
	$(DRC_EXTRA) --window 10 --gds $(DRC_EXTRA_BAD_DIR)/drc_extra_bad.gds --top drc_extra_bad \
	  --run-dir $(DRC_EXTRA_BAD_DIR)/run > $(DRC_EXTRA_BAD_DIR)/run.log 2>&1 || { tail -n 20 $(DRC_EXTRA_BAD_DIR)/run.log; exit 1; }
	-python3 scripts/drc_summary.py $(DRC_EXTRA_BAD_DIR)/run/extra.lyrdb --top drc_extra_bad > $(DRC_EXTRA_BAD_DIR)/run.txt 2>&1
	cat $(DRC_EXTRA_BAD_DIR)/run.txt
	for rule in M2.c1 M2.d V1.b1; do \
	  grep -q "^$$rule " $(DRC_EXTRA_BAD_DIR)/run.txt || { echo "$$rule not flagged"; exit 1; }; \
	done

# floorplan and scan targets
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --settings $(BLOCK)/settings $(LEVEL_SETTINGS)
PLACED = $(if $(wildcard $(FLOW)/place.def),$(FLOW)/place.def --legal,$(FLOW)/ci_place.def)

check-floorplan:
	$(CHECK_FLOORPLAN) --floorplan $(FLOW)/floorplan.def --placed $(PLACED)

# the check must refuse a floorplan with a turned macro, a missing halo, a pin on the wrong edge
# and no scan chains
check-floorplan-bad:
	@if $(CHECK_FLOORPLAN) --floorplan tests/cases/bad_floorplan.def --placed tests/cases/bad_floorplan.def; \
	then echo "bad floorplan passed the check"; exit 1; \
	else echo "bad floorplan refused, as expected"; fi

# the check must refuse a placed design whose ports are not isolated, each fault by its own rule
PORT_FAULTS = 'res_data[0]: block logic' 'res_data[1]: scan input' 'scan_out[0]: scan output without' \
  'dm_sample0[0]: input port net' 'res_data[2]: port buffer not named'
.PHONY: check-ports-bad

check-ports-bad:
	@mkdir -p build/ports_bad
	@if $(CHECK_FLOORPLAN) --floorplan tests/cases/ports_bad.def --placed tests/cases/ports_bad.def \
	  > build/ports_bad/check_floorplan.log; then echo "ports_bad passed the check"; exit 1; fi
	@for fault in $(PORT_FAULTS); do \
	  grep -F "FAIL port $$fault" build/ports_bad/check_floorplan.log || { echo "ports_bad: no fault $$fault"; exit 1; }; \
	done
	@echo "ports_bad refused, as expected"

pictures: $(FLOW)/5_place.odb
	mkdir -p doc/images
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(THREADS) scripts/pictures.tcl \
	  > $(FLOW)/pictures.log 2>&1 || { tail -n 20 $(FLOW)/pictures.log; exit 1; }

# The build draws the routed layout into its own folder, and routed-picture alone copies it into
# the documents.
$(FLOW)/routed.png: $(FLOW)/final.odb scripts/routed_picture.tcl
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(THREADS) scripts/routed_picture.tcl \
	  > $(FLOW)/routed_picture.log 2>&1 || { tail -n 20 $(FLOW)/routed_picture.log; exit 1; }

.PHONY: routed-picture
routed-picture: $(FLOW)/routed.png
	mkdir -p doc/images
	cp $< doc/images/routed.png

clean-flow:
	rm -f $(FLOW)/*.odb $(FLOW)/*.key $(FLOW)/*.def $(FLOW)/*.log $(FLOW)/*.gds $(FLOW)/*.spef

include kit.mk
include eco.mk
include metal.mk
include grade.mk
include fast.mk
include feco.mk
include feco_bench.mk
include handoff.mk
include checks.mk
include power.mk
include macro.mk
