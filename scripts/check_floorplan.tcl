set stage_input $::env(CHECK_STAGE)
source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc verdict {passed item detail} {
  global misses
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    puts "MISS $item: $detail"
    incr misses
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc area_of {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc overlap {a0 a1 b0 b1} {
  return [expr {max(0.0, min($a1, $b1) - max($a0, $b0))}]
}

# core outline
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set core_area [expr {$core_width * $core_height}]
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - $core_aspect) <= 0.01 * $core_aspect}] aspect \
  [format "core %.2f x %.2f um, %.3f:1 east-west, target %.1f:1" $core_width $core_height $aspect $core_aspect]

# starting utilization from the synthesized netlist
set synth_area 0.0
set macro_area 0.0
set in [open $::env(SYNTH_NETLIST)]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\($} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || $master eq ""} {
      continue
    }
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area_of $master]}]
    } else {
      set synth_area [expr {$synth_area + [area_of $master]}]
    }
  }
}
close $in
set starting [expr {100.0 * ($synth_area + $macro_area) / $core_area}]
verdict [expr {abs($starting - $core_utilization) <= 0.5}] starting_utilization \
  [format "(%.0f um2 cells + %.0f um2 macros) / %.0f um2 core = %.2f%%, target %.1f%%" \
    $synth_area $macro_area $core_area $starting $core_utilization]

# macros by role
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc generate_index {inst} {
  if {[regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
    return $index
  }
  return -1
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set core_centre [expr {($core_x0 + $core_x1) / 2.0}]
set west_x1 $core_x0
set east_x0 $core_x1
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  if {($x0 + $x1) / 2.0 < $core_centre} {
    set west_x1 [expr {max($west_x1, $x1 + $macro_halo)}]
  } else {
    set east_x0 [expr {min($east_x0, $x0 - $macro_halo)}]
  }
}

# pin edge of a macro
proc pin_edge {inst} {
  lassign [box_of $inst] x0 y0 x1 y1
  set pin_x0 $x1
  set pin_y0 $y1
  set pin_x1 $x0
  set pin_y1 $y0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set pin_x0 [expr {min($pin_x0, [um [$box xMin]])}]
    set pin_y0 [expr {min($pin_y0, [um [$box yMin]])}]
    set pin_x1 [expr {max($pin_x1, [um [$box xMax]])}]
    set pin_y1 [expr {max($pin_y1, [um [$box yMax]])}]
  }
  set reach [expr {min($x1 - $x0, $y1 - $y0) / 4.0}]
  if {$pin_y1 - $y0 < $reach} {
    return south
  } elseif {$y1 - $pin_y0 < $reach} {
    return north
  } elseif {$pin_x1 - $x0 < $reach} {
    return west
  } elseif {$x1 - $pin_x0 < $reach} {
    return east
  }
  return none
}

proc facing_box {inst depth} {
  lassign [box_of $inst] x0 y0 x1 y1
  switch [pin_edge $inst] {
    south {return [list $x0 [expr {$y0 - $depth}] $x1 $y0]}
    north {return [list $x0 $y1 $x1 [expr {$y1 + $depth}]]}
    west {return [list [expr {$x0 - $depth}] $y0 $x0 $y1]}
    east {return [list $x1 $y0 [expr {$x1 + $depth}] $y1]}
  }
  return {}
}

proc boxes_meet {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {[overlap $ax0 $ax1 $bx0 $bx1] > 0 && [overlap $ay0 $ay1 $by0 $by1] > 0}]
}

set least_channel [lindex $table_channel 0]
foreach inst $macros {
  set name [$inst getName]
  set edge [pin_edge $inst]
  set front [facing_box $inst $least_channel]
  set free [expr {[llength $front] == 4}]
  if {$free} {
    lassign $front x0 y0 x1 y1
    set free [expr {$x0 >= $core_x0 - 1e-6 && $y0 >= $core_y0 - 1e-6 && $x1 <= $core_x1 + 1e-6 && $y1 <= $core_y1 + 1e-6}]
    foreach other $macros {
      if {$other ne $inst && [boxes_meet $front [box_of $other]]} {
        set free 0
      }
    }
  }
  verdict $free orientation \
    [format "%s %s, pins %s facing %.0f um of free channel" $name [$inst getOrient] $edge $least_channel]
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macro_fixed "$name [$inst getPlacementStatus]"
}

proc macros_of {master_name} {
  global macros
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc column_of {inst} {
  global west_x1 east_x0
  lassign [box_of $inst] x0 y0 x1 y1
  if {$x1 <= $west_x1} {
    return west
  } elseif {$x0 >= $east_x0} {
    return east
  }
  return centre
}

# the low half of the banks and tables by index stands in the west column
set bank_count [llength [macros_of $bank_master]]
set table_count [llength [macros_of $table_master]]
foreach inst [macros_of $bank_master] {
  set expected [expr {[generate_index $inst] < $bank_count / 2 ? "west" : "east"}]
  verdict [expr {[column_of $inst] eq $expected}] column "[$inst getName] in the $expected column"
}
foreach inst [macros_of $table_master] {
  set expected [expr {[generate_index $inst] < $table_count / 2 ? "west" : "east"}]
  verdict [expr {[column_of $inst] eq $expected}] column "[$inst getName] in the $expected column"
}
foreach inst [concat [macros_of $overlap_master] [macros_of $seam_master]] {
  lassign [box_of $inst] x0 y0 x1 y1
  set below_banks 1
  foreach bank [macros_of $bank_master] {
    if {[column_of $bank] eq [column_of $inst] && [lindex [box_of $bank] 1] < $y1} {
      set below_banks 0
    }
  }
  verdict [expr {[column_of $inst] ne "centre" && $below_banks}] column \
    "[$inst getName] at the south end of the [column_of $inst] column"
}

# bank pairs and echo gap
foreach inst [macros_of $bank_master] {
  set banks_by_index([generate_index $inst]) $inst
}
set pairs {}
for {set upper 0} {$upper < $bank_count} {incr upper 2} {
  lappend pairs $upper [expr {$upper + 1}]
}
foreach {upper lower} $pairs {
  if {![info exists banks_by_index($upper)] || ![info exists banks_by_index($lower)]} {
    verdict 0 bank_pair "banks $upper and $lower not found"
    continue
  }
  set top $banks_by_index($upper)
  set bottom $banks_by_index($lower)
  set gap [expr {[lindex [box_of $top] 1] - [lindex [box_of $bottom] 3]}]
  verdict [expr {[pin_edge $top] eq "south" && [pin_edge $bottom] eq "north" && $gap >= $bank_channel_least - 1e-6}] \
    bank_pair [format "banks %d and %d face to face across %.2f um" $upper $lower $gap]
}
# With two pairs a column the echo gap lies between them, and with one pair between the pair and the
# next macro above it. Macros stand on whole rows and their heights are not, so a gap can come out up to
# a row short.
if {$bank_count == 8} {
  foreach {upper lower} {1 2 5 6} {
    if {[info exists banks_by_index($upper)] && [info exists banks_by_index($lower)]} {
      set gap [expr {[lindex [box_of $banks_by_index($upper)] 1] - [lindex [box_of $banks_by_index($lower)] 3]}]
      verdict [expr {$gap >= [lindex $echo_gap 0] - 3.78}] echo_gap \
        [format "banks %d and %d %.2f um apart" $upper $lower $gap]
    }
  }
} else {
  foreach upper [lsort -integer [lmap {upper lower} $pairs {set upper}]] {
    if {![info exists banks_by_index($upper)]} {
      continue
    }
    set bank $banks_by_index($upper)
    lassign [box_of $bank] bx0 by0 bx1 by1
    set gap 1e9
    foreach other $macros {
      lassign [box_of $other] x0 y0 x1 y1
      if {$other ne $bank && [column_of $other] eq [column_of $bank] && $y0 >= $by1} {
        set gap [expr {min($gap, $y0 - $by1)}]
      }
    }
    verdict [expr {$gap >= [lindex $echo_gap 0] - 3.78}] echo_gap \
      [format "bank %d and the macro above it %.2f um apart" $upper $gap]
  }
}

# keep-outs
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set cell [box_of $inst]
  foreach macro $macros {
    lassign [box_of $macro] x0 y0 x1 y1
    set halo [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
    if {[boxes_meet $cell $halo]} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
verdict [expr {$intruders == 0}] keep_out [format "%d cells within %.0f um of a macro" $intruders $macro_halo]
set closest 1e9
foreach a $macros {
  foreach b $macros {
    if {$a eq $b} {
      continue
    }
    lassign [box_of $a] ax0 ay0 ax1 ay1
    lassign [box_of $b] bx0 by0 bx1 by1
    set dx [expr {max(0.0, max($bx0 - $ax1, $ax0 - $bx1))}]
    set dy [expr {max(0.0, max($by0 - $ay1, $ay0 - $by1))}]
    set closest [expr {min($closest, max($dx, $dy))}]
  }
}
verdict [expr {$closest >= [lindex $back_gap 0] - 1e-6}] macro_spacing \
  [format "closest macros %.2f um apart, least %.2f um" $closest [lindex $back_gap 0]]

# utilization by region
set regions [list west $core_x0 $west_x1 centre $west_x1 $east_x0 east $east_x0 $core_x1]
foreach {region x0 x1} $regions {
  set rows_area($region) 0.0
  set cells_area($region) 0.0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach {region x0 x1} $regions {
    set width [overlap [um [$box xMin]] [um [$box xMax]] $x0 $x1]
    set rows_area($region) [expr {$rows_area($region) + $width * [um [$box dy]]}]
  }
}
set placed_cells 0.0
set placed_macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set placed_macros [expr {$placed_macros + [area_of $master]}]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set placed_cells [expr {$placed_cells + [area_of $master]}]
  lassign [box_of $inst] x0 y0 x1 y1
  set centre [expr {($x0 + $x1) / 2.0}]
  foreach {region left right} $regions {
    if {$centre >= $left && $centre < $right} {
      set cells_area($region) [expr {$cells_area($region) + [area_of $master]}]
    }
  }
}
verdict 1 placed_utilization [format "(%.0f um2 cells + %.0f um2 macros) / %.0f um2 core = %.2f%%" \
  $placed_cells $placed_macros $core_area [expr {100.0 * ($placed_cells + $placed_macros) / $core_area}]]
puts [format "  %-8s %12s %12s %8s" region rows_um2 cells_um2 percent]
foreach {region x0 x1} $regions {
  set share [expr {100.0 * $cells_area($region) / max($rows_area($region), 1.0)}]
  puts [format "  %-8s %12.0f %12.0f %8.2f" $region $rows_area($region) $cells_area($region) $share]
  verdict [expr {$share <= $region_utilization_limit}] region_utilization \
    [format "%s %.2f%% of its rows, limit %.1f%%" $region $share $region_utilization_limit]
}

# pin sides and order
set die [$block getDieArea]
proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

proc pin_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

set wrong_side {}
set signal_bterms 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_bterms
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    lappend wrong_side "$name:unplaced"
    continue
  }
  set expected ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set actual [pin_side $bterm]
  if {$actual ne $expected} {
    lappend wrong_side "$name:$actual"
  }
}
verdict [expr {[llength $wrong_side] == 0}] pin_sides \
  "[expr {$signal_bterms - [llength $wrong_side]}] of $signal_bterms ports on their edge [lrange $wrong_side 0 9]"

foreach {bus axis} {s_axis_tdata 0 m_axis_tdata 0} {
  set ordered 1
  for {set lane 0} {$lane < 3} {incr lane} {
    set last_x -1e9
    for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
      set last_x [expr {max($last_x, [lindex [pin_centre "$bus\[$bit\]"] 0])}]
    }
    for {set bit [expr {32 * $lane + 32}]} {$bit < 32 * $lane + 64} {incr bit} {
      if {[lindex [pin_centre "$bus\[$bit\]"] 0] <= $last_x} {
        set ordered 0
      }
    }
  }
  verdict $ordered pin_order "$bus samples 0 to 3 in lane order west to east"
}
set aligned 1
set last_y -1e9
for {set bit 0} {$bit < 128} {incr bit} {
  set in_y [lindex [pin_centre "echo_in_data\[$bit\]"] 1]
  set out_y [lindex [pin_centre "echo_out_data\[$bit\]"] 1]
  if {abs($in_y - $out_y) > 0.01 || $in_y <= $last_y} {
    set aligned 0
  }
  set last_y $in_y
}
verdict $aligned pin_order "echo bit i at one height on the west and east edges, rising with i"

set listed 0
set differing {}
set in [open $::env(FLOW_DIR)/pin_order.txt]
while {[gets $in line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line edge index name layer x y
  incr listed
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    lappend differing $name
    continue
  }
  lassign [pin_centre $name] actual_x actual_y
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {abs($actual_x - $x) > 0.01 || abs($actual_y - $y) > 0.01 || [[$box getTechLayer] getName] ne $layer
      || [pin_side $bterm] ne $edge} {
    lappend differing $name
  }
}
close $in
verdict [expr {$listed == $signal_bterms && [llength $differing] == 0}] pin_order_file \
  "$listed ports listed, [llength $differing] differ from the layout [lrange $differing 0 9]"

# routing layers
proc level_of {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  if {$layer eq "NULL"} {
    return -1
  }
  return [$layer getRoutingLevel]
}
set top_signal [level_of Metal5]
lassign [split $signal_layers -] low high
verdict [expr {[level_of $low] >= [level_of Metal1] && [level_of $high] >= 1 && [level_of $high] <= $top_signal}] \
  signal_layers "signals on $signal_layers, allowed Metal1 to Metal5"
verdict [expr {$clock_layers eq "Metal4-Metal5"}] clock_layers "clock trunks on $clock_layers, allowed Metal4 to Metal5"
set chip_in_grid {}
foreach layer [list $rail_layer $strap_layer $macro_pin_layer $macro_strap_layer] {
  if {$layer in $chip_layers} {
    lappend chip_in_grid $layer
  }
}
verdict [expr {[llength $chip_in_grid] == 0}] grid_layers \
  "grid on $rail_layer, $macro_strap_layer and $strap_layer, none on $chip_layers"

set chip_shapes 0
set supply_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layers {}
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        foreach box [$via getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      } else {
        lappend layers [[$sbox getTechLayer] getName]
      }
      foreach layer $layers {
        if {$layer in $chip_layers} {
          incr chip_shapes
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in $chip_layers} {
        incr chip_shapes
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers $layer
      } elseif {[level_of $layer] > $top_signal} {
        incr chip_shapes
      }
    }
  }
}
verdict [expr {$chip_shapes == 0}] chip_layers "$chip_shapes shapes on $chip_layers or signal pins above Metal5"
set supply_layers [lsort -unique $supply_layers]
verdict [expr {$supply_layers eq [list $strap_layer]}] supply_pins "block supply pins on [join $supply_layers {, }]"

# scan chains from scan_out back
set echo_flops {}
foreach cell [all_registers -clock echo_clk -cells] {
  lappend echo_flops [[sta::sta_to_db_inst $cell] getName]
}
set scan_flop_count 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flop_count
  } elseif {$master_name in $scan_flops} {
    incr plain_flops
  }
}
verdict [expr {$plain_flops == 0}] scan_replaced "$scan_flop_count scan flops, $plain_flops flops without scan"

proc is_first_stage {name} {
  global synchronizer_first_stages
  foreach pattern $synchronizer_first_stages {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc trace_chain {index} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    return [list 0 {}]
  }
  set net [$scan_out getNet]
  set flops {}
  for {set steps 0} {$steps < 100000 && $net ne "NULL"} {incr steps} {
    if {$scan_in in [$net getBTerms]} {
      return [list 1 [lreverse $flops]]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[$driver findITerm SCD] ne "NULL"} {
      lappend flops [$driver getName]
      set net [[$driver findITerm SCD] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [lindex $inputs 0]
  }
  return [list 0 $flops]
}

set listed [dict create]
set in [open $::env(FLOW_DIR)/scan_chains.txt]
while {[gets $in line] >= 0} {
  if {[regexp {^(\d+) \d+ (\S+)$} $line -> chain name]} {
    dict lappend listed $chain $name
  }
}
close $in

set chained 0
set seen [dict create]
set unlike_file {}
for {set index 0} {$index < $scan_chains} {incr index} {
  lassign [trace_chain $index] complete flops
  if {![dict exists $listed $index] || [dict get $listed $index] ne $flops} {
    lappend unlike_file $index
  }
  set length [llength $flops]
  incr chained $length
  set echo_count 0
  foreach name $flops {
    dict incr seen $name
    if {$name in $echo_flops} {
      incr echo_count
    }
  }
  set domain_ok [expr {$index == $echo_chain ? $echo_count == $length : $echo_count == 0}]
  set clock [expr {$index == $echo_chain ? "echo_clk" : "core_clk"}]
  set ends_well [expr {$length > 0 && ![is_first_stage [lindex $flops end]]}]
  verdict [expr {$complete && $length > 0 && $length <= $scan_chain_limit && $domain_ok && $ends_well}] scan_chain \
    [format "chain %2d scan_in\[%d\] to scan_out\[%d\], %d flops on %s, last %s" $index $index $index $length $clock \
      [lindex $flops end]]
}
set repeated 0
dict for {name count} $seen {
  if {$count > 1} {
    incr repeated
  }
}
verdict [expr {$chained == $scan_flop_count && $repeated == 0}] scan_cover \
  "$chained of $scan_flop_count scan flops in chains, $repeated in more than one"
verdict [expr {[llength $unlike_file] == 0}] scan_chain_file \
  "chain list as stitched, chains differing: [expr {[llength $unlike_file] ? $unlike_file : {none}}]"

puts [format "check_floorplan: %d misses" $misses]
exit [expr {$misses > 0}]
