MUTANTS_DIR := tests/mutants
MUTANTS_BUILD ?= $(BUILD_ROOT)/mutants

# the sign-off bench and the checks bound into the design, which the sign-off bench may not hold
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["bench"]["files"]))') \
    tb/bfe_checks.sv
BENCH_TOP := bfe_tb
FAULT_CASE := +test=seam
MEMORY_FAULT ?= table_enable
GATE_FAULT ?= gate_enable
PROOF_BUDGET_S := 900

.PHONY: bench-internal memory-enable-fault gated-clock-fault gate-enable-fault table-word-fault beat-count-equivalence beat-count-equivalence-fault

# $(call mutant_copy,folder,patch): the RTL with one mutant, and its file list for the bench
define mutant_copy
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl $(1)/
	patch -s -p1 -d $(1) < $(2)
	@printf '%s\n' $(CHECK_DEFINES) $(CHECK_MODELS) $(addprefix $(1)/,$(RTL_SOURCES)) $(BENCH_FILES) > $(1)/files.f
endef

# $(call plant_mutant,folder,patch): the same for a fault target, which ends as not planted unless the patch
# applies cleanly
define plant_mutant
$(call plant_patch,$(1),$(2)) \
    printf '%s\n' $(CHECK_DEFINES) $(CHECK_MODELS) $(addprefix $(1)/,$(RTL_SOURCES)) $(BENCH_FILES) > $(1)/files.f;
endef

# $(call run_bench_fault,folder,expected line,fault)
# fails when the bench stops with the expected line, and passes otherwise, so that ci can invert it
define run_bench_fault
status=0; $(call SIMULATE,$(1)/files.f,$(BENCH_TOP)) $(FAULT_CASE) > $(1)/sim.log 2>&1 || status=$$?; \
	    grep -E '^BENCH (PASS|FAIL)' $(1)/sim.log | head -n 3 || true; \
	    if (( status != 0 )) && grep -q '^BENCH FAIL .*$(2)' $(1)/sim.log; then \
	        echo "$@: the bench failed on $(3), as it must"; exit 1; fi; \
	    echo "$@: the bench did not catch $(3) (exit $$status)"
endef

# every run of the sign-off bench in the simulator, on the RTL, with the internal checks
bench-internal:
	@mkdir -p $(MUTANTS_BUILD)/$@
	@printf '%s\n' $(CHECK_DEFINES) $(CHECK_MODELS) $(RTL_SOURCES) $(BENCH_FILES) > $(MUTANTS_BUILD)/$@/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("$(CHECK_DESIGN)"))["bench"]["plusargs"]))' > $(MUTANTS_BUILD)/$@/runs.txt
	@passed=0; failed=0; run=0; \
	while read -r plusargs; do \
	    run=$$((run + 1)); log=$(MUTANTS_BUILD)/$@/run$$run.log; status=0; \
	    $(call SIMULATE,$(MUTANTS_BUILD)/$@/files.f,$(BENCH_TOP)) $$plusargs > $$log 2>&1 || status=$$?; \
	    if (( status == 0 )) && [[ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" == "BENCH PASS" ]]; then \
	        passed=$$((passed + 1)); echo "$@: $$plusargs: PASS"; \
	    else \
	        failed=$$((failed + 1)); echo "$@: $$plusargs: FAIL (exit $$status, $$log)"; grep -m 1 '^BENCH FAIL' $$log || tail -n 5 $$log; fi; \
	done < $(MUTANTS_BUILD)/$@/runs.txt; \
	echo "$@: $$passed passed, $$failed failed"; \
	(( failed == 0 && passed > 0 ))

# a memory enable stuck at 1 (table_enable, the sin/cos table of lane 0), a read enable stuck at 1
# (overlap_read, the upper overlap half) or a table read sent for a repeated word (table_repeat), caught
# by the memory access rule. The bank faults tie the read or the write port's enable pin to 1 at every bank
# macro of either lane count (bank_read_pin, bank_write_pin) and leave the unit's enable as it is, so that
# only the pin checks can catch them.
memory-enable-fault:
	@$(call plant_mutant,$(MUTANTS_BUILD)/$@,$(MUTANTS_DIR)/$(MEMORY_FAULT).patch) \
	    $(call run_bench_fault,$(MUTANTS_BUILD)/$@,.*: memory ,$(MEMORY_FAULT))

# the clock of input buffer entry 0's clock gate inverted
gated-clock-fault:
	@$(call plant_mutant,$(MUTANTS_BUILD)/$@,$(MUTANTS_DIR)/input_gate_clock.patch) \
	    $(call run_bench_fault,$(MUTANTS_BUILD)/$@,.*: gated clock rose,an inverted gate clock)

# the read crossbar's gate enabled also by an input sample that no reset clears (gate_enable), or a table
# fill that leaves the last table word marked valid (table_fill_valid), whose word register no reset clears
gate-enable-fault:
	@$(call plant_mutant,$(MUTANTS_BUILD)/$@,$(MUTANTS_DIR)/$(GATE_FAULT).patch) \
	    $(call run_bench_fault,$(MUTANTS_BUILD)/$@,.*: gate enable unknown,$(GATE_FAULT))

# the table capture clocked one cycle early, before the macro's read data
table-word-fault:
	@$(call plant_mutant,$(MUTANTS_BUILD)/$@,$(MUTANTS_DIR)/table_capture.patch) \
	    $(call run_bench_fault,$(MUTANTS_BUILD)/$@,.*: table word,an early table capture)

# $(call prove,folder,script): pass only on ABC's own proof line
define prove
	cd $(1) && yosys -ql $(basename $(2)).log $(2)
	cd $(1) && status=0; timeout $(PROOF_BUDGET_S) yosys-abc -c \
	    "read_aiger miter.aig; print_stats; &get; &scorr; &put; print_stats; pdr -T $(PROOF_BUDGET_S)" \
	    > $(basename $(2)).abc.log 2>&1 || status=$$?; tail -n 2 $(basename $(2)).abc.log; \
	    (( status == 0 )) && grep -q '^Property proved\.' $(basename $(2)).abc.log
endef

# $(call proof_files,folder): the design, views, miters and libraries beside the mutant in folder/copy
define proof_files
mkdir -p $(1)/design $(1)/mutant \
    && cp rtl/bfe_packet_decoder.sv rtl/bfe_clock_gate.sv rtl/bfe_sram_1p.sv rtl/bfe_blender.sv $(1)/design/ \
    && cp $(1)/copy/rtl/bfe_packet_decoder.sv $(1)/mutant/ \
    && cp $(MUTANTS_DIR)/decoder_view.sv $(MUTANTS_DIR)/blender_view.sv $(MUTANTS_DIR)/decoder_miter.ys \
        $(MUTANTS_DIR)/blender_miter.ys $(MUTANTS_DIR)/clock_gate_model.sv $(1)/ \
    && cp $(CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(1)/sg13g2_stdcell.lib \
    $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,\
        && cp $(SRAMS)/lib/$(macro)_typ_1p20V_25C.lib $(1)/$(macro).lib)
endef

# $(call proof_inputs,folder,decoder patch)
define proof_inputs
	$(call mutant_copy,$(1)/copy,$(2))
	$(call proof_files,$(1))
endef

# Bit 3 of the decoder's beat counter stuck at 1 while no header is taken changes no output of bfe. The
# decoder proof shows that its outputs are equal but for seam_wr_addr, which is equal whenever seam_wr_en is
# 1. The blender proof shows that the blender, the only reader of seam_wr_addr, ignores it otherwise.
beat-count-equivalence:
	$(call proof_inputs,$(MUTANTS_BUILD)/$@,$(MUTANTS_DIR)/beat_count.patch)
	$(call prove,$(MUTANTS_BUILD)/$@,decoder_miter.ys)
	$(call prove,$(MUTANTS_BUILD)/$@,blender_miter.ys)
	@echo "$@: the mutant is equivalent to the design"

# the seam count started at 8, and the blender given seam_wr_addr against seam_begin instead of seam_wr_en;
# fails when both proofs fail, and passes otherwise, so that ci can invert it
beat-count-equivalence-fault:
	@$(call plant_patch,$(MUTANTS_BUILD)/$@/copy,$(MUTANTS_DIR)/beat_count_fault.patch) \
	    { $(call proof_files,$(MUTANTS_BUILD)/$@); } || $(call not_planted,the proof inputs could not be copied); \
	    sed -i 's/(seam_wr_en?seam_wr_addr/(seam_begin?seam_wr_addr/' $(MUTANTS_BUILD)/$@/blender_miter.ys \
	    || $(call not_planted,the blender miter could not be edited); \
	    $(call planted_lines,$(MUTANTS_DIR)/blender_miter.ys,$(MUTANTS_BUILD)/$@/blender_miter.ys,1,1,.seam_begin.seam_wr_addr,the blender miter does not take seam_wr_addr against seam_begin) \
	failed=0; \
	for script in decoder_miter.ys blender_miter.ys; do \
	    if $(MAKE) --no-print-directory -s beat-count-prove PROOF_DIR=$(MUTANTS_BUILD)/$@ PROOF_SCRIPT=$$script \
	        > $(MUTANTS_BUILD)/$@/$$script.make.log 2>&1; then \
	        echo "$@: $$script proved a broken input"; \
	    elif grep -q 'was asserted in frame' $(MUTANTS_BUILD)/$@/$${script%.ys}.abc.log; then \
	        echo "$@: $$script found the difference, as it must"; failed=$$((failed + 1)); \
	    else \
	        echo "$@: $$script ended without a counterexample"; tail -n 5 $(MUTANTS_BUILD)/$@/$$script.make.log; fi; \
	done; \
	if (( failed == 2 )); then echo "$@: both proofs failed on their broken inputs, as they must"; exit 1; fi; \
	echo "$@: a proof did not fail on its broken input"

.PHONY: beat-count-prove
beat-count-prove:
	$(call prove,$(PROOF_DIR),$(PROOF_SCRIPT))
