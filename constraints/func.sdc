# Functional mode: core clock at 120 MHz, register port at 50 MHz

set core_period 8.333
set core_setup_uncertainty 0.25
set register_period 20.0
set register_setup_uncertainty 0.6
set hold_uncertainty 0.05

# External delay allowed on each interface, in ns
set pixel_budget 3.3
set cad_budget 4.6
set result_budget 4.2
set register_budget 9.0

# Test controls held by case analysis
set test_mode_value 0
set scan_en_value 0

source [file join [file dirname [info script]] common.sdc]
