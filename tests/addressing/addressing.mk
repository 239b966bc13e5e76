ADDRESSING_DIR   := tests/addressing
ADDRESSING_BUILD ?= $(BUILD_ROOT)/addressing

# the four-lane build runs the mappings of both lane counts, and the derivative its own alone
ifeq ($(LANES),4)
ADDRESSING_LIST := $(ADDRESSING_DIR)/files.f
ADDRESSING_DEFINES :=
ADDRESSING_LANE_COUNTS := 4 2
else
ADDRESSING_LIST := $(ADDRESSING_BUILD)/files.f
ADDRESSING_DEFINES := +define+ADDRESSING_LANES=$(LANES)
ADDRESSING_LANE_COUNTS := $(LANES)
endif

.PHONY: test-addressing test-addressing-simulator test-addressing-verilator test-addressing-fault

test-addressing: test-addressing-simulator test-addressing-verilator

$(ADDRESSING_BUILD)/files.f: FORCE
	mkdir -p $(@D)
	printf '%s\n' $(ADDRESSING_DEFINES) $$(cat $(ADDRESSING_DIR)/files.f) > $@

test-addressing-simulator: $(ADDRESSING_LIST)
	$(if $(SIMULATE),,$(error SIMULATE is not defined, include the tool settings first))
	$(call SIMULATE,$(ADDRESSING_LIST),tb)

test-addressing-verilator: $(ADDRESSING_LIST)
	mkdir -p $(ADDRESSING_BUILD)
	verilator --binary --timing -Wno-fatal --top-module tb -f $(ADDRESSING_LIST) \
	  -Mdir $(ADDRESSING_BUILD)/verilator
	$(ADDRESSING_BUILD)/verilator/Vtb

# the bank fold cut down to the low address bits, which keeps the mapping one to one but puts both operands
# of many butterflies into one bank. This target fails when the simulation fails and the testbench counts bank
# conflicts at every lane count it runs, and passes otherwise, so that ci can invert it. A fault that
# cannot be planted passes too, so that a changed fold line is never taken for a caught conflict.
ADDRESSING_FAULT_DIR := $(ADDRESSING_BUILD)/fault
ADDRESSING_FAULT_LOG := $(ADDRESSING_FAULT_DIR)/sim.log

test-addressing-fault:
	@mkdir -p $(ADDRESSING_FAULT_DIR) && \
	    sed 's/bank\[position % BANK_BITS\] = bank\[position % BANK_BITS\] ^ address\[position\];/bank = address[BANK_BITS-1:0];/' \
	    rtl/bfe_address_gen.sv > $(ADDRESSING_FAULT_DIR)/bfe_address_gen.sv \
	    || $(call not_planted,no copy of rtl/bfe_address_gen.sv could be written); \
	    $(call planted_lines,rtl/bfe_address_gen.sv,$(ADDRESSING_FAULT_DIR)/bfe_address_gen.sv,1,1,bank = address\[BANK_BITS-1:0\];,the bank fold could not be cut in a copy of rtl/bfe_address_gen.sv) \
	    printf '%s\n' $(ADDRESSING_DEFINES) $(ADDRESSING_FAULT_DIR)/bfe_address_gen.sv $(ADDRESSING_DIR)/tb.sv \
	    > $(ADDRESSING_FAULT_DIR)/files.f; \
	    status=0; $(call SIMULATE,$(ADDRESSING_FAULT_DIR)/files.f,tb) > $(ADDRESSING_FAULT_LOG) 2>&1 || status=$$?; \
	    grep -E '^addressing ' $(ADDRESSING_FAULT_LOG) || true; \
	    reported=0; \
	    for lanes in $(ADDRESSING_LANE_COUNTS); do \
	        if grep -E '^addressing lanes='$$lanes': .*, [1-9][0-9]* bank conflicts$$' \
	            $(ADDRESSING_FAULT_LOG) > /dev/null; then reported=$$((reported + 1)); fi; \
	    done; \
	    if (( status != 0 && reported == $(words $(ADDRESSING_LANE_COUNTS)) )); then \
	        echo "$@: the testbench reported the bank conflict, as it must"; exit 1; fi; \
	    tail -n 20 $(ADDRESSING_FAULT_LOG); \
	    echo "$@: the bank conflict was not reported at every lane count (exit $$status, $(ADDRESSING_FAULT_LOG))"
