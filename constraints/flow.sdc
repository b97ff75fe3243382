# Layout flow: the functional constraints with scan_en left free

source [file join [file dirname [info script]] func.sdc]

# Free scan_en again so that placement and repair also see the scan shift
# paths, which the shift mode holds to the same hold checks at sign-off.
unset_case_analysis [get_ports scan_en]

# scan_en is timed on clk, and its paths into the register port's flops
# would otherwise be timed against reg_clk, whose edges never align with
# clk's. Bound them as a crossing instead.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks reg_clk]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks reg_clk]
