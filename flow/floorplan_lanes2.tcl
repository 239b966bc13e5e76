source $::env(FLOW_SETTINGS)

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc size_of {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc micron {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# areas, for the utilization that the outline gives
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  lassign [size_of [$inst getMaster]] width height
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
set core_width $core_width_fixed
set core_height $core_height_fixed
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin_x}] [expr {$core_y1 + $core_margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# the LEF pitches miss the cell grid on Metal1 to Metal5, so those tracks follow the sites
set track 0.42
make_tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch $track
}

# macros by master and generate index
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_index $found]
}

proc compare_index {a b} {
  set name_a [$a getName]
  set name_b [$b getName]
  if {[regexp {\[(\d+)\\?\]} $name_a -> index_a] && [regexp {\[(\d+)\\?\]} $name_b -> index_b]
      && $index_a != $index_b} {
    return [expr {$index_a - $index_b}]
  }
  return [string compare $name_a $name_b]
}

set banks [macros_of $bank_master]
set tables [macros_of $table_master]
set overlaps [macros_of $overlap_master]
# the low half goes west, beside lane 0
if {[string match *high* [[lindex $overlaps 0] getName]]} {
  set overlaps [lreverse $overlaps]
}
set seams [macros_of $seam_master]
foreach {group count} [list banks 4 tables 2 overlaps 2 seams 1] {
  if {[llength [set $group]] != $count} {
    error "floorplan: expected $count $group, found [llength [set $group]]"
  }
}

lassign [size_of [[lindex $banks 0] getMaster]] bank_width bank_height
lassign [size_of [[lindex $tables 0] getMaster]] table_width table_height
lassign [size_of [[lindex $overlaps 0] getMaster]] overlap_width overlap_height
lassign [size_of [[lindex $seams 0] getMaster]] seam_width seam_height

# column stacks
# Each column holds one face-to-face bank pair, the echo gap above it and a table in the north corner.
# The east column also holds the seam table under its banks, and sets the bank height for both columns.
foreach name {bank_channel table_channel echo_gap store_channel seam_channel} {
  set gap($name) [expr {round([set $name] / $row_height) * $row_height}]
}
set seam_y [expr {$core_y0 + $overlap_height + $gap(store_channel)}]
set bank_y [expr {$seam_y + $seam_height + $gap(seam_channel)}]
set bank_y [expr {$core_y0 + ceil(($bank_y - $core_y0) / $row_height - 1e-6) * $row_height}]
set echo_y0 [expr {$bank_y + 2 * $bank_height + $gap(bank_channel)}]
set echo_y1 [expr {$echo_y0 + $gap(echo_gap)}]
set top_table_y [expr {$core_y1 - $table_height}]
set gap(north_table_channel) [expr {$top_table_y - $echo_y1}]
set gap(west_store_channel) [expr {$bank_y - $core_y0 - $overlap_height}]
if {$gap(north_table_channel) < $gap(table_channel) - 1e-6} {
  error [format "floorplan: the north table channel came out at %.2f um" $gap(north_table_channel)]
}

proc put {inst x y orient} {
  global core_x0 core_y0 site_width row_height
  set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# a strip between the core edge and each column carries the wires that join its gaps
set west_x [expr {$core_x0 + $edge_strip}]
set east_x [expr {$core_x1 - $edge_strip}]
set east_bank_x [expr {$east_x - $bank_width}]
set east_table_x [expr {$east_x - $table_width}]
set east_overlap_x [expr {$east_x - $overlap_width}]

# banks in face-to-face pairs, 0 and 1 west, 2 and 3 east
set upper_y [expr {$bank_y + $bank_height + $gap(bank_channel)}]
put [lindex $banks 0] $west_x $upper_y R0
put [lindex $banks 1] $west_x $bank_y MX
put [lindex $banks 2] $east_bank_x $upper_y MY
put [lindex $banks 3] $east_bank_x $bank_y R180

# sin/cos tables in the north corners, pins south
put [lindex $tables 0] $west_x $top_table_y R0
put [lindex $tables 1] $east_table_x $top_table_y MY

# overlap store and seam table, pins north
put [lindex $overlaps 0] $west_x $core_y0 MX
put [lindex $overlaps 1] $east_overlap_x $core_y0 R180
put [lindex $seams 0] [expr {$east_x - $seam_width}] $seam_y R180

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# echo stage regions
foreach {stage x0 x1} [list stage1 $core_x0 [expr {$core_x0 + $echo_region_width}] \
                            stage2 [expr {$core_x1 - $echo_region_width}] $core_x1] {
  set region [odb::dbRegion_create $block echo_$stage]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [micron $x0] [micron [expr {$echo_y0 + $macro_halo}]] \
    [micron $x1] [micron [expr {$echo_y1 - $macro_halo}]]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "*u_echo_pipe*${stage}_*" [$inst getName]]} {
      $region addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "floorplan: no echo $stage registers found"
  }
  puts "floorplan: $members echo $stage registers held in echo_$stage"
}

# a partial blockage keeps lane logic out of the echo gap, where the echo registers, the edge registers
# and the bus repeaters still fit at the density given
set column_width [expr {max($bank_width, $table_width, $overlap_width, $seam_width) + $macro_halo}]
set west_x1 [expr {$west_x + $column_width}]
set east_x0 [expr {$east_x - $column_width}]
proc block {x0 y0 x1 y1 {density {}}} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [micron $x0] [micron $y0] [micron $x1] [micron $y1]]
  if {$density ne ""} {
    $blockage setMaxDensity $density
  }
}
block [expr {$core_x0 + $echo_region_width}] $echo_y0 $west_x1 $echo_y1 $echo_gap_density
block $east_x0 $echo_y0 [expr {$core_x1 - $echo_region_width}] $echo_y1 $echo_gap_density

# Lane logic that spreads into a bank channel sends its wires out through the channel mouth, which global
# routing found crowded. The rows in the middle of each bank channel are taken away, and the rows beside
# the halos keep room for the banks' own edge registers, hold cells and ties.
# The seam table spans the east column, so the store channel under it opens only onto the centre and the
# edge strip. The placer filled it with about 2,900 blender cells, whose wires overflowed the edge strip in
# global routing. Only a band of rows in front of the high overlap half's pins is kept, for its own
# registers, hold cells and ties, and the channel above the band is left to routing. A partial blockage did
# not serve, since legalization cleared it and moved capture registers up to 540 um from their pins.
set band_y [expr {$core_y0 + $overlap_height + $macro_halo + $store_band}]
block $east_x0 $band_y $core_x1 [expr {$seam_y - $macro_halo}]

set middle [expr {$bank_y + $bank_height + $gap(bank_channel) / 2.0}]
set y0 [expr {$middle - $bank_channel_keepout / 2.0}]
set y1 [expr {$middle + $bank_channel_keepout / 2.0}]
block $west_x $y0 [expr {$west_x + $bank_width}] $y1
block $east_bank_x $y0 $east_x $y1

# pins
set span_x0 [expr {$west_x1 + $pin_margin}]
set span_x1 [expr {$east_x0 - $pin_margin}]
set die_x1 [expr {$core_x1 + $core_margin_x}]
set die_y1 [expr {$core_y1 + $core_margin_y}]
set pin_rows {}

proc pin_at {name layer x y edge} {
  global pin_rows
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lappend pin_rows [list $edge $name $layer \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc spread {names layer x0 x1 y edge} {
  set count [llength $names]
  set step [expr {($x1 - $x0) / $count}]
  set index 0
  foreach name $names {
    pin_at $name $layer [expr {$x0 + ($index + 0.5) * $step}] $y $edge
    incr index
  }
}

proc bus {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# input stream, north, by lane. The tables leave the north edge free beyond their inner sides, so the input
# stream spreads over that span and the output stream keeps to the span between the columns.
proc stream_pins {data controls scan span_x0 span_x1 y edge} {
  global stream_pin_layer scan_pin_layer
  set control_width 60.0
  set slot [expr {($span_x1 - $span_x0 - $control_width) / 4.0}]
  for {set group 0} {$group < 4} {incr group} {
    set x0 [expr {$span_x0 + $group * $slot + ($group >= 2 ? $control_width : 0)}]
    spread [bus $data [expr {32 * $group}] [expr {32 * $group + 31}]] $stream_pin_layer $x0 [expr {$x0 + $slot}] $y $edge
  }
  set control_x0 [expr {$span_x0 + 2 * $slot}]
  spread $controls $stream_pin_layer $control_x0 [expr {$control_x0 + $control_width}] $y $edge
  spread [bus $scan 0 31] $scan_pin_layer $span_x0 $span_x1 $y $edge
}
set north_x0 [expr {$west_x + $table_width + $macro_halo + $pin_margin}]
set north_x1 [expr {$east_x - $table_width - $macro_halo - $pin_margin}]
set north_controls {s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser core_rst_n core_clk scan_en scan_mode}
stream_pins s_axis_tdata $north_controls scan_in $north_x0 $north_x1 $die_y1 north

# output stream, south, by lane
set south_controls [concat m_axis_tvalid m_axis_tready m_axis_tlast [bus m_axis_tuser 0 13]]
stream_pins m_axis_tdata $south_controls scan_out $span_x0 $span_x1 0 south

# echo bus, west and east
set west_pins [concat [bus echo_in_data 0 63] echo_in_valid echo_clk echo_rst_n [bus echo_in_data 64 127]]
set east_pins [concat [bus echo_out_data 0 63] [list echo_out_valid {} {}] [bus echo_out_data 64 127]]
# the step is a whole number of tracks, so that both edges land on the same tracks
set count [llength $west_pins]
set step [expr {max($track, floor(($gap(echo_gap) - 2 * $pin_margin) / $count / $track) * $track)}]
set first_y [expr {round((($echo_y0 + $echo_y1) / 2.0 - ($count - 1) * $step / 2.0) / $track) * $track}]
set index 0
foreach west $west_pins east $east_pins {
  set layer [lindex $echo_pin_layers [expr {$index % [llength $echo_pin_layers]}]]
  set y [expr {$first_y + $index * $step}]
  pin_at $west $layer 0 $y west
  if {$east ne ""} {
    pin_at $east $layer $die_x1 $y east
  }
  incr index
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a pin: $unplaced"
}

set out [open $::env(FLOW_DIR)/pin_order.txt w]
puts $out "# edge index port layer x_um y_um"
foreach edge {north south west east} {
  set rows {}
  foreach row $pin_rows {
    if {[lindex $row 0] eq $edge} {
      lappend rows $row
    }
  }
  set key [expr {$edge in {north south} ? 3 : 4}]
  set index 0
  foreach row [lsort -real -index $key $rows] {
    lassign $row edge name layer x y
    puts $out [format "%-5s %3d %-20s %-6s %9.3f %9.3f" $edge $index $name $layer $x $y]
    incr index
  }
}
close $out

set out [open $::env(FLOW_DIR)/floorplan.txt w]
puts $out [format "core_area_um2 %.0f" [expr {$core_width * $core_height}]]
puts $out [format "core_width_um %.2f" $core_width]
puts $out [format "core_height_um %.2f" $core_height]
puts $out [format "cell_area_um2 %.0f" $cell_area]
puts $out [format "macro_area_um2 %.0f" $macro_area]
puts $out [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $out [format "west_column_x1_um %.2f" $west_x1]
puts $out [format "east_column_x0_um %.2f" $east_x0]
puts $out [format "echo_gap_y_um %.2f %.2f" $echo_y0 $echo_y1]
foreach name [lsort [array names gap]] {
  puts $out [format "%s_um %.2f" $name $gap($name)]
}
close $out

write_db $::env(FLOW_DIR)/1_floorplan.odb
