THREADS ?= 8

PNR = laypnr -no_splash -exit -threads $(THREADS)
SIM = poppy sim
VERILATE = poppy verilate

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
# the open flow platform's Liberty where it has one, as sign-off reads it
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SLOW_LIB = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_NAMES = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(firstword $(wildcard $(PLATFORM_LIB)/$(name)_slow_1p08V_125C.lib) \
  $(KIT_REF)/sg13g2_sram/lib/$(name)_slow_1p08V_125C.lib))

# rtl list
ifndef RTL_FILES
RTL_FILES := $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null), \
                  $(wildcard rtl/rng_pkg.sv) $(filter-out rtl/rng_pkg.sv,$(wildcard rtl/*.sv)))
endif

# synthesis
SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/valbonne_rng.v
# pinned, since the netlist depends on the thread count
SYNTH_THREADS = 8
# cells barred on top of those in synth.tcl, as a list of patterns
SYNTH_EXCLUDED_CELLS ?=
# constraints that set the clock, and the kit views read
SYNTH_SDC ?= constraints/func.sdc
SYNTH_TECH_LEF ?= $(TECH_LEF)
SYNTH_SLOW_LIB ?= $(SLOW_LIB)
# RTL defines of a level, as a list of NAME=VALUE
SYNTH_DEFINES ?=

.PHONY: synth equivalence

synth: $(SYNTH_NETLIST)

# rerun on a change of content, as the layout stages do
$(SYNTH_DIR)/synth.key: tools/synth.tcl $(SYNTH_SDC) $(RTL_FILES) $(filter-out $(TECH_LEF) $(SLOW_LIB),$(SYNTH_TECH_LEF) $(SYNTH_SLOW_LIB)) FORCE
	@mkdir -p $(SYNTH_DIR)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(SYNTH_THREADS)'; $(if $(SYNTH_EXCLUDED_CELLS),echo '$(SYNTH_EXCLUDED_CELLS)';)$(if $(SYNTH_DEFINES), echo 'defines $(SYNTH_DEFINES)';) } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.key
	mkdir -p $(SYNTH_DIR)
	TECH_LEF=$(SYNTH_TECH_LEF) SLOW_LIB=$(SYNTH_SLOW_LIB) SRAM_SLOW_LIBS="$(SRAM_SLOW_LIBS)" SYNTH_SDC=$(SYNTH_SDC) \
	  $(if $(SYNTH_EXCLUDED_CELLS),SYNTH_EXCLUDED_CELLS="$(SYNTH_EXCLUDED_CELLS)")$(if $(SYNTH_DEFINES), SYNTH_DEFINES="$(SYNTH_DEFINES)") \
	  gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_THREADS) $(RTL_FILES) >$(SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 tools/cell_classes.py $(SYNTH_DIR)/cell_usage.rpt >$(SYNTH_DIR)/cell_classes.rpt
	cat $(SYNTH_DIR)/cell_classes.rpt
	grep -h -E 'FLOW-04[0126]' $(SYNTH_DIR)/synth.log

# equivalence
# eqcheck refuses paths through the build link and inputs in its own folder, so the job runs in
# the resolved folder with its inputs one level below.
NETLIST ?= $(SYNTH_NETLIST)
EQ_BUDGET_S ?= 3600
EQ_DIR ?= build/eq
EQ_JOB = $(shell mkdir -p $(EQ_DIR) && cd $(EQ_DIR) && pwd -P)/job

$(SYNTH_DIR)/reference.v: $(SYNTH_NETLIST)

equivalence: $(SYNTH_DIR)/reference.v
	rm -rf $(EQ_JOB)
	NETLIST=$(NETLIST) SYNTH_DIR=$(SYNTH_DIR) JOB=$(EQ_JOB) BUDGET=$(EQ_BUDGET_S) THREADS=$(THREADS) \
	  LIBS="$(abspath $(SYNTH_SLOW_LIB)) $(SRAM_SLOW_LIBS)" RTL_FILES="$(RTL_FILES)" $(if $(SYNTH_DEFINES),SYNTH_DEFINES="$(SYNTH_DEFINES)" )sh tools/eqcheck_job.sh
	cd $(EQ_JOB) && eqcheck --config job.yaml

# the top-level bench on the RTL in the simulator, for a run given as +test=NAME
BENCH_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS = $(foreach name,$(SRAM_NAMES),$(BENCH_KIT)/sg13g2_sram/verilog/$(name).v) \
  $(wildcard $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_*P_core_behavioral_bm_bist*.v) \
  $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
# a level's RTL defines as NAME=VALUE, and its bench file and clock period
BENCH_DEFINES ?=
BENCH_FILE = tb/valbonne_rng_tb.sv
BENCH_PERIOD_NS = 8.51
BENCH_SIM = $(SIM) --threads $(THREADS) -DFUNCTIONAL $(if $(BENCH_DEFINES),$(addprefix -D,$(BENCH_DEFINES)) )--timescale 1ns/1ps \
  --top valbonne_rng_tb $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILE) +period_ns=$(BENCH_PERIOD_NS)

# the functional ECO's added logic, synthesized on its own
PATCH_SYNTH = gatesyn tools/feco_patch.tcl
