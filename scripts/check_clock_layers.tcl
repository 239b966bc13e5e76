read_db $::env(CLOCK_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set misses {}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc mm {value} {
  return [expr {[um $value] / 1000.0}]
}

proc miss {text} {
  lappend ::misses $text
}

proc by_name {objects} {
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $objects]
}

# routing layers below, on and above the trunk layers
set trunk_layers $::env(CLOCK_TRUNK_LAYERS)
set lowest [[$tech findLayer [lindex $trunk_layers 0]] getRoutingLevel]
set lower_layers {}
set upper_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getRoutingLevel] < $lowest} {
    lappend lower_layers [$layer getName]
  } elseif {[$layer getName] ni $trunk_layers} {
    lappend upper_layers [$layer getName]
  }
}
set table_layers [concat $lower_layers $trunk_layers]
set lower_span "[lindex $lower_layers 0] to [lindex $lower_layers end]"
set trunk_span [join $trunk_layers " and "]

# kit's least width and spacing
# the least spacing of a table is its first entry
proc lef_minimums {path} {
  set in [open $path]
  set lines [split [read $in] \n]
  close $in
  set minimums [dict create]
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set table 0
      continue
    }
    if {$layer eq ""} {
      continue
    }
    set spacing ""
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {[regexp {^\s*(MIN)?WIDTH\s+([0-9.]+)\s*;} $line -> least width]} {
      if {$least ne "" || ![dict exists $minimums $layer width]} {
        dict set minimums $layer width $width
      }
    } elseif {[regexp {^\s*SPACINGTABLE} $line]} {
      set table 1
    } elseif {$table && [regexp {^\s*WIDTH\s+0(\.0*)?\s+([0-9.]+)} $line -> - spacing]} {
      set table 0
    } else {
      regexp {^\s*SPACING\s+([0-9.]+)\s*;} $line -> spacing
    }
    if {$spacing ne "" && \
        (![dict exists $minimums $layer spacing] || $spacing < [dict get $minimums $layer spacing])} {
      dict set minimums $layer spacing $spacing
    }
  }
  return $minimums
}

set kit [lef_minimums $::env(TECH_LEF)]
foreach layer $trunk_layers {
  if {![dict exists $kit $layer width] || ![dict exists $kit $layer spacing]} {
    puts "check_clock_layers: no width or spacing for $layer in $::env(TECH_LEF)"
    exit 2
  }
}

# clock nets above the leaf
# a tree cell has an output on a clock net, a sink is a register or macro clock pin
proc clock_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

proc load_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal] && [clock_net [$other getNet]]} {
      return tree
    }
  }
  if {[$master isSequential]} {
    return register
  }
  return other
}

set clock_nets {}
set trunk_nets {}
set leaf_nets {}
foreach net [$block getNets] {
  if {![clock_net $net]} {
    continue
  }
  lappend clock_nets $net
  set kinds [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    load_kind $iterm
  }]
  if {"register" in $kinds || "macro" in $kinds} {
    lappend leaf_nets $net
  } elseif {"tree" in $kinds} {
    lappend trunk_nets $net
  } else {
    miss "[$net getName] is a clock net that drives neither a tree cell nor a sink"
  }
}
set trunk_nets [by_name $trunk_nets]

# clock port of each net
set tree_of [dict create]
foreach bterm [$block getBTerms] {
  if {![clock_net [$bterm getNet]]} {
    continue
  }
  set queue [list [$bterm getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $tree_of [$net getName]]} {
      continue
    }
    dict set tree_of [$net getName] [$bterm getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal] && [clock_net [$other getNet]]} {
          lappend queue [$other getNet]
        }
      }
    }
  }
}

# planted fault
# lower_wire adds 50 um of Metal2 from the driver of the first trunk net
if {[info exists ::env(CLOCK_FAULT)] && $::env(CLOCK_FAULT) eq "lower_wire"} {
  set net [lindex $trunk_nets 0]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set start [$iterm getBBox]
    }
  }
  foreach bterm [$net getBTerms] {
    set start [$bterm getBBox]
  }
  set x [expr {([$start xMin] + [$start xMax]) / 2}]
  set y [expr {([$start yMin] + [$start yMax]) / 2}]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [$tech findLayer Metal2] ROUTED
  $encoder addPoint $x $y
  $encoder addPoint $x [expr {$y - 50 * $dbu}]
  $encoder end
  puts [format "fault: %s has a Metal2 wire of 50 um from (%.2f, %.2f)" [$net getName] [um $x] [um $y]]
}

# shapes of a net's wire
# each is {layer kind x0 y0 x1 y1}: a segment, a patch or the metal of a via
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      set kind [expr {[$iterator isPatch] ? "patch" : "segment"}]
      lappend shapes [list [[$shape getTechLayer] getName] $kind [$shape xMin] [$shape yMin] [$shape xMax] \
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
        lappend shapes [list [$layer getName] via [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  return $shapes
}

proc width_of {shape} {
  lassign $shape - - x0 y0 x1 y1
  return [expr {min($x1 - $x0, $y1 - $y0)}]
}

proc long_side {shape} {
  lassign $shape - - x0 y0 x1 y1
  return [expr {max($x1 - $x0, $y1 - $y0)}]
}

# centre-line length, as a routed segment reaches half its width past each end point
proc length_of {shape} {
  return [expr {[long_side $shape] - [width_of $shape]}]
}

proc where {shape} {
  return [format "(%.2f, %.2f)" [um [lindex $shape 2]] [um [lindex $shape 3]]]
}

# what is left of a box once the boxes of cover are taken away
proc uncovered {box cover} {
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
  return $left
}

proc pin_boxes {net} {
  set boxes {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# near a pin: inside the pin's box grown by the reach on every side
proc near_pin {shape pins} {
  lassign $shape - - x0 y0 x1 y1
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    if {$x0 >= $px0 - $::reach && $x1 <= $px1 + $::reach && $y0 >= $py0 - $::reach && $y1 <= $py1 + $::reach} {
      return 1
    }
  }
  return 0
}

# reach of pin access
# the longest signal pin on a trunk net, plus one pitch of the lowest trunk layer for a via stack that lands
# on the next track past the pin's end
set longest_pin 0
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set box [$mterm getBBox]
    if {max([$box dx], [$box dy]) > $longest_pin} {
      set longest_pin [expr {max([$box dx], [$box dy])}]
      set longest_pin_name "[[$mterm getMaster] getName] [$mterm getName]"
    }
  }
}
set pitch [[$tech findLayer [lindex $trunk_layers 0]] getPitch]
set reach [expr {$longest_pin + $pitch}]

# other metal on the trunk layers
# wires, supply wires and vias, cell pins and blockages, and ports, by owner in tiles of 20 um
set tile [expr {20 * $dbu}]
set neighbours [dict create]

proc add_neighbour {layer owner x0 y0 x1 y1} {
  global neighbours tile
  for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
    for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
      dict lappend neighbours "$layer $tx $ty" [list $x0 $y0 $x1 $y1 $owner]
    }
  }
}

foreach net [$block getNets] {
  set owner [$net getName]
  foreach shape [wire_shapes $net] {
    if {[lindex $shape 0] in $trunk_layers} {
      add_neighbour [lindex $shape 0] $owner {*}[lrange $shape 2 5]
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] in $trunk_layers} {
          add_neighbour [[$box getTechLayer] getName] $owner [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      foreach cut [$via getBoxes] {
        if {[[$cut getTechLayer] getName] in $trunk_layers} {
          add_neighbour [[$cut getTechLayer] getName] $owner [expr {$x + [$cut xMin]}] [expr {$y + [$cut yMin]}] \
            [expr {$x + [$cut xMax]}] [expr {$y + [$cut yMax]}]
        }
      }
    }
  }
}

set master_boxes [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $master_boxes [$master getName]]} {
    set boxes {}
    foreach box [$master getObstructions] {
      lappend boxes $box ""
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes $box [$mterm getName]
        }
      }
    }
    dict set master_boxes [$master getName] [lmap {box term} $boxes {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $trunk_layers} continue
      list [$layer getName] $term [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
  }
  foreach item [dict get $master_boxes [$master getName]] {
    lassign $item layer term x0 y0 x1 y1
    set owner [$inst getName]
    if {$term ne "" && [set iterm [$inst findITerm $term]] ne "NULL" && [$iterm getNet] ne "NULL"} {
      set owner [[$iterm getNet] getName]
    }
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    [$inst getTransform] apply $rect
    add_neighbour $layer $owner [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in $trunk_layers} {
        add_neighbour [[$box getTechLayer] getName] [[$bterm getNet] getName] [$box xMin] [$box yMin] [$box xMax] \
          [$box yMax]
      }
    }
  }
}

# closest metal of another owner within a window round a box, as {distance owner x0 y0 x1 y1}
proc closest_neighbour {layer box owner window} {
  global neighbours tile
  lassign $box x0 y0 x1 y1
  set best {}
  for {set tx [expr {($x0 - $window) / $tile}]} {$tx <= ($x1 + $window) / $tile} {incr tx} {
    for {set ty [expr {($y0 - $window) / $tile}]} {$ty <= ($y1 + $window) / $tile} {incr ty} {
      if {![dict exists $neighbours "$layer $tx $ty"]} {
        continue
      }
      foreach other [dict get $neighbours "$layer $tx $ty"] {
        lassign $other ox0 oy0 ox1 oy1 other_owner
        if {$other_owner eq $owner} {
          continue
        }
        set distance [expr {hypot(max(0, $ox0 - $x1, $x0 - $ox1), max(0, $oy0 - $y1, $y0 - $oy1))}]
        if {$distance < $window && ([llength $best] == 0 || $distance < [lindex $best 0])} {
          set best [list $distance $other_owner $ox0 $oy0 $ox1 $oy1]
        }
      }
    }
  }
  return $best
}

# trunk nets
set space_window $dbu
set rows {}
set rules [dict create]
set breaking 0
set totals [dict create]
set least_metal [dict create segment 0 patch 0 segments 0 patches 0]
set lower_total 0
set lower_longest {0 ""}
set narrow_count 0
set narrow_inside 0
set narrow_taper 0
set narrow_longest 0
set space_count 0
set closest_space {}
foreach net $trunk_nets {
  set name [$net getName]
  set faults {}

  # rule against the kit
  set rule [$net getNonDefaultRule]
  set rule_width [dict create]
  set rule_spacing [dict create]
  if {$rule eq "NULL"} {
    lappend faults "no rule"
    set rule_name none
  } else {
    set rule_name [$rule getName]
    dict set rules $rule_name $rule
    foreach layer_rule [$rule getLayerRules] {
      set layer [[$layer_rule getLayer] getName]
      if {$layer ni $trunk_layers} {
        continue
      }
      dict set rule_width $layer [$layer_rule getWidth]
      dict set rule_spacing $layer [$layer_rule getSpacing]
      set width [um [$layer_rule getWidth]]
      set spacing [um [$layer_rule getSpacing]]
      if {$width < 2 * [dict get $kit $layer width] - 1e-6 || \
          $spacing < 2 * [dict get $kit $layer spacing] - 1e-6} {
        lappend faults [format "rule %s on %s is %.3f/%.3f um" $rule_name $layer $width $spacing]
      }
    }
    foreach layer $trunk_layers {
      if {![dict exists $rule_width $layer]} {
        lappend faults "rule $rule_name has no $layer"
      }
    }
  }

  # wire by layer and width
  set shapes [wire_shapes $net]
  if {[llength $shapes] == 0} {
    lappend faults "no wire"
  }
  set pins [pin_boxes $net]
  set lengths [dict create]
  set widths {}
  set narrow 0
  set lower_max 0
  set space {}
  foreach shape $shapes {
    lassign $shape layer kind
    set width [width_of $shape]
    if {$kind ne "via" && $width <= [[$tech findLayer $layer] getWidth]} {
      dict incr least_metal $kind [long_side $shape]
      dict incr least_metal [dict get {segment segments patch patches} $kind]
    }
    if {$layer in $upper_layers} {
      lappend faults "$kind on $layer at [where $shape]"
      continue
    }
    if {$kind ne "segment"} {
      if {$layer in $lower_layers && ![near_pin $shape $pins]} {
        lappend faults "$kind on $layer at [where $shape] away from pins"
      }
      continue
    }
    set length [length_of $shape]
    dict incr lengths $layer $length
    dict incr totals $layer $length
    if {$layer in $lower_layers} {
      incr lower_total $length
      set lower_max [expr {max($lower_max, $length)}]
      if {$length > [lindex $lower_longest 0]} {
        set lower_longest [list $length $name]
      }
      if {$length > $reach || ![near_pin $shape $pins]} {
        lappend faults [format "%.2f um on %s at %s" [um $length] $layer [where $shape]]
      }
      continue
    }
    if {$width ni $widths} {
      lappend widths $width
    }
    if {![dict exists $rule_width $layer]} {
      continue
    }
    if {$width >= [dict get $rule_width $layer]} {
      set closest [closest_neighbour $layer [lrange $shape 2 5] $name $space_window]
      if {[llength $closest] == 0} {
        continue
      }
      if {[llength $space] == 0 || [lindex $closest 0] < [lindex $space 0]} {
        set space $closest
      }
      if {[lindex $closest 0] < [dict get $rule_spacing $layer]} {
        incr space_count
        lappend faults [format "%.3f um from %s on %s at (%.2f, %.2f)" [um [lindex $closest 0]] \
          [lindex $closest 1] $layer [um [lindex $closest 2]] [um [lindex $closest 3]]]
      }
      continue
    }

    # narrower than the rule: part of the wide wire when the rule's wire and vias cover it, or a taper
    # into a pin
    incr narrow $length
    incr narrow_count
    set narrow_longest [expr {max($narrow_longest, $length)}]
    set cover [lmap other $shapes {
      if {[lindex $other 0] ne $layer} continue
      if {[lindex $other 1] ne "via" && [width_of $other] < [dict get $rule_width $layer]} continue
      lrange $other 2 5
    }]
    if {[llength [uncovered [lrange $shape 2 5] $cover]] == 0} {
      incr narrow_inside $length
    } elseif {$length <= $reach && [near_pin $shape $pins]} {
      incr narrow_taper $length
    } else {
      lappend faults [format "%.2f um of %.2f um wide %s at %s" [um $length] [um $width] $layer [where $shape]]
    }
  }

  if {[llength $faults] > 0} {
    incr breaking
    foreach fault $faults {
      miss "$name: $fault"
    }
  }
  if {[llength $space] > 0 && ([llength $closest_space] == 0 || [lindex $space 0] < [lindex $closest_space 0])} {
    set closest_space [concat $space [list $name]]
  }
  set row [list $name [expr {[dict exists $tree_of $name] ? [dict get $tree_of $name] : "none"}] $rule_name]
  foreach layer $table_layers {
    lappend row [format %.2f [um [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]]]
  }
  lappend row [join [lmap width [lsort -integer $widths] {format %.2f [um $width]}] /] [format %.2f [um $narrow]] \
    [format %.2f [um $lower_max]] [if {[llength $space]} {format %.3f [um [lindex $space 0]]} else {string cat -}] \
    [expr {[llength $faults] ? "MISS" : "ok"}]
  lappend rows $row
}

# leaf nets
set leaf_lengths [dict create]
set leaf_counts [dict create]
set leaf_widths [dict create]
foreach net $leaf_nets {
  set used {}
  foreach shape [wire_shapes $net] {
    lassign $shape layer kind
    if {$layer in $upper_layers} {
      miss "[$net getName]: $kind on $layer at [where $shape]"
    }
    if {$kind ne "segment"} {
      continue
    }
    dict incr leaf_lengths $layer [length_of $shape]
    dict lappend leaf_widths $layer [width_of $shape]
    if {$layer ni $used} {
      lappend used $layer
      dict incr leaf_counts $layer
    }
  }
}

# report
set path $::env(CLOCK_LAYERS_REPORT)
file mkdir [file dirname $path]
set out [open $path w]
puts $out "Clock-net layers and widths: [expr {[llength $misses] ? "FAIL" : "PASS"}]"
puts $out "Database $::env(CLOCK_DB), technology LEF [file tail $::env(TECH_LEF)]."
puts $out ""
puts $out "Clock nets above the leaf level run on $trunk_span at no less than twice the kit's least width"
puts $out "and spacing. No clock wire lies above [lindex $trunk_layers end], and clock wire on $lower_span only"
puts $out "reaches pins."
puts $out "A net is above the leaf level when it drives at least one clock-tree cell (a buffer or clock gate, that"
puts $out "is a cell with an output on a clock net) and no register or macro clock pin. Such a net passes when"
puts $out "  it carries a non-default rule of at least twice the least width and spacing on $trunk_span,"
puts $out "  its segments on $trunk_span are at the rule's width, lie inside the rule's own wire and vias, or taper"
puts $out "    into a pin within the reach below,"
puts $out "  each segment on $lower_span is no longer than the reach and lies within the reach of a pin of the net,"
puts $out "  no metal of another net, supply, port or macro comes closer to its wire at the rule's width than the"
puts $out "    rule's spacing."
puts $out [format "The reach is %.2f um, the longest signal pin on these nets (%s, %.2f um) plus one %s pitch" \
  [um $reach] $longest_pin_name [um $longest_pin] [lindex $trunk_layers 0]]
puts $out [format "(%.2f um), as a via stack may land on the next track past the end of a pin." [um $pitch]]
puts $out ""

set minimums [lmap layer $trunk_layers {
  format "%s %.3f/%.3f um" $layer [dict get $kit $layer width] [dict get $kit $layer spacing]
}]
puts $out "Least width/spacing in [file tail $::env(TECH_LEF)]: [join $minimums {, }]."
dict for {rule_name rule} $rules {
  set values [lmap layer_rule [$rule getLayerRules] {
    if {[[$layer_rule getLayer] getName] ni $trunk_layers} continue
    format "%s %.3f/%.3f um" [[$layer_rule getLayer] getName] [um [$layer_rule getWidth]] \
      [um [$layer_rule getSpacing]]
  }]
  puts $out "Rule $rule_name in the database: [join $values {, }]."
}
puts $out [format "Clock nets: %d, of which %d above the leaf level and %d at the leaf." [llength $clock_nets] \
  [llength $trunk_nets] [llength $leaf_nets]]
puts $out [format "Nets above the leaf with a rule: %d of %d. Nets with a breach: %d." \
  [llength [lsearch -all -not -index 2 $rows none]] [llength $trunk_nets] $breaking]
set layers [lmap layer $table_layers {
  if {![dict exists $totals $layer]} continue
  format "%s %.1f um" $layer [um [dict get $totals $layer]]
}]
puts $out "Centre-line wire above the leaf: [join $layers {, }]."
puts $out [format "Wire on %s above the leaf: %.1f um, longest segment %.2f um (%s)." $lower_span \
  [um $lower_total] [um [lindex $lower_longest 0]] [lindex $lower_longest 1]]
puts $out [format "Wire on %s narrower than the rule: %d segments, %.1f um, longest %.2f um, of which %.1f um" \
  $trunk_span $narrow_count [um [expr {$narrow_inside + $narrow_taper}]] [um $narrow_longest] [um $narrow_inside]]
puts $out [format "lies inside the rule's wire and %.1f um tapers into pins." [um $narrow_taper]]
if {[llength $closest_space] > 0} {
  lassign $closest_space distance owner x0 y0 - - space_net
  puts $out [format "Closest metal to a wire at the rule's width: %.3f um, %s beside %s at (%.2f, %.2f)." \
    [um $distance] $owner $space_net [um $x0] [um $y0]]
  puts $out "Wires closer than the rule's spacing: $space_count."
} else {
  puts $out [format "No metal of another owner lies within %.1f um of a wire at the rule's width." \
    [um $space_window]]
}
puts $out ""

puts $out [format "Measured by the long side of each shape, %.2f mm of metal on the nets above the leaf is at" \
  [mm [expr {[dict get $least_metal segment] + [dict get $least_metal patch]}]]]
puts $out [format "the kit's least width: %d segments (%.2f mm, of which %.2f mm centre line) and %d patches" \
  [dict get $least_metal segments] [mm [dict get $least_metal segment]] \
  [mm [expr {$lower_total + $narrow_inside + $narrow_taper}]] [dict get $least_metal patches]]
puts $out [format "(%.2f mm). These are the via stacks from the cells' %s pins up to %s with their jogs on" \
  [mm [dict get $least_metal patch]] [lindex $lower_layers 0] [lindex $trunk_layers 0]]
puts $out "the layers between, the metal-area patches that the router adds at those vias, the tapers where the"
puts $out "wide wire meets a stack, and short pieces inside the wide wire where it steps to another track. They"
puts $out "meet the rule under the bounds above."
puts $out ""

if {[llength $misses] > 0} {
  foreach text $misses {
    puts $out "MISS $text"
  }
  puts $out ""
}

puts $out "Leaf nets, which have no layer rule:"
foreach layer [lsort -dictionary [dict keys $leaf_lengths]] {
  set widths [lsort -unique -integer [dict get $leaf_widths $layer]]
  puts $out [format "  %-8s %5d nets %10.1f um, widths %s um" $layer [dict get $leaf_counts $layer] \
    [um [dict get $leaf_lengths $layer]] [join [lmap width $widths {format %.2f [um $width]}] /]]
}
puts $out ""

puts $out "Nets above the leaf: centre-line length by layer, widths on $trunk_span, length narrower than the rule,"
puts $out "longest segment on $lower_span and closest metal of another owner within\
  [format %.1f [um $space_window]] um, all in um."
set format "%-44s %-9s %-12s [string repeat {%9s } [llength $table_layers]]%-10s %7s %6s %6s %s"
puts $out [format $format net tree rule {*}$table_layers widths narrow lower space verdict]
foreach row $rows {
  puts $out [format $format {*}$row]
}
close $out

# summary
foreach text [lrange $misses 0 19] {
  puts "MISS clock_layers $text"
}
if {[llength $misses] > 20} {
  puts "MISS clock_layers and [expr {[llength $misses] - 20}] more in $path"
}
if {[llength $misses] == 0} {
  puts [format "PASS clock_layers: %d nets above the leaf on %s with %s, %d leaf nets, nothing above %s" \
    [llength $trunk_nets] [join $trunk_layers /] [join [dict keys $rules] /] [llength $leaf_nets] \
    [lindex $trunk_layers end]]
}
puts [format "check_clock_layers: %d misses, report %s" [llength $misses] $path]
exit [expr {[llength $misses] > 0}]
