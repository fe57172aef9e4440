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

# derates of the library cells in name order
# write_sdc lists them in the order of a hash table, which differs from one session to the
# next, so two builds of one commit would give views that differ only in line order.
set file [open $::env(HANDOFF_SDC)]
set lines [split [read -nonewline $file] \n]
close $file
set ordered {}
set derates {}
foreach line [concat $lines {{}}] {
  if {[string match {set_timing_derate * \[get_lib_cells *} $line]} {
    lappend derates $line
    continue
  }
  lappend ordered {*}[lsort $derates]
  set derates {}
  lappend ordered $line
}
set file [open $::env(HANDOFF_SDC) w]
puts $file [join [lrange $ordered 0 end-1] \n]
close $file
