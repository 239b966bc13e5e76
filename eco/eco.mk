# release 1.1: the change after release 1.0 stands as patches to the released RTL, testbench, model and
# cases, applied to a copy in build/eco/src. The sources in place stay as released.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREE := rtl tb model tests design.json
ECO_TREE_FILES = $(shell find $(ECO_TREE) -type f -not -name '*.pyc' | sort)
ECO_RTL_LIST := $(ECO_SRC)/rtl/files.f
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/bfe.v
ECO_PLAN := $(ECO_FLOW_DIR)/plan.tcl
ECO_REGISTER := u_packet_decoder.dropped_mark*

.PHONY: eco-source eco-synth eco-plan eco-layout

eco-source: $(ECO_SRC)/design.json

$(ECO_DIR)/src.sha256: FORCE
	$(call content_stamp,$(ECO_PATCHES) $(ECO_TREE_FILES) scripts/eco_relocate.py eco/eco.mk,)

$(ECO_SRC)/design.json: $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREE) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -F0 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; done
	python3 scripts/eco_relocate.py $(ECO_SRC)

# the patched RTL synthesized as the flow synthesizes the released one: the reference of the equivalence
# checks and of the edit plan
eco-synth: $(ECO_SYNTH_NETLIST)

ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_NETLIST): FORCE $(ECO_SRC)/design.json
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_LIST=$(ECO_RTL_LIST)
endif

# metal-only edits of the routed netlist of release 1.0 that give the changed register the new function
eco-plan: $(ECO_PLAN)

$(ECO_FLOW_DIR)/plan.sha256: FORCE $(FINAL_NETLIST) $(ECO_SYNTH_NETLIST)
	$(call content_stamp,scripts/eco_plan.py $(FINAL_NETLIST) $(ECO_SYNTH_NETLIST) $(LIB_SLOW),$(ECO_REGISTER))

$(ECO_PLAN): $(ECO_FLOW_DIR)/plan.sha256
	@mkdir -p $(ECO_FLOW_DIR)/logs
	python3 scripts/eco_plan.py --routed $(FINAL_NETLIST) --resynthesized $(ECO_SYNTH_NETLIST) --liberty $(LIB_SLOW) \
	    --register '$(ECO_REGISTER)' --out $@.part > $(ECO_FLOW_DIR)/logs/plan.log 2>&1 \
	    || { cat $(ECO_FLOW_DIR)/logs/plan.log; exit 1; }
	@grep '^eco_plan' $(ECO_FLOW_DIR)/logs/plan.log
	mv $@.part $@

# the ECO stage on the final database of release 1.0, then the GDS
eco-layout: $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.gds $(ECO_FLOW_DIR)/final.v
	@cat $(ECO_FLOW_DIR)/reports/11_function_eco.rpt

$(ECO_FLOW_DIR)/11_function_eco.sha256: FORCE $(FLOW_DIR)/final.odb $(ECO_PLAN)
	$(call content_stamp,flow/function_eco.tcl $(FLOW_COMMON) $(FLOW_DIR)/final.odb $(ECO_PLAN),$(FLOW_WORDS) $(FILL_CELLS))

$(ECO_FLOW_DIR)/final.odb $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.v &: $(ECO_FLOW_DIR)/11_function_eco.sha256
	@mkdir -p $(ECO_FLOW_DIR)/logs $(ECO_FLOW_DIR)/reports
	cp $(FLOW_DIR)/final.odb $(ECO_FLOW_DIR)/start.odb
	$(FLOW_ENV) FLOW_DIR=$(ECO_FLOW_DIR) ECO_PLAN=$(ECO_PLAN) FILL_CELLS="$(FILL_CELLS)" $(PNR) flow/function_eco.tcl \
	    > $(ECO_FLOW_DIR)/logs/11_function_eco.log 2>&1 || { tail -n 40 $(ECO_FLOW_DIR)/logs/11_function_eco.log; exit 1; }
	rm $(ECO_FLOW_DIR)/start.odb

$(ECO_FLOW_DIR)/gds.sha256: FORCE $(ECO_FLOW_DIR)/final.def
	$(call content_stamp,flow/gds.py $(ECO_FLOW_DIR)/final.def $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(CELL_GDS) $(MACRO_GDS),)

$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/gds.sha256
	$(FLOW_ENV) FLOW_DIR=$(ECO_FLOW_DIR) $(GDS_PYTHON) flow/gds.py > $(ECO_FLOW_DIR)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(ECO_FLOW_DIR)/logs/gds.log; exit 1; }
	@tail -n 1 $(ECO_FLOW_DIR)/logs/gds.log

# the patched cases against the patched generator
.PHONY: eco-cases-check
eco-cases-check: $(ECO_SRC)/design.json
	rm -rf $(ECO_DIR)/cases
	python3 $(ECO_SRC)/model/make_cases.py --out $(ECO_DIR)/cases
	diff -r $(ECO_DIR)/cases $(ECO_SRC)/tests/cases
	@echo "eco-cases-check: the patched cases match the patched generator"

# the plan with the released netlist in place of the resynthesized one, where the register has no new
# function. This target fails when the plan reports that, and passes otherwise, so that ci can invert it.
.PHONY: eco-plan-fault
eco-plan-fault: $(FINAL_NETLIST) $(SYNTH_NETLIST)
	@mkdir -p $(ECO_DIR)/fault
	@status=0; python3 scripts/eco_plan.py --routed $(FINAL_NETLIST) --resynthesized $(SYNTH_NETLIST) --liberty $(LIB_SLOW) \
	    --register '$(ECO_REGISTER)' --out $(ECO_DIR)/fault/plan.tcl > $(ECO_DIR)/fault/plan.log 2>&1 || status=$$?; \
	    cat $(ECO_DIR)/fault/plan.log; \
	    if (( status != 0 )) && grep -q 'same next-state function in both netlists' $(ECO_DIR)/fault/plan.log; then \
	        echo "$@: the plan failed on the unchanged netlist, as it must"; exit 1; fi; \
	    echo "$@: the plan did not report the unchanged netlist"
