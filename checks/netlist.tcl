# Verilog netlist of a placed or routed DEF, for gate-level simulation

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# Verilog keeps instances and nets in one name space, and the simulator
# refuses a net named like an instance, so such nets get a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] != "NULL" } {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "Nets renamed apart from instances: $renamed"

write_verilog $::env(CHECK_NETLIST)
