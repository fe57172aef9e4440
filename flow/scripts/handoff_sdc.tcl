foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# constraints as sign-off reads them
# The mode's case analysis replaces the flow's exception on scan_en, and the port budgets
# resolve against the built tree of this corner. A load that the constraints set is timed
# right only once the parasitics are read again.
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)
