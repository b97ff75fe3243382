# Worst setup and hold slack per interface of the routed layout at one corner and mode

# Slack, startpoint and endpoint of the worst path, read at once because the
# next search frees the path objects of this one
proc worst_path {delay args} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args] {
    set slack [get_property $path slack]
    if { $worst eq {} || $slack < [lindex $worst 0] } {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# Each side is a list of -from and -to arguments. An interface gives the worst of its sides.
proc report_interface {name sides} {
  foreach delay {max min} check {setup hold} {
    set worst {}
    foreach side $sides {
      set path [worst_path $delay {*}$side]
      if { $path ne {} && ($worst eq {} || [lindex $path 0] < [lindex $worst 0]) } {
        set worst $path
      }
    }
    if { $worst eq {} } {
      puts "interface $name $check none"
    } else {
      puts [format "interface %s %s %.3f %s %s" $name $check {*}$worst]
    }
  }
}

if { [catch {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
  }
  read_def $::env(LAYOUT_DEF)
  read_spef $::env(SPEF_IN)

  # Port budgets count from the built tree
  set ::clock_tree_built 1
  read_sdc $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]

  # The two clocks share no period and their crossings carry max-delay bounds, so
  # the warning that every search repeats about it is dropped.
  suppress_message STA 1010

  set register_ends [concat [all_registers -data_pins] [all_registers -async_pins]]

  sta::redirect_file_begin $::env(SLACK_REPORT)
  puts "Corner $::env(CORNER), $::env(MODE)"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_interface pixel [list [list -from [get_ports {pix_valid pix_data[*] pix_sol pix_sof}]] \
    [list -to [get_ports pix_ready]]]
  report_interface cad [list [list -from [get_ports {cad_valid cad_data[*] cad_last}]] \
    [list -to [get_ports cad_ready]]]
  report_interface result [list [list -from [get_ports res_ready]] \
    [list -to [get_ports {res_valid res_data[*]}]]]
  report_interface register [list [list -from [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]] \
    [list -to [get_ports {reg_ack reg_rdata[*]}]]]
  report_interface scan_in [list [list -from [get_ports {test_mode scan_en scan_in[*]}]]]
  report_interface scan_out [list [list -to [get_ports {scan_out[*]}]]]
  report_interface reset [list [list -from [get_ports {rst_n reg_rst_n}]]]
  report_interface internal [list [list -from [all_registers -clock_pins] -to $register_ends]]
  sta::redirect_file_end
} message] } {
  puts "Error: $message"
  exit 1
}
exit 0
