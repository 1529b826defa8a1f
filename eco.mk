# kit update by ECO on the frozen database

ECO = build/eco
FROZEN ?= build/flow
FROZEN_DEF_SHA ?= runs/frozen_def.sha256
KIT_UPDATE ?= build/kit_update
ECO_KIT_FILES = $(addprefix $(KIT_UPDATE)/,sg13g2_tech.lef sg13g2_stdcell.lef setRC.tcl rcx_patterns.rules)
ECO_SCRIPTS = $(COMMON) $(BLOCK)/eco.tcl $(foreach name,floorplan pdn clock route eco,$(BLOCK)/settings/$(name).tcl) \
  scripts/scale_spef.py

# environment of a session on the frozen DEF $(2), building into $(1)
ECO_ENV = FLOW_BUILD=$(1) SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOOKS=$(FLOW_HOOKS) \
  FROZEN_DEF=$(2) FROZEN_DEF_SHA=$(FROZEN_DEF_SHA) KIT_UPDATE=$(KIT_UPDATE)

.PHONY: eco eco-record eco-record-compare eco-record-update records-bad eco-check-gds eco-frozen-bad eco-record-bad

eco: $(ECO)/final.gds $(ECO)/reports/shift_summary.rpt $(ECO)/synth.v $(ECO)/frozen_mapped.def
	cat $(ECO)/reports/eco_summary.rpt $(ECO)/reports/shift_summary.rpt

# The synthesized netlist on the updated kit, with each banned cell as the ECO replaces it, is the
# reference that sign-off compares the ECO netlist with.
$(ECO)/synth.v: $(SYNTH_NETLIST) scripts/eco_reference.py
	mkdir -p $(ECO)
	python3 scripts/eco_reference.py $(SYNTH_NETLIST) $@

# The frozen layout on the updated kit's cell names, which is what sign-off can read with the
# updated kit's LEF, and what its frozen check compares the ECO layout with.
$(ECO)/frozen_mapped.def: $(FROZEN)/final.def scripts/eco_reference.py
	mkdir -p $(ECO)
	python3 scripts/eco_reference.py $(FROZEN)/final.def $@

# Keyed on content like the flow's stages, with the frozen stage's key and the updated kit's files.
# The kit's changes.txt is the target that derives the kit, and the files it reads are hashed too.
$(ECO)/eco.key: $(ECO_SCRIPTS) $(FROZEN)/final.key $(FROZEN_DEF_SHA) $(KIT_UPDATE)/changes.txt FORCE
	@mkdir -p $(ECO)
	@{ sha256sum $(filter-out FORCE,$^) $(ECO_KIT_FILES); echo '$(PNR)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO)/final.odb: $(ECO)/eco.key | $(FROZEN)/final.odb
	git describe --always --dirty > $(ECO)/commit.txt
	$(call ECO_ENV,$(ECO),$(FROZEN)/final.def) $(PNR) $(BLOCK)/eco.tcl > $(ECO)/eco.log 2>&1 || \
	  { tail -n 30 $(ECO)/eco.log; exit 1; }

$(ECO)/gds.key: $(ECO)/eco.key scripts/def_to_gds.py FORCE
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO)/final.gds: $(ECO)/gds.key | $(ECO)/final.odb
	python3 scripts/def_to_gds.py --inputs $(ECO)/gds_inputs.txt --def $(ECO)/final.def --out $@ \
	  > $(ECO)/gds.log 2>&1 || { tail -n 20 $(ECO)/gds.log; exit 1; }
	tail -n 1 $(ECO)/gds.log

# scan shift timing of the ECO database, on its own extraction
$(ECO)/reports/shift_summary.rpt: $(ECO)/final.odb $(BLOCK)/timing_shift.tcl $(SHIFT_SDC)
	$(call ECO_ENV,$(ECO),$(FROZEN)/final.def) $(PNR) $(BLOCK)/timing_shift.tcl > $(ECO)/timing_shift.log 2>&1 || \
	  { tail -n 30 $(ECO)/timing_shift.log; exit 1; }

eco-check-gds: $(ECO)/final.gds
	python3 scripts/check_gds.py --inputs $(ECO)/gds_inputs.txt --def $(ECO)/final.def --gds $(ECO)/final.gds

# the project's own clock check on both databases, each with the stage's slow-corner extraction
# on the raised capacitance
CLOCK_CHECK = CLOCK_SDC=$(SDC) PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) scripts/clock_report.tcl

$(ECO)/clock/eco.log: $(ECO)/final.odb scripts/clock_report.tcl
	mkdir -p $(ECO)/clock/frozen $(ECO)/clock/eco
	OWN_BUILD=$(ECO)/clock/frozen CLOCK_DEF=$(FROZEN)/final.def CLOCK_SPEF=$(ECO)/frozen_slow.spef $(CLOCK_CHECK) \
	  > $(ECO)/clock/frozen.log 2>&1 || { tail -n 5 $(ECO)/clock/frozen.log; exit 1; }
	OWN_BUILD=$(ECO)/clock/eco CLOCK_DEF=$(ECO)/final.def CLOCK_SPEF=$(ECO)/final_slow.spef $(CLOCK_CHECK) \
	  > $@.new 2>&1 || { tail -n 5 $@.new; exit 1; }
	mv $@.new $@
	grep -h '^OWN' $(ECO)/clock/frozen.log $@

# The ECO record is generated into the build. The copies in runs/ name the commit that built them,
# so they are written only by eco-record-update, after a run that decides them, and every other
# build compares its record with them.
ECO_RECORD = $(ECO)/record
ECO_RECORD_FILES = --changes-built $(ECO_RECORD)/eco_changes.txt --changes-kept runs/eco_changes.txt \
  --figures-built $(ECO_RECORD)/eco_figures.rst --record-kept runs/eco.rst

eco-record: $(ECO)/final.odb $(ECO)/reports/shift_summary.rpt $(ECO)/clock/eco.log
	mkdir -p $(ECO_RECORD)
	python3 scripts/eco_record.py --frozen $(FROZEN)/final.def --eco $(ECO)/final.def \
	  --changes $(ECO)/eco_changes.tsv --summary $(ECO)/reports/eco_summary.rpt --out $(ECO_RECORD)/eco_changes.txt \
	  --rst $(ECO_RECORD)/eco_figures.rst

eco-record-compare: eco-record
	python3 scripts/records.py compare $(ECO_RECORD_FILES)

eco-record-update: eco-record
	python3 scripts/records.py update $(ECO_RECORD_FILES)

# The comparison must take a record that differs only in its building commit, and refuse one
# with a changed figure.
RECORDS_CASE = tests/cases/records
records-bad:
	@rm -rf build/records_bad && mkdir -p build/records_bad
	@sed 's/commit a16ef60/commit 0123abcd-dirty/' $(RECORDS_CASE)/eco_changes.txt > build/records_bad/commit_changes.txt
	@sed -n '/^.. figures generated/,/^.. end of generated/p' $(RECORDS_CASE)/eco.rst | \
	  sed 's/at commit a16ef60\./at commit 0123abcd-dirty./' > build/records_bad/commit_figures.rst
	@sed 's/ 1561$$/ 1562/' $(RECORDS_CASE)/eco_changes.txt > build/records_bad/changed_changes.txt
	@sed -n '/^.. figures generated/,/^.. end of generated/p' $(RECORDS_CASE)/eco.rst | \
	  sed 's/^     - 1,561$$/     - 1,562/' > build/records_bad/changed_figures.rst
	python3 scripts/records.py compare --changes-built build/records_bad/commit_changes.txt \
	  --changes-kept $(RECORDS_CASE)/eco_changes.txt --figures-built build/records_bad/commit_figures.rst \
	  --record-kept $(RECORDS_CASE)/eco.rst
	@if python3 scripts/records.py compare --changes-built build/records_bad/changed_changes.txt \
	  --changes-kept $(RECORDS_CASE)/eco_changes.txt --figures-built build/records_bad/changed_figures.rst \
	  --record-kept $(RECORDS_CASE)/eco.rst > build/records_bad/changed.log 2>&1; \
	then echo "a record with a changed figure was taken"; exit 1; \
	elif grep -q "differs from" build/records_bad/changed.log; then cat build/records_bad/changed.log; \
	  echo "record with a changed figure refused, as expected"; \
	else cat build/records_bad/changed.log; exit 1; fi

# the stage must refuse a frozen DEF whose hash is not the signed-off one
eco-frozen-bad:
	@mkdir -p $(ECO)/frozen_bad
	@if $(call ECO_ENV,$(ECO)/frozen_bad,tests/cases/banned_cell.def) $(PNR) $(BLOCK)/eco.tcl \
	  > $(ECO)/frozen_bad/eco.log 2>&1; then echo "a DEF that was not signed off was taken"; exit 1; \
	elif grep -q "does not match" $(ECO)/frozen_bad/eco.log; then echo "DEF that was not signed off refused, as expected"; \
	else tail -n 5 $(ECO)/frozen_bad/eco.log; exit 1; fi

# the record must refuse a change between the DEFs that the stage did not list
eco-record-bad:
	@mkdir -p $(ECO)
	@if python3 scripts/eco_record.py --frozen tests/cases/hold_heavy.def --eco tests/cases/banned_cell.def \
	  --changes /dev/null --out $(ECO)/record_bad.txt > $(ECO)/record_bad.log 2>&1; \
	then echo "changes that the stage did not list were taken"; exit 1; \
	elif grep -q "not in the stage's list" $(ECO)/record_bad.log; then echo "unlisted changes refused, as expected"; \
	else cat $(ECO)/record_bad.log; exit 1; fi
