# resistance of one cut on each via layer, from the technology LEF. Every cut layer must give one, and a
# LEF without cut layers is an error, so that no via layer keeps another resistance unnoticed.
proc kit_cut_resistance {} {
  set in [open $::env(TECH_LEF)]
  set text [read $in]
  close $in
  set cuts {}
  set missing {}
  set layer ""
  foreach line [split $text \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set type ""
      set ohms ""
    } elseif {$layer ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
      if {$type eq "CUT"} {
        if {$ohms eq ""} {
          lappend missing $layer
        } else {
          dict set cuts $layer $ohms
        }
      }
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> value]} {
      set type $value
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
      set ohms $value
    }
  }
  if {[llength $missing] > 0} {
    error "kit_cut_resistance: no RESISTANCE for the cut layers [join $missing {, }] in $::env(TECH_LEF)"
  }
  if {[dict size $cuts] == 0} {
    error "kit_cut_resistance: no cut layer in $::env(TECH_LEF)"
  }
  return $cuts
}
