ifndef SIM
include tools/tools.mk
endif

.PHONY: macro-energy macro-energy-bad

MACRO_ENERGY = python3 scripts/macro_energy.py
MACRO_ENERGY_DIR = build/macro_energy
MACRO_TYPICAL_LIBS = $(foreach name,$(SRAM_NAMES),$(KIT_REF)/sg13g2_sram/lib/$(name)_typ_1p20V_25C.lib)
LEVEL ?= frozen

# sign-off run and power limit of each level
MACRO_RUN_frozen = build/signoff/valbonne_rng
MACRO_RUN_eco = build/signoff/valbonne_rng_eco
MACRO_RUN_metal = build/signoff/valbonne_rng_metal
MACRO_RUN_fast = build/signoff/valbonne_rng_fast
MACRO_RUN_feco = build/signoff/valbonne_rng_feco
MACRO_LIMITS_frozen = signoff/valbonne_rng.limits.toml
MACRO_LIMITS_eco = signoff/valbonne_rng.limits.toml
MACRO_LIMITS_metal = signoff/valbonne_rng.limits.toml
MACRO_LIMITS_fast = signoff/valbonne_rng_fast.limits.toml
MACRO_LIMITS_feco = signoff/valbonne_rng.limits.toml

# POWER_RUN on the command line points the count at another run of the level
MACRO_RUN = $(if $(filter command line environment,$(origin POWER_RUN)),$(POWER_RUN),$(MACRO_RUN_$(LEVEL)))
MACRO_LIMIT_MW ?= $(shell python3 -c 'import sys, tomllib; \
  print(*[goal["max"] for goal in tomllib.load(open(sys.argv[1], "rb"))["goal"] if goal["figure"] == "power_mw"])' \
  $(MACRO_LIMITS_$(LEVEL)))

# The three base levels run one RTL and the locked bench. The metal revision's ID register
# differs, but no SRAM access does, so the base counts serve it too.
MACRO_COUNTS_frozen = $(MACRO_ENERGY_DIR)/base/counts.txt
MACRO_COUNTS_eco = $(MACRO_COUNTS_frozen)
MACRO_COUNTS_metal = $(MACRO_COUNTS_frozen)
MACRO_COUNTS_fast = $(MACRO_ENERGY_DIR)/fast/counts.txt
MACRO_COUNTS_feco = $(MACRO_ENERGY_DIR)/feco/counts.txt
MACRO_COUNTS = $(MACRO_COUNTS_$(LEVEL))

# macro accesses of the workload, counted on the RTL by a monitor bound into the SRAM wrappers
$(MACRO_COUNTS_frozen): $(RTL_FILES) tb/valbonne_rng_tb.sv $(wildcard tests/cases/bench/workload.*) tests/power/macro_monitor.sv
	mkdir -p $(dir $@)
	$(BENCH_SIM) +test=workload tests/power/macro_monitor.sv > $(dir $@)workload.log 2>&1 || \
	  { tail -n 20 $(dir $@)workload.log; exit 1; }
	@grep -q '^BENCH PASS' $(dir $@)workload.log || \
	  { tail -n 20 $(dir $@)workload.log; echo "the workload run did not pass"; exit 1; }
	grep '^MACRO ' $(dir $@)workload.log > $@.new || { echo "the monitor printed no macro state"; exit 1; }
	mv $@.new $@

# The fast grade runs its own bench copy, whose vectors are its default, on the RTL with the
# grade's defines and clock, from the design file that make fast-source writes.
$(MACRO_COUNTS_fast): BENCH_DEFINES = $(FAST_DEFINES)
$(MACRO_COUNTS_fast): BENCH_FILE = $(FAST_SRC)/tb/valbonne_rng_tb.sv
$(MACRO_COUNTS_fast): BENCH_PERIOD_NS = $(FAST_PERIOD_NS)
$(MACRO_COUNTS_fast): $(FAST_SRC)/design.json $(RTL_FILES) tests/power/macro_monitor.sv
	mkdir -p $(dir $@)
	$(BENCH_SIM) +test=workload tests/power/macro_monitor.sv > $(dir $@)workload.log 2>&1 || \
	  { tail -n 20 $(dir $@)workload.log; exit 1; }
	@grep -q '^BENCH PASS' $(dir $@)workload.log || \
	  { tail -n 20 $(dir $@)workload.log; echo "the workload run did not pass"; exit 1; }
	grep '^MACRO ' $(dir $@)workload.log > $@.new || { echo "the monitor printed no macro state"; exit 1; }
	mv $@.new $@

# The time-tag level runs its own bench copy on the RTL with the level's defines.
$(MACRO_COUNTS_feco): BENCH_DEFINES = $(FECO_DEFINES)
$(MACRO_COUNTS_feco): BENCH_FILE = $(FECO_SRC)/tb/valbonne_rng_tb.sv
$(MACRO_COUNTS_feco): $(FECO_SRC)/design.json $(RTL_FILES) tests/power/macro_monitor.sv
	mkdir -p $(dir $@)
	$(BENCH_SIM) +test=workload tests/power/macro_monitor.sv > $(dir $@)workload.log 2>&1 || \
	  { tail -n 20 $(dir $@)workload.log; exit 1; }
	@grep -q '^BENCH PASS' $(dir $@)workload.log || \
	  { tail -n 20 $(dir $@)workload.log; echo "the workload run did not pass"; exit 1; }
	grep '^MACRO ' $(dir $@)workload.log > $@.new || { echo "the monitor printed no macro state"; exit 1; }
	mv $@.new $@

macro-energy: $(MACRO_COUNTS)
	@test -n "$(MACRO_RUN_$(LEVEL))" || { echo "LEVEL is frozen, eco, metal, fast or feco, not '$(LEVEL)'"; exit 1; }
	@test -n "$(MACRO_LIMIT_MW)" || { echo "$(MACRO_LIMITS_$(LEVEL)) gives no power_mw goal"; exit 1; }
	mkdir -p $(MACRO_ENERGY_DIR)/$(LEVEL)
	$(MACRO_ENERGY) --counts $(MACRO_COUNTS) --liberty $(MACRO_TYPICAL_LIBS) --run $(MACRO_RUN) \
	  --limit-mw $(MACRO_LIMIT_MW) > $(MACRO_ENERGY_DIR)/$(LEVEL)/table.txt.new; \
	  status=$$?; mv $(MACRO_ENERGY_DIR)/$(LEVEL)/table.txt.new $(MACRO_ENERGY_DIR)/$(LEVEL)/table.txt; \
	  cat $(MACRO_ENERGY_DIR)/$(LEVEL)/table.txt; exit $$status

# Each case must be refused with its message. The base case, which only lacks these faults,
# must pass. A case takes the base's counts, Liberty list and run for those that it lacks, and a
# limit only from its own limit.txt.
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
  'no_workload:report.json has no figure workload_ns' \
  'above_limit:counted total 3.737 mW is above the limit 3.5 mW' \
  'no_power:report.json has no figure power_mw'

macro-energy-bad:
	@mkdir -p $(MACRO_BAD_DIR)
	@$(MACRO_ENERGY) --counts $(MACRO_BAD)/base/counts.txt --liberty $(MACRO_BAD_LIBS) --run $(MACRO_BAD)/base \
	  --limit-mw $$(cat $(MACRO_BAD)/base/limit.txt) > $(MACRO_BAD_DIR)/base.log 2>&1 || \
	  { cat $(MACRO_BAD_DIR)/base.log; echo "macro_energy_bad: the base case was refused"; exit 1; }
	@grep '^OWN counted_power_mw .* PASS' $(MACRO_BAD_DIR)/base.log
	@for fault in $(MACRO_FAULTS); do \
	  case=$${fault%%:*}; message=$${fault#*:}; folder=$(MACRO_BAD)/$$case; \
	  test -d $$folder || { echo "macro_energy_bad: case $$case is missing"; exit 1; }; \
	  counts=$$folder/counts.txt; test -f $$counts || counts=$(MACRO_BAD)/base/counts.txt; \
	  libs="$(MACRO_BAD_LIBS)"; test -f $$folder/liberty.txt && libs=$$(cat $$folder/liberty.txt); \
	  run=$$folder; test -f $$run/report.json || run=$(MACRO_BAD)/base; \
	  limit=; test -f $$folder/limit.txt && limit="--limit-mw $$(cat $$folder/limit.txt)"; \
	  if $(MACRO_ENERGY) --counts $$counts --liberty $$libs --run $$run $$limit > $(MACRO_BAD_DIR)/$$case.log 2>&1; then \
	    echo "macro_energy_bad: $$case passed"; exit 1; fi; \
	  grep '^macro_energy: FAIL' $(MACRO_BAD_DIR)/$$case.log | grep -F "$$message" || \
	    { cat $(MACRO_BAD_DIR)/$$case.log; echo "macro_energy_bad: $$case refused without '$$message'"; exit 1; }; \
	done
	@grep '^OWN counted_power_mw .* FAIL' $(MACRO_BAD_DIR)/above_limit.log
	@echo "macro_energy_bad refused, as expected"
