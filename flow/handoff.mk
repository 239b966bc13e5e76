HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CHECKS := $(HANDOFF_DIR)/checks
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
ROUTED_DB := $(FLOW_DIR)/final.odb
EXTRACTION_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
HANDOFF_LIBS_slow := $(LIBS_SLOW)
HANDOFF_LIBS_typ := $(LIB_TYP) $(MACRO_LIBS_TYP)
HANDOFF_LIBS_fast := $(LIBS_FAST)
HANDOFF_LIBS := $(HANDOFF_LIBS_slow) $(HANDOFF_LIBS_typ) $(HANDOFF_LIBS_fast)
HANDOFF_VIEW_SDC := $(HANDOFF_WORK)/views.sdc
HANDOFF_SAMPLE_PORTS := s_axis_tvalid:core_clk m_axis_tready:core_clk echo_in_valid:echo_clk \
    m_axis_tvalid:core_clk s_axis_tready:core_clk echo_out_valid:echo_clk

HANDOFF_VIEWS := $(HANDOFF_DIR)/bfe.lef $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/bfe_%.lib) $(HANDOFF_DIR)/bfe.spef \
    $(HANDOFF_MODES:%=$(HANDOFF_DIR)/bfe_%.sdc)
HANDOFF_COPIES := $(HANDOFF_DIR)/bfe.gds $(HANDOFF_DIR)/bfe.v $(HANDOFF_DIR)/grade.sdc $(HANDOFF_DIR)/clock_ndr.tcl \
    $(HANDOFF_DIR)/pin_order.txt $(HANDOFF_DIR)/clock_layers.rpt
HANDOFF_PASSES := $(foreach check,liberty corners lef sdc,$(HANDOFF_CHECKS)/$(check).pass)

HANDOFF_ENV = env ROUTED_DB=$(ROUTED_DB) EXTRACTION_RULES=$(EXTRACTION_RULES) HANDOFF_WORK=$(HANDOFF_WORK) \
    HANDOFF_SPEF=$(HANDOFF_DIR)/bfe.spef HANDOFF_LEF=$(HANDOFF_DIR)/bfe.lef HANDOFF_NETLIST=$(HANDOFF_DIR)/bfe.v \
    $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIB_$(corner)=$(HANDOFF_DIR)/bfe_$(corner).lib \
        HANDOFF_FIGURES_$(corner)=$(HANDOFF_WORK)/flat_$(corner).txt) \
    $(foreach mode,$(HANDOFF_MODES),HANDOFF_SDC_$(mode)=$(HANDOFF_DIR)/bfe_$(mode).sdc) \
    HANDOFF_FUNC_SDC=$(HANDOFF_DIR)/bfe_func.sdc SDC=$(SDC) VIEW_SDC=$(HANDOFF_VIEW_SDC) GRADE_SDC=$(GRADE_SDC) \
    LIBS_SLOW="$(HANDOFF_LIBS_slow)" LIBS_TYP="$(HANDOFF_LIBS_typ)" LIBS_FAST="$(HANDOFF_LIBS_fast)" \
    TECH_LEF=$(TECH_LEF) FINAL_DEF=$(FINAL_DEF) FLOW_SETTINGS=$(FLOW_SETTINGS) SAMPLE_PORTS="$(HANDOFF_SAMPLE_PORTS)"

# $(call run_view,script,log name)
define run_view
	@mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_WORK)
	$(HANDOFF_ENV) $(2) $(PNR) flow/$(1).tcl > $(HANDOFF_DIR)/logs/$(3).log 2>&1 \
	    || { tail -n 40 $(HANDOFF_DIR)/logs/$(3).log; exit 1; }
endef

.PHONY: handoff handoff-views handoff-liberty-check handoff-corners-check handoff-lef-check handoff-sdc-check \
    handoff-liberty-check-fault handoff-corners-check-fault handoff-lef-check-fault handoff-sdc-check-fault

HANDOFF_CLOCK_LAYERS := $(CLOCK_LAYERS_REPORT)
handoff_order = $(if $(and $(HANDOFF_CLOCK_LAYERS),$(filter $(HANDOFF_CLOCK_LAYERS),$(CLOCK_LAYERS_REPORT))),,\
    $(error CLOCK_LAYERS_REPORT must be defined before flow/handoff.mk is read))

handoff: $(HANDOFF_DIR)/MANIFEST
	$(handoff_order)
	@cat $<

handoff-views: $(HANDOFF_VIEWS)

# parasitics, from the one model of the extraction rules
$(HANDOFF_DIR)/bfe.spef: flow/extract.tcl $(ROUTED_DB) $(EXTRACTION_RULES)
	$(call run_view,extract,,extract)

# abstract
$(HANDOFF_DIR)/bfe.lef: flow/abstract.tcl $(ROUTED_DB)
	$(call run_view,abstract,,abstract)

# Some model writers count the clock port's driving cell into every arc, so the timing views read a copy of the
# constraints without set_driving_cell. constraints/bfe.sdc itself keeps the drive for sign-off.
$(HANDOFF_VIEW_SDC): $(SDC)
	@mkdir -p $(@D)
	sed -e '/^[[:space:]]*set_driving_cell/d' $< > $@
	@if grep -n set_driving_cell $@; then echo "$@: a driving cell is left"; rm -f $@; exit 1; fi

# one session a corner, in functional mode
$(HANDOFF_DIR)/bfe_%.lib $(HANDOFF_WORK)/flat_%.txt: flow/timing_model.tcl flow/port_figures.tcl $(HANDOFF_VIEW_SDC) \
    $(HANDOFF_DIR)/bfe.spef $(ROUTED_DB) $(GRADE_SDC) /opt/signoff/sdc.tcl $(HANDOFF_LIBS)
	$(call run_view,timing_model,VIEW_CORNER=$* VIEW_LIBS="$(HANDOFF_LIBS_$*)" VIEW_LIB=$(HANDOFF_DIR)/bfe_$*.lib \
	    VIEW_FIGURES=$(HANDOFF_WORK)/flat_$*.txt,timing_model_$*)

# each mode's constraints as the sign-off reads them, port budgets resolved
$(HANDOFF_DIR)/bfe_%.sdc: flow/write_sdc.tcl $(SDC) $(GRADE_SDC) /opt/signoff/sdc.tcl $(HANDOFF_DIR)/bfe.spef \
    $(ROUTED_DB) $(HANDOFF_LIBS)
	$(call run_view,write_sdc,HANDOFF_MODE=$* HANDOFF_SDC=$@,write_sdc_$*)

# layout, netlist and the flow's own files
$(HANDOFF_DIR)/bfe.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/bfe.v: $(FINAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/grade.sdc: $(GRADE_SDC)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/clock_ndr.tcl: $(CLOCK_NDR)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/pin_order.txt: $(FLOW_DIR)/pin_order.txt
	@mkdir -p $(@D)
	cp $< $@

# CLOCK_LAYERS_REPORT and its rule come from the clock checks, which must be read ahead of this file
$(HANDOFF_DIR)/clock_layers.rpt: $(HANDOFF_CLOCK_LAYERS)
	$(handoff_order)
	@mkdir -p $(@D)
	cp $< $@

# checks, each of which leaves its report and a pass mark only when it passes
# $(call run_view_check,check,report)
define run_view_check
	@mkdir -p $(dir $(2)) $(HANDOFF_WORK)
	@status=0; $(HANDOFF_ENV) VIEW_CHECK=$(1) $(PNR) flow/check_views.tcl > $(2) 2>&1 || status=$$?; \
	    grep -E '^(PASS|MISS|Error|check_views)' $(2); exit $$status
endef

$(HANDOFF_CHECKS)/liberty.pass: flow/check_views.tcl $(HANDOFF_DIR)/bfe.v $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/bfe_%.lib)
	$(call run_view_check,liberty,$(HANDOFF_CHECKS)/liberty.rpt)
	@touch $@

$(HANDOFF_CHECKS)/corners.pass: flow/check_views.tcl flow/port_figures.tcl $(HANDOFF_DIR)/bfe.v $(GRADE_SDC) \
    $(HANDOFF_DIR)/bfe_func.sdc $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/bfe_%.lib) $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/flat_%.txt)
	$(call run_view_check,corners,$(HANDOFF_CHECKS)/corners.rpt)
	@sed -n '/^clock-to-output of/,$$p' $(HANDOFF_CHECKS)/corners.rpt | grep -v '^check_views'
	@touch $@

$(HANDOFF_CHECKS)/lef.pass: flow/check_views.tcl $(HANDOFF_DIR)/bfe.lef $(FINAL_DEF) $(TECH_LEF) $(FLOW_SETTINGS)
	$(call run_view_check,lef,$(HANDOFF_CHECKS)/lef.rpt)
	@touch $@

$(HANDOFF_CHECKS)/sdc.pass: flow/check_views.tcl $(HANDOFF_DIR)/bfe.v $(HANDOFF_MODES:%=$(HANDOFF_DIR)/bfe_%.sdc) $(HANDOFF_LIBS_fast)
	$(call run_view_check,sdc,$(HANDOFF_CHECKS)/sdc.rpt)
	@touch $@

handoff-liberty-check: $(HANDOFF_CHECKS)/liberty.pass
handoff-corners-check: $(HANDOFF_CHECKS)/corners.pass
handoff-lef-check: $(HANDOFF_CHECKS)/lef.pass
handoff-sdc-check: $(HANDOFF_CHECKS)/sdc.pass

# Each fault target plants one bad input in a copy and runs its check on it. The target fails when the check
# reports that fault, and passes when the check passes or stops without it, so that ci can invert it.
HANDOFF_FAULT := $(HANDOFF_DIR)/fault

# $(call judge_fault,target,report,expected miss,what)
define judge_fault
	grep -E '^MISS' $(2) || true; \
	    if (( status != 0 )) && grep -q -E '$(3)' $(2); then echo "$(1): the check failed on $(4), as it must"; exit 1; fi; \
	    echo "$(1): the check did not report $(4)"
endef

# the typical view with s_axis_tvalid turned into an output
handoff-liberty-check-fault: $(HANDOFF_DIR)/bfe.v $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/bfe_%.lib)
	@mkdir -p $(HANDOFF_FAULT)
	sed -e '/pin("s_axis_tvalid")/,/direction/s/direction : input;/direction : output;/' $(HANDOFF_DIR)/bfe_typ.lib \
	    > $(HANDOFF_FAULT)/bfe_typ.lib
	@status=0; $(HANDOFF_ENV) VIEW_CHECK=liberty HANDOFF_LIB_typ=$(HANDOFF_FAULT)/bfe_typ.lib $(PNR) flow/check_views.tcl \
	    > $(HANDOFF_FAULT)/liberty.rpt 2>&1 || status=$$?; \
	    $(call judge_fault,$@,$(HANDOFF_FAULT)/liberty.rpt,^MISS liberty typ: .*s_axis_tvalid is output,the turned port)

# the slow view handed over as the fast one
handoff-corners-check-fault: $(HANDOFF_DIR)/bfe.v $(GRADE_SDC) $(HANDOFF_DIR)/bfe_func.sdc \
    $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/bfe_%.lib) $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/flat_%.txt)
	@mkdir -p $(HANDOFF_FAULT)
	sed -e 's/^library (bfe_slow)/library (bfe_fast)/' $(HANDOFF_DIR)/bfe_slow.lib > $(HANDOFF_FAULT)/bfe_fast.lib
	@status=0; $(HANDOFF_ENV) VIEW_CHECK=corners HANDOFF_LIB_fast=$(HANDOFF_FAULT)/bfe_fast.lib \
	    HANDOFF_WORK=$(HANDOFF_FAULT) $(PNR) flow/check_views.tcl > $(HANDOFF_FAULT)/corners.rpt 2>&1 || status=$$?; \
	    $(call judge_fault,$@,$(HANDOFF_FAULT)/corners.rpt,^MISS corners: clock-to-output,the slow view as the fast one)

# the abstract with s_axis_tvalid moved from Metal2 to Metal3
handoff-lef-check-fault: $(HANDOFF_DIR)/bfe.lef $(FINAL_DEF)
	@mkdir -p $(HANDOFF_FAULT)
	sed -e '/^  PIN s_axis_tvalid$$/,/^  END s_axis_tvalid$$/s/^      LAYER Metal2 ;$$/      LAYER Metal3 ;/' \
	    $(HANDOFF_DIR)/bfe.lef > $(HANDOFF_FAULT)/bfe.lef
	@status=0; $(HANDOFF_ENV) VIEW_CHECK=lef HANDOFF_LEF=$(HANDOFF_FAULT)/bfe.lef $(PNR) flow/check_views.tcl \
	    > $(HANDOFF_FAULT)/lef.rpt 2>&1 || status=$$?; \
	    $(call judge_fault,$@,$(HANDOFF_FAULT)/lef.rpt,^MISS lef pins: .*s_axis_tvalid layers Metal3,the moved pin)

# the functional constraints sourcing the sign-off procedures again
handoff-sdc-check-fault: $(HANDOFF_DIR)/bfe.v $(HANDOFF_MODES:%=$(HANDOFF_DIR)/bfe_%.sdc)
	@mkdir -p $(HANDOFF_FAULT)
	sed -e '1a source /opt/signoff/sdc.tcl' $(HANDOFF_DIR)/bfe_func.sdc > $(HANDOFF_FAULT)/bfe_func.sdc
	@status=0; $(HANDOFF_ENV) VIEW_CHECK=sdc HANDOFF_SDC_func=$(HANDOFF_FAULT)/bfe_func.sdc HANDOFF_WORK=$(HANDOFF_FAULT) \
	    $(PNR) flow/check_views.tcl > $(HANDOFF_FAULT)/sdc.rpt 2>&1 || status=$$?; \
	    $(call judge_fault,$@,$(HANDOFF_FAULT)/sdc.rpt,^MISS sdc func: names no file,the sourced procedures)

# what each file is and the command that made it
manifest_lib = $(PNR) flow/timing_model.tcl (write_timing_model, the $(1) corner alone, mode func, $(HANDOFF_VIEW_SDC))
manifest_sdc = $(PNR) flow/write_sdc.tcl (write_sdc, mode $(1) of $(SDC), corners $(HANDOFF_CORNERS))

$(HANDOFF_DIR)/MANIFEST: flow/handoff.mk $(HANDOFF_VIEWS) $(HANDOFF_COPIES) $(HANDOFF_PASSES)
	@{ printf '%s\n\n' "bfe, routed, for chip integration"; \
	   printf '%-17s %s\n' \
	    bfe.gds "$(FINAL_GDS), from make gds: $(GDS_PYTHON) flow/gds.py" \
	    bfe.v "$(FINAL_NETLIST) without fill cells, from make route: $(PNR) flow/route.tcl" \
	    bfe.lef "$(PNR) flow/abstract.tcl (write_abstract_lef -bloat_occupied_layers)" \
	    $(foreach corner,$(HANDOFF_CORNERS),bfe_$(corner).lib "$(call manifest_lib,$(corner))") \
	    bfe.spef "$(PNR) flow/extract.tcl (extract_parasitics with $(notdir $(EXTRACTION_RULES)), whose one model serves all corners)" \
	    $(foreach mode,$(HANDOFF_MODES),bfe_$(mode).sdc "$(call manifest_sdc,$(mode))") \
	    grade.sdc "$(GRADE_SDC), from make grade: python3 grade/grade.py" \
	    clock_ndr.tcl "$(CLOCK_NDR), from make grade: python3 grade/grade.py" \
	    pin_order.txt "$(FLOW_DIR)/pin_order.txt, from make floorplan: $(PNR) flow/floorplan.tcl" \
	    clock_layers.rpt "$(CLOCK_LAYERS_REPORT), from make clock-layers"; \
	   printf '\n%s\n' "checks passed: make handoff-liberty-check handoff-corners-check handoff-lef-check handoff-sdc-check"; \
	   printf '\n%s\n' "sha256"; \
	   cd $(HANDOFF_DIR) && sha256sum bfe.gds bfe.v bfe.lef $(HANDOFF_CORNERS:%=bfe_%.lib) bfe.spef \
	       $(HANDOFF_MODES:%=bfe_%.sdc) grade.sdc clock_ndr.tcl pin_order.txt clock_layers.rpt; } > $@.next
	@mv $@.next $@
