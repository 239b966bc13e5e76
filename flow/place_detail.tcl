set stage_input 5_scan_stitch.odb
source flow/load.tcl
source flow/report.tcl

buffer_ports -inputs -outputs

# the echo port buffers join the echo registers at the edges, since the gap has no other room near the pins
set block [ord::get_db_block]
foreach {name pattern} {echo_stage1 echo_in_* echo_stage2 echo_out_*} {
  set region [$block findRegion $name]
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      foreach iterm [[$bterm getNet] getITerms] {
        $region addInst [$iterm getInst]
      }
    }
  }
}

# clock gates beside their registers
# Synthesis gives each enable one gate, however far apart its registers are placed: a blender stage stands at
# both overlap stores, 2 mm apart. The registers of a gate are split into groups by place, and every group
# gets its own copy of the gate at its centre, so that only the last few tree levels run behind a gate.
# The groups are formed on legal places, because legalization moved registers that global placement had
# left in the echo gap up to 200 um away.
detailed_placement
set gate_master [[ord::get_db] findMaster $clock_gate_master]
set dbu [$block getDbUnitsPerMicron]
set gates [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} {
    continue
  }
  set inst
}]
set reach [expr {$gate_group_reach * $dbu}]
set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set sinks [lsort -integer -index 1 $sinks]

  # leader grouping, then one pass to the nearest centre
  set centres {}
  foreach sink $sinks {
    lassign $sink iterm x y
    set nearest -1
    set best $reach
    set index 0
    foreach centre $centres {
      lassign $centre sum_x sum_y count
      set distance [expr {abs($x - $sum_x / $count) + abs($y - $sum_y / $count)}]
      if {$distance <= $best} {
        set nearest $index
        set best $distance
      }
      incr index
    }
    if {$nearest < 0} {
      lappend centres [list $x $y 1]
    } else {
      lassign [lindex $centres $nearest] sum_x sum_y count
      lset centres $nearest [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
    }
  }
  set points [lmap centre $centres {
    lassign $centre sum_x sum_y count
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count
  }]
  set kept {}
  set small {}
  foreach point $points {
    if {[lindex $point 2] >= $gate_group_least} {
      lappend kept $point
    } else {
      lappend small $point
    }
  }
  foreach point $small {
    lassign $point x y
    set near 0
    foreach other $kept {
      if {abs($x - [lindex $other 0]) + abs($y - [lindex $other 1]) <= 2 * $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend kept $point
    }
  }
  set groups [lrepeat [llength $kept] {}]
  foreach sink $sinks {
    lassign $sink iterm x y
    set nearest 0
    set best ""
    set index 0
    foreach point $kept {
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$best eq "" || $distance < $best} {
        set nearest $index
        set best $distance
      }
      incr index
    }
    lset groups $nearest [concat [lindex $groups $nearest] [list $sink]]
  }

  # the largest group keeps the gate, the others get copies on the same clock, enable and test enable
  set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
  set index 0
  foreach group $groups {
    if {[llength $group] == 0} {
      continue
    }
    if {$index == 0} {
      set cell $gate
    } else {
      set cell [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
      set net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
      $net setSigType [$gated_net getSigType]
      foreach pin {CLK GATE SCE} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$cell findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]

    # at the register nearest the centre, since a centre can fall on a macro's halo or a blockage, from
    # where legalization moved one gate 140 um away
    set best ""
    foreach sink $group {
      set distance [expr {abs([lindex $sink 1] - $centre_x) + abs([lindex $sink 2] - $centre_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest_sink $sink
      }
    }
    set gate_x [lindex $nearest_sink 1]
    set gate_y [lindex $nearest_sink 2]
    set master [$cell getMaster]
    $cell setLocation [expr {$gate_x - [$master getWidth] / 2}] [expr {$gate_y - [$master getHeight] / 2}]
    $cell setPlacementStatus PLACED
    incr index
  }
}
puts "clock gates: [llength $gates] from synthesis, $copies copies"

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# distance from each legalized clock gate to its farthest register
set farthest 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} {
    continue
  }
  set box [$inst getBBox]
  set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $gate_x) + abs(([$box yMin] + [$box yMax]) / 2 - $gate_y)}]
      set farthest [expr {max($farthest, $distance)}]
    }
  }
}
puts [format "clock gates: registers at most %.1f um from their gate" [expr {double($farthest) / $dbu}]]

estimate_parasitics -placement
stage_report 6_place_detail
macro_hold_report 6_place_detail
write_db $::env(FLOW_DIR)/6_place_detail.odb
write_def $::env(FLOW_DIR)/6_place_detail.def
write_verilog $::env(FLOW_DIR)/6_place_detail.v
