# 1.125 GHz grade, in ps
# The carrier-recovery budget stays at 612 ps, because the wire across the chip's FFT
# array does not get faster with the clock.
set func_period 889
set stream_in_delay 400
set stream_out_delay 489
set carrier_delay 612
set port_delay 356
