ifndef SIM
include tools/tools.mk
endif

.PHONY: power-breakdown power-breakdown-bad power-phases

# Liberty gives the pin directions only, so the corner does not matter.
POWER_LIBS = $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_MACRO_LIBS = $(foreach name,$(SRAM_NAMES),$(KIT_REF)/sg13g2_sram/lib/$(name)_typ_1p20V_25C.lib)
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --liberty $(POWER_LIBS)

# phases of the workload, counted on the RTL by a monitor bound into the design
PHASES_DIR = build/power_phases
PHASES = $(PHASES_DIR)/phases.txt

$(PHASES): $(RTL_FILES) tb/valbonne_rng_tb.sv $(wildcard tests/cases/bench/workload.*) tests/power/phase_monitor.sv
	mkdir -p $(PHASES_DIR)
	$(BENCH_SIM) +test=workload tests/power/phase_monitor.sv > $(PHASES_DIR)/workload.log 2>&1 || \
	  { tail -n 20 $(PHASES_DIR)/workload.log; exit 1; }
	@grep -q '^BENCH PASS' $(PHASES_DIR)/workload.log || \
	  { tail -n 20 $(PHASES_DIR)/workload.log; echo "the workload run did not pass"; exit 1; }
	grep '^PHASE ' $(PHASES_DIR)/workload.log > $@.new || { echo "the monitor printed no phase"; exit 1; }
	@test "$$(wc -l < $@.new)" = 6 || { cat $@.new; echo "the monitor printed $$(wc -l < $@.new) phases, not 6"; exit 1; }
	mv $@.new $@

power-phases: $(PHASES)
	cat $(PHASES)

# power by unit of one level, from its sign-off run and its final netlist
LEVEL ?= frozen
POWER_RUN_frozen = build/signoff/valbonne_rng
POWER_RUN_eco = build/signoff/valbonne_rng_eco
POWER_RUN_metal = build/signoff/valbonne_rng_metal
POWER_NETLIST_frozen = build/flow/final.v
POWER_NETLIST_eco = build/eco/final.v
POWER_NETLIST_metal = build/metal/final.v
POWER_RUN ?= $(POWER_RUN_$(LEVEL))
POWER_NETLIST ?= $(POWER_NETLIST_$(LEVEL))
BREAKDOWN_DIR = build/power_breakdown
BREAKDOWN = $(BREAKDOWN_DIR)/$(notdir $(POWER_RUN)).txt

power-breakdown: $(PHASES)
	@test -n "$(POWER_RUN_$(LEVEL))" || { echo "LEVEL is frozen, eco or metal, not '$(LEVEL)'"; exit 1; }
	mkdir -p $(BREAKDOWN_DIR)
	$(POWER_BREAKDOWN) --macro-liberty $(POWER_MACRO_LIBS) --run $(POWER_RUN) --netlist $(POWER_NETLIST) \
	  --level $(LEVEL) --phases $(PHASES) > $(BREAKDOWN).new
	mv $(BREAKDOWN).new $(BREAKDOWN)
	cat $(BREAKDOWN)

# The breakdown must refuse a cell in a combinational loop, a cell whose output drives nothing,
# and a power table without a column. The base case, which only lacks these faults, must pass.
POWER_BAD = tests/cases/power_bad
POWER_BAD_DIR = $(BREAKDOWN_DIR)/bad
POWER_FAULTS = 'loop:combinational loop through _30_ and _31_' \
  'floating:cell _40_ reaches no register, macro or port: its output net5 drives nothing' \
  'missing_column:missing column switching_w'

power-breakdown-bad:
	@mkdir -p $(POWER_BAD_DIR)
	@$(POWER_BREAKDOWN) --run $(POWER_BAD)/base --netlist $(POWER_BAD)/base/netlist.v > $(POWER_BAD_DIR)/base.log 2>&1 || \
	  { cat $(POWER_BAD_DIR)/base.log; echo "power_bad: the base case was refused"; exit 1; }
	@for fault in $(POWER_FAULTS); do \
	  case=$${fault%%:*}; message=$${fault#*:}; \
	  if $(POWER_BREAKDOWN) --run $(POWER_BAD)/$$case --netlist $(POWER_BAD)/$$case/netlist.v \
	    > $(POWER_BAD_DIR)/$$case.log 2>&1; then echo "power_bad: $$case passed the breakdown"; exit 1; fi; \
	  grep '^power_breakdown: FAIL' $(POWER_BAD_DIR)/$$case.log | grep -F "$$message" || \
	    { cat $(POWER_BAD_DIR)/$$case.log; echo "power_bad: $$case refused without '$$message'"; exit 1; }; \
	done
	@echo "power_bad refused, as expected"
