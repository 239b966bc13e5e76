CLOCK_CHECKS_DIR := $(BUILD_ROOT)/clock_checks
CLOCK_DB := $(RELEASE_DB)
CLOCK_DEF := $(RELEASE_DEF)
CLOCK_SPEF := $(CLOCK_CHECKS_DIR)/final.spef
CLOCK_RC_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
CLOCK_CORNERS := slow typ fast
# capacitance of each corner's wires against the extraction, as sign-off takes them: its maximum at the slow
# corner and its minimum at the fast one, in the capacitance units of sign-off's parasitics
CLOCK_CAP_SCALE_slow := 1.12
CLOCK_CAP_SCALE_typ := 1
CLOCK_CAP_SCALE_fast := 0.88
CLOCK_CORNER_SPEFS := $(CLOCK_CORNERS:%=$(CLOCK_CHECKS_DIR)/final.%.spef)
CLOCK_MODES := func shift
CLOCK_LIBS_slow = $(LIBS_SLOW)
CLOCK_LIBS_typ = $(LIBS_TYP)
CLOCK_LIBS_fast = $(LIBS_FAST)

# targets of the specification
CLOCK_SLEW_LIMIT := 0.5
CLOCK_INSERTION_LIMIT := 3.0
CLOCK_SPREAD_LIMIT := 0.6
CLOCK_TRUNK_LAYERS := Metal4 Metal5

CLOCK_ENV = env CLOCK_DB=$(CLOCK_DB) SDC=$(SDC) CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
    CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SPREAD_LIMIT=$(CLOCK_SPREAD_LIMIT)
CLOCK_LAYERS_ENV = env CLOCK_DB=$(CLOCK_DB) TECH_LEF=$(TECH_LEF) CLOCK_TRUNK_LAYERS="$(CLOCK_TRUNK_LAYERS)"

.PHONY: clock-slew clock-latency clock-layers clock-slew-fault clock-latency-fault clock-layers-fault

# parasitics of the routed wires. The kit's rules hold a single model, and each corner scales its
# capacitance in the file's units.
$(CLOCK_SPEF): $(CLOCK_DEF) scripts/check_clock_extract.tcl flow/cut_resistance.tcl $(TECH_LEF)
	@mkdir -p $(@D)
	env CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$@.part CLOCK_RC_RULES=$(CLOCK_RC_RULES) TECH_LEF=$(TECH_LEF) \
	    CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	    $(OPENROAD) -no_splash -exit scripts/check_clock_extract.tcl > $(CLOCK_CHECKS_DIR)/extract.log 2>&1 \
	    || { tail -n 20 $(CLOCK_CHECKS_DIR)/extract.log; exit 1; }
	mv $@.part $@

$(CLOCK_CHECKS_DIR)/final.%.spef: $(CLOCK_SPEF) scripts/clock_checks.mk
	@[[ -n "$(CLOCK_CAP_SCALE_$*)" ]] || { echo "$@: no capacitance scale for corner $*"; exit 1; }
	@(( $$(grep -c '^\*C_UNIT 1 PF$$' $<) == 1 )) || { echo "$@: $< has no single '*C_UNIT 1 PF' line"; exit 1; }
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(CLOCK_CAP_SCALE_$*) PF/' $< > $@.part
	mv $@.part $@

# $(call clock_session,check,folder,corner,mode,fault)
# one session for a corner and mode, which sets failed unless the check ran to its end and passed
define clock_session
status=0; $(CLOCK_ENV) CLOCK_SPEF=$(CLOCK_CHECKS_DIR)/final.$(3).spef CLOCK_CHECK=$(1) CLOCK_CORNER=$(3) CLOCK_MODE=$(4) CLOCK_LIBS="$(CLOCK_LIBS_$(3))" \
    CLOCK_FAULT=$(5) $(PNR) scripts/check_clocks.tcl > $(2)/$(3).$(4).rpt 2>&1 || status=$$?; \
grep -E '^(fault|PASS|MISS|check_clocks)' $(2)/$(3).$(4).rpt || true; \
if ! grep -q '^check_clocks: ' $(2)/$(3).$(4).rpt; then tail -n 20 $(2)/$(3).$(4).rpt; \
    echo "$@: the session at $(3) in $(4) mode did not finish (exit $$status)"; failed=1; \
elif (( status != 0 )); then failed=1; fi;
endef

# $(call clock_sessions,check)
define clock_sessions
	@mkdir -p $(CLOCK_CHECKS_DIR)/$(1)
	@failed=0; $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),\
	    $(call clock_session,$(1),$(CLOCK_CHECKS_DIR)/$(1),$(corner),$(mode),))) exit $$failed
endef

# $(call clock_fault,check,fault,expected line,what,replacement)
# fails when the check reports the planted fault, and passes otherwise, so that ci can invert it. The session
# must report the replaced cell, and a cell that is already the replacement is no fault.
define clock_fault
	@mkdir -p $(CLOCK_CHECKS_DIR)/fault/$(2)
	@failed=0; $(call clock_session,$(1),$(CLOCK_CHECKS_DIR)/fault/$(2),slow,func,$(2)) \
	    awk '/^fault: .* replaced by $(5)$$/ && $$3 != "($(5))" { found = 1 } END { exit !found }' \
	        $(CLOCK_CHECKS_DIR)/fault/$(2)/slow.func.rpt \
	        || $(call not_planted,the session did not replace a cell by $(5)); \
	    if (( failed != 0 )) && grep -qE '$(3)' $(CLOCK_CHECKS_DIR)/fault/$(2)/slow.func.rpt; then \
	        echo "$@: the check failed on $(4), as it must"; exit 1; fi; \
	    echo "$@: the check did not report $(4)"
endef

# slew at every pin of both clock trees
clock-slew: $(CLOCK_CORNER_SPEFS)
	$(call clock_sessions,slew)

# insertion delay and spread of the arrivals at the register and macro clock pins
clock-latency: $(CLOCK_CORNER_SPEFS)
	$(call clock_sessions,latency)

# the weakest buffer on the longest trunk net
clock-slew-fault: $(CLOCK_CORNER_SPEFS)
	$(call clock_fault,slew,weak_buffer,^MISS slew .* [1-9][0-9]* over,a weak trunk buffer,sg13g2_buf_1)

# a delay cell in place of a buffer inside the tree. Where that buffer feeds every sink, as in release 1.4,
# the delay shows as insertion delay over the limit rather than as spread.
clock-latency-fault: $(CLOCK_CORNER_SPEFS)
	$(call clock_fault,latency,delay_cell,^MISS latency .*(spread|insertion) over,a delay cell in the tree,sg13g2_dlygate4sd3_1)

# layers, widths and spacing of the clock nets, with the report for chip integration
CLOCK_LAYERS_REPORT := $(CLOCK_CHECKS_DIR)/clock_layers.rpt

# The report is written whenever the check finishes, so that the hand-off carries it with any miss listed.
# clock-layers then fails on a miss.
clock-layers: $(CLOCK_LAYERS_REPORT)
	@grep -E '^(PASS|MISS|check_clock_layers)' $(CLOCK_CHECKS_DIR)/clock_layers.log
	@exit $$(cat $(CLOCK_CHECKS_DIR)/clock_layers.status)

$(CLOCK_LAYERS_REPORT): $(CLOCK_DB) scripts/check_clock_layers.tcl $(TECH_LEF)
	@mkdir -p $(CLOCK_CHECKS_DIR)
	@status=0; $(CLOCK_LAYERS_ENV) CLOCK_LAYERS_REPORT=$@ $(PNR) \
	    scripts/check_clock_layers.tcl > $(CLOCK_CHECKS_DIR)/clock_layers.log 2>&1 || status=$$?; \
	    if ! grep -q '^check_clock_layers: ' $(CLOCK_CHECKS_DIR)/clock_layers.log || [[ ! -s $@ ]]; then \
	        tail -n 20 $(CLOCK_CHECKS_DIR)/clock_layers.log; \
	        echo "$@: the check did not finish (exit $$status)"; rm -f $@; exit 1; fi; \
	    echo $$status > $(CLOCK_CHECKS_DIR)/clock_layers.status

# the same check with a 50 um Metal2 wire added to a trunk net in the session
clock-layers-fault: $(CLOCK_DB)
	@mkdir -p $(CLOCK_CHECKS_DIR)/fault/lower_wire
	@status=0; $(CLOCK_LAYERS_ENV) CLOCK_FAULT=lower_wire \
	    CLOCK_LAYERS_REPORT=$(CLOCK_CHECKS_DIR)/fault/lower_wire/clock_layers.rpt $(PNR) scripts/check_clock_layers.tcl \
	    > $(CLOCK_CHECKS_DIR)/fault/lower_wire/clock_layers.log 2>&1 || status=$$?; \
	    grep -E '^(fault|MISS|check_clock_layers)' $(CLOCK_CHECKS_DIR)/fault/lower_wire/clock_layers.log || true; \
	    grep -qE '^fault: .* has a Metal2 wire of 50 um from' $(CLOCK_CHECKS_DIR)/fault/lower_wire/clock_layers.log \
	        || $(call not_planted,the session did not add the Metal2 wire (exit $$status)); \
	    if (( status != 0 )) && grep -qE '^MISS clock_layers .*: 50.00 um on Metal2' \
	        $(CLOCK_CHECKS_DIR)/fault/lower_wire/clock_layers.log; then \
	        echo "$@: the check failed on the Metal2 wire, as it must"; exit 1; fi; \
	    echo "$@: the check did not report the Metal2 wire"
