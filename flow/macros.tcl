# SRAM macros into the slots of the floorplan plan

source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set filled {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "BLOCK" } {
    continue
  }
  set name [$inst getName]
  # Netlist names escape their brackets (g_lane\[0\].u_bank)
  set plain [string map {\\ {}} $name]
  set found {}
  foreach slot $::plan_slots {
    lassign $slot role pattern slot_master x y orient
    if { [string match $pattern $plain] } {
      lappend found $role
      set target $slot
    }
  }
  if { [llength $found] != 1 } {
    error "Macro $name matches [llength $found] slots of the plan ($found)."
  }
  lassign $target role pattern slot_master x y orient
  if { [$master getName] != $slot_master } {
    error "Macro $name is a [$master getName], slot $role wants $slot_master."
  }
  if { [dict exists $filled $role] } {
    error "Slot $role is taken by both [dict get $filled $role] and $name."
  }
  dict set filled $role $name

  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "Macro $name in slot $role at ($x, $y) $orient"
}

foreach slot $::plan_slots {
  set role [lindex $slot 0]
  if { ![dict exists $filled $role] } {
    error "No macro of the netlist fills slot $role of the plan."
  }
}
