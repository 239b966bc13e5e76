# floorplan
set core_utilization 62.0
set core_aspect 1.6
# the outline fixed at RTL freeze: the synthesized cell area and the macro area at 62 %, 1.6:1, on the site
# and row grid. Later releases keep it, so that the pins, macros and grid stay where they are.
set core_width_fixed 2566.08
set core_height_fixed 1602.72
set core_margin_x 10.08
set core_margin_y 11.34
set edge_strip 40.0
set macro_halo 20.0

set bank_master RM_IHPSG13_2P_256x32_c2_bm_bist
set table_master RM_IHPSG13_1P_512x32_c2_bm_bist
set overlap_master RM_IHPSG13_1P_256x64_c2_bm_bist
set seam_master RM_IHPSG13_1P_64x64_c2_bm_bist

# gaps in the macro columns in um, rounded to rows. The bank channels take what the core height leaves.
set seam_column east
set bank_channel_least 80.0
set table_channel 52.92
set store_channel 71.82
set seam_channel 56.70
set back_gap 11.34
set echo_gap 86.94

# echo stages and partial blockages
set echo_region_width 360.0
set echo_gap_density 20.0
set bank_channel_keepout 35.0

# pins
set pin_sides {
  s_axis_* north core_clk north core_rst_n north scan_en north scan_mode north scan_in* north
  m_axis_* south scan_out* south
  echo_in_* west echo_clk west echo_rst_n west
  echo_out_* east
}
set pin_margin 10.0
set stream_pin_layer Metal2
set scan_pin_layer Metal4
set echo_pin_layers {Metal3 Metal5}

# scan replacement
set scan_flops {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}

# power grid
set rail_layer Metal1
set rail_width 0.44
set strap_layer TopMetal1
# two straps of 16 um in 100.8 um meet the 25% least density of the top layer without fill, with half the
# rail via stacks of 8 um straps at 50.4 um
set strap_width 16.0
set strap_pitch 100.8
# four cuts across keep each rail via stack to about 2 um of the tracks under a strap
set via_columns 4
# from the core's west edge to the first strap's centre line. A strap stands over the east bank channel
# mouths at this offset, and global routing meets its reserve there all the same.
set strap_offset 14.88
set macro_pin_layer Metal4
set macro_strap_layer Metal5
set macro_strap_width 2.0
# every macro supply pin, the shortest 18.9 um long, is crossed by a strap of its net
set macro_strap_pitch 15.0

# placement
set place_density 0.70
# sign-off read a reset recovery 0.23 ns and a bank read 0.18 ns below the layout stages' figures, both on
# long wires at the slow corner
set setup_margin 0.2
set region_utilization_limit 70.0
# a clock gate's registers are grouped within this many um of a group's centre, and a group with fewer
# registers than gate_group_least joins the nearest other group of that gate if one lies within twice that.
# At 250 um the farthest registers stood 505 um from their gate, and a bank's gated branch missed the sink
# transition.
set gate_group_reach 200.0
set gate_group_least 4

# scan chains
set scan_chains 32
set echo_chain 0
set scan_chain_limit 800
set scan_band 30.0
set synchronizer_first_stages {*u_core_reset_sync*first_stage* *u_echo_reset_sync*first_stage*}

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5
set chip_layers {TopMetal2}

# clock tree
set cts_cluster_size 8
set cts_max_skew 0.1
set cts_sink_slew 0.2
set clock_slew_limit 0.5
set clock_gate_master sg13g2_slgcp_1
# clocks whose trees run no wire above the registers farther than this many um from its driver to a load;
# the ECO stage gives a longer run a repeater of clock_run_buffer on the routed database. The echo registers stand at the west edge (input stage)
# and the east edge (output stage), so the echo tree's root stands mid-core, about 1,300 um from its port and
# from its branches on either side. In the release 1.4 layout, sign-off read 0.518 ns at the slow corner at
# the far west branches, over the clock limit of 0.5 ns, and 0.441 ns at the root. The core_clk tree runs
# up to 1,272 um, with 0.372 ns at most, and keeps the tree as built.
set clock_run_reach {echo_clk 700.0}
set clock_run_buffer sg13g2_buf_16
# after routing, a table macro's clock is brought to within this much of the tree's earliest register
# arrival at the slow corner, from nets within this many um of the macro's clock buffer, as long as the
# tree's spread stays within this bound, 0.1 ns inside the specification's skew of 0.6 ns. A feed 418 um off
# took its trunk round the lower east table through the edge strip and overflowed global routing there.
set table_clock_tolerance 0.05
set macro_clock_reach 300.0
set table_clock_spread 0.5
set early_clock_masters [list $table_master]
# macros whose clock pins get a buffer of their own in the clock tree stage, ahead of their capture registers
set lead_clock_masters {}
set lead_clock_margin 0.15
set lead_clock_share 150.0
set lead_clock_buffer sg13g2_buf_8
set tie_cells {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set tie_group_size 8
set tie_group_span 40.0
set trunk_rule clock_trunk
set hold_margin 0.1
# Sign-off read fast-corner hold up to 0.11 ns below the flow's own figure at the seam table's inputs,
# whose clock runs 0.2 ns behind their registers'. The macro clock pins take 0.1 ns of hold uncertainty
# in the flow, the constraints' 0.05 ns and 0.05 ns more, so that only macro inputs get the wider margin.
set macro_hold_uncertainty 0.1
set slew_margin 20
# sign-off scales the slow corner's capacitance by 1.12
set cap_margin 15

# global route
# capacity held back on each layer, which the plan derives: 0.1 everywhere for later ECOs, 0.2 more on
# Metal2 and Metal3 for the pin access that global routing does not count, and 0.05 more on Metal4 and
# Metal5 for the clock trunks at twice the width and spacing. Metal3 keeps only 0.05 for ECOs, since
# release 1.2 came out one track over on one Metal3 edge at the mouth of the east bank channel with 0.3.
set route_adjustments {Metal2 0.3 Metal3 0.25 Metal4 0.15 Metal5 0.15}

# detailed route
set route_threads 8
set antenna_diode sg13g2_antennanp

# power recovery after routing: the share of the paths with setup slack to spare whose cells are made
# smaller, and how far above the worst setup slack before the step they stop
set power_recovery_paths 100
set power_setup_margin 0.15
# After routing the repairs may give 20 % of cell area for 1 % of the period, against about 3 % by default.
# The outline is fixed, and the few ends left there are slow logic paths, whose repair was otherwise taken
# back as too costly.
set eco_area_per_period 20
