read_slang rtl/tile/ptr_trig.sv rtl/tile/ptr_trig_table.sv rtl/tile/ptr_round_sat.sv --top ptr_trig
hierarchy -top ptr_trig
proc
memory
opt -fast
flatten
opt_clean
