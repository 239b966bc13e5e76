source $::env(FLOW_SETTINGS)
read_db $::env(ROUTED_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set strap_level [[$tech findLayer $strap_layer] getRoutingLevel]

# the rewrite below leaves the strap layer and every layer above it open but for the straps' own metal, so
# signal wires and macro shapes must stay under the straps
if {[$block getMaxRoutingLayer] >= $strap_level} {
  error "signal routing reaches level [$block getMaxRoutingLayer], the straps on $strap_layer are level $strap_level"
}
foreach master [$block getMasters] {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $strap_level} {
      error "[$master getName] has shapes on [$layer getName]"
    }
  }
}

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF).written

# pin shapes by layer
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# metal of the supply nets on the strap layer, wires and via pads
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        if {[[$sbox getTechLayer] getName] eq $strap_layer} {
          lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq $strap_layer} {
          lappend straps [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }
}

proc subtract {rects hole} {
  lassign $hole hole_x1 hole_y1 hole_x2 hole_y2
  set kept {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$hole_x1 >= $x2 || $hole_x2 <= $x1 || $hole_y1 >= $y2 || $hole_y2 <= $y1} {
      lappend kept $rect
      continue
    }
    if {$hole_x1 > $x1} {
      lappend kept [list $x1 $y1 $hole_x1 $y2]
    }
    if {$hole_x2 < $x2} {
      lappend kept [list $hole_x2 $y1 $x2 $y2]
    }
    set left [expr {max($x1, $hole_x1)}]
    set right [expr {min($x2, $hole_x2)}]
    if {$hole_y1 > $y1} {
      lappend kept [list $left $y1 $right $hole_y1]
    }
    if {$hole_y2 < $y2} {
      lappend kept [list $left $hole_y2 $right $y2]
    }
  }
  return $kept
}

# obstructions
# Below the straps every occupied layer is closed over the die less its own pins, so that each pin is
# reached from the die edge on its layer. On the strap layer only metal that no pin covers is closed, so the
# chip can drop TopVia2 anywhere on a supply pin.
set in [open $::env(HANDOFF_LEF).written]
set lines [split [read $in] \n]
close $in
set first [lsearch -exact $lines "  OBS"]
set last [lsearch -exact -start $first $lines "  END"]
if {$first < 0 || $last < 0} {
  error "no OBS section in $::env(HANDOFF_LEF).written"
}
set section {}
foreach line [lrange $lines [expr {$first + 1}] [expr {$last - 1}]] {
  if {[regexp {^\s*LAYER (\S+) ;$} $line -> layer]} {
    lappend section $layer
  } elseif {![regexp {^\s*RECT\s} $line]} {
    error "unread obstruction line in $::env(HANDOFF_LEF).written: $line"
  }
}
set units [$block getDbUnitsPerMicron]
proc microns {value} {
  string trimright [string trimright [format %.3f [expr {$value / double($::units)}]] 0] .
}
set obstruction {"  OBS"}
set counts {}
foreach layer $section {
  if {$layer in $chip_layers} {
    error "the block occupies the chip's $layer"
  }
  if {$layer eq $strap_layer} {
    set rects $straps
  } elseif {[[$tech findLayer $layer] getRoutingLevel] < $strap_level} {
    set rects [list $die_rect]
  } else {
    error "no rule for the obstruction of $layer"
  }
  if {[dict exists $pins $layer]} {
    foreach hole [lsort -integer -index 0 [dict get $pins $layer]] {
      set rects [subtract $rects $hole]
    }
  }
  dict set counts $layer [llength $rects]
  if {[llength $rects] == 0} {
    continue
  }
  lappend obstruction "    LAYER $layer ;"
  foreach rect [lsort -integer -index 1 [lsort -integer -index 0 $rects]] {
    lappend obstruction "     RECT  [join [lmap value $rect {microns $value}]] ;"
  }
}
lappend obstruction "  END"

set out [open $::env(HANDOFF_LEF) w]
puts $out [join [concat [lrange $lines 0 [expr {$first - 1}]] $obstruction [lrange $lines [expr {$last + 1}] end]] \n]
close $out
file delete $::env(HANDOFF_LEF).written
puts "abstract: obstruction rectangles by layer: $counts"
