# Flat synthesis at the slow corner, inputs from tools.mk

lassign $argv out_dir threads
set_thread_count $threads

# Libraries and views
read_liberty {*}$env(LIB_FILES)
read_lef {*}$env(LEF_FILES)

# Flops with a Q_N output have no single-output scan twin, and delay cells
# are left to hold repair in layout.
set_dont_use {sg13g2_dfrbp_* sg13g2_dlygate* sg13g2_lgcp_1}

# Design
read_rtl -top $env(TOP) {*}$env(RTL_FILES)
set_reset_inputs {rst_n reg_rst_n}

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Constraints, with the sign-off helpers that the SDC sources
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

synthesize -stages $out_dir/stages -removed $out_dir/removed.txt

# Netlist and records
write_netlist $out_dir/$env(TOP).v
write_register_record -flat $out_dir/registers.tsv

# Reports
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/timing.txt

# Cell summary by kind
set total 0
array set count {flops 0 latches 0 delay_cells 0 clock_gates 0 buffers 0 inverters 0 ties 0 macros 0 logic 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    switch -glob -- $master {
        sg13g2_*df*     { incr count(flops) }
        sg13g2_dlygate* { incr count(delay_cells) }
        sg13g2_dl*      { incr count(latches) }
        sg13g2_*lgcp*   { incr count(clock_gates) }
        sg13g2_buf_*    { incr count(buffers) }
        sg13g2_inv_*    { incr count(inverters) }
        sg13g2_tie*     { incr count(ties) }
        RM_IHPSG13_*    { incr count(macros) }
        default         { incr count(logic) }
    }
}
set summary [open $out_dir/summary.txt w]
puts $summary [format "%-12s %7d" total $total]
foreach kind {flops latches delay_cells clock_gates buffers inverters ties macros logic} {
    puts $summary [format "%-12s %7d" $kind $count($kind)]
}
close $summary
