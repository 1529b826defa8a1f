SIGNOFF_CONFIG = signoff/valbonne_rng.toml
SIGNOFF_JOBS ?= 8
# --release applies the release bars to the whole runs of make signoff
SIGNOFF_FLAGS ?=

.PHONY: ci model-tests unit-tests vectors-check bench-bad function-checks equivalence-placed early fast-ci-place fast-check-floorplan fast-equivalence-placed fast-early

# the landing checks, in the order of their cost
ci: model-tests unit-tests search-idle-bad channel-reset-bad code-loop-lowprompt-bad vectors-check bench-bad fast-bench feco-bench kit-update-bad check-views-bad \
  function-checks ci-place check-floorplan check-floorplan-bad check-ports-bad check-spares-bad clock-query-bad records-bad \
  drc-extra-bad power-breakdown-bad macro-energy-bad outline-compare-bad abstract-compare-bad router-report-bad equivalence-placed early \
  fast-ci-place fast-check-floorplan fast-equivalence-placed fast-early

model-tests:
	python3 -m pytest -q -p no:cacheprovider model/tests

unit-tests:
	sh tests/unit/search/run.sh 16
	sh tests/unit/search/run.sh 18
	sh tests/unit/channel/run.sh
	sh tests/unit/control/run.sh
	sh tests/unit/fold_lane/run.sh
	sh tests/unit/handover/run.sh

# The search bench must refuse a copy of the RTL whose write registers clear a bit whenever they
# hold: only the address pins of idle spectrum macros differ, in the transform passes.
SEARCH_IDLE_BAD = build/search_idle_bad
.PHONY: search-idle-bad
search-idle-bad:
	rm -rf $(SEARCH_IDLE_BAD)
	mkdir -p $(SEARCH_IDLE_BAD)/tree/tests/unit
	cp -r rtl $(SEARCH_IDLE_BAD)/tree/
	cp -r tests/unit/search $(SEARCH_IDLE_BAD)/tree/tests/unit/
	patch -p1 -s -d $(SEARCH_IDLE_BAD)/tree -i $(CURDIR)/tests/cases/search_write_hold.patch
	if sh $(SEARCH_IDLE_BAD)/tree/tests/unit/search/run.sh 18 > $(SEARCH_IDLE_BAD)/run.log 2>&1; then \
	  echo "search_write_hold passed the search bench"; exit 1; fi
	grep -m 1 "idle spectrum macro cycles in the transform passes with moved address pins" $(SEARCH_IDLE_BAD)/run.log
	@echo "search_write_hold refused by the idle-pin check, as expected"

# The channel bench must refuse a copy of the RTL whose epoch register loads the strobe in reset:
# the register is read only in states that a reset leaves, so only its reset check sees it.
CHANNEL_RESET_BAD = build/channel_reset_bad
.PHONY: channel-reset-bad
channel-reset-bad:
	rm -rf $(CHANNEL_RESET_BAD)
	mkdir -p $(CHANNEL_RESET_BAD)/tree/tests/unit
	cp -r rtl model $(CHANNEL_RESET_BAD)/tree/
	cp -r tests/unit/channel $(CHANNEL_RESET_BAD)/tree/tests/unit/
	patch -p1 -s -d $(CHANNEL_RESET_BAD)/tree -i $(CURDIR)/tests/cases/channel_epoch_no_reset.patch
	if sh $(CHANNEL_RESET_BAD)/tree/tests/unit/channel/run.sh > $(CHANNEL_RESET_BAD)/run.log 2>&1; then \
	  echo "channel_epoch_no_reset passed the channel bench"; exit 1; fi
	grep -m 1 "epoch register in reset is 0*1, expected 0*$$" $(CHANNEL_RESET_BAD)/run.log
	@echo "channel_epoch_no_reset refused by the reset check, as expected"

# The channel bench must refuse a copy of the RTL whose code loop keeps the last discriminator
# on a low prompt: the case track_low must read D = 0 in the record of its low-prompt epoch,
# whose epoch before has a D other than 0.
CODE_LOOP_LOW_BAD = build/code_loop_lowprompt_bad
.PHONY: code-loop-lowprompt-bad
code-loop-lowprompt-bad:
	rm -rf $(CODE_LOOP_LOW_BAD)
	mkdir -p $(CODE_LOOP_LOW_BAD)/tree/tests/unit
	cp -r rtl model $(CODE_LOOP_LOW_BAD)/tree/
	cp -r tests/unit/channel $(CODE_LOOP_LOW_BAD)/tree/tests/unit/
	patch -p1 -s -d $(CODE_LOOP_LOW_BAD)/tree -i $(CURDIR)/tests/cases/code_loop_lowprompt_hold.patch
	if sh $(CODE_LOOP_LOW_BAD)/tree/tests/unit/channel/run.sh > $(CODE_LOOP_LOW_BAD)/run.log 2>&1; then \
	  echo "code_loop_lowprompt_hold passed the channel bench"; exit 1; fi
	grep -m 1 "^track_low cycle [0-9]*: record 4 word 3 is [0-9a-f]*, expected [0-9a-f]\{8\}00000000$$" $(CODE_LOOP_LOW_BAD)/run.log
	@echo "code_loop_lowprompt_hold refused by the low-prompt case, as expected"

# the committed vectors must be what the model gives now
vectors-check:
	rm -rf build/vectors
	python3 tb/gen_vectors.py --out build/vectors
	diff -r tests/cases/bench build/vectors

# the pull-in checks of the bench must refuse records that miss them
bench-bad:
	mkdir -p build/bench_bad
	$(BENCH_SIM) +test=pullin_bad > build/bench_bad/pullin_bad.log 2>&1 || true
	grep -q "record 0: D .* outside" build/bench_bad/pullin_bad.log
	grep -q "|D| not below" build/bench_bad/pullin_bad.log
	test "$$(grep -c 'BENCH FAIL at' build/bench_bad/pullin_bad.log)" = 2
	@echo "pullin_bad refused by both pull-in checks, as expected"

function-checks:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# The spare check must refuse a layout whose spares break each rule, every fault by its own line:
# a group without its xor2, a spare input left open, a spare output driving logic, a tie serving
# nine pins, a spare flop with its clock tied, and a cell beyond the distance rule. The case is
# written by tests/cases/spares_bad.py.
SPARE_FAULTS = 'group: spare_1 no xor2' 'tie: spare_2_nand2/B is open' 'output: spare_3_nor2/Y drives _100_/A' \
  'tie: spare_5_tie_high serves 9 pins' 'clock: spare_4_flop0/CLK is tied' 'distance: _102_ is'
.PHONY: check-spares-bad
check-spares-bad:
	@mkdir -p build/spares_check/bad
	@if PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_spares.py --def tests/cases/spares_bad.def \
	  > build/spares_check/bad/check_spares.log; then echo "spares_bad passed the check"; exit 1; fi
	@for fault in $(SPARE_FAULTS); do \
	  grep -F "FAIL spare $$fault" build/spares_check/bad/check_spares.log || { echo "spares_bad: no fault $$fault"; exit 1; }; \
	done
	@grep '^OWN' build/spares_check/bad/check_spares.log
	@echo "spares_bad refused, as expected"

equivalence-placed: $(FLOW)/4_global_place.odb
	$(MAKE) equivalence NETLIST=$(FLOW)/ci_place.v EQ_DIR=build/eq_placed

early: $(FLOW)/4_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/ci_place.def --out build/signoff/early

# the project's own checks of what sign-off does not measure
OWN_CHECKS = SIM="$(SIM)" VERILATE="$(VERILATE)" PNR="$(PNR)" PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/own_checks.py

.PHONY: own-checks own-checks-placed own-checks-bad

own-checks: $(FLOW)/final.odb
	$(OWN_CHECKS)

own-checks-placed: $(FLOW)/6_clock.odb
	$(OWN_CHECKS) --stage placed

# every bad case must be measured and refused, which the runner's --bad mode checks itself
own-checks-bad: $(FLOW)/final.odb
	$(OWN_CHECKS) --bad

own-checks-eco: $(ECO)/final.odb
	$(OWN_CHECKS) --layout $(ECO) --name valbonne_rng_eco --frozen $(FLOW) --floorplan $(FLOW)/floorplan.def \
	  --chains $(FLOW)/scan_chains.txt

own-checks-eco-bad: $(FLOW)/final.odb
	$(OWN_CHECKS) --bad --name valbonne_rng_eco --frozen $(FLOW)

# The three levels from the RTL to GDS, each followed by the sign-off command and the own checks.
# The ECO starts only from a frozen layout whose DEF is the signed-off one, and the metal revision
# only from the signed-off ECO DEF.
SIGNOFF_ECO_CONFIG = signoff/valbonne_rng_eco.toml
.PHONY: signoff signoff-start signoff-checkout signoff-frozen signoff-eco signoff-metal own-checks-eco own-checks-eco-bad \
  own-checks-metal own-checks-metal-bad

# The run must leave the checkout as it found it: the state of the tracked and untracked files
# is taken before and compared after.
CHECKOUT_STATE = { git status --porcelain; git diff; } | sha256sum

signoff: signoff-start signoff-frozen signoff-eco signoff-metal signoff-fast signoff-feco signoff-checkout

signoff-start:
	mkdir -p build/signoff
	$(CHECKOUT_STATE) > build/signoff/checkout_before.txt

signoff-checkout:
	@test "$$($(CHECKOUT_STATE))" = "$$(cat build/signoff/checkout_before.txt)" || \
	  { echo "make signoff changed the checkout:"; git status --short; exit 1; }
	@echo "make signoff left the checkout as it found it"

signoff-frozen: final
	$(MAKE) handoff check-views HANDOFF_NAME=frozen
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)
	$(MAKE) own-checks own-checks-bad
	$(MAKE) macro-energy LEVEL=frozen

signoff-eco: signoff-frozen
	$(MAKE) eco eco-check-gds eco-record-compare
	$(MAKE) handoff check-views HANDOFF_NAME=eco
	signoff run $(SIGNOFF_ECO_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)
	$(MAKE) own-checks-eco own-checks-eco-bad
	$(MAKE) macro-energy LEVEL=eco

# The register query must leave out a spare flop whose clock pin is tied, which the query of
# release 1.1 took with an infinite arrival, and the arrival query must stop on that pin.
.PHONY: clock-query-bad
clock-query-bad: $(FLOW)/4_global_place.odb
	@mkdir -p build/clock_query_bad
	FLOW_BUILD=$(FLOW) PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(SDC) $(PNR) tests/cases/spare_tied_clock.tcl \
	  > build/clock_query_bad/run.log 2>&1 || { tail -n 20 build/clock_query_bad/run.log; exit 1; }
	@grep '^CASE' build/clock_query_bad/run.log
	@grep -q -i -E '^CASE net query takes .*arrival -?inf' build/clock_query_bad/run.log || \
	  { echo "the net query did not show the infinite arrival"; exit 1; }
	@grep -q '^CASE clock query leaves out' build/clock_query_bad/run.log || { echo "the clock query took the tied pin"; exit 1; }
	@grep -q '^CASE arrival query stops: .*no finite clock arrival' build/clock_query_bad/run.log || \
	  { echo "the arrival query did not stop"; exit 1; }
	@echo "tied spare clock left out and refused, as expected"

own-checks-metal: $(METAL)/final.odb
	$(OWN_CHECKS) --layout $(METAL) --name valbonne_rng_metal --frozen $(ECO) --floorplan $(FLOW)/floorplan.def \
	  --chains $(FLOW)/scan_chains.txt --used $(METAL)/spares_used.txt

own-checks-metal-bad: $(FLOW)/final.odb
	$(OWN_CHECKS) --bad --name valbonne_rng_metal --frozen $(ECO)

# The fast grade is built on the later kit release and has no frozen database of its own. It must
# hold no banned master and keep the base grade's outline, pins and straps.
OWN_FAST = --layout build/fast --name valbonne_rng_fast --sdc constraints/fast/func.sdc --base $(FLOW)/final.def --banned

.PHONY: own-checks-fast own-checks-fast-bad

own-checks-fast: build/fast/final.odb $(FLOW)/final.odb
	$(OWN_CHECKS) $(OWN_FAST)

own-checks-fast-bad: build/fast/final.odb
	$(OWN_CHECKS) --bad $(OWN_FAST)

signoff-metal: signoff-eco
	$(MAKE) metal metal-synth metal-bench metal-check-gds
	$(MAKE) handoff check-views HANDOFF_NAME=metal
	signoff run $(SIGNOFF_METAL_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)
	$(MAKE) metal-record-compare own-checks-metal own-checks-metal-bad
	$(MAKE) macro-energy LEVEL=metal

# A stage summary takes its router markers from the report of its own detailed_route run, and a
# missing report stops it.
.PHONY: router-report-bad
router-report-bad:
	mkdir -p build/router_report
	rm -f build/router_report/missing_drc.rpt
	BUILD=build/router_report tclsh tests/cases/router_report/check.tcl

# The outline check must refuse each fault of tests/cases/outline_bad.def by its own line: a
# changed die area, a moved pin, a pin on another layer, two pins swapped in the PINS order, a
# moved TopMetal1 strap and a moved core Metal5 stripe. It must pass a macro that moved with its
# SRAM grid, and refuse a missing DEF and a line that it cannot parse. The cases are written by
# tests/cases/outline_bad.py and must be what it writes now.
OUTLINE_CASES = tests/cases/outline_base.def tests/cases/outline_bad.def tests/cases/outline_macro_moved.def
OUTLINE_BAD_DIR = build/outline/bad
OUTLINE_COMPARE = python3 scripts/compare_outline.py --base tests/cases/outline_base.def
OUTLINE_FAULTS = 'die area (0, 0) (1810.08, 500), base (0, 0) (1800, 500)' \
  'pin res_data[1] moved from (1799.64, 68.04) to (1799.64, 73.08)' 'pin data_in[2] on layer Metal4, base Metal3' \
  'pin order: data_in[0] is entry 5 of PINS, base entry 4' \
  'strap VSS TopMetal1 2.2 um (450, 10)-(450, 490) moved to (452, 10)' \
  'core VDD Metal5 1.2 um (10, 80)-(1790, 80) moved to (10, 82.52)'

.PHONY: outline-compare-bad
outline-compare-bad:
	@mkdir -p $(OUTLINE_BAD_DIR)
	@python3 tests/cases/outline_bad.py --out $(OUTLINE_BAD_DIR)
	@for file in $(OUTLINE_CASES); do cmp $$file $(OUTLINE_BAD_DIR)/$$(basename $$file) || exit 1; done
	@$(OUTLINE_COMPARE) --def tests/cases/outline_macro_moved.def > $(OUTLINE_BAD_DIR)/macro_moved.log || \
	  { cat $(OUTLINE_BAD_DIR)/macro_moved.log; echo "outline_macro_moved was refused"; exit 1; }
	@if $(OUTLINE_COMPARE) --def tests/cases/outline_bad.def > $(OUTLINE_BAD_DIR)/outline_bad.log; then \
	  echo "outline_bad passed the check"; exit 1; fi
	@for fault in $(OUTLINE_FAULTS); do \
	  grep -F -x "FAIL outline $$fault" $(OUTLINE_BAD_DIR)/outline_bad.log || { echo "outline_bad: no fault $$fault"; exit 1; }; \
	done
	@grep '^OWN' $(OUTLINE_BAD_DIR)/outline_bad.log
	@test "$$(grep -c '^OWN .* FAIL' $(OUTLINE_BAD_DIR)/outline_bad.log)" = 4 || { echo "outline_bad: a figure passed"; exit 1; }
	@sed 's/+ DIRECTION INPUT/+ DIRECTON INPUT/' tests/cases/outline_base.def > $(OUTLINE_BAD_DIR)/unparsed.def
	@if $(OUTLINE_COMPARE) --def $(OUTLINE_BAD_DIR)/unparsed.def > $(OUTLINE_BAD_DIR)/unparsed.log; then \
	  echo "a DEF with an unknown pin keyword passed"; exit 1; fi
	@grep -q "^OWN outline_pin_changes - limit 0 FAIL (.*cannot parse '+ DIRECTON'" $(OUTLINE_BAD_DIR)/unparsed.log || \
	  { cat $(OUTLINE_BAD_DIR)/unparsed.log; exit 1; }
	@if $(OUTLINE_COMPARE) --def $(OUTLINE_BAD_DIR)/missing.def > $(OUTLINE_BAD_DIR)/missing.log; then \
	  echo "a missing DEF passed"; exit 1; fi
	@grep -q "^OWN outline_die_changes - limit 0 FAIL (.*missing.def is missing)" $(OUTLINE_BAD_DIR)/missing.log || \
	  { cat $(OUTLINE_BAD_DIR)/missing.log; exit 1; }
	@echo "outline_bad refused by each fault's line, the moved macro passed, and a missing or unparsed DEF refused, as expected"

# The fast grade's abstract must equal the base grade's committed one in size and pins. The bad
# case is the small base abstract with a wider outline, a moved pin, a pin on another layer, a
# pin of the other direction and a missing pin, and each must be named.
ABSTRACT_BAD = build/abstract_bad
ABSTRACT_FAULTS = 'size 1810.0 x 500.0' 'pin clk is missing' "pin data_in[0] shapes [('Metal3', (0.0, 104.68" \
  "pin data_out[0] shapes [('Metal4'" 'pin enable is OUTPUT'
.PHONY: abstract-compare abstract-compare-bad

abstract-compare:
	python3 scripts/compare_abstract.py --base views/frozen/valbonne_rng.lef --lef build/handoff/fast/valbonne_rng.lef

abstract-compare-bad:
	@mkdir -p $(ABSTRACT_BAD)
	@sed -e 's/SIZE 1800 BY 500/SIZE 1810 BY 500/' -e 's/RECT  0 100.48 0.72 100.68/RECT  0 104.68 0.72 104.88/' \
	  -e '/PIN data_out\[0\]/,/END data_out\[0\]/s/LAYER Metal3/LAYER Metal4/' \
	  -e '/PIN enable/,/END enable/s/DIRECTION INPUT/DIRECTION OUTPUT/' -e '/  PIN clk/,/  END clk/d' \
	  tests/cases/abstract_base.lef > $(ABSTRACT_BAD)/abstract_bad.lef
	@python3 scripts/compare_abstract.py --base tests/cases/abstract_base.lef --lef tests/cases/abstract_base.lef \
	  > $(ABSTRACT_BAD)/base.log || { cat $(ABSTRACT_BAD)/base.log; echo "the base abstract was refused"; exit 1; }
	@if python3 scripts/compare_abstract.py --base tests/cases/abstract_base.lef --lef $(ABSTRACT_BAD)/abstract_bad.lef \
	  > $(ABSTRACT_BAD)/bad.log; then echo "the bad abstract passed"; exit 1; fi
	@for fault in $(ABSTRACT_FAULTS); do \
	  grep -F "FAIL abstract $$fault" $(ABSTRACT_BAD)/bad.log || { echo "abstract_bad: no fault $$fault"; exit 1; }; \
	done
	@echo "abstract_bad refused, as expected"
