FLOW_DIR := $(BUILD_ROOT)/flow
FLOW_SETTINGS ?= flow/settings$(VARIANT).tcl
PLACED_DEF := $(FLOW_DIR)/6_place_detail.def
LAYOUT_NETLIST := $(FLOW_DIR)/6_place_detail.v
PICTURE := runs/bfe$(VARIANT)_placed.png
PICTURE_WIDTH := 1200

FLOW_SETTINGS_FILES := $(sort flow/settings.tcl $(FLOW_SETTINGS))
FLOW_COMMON := flow/load.tcl flow/report.tcl flow/cut_resistance.tcl flow/clock_tree.tcl $(FLOW_SETTINGS_FILES) $(LIBS_SLOW) $(LIBS_FAST) $(SDC) $(GRADE_SDC) \
    /opt/signoff/sdc.tcl tools/tools.mk $(PNR_HOOK_FILES) flow/flow.mk
FLOW_WORDS := $(PNR_VERSION) $(THREADS) $(SDC_MODE) $(LANES)

FLOW_ENV = env FLOW_DIR=$(FLOW_DIR) FLOW_SETTINGS=$(FLOW_SETTINGS) TOP=$(TOP) \
    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
    LIBS_SLOW="$(LIBS_SLOW)" LIBS_FAST="$(LIBS_FAST)" SDC=$(SDC) BFE_SDC_MODE=$(SDC_MODE) \
    SYNTH_NETLIST=$(SYNTH_NETLIST) LAYOUT_HOOKS=$(PNR_HOOKS)/layout.tcl

# $(call run_stage,script,stage)
define run_stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(FLOW_ENV) $(PNR) flow/$(1).tcl > $(FLOW_DIR)/logs/$(2).log 2>&1 \
	    || { tail -n 40 $(FLOW_DIR)/logs/$(2).log; exit 1; }
endef

.PHONY: floorplan pdn place picture floorplan-check floorplan-check-fault

floorplan: $(FLOW_DIR)/1_floorplan.odb
	@cat $(FLOW_DIR)/floorplan.txt

pdn: $(FLOW_DIR)/3_pdn.odb

place: $(PLACED_DEF)
	@head -n 3 $(FLOW_DIR)/reports/6_place_detail.rpt
	@grep '^macro hold' $(FLOW_DIR)/logs/6_place_detail.log

# floorplan, macros and pins
$(FLOW_DIR)/1_floorplan.sha256: FORCE $(SYNTH_DONE)
	$(call content_stamp,flow/floorplan$(VARIANT).tcl $(FLOW_SETTINGS_FILES) $(SYNTH_NETLIST) $(TECH_LEF) $(CELL_LEF) \
	    $(MACRO_LEFS) flow/flow.mk,$(FLOW_WORDS))

$(FLOW_DIR)/1_floorplan.odb $(FLOW_DIR)/pin_order.txt &: $(FLOW_DIR)/1_floorplan.sha256
	$(call run_stage,floorplan$(VARIANT),1_floorplan)

# scan flops, before the grid
$(FLOW_DIR)/2_scan_replace.sha256: FORCE $(FLOW_DIR)/1_floorplan.odb $(GRADE_DONE)
	$(call content_stamp,flow/scan_replace.tcl $(FLOW_COMMON) $(FLOW_DIR)/1_floorplan.odb,$(FLOW_WORDS))

$(FLOW_DIR)/2_scan_replace.odb: $(FLOW_DIR)/2_scan_replace.sha256
	$(call run_stage,scan_replace,2_scan_replace)

# power grid
$(FLOW_DIR)/3_pdn.sha256: FORCE $(FLOW_DIR)/2_scan_replace.odb
	$(call content_stamp,flow/pdn.tcl $(FLOW_COMMON) $(FLOW_DIR)/2_scan_replace.odb,$(FLOW_WORDS))

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/3_pdn.sha256
	$(call run_stage,pdn,3_pdn)

# global placement
$(FLOW_DIR)/4_place.sha256: FORCE $(FLOW_DIR)/3_pdn.odb
	$(call content_stamp,flow/place.tcl $(FLOW_COMMON) $(FLOW_DIR)/3_pdn.odb,$(FLOW_WORDS))

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_place.sha256
	$(call run_stage,place,4_place)

# scan chains by location
$(FLOW_DIR)/5_scan_stitch.sha256: FORCE $(FLOW_DIR)/4_place.odb
	$(call content_stamp,flow/scan_stitch.tcl $(FLOW_COMMON) $(FLOW_DIR)/4_place.odb,$(FLOW_WORDS))

$(FLOW_DIR)/5_scan_stitch.odb $(FLOW_DIR)/scan_chains.txt &: $(FLOW_DIR)/5_scan_stitch.sha256
	$(call run_stage,scan_stitch,5_scan_stitch)

# detailed placement and timing repair
$(FLOW_DIR)/6_place_detail.sha256: FORCE $(FLOW_DIR)/5_scan_stitch.odb
	$(call content_stamp,flow/place_detail.tcl $(FLOW_COMMON) $(FLOW_DIR)/5_scan_stitch.odb,$(FLOW_WORDS))

$(FLOW_DIR)/6_place_detail.odb $(PLACED_DEF) $(LAYOUT_NETLIST) &: $(FLOW_DIR)/6_place_detail.sha256
	$(call run_stage,place_detail,6_place_detail)

# picture of the placed design
$(FLOW_DIR)/picture.sha256: FORCE $(PLACED_DEF)
	$(call content_stamp,scripts/picture.tcl $(PLACED_DEF),$(PICTURE_WIDTH))

picture: $(PICTURE)

$(PICTURE): $(FLOW_DIR)/picture.sha256
	@mkdir -p $(@D) $(FLOW_DIR)/logs
	env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	    PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    $(OPENROAD) -no_splash -exit scripts/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/logs/picture.log; exit 1; }

# floorplan and scan targets on the placed design
CHECK_FLOORPLAN = $(FLOW_ENV) CHECK_STAGE=6_place_detail.odb

floorplan-check: $(FLOW_DIR)/6_place_detail.odb
	@mkdir -p $(FLOW_DIR)/reports
	@status=0; $(CHECK_FLOORPLAN) $(PNR) scripts/check_floorplan.tcl > $(FLOW_DIR)/reports/check_floorplan.rpt 2>&1 \
	    || status=$$?; grep -E '^(PASS|MISS|  |check_floorplan|Error)' $(FLOW_DIR)/reports/check_floorplan.rpt; \
	    exit $$status

# the same check with the input stream moved to the south edge in its settings. This target fails when the
# check reports that miss, and passes when the check passes or stops without it, so that ci can invert it.
floorplan-check-fault: $(FLOW_DIR)/6_place_detail.odb
	@mkdir -p $(FLOW_DIR)/fault; \
	    { cat $(FLOW_SETTINGS); echo 'set pin_sides [string map {{s_axis_* north} {s_axis_* south}} $$pin_sides]'; } \
	        > $(FLOW_DIR)/fault/settings.tcl; \
	    planted=$$(echo 'source $(FLOW_DIR)/fault/settings.tcl; puts [string first {s_axis_* south} $$pin_sides]' \
	        | tclsh 2>&1 || true); \
	    [[ $$planted =~ ^[0-9]+$$ ]] \
	        || $(call not_planted,the pin sides of $(FLOW_DIR)/fault/settings.tcl do not put s_axis_* south ($$planted)); \
	    status=0; $(CHECK_FLOORPLAN) FLOW_SETTINGS=$(FLOW_DIR)/fault/settings.tcl $(PNR) scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/fault/check_floorplan.rpt 2>&1 || status=$$?; \
	    grep -E '^MISS' $(FLOW_DIR)/fault/check_floorplan.rpt || true; \
	    if (( status != 0 )) && grep -q '^MISS pin_sides' $(FLOW_DIR)/fault/check_floorplan.rpt; then \
	        echo "floorplan-check-fault: the check failed on the wrong pin side, as it must"; exit 1; fi; \
	    echo "floorplan-check-fault: the check did not report the wrong pin side"

# clock tree, routing and the final views
FINAL_DEF := $(FLOW_DIR)/final.def
FINAL_GDS := $(FLOW_DIR)/final.gds
FINAL_NETLIST := $(FLOW_DIR)/final.v
ROUTED_PICTURE := $(FLOW_DIR)/routed.png
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_GDS := $(CELLS)/gds/sg13g2_stdcell.gds
MACRO_GDS := $(MACROS:%=$(SRAMS)/gds/%.gds)

.PHONY: cts global-route congestion-map route eco gds final routed-picture

cts: $(FLOW_DIR)/7_cts.odb
	@head -n 2 $(FLOW_DIR)/reports/7_cts.rpt
	@head -n 2 $(FLOW_DIR)/reports/7_cts.clock.rpt
	@grep -E '^(macro hold|trunk nets)' $(FLOW_DIR)/logs/7_cts.log

global-route: $(FLOW_DIR)/8_grt.odb
	@head -n 2 $(FLOW_DIR)/reports/8_grt.rpt
	@grep -E '^Total ' $(FLOW_DIR)/logs/8_grt.log | tail -n 1

# overflow of the global route drawn over the die, from the stage's congestion report. The router writes no
# report without overflow, and the map is then drawn from an empty one.
CONGESTION_PICTURE := runs/bfe$(VARIANT)_congestion.png
CONGESTION_REPORT := $(FLOW_DIR)/reports/8_grt.congestion.rpt
congestion-map: $(FLOW_DIR)/8_grt.odb scripts/congestion_map.py
	@if [[ ! -f $(CONGESTION_REPORT) ]]; then \
	    grep -Eq '^Total +[0-9]+ +[0-9]+ +[0-9.]+% +[0-9]+ / +[0-9]+ / +0$$' $(FLOW_DIR)/logs/8_grt.log \
	        || { echo "congestion-map: no report and no overflow-free table in $(FLOW_DIR)/logs/8_grt.log"; exit 1; }; \
	    : > $(FLOW_DIR)/reports/8_grt.congestion.none; fi
	python3 scripts/congestion_map.py --def $(PLACED_DEF) --lef $(MACRO_LEFS) --out $(CONGESTION_PICTURE) \
	    --report $$(ls $(CONGESTION_REPORT) 2>/dev/null || echo $(FLOW_DIR)/reports/8_grt.congestion.none)

route: $(FINAL_DEF)
	@head -n 2 $(FLOW_DIR)/reports/final.rpt
	@head -n 2 $(FLOW_DIR)/reports/final.clock.rpt
	@grep -E '^(eco: |antenna violations|router violations|wiring faults|macro hold)' $(FLOW_DIR)/logs/10_eco.log

eco: $(FLOW_DIR)/10_eco.odb
	@cat $(FLOW_DIR)/reports/10_eco.rpt

gds: $(FINAL_GDS)

final: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST)

# the routed views of the release that RELEASE selects
.PHONY: release
release: $(RELEASE_DEF) $(RELEASE_GDS) $(RELEASE_NETLIST)

# clock trees with their trunk rule, then timing repair
$(FLOW_DIR)/7_cts.sha256: FORCE $(FLOW_DIR)/6_place_detail.odb $(GRADE_DONE)
	$(call content_stamp,flow/cts.tcl $(FLOW_COMMON) $(CLOCK_NDR) $(FLOW_DIR)/6_place_detail.odb,$(FLOW_WORDS))

$(FLOW_DIR)/7_cts.odb: FLOW_ENV += CLOCK_NDR=$(CLOCK_NDR)
$(FLOW_DIR)/7_cts.odb: $(FLOW_DIR)/7_cts.sha256
	$(call run_stage,cts,7_cts)

# global route, which stops on overflow
$(FLOW_DIR)/8_grt.sha256: FORCE $(FLOW_DIR)/7_cts.odb
	$(call content_stamp,flow/global_route.tcl $(FLOW_COMMON) $(FLOW_DIR)/7_cts.odb,$(FLOW_WORDS))

$(FLOW_DIR)/8_grt.odb: $(FLOW_DIR)/8_grt.sha256
	$(call run_stage,global_route,8_grt)

# detailed route, antennas and fill
$(FLOW_DIR)/9_route.sha256: FORCE $(FLOW_DIR)/8_grt.odb
	$(call content_stamp,flow/route.tcl $(FLOW_COMMON) $(FLOW_DIR)/8_grt.odb,$(FLOW_WORDS) $(FILL_CELLS))

$(FLOW_DIR)/9_route.odb: FLOW_ENV += FILL_CELLS="$(FILL_CELLS)"
$(FLOW_DIR)/9_route.odb: $(FLOW_DIR)/9_route.sha256
	$(call run_stage,route,9_route)

# repair of what timing and limits still miss on extracted wires, then the final database, DEF and
# netlist. ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ns), from the command line, raise the repair targets
# for a trial.
ECO_WORDS = $(FILL_CELLS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN)

$(FLOW_DIR)/10_eco.sha256: FORCE $(FLOW_DIR)/9_route.odb
	$(call content_stamp,flow/eco.tcl $(FLOW_COMMON) $(FLOW_DIR)/9_route.odb,$(FLOW_WORDS) $(ECO_WORDS))

$(FLOW_DIR)/10_eco.odb $(FLOW_DIR)/final.odb $(FINAL_DEF) $(FINAL_NETLIST) &: FLOW_ENV += FILL_CELLS="$(FILL_CELLS)"
$(FLOW_DIR)/10_eco.odb $(FLOW_DIR)/final.odb $(FINAL_DEF) $(FINAL_NETLIST) &: $(FLOW_DIR)/10_eco.sha256
	$(call run_stage,eco,10_eco)

# GDS with the kit's cell and memory layouts
$(FLOW_DIR)/gds.sha256: FORCE $(FINAL_DEF)
	$(call content_stamp,flow/gds.py $(FINAL_DEF) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(CELL_GDS) $(MACRO_GDS),)

$(FINAL_GDS): $(FLOW_DIR)/gds.sha256
	$(FLOW_ENV) $(GDS_PYTHON) flow/gds.py > $(FLOW_DIR)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/logs/gds.log; exit 1; }
	@tail -n 1 $(FLOW_DIR)/logs/gds.log

# picture of the routed design
$(FLOW_DIR)/routed_picture.sha256: FORCE $(FINAL_DEF)
	$(call content_stamp,scripts/picture.tcl $(FINAL_DEF),$(PICTURE_WIDTH))

routed-picture: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): $(FLOW_DIR)/routed_picture.sha256
	env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	    PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    $(OPENROAD) -no_splash -exit scripts/picture.tcl > $(FLOW_DIR)/logs/routed_picture.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/logs/routed_picture.log; exit 1; }

# router markers, antennas, wiring and slack of the routed design
.PHONY: route-check route-check-fault
route-check: $(RELEASE_DEF)
	bash scripts/route_check.sh $(RELEASE_LOG) $(RELEASE_DIR)/reports/final.rpt

# the same check on a copy of the log with three router markers. This target fails when the check
# reports that miss, and passes otherwise, so that ci can invert it.
route-check-fault: $(RELEASE_DEF)
	@mkdir -p $(RELEASE_DIR)/fault; \
	    sed -E 's/^router violations after fill: .*/router violations after fill: 3/' $(RELEASE_LOG) \
	        > $(RELEASE_DIR)/fault/route.log || $(call not_planted,$(RELEASE_LOG) could not be copied); \
	    $(call planted_lines,$(RELEASE_LOG),$(RELEASE_DIR)/fault/route.log,1,1,^> router violations after fill: 3$$,no router marker count was changed) \
	    status=0; bash scripts/route_check.sh $(RELEASE_DIR)/fault/route.log $(RELEASE_DIR)/reports/final.rpt \
	    > $(RELEASE_DIR)/fault/route_check.txt || status=$$?; cat $(RELEASE_DIR)/fault/route_check.txt; \
	    if (( status != 0 )) && grep -q '^MISS router violations after fill: 3' $(RELEASE_DIR)/fault/route_check.txt; then \
	        echo "route-check-fault: the check failed on the router markers, as it must"; exit 1; fi; \
	    echo "route-check-fault: the check did not report the router markers"
