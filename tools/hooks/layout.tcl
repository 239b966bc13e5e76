# the router's own commands, behind the names that the layout stages call

# clock trunk nets held to their layers
proc route_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# hold repair on the extracted wires of the routed design, which reroutes the nets it changes
proc repair_routed_hold {hold_margin slew_margin cap_margin rules drc_report} {
  repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] -route_args [list -output_drc $drc_report]
}

# hold repair that pads only the ends under the margin. Without -hold_missed_only the repair also pads
# ends that meet the margin narrowly, which took 2,368 buffers in one round for 30 ends on this design.
proc repair_hold_missed {hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}

# router markers of the whole design, written to a report
proc router_markers {report} {
  detailed_route -check_only -output_drc $report
  set in [open $report]
  set count [regexp -all -line {^violation type} [read $in]]
  close $in
  return $count
}

# opens and unrouted pins
proc wiring_faults {} {
  return [check_wiring]
}

# global route on the design's tracks alone, to the end even with overflow, so that its congestion report
# is complete. Without -keep_to_tracks an overfull die gets closer tracks on the upper layers as a last
# resort, which hides overflow that detailed routing then meets off the tracks.
proc route_global_on_tracks {report} {
  global_route -keep_to_tracks -allow_congestion -verbose -congestion_report_file $report
}

# a trial of changes that can be taken back with their wiring, parasitics and constraints
proc begin_layout_trial {} {
  begin_trial
}

proc end_layout_trial {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}

# the share of cell area that one per cent of the clock period is worth to the repairs that follow
proc price_area_per_period {share} {
  set_opt_config -area_per_period $share
}
