# required, actual and slack of the one endpoint in a report_checks -format end
proc endpoint_times {args} {
  with_output_to_variable text [list report_checks -format end -digits 4 {*}$args]
  if {![regexp {(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)} $text -> required actual slack]} {
    error "no timed path for report_checks $args"
  }
  list $required $actual $slack
}

# setup and hold of an input, or clock-to-output of an output, with the port delay at zero against its clock.
# Each item of ports is port:clock; scope adds options such as -corner to every report.
proc port_figures {ports scope} {
  set figures {}
  foreach item $ports {
    lassign [split $item :] name clock
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock [get_clocks $clock] $port
      set period [get_property [get_clocks $clock] period]
      lassign [endpoint_times -from $port -path_delay max {*}$scope] required actual slack
      lappend figures [list $name setup [expr {$period - $slack}]]
      lassign [endpoint_times -from $port -path_delay min {*}$scope] required actual slack
      lappend figures [list $name hold [expr {-$slack}]]
    } else {
      set_output_delay 0 -clock [get_clocks $clock] $port
      lassign [endpoint_times -to $port -path_delay max {*}$scope] required actual slack
      lappend figures [list $name clock_to_output_max $actual]
      lassign [endpoint_times -to $port -path_delay min {*}$scope] required actual slack
      lappend figures [list $name clock_to_output_min $actual]
    }
  }
  return $figures
}
