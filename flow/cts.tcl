set stage_input 6_place_detail.odb
source flow/load.tcl
source flow/report.tcl
source $::env(LAYOUT_HOOKS)
source $::env(CLOCK_NDR)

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
