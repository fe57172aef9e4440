foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
set design [[ord::get_db_block] getName]

# parasitics
# A hand-off view reads the parasitics that sign-off's extraction gives. A stage's view
# extracts its own.
if {[info exists ::env(VIEW_PARASITICS)]} {
  set spef $::env(VIEW_PARASITICS)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(VIEW_SPEF)
  set spef $::env(VIEW_SPEF)
}
read_spef $spef

# The port budgets count from the built tree's mean clock arrival, so the wires are read
# before the constraints, and again after them, because a load that the constraints set is
# timed right only once the parasitics are read again.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) -cell_name $design $::env(VIEW_LIB)
