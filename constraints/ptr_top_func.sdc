# units: ps and fF
# The grade's file, read first, sets the period and the port delays.

# clock
set period $func_period
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable
# Held low only in sign-off's sessions. The flow leaves it free so that the shift paths get
# hold repair, and gives its buffer tree four clock cycles, since it changes only between
# shift cycles of 5 ns.
if {[info exists ::SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_multicycle_path -hold 3 -from [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays get twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# channelizer stream, west
set stream_in [get_ports {in_data* in_valid* in_type*}]
set_input_delay {*}$outside -max $stream_in_delay $stream_in
set_input_delay {*}$outside -min 0 $stream_in

# rotated stream, east
set stream_out [get_ports {out_data* out_valid* out_type*}]
set_output_delay {*}$outside -max $stream_out_delay $stream_out
set_output_delay {*}$outside -min 0 $stream_out

# carrier recovery, east
set_input_delay {*}$outside -max $carrier_delay [get_ports cr_freeze*]
set_input_delay {*}$outside -min 0 [get_ports cr_freeze*]
set_output_delay {*}$outside -max $carrier_delay [get_ports cr_lock*]
set_output_delay {*}$outside -min 0 [get_ports cr_lock*]

# reset and scan, south
set south_in [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max $port_delay $south_in
set_input_delay {*}$outside -min 0 $south_in
set_output_delay {*}$outside -max $port_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
