# coupling case
# Two pairs of 290 um wires on M4, the near pair in neighbouring rows and the far pair
# 86 um apart, routed and extracted. The delay of wire near_a is read
# plain and with the aim's coupling term at 2, its other parts neutral as in the crosstalk
# estimate, with its neighbour near_b switching in the same window, in a later window, and
# held constant. The case fails unless near_a is slowed most in the first, less in the
# second, hardly in the third, and by more than the far pair.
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

# cells at the two ends of the rows, the near pair in neighbouring rows
set rows {a 10.8 b 11.88 c 21.6 d 108.0}
foreach {name y} $rows {
  place_inst -name in_$name -location [list 6 $y] -status FIXED
  place_inst -name drive_$name -location [list 10 $y] -status FIXED
  place_inst -name receive_$name -location [list 300 $y] -status FIXED
}
place_pins -hor_layers M4 -ver_layers M5
set_routing_layers -signal M2-M5
set_net_routing -layers M4 [get_nets {near_a near_b far_c far_d}]
global_route
detailed_route
extract_parasitics -pairs -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_net_couplings [get_nets {near_a far_c}]

create_clock -name clk -period 941
set_input_delay 0 -clock clk [get_ports {a b c d}]
set_output_delay 0 -clock clk [get_ports {qa qb qc qd}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 1 [all_outputs]

# stage delay of a wire: driver input to receiver input, late
proc stage_ps {net} {
  set from [get_pins drive_[string index $net end]/A]
  set to [get_pins receive_[string index $net end]/A]
  set arrival_to [get_property $to arrival_max]
  set arrival_from [get_property $from arrival_max]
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
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] == 0} {
  puts "coupling case: pass"
}
exit [expr {[llength $failures] > 0}]
