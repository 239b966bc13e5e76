source $::env(FLOW_SETTINGS)

# wider hold margin at the macro inputs, in the flow alone
proc widen_hold_margins {} {
  set clock_pins [get_pins -of_objects [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *CLK"]
  if {[llength $clock_pins] > 0} {
    set_clock_uncertainty -hold $::macro_hold_uncertainty $clock_pins
  }
}

define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_DIR)/$stage_input
read_sdc $::env(SDC)
widen_hold_margins
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
