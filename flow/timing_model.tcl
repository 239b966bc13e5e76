source flow/port_figures.tcl

# one corner and mode a session, because with slow and fast loaded the fast view took the slow corner's minimum
# period
set mode $::env(VIEW_MODE)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(ROUTED_DB)
read_spef $::env(HANDOFF_SPEF)

# on the built tree
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name bfe_$::env(VIEW_NAME) -cell_name bfe $::env(VIEW_LIB)

# flat figures of the sample ports on the terms of the model's arcs, which hold no clock uncertainty
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}
set out [open $::env(VIEW_FIGURES) w]
foreach figure [port_figures $::env(SAMPLE_PORTS) {}] {
  puts $out [format "%-16s %-20s %8.4f" {*}$figure]
}
close $out
