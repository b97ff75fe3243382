# Scan shift mode: both clocks at 25 MHz

set core_period 40.0
set core_setup_uncertainty 1.2
set register_period 40.0
set register_setup_uncertainty 1.2
set hold_uncertainty 0.05

# Every port gets half its clock's period while shifting
set pixel_budget [expr {0.5 * $core_period}]
set cad_budget [expr {0.5 * $core_period}]
set result_budget [expr {0.5 * $core_period}]
set register_budget [expr {0.5 * $register_period}]

# Test controls held by case analysis
set test_mode_value 1
set scan_en_value 1

source [file join [file dirname [info script]] common.sdc]
