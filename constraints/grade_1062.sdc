# 1.0625 GHz grade, in ps
set func_period 941
set stream_in_delay 425
set stream_out_delay 515
set carrier_delay 612
set port_delay 375
