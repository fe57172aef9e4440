foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
read_spef $::env(VIEW_SPEF)

# constraints
# The port budgets count from the built tree's mean clock arrival, so the wires are read
# first. The loads that the constraints set are timed right only once the parasitics are
# read again.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ptr_tile_$::env(VIEW_CORNER) -cell_name ptr_tile $::env(VIEW_LIB)
