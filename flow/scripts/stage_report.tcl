define_corners slow fast
foreach lib $::env(REPORT_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(REPORT_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(REPORT_DB)

read_sdc $::env(REPORT_SDC)
if {$::env(REPORT_TREE) eq "1"} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(REPORT_PARASITICS) eq "placement"} {
    estimate_parasitics -placement
} else {
    # Without -for_timing the extracted wires reach no timing report.
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# summary
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner {slow fast} {
    report_checks -path_delay min_max -scenes $corner -format end -digits 1
}

# paths
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -path_group clk -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
