HANDOFF_DIR := $(BUILD_ROOT)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CHECKS := $(HANDOFF_DIR)/checks
HANDOFF_CORNERS := slow typ fast
HANDOFF_SHIFT_CORNERS := slow fast
HANDOFF_MODES := func shift
ROUTED_DB := $(RELEASE_DB)
HANDOFF_PIN_ORDER := $(FLOW_DIR)/pin_order.txt
HANDOFF_SCAN_CHAINS := $(FLOW_DIR)/scan_chains.txt
CHIP_TRIAL_DIR := $(BUILD_ROOT)/chip_trial
EXTRACTION_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
HANDOFF_LIBS_slow := $(LIBS_SLOW)
HANDOFF_LIBS_typ := $(LIB_TYP) $(MACRO_LIBS_TYP)
HANDOFF_LIBS_fast := $(LIBS_FAST)
HANDOFF_LIBS := $(HANDOFF_LIBS_slow) $(HANDOFF_LIBS_typ) $(HANDOFF_LIBS_fast)
HANDOFF_VIEW_SDC := $(HANDOFF_WORK)/views.sdc
# ports whose flat figures the corners check compares with the models', the scan ports in shift mode
HANDOFF_SAMPLE_PORTS_func := s_axis_tvalid:core_clk m_axis_tready:core_clk echo_in_valid:echo_clk \
    m_axis_tvalid:core_clk s_axis_tready:core_clk echo_out_valid:echo_clk
HANDOFF_SAMPLE_PORTS_shift := scan_in[1]:core_clk scan_in[0]:echo_clk \
    scan_out[1]:core_clk m_axis_tvalid:core_clk scan_out[0]:echo_clk echo_out_valid:echo_clk

# timing views: the functional ones by corner name, the shift ones as shift_CORNER
HANDOFF_LIB_VIEWS := $(HANDOFF_CORNERS) $(HANDOFF_SHIFT_CORNERS:%=shift_%)
HANDOFF_LIB_VIEWS_func := $(HANDOFF_CORNERS)
HANDOFF_LIB_VIEWS_shift := $(HANDOFF_SHIFT_CORNERS:%=shift_%)
view_corner = $(lastword $(subst _, ,$(1)))
view_mode = $(if $(filter shift_%,$(1)),shift,func)

HANDOFF_VIEWS := $(HANDOFF_DIR)/bfe.lef $(HANDOFF_LIB_VIEWS:%=$(HANDOFF_DIR)/bfe_%.lib) $(HANDOFF_DIR)/bfe.spef \
    $(HANDOFF_MODES:%=$(HANDOFF_DIR)/bfe_%.sdc)
HANDOFF_COPIES := $(HANDOFF_DIR)/bfe.gds $(HANDOFF_DIR)/bfe.v $(HANDOFF_DIR)/grade.sdc $(HANDOFF_DIR)/clock_ndr.tcl \
    $(HANDOFF_DIR)/pin_order.txt $(HANDOFF_DIR)/scan_chains.txt $(HANDOFF_DIR)/clock_layers.rpt
HANDOFF_PASSES := $(foreach check,liberty corners liberty_shift corners_shift lef sdc,$(HANDOFF_CHECKS)/$(check).pass) \
    $(CHIP_TRIAL_DIR)/chip_trial.pass

HANDOFF_ENV = env ROUTED_DB=$(ROUTED_DB) EXTRACTION_RULES=$(EXTRACTION_RULES) HANDOFF_WORK=$(HANDOFF_WORK) \
    HANDOFF_SPEF=$(HANDOFF_DIR)/bfe.spef HANDOFF_LEF=$(HANDOFF_DIR)/bfe.lef HANDOFF_NETLIST=$(HANDOFF_DIR)/bfe.v \
    $(foreach view,$(HANDOFF_LIB_VIEWS),HANDOFF_LIB_$(view)=$(HANDOFF_DIR)/bfe_$(view).lib \
        HANDOFF_FIGURES_$(view)=$(HANDOFF_WORK)/flat_$(view).txt) \
    $(foreach mode,$(HANDOFF_MODES),HANDOFF_SDC_$(mode)=$(HANDOFF_DIR)/bfe_$(mode).sdc) \
    SDC=$(SDC) VIEW_SDC=$(HANDOFF_VIEW_SDC) GRADE_SDC=$(GRADE_SDC) \
    LIBS_SLOW="$(HANDOFF_LIBS_slow)" LIBS_TYP="$(HANDOFF_LIBS_typ)" LIBS_FAST="$(HANDOFF_LIBS_fast)" \
    TECH_LEF=$(TECH_LEF) FINAL_DEF=$(RELEASE_DEF) FLOW_SETTINGS=$(FLOW_SETTINGS) HANDOFF_PIN_ORDER=$(HANDOFF_PIN_ORDER)

# $(call run_view,script,log name)
define run_view
	@mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_WORK)
	$(HANDOFF_ENV) $(2) $(PNR) flow/$(1).tcl > $(HANDOFF_DIR)/logs/$(3).log 2>&1 \
	    || { tail -n 40 $(HANDOFF_DIR)/logs/$(3).log; exit 1; }
endef

.PHONY: handoff handoff-views handoff-liberty-check handoff-corners-check handoff-lef-check handoff-sdc-check \
    handoff-liberty-check-fault handoff-corners-check-fault handoff-lef-check-fault handoff-sdc-check-fault \
    handoff-lef-obstruction-fault chip-trial chip-trial-fault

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
$(HANDOFF_DIR)/bfe.lef: flow/abstract.tcl $(ROUTED_DB) $(FLOW_SETTINGS)
	$(call run_view,abstract,,abstract)
	@tail -n 1 $(HANDOFF_DIR)/logs/abstract.log

# Some model writers count the clock port's driving cell into every arc, so the timing views read a copy of the
# constraints without set_driving_cell. constraints/bfe.sdc itself keeps the drive for sign-off.
$(HANDOFF_VIEW_SDC): $(SDC)
	@mkdir -p $(@D)
	sed -e '/^[[:space:]]*set_driving_cell/d' $< > $@
	@if grep -n set_driving_cell $@; then echo "$@: a driving cell is left"; rm -f $@; exit 1; fi

# one session a corner and mode
$(HANDOFF_DIR)/bfe_%.lib $(HANDOFF_WORK)/flat_%.txt: flow/timing_model.tcl flow/port_figures.tcl $(HANDOFF_VIEW_SDC) \
    $(HANDOFF_DIR)/bfe.spef $(ROUTED_DB) $(GRADE_SDC) /opt/signoff/sdc.tcl $(HANDOFF_LIBS)
	$(call run_view,timing_model,VIEW_NAME=$* VIEW_MODE=$(call view_mode,$*) \
	    VIEW_LIBS="$(HANDOFF_LIBS_$(call view_corner,$*))" VIEW_LIB=$(HANDOFF_DIR)/bfe_$*.lib \
	    VIEW_FIGURES=$(HANDOFF_WORK)/flat_$*.txt SAMPLE_PORTS="$(HANDOFF_SAMPLE_PORTS_$(call view_mode,$*))",timing_model_$*)

# each mode's constraints as the sign-off reads them, port budgets resolved
$(HANDOFF_DIR)/bfe_%.sdc: flow/write_sdc.tcl $(SDC) $(GRADE_SDC) /opt/signoff/sdc.tcl $(HANDOFF_DIR)/bfe.spef \
    $(ROUTED_DB) $(HANDOFF_LIBS)
	$(call run_view,write_sdc,HANDOFF_MODE=$* HANDOFF_SDC=$@,write_sdc_$*)

# layout, netlist and the flow's own files
$(HANDOFF_DIR)/bfe.gds: $(RELEASE_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/bfe.v: $(RELEASE_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/grade.sdc: $(GRADE_SDC)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/clock_ndr.tcl: $(CLOCK_NDR)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/pin_order.txt: $(HANDOFF_PIN_ORDER)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/scan_chains.txt: $(HANDOFF_SCAN_CHAINS)
	@mkdir -p $(@D)
	cp $< $@

# CLOCK_LAYERS_REPORT and its rule come from the clock checks, which must be read ahead of this file
$(HANDOFF_DIR)/clock_layers.rpt: $(HANDOFF_CLOCK_LAYERS)
	$(handoff_order)
	@mkdir -p $(@D)
	cp $< $@

# checks, each of which leaves its report and a pass mark only when it passes
# $(call run_view_check,check,report,more variables)
define run_view_check
	@mkdir -p $(dir $(2)) $(HANDOFF_WORK)
	@status=0; $(HANDOFF_ENV) VIEW_CHECK=$(1) $(3) $(PNR) flow/check_views.tcl > $(2) 2>&1 || status=$$?; \
	    grep -E '^(PASS|MISS|Error|check_views)' $(2); exit $$status
endef

$(HANDOFF_CHECKS)/liberty.pass: flow/check_views.tcl $(HANDOFF_DIR)/bfe.v $(HANDOFF_LIB_VIEWS_func:%=$(HANDOFF_DIR)/bfe_%.lib)
	$(call run_view_check,liberty,$(HANDOFF_CHECKS)/liberty.rpt,VIEW_MODE=func)
	@touch $@

$(HANDOFF_CHECKS)/liberty_shift.pass: flow/check_views.tcl $(HANDOFF_DIR)/bfe.v \
    $(HANDOFF_LIB_VIEWS_shift:%=$(HANDOFF_DIR)/bfe_%.lib)
	$(call run_view_check,liberty,$(HANDOFF_CHECKS)/liberty_shift.rpt,VIEW_MODE=shift)
	@touch $@

# $(call corners_check,mode,report)
define corners_check
	$(call run_view_check,corners,$(2),VIEW_MODE=$(1) SAMPLE_PORTS="$(HANDOFF_SAMPLE_PORTS_$(1))")
	@sed -n '/^clock-to-output of/,$$p' $(2) | grep -v '^check_views'
	@touch $@
endef

$(HANDOFF_CHECKS)/corners.pass: flow/check_views.tcl flow/port_figures.tcl $(HANDOFF_DIR)/bfe.v $(GRADE_SDC) \
    $(HANDOFF_DIR)/bfe_func.sdc $(HANDOFF_LIB_VIEWS_func:%=$(HANDOFF_DIR)/bfe_%.lib) \
    $(HANDOFF_LIB_VIEWS_func:%=$(HANDOFF_WORK)/flat_%.txt)
	$(call corners_check,func,$(HANDOFF_CHECKS)/corners.rpt)

$(HANDOFF_CHECKS)/corners_shift.pass: flow/check_views.tcl flow/port_figures.tcl $(HANDOFF_DIR)/bfe.v $(GRADE_SDC) \
    $(HANDOFF_DIR)/bfe_shift.sdc $(HANDOFF_LIB_VIEWS_shift:%=$(HANDOFF_DIR)/bfe_%.lib) \
    $(HANDOFF_LIB_VIEWS_shift:%=$(HANDOFF_WORK)/flat_%.txt)
	$(call corners_check,shift,$(HANDOFF_CHECKS)/corners_shift.rpt)

$(HANDOFF_CHECKS)/lef.pass: flow/check_views.tcl $(HANDOFF_DIR)/bfe.lef $(RELEASE_DEF) $(TECH_LEF) $(FLOW_SETTINGS) \
    $(HANDOFF_PIN_ORDER)
	$(call run_view_check,lef,$(HANDOFF_CHECKS)/lef.rpt)
	@touch $@

$(HANDOFF_CHECKS)/sdc.pass: flow/check_views.tcl $(HANDOFF_DIR)/bfe.v $(HANDOFF_MODES:%=$(HANDOFF_DIR)/bfe_%.sdc) $(HANDOFF_LIBS_fast)
	$(call run_view_check,sdc,$(HANDOFF_CHECKS)/sdc.rpt)
	@touch $@

handoff-liberty-check: $(HANDOFF_CHECKS)/liberty.pass $(HANDOFF_CHECKS)/liberty_shift.pass
handoff-corners-check: $(HANDOFF_CHECKS)/corners.pass $(HANDOFF_CHECKS)/corners_shift.pass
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
	@mkdir -p $(HANDOFF_FAULT) && \
	sed -e '/pin("s_axis_tvalid")/,/direction/s/direction : input;/direction : output;/' $(HANDOFF_DIR)/bfe_typ.lib \
	    > $(HANDOFF_FAULT)/bfe_typ.lib || $(call not_planted,no copy of $(HANDOFF_DIR)/bfe_typ.lib could be written); \
	    $(call planted_lines,$(HANDOFF_DIR)/bfe_typ.lib,$(HANDOFF_FAULT)/bfe_typ.lib,1,1,direction : output;,s_axis_tvalid was not turned into an output) \
	    status=0; $(HANDOFF_ENV) VIEW_CHECK=liberty VIEW_MODE=func HANDOFF_LIB_typ=$(HANDOFF_FAULT)/bfe_typ.lib \
	    $(PNR) flow/check_views.tcl \
	    > $(HANDOFF_FAULT)/liberty.rpt 2>&1 || status=$$?; \
	    $(call judge_fault,$@,$(HANDOFF_FAULT)/liberty.rpt,^MISS liberty typ: .*s_axis_tvalid is output,the turned port)

# the slow view handed over as the fast one
handoff-corners-check-fault: $(HANDOFF_DIR)/bfe.v $(GRADE_SDC) $(HANDOFF_DIR)/bfe_func.sdc \
    $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/bfe_%.lib) $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/flat_%.txt)
	@mkdir -p $(HANDOFF_FAULT) && \
	sed -e 's/^library (bfe_slow)/library (bfe_fast)/' $(HANDOFF_DIR)/bfe_slow.lib > $(HANDOFF_FAULT)/bfe_fast.lib \
	    || $(call not_planted,no copy of $(HANDOFF_DIR)/bfe_slow.lib could be written); \
	    $(call planted_lines,$(HANDOFF_DIR)/bfe_slow.lib,$(HANDOFF_FAULT)/bfe_fast.lib,1,1,^> library \(bfe_fast\),the slow view was not renamed to the fast one) \
	    status=0; $(HANDOFF_ENV) VIEW_CHECK=corners VIEW_MODE=func SAMPLE_PORTS="$(HANDOFF_SAMPLE_PORTS_func)" \
	    HANDOFF_LIB_fast=$(HANDOFF_FAULT)/bfe_fast.lib HANDOFF_WORK=$(HANDOFF_FAULT) $(PNR) flow/check_views.tcl \
	    > $(HANDOFF_FAULT)/corners.rpt 2>&1 || status=$$?; \
	    $(call judge_fault,$@,$(HANDOFF_FAULT)/corners.rpt,^MISS corners: clock-to-output,the slow view as the fast one)

# the abstract with s_axis_tvalid moved from Metal2 to Metal3
handoff-lef-check-fault: $(HANDOFF_DIR)/bfe.lef $(RELEASE_DEF) $(HANDOFF_PIN_ORDER)
	@mkdir -p $(HANDOFF_FAULT) && \
	sed -e '/^  PIN s_axis_tvalid$$/,/^  END s_axis_tvalid$$/s/^      LAYER Metal2 ;$$/      LAYER Metal3 ;/' \
	    $(HANDOFF_DIR)/bfe.lef > $(HANDOFF_FAULT)/bfe.lef || $(call not_planted,no copy of $(HANDOFF_DIR)/bfe.lef could be written); \
	    $(call planted_lines,$(HANDOFF_DIR)/bfe.lef,$(HANDOFF_FAULT)/bfe.lef,1,1,^>       LAYER Metal3 ;$$,the pin of s_axis_tvalid was not moved to Metal3) \
	    status=0; $(HANDOFF_ENV) VIEW_CHECK=lef HANDOFF_LEF=$(HANDOFF_FAULT)/bfe.lef $(PNR) flow/check_views.tcl \
	    > $(HANDOFF_FAULT)/lef.rpt 2>&1 || status=$$?; \
	    $(call judge_fault,$@,$(HANDOFF_FAULT)/lef.rpt,^MISS lef pins: .*s_axis_tvalid layers Metal3,the moved pin)

# the abstract with its first VDD pin shape closed again by an obstruction of the pin's layer, as the router's
# whole-die obstructions had it
HANDOFF_CLOSED_LEF := $(HANDOFF_FAULT)/bfe_closed_pin.lef

# written by each target that uses it, so that a missing obstruction ends that target as not planted
define close_supply_pin
mkdir -p $(HANDOFF_FAULT) && \
    awk 'FNR == NR { if ($$0 == "  PIN VDD") pin = 1; else if (pin && $$1 == "LAYER" && layer == "") layer = $$2; \
    else if (pin && $$1 == "RECT" && shape == "") shape = $$0; next } \
    { print } $$0 == "  OBS" { print "    LAYER " layer " ;"; print shape }' $(HANDOFF_DIR)/bfe.lef $(HANDOFF_DIR)/bfe.lef \
    > $(HANDOFF_CLOSED_LEF) || $(call not_planted,no copy of $(HANDOFF_DIR)/bfe.lef could be written); \
    $(call planted_lines,$(HANDOFF_DIR)/bfe.lef,$(HANDOFF_CLOSED_LEF),0,2,^>     (LAYER [A-Za-z0-9]+ ;|    RECT .+ ;)$$,no obstruction was added over the first VDD pin shape)
endef

handoff-lef-obstruction-fault: $(HANDOFF_DIR)/bfe.lef $(RELEASE_DEF) $(HANDOFF_PIN_ORDER)
	@$(call close_supply_pin) \
	    status=0; $(HANDOFF_ENV) VIEW_CHECK=lef HANDOFF_LEF=$(HANDOFF_CLOSED_LEF) $(PNR) flow/check_views.tcl \
	    > $(HANDOFF_FAULT)/lef_closed_pin.rpt 2>&1 || status=$$?; \
	    $(call judge_fault,$@,$(HANDOFF_FAULT)/lef_closed_pin.rpt,^MISS lef obstructions over pins: .* 1 pins \(VDD\),the closed supply pin)

# the functional constraints sourcing the sign-off procedures again
handoff-sdc-check-fault: $(HANDOFF_DIR)/bfe.v $(HANDOFF_MODES:%=$(HANDOFF_DIR)/bfe_%.sdc)
	@mkdir -p $(HANDOFF_FAULT) && \
	sed -e '1a source /opt/signoff/sdc.tcl' $(HANDOFF_DIR)/bfe_func.sdc > $(HANDOFF_FAULT)/bfe_func.sdc \
	    || $(call not_planted,no copy of $(HANDOFF_DIR)/bfe_func.sdc could be written); \
	    ! grep -q '^source /opt/signoff/sdc.tcl' $(HANDOFF_DIR)/bfe_func.sdc \
	    || $(call not_planted,$(HANDOFF_DIR)/bfe_func.sdc sources the sign-off procedures already); \
	    $(call planted_lines,$(HANDOFF_DIR)/bfe_func.sdc,$(HANDOFF_FAULT)/bfe_func.sdc,0,1,^> source /opt/signoff/sdc.tcl$$,the sign-off procedures were not sourced) \
	    status=0; $(HANDOFF_ENV) VIEW_CHECK=sdc HANDOFF_SDC_func=$(HANDOFF_FAULT)/bfe_func.sdc HANDOFF_WORK=$(HANDOFF_FAULT) \
	    $(PNR) flow/check_views.tcl > $(HANDOFF_FAULT)/sdc.rpt 2>&1 || status=$$?; \
	    $(call judge_fault,$@,$(HANDOFF_FAULT)/sdc.rpt,^MISS sdc func: names no file,the sourced procedures)

# chip-level trial of the abstract: the chip's straps at the pitch, width and offsets of the feed points, joined to
# the block's supply pins by the grid builder's connect rule alone, each joint held to the feed points. The die's
# margin over the block is the trial's own.
CHIP_POWER_SOURCES := $(POWER_SOURCES)
CHIP_MARGIN := 20.0
CHIP_TRIAL_ENV = env TECH_LEF=$(TECH_LEF) FLOW_SETTINGS=$(FLOW_SETTINGS) CHIP_STRAPS="$(POWER_SOURCES_ARGS)" \
    CHIP_MARGIN=$(CHIP_MARGIN) POWER_SOURCES=$(CHIP_POWER_SOURCES)

chip-trial: $(CHIP_TRIAL_DIR)/chip_trial.pass

# by content, since one trial folder may serve the abstracts of several hand-off folders
$(CHIP_TRIAL_DIR)/inputs.sha256: FORCE $(HANDOFF_DIR)/bfe.lef
	$(call content_stamp,flow/chip_trial.tcl $(HANDOFF_DIR)/bfe.lef $(TECH_LEF) $(FLOW_SETTINGS) $(CHIP_POWER_SOURCES),\
	    $(POWER_SOURCES_ARGS) $(CHIP_MARGIN))

$(CHIP_TRIAL_DIR)/chip_trial.pass: $(CHIP_TRIAL_DIR)/inputs.sha256
	@status=0; $(CHIP_TRIAL_ENV) HANDOFF_LEF=$(HANDOFF_DIR)/bfe.lef CHIP_TRIAL_DIR=$(@D) $(PNR) flow/chip_trial.tcl \
	    > $(@D)/chip_trial.rpt 2>&1 || status=$$?; grep -E '^(PASS|MISS|Error|chip_trial)' $(@D)/chip_trial.rpt; exit $$status
	@touch $@

# the trial on the abstract with a closed supply pin
chip-trial-fault: $(HANDOFF_DIR)/bfe.lef $(TECH_LEF) $(FLOW_SETTINGS) $(CHIP_POWER_SOURCES)
	@mkdir -p $(CHIP_TRIAL_DIR)/fault
	@$(call close_supply_pin) \
	    status=0; $(CHIP_TRIAL_ENV) HANDOFF_LEF=$(HANDOFF_CLOSED_LEF) CHIP_TRIAL_DIR=$(CHIP_TRIAL_DIR)/fault $(PNR) \
	    flow/chip_trial.tcl > $(CHIP_TRIAL_DIR)/fault/chip_trial.rpt 2>&1 || status=$$?; \
	    $(call judge_fault,$@,$(CHIP_TRIAL_DIR)/fault/chip_trial.rpt,^MISS chip_trial (joints: .*touches an obstruction|pins: .*without a joint: ),the closed supply pin)

# what each file is and the command that made it
HANDOFF_RELEASE_NOTE := the database of the flow as signed off at release $(VERSION)
HANDOFF_FINAL_STAGE := flow/eco.tcl
manifest_lib = $(PNR) flow/timing_model.tcl (write_timing_model, the $(call view_corner,$(1)) corner alone, mode \
    $(call view_mode,$(1)), $(HANDOFF_VIEW_SDC))
manifest_sdc = $(PNR) flow/write_sdc.tcl (write_sdc, mode $(1) of $(SDC), corners $(HANDOFF_CORNERS))

$(HANDOFF_DIR)/MANIFEST: flow/handoff.mk $(HANDOFF_VIEWS) $(HANDOFF_COPIES) $(HANDOFF_PASSES)
	@{ printf '%s\n%s\n\n' "$(SIGNOFF_NAME) release $(VERSION), routed, for chip integration" "$(HANDOFF_RELEASE_NOTE)"; \
	   printf '%-19s %s\n' \
	    bfe.gds "$(RELEASE_GDS), from make release: $(GDS_PYTHON) flow/gds.py" \
	    bfe.v "$(RELEASE_NETLIST) without fill cells, from make release: $(PNR) $(HANDOFF_FINAL_STAGE)" \
	    bfe.lef "$(PNR) flow/abstract.tcl (write_abstract_lef -bloat_occupied_layers, obstructions redrawn to free every pin)" \
	    $(foreach view,$(HANDOFF_LIB_VIEWS),bfe_$(view).lib "$(call manifest_lib,$(view))") \
	    bfe.spef "$(PNR) flow/extract.tcl (extract_parasitics with $(notdir $(EXTRACTION_RULES)), whose one model serves all corners)" \
	    $(foreach mode,$(HANDOFF_MODES),bfe_$(mode).sdc "$(call manifest_sdc,$(mode))") \
	    grade.sdc "$(GRADE_SDC), from make grade: python3 grade/grade.py" \
	    clock_ndr.tcl "$(CLOCK_NDR), from make grade: python3 grade/grade.py" \
	    pin_order.txt "$(HANDOFF_PIN_ORDER), from make floorplan: $(PNR) flow/floorplan$(VARIANT).tcl" \
	    scan_chains.txt "$(HANDOFF_SCAN_CHAINS), from make place: $(PNR) flow/scan_stitch.tcl" \
	    clock_layers.rpt "$(CLOCK_LAYERS_REPORT), from make clock-layers"; \
	   printf '\n%s\n' "checks passed: make handoff-liberty-check handoff-corners-check handoff-lef-check handoff-sdc-check chip-trial"; \
	   printf '\n%s\n' "sha256"; \
	   cd $(HANDOFF_DIR) && sha256sum bfe.gds bfe.v bfe.lef $(HANDOFF_LIB_VIEWS:%=bfe_%.lib) bfe.spef \
	       $(HANDOFF_MODES:%=bfe_%.sdc) grade.sdc clock_ndr.tcl pin_order.txt scan_chains.txt clock_layers.rpt; } > $@.next
	@mv $@.next $@
