COMPARE_DIR := tests/compare
COMPARE_BUILD ?= $(BUILD_ROOT)/compare/release
COMPARE_PATCH ?=
COMPARE_FAULT_PATCH := $(COMPARE_DIR)/load_moved.patch

# release 1.1, whose outputs release 1.2 must repeat in every cycle
COMPARE_RELEASE := 6255039afa1f59ce9f166cc883c48013f45e2910

# kit models for both lane counts, cells first so that the memories take their time unit
COMPARE_MODELS := +define+FUNCTIONAL $(CELLS)/verilog/sg13g2_udp.v $(CELLS)/verilog/sg13g2_stdcell.v \
    $(GRADE_MACROS:%=$(SRAMS)/verilog/%.v) $(SRAMS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(SRAMS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
COMPARE_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
COMPARE_BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

.PHONY: release-compare release-compare-fault

# $(call prefix_modules,folder,prefix): every module declared in the folder's sources renamed, with its instances
define prefix_modules
	names=$$(sed -n -E 's/^module +([A-Za-z0-9_]+).*/\1/p' $(1)/*.sv | paste -sd '|'); \
	    sed -i -E "s/\<($$names)\>/$(2)\1/g" $(1)/*.sv; \
	    grep -q '^module $(2)bfe ' $(1)/bfe.sv || { echo "$@: FAIL, the modules of $(1) were not renamed"; exit 1; }
endef

# the sign-off bench's runs and the random runs, each on both releases side by side
release-compare:
	@git cat-file -e $(COMPARE_RELEASE)^{commit} 2>/dev/null || { echo "$@: FAIL, commit $(COMPARE_RELEASE)" \
	    "of release 1.1 is not in this checkout (fetch it, or clone without --depth)"; exit 1; }
	@rm -rf $(COMPARE_BUILD) && mkdir -p $(COMPARE_BUILD)/old $(COMPARE_BUILD)/new
	git archive $(COMPARE_RELEASE) rtl | tar -x -C $(COMPARE_BUILD)/old
	cp -r rtl $(COMPARE_BUILD)/new/
	$(if $(COMPARE_PATCH),patch -s -p1 -d $(COMPARE_BUILD)/new < $(COMPARE_PATCH))
	@$(call prefix_modules,$(COMPARE_BUILD)/old/rtl,old_)
	@$(call prefix_modules,$(COMPARE_BUILD)/new/rtl,new_)

	@sed -e 's|//.*||' -e '/^[[:space:]]*$$/d' -e 's|^|$(COMPARE_BUILD)/old/|' $(COMPARE_BUILD)/old/rtl/files.f \
	    > $(COMPARE_BUILD)/sources.f
	@printf '%s\n' $(addprefix $(COMPARE_BUILD)/new/,$(RTL_SOURCES)) $(COMPARE_DIR)/bfe_compare.sv >> $(COMPARE_BUILD)/sources.f
	@printf '%s\n' $(COMPARE_MODELS) > $(COMPARE_BUILD)/models.f
	@cat $(COMPARE_BUILD)/models.f $(COMPARE_BUILD)/sources.f > $(COMPARE_BUILD)/bench.f
	@printf '%s\n' $(COMPARE_BENCH) >> $(COMPARE_BUILD)/bench.f
	@for lanes in 2 4; do \
	    { echo "+define+LANES=$$lanes"; cat $(COMPARE_BUILD)/models.f $(COMPARE_BUILD)/sources.f; \
	      echo $(COMPARE_DIR)/random_tb.sv; } > $(COMPARE_BUILD)/random$$lanes.f; done

	@python3 -c 'import json; print("\n".join("bench " + p for p in json.load(open("design.json"))["bench"]["plusargs"]))' \
	    > $(COMPARE_BUILD)/runs.txt
	@sed -e 's/#.*//' -e '/^[[:space:]]*$$/d' -e 's/^/random/' $(COMPARE_DIR)/random_runs.txt >> $(COMPARE_BUILD)/runs.txt

	@passed=0; failed=0; cycles=0; mismatches=0; run=0; \
	while read -r kind plusargs; do \
	    run=$$((run + 1)); log=$(COMPARE_BUILD)/run$$run.log; status=0; \
	    if [[ $$kind == bench ]]; then \
	        $(call SIMULATE,$(COMPARE_BUILD)/bench.f,$(COMPARE_BENCH_TOP)) $$plusargs > $$log 2>&1 || status=$$?; \
	        verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1 || true); expected="BENCH PASS"; \
	    else \
	        $(call SIMULATE,$(COMPARE_BUILD)/$$kind.f,random_tb) $$plusargs > $$log 2>&1 || status=$$?; \
	        verdict=$$(grep -E '^random: (PASS|FAIL)' $$log | tail -n 1 || true); expected="random: PASS"; fi; \
	    counts=$$(sed -n -E 's/^compare: ([0-9]+) core_clk cycles, ([0-9]+) echo_clk cycles, ([0-9]+) mismatches$$/\1 \2 \3/p' $$log); \
	    read -r core echo differ <<< "$${counts:-0 0 -1}"; \
	    cycles=$$((cycles + core + echo)); \
	    if (( differ > 0 )); then mismatches=$$((mismatches + differ)); fi; \
	    if (( status == 0 )) && [[ $$verdict == "$$expected" ]] && (( differ == 0 && core > 0 && echo > 0 )); then \
	        passed=$$((passed + 1)); echo "$@: $$kind $$plusargs: PASS, $$core core_clk and $$echo echo_clk cycles"; \
	    else \
	        failed=$$((failed + 1)); echo "$@: $$kind $$plusargs: FAIL (exit $$status, $$log)"; \
	        grep -m 1 '^compare: first mismatch' $$log || true; \
	        [[ $$verdict == "$$expected" ]] || grep -m 1 -E '^BENCH FAIL|^random: FAIL|[Ee]rror' $$log || tail -n 5 $$log; \
	        (( differ >= 0 )) || echo "$@: no count of compared cycles in $$log"; fi; \
	done < $(COMPARE_BUILD)/runs.txt; \
	echo "$@: $$run runs, $$cycles cycles compared, $$mismatches mismatches"; \
	(( failed == 0 && passed > 0 ))

# the same on a copy of the RTL whose read crossbar gate enable leaves out the last stage of load_moved, so the
# load delay line stops one cycle before the last sample of a load reaches the lanes. This target fails when
# the comparison reports the difference, and passes otherwise, so that ci can invert it.
release-compare-fault:
	@mkdir -p $(BUILD_ROOT)/compare
	@$(call plant_patch,$(BUILD_ROOT)/compare/fault_plant,$(COMPARE_FAULT_PATCH)) \
	    status=0; $(MAKE) --no-print-directory release-compare COMPARE_BUILD=$(BUILD_ROOT)/compare/fault \
	    COMPARE_PATCH=$(COMPARE_FAULT_PATCH) > $(BUILD_ROOT)/compare/fault.txt 2>&1 || status=$$?; cat $(BUILD_ROOT)/compare/fault.txt; \
	    if (( status != 0 )) && grep -q '^compare: first mismatch' $(BUILD_ROOT)/compare/fault.txt; then \
	        echo "$@: the comparison failed on the shortened gate enable, as it must"; exit 1; fi; \
	    echo "$@: the comparison did not report the shortened gate enable"
