set ::clock_tree_built 1
set stage_input 8_grt.odb
source flow/load.tcl
source flow/report.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $route_threads

detailed_route -output_drc $::env(FLOW_DIR)/reports/9_route.drc.rpt -verbose 1

# hold on extracted wires
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
repair_routed_hold $hold_margin $slew_margin $cap_margin $rules $::env(FLOW_DIR)/reports/9_route.drc.rpt

# diodes on macro outputs
# a diode that the first route put beside a far load stays on the net once repair has buffered it at the
# macro pin, and its detour then breaks the pin's 64 fF limit. The macro's own drain protects such a net,
# so these diodes are taken out and their nets routed again.
set block [ord::get_db_block]
set stray {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $antenna_diode} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] isBlock]} {
        lappend stray $inst $net
      }
    }
  }
}
if {[llength $stray] > 0} {
  global_route -start_incremental
  foreach {inst net} $stray {
    odb::dbInst_destroy $inst
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(FLOW_DIR)/reports/9_route.drc.rpt -verbose 1
}
puts "diodes taken off macro outputs: [expr {[llength $stray] / 2}]"

# antennas left by the router
set antennas [check_antennas -report_file $::env(FLOW_DIR)/reports/9_route.antenna.rpt]
if {$antennas > 0} {
  repair_antennas $antenna_diode
  detailed_route -output_drc $::env(FLOW_DIR)/reports/9_route.drc.rpt -verbose 1
  set antennas [check_antennas -report_file $::env(FLOW_DIR)/reports/9_route.antenna.rpt]
}
puts "antenna violations: $antennas"

# fill, plain cells only because the decap cells break Metal1 spacing
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set markers [router_markers $::env(FLOW_DIR)/reports/9_route.fill.drc.rpt]
puts "router violations after fill: $markers"
puts "wiring faults: [wiring_faults]"

extract_parasitics -ext_model_file $rules -for_timing
stage_report 9_route
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(FLOW_DIR)/reports/9_route.rpt
macro_hold_report 9_route
clock_report 9_route $rules
write_db $::env(FLOW_DIR)/9_route.odb
