ADDRESSING_DIR   := tests/addressing
ADDRESSING_BUILD ?= $(BUILD_ROOT)/addressing

# the four-lane build runs the mappings of both lane counts, and the derivative its own alone
ifeq ($(LANES),4)
ADDRESSING_LIST := $(ADDRESSING_DIR)/files.f
ADDRESSING_DEFINES :=
else
ADDRESSING_LIST := $(ADDRESSING_BUILD)/files.f
ADDRESSING_DEFINES := +define+ADDRESSING_LANES=$(LANES)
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

# the bank fold is cut down to the low address bits, which keeps the mapping
# one to one but puts both operands of many butterflies into one bank, so this
# target must fail and shows that the bench catches a bank conflict
test-addressing-fault:
	$(if $(SIMULATE),,$(error SIMULATE is not defined, include the tool settings first))
	mkdir -p $(ADDRESSING_BUILD)/fault
	sed 's/bank\[position % BANK_BITS\] = bank\[position % BANK_BITS\] ^ address\[position\];/bank = address[BANK_BITS-1:0];/' \
	  rtl/bfe_address_gen.sv > $(ADDRESSING_BUILD)/fault/bfe_address_gen.sv
	! cmp -s rtl/bfe_address_gen.sv $(ADDRESSING_BUILD)/fault/bfe_address_gen.sv
	printf '%s\n' $(ADDRESSING_DEFINES) $(ADDRESSING_BUILD)/fault/bfe_address_gen.sv $(ADDRESSING_DIR)/tb.sv \
	  > $(ADDRESSING_BUILD)/fault/files.f
	$(call SIMULATE,$(ADDRESSING_BUILD)/fault/files.f,tb)
