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
