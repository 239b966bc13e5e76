set ::clock_tree_built 1
set stage_input start.odb
source flow/load.tcl
source flow/report.tcl
source $::env(LAYOUT_HOOKS)

set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# edits from the comparison of the routed netlist with the resynthesized one
source $::env(ECO_PLAN)

# the changed register and its next-state logic
set register [$block findInst $eco_register]
if {$register eq "NULL"} {
  error "function_eco: no register $eco_register"
}
set cone [lmap cell [get_fanin -to [get_pins "$eco_register/D"] -only_cells] {get_full_name $cell}]
puts "function_eco: $eco_register, [llength $cone] cells in its fan-in"

# tie cells by value
set tie_masters {0 {sg13g2_tielo L_LO} 1 {sg13g2_tiehi L_HI}}
set ties {0 {} 1 {}}
foreach inst [$block getInsts] {
  foreach value {0 1} {
    if {[[$inst getMaster] getName] eq [lindex [dict get $tie_masters $value] 0]} {
      dict lappend ties $value $inst
    }
  }
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Each edit ties one input pin of the register's logic to a constant. The one whose nearest tie cell of
# that value lies closest is taken, so the change is metal only: one pin moves from its net to the tie
# cell's net, and no cell is added, removed or moved.
set best {}
foreach edit $eco_edits {
  lassign $edit gate pin value master net
  set inst [$block findInst $gate]
  if {$inst eq "NULL" || $gate ni $cone} {
    error "function_eco: $gate is not in the fan-in of $eco_register"
  }
  set iterm [$inst findITerm $pin]
  if {[[$inst getMaster] getName] ne $master || [[$iterm getNet] getName] ne $net} {
    error "function_eco: $gate/$pin is not a $master pin on $net, so the plan is from another database"
  }
  foreach tie [dict get $ties $value] {
    set length [distance $inst $tie]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $inst $iterm $tie $value]
    }
  }
}
if {$best eq ""} {
  error "function_eco: no tie cell for any edit"
}
lassign $best length inst iterm tie value
set tie_pin [$tie findITerm [lindex [dict get $tie_masters $value] 1]]
set old_net [$iterm getNet]
set tie_net [$tie_pin getNet]
set microns [$block getDbUnitsPerMicron]
puts [format "function_eco: %s/%s from %s to %s of %s, %.1f um away" [$inst getName] [[$iterm getMTerm] getName] \
  [$old_net getName] [$tie_net getName] [$tie getName] [expr {double($length) / $microns}]]

# timing of the paths through the edited gate, before
extract_parasitics -ext_model_file $rules -for_timing
proc gate_slack {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [sta::db_to_sta_pin $iterm]
    }
  }
  set result {}
  foreach corner {slow fast} {
    foreach {check min_max} {setup max hold min} {
      set paths [find_timing_paths -through $pin -path_delay $min_max -corner $corner]
      dict set result "$corner $check" [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    }
  }
  return $result
}
set slack_before [gate_slack $inst]
set fill_before [llength [lsearch -all -inline [lmap cell [$block getInsts] {[$cell getMaster] getName}] sg13g2_fill_*]]

# the pin moves to the tie net; both nets lose their wires and are routed again
global_route -start_incremental
$iterm disconnect
$iterm connect $tie_net
foreach net [list $old_net $tie_net] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/11_function_eco.drc.rpt -verbose 1

# Antenna repair would add diodes, and timing repair cells, which a metal-only change must not. A miss of
# either stops the stage instead.
set antennas [check_antennas -report_file $reports/11_function_eco.antenna.rpt]
puts "antenna violations: $antennas"
extract_parasitics -ext_model_file $rules -for_timing
set slack_after [gate_slack $inst]
set misses 0
dict for {check slack} $slack_after {
  set margin [expr {[string match "* setup" $check] ? $setup_margin : 0.0}]
  puts [format "function_eco: %s through %s: before %s ns, after %s ns" $check [$inst getName] \
    [dict get $slack_before $check] $slack]
  if {$slack ne "none" && $slack < $margin} {
    puts "function_eco: $check slack through [$inst getName] is under $margin ns"
    incr misses
  }
}
puts "touched path misses: $misses"
set fill_after [llength [lsearch -all -inline [lmap cell [$block getInsts] {[$cell getMaster] getName}] sg13g2_fill_*]]
puts "fill cells: $fill_before before, $fill_after after"

# checks of the final database
check_placement
set markers [router_markers $reports/final.drc.rpt]
puts "router violations after fill: $markers"
set faults [wiring_faults]
puts "wiring faults: $faults"
set supply_faults 0
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    incr supply_faults
  }
}
puts "supply faults: $supply_faults"

# endpoints without a check, counted as in the routed flow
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
    puts "function_eco: unconstrained endpoint $name"
    incr unconstrained
  }
}
puts "unconstrained endpoints: $unconstrained"

set out [open $reports/11_function_eco.rpt w]
puts $out "register: $eco_register"
puts $out "edit: [$inst getName]/[[$iterm getMTerm] getName] from [$old_net getName] to [$tie_net getName] of [$tie getName]"
puts $out [format "tie cell distance: %.1f um" [expr {double($length) / $microns}]]
dict for {check slack} $slack_after {
  puts $out [format "%-12s before %10s after %10s" $check [dict get $slack_before $check] $slack]
}
puts $out "antenna violations: $antennas"
puts $out "router violations after fill: $markers"
puts $out "wiring faults: $faults"
puts $out "supply faults: $supply_faults"
puts $out "unconstrained endpoints: $unconstrained"
puts $out "touched path misses: $misses"
puts $out "fill cells: $fill_before before, $fill_after after"
close $out

stage_report final
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final.rpt
macro_hold_report final
clock_report final

if {$antennas > 0 || $misses > 0 || $fill_after != $fill_before} {
  error "function_eco: the change is not clean, see $reports/11_function_eco.rpt"
}

write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FLOW_DIR)/final.v
