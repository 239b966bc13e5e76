CHECKS_DIR := tests/checks

# the netlist under test: the placed one in ci, the routed one with NETLIST_STAGE=final
NETLIST_STAGE ?= layout
ifeq ($(NETLIST_STAGE),final)
CHECK_NETLIST = $(RELEASE_NETLIST)
CHECKS_BUILD := $(BUILD_ROOT)/checks/final
else ifeq ($(NETLIST_STAGE),layout)
CHECK_NETLIST = $(LAYOUT_NETLIST)
CHECKS_BUILD := $(BUILD_ROOT)/checks
else
$(error NETLIST_STAGE must be layout or final)
endif
CHAIN_LIST := $(FLOW_DIR)/scan_chains.txt

include tools/simulation.mk

# the defines of the design description, which select the lane count as the sign-off bench sees it
CHECK_DESIGN := design$(VARIANT).json
ifeq ($(wildcard $(CHECK_DESIGN)),)
$(error $(CHECK_DESIGN) does not exist)
endif
CHECK_DEFINES := $(shell python3 -c 'import json; \
    print(" ".join(f"+define+{name}={value}" for name, value in json.load(open("$(CHECK_DESIGN)")).get("defines", {}).items()))')

# kit models, cells first so that the memories take their time unit
CHECK_MODELS := +define+FUNCTIONAL $(CELLS)/verilog/sg13g2_udp.v $(CELLS)/verilog/sg13g2_stdcell.v \
    $(MACROS:%=$(SRAMS)/verilog/%.v) $(SRAMS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(SRAMS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
RTL_MODELS = $(CHECK_DEFINES) $(CHECK_MODELS) $(RTL_SOURCES)
NETLIST_MODELS = +define+NETLIST $(CHECK_MODELS) $(CHECK_NETLIST)

# $(call write_list,folder,words)
write_list = mkdir -p $(1) && printf '%s\n' $(2) > $(1)/files.f

# $(call run_check,bench name,folder,simulation)
# passes only on a zero exit with the bench's PASS line, so a run that stops early fails
define run_check
	@status=0; $(3) > $(2)/sim.log 2>&1 || status=$$?; \
	    grep -E '^$(1): ' $(2)/sim.log | head -n 12 || true; \
	    if (( status == 0 )) && grep -q '^$(1): PASS$$' $(2)/sim.log; then exit 0; fi; \
	    grep -q '^$(1): FAIL' $(2)/sim.log || { tail -n 20 $(2)/sim.log; echo "$(1): FAIL, no verdict (exit $$status)"; }; \
	    exit 1
endef

# $(call run_fault,bench name,folder,simulation,expected line,fault,define)
# fails when the check catches the fault with the expected line, and passes otherwise, so that ci can invert it.
# A fault switched on by a define counts only when the bench reports it planted.
define run_fault
status=0; $(3) > $(2)/sim.log 2>&1 || status=$$?; \
	    grep -E '^$(1): ' $(2)/sim.log | head -n 6 || true; \
	    $(if $(6),grep -q '^$(1): fault $(6) planted$$' $(2)/sim.log \
	        || $(call not_planted,the bench did not report fault $(6) (exit $$status));) \
	    if (( status != 0 )) && grep -q '^$(1): $(4)' $(2)/sim.log; then \
	        echo "$@: the check failed on $(5), as it must"; exit 1; fi; \
	    echo "$@: the check did not catch $(5) (exit $$status)"
endef

# $(call need_layout,files)
define need_layout
	@for file in $(1); do \
	    test -f $$file || { echo "$@: FAIL, $$file is missing (make place or make final)"; exit 1; }; done
endef

.PHONY: reset-x reset-x-fault reset-x-netlist reset-x-netlist-fault scan-shift scan-shift-fault scan-shift-memory-fault \
    echo-latency-netlist echo-latency-netlist-fault test-mode-memory test-mode-memory-fault

# known control outputs after each reset
reset-x:
	@$(call write_list,$(CHECKS_BUILD)/$@,$(RTL_MODELS) $(CHECKS_DIR)/reset_x_tb.sv)
	$(call run_check,reset-x,$(CHECKS_BUILD)/$@,$(call SIMULATE,$(CHECKS_BUILD)/$@/files.f,reset_x_tb))

reset-x-fault:
	@$(call write_list,$(CHECKS_BUILD)/$@,+define+HOLD_CORE_RESET $(RTL_MODELS) $(CHECKS_DIR)/reset_x_tb.sv)
	@$(call run_fault,reset-x,$(CHECKS_BUILD)/$@,$(call SIMULATE,$(CHECKS_BUILD)/$@/files.f,reset_x_tb),s_axis_tready is,a held core reset,HOLD_CORE_RESET)

reset-x-netlist:
	$(call need_layout,$(CHECK_NETLIST))
	@$(call write_list,$(CHECKS_BUILD)/$@,$(NETLIST_MODELS) $(CHECKS_DIR)/reset_x_tb.sv)
	$(call run_check,reset-x,$(CHECKS_BUILD)/$@,$(call SIMULATE_NETLIST,$(CHECKS_BUILD)/$@/files.f,reset_x_tb))

reset-x-netlist-fault:
	$(call need_layout,$(CHECK_NETLIST))
	@$(call write_list,$(CHECKS_BUILD)/$@,+define+HOLD_CORE_RESET $(NETLIST_MODELS) $(CHECKS_DIR)/reset_x_tb.sv)
	@$(call run_fault,reset-x,$(CHECKS_BUILD)/$@,$(call SIMULATE_NETLIST,$(CHECKS_BUILD)/$@/files.f,reset_x_tb),s_axis_tready is,a held core reset,HOLD_CORE_RESET)

# shift through every chain of the netlist, watching a port of every macro and the second port of each of
# the 2 x LANES banks
MEMORY_PORTS := $(shell echo $$(( $(MACRO_COUNT) + 2 * $(LANES) )))
SCAN_MODELS = +define+MEMORY_PORTS=$(MEMORY_PORTS) $(CHECK_MODELS)

scan-shift:
	$(call need_layout,$(CHECK_NETLIST) $(CHAIN_LIST))
	@$(call write_list,$(CHECKS_BUILD)/$@,+incdir+$(CHECKS_BUILD)/$@ $(SCAN_MODELS) $(CHECK_NETLIST) \
	    $(CHECKS_DIR)/scan_shift_tb.sv)
	@python3 $(CHECKS_DIR)/chain_lengths.py $(CHAIN_LIST) $(CHECKS_BUILD)/$@/chain_lengths.svh
	$(call run_check,scan-shift,$(CHECKS_BUILD)/$@,$(call SIMULATE_NETLIST,$(CHECKS_BUILD)/$@/files.f,scan_shift_tb))

# the last flop of the list is left out, so one chain is expected one flop short
scan-shift-fault:
	$(call need_layout,$(CHECK_NETLIST) $(CHAIN_LIST))
	@$(call write_list,$(CHECKS_BUILD)/$@,+incdir+$(CHECKS_BUILD)/$@ $(SCAN_MODELS) $(CHECK_NETLIST) \
	    $(CHECKS_DIR)/scan_shift_tb.sv)
	@sed '$$d' $(CHAIN_LIST) > $(CHECKS_BUILD)/$@/scan_chains.txt \
	    && python3 $(CHECKS_DIR)/chain_lengths.py $(CHAIN_LIST) $(CHECKS_BUILD)/$@/chain_lengths_full.svh > /dev/null \
	    && python3 $(CHECKS_DIR)/chain_lengths.py $(CHECKS_BUILD)/$@/scan_chains.txt $(CHECKS_BUILD)/$@/chain_lengths.svh \
	    || $(call not_planted,no chain could be shortened in a copy of $(CHAIN_LIST)); \
	    $(call planted_lines,$(CHAIN_LIST),$(CHECKS_BUILD)/$@/scan_chains.txt,1,0,,no flop was left out of the chain list) \
	    $(call planted_lines,$(CHECKS_BUILD)/$@/chain_lengths_full.svh,$(CHECKS_BUILD)/$@/chain_lengths.svh,1,1,CHAIN_LENGTH,no chain length changed) \
	    $(call run_fault,scan-shift,$(CHECKS_BUILD)/$@,$(call SIMULATE_NETLIST,$(CHECKS_BUILD)/$@/files.f,scan_shift_tb),chain [0-9]* of,a chain one flop short)

# test mode held off while shifting, so the enable flops reach the macros
scan-shift-memory-fault:
	$(call need_layout,$(CHECK_NETLIST) $(CHAIN_LIST))
	@$(call write_list,$(CHECKS_BUILD)/$@,+define+SCAN_MODE_OFF +incdir+$(CHECKS_BUILD)/$@ $(SCAN_MODELS) \
	    $(CHECK_NETLIST) $(CHECKS_DIR)/scan_shift_tb.sv)
	@python3 $(CHECKS_DIR)/chain_lengths.py $(CHAIN_LIST) $(CHECKS_BUILD)/$@/chain_lengths.svh
	@$(call run_fault,scan-shift,$(CHECKS_BUILD)/$@,$(call SIMULATE_NETLIST,$(CHECKS_BUILD)/$@/files.f,scan_shift_tb),memory enabled during shift,memory enables left on in shift,SCAN_MODE_OFF)

# echo bus latency on the netlist
echo-latency-netlist:
	$(call need_layout,$(CHECK_NETLIST))
	@$(call write_list,$(CHECKS_BUILD)/$@,$(NETLIST_MODELS) $(CHECKS_DIR)/echo_latency_tb.sv)
	$(call run_check,echo-latency,$(CHECKS_BUILD)/$@,$(call SIMULATE_NETLIST,$(CHECKS_BUILD)/$@/files.f,echo_latency_tb))

echo-latency-netlist-fault:
	$(call need_layout,$(CHECK_NETLIST))
	@$(call write_list,$(CHECKS_BUILD)/$@,+define+ECHO_LATENCY=3 $(NETLIST_MODELS) $(CHECKS_DIR)/echo_latency_tb.sv)
	@$(call run_fault,echo-latency,$(CHECKS_BUILD)/$@,$(call SIMULATE_NETLIST,$(CHECKS_BUILD)/$@/files.f,echo_latency_tb),cycle [0-9]*,an expected latency of 3,ECHO_LATENCY=3)

# macros held disabled in test mode while the core runs lines, on the RTL
test-mode-memory:
	@$(call write_list,$(CHECKS_BUILD)/$@,+define+MEMORY_PORTS=$(MEMORY_PORTS) $(RTL_MODELS) $(CHECKS_DIR)/test_mode_tb.sv)
	$(call run_check,test-mode,$(CHECKS_BUILD)/$@,$(call SIMULATE,$(CHECKS_BUILD)/$@/files.f,test_mode_tb))

# the banks' read enables taken without test mode
test-mode-memory-fault:
	@$(call plant_patch,$(CHECKS_BUILD)/$@,tests/mutants/bank_test_mode.patch) \
	    $(call write_list,$(CHECKS_BUILD)/$@,+define+MEMORY_PORTS=$(MEMORY_PORTS) $(CHECK_DEFINES) $(CHECK_MODELS) \
	    $(addprefix $(CHECKS_BUILD)/$@/,$(RTL_SOURCES)) $(CHECKS_DIR)/test_mode_tb.sv); \
	    $(call run_fault,test-mode,$(CHECKS_BUILD)/$@,$(call SIMULATE,$(CHECKS_BUILD)/$@/files.f,test_mode_tb),memory enabled in test mode,bank read enables left on in test mode)
