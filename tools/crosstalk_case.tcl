# coupling case
# Four pairs of 290 um wires on M4, routed and extracted: the near pair in rows 1.08 um
# apart, the middle pair 16 um apart, the far pair 86 um apart and the adjacent pair side by
# side in one row. The delay of wire near_a is read plain and with the aim's coupling term at 2, its other parts neutral as in the
# crosstalk estimate, with its neighbour near_b switching in the same window, in a later
# window, and held constant. The case fails unless near_a is slowed most in the first,
# less in the second, hardly in the third, and by more than the far pair.
# The extracted bound is read from the same parasitics written out and read again with
# couplings at 2 late and 0 early. It must slow beside_g late and speed it early, and leave
# the near, middle and far pairs as they are, since only the adjacent pair is coupled.
foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
foreach lib $::env(CASE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CASE_NETLIST)
link_design crosstalk_pair
source $::env(PLATFORM_DIR)/setRC.tcl

initialize_floorplan -die_area {0 0 320 120} -core_area {5 5 315 115} -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# cells at the two ends of the rows, the adjacent pair side by side
set rows {a 0 10.8 b 0 11.88 c 0 21.6 d 0 108.0 e 0 43.2 f 0 59.4 g 0 86.4 h 0.54 86.4}
foreach {name x y} $rows {
  place_inst -name in_$name -location [list [expr {6 + $x}] $y] -status FIXED
  place_inst -name drive_$name -location [list [expr {10 + $x}] $y] -status FIXED
  place_inst -name receive_$name -location [list [expr {300 + $x}] $y] -status FIXED
}
place_pins -hor_layers M4 -ver_layers M5
set_routing_layers -signal M2-M5
set_net_routing -layers M4 [get_nets {near_a near_b far_c far_d middle_e middle_f beside_g beside_h}]
global_route
detailed_route
extract_parasitics -pairs -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_net_couplings [get_nets {near_a far_c middle_e beside_g}]

create_clock -name clk -period 941
set_input_delay 0 -clock clk [get_ports {a b c d e f g h}]
set_output_delay 0 -clock clk [get_ports {qa qb qc qd qe qf qg qh}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 1 [all_outputs]

# stage delay of a wire: driver input to receiver input, late or early
proc stage_ps {net {side max}} {
  set from [get_pins drive_[string index $net end]/A]
  set to [get_pins receive_[string index $net end]/A]
  set arrival_to [get_property $to arrival_$side]
  set arrival_from [get_property $from arrival_$side]
  return [format %.2f [expr {$arrival_to - $arrival_from}]]
}

proc reading {label} {
  set_signoff_aim -off
  set_signoff_parts -reset
  set plain_a [stage_ps near_a]
  set plain_c [stage_ps far_c]
  set_signoff_aim -share 1 -early 1 -coupling 2 -stacks 0 -ports 0 -pins 0 -cover 1
  set_signoff_parts -fitted_terms 0
  set coupled_a [stage_ps near_a]
  set coupled_c [stage_ps far_c]
  set_signoff_aim -off
  set_signoff_parts -reset
  set delta_a [expr {$coupled_a - $plain_a}]
  set delta_c [expr {$coupled_c - $plain_c}]
  puts [format "coupling case %-16s near_a %.2f -> %.2f ps (%+.2f), far_c %.2f -> %.2f ps (%+.2f)" \
    $label $plain_a $coupled_a $delta_a $plain_c $coupled_c $delta_c]
  return [list $delta_a $delta_c]
}

set failures {}
lassign [reading "same window"] same far
set_input_delay 450 -clock clk [get_ports b]
lassign [reading "later window"] later -
set_input_delay 0 -clock clk [get_ports b]
set_case_analysis 0 [get_ports b]
lassign [reading "neighbour quiet"] quiet -

if {!($same > 1.0 && $same > 4 * $far)} {
  lappend failures "near_a is not slowed by its switching neighbour beyond the far pair"
}
if {!($later < 0.8 * $same)} {
  lappend failures "a neighbour in a later window still slows near_a"
}
if {!($quiet < 0.25 * $same)} {
  lappend failures "a constant neighbour still slows near_a"
}
# extracted bound
# The parasitics are extracted again with their couplings listed, as in the hand-off files,
# and written out.
extract_parasitics -pairs -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef case.spef

proc bound_reading {late early} {
  read_spef -max -coupling_reduction_factor $late case.spef
  read_spef -min -coupling_reduction_factor $early case.spef
  set readings {}
  foreach net {beside_g near_a middle_e far_c} {
    lappend readings [stage_ps $net max] [stage_ps $net min]
  }
  return $readings
}
set plain [bound_reading 1 1]
set bound [bound_reading 2 0]
set deltas {}
foreach {late_plain early_plain} $plain {late_bound early_bound} $bound net {beside_g near_a middle_e far_c} {
  set late [expr {$late_bound - $late_plain}]
  set early [expr {$early_bound - $early_plain}]
  dict set deltas $net [list $late $early]
  puts [format "coupling case bound %-9s late %.2f -> %.2f ps (%+.2f), early %.2f -> %.2f ps (%+.2f)" \
    $net $late_plain $late_bound $late $early_plain $early_bound $early]
}
lassign [dict get $deltas beside_g] beside_late beside_early
if {!($beside_late > 5.0 && $beside_early < -5.0)} {
  lappend failures "the bound does not move beside_g beside its neighbour"
}
foreach net {near_a middle_e far_c} {
  lassign [dict get $deltas $net] late early
  if {!(abs($late) < 0.5 && abs($early) < 0.5 && abs($late) < 0.05 * $beside_late)} {
    lappend failures "the bound moves $net, whose neighbour is not beside it"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] == 0} {
  puts "coupling case: pass"
}
exit [expr {[llength $failures] > 0}]
