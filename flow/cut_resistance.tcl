# resistance of one cut on each via layer, from the technology LEF
proc kit_cut_resistance {} {
  set in [open $::env(TECH_LEF)]
  set cuts {}
  set layer ""
  set cut 0
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    }
  }
  close $in
  if {[dict size $cuts] == 0} {
    error "kit_cut_resistance: no cut layer with a resistance in $::env(TECH_LEF)"
  }
  return $cuts
}
