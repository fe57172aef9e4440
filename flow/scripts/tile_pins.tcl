# Samples enter on the west and leave on the east, the configuration, freeze, lock and
# history pins face the top's band on the north, and clock, reset and scan sit in the
# middle of the south edge. Buses keep their bit order, which puts bit 0 and lane 0 at the
# north end of the west and east edges.

set die [ord::get_die_area]
lassign $die x_low y_low x_high y_high
set width [expr {$x_high - $x_low}]
set height [expr {$y_high - $y_low}]

# sample stream
set low [expr {$y_low + 0.15 * $height}]
set high [expr {$y_high - 0.15 * $height}]
set_io_pin_constraint -region left:$low-$high -group -order -pin_names [get_ports {in_data[*]}]
set_io_pin_constraint -region left:$low-$high -pin_names [get_ports in_valid]
set_io_pin_constraint -region right:$low-$high -group -order -pin_names [get_ports {out_data[*]}]
set_io_pin_constraint -region right:$low-$high -pin_names [get_ports out_valid]

# configuration, freeze, lock and history
set_io_pin_constraint -region top:* -group -order -pin_names [get_ports {cfg_data[*]}]
set_io_pin_constraint -region top:* -group -order -pin_names [get_ports {hist_data[*]}]
set_io_pin_constraint -region top:* -pin_names [get_ports {cfg_we cfg_addr[*] freeze lock}]

# clock, reset and scan
set low [expr {$x_low + 0.35 * $width}]
set high [expr {$x_high - 0.35 * $width}]
set_io_pin_constraint -region bottom:$low-$high -pin_names [get_ports {clk rst_n scan_en scan_in[*] scan_out[*]}]
