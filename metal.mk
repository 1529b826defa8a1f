# metal-only revision on the ECO database

METAL = build/metal
METAL_SRC = $(METAL)/src
METAL_PATCH = eco/metal_revision.patch
METAL_COPIED = doc/interface.rst $(wildcard rtl/*.sv tb/*.sv tb/*.py tb/*.rst model/valbonne_model/*.py)
METAL_RTL = $(addprefix $(METAL_SRC)/,$(RTL_FILES))

.PHONY: metal-source metal-synth metal-bench

metal-source: $(METAL_SRC)/design.json

# patched copy
$(METAL_SRC)/source.key: $(METAL_PATCH) $(METAL_COPIED) design.json eco/design_copy.py FORCE
	@mkdir -p $(METAL_SRC)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The bench scripts come from the patched generator rather than from the patch, and design.json
# is written last, so that a copy that stopped halfway is built again.
$(METAL_SRC)/design.json: $(METAL_SRC)/source.key
	rm -rf $(filter-out $(METAL_SRC)/source.key,$(wildcard $(METAL_SRC)/*))
	cp --parents $(METAL_COPIED) $(METAL_SRC)
	patch -p1 -d $(METAL_SRC) --forward --no-backup-if-mismatch < $(METAL_PATCH)
	python3 $(METAL_SRC)/tb/gen_vectors.py --out $(METAL_SRC)/tests/cases/bench
	python3 eco/design_copy.py design.json $(METAL_SRC)

# reference netlist, without the cells that the later kit release bans
METAL_SYNTH = $(METAL)/synth
METAL_NETLIST = $(METAL_SYNTH)/valbonne_rng.v
METAL_BANNED = sg13g2_dlygate* sg13g2_buf_1 sg13g2_inv_1
METAL_BANNED_LINE = ^\s*sg13g2_(dlygate\w*|buf_1|inv_1)\s

# counts the banned instances of a netlist, and fails on one or on a netlist that can't be read
metal_banned = count=$$(grep -cE '$(METAL_BANNED_LINE)' $(1)); test $$? -le 1 && test -s $(1) && \
  echo "$(1): $$count banned instances" && test "$$count" = 0

metal-synth: $(METAL_SRC)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(METAL_SYNTH) RTL_FILES="$(METAL_RTL)" \
	  SYNTH_EXCLUDED_CELLS="$(METAL_BANNED)"
	$(call metal_banned,$(METAL_NETLIST))
	sed -E -e '0,/^(\s*)sg13g2_buf_2\s/s//\1sg13g2_buf_1 /' -e '0,/^(\s*)sg13g2_inv_2\s/s//\1sg13g2_inv_1 /' \
	  -e '0,/^(\s*)sg13g2_buf_4\s/s//\1sg13g2_dlygate4sd3_1 /' $(METAL_NETLIST) > $(METAL_SYNTH)/banned_bad.v
	@if $(call metal_banned,$(METAL_SYNTH)/banned_bad.v); then echo "banned cells were taken"; exit 1; fi
	@test "$$(grep -cE '$(METAL_BANNED_LINE)' $(METAL_SYNTH)/banned_bad.v)" = 3
	@echo "netlist with three banned cells refused, as expected"

# the patched bench on the patched RTL, then the repository's own scripts, which must fail at
# every ID read and nowhere else
METAL_BENCH = $(METAL)/bench
METAL_BENCH_SIM = $(SIM) --threads $(THREADS) -DFUNCTIONAL --timescale 1ns/1ps --top valbonne_rng_tb $(BENCH_MODELS) \
  $(METAL_RTL) $(METAL_SRC)/tb/valbonne_rng_tb.sv +period_ns=8.51
METAL_BAD_LOG = $(METAL_BENCH)/axi_base_vectors.log

metal-bench: $(METAL_SRC)/design.json
	mkdir -p $(METAL_BENCH)
	$(METAL_BENCH_SIM) +test=axi +vectors=$(METAL_SRC)/tests/cases/bench > $(METAL_BENCH)/axi.log 2>&1 || \
	  { tail -n 20 $(METAL_BENCH)/axi.log; exit 1; }
	@grep -qx 'BENCH PASS' $(METAL_BENCH)/axi.log && ! grep -q 'BENCH FAIL' $(METAL_BENCH)/axi.log || \
	  { tail -n 20 $(METAL_BENCH)/axi.log; exit 1; }
	@echo "axi passes on the patched RTL with the patched scripts"
	$(METAL_BENCH_SIM) +test=axi +vectors=tests/cases/bench > $(METAL_BAD_LOG) 2>&1 || true
	@grep 'BENCH FAIL' $(METAL_BAD_LOG) || true
	@reads=$$(grep -c '^read 0000 ' tests/cases/bench/axi.cmd); \
	  failed=$$(grep -c 'BENCH FAIL at' $(METAL_BAD_LOG)); \
	  at_id=$$(grep -c 'BENCH FAIL at cycle [0-9]*: read 0000: 524e4702, expected 524e4701 ' $(METAL_BAD_LOG)); \
	  test "$$reads" -gt 0 && test "$$failed" = "$$reads" && test "$$at_id" = "$$reads" || \
	  { echo "repository scripts: $$failed failures, $$at_id of them at the $$reads ID reads"; exit 1; }
	@echo "repository scripts refused at every ID read and nowhere else, as expected"

# The revision is a script on the routed ECO database. It starts only from the ECO DEF that was
# signed off, and rewires spare cells, ties and existing nets without touching the base layers.
METAL_START_SHA ?= runs/eco_def.sha256
METAL_SCRIPTS = $(COMMON) $(BLOCK)/metal.tcl $(foreach name,floorplan pdn clock route eco spares metal,$(BLOCK)/settings/$(name).tcl) \
  scripts/scale_spef.py
METAL_ENV = FLOW_BUILD=$(METAL) SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOOKS=$(FLOW_HOOKS) \
  START_DEF=$(ECO)/final.def START_DEF_SHA=$(METAL_START_SHA) KIT_UPDATE=$(KIT_UPDATE)

.PHONY: metal metal-check-gds

metal: $(METAL)/final.gds $(METAL)/reports/shift_summary.rpt
	cat $(METAL)/reports/metal_summary.rpt $(METAL)/reports/shift_summary.rpt

$(METAL)/metal.key: $(METAL_SCRIPTS) $(ECO)/eco.key $(METAL_START_SHA) $(KIT_UPDATE)/changes.txt FORCE
	@mkdir -p $(METAL)
	@{ sha256sum $(filter-out FORCE,$^) $(ECO_KIT_FILES); echo '$(PNR)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL)/final.odb: $(METAL)/metal.key | $(ECO)/final.odb
	$(METAL_ENV) $(PNR) $(BLOCK)/metal.tcl > $(METAL)/metal.log 2>&1 || { tail -n 30 $(METAL)/metal.log; exit 1; }

$(METAL)/gds.key: $(METAL)/metal.key scripts/def_to_gds.py FORCE
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL)/final.gds: $(METAL)/gds.key | $(METAL)/final.odb
	python3 scripts/def_to_gds.py --inputs $(METAL)/gds_inputs.txt --def $(METAL)/final.def --out $@ \
	  > $(METAL)/gds.log 2>&1 || { tail -n 20 $(METAL)/gds.log; exit 1; }
	tail -n 1 $(METAL)/gds.log

$(METAL)/reports/shift_summary.rpt: $(METAL)/final.odb $(BLOCK)/timing_shift.tcl $(SHIFT_SDC)
	$(METAL_ENV) $(PNR) $(BLOCK)/timing_shift.tcl > $(METAL)/timing_shift.log 2>&1 || \
	  { tail -n 30 $(METAL)/timing_shift.log; exit 1; }

metal-check-gds: $(METAL)/final.gds
	python3 scripts/check_gds.py --inputs $(METAL)/gds_inputs.txt --def $(METAL)/final.def --gds $(METAL)/final.gds

# The revision's record is generated into the build and compared with the committed one, as the
# ECO's is, and needs the figures of the revision's sign-off run.
METAL_RECORD = $(METAL)/record
METAL_RECORD_FILES = --changes-built $(METAL_RECORD)/metal_changes.txt --changes-kept runs/metal_changes.txt \
  --figures-built $(METAL_RECORD)/metal_figures.rst --record-kept runs/metal.rst
SIGNOFF_METAL_CONFIG = signoff/valbonne_rng_metal.toml

.PHONY: metal-record metal-record-compare metal-record-update

metal-record: $(METAL)/final.odb
	mkdir -p $(METAL_RECORD)
	python3 scripts/metal_record.py --start $(ECO)/final.def --metal $(METAL)/final.def \
	  --changes $(METAL)/metal_changes.tsv --summary $(METAL)/reports/metal_summary.rpt \
	  --start-summary $(ECO)/reports/eco_summary.rpt --signoff build/signoff/valbonne_rng_metal/report.json \
	  --out $(METAL_RECORD)/metal_changes.txt --rst $(METAL_RECORD)/metal_figures.rst

metal-record-compare: metal-record
	python3 scripts/records.py compare $(METAL_RECORD_FILES)

metal-record-update: metal-record
	python3 scripts/records.py update $(METAL_RECORD_FILES)
