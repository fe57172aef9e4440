rtl/common/ptr_clock_gate.sv
rtl/common/ptr_sram_1r1w_128x64.sv
rtl/common/ptr_sram_sp_256x128.sv
rtl/models/fakeram_256x128.v
rtl/models/fakeregfile_128x64.v
rtl/tile/ptr_angle_update.sv
rtl/tile/ptr_butterfly.sv
rtl/tile/ptr_gradient.sv
rtl/tile/ptr_lock_detector.sv
rtl/tile/ptr_round_sat.sv
rtl/tile/ptr_step_round.sv
rtl/tile/ptr_stokes.sv
rtl/tile/ptr_tile.sv
rtl/tile/ptr_tile_config.sv
rtl/tile/ptr_trig.sv
rtl/tile/ptr_trig_table.sv
rtl/top/ptr_cfg_decoder.sv
rtl/top/ptr_deskew_fifo.sv
rtl/top/ptr_feeder.sv
rtl/top/ptr_freeze_lock.sv
rtl/top/ptr_history.sv
rtl/top/ptr_output_merge.sv
rtl/top/ptr_read_control.sv
rtl/top/ptr_reset_pipe.sv
rtl/top/ptr_top.sv
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/ptr_top_tb.sv
