# bench of the level valbonne_rng_feco: the locked bench and vectors with the level's ID, the tag
# bits and the time checks

FECO_MAKER = tb/feco/make_bench.py tb/feco/time_checks.sv tb/feco/time_cases.py
FECO_COPIED = tb/valbonne_rng_tb.sv tb/gen_vectors.py $(wildcard model/valbonne_model/*.py) $(wildcard tests/cases/bench/*)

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
