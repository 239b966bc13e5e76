source flow/settings.tcl

# floorplan of the two-lane derivative
# the outline from its first synthesis: 805,983 um2 of cells and 998,891 um2 of macros at 62 %, 1.6:1, on
# the site and row grid (4,498 sites by 357 rows)
set core_width_fixed 2159.04
set core_height_fixed 1349.46
set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set bank_channel 102.06
