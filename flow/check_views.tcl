source flow/port_figures.tcl

set check $::env(VIEW_CHECK)
set failures 0

proc verdict {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "MISS $text"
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

# port declarations of the netlist's top module, and each bit with its direction
proc netlist_ports {path} {
  set declarations {}
  set bits {}
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction high low name]} {
      lappend declarations [list $direction [expr {$high eq "" ? "" : "\[$high:$low\]"}] $name]
      if {$high eq ""} {
        dict set bits $name $direction
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          dict set bits "$name\[$bit\]" $direction
        }
      }
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $in
  if {[dict size $bits] == 0} {
    error "no port declarations in $path"
  }
  list $declarations $bits
}

# pins of a DEF with their direction, use and shapes in microns; only pins placed north up are read
proc def_pins {path} {
  set pins {}
  set units ""
  set die {}
  set statement ""
  set inside 0
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {!$inside} {
      if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units]} {
      } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x1 y1 x2 y2]} {
        set die [list $x1 $y1 $x2 $y2]
      } elseif {[regexp {^PINS \d+ ;} $line]} {
        set inside 1
      }
      continue
    }
    if {[regexp {^END PINS} $line]} {
      break
    }
    append statement " " $line
    if {[string index [string trimright $line] end] ne ";"} {
      continue
    }
    set tokens [regexp -all -inline {\S+} $statement]
    set statement ""
    set name [lindex $tokens 1]
    set pin [dict create direction "" use SIGNAL shapes {} unread {}]
    set pending {}
    for {set i 2} {$i < [llength $tokens]} {incr i} {
      set token [lindex $tokens $i]
      if {$token ne "+"} {
        if {$token ne ";"} {
          dict lappend pin unread $token
        }
        continue
      }
      set key [lindex $tokens [incr i]]
      switch -- $key {
        NET { incr i }
        SPECIAL - PORT {}
        DIRECTION { dict set pin direction [lindex $tokens [incr i]] }
        USE { dict set pin use [lindex $tokens [incr i]] }
        LAYER {
          lassign [lrange $tokens [expr {$i + 1}] [expr {$i + 9}]] layer - x1 y1 - - x2 y2 -
          lappend pending [list $layer $x1 $y1 $x2 $y2]
          incr i 9
        }
        PLACED - FIXED - COVER {
          lassign [lrange $tokens [expr {$i + 1}] [expr {$i + 5}]] - x y - orient
          incr i 5
          if {$orient ne "N"} {
            dict lappend pin unread "orientation $orient"
          }
          foreach shape $pending {
            lassign $shape layer x1 y1 x2 y2
            dict lappend pin shapes [list $layer [expr {($x + $x1) / double($units)}] [expr {($y + $y1) / double($units)}] \
              [expr {($x + $x2) / double($units)}] [expr {($y + $y2) / double($units)}]]
          }
          set pending {}
        }
        default { dict lappend pin unread "+ $key" }
      }
    }
    if {[llength $pending]} {
      dict lappend pin unread "shapes without a placement"
    }
    dict set pins $name $pin
  }
  close $in
  if {$units eq "" || [llength $die] != 4 || [dict size $pins] == 0} {
    error "no units, die area or pins read from $path"
  }
  list [lmap value $die {expr {$value / double($units)}}] $pins
}

proc sorted_shapes {shapes} {
  lsort [lmap shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    format "%s %.3f %.3f %.3f %.3f" $layer $x1 $y1 $x2 $y2
  }]
}

proc shape_layers {shapes} {
  lsort -unique [lmap shape $shapes {lindex $shape 0}]
}

# rectangles are lists of x1 y1 x2 y2 in database units
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc entries {lists key} {
  expr {[dict exists $lists $key] ? [dict get $lists $key] : {}}
}

proc area {rect} {
  lassign $rect x1 y1 x2 y2
  expr {wide($x2 - $x1) * ($y2 - $y1)}
}

proc bounds {rects} {
  list [tcl::mathfunc::min {*}[lmap rect $rects {lindex $rect 0}]] [tcl::mathfunc::min {*}[lmap rect $rects {lindex $rect 1}]] \
    [tcl::mathfunc::max {*}[lmap rect $rects {lindex $rect 2}]] [tcl::mathfunc::max {*}[lmap rect $rects {lindex $rect 3}]]
}

# area of the union of rects within clip, by slabs between their x edges
proc union_area {rects clip} {
  lassign $clip cx1 cy1 cx2 cy2
  set clipped {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    set x1 [expr {max($x1, $cx1)}]
    set y1 [expr {max($y1, $cy1)}]
    set x2 [expr {min($x2, $cx2)}]
    set y2 [expr {min($y2, $cy2)}]
    if {$x1 < $x2 && $y1 < $y2} {
      lappend clipped [list $x1 $y1 $x2 $y2]
    }
  }
  set edges [lsort -integer -unique [concat {*}[lmap rect $clipped {list [lindex $rect 0] [lindex $rect 2]}]]]
  set total 0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach rect $clipped {
      if {[lindex $rect 0] <= $left && [lindex $rect 2] >= $right} {
        lappend spans [list [lindex $rect 1] [lindex $rect 3]]
      }
    }
    set covered 0
    set reach ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$reach eq "" || $low > $reach} {
        incr covered [expr {$high - $low}]
        set reach $high
      } elseif {$high > $reach} {
        incr covered [expr {$high - $reach}]
        set reach $high
      }
    }
    incr total [expr {wide($right - $left) * $covered}]
  }
  return $total
}

# wires and via pads on one layer in the SPECIALNETS of a DEF, in database units
proc def_layer_metal {path layer tech} {
  set scale ""
  set vias {}
  set metal {}
  set section ""
  set statement ""
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {$scale eq "" && [regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> def_units]} {
      set scale [expr {[$tech getDbUnitsPerMicron] / $def_units}]
      if {$scale * $def_units != [$tech getDbUnitsPerMicron]} {
        error "$path: DEF units $def_units do not divide the database's"
      }
      continue
    }
    if {[regexp {^(VIAS|SPECIALNETS) \d+ ;} $line -> section]} {
      continue
    }
    if {[regexp {^END (VIAS|SPECIALNETS)} $line]} {
      if {$section eq "SPECIALNETS"} {
        break
      }
      set section ""
      continue
    }

    # generated vias, with the pad of the layer centred on the via point
    if {$section eq "VIAS"} {
      append statement " " $line
      if {[string index [string trimright $line] end] ne ";"} {
        continue
      }
      set fields [dict create]
      set name [lindex $statement 1]
      foreach item [lrange [split $statement +] 1 end] {
        dict set fields [lindex $item 0] [lrange $item 1 end]
      }
      set statement ""
      if {[dict exists $fields RECT] || [dict exists $fields POLYGON]} {
        error "$path: via $name is drawn by shapes, which this check does not read"
      }
      foreach key [dict keys $fields] {
        if {$key ni {VIARULE CUTSIZE LAYERS CUTSPACING ENCLOSURE ROWCOL}} {
          error "$path: via $name has + $key, which this check does not read"
        }
      }
      lassign [dict get $fields LAYERS] bottom cut top
      if {$layer ni [list $bottom $top]} {
        dict set vias $name {}
        continue
      }
      lassign [dict get $fields CUTSIZE] cut_x cut_y
      lassign [dict get $fields CUTSPACING] space_x space_y
      # a via of one cut leaves out ROWCOL
      lassign [expr {[dict exists $fields ROWCOL] ? [dict get $fields ROWCOL] : {1 1}}] rows columns
      lassign [dict get $fields ENCLOSURE] bottom_x bottom_y top_x top_y
      set enclosure [expr {$layer eq $bottom ? [list $bottom_x $bottom_y] : [list $top_x $top_y]}]
      set half_x [expr {($columns * $cut_x + ($columns - 1) * $space_x + 2 * [lindex $enclosure 0]) * $scale / 2}]
      set half_y [expr {($rows * $cut_y + ($rows - 1) * $space_y + 2 * [lindex $enclosure 1]) * $scale / 2}]
      dict set vias $name [list [expr {-$half_x}] [expr {-$half_y}] $half_x $half_y]
      continue
    }
    if {$section ne "SPECIALNETS"} {
      continue
    }

    # one path a line, as the grid builder writes them
    if {![regexp {^\s*(?:\+ (?:ROUTED|FIXED|COVER) |NEW )(\S+) (\d+)(.*)$} $line -> wire_layer wire_width rest]} {
      if {$layer in [regexp -all -inline {\S+} $line]} {
        error "$path: unread special wiring on $layer: $line"
      }
      continue
    }
    regsub {^\s*\+ SHAPE \S+} $rest "" rest
    regsub {\s*;\s*$} $rest "" rest
    set pattern {\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)\s*([A-Za-z_][^\s(]*)?}
    set matches [regexp -all -inline $pattern $rest]
    if {[llength $matches] == 0 || [string trim [regsub -all $pattern $rest ""]] ne ""} {
      error "$path: unread special wiring: $line"
    }
    set points {}
    set placed {}
    foreach {- x y via} $matches {
      set x [expr {$x eq "*" ? [lindex $points end 0] : $x * $scale}]
      set y [expr {$y eq "*" ? [lindex $points end 1] : $y * $scale}]
      lappend points [list $x $y]
      if {$via ne ""} {
        lappend placed $via
      }
    }
    if {[llength $placed]} {
      if {[llength $points] != 1} {
        error "$path: a path with a via and more than one point: $line"
      }
      set via [lindex $placed 0]
      lassign [lindex $points 0] x y
      if {[dict exists $vias $via]} {
        set pads [dict get $vias $via]
        if {[llength $pads]} {
          set pads [list $pads]
        }
      } elseif {[$tech findVia $via] ne "NULL"} {
        set pads {}
        foreach box [[$tech findVia $via] getBoxes] {
          if {[[$box getTechLayer] getName] eq $layer} {
            lappend pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      } else {
        error "$path: via $via is neither in the DEF nor in the technology"
      }
      foreach pad $pads {
        lassign $pad x1 y1 x2 y2
        lappend metal [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
      continue
    }
    if {$wire_layer ne $layer} {
      continue
    }
    set half [expr {$wire_width * $scale / 2}]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      lassign $from x1 y1
      lassign $to x2 y2
      if {$x1 == $x2} {
        lappend metal [list [expr {$x1 - $half}] [expr {min($y1, $y2)}] [expr {$x1 + $half}] [expr {max($y1, $y2)}]]
      } elseif {$y1 == $y2} {
        lappend metal [list [expr {min($x1, $x2)}] [expr {$y1 - $half}] [expr {max($x1, $x2)}] [expr {$y1 + $half}]]
      } else {
        error "$path: a diagonal special wire: $line"
      }
    }
  }
  close $in
  if {$scale eq ""} {
    error "$path: no UNITS line"
  }
  return $metal
}

# timing views of one mode, slowest corner first
if {$check in {liberty corners}} {
  lassign [netlist_ports $::env(HANDOFF_NETLIST)] declarations ports
  set mode $::env(VIEW_MODE)
  set corners [dict get {func {slow typ fast} shift {slow fast}} $mode]
  set views {}
  foreach corner $corners {
    dict set views $corner [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
  }
  define_corners {*}$corners
  dict for {corner view} $views {
    read_liberty -corner $corner $::env(HANDOFF_LIB_$view)
  }
}

# each corner's view reads back with every port of the netlist in its direction
if {$check eq "liberty"} {
  dict for {corner view} $views {
    set library bfe_$view
    if {[llength [get_lib_cells -quiet $library/bfe]] != 1} {
      verdict 0 "liberty $view: $::env(HANDOFF_LIB_$view) holds no cell bfe in a library $library"
      continue
    }
    set found {}
    foreach pin [get_lib_pins $library/bfe/*] {
      dict set found [get_full_name $pin] [get_property $pin direction]
    }
    set wrong {}
    dict for {name direction} $ports {
      if {![dict exists $found $name]} {
        lappend wrong "$name is missing"
      } elseif {[dict get $found $name] ne $direction} {
        lappend wrong "$name is [dict get $found $name], the netlist has $direction"
      }
    }
    foreach name [dict keys $found] {
      if {![dict exists $ports $name]} {
        lappend wrong "$name is not in the netlist"
      }
    }
    verdict [expr {[llength $wrong] == 0}] \
      "liberty $view: [dict size $found] ports against [dict size $ports] in the netlist[expr {[llength $wrong] ? ": [first_items $wrong]" : ""}]"
  }
}

# the views differ by corner, each faster corner with a shorter clock-to-output and minimum period
if {$check eq "corners"} {
  set order [join [lmap corner [lreverse $corners] {string map {typ typical} $corner}] " below "]

  # the model stands alone in a top of its own, timed as a chip would time it: clocks propagated into its
  # clock tree arcs, the grade's derates on its delay arcs, and the output loads of the mode's SDC
  set wrapper $::env(HANDOFF_WORK)/wrapper_$mode.v
  set out [open $wrapper w]
  puts $out "module handoff_top ([join [lmap item $declarations {lindex $item 2}] {, }]);"
  foreach item $declarations {
    puts $out "  [lindex $item 0] [lindex $item 1] [lindex $item 2];"
  }
  puts $out "  bfe u_block ([join [lmap item $declarations {format .%s(%s) [lindex $item 2] [lindex $item 2]}] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design handoff_top

  # figures count from the launching edge, so the period does not enter them
  create_clock -name core_clk -period 10 [get_ports core_clk]
  create_clock -name echo_clk -period 10 [get_ports echo_clk]
  set_propagated_clock [all_clocks]
  source $::env(GRADE_SDC)
  set in [open $::env(HANDOFF_SDC_$mode)]
  set loads 0
  foreach line [split [read $in] \n] {
    if {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]} $line -> load name]
        && [get_property [get_ports $name] direction] eq "output"} {
      set_load $load [get_ports $name]
      incr loads
    }
  }
  close $in
  verdict [expr {$loads > 0}] "corners: $loads output loads taken from $::env(HANDOFF_SDC_$mode)"

  # latest clock-to-output of every output that a clock reaches, at each corner
  set latest {}
  foreach clock [all_clocks] {
    set_output_delay 0 -clock $clock [all_outputs]
    foreach corner $corners {
      with_output_to_variable text [list report_checks -to [all_outputs] -path_delay max -format end \
        -group_path_count 100000 -endpoint_path_count 1 -corner $corner -digits 4]
      foreach line [split $text \n] {
        if {[regexp {^(\S+) \(output\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)} $line \
              -> name required arrival slack]} {
          if {![dict exists $latest $name $corner] || $arrival > [dict get $latest $name $corner]} {
            dict set latest $name $corner $arrival
          }
        }
      }
    }
    unset_output_delay -clock $clock [all_outputs]
  }
  set timed 0
  set wrong {}
  dict for {name arrivals} $latest {
    if {[dict size $arrivals] != [llength $corners]} {
      lappend wrong "$name timed at [dict keys $arrivals] only"
      continue
    }
    incr timed
    set values [lmap corner $corners {dict get $arrivals $corner}]
    if {![tcl::mathop::> {*}$values]} {
      lappend wrong "$name [join [lmap corner $corners value $values {format "%s %.4f" $corner $value}]]"
    }
  }
  verdict [expr {$timed > 0 && [llength $wrong] == 0}] \
    "corners: clock-to-output $order at $timed outputs[expr {[llength $wrong] ? ", not at: [first_items $wrong]" : ""}]"
  # minimum period of each clock port, read from the Liberty text
  set periods {}
  dict for {corner view} $views {
    set in [open $::env(HANDOFF_LIB_$view)]
    set pin ""
    set wanted 0
    while {[gets $in line] >= 0} {
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set wanted 0
      } elseif {[regexp {timing_type : minimum_period;} $line]} {
        set wanted 1
      } elseif {$wanted && [regexp {values\("(-?[\d.]+)"\)} $line -> value]} {
        dict set periods $pin $corner $value
        set wanted 0
      }
    }
    close $in
  }
  set wrong {}
  dict for {name values} $periods {
    if {[dict size $values] != [llength $corners]} {
      lappend wrong "$name has a minimum period at [dict keys $values] only"
      continue
    }
    set figures [lmap corner $corners {dict get $values $corner}]
    if {![tcl::mathop::> {*}$figures]} {
      lappend wrong "$name [join [lmap corner $corners value $figures {format "%s %s" $corner $value}]]"
    }
  }
  verdict [expr {[dict size $periods] > 0 && [llength $wrong] == 0}] \
    "corners: minimum period $order at [join [dict keys $periods] {, }][expr {[llength $wrong] ? ", not at: [first_items $wrong]" : ""}]"

  set slowest {}
  dict for {name arrivals} $latest {
    if {[dict size $arrivals] == [llength $corners]} {
      lappend slowest [list $name {*}[lmap corner $corners {dict get $arrivals $corner}]]
    }
  }
  puts "\nclock-to-output of the five latest outputs, ns"
  puts [format "%-20s[string repeat { %8s} [llength $corners]]" output {*}$corners]
  foreach row [lrange [lsort -real -decreasing -index 1 $slowest] 0 4] {
    puts [format "%-20s[string repeat { %8.4f} [llength $corners]]" {*}$row]
  }

  # the sample ports, against the flat figures of the session that wrote each view
  puts "\nsample ports, model against flat, ns"
  puts [format "%-16s %-20s %-5s %8s %8s %8s" port figure corner model flat difference]
  dict for {corner view} $views {
    set flat {}
    set in [open $::env(HANDOFF_FIGURES_$view)]
    foreach line [split [string trim [read $in]] \n] {
      lassign $line name figure value
      dict set flat $name $figure $value
    }
    close $in
    foreach figure [port_figures $::env(SAMPLE_PORTS) [list -corner $corner]] {
      lassign $figure name kind model
      set reference [dict get $flat $name $kind]
      puts [format "%-16s %-20s %-5s %8.4f %8.4f %8.4f" $name $kind $corner $model $reference [expr {$model - $reference}]]
    }
  }
}

# the abstract reads back with the DEF's pins, each pin free on its own layer and on the edge of the pin order,
# the layers under the straps closed, the straps' metal all pin or obstruction, and the chip's layers free
if {$check eq "lef"} {
  source $::env(FLOW_SETTINGS)
  read_lef $::env(TECH_LEF)
  read_lef $::env(HANDOFF_LEF)
  set tech [[ord::get_db] getTech]
  set master [[ord::get_db] findMaster bfe]
  if {$master eq "NULL" || $master eq ""} {
    error "$::env(HANDOFF_LEF) holds no macro bfe"
  }
  set units [expr {double([$tech getDbUnitsPerMicron])}]
  lassign [def_pins $::env(FINAL_DEF)] die expected

  set size [list [expr {[$master getWidth] / $units}] [expr {[$master getHeight] / $units}]]
  set die_size [list [expr {[lindex $die 2] - [lindex $die 0]}] [expr {[lindex $die 3] - [lindex $die 1]}]]
  verdict [expr {$size eq $die_size}] "lef size $size um, the DEF's die $die_size um"

  set found {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
          [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
      }
    }
    dict set found [$mterm getName] [dict create direction [$mterm getIoType] use [$mterm getSigType] shapes $shapes]
  }
  set wrong {}
  dict for {name pin} $expected {
    if {[llength [dict get $pin unread]]} {
      lappend wrong "$name has DEF items that this check does not read: [dict get $pin unread]"
      continue
    }
    if {![dict exists $found $name]} {
      lappend wrong "$name is missing"
      continue
    }
    set lef [dict get $found $name]
    foreach key {direction use} {
      if {[dict get $lef $key] ne [dict get $pin $key]} {
        lappend wrong "$name $key [dict get $lef $key], the DEF has [dict get $pin $key]"
      }
    }
    set lef_layers [shape_layers [dict get $lef shapes]]
    set def_layers [shape_layers [dict get $pin shapes]]
    if {$lef_layers ne $def_layers} {
      lappend wrong "$name layers $lef_layers, the DEF has $def_layers"
    } elseif {[sorted_shapes [dict get $lef shapes]] ne [sorted_shapes [dict get $pin shapes]]} {
      lappend wrong "$name shapes differ from the DEF's"
    }
  }
  foreach name [dict keys $found] {
    if {![dict exists $expected $name]} {
      lappend wrong "$name is not in the DEF"
    }
  }
  set shapes [tcl::mathop::+ {*}[lmap {name pin} $found {llength [dict get $pin shapes]}]]
  verdict [expr {[llength $wrong] == 0}] \
    "lef pins: [dict size $found] with $shapes shapes against [dict size $expected] in the DEF[expr {[llength $wrong] ? ": [first_items $wrong]" : ""}]"

  set supply_layers {}
  dict for {name pin} $found {
    if {[dict get $pin use] in {POWER GROUND}} {
      lappend supply_layers {*}[shape_layers [dict get $pin shapes]]
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  verdict [expr {$supply_layers eq $strap_layer}] "lef supply pins on $supply_layers, the grid's straps on $strap_layer"

  # pin and obstruction rectangles by layer, in database units
  set width [$master getWidth]
  set height [$master getHeight]
  set pin_rects {}
  dict for {name pin} $found {
    foreach shape [dict get $pin shapes] {
      dict lappend pin_rects [lindex $shape 0] [list $name {*}[lmap value [lrange $shape 1 4] {expr {round($value * $units)}}]]
    }
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # no obstruction over a pin of its own layer
  set under {}
  set count 0
  dict for {layer shapes} $pin_rects {
    set closing [entries $obstructions $layer]
    foreach shape $shapes {
      incr count
      foreach rect $closing {
        if {[overlap [lrange $shape 1 4] $rect]} {
          dict lappend under $layer [lindex $shape 0]
          break
        }
      }
    }
  }
  set covered {}
  set shapes 0
  dict for {layer names} $under {
    incr shapes [llength $names]
    set names [lsort -unique $names]
    lappend covered "$layer [llength $names] pins ([join [lrange $names 0 2] {, }][expr {[llength $names] > 3 ? ", ..." : ""}])"
  }
  verdict [expr {[llength $covered] == 0}] \
    "lef obstructions over pins: $shapes of $count pin shapes under an obstruction of their layer[expr {[llength $covered] ? ", on [join $covered {; }]" : ""}]"

  # every layer under the straps closed over the die, but for its own pins
  set strap_level [[$tech findLayer $strap_layer] getRoutingLevel]
  set closed {}
  set open {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $strap_level} {
      continue
    }
    set name [$layer getName]
    set rects [concat [entries $obstructions $name] [lmap shape [entries $pin_rects $name] {lrange $shape 1 4}]]
    set free [expr {($width * $height - [union_area $rects [list 0 0 $width $height]]) / $units / $units}]
    if {$free > 0} {
      lappend open [format "%s %.3f um2" $name $free]
    } else {
      lappend closed $name
    }
  }
  verdict [expr {[llength $open] == 0 && [llength $closed] > 0}] \
    "lef layers under $strap_layer closed but for their pins: [join $closed {, }][expr {[llength $open] ? ", open: [join $open {, }]" : ""}]"

  # the straps' metal, from the DEF's supply wiring, lies within pins or obstructions of its layer
  set cover [concat [entries $obstructions $strap_layer] [lmap shape [entries $pin_rects $strap_layer] {lrange $shape 1 4}]]
  set bucket 10000
  set buckets {}
  foreach rect $cover {
    for {set index [expr {[lindex $rect 0] / $bucket}]} {$index <= [lindex $rect 2] / $bucket} {incr index} {
      dict lappend buckets $index $rect
    }
  }
  set metal [def_layer_metal $::env(FINAL_DEF) $strap_layer $tech]
  set hidden {}
  foreach rect $metal {
    set near {}
    for {set index [expr {[lindex $rect 0] / $bucket}]} {$index <= [lindex $rect 2] / $bucket} {incr index} {
      if {[dict exists $buckets $index]} {
        lappend near {*}[dict get $buckets $index]
      }
    }
    if {[union_area [lsort -unique $near] $rect] < [area $rect]} {
      lappend hidden [join [lmap value $rect {expr {$value / $units}}]]
    }
  }
  verdict [expr {[llength $metal] > 0 && [llength $hidden] == 0}] \
    "lef $strap_layer: [llength $metal] wire and via shapes of the DEF's supply wiring, [llength $hidden] outside pins and obstructions[expr {[llength $hidden] ? ": [first_items $hidden]" : ""}]"

  # the chip's layers hold neither pin nor obstruction
  set taken {}
  foreach layer $chip_layers {
    foreach shape [entries $pin_rects $layer] {
      lappend taken "pin [lindex $shape 0] on $layer"
    }
    if {[llength [entries $obstructions $layer]]} {
      lappend taken "[llength [entries $obstructions $layer]] obstructions on $layer"
    }
  }
  verdict [expr {[llength $taken] == 0}] \
    "lef chip layers [join $chip_layers {, }] free[expr {[llength $taken] ? ", but: [first_items $taken]" : ""}]"

  # each signal pin on the edge, layer and place of the pin order
  set order {}
  set in [open $::env(HANDOFF_PIN_ORDER)]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(north|south|east|west)\s+\d+\s+(\S+)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)$} $line -> edge name layer x y]} {
      error "$::env(HANDOFF_PIN_ORDER): unread line: $line"
    }
    dict set order $name [list $edge $layer [expr {round($x * $units)}] [expr {round($y * $units)}]]
  }
  close $in
  set wrong {}
  set signals 0
  dict for {name pin} $found {
    if {[dict get $pin use] in {POWER GROUND}} {
      continue
    }
    incr signals
    if {![dict exists $order $name]} {
      lappend wrong "$name is not in the pin order"
      continue
    }
    lassign [dict get $order $name] edge layer x y
    set rects [lmap shape [dict get $pin shapes] {lmap value [lrange $shape 1 4] {expr {round($value * $units)}}}]
    set layers [shape_layers [dict get $pin shapes]]
    if {$layers ne $layer} {
      lappend wrong "$name on $layers, the pin order gives $layer"
    }
    set side [dict get {west 0 south 1 east 2 north 3} $edge]
    set boundary [dict get [dict create west 0 south 0 east $width north $height] $edge]
    set off 0
    foreach rect $rects {
      if {[lindex $rect $side] != $boundary} {
        incr off
      }
    }
    if {$off > 0} {
      lappend wrong "$name has $off of [llength $rects] shapes off the $edge edge"
    }
    lassign [bounds $rects] x1 y1 x2 y2
    if {abs($x1 + $x2 - 2 * $x) > 2 || abs($y1 + $y2 - 2 * $y) > 2} {
      lappend wrong [format "%s centred at %.3f %.3f, the pin order gives %.3f %.3f" $name \
        [expr {($x1 + $x2) / 2 / $units}] [expr {($y1 + $y2) / 2 / $units}] [expr {$x / $units}] [expr {$y / $units}]]
    }
  }
  foreach name [dict keys $order] {
    if {![dict exists $found $name]} {
      lappend wrong "$name of the pin order is missing"
    }
  }
  verdict [expr {$signals > 0 && [llength $wrong] == 0}] \
    "lef pin order: $signals signal pins against [dict size $order] in [file tail $::env(HANDOFF_PIN_ORDER)], each on its edge and layer[expr {[llength $wrong] ? ", not: [first_items $wrong]" : ""}]"
}

# each mode's constraints stand alone and read back on the netlist into the same commands
if {$check eq "sdc"} {
  # the fast libraries, so that a name from the slow corner's, which the writing session had first, stands out
  foreach lib $::env(LIBS_FAST) {
    read_liberty $lib
  }
  read_verilog $::env(HANDOFF_NETLIST)
  foreach mode {func shift} {
    set path $::env(HANDOFF_SDC_$mode)
    set in [open $path]
    set text [read $in]
    close $in
    set outside {}
    foreach line [split $text \n] {
      if {[regexp {^\s*source\s} $line] || [regexp {build/|/opt/|::env|SIGNOFF_MODE} $line]} {
        lappend outside [string range $line 0 80]
      }
    }
    verdict [expr {[llength $outside] == 0}] \
      "sdc $mode: names no file or variable outside itself[expr {[llength $outside] ? ", has: [first_items $outside]" : ""}]"

    link_design bfe
    read_sdc $path
    set again $::env(HANDOFF_WORK)/readback_$mode.sdc
    write_sdc -digits 4 $again
    set in [open $again]
    set written [read $in]
    close $in
    regsub -all -line {^(set_driving_cell) -library \S+} $written {\1} written
    set before [lsearch -all -inline -not -regexp [split $text \n] {^#|^\s*$}]
    set after [lsearch -all -inline -not -regexp [split $written \n] {^#|^\s*$}]
    set first ""
    for {set i 0} {$i < max([llength $before], [llength $after])} {incr i} {
      if {[lindex $before $i] ne [lindex $after $i]} {
        set first "line [expr {$i + 1}]: [string range [lindex $before $i] 0 80] | [string range [lindex $after $i] 0 80]"
        break
      }
    }
    verdict [expr {$first eq ""}] \
      "sdc $mode: [llength $before] commands read back on the netlist and written again[expr {$first ne "" ? " differ at $first" : " alike"}]"
  }
}

if {$failures > 0} {
  puts "check_views $check: $failures failed"
  exit 1
}
puts "check_views $check: passed"
