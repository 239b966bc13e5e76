set stage_input 3_pdn.odb
source flow/load.tcl
source flow/report.tcl

# capture flip-flops at the macro outputs
# Every macro output goes into a flip-flop that must stand at its pins, because the read leaves little of
# the cycle for wire. The timing-driven placer pulled these flip-flops toward their loads in the center, up
# to a millimetre away. Each one is put in front of its pin, beyond the halo, and held there through
# global placement, so that the placer's buffers on the read nets stay short. Detailed placement
# legalizes them with the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_twins [lmap name $scan_flops {regsub {^sg13g2_d} $name sg13g2_sd}]
set captures {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[[$flop getMaster] getName] ni $scan_twins || [[$load getMTerm] getName] ne "D"} {
        continue
      }
      set height [[$flop getMaster] getHeight]
      set gap [expr {round($macro_halo * $dbu)}]
      if {$y > $middle} {
        set flop_y [expr {[$box yMax] + $gap}]
      } else {
        set flop_y [expr {[$box yMin] - $gap - $height}]
      }
      $flop setLocation [expr {$x - [[$flop getMaster] getWidth] / 2}] $flop_y
      $flop setPlacementStatus FIRM
      lappend captures $flop
    }
  }
}
puts "place: [llength $captures] capture flip-flops held at their macro pins"

global_placement -timing_driven -density $place_density
foreach flop $captures {
  $flop setPlacementStatus PLACED
}

estimate_parasitics -placement
stage_report 4_place
write_db $::env(FLOW_DIR)/4_place.odb
