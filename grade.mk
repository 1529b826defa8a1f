# 130 MHz speed grade, from the shared RTL with its own defines

FAST = build/fast
FAST_SRC = $(FAST)/src
FAST_PATCH = grade/fast_id.patch
FAST_DEFINES = RNG_GRADE=1 RNG_MASK_REVISION=1
FAST_PERIOD_NS = 7.69
# the generator imports the model from beside itself, so the model comes along
FAST_COPIED = tb/valbonne_rng_tb.sv tb/gen_vectors.py $(wildcard model/valbonne_model/*.py)

.PHONY: fast-source fast-bench fast-bench-copy fast-bench-locked fast-bench-locked-bad

fast-source: $(FAST_SRC)/design.json

# bench copy
$(FAST_SRC)/source.key: $(FAST_PATCH) $(FAST_COPIED) rtl/rng_pkg.sv design.json eco/design_copy.py constraints/fast/func.sdc FORCE
	@mkdir -p $(FAST_SRC)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(FAST_DEFINES) $(FAST_PERIOD_NS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The vectors come from the patched generator, and design.json is written last, so that a copy
# that stopped halfway is built again. The generator reads FFT_WIDTH from the package beside it,
# so the copy links to the repository's RTL instead of holding its own.
$(FAST_SRC)/design.json: $(FAST_SRC)/source.key
	rm -rf $(filter-out $(FAST_SRC)/source.key,$(wildcard $(FAST_SRC)/*))
	cp --parents $(FAST_COPIED) $(FAST_SRC)
	ln -s $(CURDIR)/rtl $(FAST_SRC)/rtl
	patch -p1 -d $(FAST_SRC) --forward --no-backup-if-mismatch < $(FAST_PATCH)
	python3 $(FAST_SRC)/tb/gen_vectors.py --out $(FAST_SRC)/tests/cases/bench
	python3 eco/design_copy.py design.json $(FAST_SRC) --keep-rtl --period $(FAST_PERIOD_NS) \
	  --sdc constraints/fast/func.sdc $(addprefix --define ,$(FAST_DEFINES))

# the bench copy on the fast RTL, then the locked bench, which must fail at every ID read and
# nowhere else
FAST_BENCH = $(FAST)/bench

# passes where each ID read of the locked axi run fails with the fast ID, and nothing else fails
fast_id_refused = reads=$$(grep -c '^read 0000 ' tests/cases/bench/axi.cmd); \
  failed=$$(grep -c 'BENCH FAIL at' $(1)); \
  at_id=$$(grep -c 'BENCH FAIL at cycle [0-9]*: read 0000: 524e4711, expected 524e4701 ' $(1)); \
  echo "$(1): $$failed failures, $$at_id of them at the $$reads ID reads"; \
  test "$$reads" -gt 0 && test "$$failed" = "$$reads" && test "$$at_id" = "$$reads" && \
  test "$$(tail -n 1 $(1))" = "BENCH FAIL with $$reads errors"

fast-bench: fast-bench-copy fast-bench-locked fast-bench-locked-bad

fast-bench-copy: BENCH_DEFINES = $(FAST_DEFINES)
fast-bench-copy: BENCH_FILE = $(FAST_SRC)/tb/valbonne_rng_tb.sv
fast-bench-copy: BENCH_PERIOD_NS = $(FAST_PERIOD_NS)
fast-bench-copy: $(FAST_SRC)/design.json
	mkdir -p $(FAST_BENCH)
	$(BENCH_SIM) +test=axi > $(FAST_BENCH)/axi.log 2>&1 || { tail -n 20 $(FAST_BENCH)/axi.log; exit 1; }
	@test "$$(tail -n 1 $(FAST_BENCH)/axi.log)" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(FAST_BENCH)/axi.log || \
	  { tail -n 20 $(FAST_BENCH)/axi.log; exit 1; }
	@echo "axi passes on the fast RTL with the fast bench copy"

fast-bench-locked: BENCH_DEFINES = $(FAST_DEFINES)
fast-bench-locked: BENCH_PERIOD_NS = $(FAST_PERIOD_NS)
fast-bench-locked:
	mkdir -p $(FAST_BENCH)
	$(BENCH_SIM) +test=axi > $(FAST_BENCH)/axi_locked.log 2>&1 || true
	@grep 'BENCH FAIL' $(FAST_BENCH)/axi_locked.log || true
	@$(call fast_id_refused,$(FAST_BENCH)/axi_locked.log)
	@echo "locked bench refused the fast RTL at every ID read and nowhere else, as expected"

# The locked bench passes on the base RTL, so the check above must refuse that run.
fast-bench-locked-bad: BENCH_PERIOD_NS = $(FAST_PERIOD_NS)
fast-bench-locked-bad:
	mkdir -p $(FAST_BENCH)
	$(BENCH_SIM) +test=axi > $(FAST_BENCH)/axi_locked_base.log 2>&1 || true
	@test "$$(tail -n 1 $(FAST_BENCH)/axi_locked_base.log)" = "BENCH PASS" || \
	  { tail -n 20 $(FAST_BENCH)/axi_locked_base.log; exit 1; }
	@if $(call fast_id_refused,$(FAST_BENCH)/axi_locked_base.log); then \
	  echo "the check took a run without ID failures"; exit 1; fi
	@echo "locked bench run that passes refused by the check, as expected"
