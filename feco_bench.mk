# bench of the level valbonne_rng_feco: the locked bench and vectors with the level's ID, the tag
# bits and the time checks

FECO_BENCH = $(FECO)/bench
FECO_MAKER = tb/feco/make_bench.py tb/feco/time_checks.sv tb/feco/time_cases.py
FECO_COPIED = tb/valbonne_rng_tb.sv tb/gen_vectors.py $(wildcard model/valbonne_model/*.py) $(wildcard tests/cases/bench/*)
FECO_BENCH_FILE = $(FECO_SRC)/tb/valbonne_rng_tb.sv
FECO_RTL := $(RTL_FILES)

# the runs that the level's design file lists
feco_runs = $$(python3 -c 'import json, sys; print(" ".join(entry.removeprefix("+test=") for entry in \
  json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(FECO_SRC)/design.json)

.PHONY: feco-bench feco-bench-copy feco-bench-locked feco-bench-locked-bad feco-bench-bad

feco-source: $(FECO_SRC)/design.json

$(FECO_SRC)/source.key: $(FECO_MAKER) $(FECO_COPIED) rtl/rng_pkg.sv design.json eco/design_copy.py FORCE
	@mkdir -p $(FECO_SRC)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(FECO_DEFINES)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# design.json is written last, so that a copy that stopped halfway is built again
$(FECO_SRC)/design.json: $(FECO_SRC)/source.key
	rm -rf $(filter-out $(FECO_SRC)/source.key,$(wildcard $(FECO_SRC)/*))
	python3 tb/feco/make_bench.py $(FECO_SRC)
	python3 eco/design_copy.py design.json $(FECO_SRC) --keep-rtl $(addprefix --define ,$(FECO_DEFINES))

feco-bench: feco-bench-copy feco-bench-locked feco-bench-locked-bad feco-bench-bad

# every run of the level's design file passes on the level's RTL
feco-bench-copy: BENCH_DEFINES = $(FECO_DEFINES)
feco-bench-copy: BENCH_FILE = $(FECO_BENCH_FILE)
feco-bench-copy: $(FECO_SRC)/design.json
	@mkdir -p $(FECO_BENCH)/copy
	@runs=$(feco_runs); test -n "$$runs" || { echo "no runs in $(FECO_SRC)/design.json"; exit 1; }; \
	for run in $$runs; do \
	  log=$(FECO_BENCH)/copy/$$run.log; \
	  $(BENCH_SIM) +test=$$run > $$log 2>&1; \
	  if test "$$(tail -n 1 $$log)" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $$log; then echo "$$run passes"; \
	  else tail -n 20 $$log; exit 1; fi; \
	done
	@echo "every run passes on the level's RTL with the level's bench"

# the locked bench on the level's RTL fails at the ID reads and the tag bits of record words 0 to 2
feco-bench-locked: BENCH_DEFINES = $(FECO_DEFINES)
feco-bench-locked: $(FECO_SRC)/design.json
	@mkdir -p $(FECO_BENCH)/locked
	@runs=$(feco_runs); test -n "$$runs" || { echo "no runs in $(FECO_SRC)/design.json"; exit 1; }; \
	for run in $$runs; do $(BENCH_SIM) +test=$$run > $(FECO_BENCH)/locked/$$run.log 2>&1 || true; done; \
	python3 tb/feco/locked_failures.py --scripts tests/cases/bench $$(for run in $$runs; do echo $(FECO_BENCH)/locked/$$run.log; done)
	@echo "locked bench refused the level's RTL at the ID reads and the tag bits alone, as expected"

# The check above must refuse the locked bench's passing run on the base RTL, and a log whose one
# record failure lies outside the tag bits.
feco-bench-locked-bad: feco-bench-locked
	@mkdir -p $(FECO_BENCH)/locked_bad
	$(BENCH_SIM) +test=axi > $(FECO_BENCH)/locked_bad/axi.log 2>&1 || true
	@test "$$(tail -n 1 $(FECO_BENCH)/locked_bad/axi.log)" = "BENCH PASS" || { tail -n 20 $(FECO_BENCH)/locked_bad/axi.log; exit 1; }
	@if python3 tb/feco/locked_failures.py --scripts tests/cases/bench $(FECO_BENCH)/locked_bad/axi.log; then \
	  echo "the check took a run that passes"; exit 1; fi
	@sed '0,/record ch0 word 1 /s//record ch0 word 3 /' $(FECO_BENCH)/locked/tracking.log > $(FECO_BENCH)/locked_bad/tracking.log
	@if python3 tb/feco/locked_failures.py --scripts tests/cases/bench $(FECO_BENCH)/locked_bad/tracking.log \
	  > $(FECO_BENCH)/locked_bad/tracking.check; then echo "the check took a failure at record word 3"; exit 1; fi
	@grep 'record word outside the tag bits' $(FECO_BENCH)/locked_bad/tracking.check
	@echo "passing run and foreign failure refused by the check, as expected"

# Each bad RTL is a patched copy of rtl/ and must fail the level's tracking run where the
# patch shows: the read latch loaded a cycle late is seen only by the TIMEH read after the
# TIMEL read at T[31:0] = 0xFFFFFFFF, and a tag without T[47:32] only by records after a load
# above 2^32.
FECO_BAD = $(FECO)/bench_bad
FECO_BAD_CASES = read_latch_late tag_without_high
FECO_BAD_SEEN_read_latch_late = TIMEH read taken at cycle [0-9]+: 00001235, expected 00001234
FECO_BAD_SEEN_tag_without_high = record ch[01] word 2 0000

feco-bench-bad: $(addprefix feco-bench-bad-,$(FECO_BAD_CASES))

.PHONY: $(addprefix feco-bench-bad-,$(FECO_BAD_CASES))
$(addprefix feco-bench-bad-,$(FECO_BAD_CASES)): BENCH_DEFINES = $(FECO_DEFINES)
$(addprefix feco-bench-bad-,$(FECO_BAD_CASES)): BENCH_FILE = $(FECO_BENCH_FILE)
$(addprefix feco-bench-bad-,$(FECO_BAD_CASES)): RTL_FILES = $(patsubst rtl/%,$(FECO_BAD)/$*/rtl/%,$(FECO_RTL))
$(addprefix feco-bench-bad-,$(FECO_BAD_CASES)): feco-bench-bad-%: $(FECO_SRC)/design.json
	rm -rf $(FECO_BAD)/$*
	mkdir -p $(FECO_BAD)/$*
	cp -r rtl $(FECO_BAD)/$*/
	patch -p1 -s -d $(FECO_BAD)/$* -i $(CURDIR)/tb/feco/$*.patch
	$(BENCH_SIM) +test=tracking > $(FECO_BAD)/$*/tracking.log 2>&1 || true
	@grep -m 4 'BENCH FAIL' $(FECO_BAD)/$*/tracking.log || true
	@test "$$(tail -n 1 $(FECO_BAD)/$*/tracking.log)" != "BENCH PASS" && \
	  grep -q -E 'BENCH FAIL at cycle [0-9]+: $(FECO_BAD_SEEN_$*)' $(FECO_BAD)/$*/tracking.log || \
	  { echo "$* was not refused by the level's tracking run"; exit 1; }
	@echo "$* refused by the level's tracking run, as expected"
