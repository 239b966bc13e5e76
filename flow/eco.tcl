set ::clock_tree_built 1
set stage_input 9_route.odb
source flow/load.tcl
source flow/report.tcl
source $::env(LAYOUT_HOOKS)
source flow/clock_tree.tcl

set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# repair targets
# the flow's margins by default. A trial can raise them through ECO_SETUP_MARGIN and ECO_HOLD_MARGIN
# (ns) to send endpoints that meet timing through the repair and the incremental route.
set targets [dict create setup $setup_margin hold $hold_margin]
foreach {check name} {setup ECO_SETUP_MARGIN hold ECO_HOLD_MARGIN} {
  if {[info exists ::env($name)]} {
    if {![string is double -strict $::env($name)]} {
      error "eco: $name is not a number: '$::env($name)'"
    }
    dict set targets $check $::env($name)
  }
}
puts [format "eco: targets setup %.3f ns, hold %.3f ns" [dict get $targets setup] [dict get $targets hold]]

proc cell_place {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

# pins of each signal net, with the master and place of their cells
proc net_pins {block} {
  foreach inst [$block getInsts] {
    set place($inst) [list [$inst getName] {*}[cell_place $inst]]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      lappend terms [list {*}$place([$iterm getInst]) [[$iterm getMTerm] getName]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc ends_under {path_delay corner target} {
  with_output_to_variable text {
    report_checks -path_delay $path_delay -corner $corner -slack_max $target -format end \
      -group_path_count 1000000 -endpoint_path_count 1 -digits 4
  }
  return [regexp -all -line {\((MET|VIOLATED)\)$} $text]
}

proc measure {block targets} {
  set result [dict create]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    dict set result "$corner setup wns (ns)" [expr {1e9 * [sta::worst_slack_scene $scene max]}]
    dict set result "$corner setup tns (ns)" [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]
    dict set result "$corner hold wns (ns)" [expr {1e9 * [sta::worst_slack_scene $scene min]}]
  }
  foreach {check path_delay} {setup max hold min} {
    set target [dict get $targets $check]
    foreach corner {slow fast} {
      dict set result [format "%s %s ends under %.3f ns" $corner $check $target] \
        [ends_under $path_delay $corner $target]
    }
  }
  dict set result "max slew violations" [sta::max_slew_violation_count]
  dict set result "max capacitance violations" [sta::max_capacitance_violation_count]
  dict set result "max fanout violations" [sta::max_fanout_violation_count]
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
      incr cells
    }
  }
  dict set result "cells without fill" $cells
  return $result
}

proc worst_slack {min_max} {
  set worst {}
  foreach corner {slow fast} {
    lappend worst [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] $min_max]}]
  }
  return [tcl::mathfunc::min {*}$worst]
}

proc misses {result targets} {
  set found {}
  foreach corner {slow fast} {
    foreach check {setup hold} {
      if {[dict get $result "$corner $check wns (ns)"] < [dict get $targets $check]} {
        lappend found "$corner $check"
      }
    }
  }
  foreach limit {slew capacitance fanout} {
    if {[dict get $result "max $limit violations"] > 0} {
      lappend found "max $limit"
    }
  }
  return $found
}

proc cell_places {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_place $inst]
  }
  return $cells
}

# legalize new and resized cells only
proc legalize_changed {block cells} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [dict get $cells $name] eq [cell_place $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# wires of nets whose pins changed or moved, as {changed nets, removed wires}
proc clear_changed_wires {block pins_before} {
  set changed 0
  set cleared 0
  dict for {name terms} [net_pins $block] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
      continue
    }
    incr changed
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return [list $changed $cleared]
}

# the router on the cleared nets, then antennas of the new wires
proc route_changed {reports} {
  global_route -end_incremental
  detailed_route -output_drc $reports/10_eco.drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/10_eco.antenna.rpt]
  for {set repairs 0} {$antennas > 0 && $repairs < 3} {incr repairs} {
    repair_antennas $::antenna_diode
    detailed_route -output_drc $reports/10_eco.drc.rpt -verbose 1
    set antennas [check_antennas -report_file $reports/10_eco.antenna.rpt]
  }
}

# power figures for the power recovery: slack, cell area and report_power's total at the slow corner
proc power_figures {block} {
  set figures [dict create]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    dict set figures "$corner setup wns (ns)" [expr {1e9 * [sta::worst_slack_scene $scene max]}]
    dict set figures "$corner setup tns (ns)" [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]
    dict set figures "$corner hold wns (ns)" [expr {1e9 * [sta::worst_slack_scene $scene min]}]
  }
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $::env(FILL_CELLS)} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  dict set figures "cell area (um2)" [expr {$area / [$block getDbUnitsPerMicron] ** 2}]
  with_output_to_variable text {
    report_power -corner slow -format json -digits 4
  }
  regexp {"Total": \{[^\}]*"total": ([-+.e0-9]+)} $text -> total
  dict set figures "power at default activity (mW)" [expr {1e3 * $total}]
  return $figures
}

# timing and limits on extracted wires
extract_parasitics -ext_model_file $rules -for_timing
remove_fillers

# long clock runs
# Repeaters go on the clock runs longer than clock_run_reach (repeat_clock_runs), ahead of the macro clock
# step and the repairs, which then see the trees' new latency. The new nets get the trunk rule and layers,
# and the nets whose pins changed are routed again.
set run_nets {}
if {[llength $clock_run_reach] > 0} {
  global_route -start_incremental
  set cells [cell_places $block]
  set pins_before [net_pins $block]
  set run_nets [repeat_clock_runs $block]
  foreach net $run_nets {
    assign_ndr -ndr $trunk_rule -net [$net getName]
  }
  if {[llength $run_nets] > 0} {
    route_on_layers $clock_layers [lmap net $run_nets {sta::db_net_to_sta $net}]
  }
  legalize_changed $block $cells
  lassign [clear_changed_wires $block $pins_before] changed cleared
  route_changed $reports
  extract_parasitics -ext_model_file $rules -for_timing
  puts "eco: clock run repeaters [llength $run_nets], $changed nets routed again"
}

# table macro clocks
# The step runs on the macros of early_clock_masters, the tables and, with two lanes, the banks.
# A table's read takes most of the cycle and goes to capture registers that the tree clocks earlier than
# the macro. On routed wires a table's clock arrived up to 0.4 ns after the tree's earliest register, while
# the tree's own estimate before routing put it within 0.01 ns, so the step works here. The buffer that
# drives a table's clock pin is fed from a net higher up its branch, the lowest one whose arrival brings
# the pin to within table_clock_tolerance of the earliest register arrival, on nets that pass within
# macro_clock_reach of the buffer. A table whose feed would arrive earlier than the latest register less
# table_clock_spread, with table_clock_tolerance to spare, keeps its clock. The nets are routed again, and
# where the result still widens the tree's spread beyond table_clock_spread, the step is taken back with
# its wiring.
lassign [clock_arrivals $block] earliest latest
puts [format "eco: core_clk arrivals %.3f to %.3f ns before the macro clocks" $earliest $latest]
begin_layout_trial
global_route -start_incremental
set cells [cell_places $block]
set pins_before [net_pins $block]
set table_arrivals [dict create]
set early_macros [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $early_clock_masters} {
    continue
  }
  set inst
}]
foreach inst $early_macros {
  set pin [clock_pin $inst]
  set before_arrival [arrival $pin]
  dict set table_arrivals [$inst getName] $before_arrival
  if {$before_arrival - $earliest <= $table_clock_tolerance} {
    continue
  }
  set buffer [[net_driver [$pin getNet]] getInst]
  set input [clock_pin $buffer]
  set below [expr {$before_arrival - [arrival $input]}]
  set net [net_above [$input getNet]]
  while {$net ne "NULL" && [net_driver $net] ne "NULL"} {
    set source [arrival [net_driver $net]]
    if {$source + $below <= $earliest + $table_clock_tolerance && [reach $buffer $net] <= $macro_clock_reach} {
      break
    }
    set net [net_above $net]
  }
  if {$net eq "NULL" || [net_driver $net] eq "NULL"} {
    puts "eco: macro clock of [$inst getName] has no earlier net within reach"
    continue
  }
  if {$source + $below < $latest - $table_clock_spread + $table_clock_tolerance} {
    puts [format "eco: macro clock of %s left at %.3f ns, since %s would bring it to %.3f ns, too early for the spread" \
      [$inst getName] $before_arrival [$net getName] [expr {$source + $below}]]
    continue
  }
  set old [$input getNet]
  $input disconnect
  $input connect $net
  puts [format "eco: macro clock of %s at %.3f ns, fed from %s at %.3f ns, %.1f um from its buffer" \
    [$inst getName] $before_arrival [$net getName] $source [reach $buffer $net]]
  if {[llength [$old getITerms]] == 1} {
    odb::dbInst_destroy [[net_driver $old] getInst]
    odb::dbNet_destroy $old
  }
}
legalize_changed $block $cells
lassign [clear_changed_wires $block $pins_before] changed cleared
route_changed $reports
extract_parasitics -ext_model_file $rules -for_timing
lassign [clock_arrivals $block] new_earliest new_latest
dict for {name value} $table_arrivals {
  puts [format "eco: macro clock of %s from %.3f to %.3f ns" $name $value [arrival [clock_pin [$block findInst $name]]]]
}
puts [format "eco: core_clk arrivals %.3f to %.3f ns after the macro clocks, %d nets routed again" \
  $new_earliest $new_latest $changed]
if {$new_latest - $new_earliest > $table_clock_spread} {
  puts [format "eco: macro clocks taken back, spread %.3f ns over %.3f ns" [expr {$new_latest - $new_earliest}] \
    $table_clock_spread]
  end_layout_trial 0
} else {
  end_layout_trial 1
}

price_area_per_period $eco_area_per_period
set before [measure $block $targets]
set power_before [power_figures $block]

# power recovery
# cells on paths with setup slack to spare are made smaller, down to power_setup_margin above the worst
# slack at the slow corner, and the touched nets are routed again. Where the routed and extracted result
# has a worse slack at the slow corner than before and below the setup target, which covers the difference
# to sign-off, the step is taken back with its wiring. The repair
# rounds then repair hold at both corners where the smaller cells broke it. report_power has no activity
# of the workload here, only its default ones, so its totals only indicate the change.
set power_margin [expr {[dict get $power_before "slow setup wns (ns)"] + $power_setup_margin}]
puts [format "eco: power recovery on %d %% of the paths with slack over %.3f ns" $power_recovery_paths \
  $power_margin]
begin_layout_trial
global_route -start_incremental
set cells [cell_places $block]
set pins_before [net_pins $block]
repair_timing -recover_power $power_recovery_paths -setup_margin $power_margin
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
legalize_changed $block $cells
lassign [clear_changed_wires $block $pins_before] changed cleared
puts "eco: power recovery resized $resized cells, changed $changed nets, removed $cleared wires"
route_changed $reports
extract_parasitics -ext_model_file $rules -for_timing
set power_tried [power_figures $block]
foreach row [dict keys $power_tried] {
  puts [format "eco: power recovery tried %-32s %12.3f %12.3f" $row [dict get $power_before $row] \
    [dict get $power_tried $row]]
}
set power_wns [dict get $power_tried "slow setup wns (ns)"]
if {$power_wns < [dict get $power_before "slow setup wns (ns)"] && $power_wns < [dict get $targets setup]} {
  puts [format "eco: power recovery taken back, slow setup wns %.3f ns against %.3f ns before and a target of %.3f ns" \
    $power_wns [dict get $power_before "slow setup wns (ns)"] [dict get $targets setup]]
  end_layout_trial 0
  set resized 0
} else {
  end_layout_trial 1
}

set left [misses [measure $block $targets] $targets]
if {[llength $left] == 0} {
  puts "eco: nothing to repair"
} else {
  puts "eco: repairing [join $left {, }]"
}

# repair rounds
# estimates for the changed nets are off once they are routed, so what is left after extraction gets a
# further round. In one trial a buffer that hold repair turned into a delay cell drove 0.1 pF of wire into
# a memory address pin, with 0.94 ns of slew against 0.6.
set rounds 0
while {[llength $left] > 0 && $rounds < 3} {
  incr rounds
  global_route -start_incremental
  set cells [cell_places $block]
  set pins_before [net_pins $block]

  # repairs, each only where the timer still shows a miss
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
      + [sta::max_fanout_violation_count] > 0} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  }
  if {[worst_slack max] < [dict get $targets setup]} {
    repair_timing -setup -setup_margin [dict get $targets setup]
  }
  if {[worst_slack min] < [dict get $targets hold]} {
    repair_hold_missed [dict get $targets hold]
  }

  legalize_changed $block $cells
  lassign [clear_changed_wires $block $pins_before] changed cleared
  puts "eco: round $rounds changed $changed nets, removed $cleared wires"

  # a repair that is taken back still leaves its nets without wires, so the router runs in every round
  route_changed $reports

  if {$changed == 0} {
    break
  }
  extract_parasitics -ext_model_file $rules -for_timing
  set left [misses [measure $block $targets] $targets]
  puts "eco: round $rounds left [expr {[llength $left] > 0 ? [join $left {, }] : {nothing to repair}}]"
}

filler_placement $::env(FILL_CELLS)
global_connect

# clock trunk pieces narrower than the trunk rule
# Where a trunk steps between Metal5 tracks beside the rail via stack under a TopMetal1 strap, the router
# narrows the step to the default width to keep its spacing to the stack, which breaks the trunk rule. Each
# such piece is closed to routing on its layer, one rule width round it, and its net is routed again. The
# closures stay for the later rounds, as the step tends to move to the next strap, and go before writing.
proc wire_boxes {net} {
  set boxes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      set kind [expr {[$iterator isPatch] ? "patch" : "segment"}]
      lappend boxes [list [[$shape getTechLayer] getName] $kind [$shape xMin] [$shape yMin] [$shape xMax] \
        [$shape yMax]]
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    lassign [$shape getViaXY] x y
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend boxes [list [$layer getName] via [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  return $boxes
}

proc covered {box cover} {
  set left [list $box]
  foreach piece $cover {
    lassign $piece cx0 cy0 cx1 cy1
    set next {}
    foreach rest $left {
      lassign $rest x0 y0 x1 y1
      if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
        lappend next $rest
        continue
      }
      if {$y0 < $cy0} {
        lappend next [list $x0 $y0 $x1 $cy0]
      }
      if {$cy1 < $y1} {
        lappend next [list $x0 $cy1 $x1 $y1]
      }
      set ym0 [expr {max($y0, $cy0)}]
      set ym1 [expr {min($y1, $cy1)}]
      if {$x0 < $cx0} {
        lappend next [list $x0 $ym0 $cx0 $ym1]
      }
      if {$cx1 < $x1} {
        lappend next [list $cx1 $ym0 $x1 $ym1]
      }
    }
    set left $next
  }
  return [expr {[llength $left] == 0}]
}

# narrow pieces outside the net's wide wire and vias and farther than the reach from its pins, as
# {net layer x0 y0 x1 y1}
proc narrow_trunk_pieces {block reach} {
  set found {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set widths [dict create]
    foreach layer_rule [$rule getLayerRules] {
      dict set widths [[$layer_rule getLayer] getName] [$layer_rule getWidth]
    }
    set pins [lmap term [concat [$net getITerms] [$net getBTerms]] {$term getBBox}]
    set boxes [wire_boxes $net]
    foreach box $boxes {
      lassign $box layer kind x0 y0 x1 y1
      if {$kind ne "segment" || ![dict exists $widths $layer]} {
        continue
      }
      set width [dict get $widths $layer]
      if {min($x1 - $x0, $y1 - $y0) >= $width} {
        continue
      }
      set cover [lmap other $boxes {
        lassign $other other_layer other_kind ox0 oy0 ox1 oy1
        if {$other_layer ne $layer || ($other_kind ne "via" && min($ox1 - $ox0, $oy1 - $oy0) < $width)} continue
        list $ox0 $oy0 $ox1 $oy1
      }]
      if {[covered [list $x0 $y0 $x1 $y1] $cover]} {
        continue
      }
      set near 0
      if {max($x1 - $x0, $y1 - $y0) - min($x1 - $x0, $y1 - $y0) <= $reach} {
        foreach pin $pins {
          if {$x0 >= [$pin xMin] - $reach && $x1 <= [$pin xMax] + $reach && $y0 >= [$pin yMin] - $reach \
              && $y1 <= [$pin yMax] + $reach} {
            set near 1
            break
          }
        }
      }
      if {!$near} {
        lappend found [list $net $layer [expr {$x0 - $width}] [expr {$y0 - $width}] [expr {$x1 + $width}] \
          [expr {$y1 + $width}]]
      }
    }
  }
  return $found
}

# the longest pin on a trunk net, and one Metal4 pitch for a via that lands past its end
set reach 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getMTerm] getBBox]
    set reach [expr {max($reach, [$box dx], [$box dy])}]
  }
}
set reach [expr {$reach + [[[ord::get_db_tech] findLayer Metal4] getPitch]}]

set closures {}
set trunk_rounds 0
set pieces [narrow_trunk_pieces $block $reach]
while {[llength $pieces] > 0 && $trunk_rounds < 6} {
  incr trunk_rounds
  set nets [lsort -unique [lmap piece $pieces {lindex $piece 0}]]
  foreach piece $pieces {
    lassign $piece net layer x0 y0 x1 y1
    lappend closures [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1]
    puts [format "eco: trunk %s narrow on %s at (%.2f, %.2f)" [$net getName] $layer \
      [expr {($x0 + $x1) / 2.0 / [$block getDbUnitsPerMicron]}] [expr {($y0 + $y1) / 2.0 / [$block getDbUnitsPerMicron]}]]
  }
  global_route -start_incremental
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/10_eco.drc.rpt -verbose 0
  set pieces [narrow_trunk_pieces $block $reach]
}
foreach closure $closures {
  odb::dbObstruction_destroy $closure
}
puts "eco: trunk rounds $trunk_rounds, narrow trunk pieces left [llength $pieces]"

# checks of the final database
set antennas [check_antennas -report_file $reports/10_eco.antenna.rpt]
puts "antenna violations: $antennas"
check_placement
set markers [router_markers $reports/final.drc.rpt]
puts "router violations after fill: $markers"
set faults [wiring_faults]
puts "wiring faults: $faults"

# supplies
set supply_faults 0
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    incr supply_faults
  }
}
puts "supply faults: $supply_faults"

# endpoints without a check
# the reset synchronizers' first stages are bounded by set_max_delay alone, which check_setup counts as
# unconstrained, so an endpoint counts only where no timing path reaches it either
with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints
}
set unconstrained 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} {
    continue
  }
  if {[llength [find_timing_paths -to [get_pins $name]]] == 0} {
    puts "eco: unconstrained endpoint $name"
    incr unconstrained
  }
}
puts "unconstrained endpoints: $unconstrained"

# before and after
extract_parasitics -ext_model_file $rules -for_timing
set columns [list before $before after [measure $block $targets]]
set power_after [power_figures $block]
foreach {row value} $power_before {
  puts [format "eco: power recovery %-32s %12.3f %12.3f" $row $value [dict get $power_after $row]]
}
set out [open $reports/10_eco.rpt w]
if {$rounds == 0} {
  puts $out "nothing to repair"
} else {
  puts $out "repair rounds: $rounds"
}
puts $out "clock run repeaters: [llength $run_nets]"
puts $out "clock trunk reroutes: $trunk_rounds, narrow pieces left [llength $pieces]"
set line [format "%-36s" ""]
foreach {label values} $columns {
  append line [format "%12s" $label]
}
puts $out $line
foreach row [dict keys $before] {
  set line [format "%-36s" $row]
  foreach {label values} $columns {
    set value [dict get $values $row]
    append line [format [expr {[string is integer $value] ? "%12d" : "%12.3f"}] $value]
  }
  puts $out $line
}
puts $out [format "%-36s%12d" "antenna violations" $antennas]
puts $out [format "%-36s%12d" "router violations after fill" $markers]
puts $out [format "%-36s%12d" "wiring faults" $faults]
puts $out [format "%-36s%12d" "supply faults" $supply_faults]
puts $out [format "%-36s%12d" "unconstrained endpoints" $unconstrained]
puts $out [format "power recovery: %d cells resized, setup margin %.3f ns; figures before it and at the end" \
  $resized $power_margin]
dict for {row value} $power_before {
  puts $out [format "%-36s%12.3f%12.3f" $row $value [dict get $power_after $row]]
}
close $out

stage_report final
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final.rpt
macro_hold_report final
set clock_over [clock_report final $rules]
if {$clock_over > 0} {
  error "eco: $clock_over clock pins over the clock slew bound, see reports/final.clock.rpt"
}

write_db $::env(FLOW_DIR)/10_eco.odb
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FLOW_DIR)/final.v
