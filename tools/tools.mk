SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQ_TOOL := eqcheck

# versions go into the content stamps, so a new release of a tool redoes its stages
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR_TOOL) --version 2>/dev/null)
SIM_VERSION := $(shell $(SIM_TOOL) --version 2>/dev/null)
EQ_VERSION := $(shell $(EQ_TOOL) --version 2>/dev/null)

# layout
PNR := $(PNR_TOOL) -exit -no_splash -threads $(THREADS)
PNR_HOOKS := tools/hooks
PNR_HOOK_FILES := $(PNR_HOOKS)/layout.tcl

# simulation: $(call SIMULATE,file list,top)
SIM := $(SIM_TOOL) sim
SIMULATE = $(SIM) -f $(1) --top $(2) --seed 1 --threads $(THREADS)

# synthesis
SYNTH_SCRIPT := tools/synth.tcl
define run_synthesis
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_NETLIST)
	env SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) TOP=$(TOP) LANES=$(LANES) MACRO_COUNT=$(MACRO_COUNT) RTL_LIST=$(RTL_LIST) \
	    SYNTH_LIBS="$(LIBS_SLOW)" TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	    DONT_USE="$(DONT_USE)" SDC=$(SDC) GRADE_DIR=$$(realpath $(GRADE_DIR)) \
	    $(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Note|Warning): \[(FLOW-04[0-2]|PROOF-001|SDC-00[2-7])\]' $(SYNTH_DIR)/synth.log || true
endef

# equivalence, run in the real folder with its inputs one level below
EQ_SCRIPT := tools/eqcheck_prepare.py
EQ_TEMPLATE := tools/eqcheck.yaml
EQ_GATE_CELL := sg13g2_slgcp_1
define run_equivalence
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(SYNTH_TOOL) ref --top $(TOP) -G LANES=$(LANES) $(foreach lib,$(LIBS_SLOW),--lib $(lib)) \
	    --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v -f $(RTL_LIST) \
	    > $(EQ_DIR)/ref.log 2>&1 || { tail -n 40 $(EQ_DIR)/ref.log; exit 1; }
	python3 $(EQ_SCRIPT) --template $(EQ_TEMPLATE) --work $(EQ_DIR) --netlist $(EQ_NETLIST) \
	    --stages $(SYNTH_DIR)/stages --remove-port scan_out --top $(TOP) --liberty $(LIBS_SLOW) \
	    --clocks "$(CLOCKS)" --constants "scan_en=0 scan_mode=0" \
	    --resets "core_rst_n=0 echo_rst_n=0" --reset-cycles 4 --threads $(THREADS) --budget $(EQ_BUDGET_S) \
	    --gate-cell $(EQ_GATE_CELL)
	cd "$$(realpath $(EQ_DIR))"; status=0; $(EQ_TOOL) --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	    tail -n 20 eqcheck.log; exit $$status
endef
