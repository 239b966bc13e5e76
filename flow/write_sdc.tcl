# all three corners, so that each port budget counts from one register that is near the mean arrival at every corner
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ROUTED_DB)
read_spef $::env(HANDOFF_SPEF)

set mode $::env(HANDOFF_MODE)
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC)

set written $::env(HANDOFF_SDC).written
write_sdc -digits 4 $written
set in [open $written]
set text [read $in]
close $in
file delete $written
# the writer names the first corner's library on each driving cell, which no other corner has
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set out [open $::env(HANDOFF_SDC) w]
puts $out "# mode $mode of $::env(SDC) on the routed block, with the port budgets resolved against its clock tree"
puts -nonewline $out $text
close $out
