{
  "top": "ptr_tile",
  "files": [
    "build/patched/source/rtl/common/ptr_clock_gate.sv",
    "build/patched/source/rtl/tile/ptr_angle_update.sv",
    "build/patched/source/rtl/tile/ptr_butterfly.sv",
    "build/patched/source/rtl/tile/ptr_gradient.sv",
    "build/patched/source/rtl/tile/ptr_lock_detector.sv",
    "build/patched/source/rtl/tile/ptr_round_sat.sv",
    "build/patched/source/rtl/tile/ptr_step_round.sv",
    "build/patched/source/rtl/tile/ptr_stokes.sv",
    "build/patched/source/rtl/tile/ptr_tile.sv",
    "build/patched/source/rtl/tile/ptr_tile_config.sv",
    "build/patched/source/rtl/tile/ptr_trig.sv",
    "build/patched/source/rtl/tile/ptr_trig_table.sv"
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
      "build/patched/source/rtl/common/ptr_sram_1r1w_128x64.sv",
      "build/patched/source/rtl/common/ptr_sram_sp_256x128.sv",
      "build/patched/source/rtl/models/fakeram_256x128.v",
      "build/patched/source/rtl/models/fakeregfile_128x64.v",
      "build/patched/source/rtl/top/ptr_cfg_decoder.sv",
      "build/patched/source/rtl/top/ptr_deskew_fifo.sv",
      "build/patched/source/rtl/top/ptr_feeder.sv",
      "build/patched/source/rtl/top/ptr_freeze_lock.sv",
      "build/patched/source/rtl/top/ptr_history.sv",
      "build/patched/source/rtl/top/ptr_output_merge.sv",
      "build/patched/source/rtl/top/ptr_read_control.sv",
      "build/patched/source/rtl/top/ptr_reset_pipe.sv",
      "build/patched/source/rtl/top/ptr_top.sv",
      "build/patched/source/tb/ptr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/patched/source/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload +cases=build/patched/source/tests/cases",
      "+test=exact +cases=build/patched/source/tests/cases",
      "+test=loop +cases=build/patched/source/tests/cases",
      "+test=reset +cases=build/patched/source/tests/cases",
      "+test=freeze +cases=build/patched/source/tests/cases",
      "+test=history +cases=build/patched/source/tests/cases",
      "+test=deskew +cases=build/patched/source/tests/cases",
      "+test=converge +cases=build/patched/source/tests/cases",
      "+test=config +cases=build/patched/source/tests/cases",
      "+test=steps +cases=build/patched/source/tests/cases",
      "+test=hysteresis +cases=build/patched/source/tests/cases",
      "+test=rounding +cases=build/patched/source/tests/cases"
    ]
  },
  "spec": "build/patched/source/doc/specification.rst",
  "model": "build/patched/source/model/ptr_model.py",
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
