set_thread_count $::env(SYNTH_THREADS)

# libraries
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Plain flops are swapped for their scan twins in layout, so only flops with a twin may be used.
# DFFHQx4 (Q output) and the negative-edge, set-reset and latch cells have none. Scan flops and
# clock gates come only from the swap and from the RTL's own instances.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -per_port

# registers
# Registers keep their RTL names and polarity so that the equivalence checker and sign-off pair
# them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_SOURCES)
link_design $::env(SYNTH_TOP)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# build
synthesize -stages $::env(SYNTH_STAGES)
write_netlist $::env(SYNTH_NETLIST)

# reports
report_cell_usage -flat
report_design_area
report_wns
report_tns
report_checks -path_count 5
