SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

TOP := bfe
LANES ?= 4
THREADS := 4
CLOCKS := core_clk echo_clk

ifndef PDK_ROOT
$(error PDK_ROOT is not set; it must hold the ihp-sg13g2 kit)
endif

include tools/tools.mk

# kit
KIT := $(PDK_ROOT)/ihp-sg13g2
CELLS := $(KIT)/libs.ref/sg13g2_stdcell
SRAMS := $(KIT)/libs.ref/sg13g2_sram
# the flow platform's LEF views, which the sign-off tools read as well; the kit's copies differ in the
# TopMetal1 via rule
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
TECH_LEF := $(PLATFORM_LEF)/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_LEF)/sg13g2_stdcell.lef
LIB_SLOW := $(CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIB_TYP := $(CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LIB_FAST := $(CELLS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# banks, one table a lane, two overlap halves and the seam table. The two-lane derivative bfe_lanes2 has a
# build tree, settings, floorplan and sign-off configuration of its own, so that both build side by side.
ifeq ($(LANES),4)
BANK_MACRO := RM_IHPSG13_2P_256x32_c2_bm_bist
MACRO_COUNT := 15
VARIANT :=
else ifeq ($(LANES),2)
BANK_MACRO := RM_IHPSG13_2P_512x32_c2_bm_bist
MACRO_COUNT := 9
VARIANT := _lanes2
else
$(error LANES must be 2 or 4)
endif
BUILD_ROOT := build$(if $(VARIANT),/$(VARIANT:_%=%))
SIGNOFF_NAME := bfe$(VARIANT)
MACROS := $(BANK_MACRO) RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
MACRO_LEFS := $(MACROS:%=$(SRAMS)/lef/%.lef)
MACRO_LIBS_SLOW := $(MACROS:%=$(SRAMS)/lib/%_slow_1p08V_125C.lib)
MACRO_LIBS_TYP := $(MACROS:%=$(SRAMS)/lib/%_typ_1p20V_25C.lib)
MACRO_LIBS_FAST := $(MACROS:%=$(SRAMS)/lib/%_fast_1p32V_m55C.lib)
LIBS_SLOW := $(LIB_SLOW) $(MACRO_LIBS_SLOW)
LIBS_TYP := $(LIB_TYP) $(MACRO_LIBS_TYP)
LIBS_FAST := $(LIB_FAST) $(MACRO_LIBS_FAST)

DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2
TIE_HI := sg13g2_tiehi L_HI
TIE_LO := sg13g2_tielo L_LO

# a stamp holds the sha256 of a stage's inputs and is rewritten only when they change, so a stage
# is redone on a change of content and never on a new date alone.
# The new sum goes to a file of the shell's own, so that two builds which share a stage (the grade) can
# check it side by side.
define content_stamp
	@mkdir -p $(@D)
	@next=$@.next.$$$$; { sha256sum $(1); echo '$(2)'; } | sha256sum > $$next; \
	    if cmp -s $$next $@; then rm $$next; else mv $$next $@; fi
endef

.PHONY: FORCE
FORCE:

# grade, from every macro that either lane count uses
# both lane counts share the grade, which the constraints read from this folder
GRADE_DIR := build/grade
GRADE_SDC := $(GRADE_DIR)/grade.sdc
CLOCK_NDR := $(GRADE_DIR)/clock_ndr.tcl
GRADE_DONE := $(GRADE_SDC)
GRADE_MACROS := $(sort $(MACROS) RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist)
GRADE_CELL_LIBS := $(LIB_SLOW) $(LIB_TYP) $(LIB_FAST)
GRADE_MACRO_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(GRADE_MACROS:%=$(SRAMS)/lib/%_$(corner).lib))

.PHONY: grade
grade: $(GRADE_SDC)

$(GRADE_DIR)/inputs.sha256: FORCE
	$(call content_stamp,grade/grade.py $(TECH_LEF) $(GRADE_CELL_LIBS) $(GRADE_MACRO_LIBS))

$(GRADE_SDC) $(CLOCK_NDR) &: $(GRADE_DIR)/inputs.sha256
	python3 grade/grade.py --tech-lef $(TECH_LEF) --cell-liberty $(GRADE_CELL_LIBS) \
	    --macro-liberty $(GRADE_MACRO_LIBS) --out $(GRADE_DIR)

# synthesis
SDC := constraints/bfe.sdc
SDC_MODE := flow
RTL_LIST ?= rtl/files.f
RTL_SOURCES = $(shell sed -e 's|//.*||' $(RTL_LIST) 2>/dev/null)
SYNTH_DIR ?= $(BUILD_ROOT)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/bfe.v
SYNTH_DONE := $(SYNTH_NETLIST)
SYNTH_COUNTS := $(SYNTH_DIR)/counts.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)
	@cat $(SYNTH_COUNTS)

$(SYNTH_DIR)/inputs.sha256: FORCE $(GRADE_SDC)
	@test -f $(RTL_LIST) || { echo "synth: $(RTL_LIST) does not exist"; exit 1; }
	$(call content_stamp,$(RTL_LIST) $(RTL_SOURCES) $(SYNTH_SCRIPT) $(SDC) $(GRADE_SDC) /opt/signoff/sdc.tcl \
	    $(LIBS_SLOW) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) tools/tools.mk,$(LANES) $(DONT_USE) $(THREADS) $(SYNTH_VERSION))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(run_synthesis)

# feed points for the IR-drop analysis, where the chip's TopMetal2 straps cross the block's TopMetal1 straps.
# The chip runs straps of 10 um east-west, VDD and VSS in turn every 50.4 um, as the integration notes give.
# The grid builder splits the short straps along the west and east edges between the macros into pieces of
# 145 um and more, and at 100.8 um a net a chip strap crosses every piece.
POWER_SOURCES := signoff/power_sources$(VARIANT).toml
POWER_SOURCES_ARGS := --pitch 100.8 --width 10.0 --first VDD 50.4 --first VSS 100.8

# the release that this commit builds, and its routed views
VERSION := $(if $(VARIANT),1.3,1.6)
RELEASE_DIR := $(BUILD_ROOT)/flow
RELEASE_LOG := $(RELEASE_DIR)/logs/10_eco.log
RELEASE_DB := $(RELEASE_DIR)/final.odb
RELEASE_DEF := $(RELEASE_DIR)/final.def
RELEASE_GDS := $(RELEASE_DIR)/final.gds
RELEASE_NETLIST := $(RELEASE_DIR)/final.v
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml

# fault targets
# A fault target exits 1 only when its check reports the planted fault. A fault that cannot be planted ends
# the target with exit 0, because ci and signoff run fault targets inverted and the step must then fail.
# $(call not_planted,what)
not_planted = { echo "$@: FAULT NOT PLANTED, $(1)"; exit 0; }
comma := ,

# $(call planted_lines,source,copy,removed,added,pattern,what)
# the copy must differ from its source by exactly that many removed and added lines, and every added line
# must match the pattern
define planted_lines
{ diff $(1) $(2) > $(2).diff || true; }; \
    removed=$$(grep -c '^<' $(2).diff || true); added=$$(grep -c '^>' $(2).diff || true); \
    (( removed == $(3) && added == $(4) )) \
    || $(call not_planted,$(6) ($$removed lines removed and $$added added in $(2) where $(3) and $(4) are expected)); \
    others=$$(grep '^>' $(2).diff | grep -cvE -- '$(5)' || true); \
    (( others == 0 )) || $(call not_planted,$(6) ($$others added lines in $(2) do not match $(5)));
endef

# $(call plant_patch,folder,patch)
# the RTL copied into the folder and patched, without fuzz or rejects
define plant_patch
{ rm -rf $(1) && mkdir -p $(1) && cp -r rtl $(1)/; } || $(call not_planted,rtl could not be copied to $(1)); \
    status=0; patch -p1 -N -F 0 --no-backup-if-mismatch -d $(1) < $(2) > $(1)/patch.log 2>&1 || status=$$?; \
    if (( status != 0 )) || [[ -n "$$(find $(1) -name '*.rej')" ]]; then cat $(1)/patch.log; \
        $(call not_planted,$(2) does not apply to rtl without fuzz (exit $$status)); fi; \
    ! diff -rq rtl $(1)/rtl > /dev/null || $(call not_planted,$(2) leaves rtl unchanged);
endef

# fragments of the model, the tests and the layout
-include model/cases.mk
-include tests/addressing/addressing.mk
OPENROAD := openroad
-include flow/flow.mk
-include scripts/clock_checks.mk
-include flow/handoff.mk
-include tests/checks/checks.mk
-include tests/mutants/mutants.mk
-include tests/compare/compare.mk
-include tests/scan/scan.mk

# equivalence of a netlist with the RTL
EQ_SOURCE ?= synth
EQ_BUDGET_S := 1800
EQ_NAME = $(EQ_SOURCE)
EQ_DIR = $(BUILD_ROOT)/eq/$(EQ_NAME)
ifeq ($(EQ_SOURCE),layout)
EQ_NETLIST = $(LAYOUT_NETLIST)
else ifeq ($(EQ_SOURCE),final)
EQ_NETLIST = $(FINAL_NETLIST)
else
EQ_NETLIST = $(SYNTH_NETLIST)
endif

.PHONY: equivalence
equivalence: $(BUILD_ROOT)/eq/$(EQ_NAME).proved

EQ_NETLIST_RULE = $(EQ_NETLIST)

$(BUILD_ROOT)/eq/$(EQ_NAME).sha256: FORCE $(EQ_NETLIST_RULE)
	$(call content_stamp,$(EQ_NETLIST) $(RTL_LIST) $(RTL_SOURCES) $(EQ_SCRIPT) $(EQ_TEMPLATE) $(LIBS_SLOW) \
	    $(SYNTH_DIR)/stages/ladder.txt tools/tools.mk,$(LANES) $(EQ_VERSION) $(SYNTH_VERSION))

$(BUILD_ROOT)/eq/$(EQ_NAME).proved: $(BUILD_ROOT)/eq/$(EQ_NAME).sha256 $(EQ_NETLIST_RULE)
	$(if $(EQ_NETLIST),,$(error no netlist for EQ_SOURCE=$(EQ_SOURCE)))
	$(run_equivalence)
	cp $< $@

# the equivalence inputs from a copy of the placed netlist in which the first gate copy takes the enable of
# another gate. This target fails when the preparation refuses that copy, and passes otherwise, so that ci can
# invert it.
GATE_FAULT_DIR := $(BUILD_ROOT)/eq/gate-copies-fault

.PHONY: gate-copies-fault
gate-copies-fault: $(LAYOUT_NETLIST)
	@rm -rf $(GATE_FAULT_DIR) && mkdir -p $(GATE_FAULT_DIR)/in && \
	awk 'NR == FNR { if ($$1 == "$(EQ_GATE_CELL)" && $$2 !~ /_copy[0-9]+$$/ && match($$0, /\.GATE\([^)]*\)/)) \
	        enable[$$2] = substr($$0, RSTART, RLENGTH); next } \
	    $$1 == "$(EQ_GATE_CELL)" && $$2 ~ /_copy[0-9]+$$/ && !done { original = $$2; sub(/_copy[0-9]+$$/, "", original); \
	        for (name in enable) if (enable[name] != enable[original]) { sub(/\.GATE\([^)]*\)/, enable[name]); \
	        print "gate-copies-fault: " $$2 " takes " enable[name] > "/dev/stderr"; done = 1; break } } \
	    { print }' $(LAYOUT_NETLIST) $(LAYOUT_NETLIST) > $(GATE_FAULT_DIR)/net.v \
	    || $(call not_planted,no gate copy could be moved in a copy of $(LAYOUT_NETLIST)); \
	    $(call planted_lines,$(LAYOUT_NETLIST),$(GATE_FAULT_DIR)/net.v,1,1,\.GATE.,no gate copy was moved to another enable) \
	    status=0; python3 $(EQ_SCRIPT) --template $(EQ_TEMPLATE) --work $(GATE_FAULT_DIR) --netlist $(GATE_FAULT_DIR)/net.v \
	    --stages $(SYNTH_DIR)/stages --remove-port scan_out --top $(TOP) --liberty $(LIBS_SLOW) --clocks "$(CLOCKS)" \
	    --constants "scan_en=0 scan_mode=0" --resets "core_rst_n=0 echo_rst_n=0" --reset-cycles 4 --threads 1 \
	    --budget 1 --gate-cell $(EQ_GATE_CELL) > $(GATE_FAULT_DIR)/prepare.log 2>&1 || status=$$?; \
	    cat $(GATE_FAULT_DIR)/prepare.log; \
	    if (( status != 0 )) && grep -q 'pin GATE of the gate copy' $(GATE_FAULT_DIR)/prepare.log; then \
	        echo "gate-copies-fault: the copy on another enable was refused, as it must"; exit 1; fi; \
	    echo "gate-copies-fault: the copy on another enable was not refused"

# sign-off runs
SIGNOFF_THREADS := 8

.PHONY: bench function early signoff signoff-run
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD_ROOT)/signoff/bench

# the bench with its coverage and mutants. Its simulations are independent, so they take the sign-off run's
# jobs rather than the layout's pinned thread count.
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(BUILD_ROOT)/signoff/function

early: $(PLACED_DEF)
	$(if $(PLACED_DEF),,$(error PLACED_DEF is not defined by the layout fragment))
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS)

# the whole sign-off run, about 40 minutes at this size
# SIGNOFF_ARGS=--release holds the run to the release bars
signoff-run: release
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)


# feed points from the routed grid
.PHONY: power-sources power-sources-check power-sources-check-fault
power-sources: $(RELEASE_DEF)
	python3 scripts/power_sources.py --def $(RELEASE_DEF) $(POWER_SOURCES_ARGS) --out $(POWER_SOURCES)

# the committed feed points must follow the routed grid
power-sources-check: $(RELEASE_DEF)
	@mkdir -p $(BUILD_ROOT)/power
	python3 scripts/power_sources.py --def $(RELEASE_DEF) $(POWER_SOURCES_ARGS) --out $(BUILD_ROOT)/power/power_sources.toml
	@diff -q $(POWER_SOURCES) $(BUILD_ROOT)/power/power_sources.toml > /dev/null \
	    || { echo "power-sources-check: $(POWER_SOURCES) differs from the routed grid (make power-sources)"; exit 1; }
	@echo "power-sources-check: $(POWER_SOURCES) matches the routed grid"

# the same check against a copy of the feed points with the first one moved to x = 1 um. This target fails when the
# check reports the difference, and passes otherwise, so that ci can invert it.
power-sources-check-fault: $(RELEASE_DEF)
	@mkdir -p $(BUILD_ROOT)/power/fault && \
	sed -E '0,/"TopMetal1", [0-9.]+, /s//"TopMetal1", 1.000, /' $(POWER_SOURCES) > $(BUILD_ROOT)/power/fault/power_sources.toml \
	    || $(call not_planted,no feed point could be moved in a copy of $(POWER_SOURCES)); \
	    $(call planted_lines,$(POWER_SOURCES),$(BUILD_ROOT)/power/fault/power_sources.toml,1,1,TopMetal1.$(comma) 1\.000$(comma) ,no feed point was moved to x = 1 um) \
	    status=0; $(MAKE) --no-print-directory power-sources-check POWER_SOURCES=$(BUILD_ROOT)/power/fault/power_sources.toml \
	    > $(BUILD_ROOT)/power/fault/check.txt 2>&1 || status=$$?; cat $(BUILD_ROOT)/power/fault/check.txt; \
	    if (( status != 0 )) && grep -q 'differs from the routed grid' $(BUILD_ROOT)/power/fault/check.txt; then \
	        echo "power-sources-check-fault: the check failed on the moved feed point, as it must"; exit 1; fi; \
	    echo "power-sources-check-fault: the check did not report the moved feed point"

# power of a sign-off run split by unit, register group and macro. The Liberty is the flow platform's,
# which the sign-off power step reads, not the kit's copy.
POWER_RUN ?= build/signoff/$(SIGNOFF_NAME)
POWER_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: power-split power-split-fault
power-split:
	@mkdir -p $(BUILD_ROOT)/power
	python3 scripts/power_split.py $(POWER_RUN) --liberty $(POWER_LIBERTY) --out $(BUILD_ROOT)/power/split.txt

# the same on a copy of the run with one instance's power doubled, so that the totals no longer meet power_mw.
# This target fails when the split reports the difference, and passes otherwise, so that ci can invert it.
power-split-fault:
	@rm -rf $(BUILD_ROOT)/power/fault_run && mkdir -p $(BUILD_ROOT)/power/fault_run/power && \
	ln -s $(abspath $(POWER_RUN))/activity $(abspath $(POWER_RUN))/layout $(abspath $(POWER_RUN))/report.json $(BUILD_ROOT)/power/fault_run/ && \
	awk -F'\t' -v OFS='\t' -v CONVFMT='%.17g' '$$2 ~ /^RM_IHPSG13_1P_64x64/ { $$3 *= 2; $$6 = $$3 + $$4 + $$5 } 1' \
	    $(POWER_RUN)/power/instances.tsv > $(BUILD_ROOT)/power/fault_run/power/instances.tsv \
	    || $(call not_planted,no instance power could be doubled in a copy of $(POWER_RUN)); \
	    macros=$$(awk -F'\t' '$$2 ~ /^RM_IHPSG13_1P_64x64/' $(POWER_RUN)/power/instances.tsv | wc -l || true); \
	    (( macros > 0 )) || $(call not_planted,$(POWER_RUN)/power/instances.tsv has no RM_IHPSG13_1P_64x64 row); \
	    $(call planted_lines,$(POWER_RUN)/power/instances.tsv,$(BUILD_ROOT)/power/fault_run/power/instances.tsv,$$macros,$$macros,RM_IHPSG13_1P_64x64,not every RM_IHPSG13_1P_64x64 row was changed) \
	    status=0; python3 scripts/power_split.py $(BUILD_ROOT)/power/fault_run --liberty $(POWER_LIBERTY) \
	    --out $(BUILD_ROOT)/power/fault_run/split.txt > $(BUILD_ROOT)/power/fault_run/split.log 2>&1 || status=$$?; cat $(BUILD_ROOT)/power/fault_run/split.log; \
	    if (( status != 0 )) && grep -q 'differs from the sign-off power_mw' $(BUILD_ROOT)/power/fault_run/split.log; then \
	        echo "power-split-fault: the split failed on the changed instance power, as it must"; exit 1; fi; \
	    echo "power-split-fault: the split did not report the changed instance power"

# load conditions of the wide register groups and memory enables over the bench's steady window, from the
# workload on the RTL with the internal checks and the duty counters bound in
DUTY_BUILD := $(BUILD_ROOT)/power/duty
DUTY_GROUPS := 92
DUTY_TEST ?= workload

.PHONY: duty
duty:
	@mkdir -p $(DUTY_BUILD)
	@printf '%s\n' $(CHECK_DEFINES) $(CHECK_MODELS) $(RTL_SOURCES) $(BENCH_FILES) tb/bfe_duty.sv > $(DUTY_BUILD)/files.f
	@status=0; $(call SIMULATE,$(DUTY_BUILD)/files.f,$(BENCH_TOP)) +test=$(DUTY_TEST) > $(DUTY_BUILD)/sim.log 2>&1 || status=$$?; \
	    if (( status != 0 )) || [[ "$$(grep -E '^BENCH (PASS|FAIL)' $(DUTY_BUILD)/sim.log | tail -n 1)" != "BENCH PASS" ]]; then \
	        tail -n 20 $(DUTY_BUILD)/sim.log; echo "duty: FAIL, the bench did not pass (exit $$status)"; exit 1; fi
	@grep -E '^FIGURE steady_(start|end)_ns ' $(DUTY_BUILD)/sim.log > $(DUTY_BUILD)/duty.txt \
	    || { echo "duty: FAIL, the bench printed no steady window"; exit 1; }
	@grep -E '^DUTY ' $(DUTY_BUILD)/sim.log >> $(DUTY_BUILD)/duty.txt || true
	@count=$$(grep -cE '^DUTY [^ ]+ [0-9.]+ [0-9]+/[0-9]+$$' $(DUTY_BUILD)/duty.txt || true); \
	    if grep -qE '^DUTY [^ ]+ none' $(DUTY_BUILD)/duty.txt || (( count != $(DUTY_GROUPS) )); then \
	        grep -m 5 -E '^DUTY [^ ]+ none' $(DUTY_BUILD)/duty.txt || true; \
	        echo "duty: FAIL, $$count of $(DUTY_GROUPS) groups counted over the steady window"; exit 1; fi
	cp $(DUTY_BUILD)/duty.txt $(BUILD_ROOT)/power/duty.txt
	@echo "duty: $(DUTY_GROUPS) groups written to $(BUILD_ROOT)/power/duty.txt"

# continuous integration
.PHONY: cases-check ci ci-layout ci-rtl clean
# the cases are written to the build tree and compared there, since the derivative's bench reads tests/cases
# while this list runs
CASES_BUILD := $(BUILD_ROOT)/cases

cases-check:
	rm -rf $(CASES_BUILD)
	$(PYTHON) model/make_cases.py --out $(CASES_BUILD) > /dev/null
	diff -r tests/cases $(CASES_BUILD)
	@echo "cases-check: tests/cases matches its generator"

# The four-lane block runs two lists side by side: the layout list from synthesis to the hand-off views, started
# first as the longer one, and the RTL list of simulations and bound checks. No step of the RTL list has a
# prerequisite in the grade, build/synth, build/flow or build/eq, so the two never rebuild one output at once.
CI_LAYOUT_STEPS := synth equivalence place equivalence:EQ_SOURCE=layout !gate-copies-fault early floorplan-check \
    !floorplan-check-fault reset-x-netlist !reset-x-netlist-fault scan-shift !scan-shift-fault !scan-shift-memory-fault \
    echo-latency-netlist !echo-latency-netlist-fault final route-check !route-check-fault scan-capture !scan-capture-fault \
    equivalence:EQ_SOURCE=final power-sources-check !power-sources-check-fault clock-slew !clock-slew-fault clock-latency !clock-latency-fault \
    clock-layers !clock-layers-fault handoff !handoff-liberty-check-fault !handoff-corners-check-fault \
    !handoff-lef-check-fault !handoff-lef-obstruction-fault !chip-trial-fault !handoff-sdc-check-fault

# The function step takes 4 jobs here instead of SIGNOFF_THREADS. The layout list and the derivative's list
# beside it hold 4 threads each and 8 while routing, and 4 more keep the three lists near the machine's 15 cores.
CI_RTL_STEPS := cases-check test-addressing !test-addressing-fault function:SIGNOFF_THREADS=4 bench-internal \
    !memory-enable-fault !memory-enable-fault:MEMORY_FAULT=table_repeat !gated-clock-fault \
    !memory-enable-fault:MEMORY_FAULT=bank_read_pin !memory-enable-fault:MEMORY_FAULT=bank_write_pin \
    !gate-enable-fault !gate-enable-fault:GATE_FAULT=table_fill_valid !table-word-fault reset-x !reset-x-fault \
    test-mode-memory !test-mode-memory-fault

# The derivative's own list, which ci runs beside the four-lane one: the bench, synthesis and equivalence, and
# the flow through detailed routing with its checks.
ifeq ($(LANES),2)
CI_STEPS := bench test-addressing !test-addressing-fault test-mode-memory !test-mode-memory-fault synth equivalence \
    place early floorplan-check !floorplan-check-fault reset-x-netlist !reset-x-netlist-fault scan-shift \
    !scan-shift-fault !scan-shift-memory-fault echo-latency-netlist !echo-latency-netlist-fault final route-check \
    !route-check-fault scan-capture !scan-capture-fault equivalence:EQ_SOURCE=final
endif

# from a clean checkout to GDS, the whole sign-off run and the project's own checks on the routed block
SIGNOFF_STEPS := release-compare !release-compare-fault release floorplan-check route-check power-sources-check clock-slew clock-latency clock-layers \
    reset-x-netlist:NETLIST_STAGE=final scan-shift:NETLIST_STAGE=final scan-capture !scan-capture-fault \
    echo-latency-netlist:NETLIST_STAGE=final handoff beat-count-equivalence !beat-count-equivalence-fault signoff-run power-split !power-split-fault

# $(call run_steps,name,steps): each step is a target with an optional make variable after a colon, and a
# leading ! for a fault target that must fail. Every step runs, and the list fails when one does.
define run_steps
	@passed=0; failed=0; listed=0; \
	for step in $(2); do \
	    target=$${step#!}; target=$${target%%:*}; \
	    words=""; if [[ $$step == *:* ]]; then words=$${step#*:}; fi; \
	    echo "$(1): make $$target $$words"; \
	    start=$$SECONDS; \
	    if $(MAKE) --no-print-directory $$target $$words; then outcome=0; else outcome=1; fi; \
	    echo "$(1): $$step took $$((SECONDS - start)) s"; \
	    if [[ $$step == !* ]]; then outcome=$$((1 - outcome)); fi; \
	    if (( outcome == 0 )); then passed=$$((passed + 1)); \
	    elif grep -qE "^$$target[[:space:]]" signoff/pending; then listed=$$((listed + 1)); echo "$(1): LISTED $$step (signoff/pending)"; \
	    else failed=$$((failed + 1)); echo "$(1): FAILED $$step"; fi; \
	done; \
	echo "$(1): $$passed passed, $$listed listed in signoff/pending, $$failed failed"; \
	(( failed == 0 ))
endef

ifeq ($(LANES),2)
SIGNOFF_STEPS := test-addressing !test-addressing-fault bench-internal !memory-enable-fault \
    !memory-enable-fault:MEMORY_FAULT=table_repeat !memory-enable-fault:MEMORY_FAULT=bank_read_pin \
    !memory-enable-fault:MEMORY_FAULT=bank_write_pin !gated-clock-fault !gate-enable-fault \
    !gate-enable-fault:GATE_FAULT=table_fill_valid !table-word-fault reset-x !reset-x-fault test-mode-memory \
    !test-mode-memory-fault beat-count-equivalence \
    release equivalence equivalence:EQ_SOURCE=layout equivalence:EQ_SOURCE=final floorplan-check \
    route-check power-sources-check clock-slew clock-latency clock-layers reset-x-netlist:NETLIST_STAGE=final \
    scan-shift:NETLIST_STAGE=final scan-capture !scan-capture-fault echo-latency-netlist:NETLIST_STAGE=final handoff \
    signoff-run power-split !power-split-fault
endif

# each list's lines carry its name, and ci fails when either list fails
ifeq ($(LANES),4)
ci:
	@status=0; \
	( $(MAKE) --no-print-directory ci-layout 2>&1 | sed -u 's/^/[layout] /' ) & layout=$$!; \
	( $(MAKE) --no-print-directory ci-rtl 2>&1 | sed -u 's/^/[rtl] /' ) & rtl=$$!; \
	wait $$layout || status=1; \
	wait $$rtl || status=1; \
	exit $$status

ci-layout:
	$(call run_steps,ci,$(CI_LAYOUT_STEPS))

ci-rtl:
	$(call run_steps,ci,$(CI_RTL_STEPS))
else
ci:
	$(call run_steps,ci,$(CI_STEPS))
endif

signoff:
	$(call run_steps,signoff,$(SIGNOFF_STEPS))

clean:
	rm -rf $(GRADE_DIR) $(SYNTH_DIR) $(BUILD_ROOT)/eq $(BUILD_ROOT)/signoff $(FLOW_DIR) $(BUILD_ROOT)/clock_checks $(BUILD_ROOT)/handoff $(BUILD_ROOT)/checks \
	    $(BUILD_ROOT)/power $(BUILD_ROOT)/chip_trial $(BUILD_ROOT)/mutants $(BUILD_ROOT)/compare $(BUILD_ROOT)/scan
