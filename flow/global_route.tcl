set ::clock_tree_built 1
set stage_input 7_cts.odb
source flow/load.tcl
source flow/report.tcl
source $::env(LAYOUT_HOOKS)

foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
# the router writes the congestion report only where it finds overflow
set congestion $::env(FLOW_DIR)/reports/8_grt.congestion.rpt
file delete $congestion
with_output_to_variable routing {route_global_on_tracks $congestion}
puts $routing

# overflow stops the flow ahead of detailed routing, after the congestion report is written
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $routing -> overflow]} {
  error "global route: no congestion table in the router's output"
}
if {$overflow > 0} {
  error "global route: overflow of $overflow tracks, see $congestion"
}

# timing is repaired after detailed routing, on extracted wires, because a repair here and the second
# route that it needs brought overflow back at the die's west edge
estimate_parasitics -global_routing
stage_report 8_grt
macro_hold_report 8_grt
clock_report 8_grt
write_db $::env(FLOW_DIR)/8_grt.odb
