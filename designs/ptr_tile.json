{
  "top": "ptr_tile",
  "files": [
    "rtl/common/ptr_clock_gate.sv",
    "rtl/tile/ptr_angle_update.sv",
    "rtl/tile/ptr_butterfly.sv",
    "rtl/tile/ptr_gradient.sv",
    "rtl/tile/ptr_lock_detector.sv",
    "rtl/tile/ptr_round_sat.sv",
    "rtl/tile/ptr_step_round.sv",
    "rtl/tile/ptr_stokes.sv",
    "rtl/tile/ptr_tile.sv",
    "rtl/tile/ptr_tile_config.sv",
    "rtl/tile/ptr_trig.sv",
    "rtl/tile/ptr_trig_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ptr_top_tb",
    "files": [
      "rtl/common/ptr_sram_1r1w_128x64.sv",
      "rtl/common/ptr_sram_sp_256x128.sv",
      "rtl/models/fakeram_256x128.v",
      "rtl/models/fakeregfile_128x64.v",
      "rtl/top/ptr_cfg_decoder.sv",
      "rtl/top/ptr_deskew_fifo.sv",
      "rtl/top/ptr_feeder.sv",
      "rtl/top/ptr_freeze_lock.sv",
      "rtl/top/ptr_history.sv",
      "rtl/top/ptr_output_merge.sv",
      "rtl/top/ptr_read_control.sv",
      "rtl/top/ptr_reset_pipe.sv",
      "rtl/top/ptr_top.sv",
      "tb/ptr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=exact",
      "+test=loop",
      "+test=reset",
      "+test=freeze",
      "+test=history",
      "+test=deskew",
      "+test=converge",
      "+test=config",
      "+test=steps"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ptr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ptr_tile/config.mk",
    "sdc": [
      "constraints/ptr_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
