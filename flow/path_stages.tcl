# One path, stage by stage with its clocks, and the loads of the nets along it

# The sign-off run's session unless TIMING_SESSION names another (layout_session.tcl)
set session [expr { [info exists ::env(TIMING_SESSION)] ? $::env(TIMING_SESSION) : "signoff_session.tcl" }]
source [file join [file dirname [info script]] $session]

set path_delay $::env(PATH_DELAY)
set path [lindex [find_timing_paths -path_delay $path_delay -from [get_pins $::env(PATH_FROM)] \
  -to [get_pins $::env(PATH_TO)]] 0]
if { $path eq "" } {
  error "no $path_delay path from $::env(PATH_FROM) to $::env(PATH_TO)"
}
report_checks -path_delay $path_delay -from [get_pins $::env(PATH_FROM)] -to [get_pins $::env(PATH_TO)] \
  -format full_clock_expanded -fields {slew capacitance fanout input_pins nets} -digits 5

# Loads of the named nets
foreach name $::env(PATH_NETS) {
  report_net -digits 5 [get_nets $name]
}
