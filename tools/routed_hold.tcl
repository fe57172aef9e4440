# routed hold repair of the closed top
# Runs on the routed database, ahead of the final report. The routing stage makes no
# repair (its estimate of the clock reads every tree stage 20 to 30% slower than
# extraction does), so the few hold misses that routing leaves against the margin that the
# tree's repair kept are mended here on extracted parasitics, with incremental routing
# after each round. The constraints are the flow's, with the scan enable free, so that the
# shift paths are repaired too.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(ROUTED_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ROUTED_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

set ::clock_tree_built 1
read_sdc $::env(ROUTED_SDC)
set_propagated_clock [all_clocks]

# input guard
# laypnr gives an input delay at a -reference_pin the common-path credit of the clock
# path, which sign-off's timer does not. In two work builds of release 1.3 this repair
# left every hold end at FF at +8.4 and +3.5 ps or more, and sign-off then read rst_n at
# -1.9 ps and in_valid[4] at -1.6 ps. The inputs' hold delay is therefore taken this much
# earlier here than the constraints give it.
set guard $::env(ROUTED_INPUT_HOLD_GUARD_PS)
set channel [open $::env(ROUTED_SDC)]
set guarded 0
foreach line [split [read $channel] \n] {
  if {[regexp {^set_input_delay (\S+) (.* -min .*)$} $line -> value rest]} {
    eval "set_input_delay [expr {$value - $guard}] $rest"
    incr guarded
  }
}
close $channel
puts "routed hold repair guards $guarded input delays by $guard ps"

extract_parasitics -for_timing -ext_model_file $rules

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "routed hold repair %s %s: setup %.1f ps, hold %.1f ps, %d setup and %d hold failures" \
      $label $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] \
      [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  }
}

set before [llength [[ord::get_db_block] getInsts]]
report_slack before
report_checks -path_delay min -group_path_count 10 -format end -slack_max $::env(ROUTED_HOLD_MARGIN_PS)

# Setup is met with margin at this stage, so only hold is repaired; the tree stays as built.
# Without -hold_missed_only the repair also kept slack in hand at ends that met the margin,
# and padded 13 failing ends with 1,477 cells in a work build of release 1.3.
repair_routed_timing -rounds 3 -setup_margin 0 -hold_margin $::env(ROUTED_HOLD_MARGIN_PS) \
  -extract_args "-ext_model_file $rules" -skip_design \
  -repair_args {-skip_last_gasp -skip_buffer_removal} -hold_args {-hold_missed_only}

extract_parasitics -for_timing -ext_model_file $rules
report_slack after
report_checks -path_delay min -group_path_count 10 -format end -slack_max $::env(ROUTED_HOLD_MARGIN_PS)
puts "routed hold repair added [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells"
write_db $::env(ROUTED_DB)
