# crosstalk repair
# Runs on the routed database after the threshold-voltage swap. The repair times setup at
# SS and hold at FF with the aim's coupling term at 2 and its other parts neutral, as the
# crosstalk estimate reads them, and mends what the coupling breaks by sizing drivers up and
# adding buffers, with incremental routing after each round. Whether its setup repair may
# change threshold voltages is the level's choice, so that it keeps within the leakage goal.
define_corners slow fast typical
foreach corner {slow fast typical} {
  foreach lib $::env(ECO_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# scan guard
# The scan ports of both levels have the whole functional budget of the top's scan ports,
# so the top's scan wiring between them has none. Their functional paths are repaired
# against a budget tighter by the guard, as the flat hierarchy's coupled reading asks.
set scan_guard $::env(ECO_SCAN_GUARD_PS)
if {$scan_guard > 0} {
  set outside [at_mean_arrival clk]
  set budget [expr {0.4 * [get_property [get_clocks clk] period] + $scan_guard}]
  set_input_delay {*}$outside -max $budget -add_delay [get_ports scan_in*]
  set_output_delay {*}$outside -max $budget -add_delay [get_ports scan_out*]
}

# input guard
# laypnr gives an input delay at its -reference_pin the common-path credit of the clock
# path, which sign-off's timer does not (tools/routed_hold.tcl). With hold padded only where
# it misses, the top's repair left cr_freeze[1] at -8.6 ps at FF in sign-off in a work build
# of release 1.3. The inputs' min delays, all 0 in the constraints, are taken this much
# earlier here.
set input_guard $::env(ECO_INPUT_HOLD_GUARD_PS)
if {$input_guard > 0} {
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$input_guard}] -add_delay [all_inputs -no_clocks]
}
extract_parasitics -pairs -for_timing -ext_model_file $rules

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "crosstalk repair %s %s: setup %.1f ps, hold %.1f ps, %d setup and %d hold failures" \
      $label $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] \
      [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  }
}

proc flavour_counts {} {
  set counts [dict create SL 0 L 0 R 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[llength [get_lib_cells -quiet */$master]] == 0} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

proc cell_count {counts} {
  return [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
}

set cells_before [cell_count [flavour_counts]]
report_slack plain

set_signoff_aim -share 1 -early 1 -coupling 2 -stacks 0 -ports 0 -pins 0 -cover 1
set_signoff_parts -fitted_terms 0
report_slack coupled

# The last gasp of setup repair also moves clock-tree cells, and buffer removal takes out
# cells of the closed layout, so both are left out and the tree stays as built. The
# clock-tree cells are also locked while the repair legalizes its cells: in a work build
# of release 1.3 it moved two of the tile's by 0.05 and 0.11 um, which sign-off's frozen
# clock tree fails.
set locked {}
foreach inst [expr {$::env(ECO_LOCK_CLOCK_TREE) ? [[ord::get_db_block] getInsts] : {}}] {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {[$pin isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
      break
    }
  }
}
puts "crosstalk repair locks [llength $locked] clock-tree cells"

# The level chooses its hold options. Without -hold_missed_only the hold repair also keeps
# slack in hand at ends that meet the margin.
repair_routed_timing -all_gains -rounds 8 \
  -setup_margin $::env(ECO_SETUP_MARGIN_PS) -hold_margin $::env(ECO_HOLD_MARGIN_PS) \
  -extract_args "-pairs -ext_model_file $rules" \
  -repair_args [concat -skip_last_gasp -skip_buffer_removal $::env(ECO_REPAIR_OPTIONS)] \
  -hold_args $::env(ECO_HOLD_OPTIONS)

foreach item $locked {
  lassign $item inst status
  $inst setPlacementStatus $status
}

extract_parasitics -pairs -for_timing -ext_model_file $rules
report_slack "coupled after"
report_checks -path_delay max -group_path_count 20 -format end -slack_max 0
report_checks -path_delay min -group_path_count 20 -format end -slack_max 0

# The aim is kept in the database, so it is ended before the database is written, and the
# views and hand-off sessions time it as sign-off does.
set_signoff_aim -off
set_signoff_parts -reset
if {$::env(ECO_KEPT_PARTS) ne ""} {
  set_signoff_parts {*}$::env(ECO_KEPT_PARTS)
}
report_slack "plain after"

# leakage and Vt mix after the repair, added to the swap's report
set counts [flavour_counts]
set total [cell_count $counts]
report_power -corner typical -format json -digits 5 > $::env(ECO_POWER)
set channel [open $::env(ECO_POWER)]
set power [read $channel]
close $channel
if {![regexp {"Total":\s*\{[^\}]*"leakage":\s*([-0-9.eE+]+)} $power -> watts]} {
  error "$::env(ECO_POWER) has no total leakage"
}
set report [open $::env(ECO_REPORT) a]
foreach line [list \
    [format "crosstalk leakage_tt_mw %.5f" [expr {$watts * 1e3}]] \
    [format "crosstalk cells %d slvt %d (%.1f%%) lvt %d (%.1f%%) rvt %d (%.1f%%)" $total \
      [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}] \
      [dict get $counts L] [expr {100.0 * [dict get $counts L] / $total}] \
      [dict get $counts R] [expr {100.0 * [dict get $counts R] / $total}]] \
    "crosstalk added [expr {$total - $cells_before}] cells"] {
  puts $line
  puts $report $line
}
close $report
write_db $::env(ECO_OUT_DB)
