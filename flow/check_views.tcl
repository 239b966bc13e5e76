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

# timing views
if {$check in {liberty corners}} {
  lassign [netlist_ports $::env(HANDOFF_NETLIST)] declarations ports
  set corners {slow typ fast}
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::env(HANDOFF_LIB_$corner)
  }
}

# each corner's view reads back with every port of the netlist in its direction
if {$check eq "liberty"} {
  foreach corner $corners {
    set library bfe_$corner
    if {[llength [get_lib_cells -quiet $library/bfe]] != 1} {
      verdict 0 "liberty $corner: $::env(HANDOFF_LIB_$corner) holds no cell bfe in a library $library"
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
      "liberty $corner: [dict size $found] ports against [dict size $ports] in the netlist[expr {[llength $wrong] ? ": [first_items $wrong]" : ""}]"
  }
}

# the views differ by corner, fast clock-to-output below typical and typical below slow
if {$check eq "corners"} {
  # the model stands alone in a top of its own, timed as a chip would time it: clocks propagated into its
  # clock tree arcs, the grade's derates on its delay arcs, and the output loads of the functional SDC
  set wrapper $::env(HANDOFF_WORK)/wrapper.v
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
  set in [open $::env(HANDOFF_FUNC_SDC)]
  set loads 0
  foreach line [split [read $in] \n] {
    if {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]} $line -> load name]
        && [get_property [get_ports $name] direction] eq "output"} {
      set_load $load [get_ports $name]
      incr loads
    }
  }
  close $in
  verdict [expr {$loads > 0}] "corners: $loads output loads taken from $::env(HANDOFF_FUNC_SDC)"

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
    lassign [lmap corner $corners {dict get $arrivals $corner}] slow typ fast
    if {!($fast < $typ && $typ < $slow)} {
      lappend wrong [format "%s slow %.4f typ %.4f fast %.4f" $name $slow $typ $fast]
    }
  }
  verdict [expr {$timed > 0 && [llength $wrong] == 0}] \
    "corners: clock-to-output fast below typical below slow at $timed outputs[expr {[llength $wrong] ? ", not at: [first_items $wrong]" : ""}]"
  # minimum period of each clock port, read from the Liberty text
  set periods {}
  foreach corner $corners {
    set in [open $::env(HANDOFF_LIB_$corner)]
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
    lassign [lmap corner $corners {dict get $values $corner}] slow typ fast
    if {!($fast < $typ && $typ < $slow)} {
      lappend wrong "$name slow $slow typ $typ fast $fast"
    }
  }
  verdict [expr {[dict size $periods] > 0 && [llength $wrong] == 0}] \
    "corners: minimum period fast below typical below slow at [join [dict keys $periods] {, }][expr {[llength $wrong] ? ", not at: [first_items $wrong]" : ""}]"

  set slowest {}
  dict for {name arrivals} $latest {
    if {[dict size $arrivals] == [llength $corners]} {
      lappend slowest [list $name {*}[lmap corner $corners {dict get $arrivals $corner}]]
    }
  }
  puts "\nclock-to-output of the five latest outputs, ns"
  puts [format "%-20s %8s %8s %8s" output {*}$corners]
  foreach row [lrange [lsort -real -decreasing -index 1 $slowest] 0 4] {
    puts [format "%-20s %8.4f %8.4f %8.4f" {*}$row]
  }

  # the sample ports, against the flat figures of the session that wrote each view
  puts "\nsample ports, model against flat, ns"
  puts [format "%-16s %-20s %-5s %8s %8s %8s" port figure corner model flat difference]
  foreach corner $corners {
    set flat {}
    set in [open $::env(HANDOFF_FIGURES_$corner)]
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

# the abstract reads back, its pins equal the DEF's, and only the chip's layers stay open
if {$check eq "lef"} {
  source $::env(FLOW_SETTINGS)
  read_lef $::env(TECH_LEF)
  read_lef $::env(HANDOFF_LEF)
  set master [[ord::get_db] findMaster bfe]
  if {$master eq "NULL" || $master eq ""} {
    error "$::env(HANDOFF_LEF) holds no macro bfe"
  }
  set units [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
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

  set closed [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
  set routing {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend routing [$layer getName]
    }
  }
  set open [lsort [lmap layer $routing {expr {$layer in $closed ? [continue] : $layer}}]]
  set on_chip_layers {}
  dict for {name pin} $found {
    foreach layer [shape_layers [dict get $pin shapes]] {
      if {$layer in $chip_layers} {
        lappend on_chip_layers "$name on $layer"
      }
    }
  }
  verdict [expr {$open eq [lsort $chip_layers] && [llength $on_chip_layers] == 0}] \
    "lef obstructions on $closed, open $open, the chip's [join $chip_layers {, }][expr {[llength $on_chip_layers] ? ", pins: [first_items $on_chip_layers]" : ""}]"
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
