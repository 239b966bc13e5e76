SCAN_DIR := tests/scan
SCAN_BUILD := $(BUILD_ROOT)/scan
SCAN_CHAINS := $(FLOW_DIR)/scan_chains.txt
SCAN_REFERENCE := $(SYNTH_DIR)/$(TOP).v
SCAN_PATTERNS := 128

# one read word of every macro port that the capture registers take: the banks' port A and the tables (32 bits),
# the overlap store (2 x 64) and the seam table (64), as the plan's section Scan counts them
SCAN_MASK_LIMIT := $(shell echo $$(( 32 * 3 * $(LANES) + 2 * 64 + 64 )))

.PHONY: scan-capture scan-capture-fault

# $(call scan_capture,folder,netlist)
define scan_capture
	@for file in $(2) $(SCAN_CHAINS) $(SCAN_REFERENCE); do \
	    test -f $$file || { echo "scan-capture: FAIL, $$file is missing (make final)"; exit 1; }; done
	@rm -rf $(1) && mkdir -p $(1)
	@python3 $(SCAN_DIR)/capture_map.py --chains $(SCAN_CHAINS) --netlist $(2) --reference $(SCAN_REFERENCE) \
	    --top $(TOP) --models $(CELLS)/verilog/sg13g2_stdcell.v $(MACROS:%=$(SRAMS)/verilog/%.v) \
	    --macros $(MACROS) --out-reference $(1)/reference.v --out-include $(1)/capture_map.svh \
	    || { echo "scan-capture: FAIL, the chain list and the netlists do not pair"; exit 1; }
	@printf '%s\n' +incdir+$(1) +registers=$(1)/registers.txt +define+PATTERNS=$(SCAN_PATTERNS) +define+MASK_LIMIT=$(SCAN_MASK_LIMIT) \
	    $(CHECK_MODELS) $(2) $(1)/reference.v $(SCAN_DIR)/scan_capture_register.sv \
	    $(SCAN_DIR)/scan_capture_tb.sv > $(1)/files.f
	$(call run_check,scan-capture,$(1),$(call SIMULATE_NETLIST,$(1)/files.f,scan_capture_tb))
endef

scan-capture:
	$(call scan_capture,$(SCAN_BUILD)/capture,$(RELEASE_NETLIST))

# the first register of chain 0 takes the data net of the second one, so it still shifts but captures the
# neighbour's value
SCAN_FAULT_BUILD := $(SCAN_BUILD)/fault
SCAN_FAULT_REGISTER := 0:0
SCAN_FAULT_DONOR := 0:1

scan-capture-fault:
	@mkdir -p $(SCAN_FAULT_BUILD); \
	    python3 $(SCAN_DIR)/move_data_input.py --chains $(SCAN_CHAINS) --netlist $(RELEASE_NETLIST) \
	        --out $(SCAN_FAULT_BUILD)/final.v --register $(SCAN_FAULT_REGISTER) --donor $(SCAN_FAULT_DONOR) \
	        || $(call not_planted,the data input of $(SCAN_FAULT_REGISTER) could not be moved); \
	    $(call planted_lines,$(RELEASE_NETLIST),$(SCAN_FAULT_BUILD)/final.v,1,1,\.D.,the data input was not moved) \
	    status=0; $(MAKE) --no-print-directory scan-capture SCAN_BUILD=$(SCAN_FAULT_BUILD) \
	        RELEASE_NETLIST=$(SCAN_FAULT_BUILD)/final.v > $(SCAN_FAULT_BUILD)/run.txt 2>&1 || status=$$?; \
	    grep '^scan-capture: ' $(SCAN_FAULT_BUILD)/run.txt | head -n 8; \
	    if (( status != 0 )) && grep -q '^scan-capture: pattern [0-9]* chain 0 position 0 .* captured [01], the reference' \
	        $(SCAN_FAULT_BUILD)/run.txt; then \
	        echo "$@: the capture compare failed on a moved data input, as it must"; exit 1; fi; \
	    echo "$@: the capture compare did not catch a moved data input (exit $$status)"
