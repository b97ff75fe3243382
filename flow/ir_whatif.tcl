# Static drop with one group of layers made nearly lossless, to see where the drop lies

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Instance power from a sign-off run's power table
set table [open $::env(IR_POWER)]
gets $table
set count 0
while { [gets $table line] >= 0 } {
  lassign [split $line "\t"] name cell internal switching leakage total
  # The database keeps the DEF's escaped brackets
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst == "NULL" } {
    error "Instance $name of the power table is not in the layout."
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $total
  incr count
}
close $table
if { $count == 0 } {
  error "The power table $::env(IR_POWER) is empty."
}

foreach net [$block getNets] {
  if { [$net getSigType] == "POWER" } {
    set_pdnsim_net_voltage -net [$net getName] -voltage $::env(IR_SUPPLY)
  } elseif { [$net getSigType] == "GROUND" } {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

# Layer groups
set groups {
  none {}
  top_metal {TopMetal1 TopVia2 TopMetal2}
  top_metal2 {TopMetal2}
  via_stack {Via1 Via2 Via3 Via4 TopVia1}
  metal1 {Metal1}
}
if { ![dict exists $groups $::env(IR_GROUP)] } {
  error "Unknown layer group $::env(IR_GROUP)."
}
foreach name [dict get $groups $::env(IR_GROUP)] {
  set layer [$tech findLayer $name]
  $layer setResistance [expr { [$layer getResistance] * 1e-4 }]
}

# The supply pins on TopMetal2 are the sources, as at the chip's ring
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(IR_OUT)/${net}_$::env(IR_GROUP).csv
}
