source $::env(FLOW_SETTINGS)
read_lef $::env(TECH_LEF)
read_lef $::env(HANDOFF_LEF)

set failures 0
proc verdict {ok text} {
  if {$ok} {
    puts "PASS chip_trial $text"
  } else {
    puts "MISS chip_trial $text"
    incr ::failures
  }
}

proc first_items {items} {
  set shown [join [lrange $items 0 9] {; }]
  if {[llength $items] > 10} {
    append shown "; and [expr {[llength $items] - 10}] more"
  }
  return $shown
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc grow {rect margin} {
  lassign $rect x1 y1 x2 y2
  list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
}

proc entries {lists key} {
  expr {[dict exists $lists $key] ? [dict get $lists $key] : {}}
}

proc inside {point rect} {
  lassign $point x y
  lassign $rect x1 y1 x2 y2
  expr {$x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2}
}

set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set master [[ord::get_db] findMaster bfe]
if {$master eq "NULL" || $master eq ""} {
  error "$::env(HANDOFF_LEF) holds no macro bfe"
}
set chip_layer [lindex $chip_layers 0]
if {[[$tech findLayer $chip_layer] getRoutingLevel] != [[$tech findLayer $strap_layer] getRoutingLevel] + 1} {
  error "$chip_layer does not lie right above $strap_layer"
}

# chip straps, in the terms of the feed point script: --pitch P --width W --first NET Y ...
set pitch ""
set chip_width ""
set firsts {}
set words $::env(CHIP_STRAPS)
for {set i 0} {$i < [llength $words]} {incr i} {
  switch -- [lindex $words $i] {
    --pitch { set pitch [lindex $words [incr i]] }
    --width { set chip_width [lindex $words [incr i]] }
    --first { dict set firsts [lindex $words [incr i]] [lindex $words [incr i]] }
    default { error "CHIP_STRAPS: unread word [lindex $words $i]" }
  }
}
if {$pitch eq "" || $chip_width eq "" || [dict size $firsts] == 0} {
  error "CHIP_STRAPS gives no pitch, width or first strap: $words"
}

# supply pins of the block
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies [$mterm getName] [$mterm getSigType]
  }
}
if {[lsort [dict keys $supplies]] ne [lsort [dict keys $firsts]]} {
  error "the block's supply pins [dict keys $supplies] differ from the chip straps' nets [dict keys $firsts]"
}

# a top with the block once, at the origin of a die a little larger
set verilog $::env(CHIP_TRIAL_DIR)/chip_trial.v
set out [open $verilog w]
puts $out "module chip_trial ();\n  bfe u_bfe ();\nendmodule"
close $out
read_verilog $verilog
link_design chip_trial

set block [ord::get_db_block]
set margin [expr {round($::env(CHIP_MARGIN) * $units)}]
set die [odb::Rect 0 0 [expr {[$master getWidth] + $margin}] [expr {[$master getHeight] + $margin}]]
$block setDieArea $die
$block setCoreArea $die
set inst [$block findInst u_bfe]
$inst setOrigin 0 0
$inst setPlacementStatus FIRM

dict for {net type} $supplies {
  add_global_connection -net $net -pin_pattern "^$net\$" -[string tolower $type]
}
global_connect
set_voltage_domain -name CORE -power [dict keys [dict filter $supplies value POWER]] \
  -ground [dict keys [dict filter $supplies value GROUND]]

# straps, and the joints to the block that only the connect rule makes
define_pdn_grid -name chip -starts_with POWER
dict for {net first} $firsts {
  add_pdn_stripe -grid chip -layer $chip_layer -width $chip_width -pitch $pitch -offset $first -nets $net
}
define_pdn_grid -name joints -macro -instances u_bfe
add_pdn_connect -grid joints -layers [list $strap_layer $chip_layer]
set failed $::env(CHIP_TRIAL_DIR)/failed_vias.rpt
file delete $failed
pdngen -failed_via_report $failed
write_def $::env(CHIP_TRIAL_DIR)/chip_trial.def

# the block's pins and obstructions where the joints are, in chip coordinates
lassign [$inst getOrigin] origin_x origin_y
if {[$inst getOrient] ne "R0"} {
  error "the block is placed [$inst getOrient], and only R0 is read"
}
proc placed {box} {
  list [expr {[$box xMin] + $::origin_x}] [expr {[$box yMin] + $::origin_y}] \
    [expr {[$box xMax] + $::origin_x}] [expr {[$box yMax] + $::origin_y}]
}
set pins {}
foreach mterm [$master getMTerms] {
  if {![dict exists $supplies [$mterm getName]]} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $strap_layer} {
        lappend pins [list [$mterm getName] [placed $box]]
      }
    }
  }
}
set blocked {}
foreach box [$master getObstructions] {
  dict lappend blocked [[$box getTechLayer] getName] [placed $box]
}

# straps and joints the grid builder made
set straps {}
set joints {}
dict for {net type} $supplies {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        if {[[$sbox getTechLayer] getName] eq $chip_layer} {
          dict lappend straps $net [expr {([$sbox yMin] + [$sbox yMax]) / 2.0 / $units}]
        }
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      lassign [$sbox getViaXY] x y
      set pads {}
      foreach box [$via getBoxes] {
        dict lappend pads [[$box getTechLayer] getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      if {[dict exists $pads $strap_layer] && [dict exists $pads $chip_layer]} {
        lappend joints [list $net $x $y $pads]
      }
    }
  }
}

set wrong {}
dict for {net first} $firsts {
  set expected {}
  for {set y $first} {$y * $units <= [$die yMax]} {set y [expr {$y + $pitch}]} {
    lappend expected [format %.3f $y]
  }
  set found [lsort -real [lmap y [entries $straps $net] {format %.3f $y}]]
  if {$found ne $expected} {
    lappend wrong "$net at $found, expected $expected"
  }
}
verdict [expr {[llength $wrong] == 0}] \
  "straps: [join [lmap {net first} $firsts {format "%s %d from %s um every %s um" $net [llength [entries $straps $net]] $first $pitch}] {, }] on $chip_layer[expr {[llength $wrong] ? ", but [first_items $wrong]" : ""}]"

if {[file exists $failed] && [file size $failed] > 0} {
  set in [open $failed]
  set lines [llength [split [string trim [read $in]] \n]]
  close $in
  verdict 0 "grid builder: $lines lines of vias it could not make in [file tail $failed]"
}

# every supply pin joined
set unjoined {}
set joined {}
foreach pin $pins {
  lassign $pin net rect
  set count 0
  foreach joint $joints {
    if {[lindex $joint 0] eq $net && [overlap [lindex [dict get [lindex $joint 3] $strap_layer] 0] $rect]} {
      incr count
    }
  }
  if {$count == 0} {
    lappend unjoined [format "%s at x %.3f um" $net [expr {([lindex $rect 0] + [lindex $rect 2]) / 2.0 / $units}]]
  }
  dict incr joined $net
}
verdict [expr {[llength $pins] > 0 && [llength $unjoined] == 0}] \
  "pins: [llength $pins] supply pin shapes on $strap_layer ([join [lmap {net count} $joined {format "%s %d" $net $count}] {, }]), [llength $unjoined] without a joint[expr {[llength $unjoined] ? ": [first_items $unjoined]" : ""}]"

# each joint on a pin of its net, clear of obstructions and of the other net by the layer's spacing
set faults {}
foreach joint $joints {
  lassign $joint net x y pads
  set where [format "%s joint at %.3f %.3f um" $net [expr {$x / double($units)}] [expr {$y / double($units)}]]
  dict for {layer rects} $pads {
    set spacing [[$tech findLayer $layer] getSpacing]
    foreach rect $rects {
      set near [grow $rect $spacing]
      foreach obstruction [entries $blocked $layer] {
        if {[overlap $near $obstruction]} {
          lappend faults "$where touches an obstruction on $layer"
          break
        }
      }
      if {$layer ne $strap_layer} {
        continue
      }
      set own 0
      foreach pin $pins {
        lassign $pin pin_net pin_rect
        if {$pin_net eq $net} {
          if {[overlap $rect $pin_rect]} {
            incr own
          }
        } elseif {[overlap $near $pin_rect]} {
          lappend faults "$where comes within [expr {$spacing / double($units)}] um of $pin_net on $layer"
        }
      }
      if {$own == 0} {
        lappend faults "$where lies on no pin of its net"
      }
    }
  }
}
verdict [expr {[llength $joints] > 0 && [llength $faults] == 0}] \
  "joints: [llength $joints] from $chip_layer to $strap_layer, [llength $faults] faults[expr {[llength $faults] ? ": [first_items $faults]" : ""}]"

# joints against the feed points of the IR-drop analysis, one each
set sources {}
set in [open $::env(POWER_SOURCES)]
foreach line [split [read $in] \n] {
  if {[regexp {^(\w+) = \[(.*)\]$} $line -> net items]} {
    foreach {- layer x y} [regexp -all -inline {\["(\w+)", (-?[\d.]+), (-?[\d.]+)\]} $items] {
      if {$layer ne $strap_layer} {
        error "$::env(POWER_SOURCES): a feed point of $net on $layer"
      }
      dict lappend sources $net [list [expr {round($x * $units) + $origin_x}] [expr {round($y * $units) + $origin_y}]]
    }
  }
}
close $in
set counts {}
set wrong {}
dict for {net type} $supplies {
  set points [entries $sources $net]
  set mine [lsearch -all -inline -index 0 -exact $joints $net]
  set paired 0
  foreach joint $mine {
    set pads [lindex $joint 3]
    set holds [llength [lmap point $points {
      expr {[inside $point [lindex [dict get $pads $strap_layer] 0]] && [inside $point [lindex [dict get $pads $chip_layer] 0]] ? 1 : [continue]}
    }]]
    if {$holds == 1} {
      incr paired
    } else {
      lappend wrong [format "%s joint at %.3f %.3f um holds %d feed points" $net \
        [expr {[lindex $joint 1] / double($units)}] [expr {[lindex $joint 2] / double($units)}] $holds]
    }
  }
  lappend counts "$net [llength $mine] joints, [llength $points] feed points, $paired paired"
  if {[llength $mine] != [llength $points] || $paired != [llength $points]} {
    lappend wrong "$net joints and feed points differ"
  }
}
verdict [expr {[llength $wrong] == 0}] \
  "feed points: [join $counts {; }] in [file tail $::env(POWER_SOURCES)][expr {[llength $wrong] ? ", but [first_items $wrong]" : ""}]"

if {$failures > 0} {
  puts "chip_trial: $failures failed"
  exit 1
}
puts "chip_trial: passed"
