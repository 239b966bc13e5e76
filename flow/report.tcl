source flow/cut_resistance.tcl

proc stage_report {stage} {
  set path $::env(FLOW_DIR)/reports/$stage.rpt
  file mkdir [file dirname $path]
  set out [open $path w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $out [format "%-4s setup wns %8.3f ns  tns %10.3f ns  hold wns %8.3f ns" $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
  }
  close $out
  report_design_area >> $path
  report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 3 >> $path
  report_checks -path_delay max -corner slow -format end -group_path_count 20 >> $path
}

# hold at macro inputs
proc macro_hold_report {stage} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"]
  foreach corner {slow fast} {
    set path $::env(FLOW_DIR)/reports/$stage.macro_hold_$corner.rpt
    report_checks -path_delay min -corner $corner -to $pins -format end -group_path_count [llength $pins] \
      -endpoint_path_count 1 -digits 3 > $path
    set count 0
    set failing 0
    set worst ""
    set in [open $path]
    foreach line [split [read $in] \n] {
      if {[regexp {\s(-?\d+\.\d+) \((MET|VIOLATED)\)$} $line -> slack]} {
        incr count
        if {$slack < 0} {
          incr failing
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    close $in
    puts [format "macro hold %s: %d timed inputs, %d failing, worst %s ns" $corner $count $failing $worst]
  }
}

# latency, skew and the slew at every pin on a clock net, against the clock limit less slew_margin. On
# extracted wires (rules given) the slews are read on a second extraction with the kit's resistance for each
# via cut: the platform's RC settings, which the flow's timing keeps, leave the vias almost without
# resistance, and the flow then read 0.27 ns at the far echo branches of the release 1.4 layout where
# sign-off read 0.52 ns. Returns the number of pins over the bound.
proc clock_report {stage {rules ""}} {
  set path $::env(FLOW_DIR)/reports/$stage.clock.rpt
  set out [open $path w]
  set limit $::clock_slew_limit
  set bound [expr {$limit * (1.0 - $::slew_margin / 100.0)}]
  set tech [ord::get_db_tech]
  if {$rules ne ""} {
    set kept {}
    dict for {name ohms} [kit_cut_resistance] {
      set layer [$tech findLayer $name]
      lappend kept $layer [$layer getResistance]
      $layer setResistance $ohms
    }
    extract_parasitics -ext_model_file $rules -for_timing
    puts $out "slews on wires extracted with the technology LEF's resistance for each via cut"
  }
  set total_over 0
  foreach clock [lmap item [all_clocks] {get_name $item}] {
    set worst 0.0
    set worst_pin ""
    set count 0
    set over 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set pin [sta::db_to_sta_pin $iterm]
        if {$clock ni [lmap item [get_property $pin clocks] {get_name $item}]} {
          continue
        }
        set slew [get_property $pin slew_max]
        incr count
        if {$slew > $bound} {
          incr over
        }
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
    }
    set line [format "%-8s clock slew worst %.3f ns at %s, %d pins, %d over %.2f ns (%.1f ns less %g %%)" \
      $clock $worst $worst_pin $count $over $bound $limit $::slew_margin]
    puts $out $line
    puts $line
    incr total_over $over
  }
  close $out
  foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 3 >> $path
    report_clock_skew -corner $corner -digits 3 >> $path
  }
  if {$rules ne ""} {
    foreach {layer ohms} $kept {
      $layer setResistance $ohms
    }
    extract_parasitics -ext_model_file $rules -for_timing
  }
  return $total_over
}
