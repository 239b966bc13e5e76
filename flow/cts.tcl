set stage_input 6_place_detail.odb
source flow/load.tcl
source flow/report.tcl
source $::env(LAYOUT_HOOKS)
source $::env(CLOCK_NDR)
source flow/clock_tree.tcl

# tie trees
# repair during placement buffered some tie nets into long chains of buffers and inverters. The timer
# leaves a constant net without slew, but sign-off holds it to the data limit, so the loads of a chain are
# tied again in small local groups and the chain is removed.
proc tie_loads {net value} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set next [expr {[string match sg13g2_inv_* $master] ? 1 - $value : $value}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend ::tie_chain $inst
          set loads [concat $loads [tie_loads [$output getNet] $next]]
        }
      }
    } else {
      lappend loads $iterm $value
    }
  }
  return $loads
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ties {}
foreach inst [$block getInsts] {
  if {[dict exists $tie_cells [[$inst getMaster] getName]]} {
    lappend ties $inst
  }
}
set tie_masters [dict create 1 [lindex $tie_cells 0] 0 [lindex $tie_cells 2]]
set groups [dict create]
foreach tie $ties {
  set master [[$tie getMaster] getName]
  set value [expr {$master eq [lindex $tie_cells 0] ? 1 : 0}]
  set net [[$tie findITerm [dict get $tie_cells $master]] getNet]
  set ::tie_chain {}
  set loads [tie_loads $net $value]
  if {[llength $::tie_chain] == 0} {
    continue
  }
  foreach {iterm load_value} $loads {
    set pin [$iterm getBBox]
    set key [list $load_value [expr {[$pin xMin] / int($tie_group_span * $dbu)}] \
      [expr {[$pin yMin] / int($tie_group_span * $dbu)}]]
    dict lappend groups $key $iterm
  }
  foreach inst $::tie_chain {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        set chain_net [$output getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $chain_net
        break
      }
    }
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
}

set new_ties 0
dict for {key iterms} $groups {
  set master [dict get $tie_masters [lindex $key 0]]
  for {set first 0} {$first < [llength $iterms]} {incr first $tie_group_size} {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] tie_split_$new_ties]
    set wire [odb::dbNet_create $block tie_split_net_$new_ties]
    incr new_ties
    [$cell findITerm [dict get $tie_cells $master]] connect $wire
    foreach iterm [lrange $iterms $first [expr {$first + $tie_group_size - 1}]] {
      $iterm disconnect
      $iterm connect $wire
    }
    set pin [[lindex $iterms $first] getBBox]
    $cell setLocation [$pin xMin] [$pin yMin]
    $cell setPlacementStatus PLACED
  }
}
global_connect
detailed_placement
puts "tie cells split from buffered chains: $new_ties"

clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
  -max_sink_slew $cts_sink_slew -apply_ndr none

# trunk nets
# a net above the leaf level drives only tree buffers and clock gates. These get the grade's rule and the
# upper layers by hand, because the tree builder would pick its own rule for them.
set block [ord::get_db_block]
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || \
        ([$master isSequential] && [$master getName] ne $clock_gate_master))} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr $trunk_rule -net [$net getName]
    lappend trunk_nets [sta::db_net_to_sta $net]
  }
}
route_on_layers $clock_layers $trunk_nets
puts "trunk nets: [llength $trunk_nets] on $clock_layers with $trunk_rule"

# registers keep their cell and place from here on
# After the tree, timing repair upsized registers in the bank channels, and the legalizer moved them up to
# 110 um from their leaf buffers, which made them the tree's latest sinks by 0.2 ns.
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "registers kept: $kept"

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
widen_hold_margins

# macro clocks ahead of their capture registers
# With two lanes a bank's read takes all but 0.15 ns of the cycle, and the tree builder balances the bank's
# clock pins with its capture registers, in the first trial 0.33 ns behind them. Each macro of
# lead_clock_masters gets a clock buffer of its own at its clock pins, fed from the branch of its earliest
# capture register, so that both share the tree down to that net. The buffer climbs that branch one net at
# a time until the pins lead the capture registers by lead_clock_margin at the slow corner, and no higher
# than a net that would bring them earlier than the tree's latest register less table_clock_spread. Feeding
# from another branch loaded a weak tree buffer and made the capture registers 0.4 ns later.
proc lead_arrivals {inst} {
  set captures {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] getName] in $::scan_twins && [[$load getMTerm] getName] eq "D"} {
        lappend captures [list [arrival [clock_pin [$load getInst]]] [$load getInst]]
      }
    }
  }
  return [lsort -real -index 0 $captures]
}

estimate_parasitics -placement
set scan_twins [lmap name $scan_flops {regsub {^sg13g2_d} $name sg13g2_sd}]
set led 0
set leading [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $lead_clock_masters} {
    continue
  }
  set inst
}]
set lead_buffers {}
foreach inst $leading {
  set pin [clock_pin $inst]
  set before [arrival $pin]
  set old [$pin getNet]
  lassign [$pin getAvgXY] found x y

  # the two banks of a pair face each other across their channel and share capture leaves, so the second
  # takes the buffer of the first
  set shared ""
  foreach entry $lead_buffers {
    lassign $entry output buffer_x buffer_y
    if {abs($buffer_x - $x) + abs($buffer_y - $y) <= $lead_clock_share * $dbu} {
      set shared $output
      break
    }
  }
  if {$shared ne ""} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq $old} {
        $iterm disconnect
        $iterm connect $shared
      }
    }
    if {[llength [$old getITerms]] == 1} {
      odb::dbInst_destroy [[net_driver $old] getInst]
      odb::dbNet_destroy $old
    }
    estimate_parasitics -placement
    puts [format "cts: clock of %s from %.3f to %.3f ns, on %s, %.3f ns ahead of its capture registers" \
      [$inst getName] $before [arrival $pin] [$shared getName] [expr {[lindex [lead_arrivals $inst] 0 0] - [arrival $pin]}]]
    continue
  }

  # the earliest capture register's leaf, or the next one with room under the fanout limit
  set net NULL
  foreach capture [lead_arrivals $inst] {
    set leaf_net [[clock_pin [lindex $capture 1]] getNet]
    if {[llength [$leaf_net getITerms]] <= $cts_cluster_size} {
      set net $leaf_net
      break
    }
  }
  if {$net eq "NULL"} {
    set net [net_above [[clock_pin [lindex [lead_arrivals $inst] 0 1]] getNet]]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $lead_clock_buffer] clock_lead_$led]
  set output [odb::dbNet_create $block clock_lead_net_$led]
  $output setSigType CLOCK
  incr led
  [$buffer findITerm X] connect $output
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $old} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  set box [$inst getBBox]
  set gap [expr {round(($macro_halo + 1.0) * $dbu)}]
  set buffer_y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + $gap : [$box yMin] - $gap}]
  $buffer setLocation $x $buffer_y
  $buffer setPlacementStatus PLACED
  lappend lead_buffers [list $output $x $buffer_y]
  if {[llength [$old getITerms]] == 1} {
    odb::dbInst_destroy [[net_driver $old] getInst]
    odb::dbNet_destroy $old
  }

  # one net up the capture branch at a time, past nets whose driver already has the fanout limit, and the
  # lowest net that gives the lead, or else the one with the largest lead
  set input [$buffer findITerm A]
  set tried {}
  while {$net ne "NULL" && [net_driver $net] ne "NULL"} {
    if {[llength [$net getITerms]] > $cts_cluster_size} {
      set net [net_above $net]
      continue
    }
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    lassign [clock_arrivals $block] earliest latest
    if {[llength $tried] > 0 && [arrival $pin] < $latest - $table_clock_spread} {
      break
    }
    set lead [expr {[lindex [lead_arrivals $inst] 0 0] - [arrival $pin]}]
    lappend tried [list $lead $net]
    if {$lead >= $lead_clock_margin} {
      break
    }
    set net [net_above $net]
  }
  set chosen [lindex [lsort -real -index 0 $tried] end 1]
  foreach entry $tried {
    if {[lindex $entry 0] >= $lead_clock_margin} {
      set chosen [lindex $entry 1]
      break
    }
  }
  $input disconnect
  $input connect $chosen
  estimate_parasitics -placement
  puts [format "cts: clock of %s from %.3f to %.3f ns, fed from %s, %.3f ns ahead of its capture registers" \
    [$inst getName] $before [arrival $pin] [$chosen getName] [expr {[lindex [lead_arrivals $inst] 0 0] - [arrival $pin]}]]
}
if {$led > 0} {
  detailed_placement
}

# sign-off extracts the slow corner with its maximum wire values, so data slew and load keep a margin
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
stage_report 7_cts
macro_hold_report 7_cts
clock_report 7_cts
write_db $::env(FLOW_DIR)/7_cts.odb
