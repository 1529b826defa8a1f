# Hand-off views of one database, in build/handoff/NAME. NAME is frozen (the layout flow's
# database and the installed kit), eco (the ECO database and the updated kit) or metal (the metal
# revision and the updated kit), fast (the 130 MHz grade and the updated kit) or feco (the time-tag
# level and the updated kit).
HANDOFF_NAME ?= frozen
HANDOFF_DB ?= $(if $(filter eco metal fast feco,$(HANDOFF_NAME)),build/$(HANDOFF_NAME),build/flow)
HANDOFF_KIT ?= $(if $(filter eco metal fast feco,$(HANDOFF_NAME)),build/kit_update)
HANDOFF_SDC_func = $(if $(filter fast,$(HANDOFF_NAME)),constraints/fast/func.sdc,constraints/func.sdc)
HANDOFF_SDC_shift = constraints/shift.sdc
HANDOFF = build/handoff/$(HANDOFF_NAME)
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift

# ports whose timing views are compared with the timer, * for every port but the clock
HANDOFF_PORTS = *

HANDOFF_SCRIPTS = $(COMMON) $(BLOCK)/settings/route.tcl $(BLOCK)/handoff.tcl
HANDOFF_KIT_FILES = $(if $(HANDOFF_KIT),$(addprefix $(HANDOFF_KIT)/,sg13g2_tech.lef sg13g2_stdcell.lef \
  IHP_rcx_patterns.rules $(HANDOFF_CORNERS:%=sg13g2_stdcell_%.lib)))
HANDOFF_SPEF = $(HANDOFF_CORNERS:%=$(HANDOFF)/valbonne_rng_%.spef)
HANDOFF_VIEWS = $(HANDOFF)/valbonne_rng.lef $(HANDOFF_CORNERS:%=$(HANDOFF)/valbonne_rng_%.lib) \
  $(HANDOFF_MODES:%=$(HANDOFF)/valbonne_rng_%.sdc)
HANDOFF_HASHED = $(HANDOFF)/valbonne_rng.gds $(HANDOFF)/valbonne_rng.def $(HANDOFF_SPEF) \
  $(HANDOFF)/valbonne_rng.v $(HANDOFF)/valbonne_rng_physical.v

# every session of the layout tool on 4 threads
$(HANDOFF)/%: THREADS = 4

# one session of the layout tool: environment, script, log name
define handoff_session
	mkdir -p $(HANDOFF)
	FLOW_BUILD=$(HANDOFF) HANDOFF_KIT=$(HANDOFF_KIT) PLATFORM_DIR=$(PLATFORM_DIR) $(1) \
	  $(PNR) $(BLOCK)/$(2).tcl > $(HANDOFF)/$(3).log 2>&1 || { tail -n 30 $(HANDOFF)/$(3).log; exit 1; }
endef

.PHONY: handoff views check-views check-views-bad

handoff: $(HANDOFF_VIEWS) $(HANDOFF)/sha256.txt $(HANDOFF_MODES:%=$(HANDOFF)/reports/sdc_check_%.rpt)

# the committed views
views: handoff
	mkdir -p views/$(HANDOFF_NAME)
	cp $(HANDOFF_VIEWS) views/$(HANDOFF_NAME)/

# The database is taken as it stands (make final or make eco builds it), and copied again only
# when its content changes. A prerequisite on it would start the rules that build it.
$(HANDOFF)/valbonne_rng.gds $(HANDOFF)/valbonne_rng.def: $(HANDOFF)/valbonne_rng.%: FORCE
	@mkdir -p $(HANDOFF)
	@cmp -s $(HANDOFF_DB)/final.$* $@ || cp $(HANDOFF_DB)/final.$* $@

# abstract, netlists and parasitics
$(HANDOFF)/valbonne_rng.lef $(HANDOFF)/valbonne_rng.v $(HANDOFF)/valbonne_rng_physical.v $(HANDOFF_SPEF) &: \
  $(HANDOFF)/valbonne_rng.def $(HANDOFF_SCRIPTS) $(BLOCK)/handoff_views.tcl scripts/scale_spef.py $(HANDOFF_KIT_FILES)
	$(call handoff_session,,handoff_views,views)

# The timing models are written from the functional constraints without the input drivers,
# which the model would count into every arc.
$(HANDOFF)/func_model.sdc: $(HANDOFF_SDC_func)
	mkdir -p $(HANDOFF)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/valbonne_rng_%.lib: $(HANDOFF)/valbonne_rng_%.spef $(HANDOFF)/func_model.sdc $(HANDOFF_SCRIPTS) \
  $(BLOCK)/handoff_model.tcl $(HANDOFF_KIT_FILES)
	$(call handoff_session,HANDOFF_CORNER=$*,handoff_model,model_$*)

# constraints for integration, and a fresh session that reads them alone
define handoff_sdc_rule
$(HANDOFF)/valbonne_rng_$(1).sdc $(HANDOFF)/reports/sdc_timing_$(1).rpt &: $(HANDOFF_SDC_$(1)) $(HANDOFF_SPEF) \
  $(HANDOFF_SCRIPTS) $(BLOCK)/handoff_sdc.tcl $(HANDOFF_KIT_FILES)
	$$(call handoff_session,HANDOFF_MODE=$(1) HANDOFF_SDC=$(HANDOFF_SDC_$(1)),handoff_sdc,sdc_$(1))
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(mode))))

.SECONDARY: $(HANDOFF_MODES:%=$(HANDOFF)/reports/sdc_timing_%.rpt)

$(HANDOFF)/reports/sdc_check_%.rpt: $(HANDOFF)/valbonne_rng_%.sdc $(HANDOFF)/reports/sdc_timing_%.rpt \
  $(BLOCK)/handoff_sdc_check.tcl
	$(call handoff_session,HANDOFF_MODE=$*,handoff_sdc_check,sdc_check_$*)

$(HANDOFF)/sha256.txt: $(HANDOFF_HASHED)
	cd $(HANDOFF) && sha256sum $(notdir $^) > sha256.txt

# the timer's paths at the checked ports, timed afresh on every check
$(HANDOFF)/reports/reference_%.rpt: $(HANDOFF)/valbonne_rng_%.spef $(HANDOFF)/func_model.sdc FORCE
	$(call handoff_session,HANDOFF_CORNER=$* HANDOFF_PORTS="$(HANDOFF_PORTS)",handoff_reference,reference_$*)

CHECK_VIEWS_ARGS = --netlist $(HANDOFF)/valbonne_rng.v --def $(HANDOFF)/valbonne_rng.def \
  --lef $(HANDOFF)/valbonne_rng.lef --hashes $(HANDOFF)/sha256.txt --ports "$(HANDOFF_PORTS)" \
  $(foreach corner,$(HANDOFF_CORNERS),--lib $(corner)=$(HANDOFF)/valbonne_rng_$(corner).lib \
    --reference $(corner)=$(HANDOFF)/reports/reference_$(corner).rpt) \
  $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(HANDOFF)/valbonne_rng_$(mode).sdc \
    --sdc-check $(mode)=$(HANDOFF)/reports/sdc_check_$(mode).rpt)

check-views: handoff $(HANDOFF_CORNERS:%=$(HANDOFF)/reports/reference_%.rpt)
	python3 scripts/check_views.py $(CHECK_VIEWS_ARGS)

# The small views of the bad case lack the pin res_ready in the abstract, and their slow model
# has a setup figure of dm_valid0 moved by 0.2 ns. The check must name both.
VIEWS_BAD = tests/cases/views_bad
CHECK_VIEWS_BAD_ARGS = --netlist $(VIEWS_BAD).v --def $(VIEWS_BAD).def --lef $(VIEWS_BAD).lef \
  --lib slow_1p08V_125C=$(VIEWS_BAD)_slow_1p08V_125C.lib --reference slow_1p08V_125C=$(VIEWS_BAD)_slow_1p08V_125C.rpt \
  --sdc func=$(VIEWS_BAD)_func.sdc --ports "dm_valid0 res_valid scan_out[0]"

check-views-bad:
	@mkdir -p build/handoff
	@if python3 scripts/check_views.py $(CHECK_VIEWS_BAD_ARGS) > build/handoff/views_bad.log 2>&1; \
	then cat build/handoff/views_bad.log; echo "bad views passed the check"; exit 1; fi
	@cat build/handoff/views_bad.log
	@grep -q '^FAIL.*res_ready' build/handoff/views_bad.log && grep -q '^FAIL.*dm_valid0.*setup' build/handoff/views_bad.log \
	  || { echo "bad views refused, but not for the planted faults"; exit 1; }
	@echo "bad views refused, as expected"

# Slow-corner port figures of each database's timing model against release 1.0's, written into
# runs/ by this target alone.
PORT_CHANGE_BASE = a16ef60
.PHONY: port-change

port-change:
	mkdir -p build/port_change
	for name in frozen eco; do \
	  layout=build/flow; [ $$name = eco ] && layout=build/eco; \
	  git show $(PORT_CHANGE_BASE):views/$$name/valbonne_rng_slow_1p08V_125C.lib > build/port_change/$${name}_1.0.lib && \
	  python3 scripts/port_change.py --before build/port_change/$${name}_1.0.lib \
	    --after views/$$name/valbonne_rng_slow_1p08V_125C.lib --sdc views/$$name/valbonne_rng_func.sdc \
	    --def $$layout/final.def --out runs/port_change_$$name.txt > /dev/null || exit 1; \
	done
	cat runs/port_change_frozen.txt
