# Instance power of the final netlist from a pin activity table

foreach lib $::env(GLITCH_POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(GLITCH_NETLIST)
link_design savory_edc
read_spef $::env(GLITCH_SPEF)

# Port loads and drivers only, and no clock, as in the sign-off run's power
# analysis, whose figure this reproduces
source $::env(GLITCH_PORTS_SDC)
set_cmd_units -time ns -capacitance pF -resistance kOhm

# Activity per pin, in transitions per second, read as transitions per ns
set table [open $::env(GLITCH_ACTIVITY)]
gets $table
while { [gets $table line] >= 0 } {
  lassign [split $line "\t"] name density duty
  set activity($name) [list [expr { $density * 1e-9 }] $duty]
}
close $table

set missing [open $::env(GLITCH_OUT)/unannotated.txt w]
set count 0
set left 0
foreach pin [get_pins -hierarchical *] {
  # get_nets -of_objects also names a net for an unconnected pin, so the pin's own net is asked
  if { [get_property $pin direction] == "internal" || [$pin net] == "NULL" } {
    continue
  }
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if { [info exists activity($name)] } {
    lassign $activity($name) density duty
    set_power_activity -pins $pin -density $density -duty $duty
    incr count
  } else {
    puts $missing $name
    incr left
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if { [get_property $port direction] != "input" } {
    continue
  }
  if { [info exists activity($name)] } {
    lassign $activity($name) density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  } else {
    puts $missing $name
    incr left
  }
}
close $missing
puts "PINS $count"
puts "UNANNOTATED $left"

report_power -digits 6
report_power -instances [get_cells *] -digits 9 > $::env(GLITCH_OUT)/instances.txt
