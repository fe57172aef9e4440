`verilator_config

lint_off -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint_off -rule UNUSEDSIGNAL -file "*/ptr_tile.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*/ptr_cfg_decoder.sv" -match "*'word_data'*"
lint_off -rule UNUSEDSIGNAL -file "*/ptr_tile.sv" -match "*_angle'*"
lint_off -rule UNUSEDSIGNAL -file "*/ptr_lock_detector.sv" -match "*'magnitude'*"
lint_off -rule UNUSEDSIGNAL -file "*/ptr_stokes.sv" -match "*'square_*"
