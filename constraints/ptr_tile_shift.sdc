# units: ps and fF
set period 5000

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable
# Held high for the whole of shift mode, so every flop loads its scan input and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
# Each output drives about 100 um of the top's band wiring and one register pin.
set_load 20 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains
# The scan ports also cross the top's wiring from its south edge, so 60% is outside.
set scan_budget [expr {0.6 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports
# They carry nothing during shift and get 40%, so that every endpoint stays
# constrained in this mode.
set budget [expr {0.4 * $period}]
set_input_delay {*}$outside -max $budget [get_ports {in_data[*] in_valid cfg_we cfg_addr[*] cfg_data[*] freeze rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {in_data[*] in_valid cfg_we cfg_addr[*] cfg_data[*] freeze rst_n}]
set_output_delay {*}$outside -max $budget [get_ports {out_data[*] out_valid lock hist_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_data[*] out_valid lock hist_data[*]}]
