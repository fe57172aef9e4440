# units: ps and fF
# The grade's file, read first, sets the period.
set period $func_period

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
# Held low only in sign-off's sessions. The flow leaves it free so that the shift paths
# between neighbouring scan flops get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
    set_case_analysis 0 [get_ports scan_en]
}

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
# Each output drives about 100 um of the top's band wiring and one register pin.
set_load 20 [all_outputs]

# port budgets
# Each port meets a band register of the top, which gets 40% of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.4 * $period}]

# sample stream
set_input_delay {*}$outside -max $budget [get_ports {in_data[*] in_valid}]
set_input_delay {*}$outside -min 0 [get_ports {in_data[*] in_valid}]
set_output_delay {*}$outside -max $budget [get_ports {out_data[*] out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {out_data[*] out_valid}]

# configuration, freeze, lock and history
set_input_delay {*}$outside -max $budget [get_ports {cfg_we cfg_addr[*] cfg_data[*] freeze}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_we cfg_addr[*] cfg_data[*] freeze}]
set_output_delay {*}$outside -max $budget [get_ports {lock hist_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {lock hist_data[*]}]

# reset and scan
set_input_delay {*}$outside -max $budget [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
