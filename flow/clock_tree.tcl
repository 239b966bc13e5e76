# clock tree cells and nets
proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_above {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || [clock_pin [$driver getInst]] eq "NULL"} {
    return NULL
  }
  return [[clock_pin [$driver getInst]] getNet]
}

# from a cell to the nearest other cell on a net, in um
proc reach {inst net} {
  lassign [$inst getLocation] x y
  set nearest ""
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [[$iterm getInst] getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
  }
  return [expr {double($nearest) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

# latest and earliest clock arrival at the registers and macros of core_clk, at the slow corner
proc clock_arrivals {block} {
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          lappend arrivals [arrival $iterm]
        }
      }
    }
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# where a clock net's driver stands, a cell's output pin or a port
proc clock_run_source {net} {
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
    return [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "clock runs: clock net [$net getName] has no driver"
}

# Repeaters on long clock runs. For each clock of clock_run_reach, a net of its tree above the registers
# and macros, the port's net included, whose loads lie farther from the driver than the reach, gets a
# repeater of clock_run_buffer for each side of the driver that has such a load, halfway to that side's
# farthest load. Sides split along the axis of the wider spread of driver and loads. The nets on both
# sides of a new repeater are looked at again, so that no run stays longer than the reach. Returns the new
# nets.
proc repeat_clock_runs {block} {
  set dbu [$block getDbUnitsPerMicron]
  set new_nets {}
  foreach {clock reach} $::clock_run_reach {
    set port [$block findBTerm $clock]
    if {$port eq "NULL"} {
      error "clock runs: clock_run_reach names $clock, which is no port"
    }
    set limit [expr {$reach * $dbu}]
    set queue [list [$port getNet]]
    set seen {}
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set loads {}
      set leaf 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ([$master isSequential] && [$master getName] ne $::clock_gate_master)} {
          set leaf 1
        }
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
      if {$leaf || [llength $loads] == 0} {
        continue
      }
      lassign [clock_run_source $net] source_x source_y
      set xs [lmap load $loads {lindex $load 1}]
      set ys [lmap load $loads {lindex $load 2}]
      set axis [expr {[tcl::mathfunc::max $source_x {*}$xs] - [tcl::mathfunc::min $source_x {*}$xs] >=
        [tcl::mathfunc::max $source_y {*}$ys] - [tcl::mathfunc::min $source_y {*}$ys] ? 1 : 2}]
      set origin [expr {$axis == 1 ? $source_x : $source_y}]
      set sides [dict create]
      foreach load $loads {
        dict lappend sides [expr {[lindex $load $axis] < $origin}] $load
      }
      set split 0
      dict for {side members} $sides {
        set far {}
        set far_distance 0
        foreach load $members {
          lassign $load iterm x y
          set distance [expr {abs($x - $source_x) + abs($y - $source_y)}]
          if {$distance > $far_distance} {
            set far_distance $distance
            set far $load
          }
        }
        if {$far_distance <= $limit} {
          continue
        }
        set pins [lmap load $members {
          set iterm [lindex $load 0]
          get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }]
        set x [expr {($source_x + [lindex $far 1]) / 2.0 / $dbu}]
        set y [expr {($source_y + [lindex $far 2]) / 2.0 / $dbu}]
        set count [llength $new_nets]
        insert_buffer -buffer_cell $::clock_run_buffer -load_pins $pins -location [list $x $y] \
          -buffer_name clock_run_$count -net_name clock_run_net_$count
        set new_net [[lindex $members 0 0] getNet]
        $new_net setSigType CLOCK
        lappend new_nets $new_net
        puts [format "clock runs: %s on %s at %.1f %.1f um for %d loads up to %.0f um away" \
          [[[net_driver $new_net] getInst] getName] [$net getName] $x $y [llength $members] \
          [expr {$far_distance / $dbu}]]
        lappend queue $new_net
        set split 1
      }
      if {$split} {
        lappend queue $net
        continue
      }
      foreach load $loads {
        foreach output [[[lindex $load 0] getInst] getITerms] {
          set next [$output getNet]
          if {[$output isOutputSignal] && $next ne "NULL" && [$next getSigType] eq "CLOCK" && $next ni $seen} {
            lappend seen $next
            lappend queue $next
          }
        }
      }
    }
  }
  return $new_nets
}
