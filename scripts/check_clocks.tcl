# one corner's views only: with several corners in one session the clock latencies mix them
set started [clock milliseconds]
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(CLOCK_MODE)
read_sdc $::env(SDC)
# after the constraints, whose port loads would otherwise be timed without the wires
read_spef $::env(CLOCK_SPEF)

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set check $::env(CLOCK_CHECK)
set slew_limit $::env(CLOCK_SLEW_LIMIT)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set spread_limit $::env(CLOCK_SPREAD_LIMIT)
set block [ord::get_db_block]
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

proc clock_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

puts "corner $corner, mode $mode: [join [lmap lib $::env(CLOCK_LIBS) {file tail $lib}] {, }]"
puts "parasitics $::env(CLOCK_SPEF)"

proc clock_outputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [clock_net [$iterm getNet]]} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# trunk nets, longest first
# a clock net that drives tree cells and no register or macro clock pin, with its driving buffer
proc trunk_nets {} {
  set found {}
  foreach net [$::block getNets] {
    if {![clock_net $net]} {
      continue
    }
    set driver ""
    set leaf 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$master isBlock] || ([$master isSequential] && [llength [clock_outputs [$iterm getInst]]] == 0)} {
        set leaf 1
      }
    }
    if {!$leaf && $driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      lappend found [list [[$net getWire] getLength] $net $driver]
    }
  }
  return [lsort -integer -decreasing -index 0 $found]
}

# planted faults
# weak_buffer puts the weakest buffer on the longest trunk net, delay_cell a delay cell in place of the
# buffer on the longest trunk net below a clock's first buffer
if {[info exists ::env(CLOCK_FAULT)] && $::env(CLOCK_FAULT) ne ""} {
  set fault $::env(CLOCK_FAULT)
  set replacement [dict get {weak_buffer sg13g2_buf_1 delay_cell sg13g2_dlygate4sd3_1} $fault]
  foreach candidate [trunk_nets] {
    lassign $candidate length net driver
    set input [[$driver findITerm A] getNet]
    if {$fault eq "weak_buffer" || [llength [$input getBTerms]] == 0} {
      break
    }
  }
  puts [format "fault: %s (%s) on %s, %.1f um of wire, replaced by %s" [$driver getName] \
    [[$driver getMaster] getName] [$net getName] [expr {double($length) / [$block getDbUnitsPerMicron]}] \
    $replacement]
  replace_cell [$driver getName] $replacement
}

# the tree of a clock, from its source ports through buffers and gates to the clock pins
proc trace_tree {clock} {
  set tree [dict create nets {} pins {} cells {} registers {} macros {} others {}]
  set queue {}
  foreach port [get_property $clock sources] {
    set bterm [$::block findBTerm [get_full_name $port]]
    dict lappend tree pins $port
    lappend queue [$bterm getNet]
  }
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    dict lappend tree nets $net
    foreach iterm [$net getITerms] {
      set pin [sta::db_to_sta_pin $iterm]
      dict lappend tree pins $pin
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set outputs [clock_outputs $inst]
      if {[[$inst getMaster] isBlock]} {
        dict lappend tree macros $pin
      } elseif {[llength $outputs] > 0} {
        dict lappend tree cells $inst
        lappend queue {*}$outputs
      } elseif {[get_property $pin is_register_clock]} {
        dict lappend tree registers $pin
      } else {
        dict lappend tree others $pin
      }
    }
  }
  return $tree
}

if {$check eq "latency"} {
  puts "latency: latest arrival of the rising source edge (max path, late derates of the constraints) at every"
  puts "register and macro clock pin; the spread is the latest less the earliest of these arrivals"
}
foreach name [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set clock [get_clocks $name]
  set tree [trace_tree $clock]
  puts [format "%s tree: %d nets, %d cells, %d register and %d macro clock pins, %d other loads" $name \
    [llength [dict get $tree nets]] [llength [dict get $tree cells]] [llength [dict get $tree registers]] \
    [llength [dict get $tree macros]] [llength [dict get $tree others]]]

  # the traced tree against the timer
  set sinks [dict create]
  foreach pin [concat [dict get $tree registers] [dict get $tree macros]] {
    dict set sinks [get_full_name $pin] 1
  }
  set outside {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![dict exists $sinks [get_full_name $pin]]} {
      lappend outside [get_full_name $pin]
    }
  }
  set unclocked {}
  foreach pin [dict get $tree pins] {
    if {$name ni [lmap item [get_property $pin clocks] {get_name $item}]} {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {[llength $outside] > 0 || [llength $unclocked] > 0} {
    verdict 0 "tree $name $corner $mode" [format "%d clock pins that the timer clocks lie outside the traced tree\
      (first %s), %d pins of the tree carry no clock (first %s)" [llength $outside] [lindex $outside 0] \
      [llength $unclocked] [lindex $unclocked 0]]
  }

  # slew at every pin of the tree
  if {$check eq "slew"} {
    set worst -1
    set worst_pin ""
    set over {}
    set unread {}
    foreach pin [dict get $tree pins] {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        lappend unread [get_full_name $pin]
        continue
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $slew_limit} {
        lappend over [list $slew [get_full_name $pin]]
      }
    }
    if {[llength $unread] > 0} {
      verdict 0 "slew $name $corner $mode" "no slew at [llength $unread] pins (first [lindex $unread 0])"
    }
    set count [expr {[llength [dict get $tree pins]] - [llength $unread]}]
    if {$count == 0} {
      verdict 0 "slew $name $corner $mode" "no pins read"
    } else {
      verdict [expr {[llength $over] == 0}] "slew $name $corner $mode" \
        [format "%d pins, worst %.3f ns at %s, %d over %.3f ns" $count $worst $worst_pin [llength $over] $slew_limit]
    }
    foreach item [lsort -real -decreasing -index 0 $over] {
      puts [format "  over %.3f ns at %s" {*}$item]
    }
  }

  # latest arrival of the rising edge at each register and macro clock pin, with the late derates
  if {$check eq "latency"} {
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set earliest ""
    set latest ""
    set early {}
    set count 0
    set unread {}
    foreach pin [concat [dict get $tree registers] [dict get $tree macros]] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unread [get_full_name $pin]
        continue
      }
      set arrival [expr {$arrival - $edge}]
      lappend early [expr {[get_property $pin arrival_min_rise] - $edge}]
      incr count
      if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival [get_full_name $pin]]
      }
      if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name $pin]]
      }
    }
    if {[llength $unread] > 0} {
      verdict 0 "latency $name $corner $mode" "no arrival at [llength $unread] pins (first [lindex $unread 0])"
    }
    if {$count == 0} {
      verdict 0 "latency $name $corner $mode" "no clock pins read"
    } else {
      set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
      set faults {}
      if {[lindex $latest 0] > $insertion_limit} {
        lappend faults [format "insertion over %.3f ns" $insertion_limit]
      }
      if {$spread > $spread_limit} {
        lappend faults [format "spread over %.3f ns" $spread_limit]
      }
      verdict [expr {[llength $faults] == 0}] "latency $name $corner $mode" \
        [format "%d pins, %.3f ns at %s to %.3f ns at %s, spread %.3f ns%s" $count {*}$earliest {*}$latest $spread \
          [expr {[llength $faults] ? "; [join $faults {, }]" : ""}]]
      puts [format "  early arrivals of the same edge, for reference: %.3f to %.3f ns" \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
    }
  }
}

puts [format "check_clocks: %s at %s in %s mode, %d misses, %.1f s" $check $corner $mode $misses \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
exit [expr {$misses > 0}]
