source flow/settings.tcl

# floorplan of the two-lane derivative
# the outline from its first synthesis: 805,983 um2 of cells and 998,891 um2 of macros at 62 %, 1.6:1, on
# the site and row grid (4,498 sites by 357 rows)
set core_width_fixed 2159.04
set core_height_fixed 1349.46
set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set bank_channel 102.06
# global routing overflowed by 4 tracks on Metal3 and Metal5 where the blender's wires enter the east store
# channel at the centre's edge, 57 um of rows over the high overlap half at 71.82 um
set store_channel 113.40
set store_band 30.24

# clock tree
# The two-lane bank reads in 7.26 ns at the slow corner with the late derate, which leaves 0.15 ns with
# ideal clocks. The banks' clocks get buffers of their own ahead of their capture registers in the clock
# tree stage, and after routing they are brought forward again like the tables' where they lag.
set lead_clock_masters [list $bank_master]
set early_clock_masters [list $table_master $bank_master]
# The derivative's core is 407 um narrower. Its echo tree runs up to 1,123 um, and sign-off read 0.341 ns
# at most on its clock pins at the slow corner in the release 1.3 layout, so it keeps the tree as built.
set clock_run_reach {}

# clock gate copies
# A gate's registers lie closer together than at four lanes (the median distance from a gate's register
# centre is 137 um against 196 um), and a reach of 200 um keeps most gates in one or two groups. Against
# 100 um the copies fall from 384 to 158, the clock tree takes 1.1 mW less and the bank reads gain 0.1 ns.
set gate_group_reach 200.0
