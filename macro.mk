ifndef SIM
include tools/tools.mk
endif

.PHONY: macro-energy macro-energy-bad

MACRO_ENERGY = python3 scripts/macro_energy.py
MACRO_ENERGY_DIR = build/macro_energy
MACRO_COUNTS = $(MACRO_ENERGY_DIR)/counts.txt
MACRO_TYPICAL_LIBS = $(foreach name,$(SRAM_NAMES),$(KIT_REF)/sg13g2_sram/lib/$(name)_typ_1p20V_25C.lib)
POWER_RUN ?= build/signoff/valbonne_rng

# macro accesses of the workload, counted on the RTL by a monitor bound into the SRAM wrappers
$(MACRO_COUNTS): $(RTL_FILES) tb/valbonne_rng_tb.sv $(wildcard tests/cases/bench/workload.*) tests/power/macro_monitor.sv
	mkdir -p $(MACRO_ENERGY_DIR)
	$(BENCH_SIM) +test=workload tests/power/macro_monitor.sv > $(MACRO_ENERGY_DIR)/workload.log 2>&1 || \
	  { tail -n 20 $(MACRO_ENERGY_DIR)/workload.log; exit 1; }
	@grep -q '^BENCH PASS' $(MACRO_ENERGY_DIR)/workload.log || \
	  { tail -n 20 $(MACRO_ENERGY_DIR)/workload.log; echo "the workload run did not pass"; exit 1; }
	grep '^MACRO ' $(MACRO_ENERGY_DIR)/workload.log > $@.new || { echo "the monitor printed no macro state"; exit 1; }
	mv $@.new $@

macro-energy: $(MACRO_COUNTS)
	$(MACRO_ENERGY) --counts $(MACRO_COUNTS) --liberty $(MACRO_TYPICAL_LIBS) --run $(POWER_RUN) \
	  > $(MACRO_ENERGY_DIR)/table.txt.new
	mv $(MACRO_ENERGY_DIR)/table.txt.new $(MACRO_ENERGY_DIR)/table.txt
	cat $(MACRO_ENERGY_DIR)/table.txt

# Each case must be refused with its message. The base case, which only lacks these faults,
# must pass. A case takes the base's counts, Liberty list and run for those that it lacks.
MACRO_BAD = tests/cases/macro_energy_bad
MACRO_BAD_DIR = $(MACRO_ENERGY_DIR)/bad
MACRO_BAD_LIBS = $(MACRO_BAD)/single.lib $(MACRO_BAD)/dual.lib
MACRO_FAULTS = \
  'no_when:u_dual.u_sram port B state 011 matches no when group of pin B_CLK in cell TEST_DUAL' \
  'no_liberty:Liberty $(MACRO_BAD)/no_liberty/missing.lib is missing' \
  'no_cell_liberty:cell TEST_DUAL of u_dual.u_sram has no Liberty' \
  'missing_line:u_single.u_sram port A has no count for state 110' \
  'unparsed_line:line 3 is not MACRO <instance> <port> <state> <count>' \
  'late_unknown:u_single.u_sram port A had 2 clock edges with an unknown enable after a known state' \
  'unknown_instance:u_other.u_sram is not in the power table' \
  'missing_macro:macro u_dual.u_sram of the power table has no monitor line' \
  'no_workload:report.json has no figure workload_ns'

macro-energy-bad:
	@mkdir -p $(MACRO_BAD_DIR)
	@$(MACRO_ENERGY) --counts $(MACRO_BAD)/base/counts.txt --liberty $(MACRO_BAD_LIBS) --run $(MACRO_BAD)/base \
	  > $(MACRO_BAD_DIR)/base.log 2>&1 || \
	  { cat $(MACRO_BAD_DIR)/base.log; echo "macro_energy_bad: the base case was refused"; exit 1; }
	@for fault in $(MACRO_FAULTS); do \
	  case=$${fault%%:*}; message=$${fault#*:}; folder=$(MACRO_BAD)/$$case; \
	  test -d $$folder || { echo "macro_energy_bad: case $$case is missing"; exit 1; }; \
	  counts=$$folder/counts.txt; test -f $$counts || counts=$(MACRO_BAD)/base/counts.txt; \
	  libs="$(MACRO_BAD_LIBS)"; test -f $$folder/liberty.txt && libs=$$(cat $$folder/liberty.txt); \
	  run=$$folder; test -f $$run/report.json || run=$(MACRO_BAD)/base; \
	  if $(MACRO_ENERGY) --counts $$counts --liberty $$libs --run $$run > $(MACRO_BAD_DIR)/$$case.log 2>&1; then \
	    echo "macro_energy_bad: $$case passed"; exit 1; fi; \
	  grep '^macro_energy: FAIL' $(MACRO_BAD_DIR)/$$case.log | grep -F "$$message" || \
	    { cat $(MACRO_BAD_DIR)/$$case.log; echo "macro_energy_bad: $$case refused without '$$message'"; exit 1; }; \
	done
	@echo "macro_energy_bad refused, as expected"
