include = ["signoff/ptr_tile.limits.toml", "signoff/ptr_tile_power.toml"]
design = "designs/ptr_tile_meco.json"

[files]
synth = "build/ptr_tile/meco/synth/ptr_tile.v"
def = "build/ptr_tile/meco/meco.def"
gds = "build/ptr_tile/meco/meco.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1062.sdc", "constraints/ptr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1062.sdc", "constraints/ptr_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched into chains in layout, and the RTL ties scan_out low"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 20.0

# The lock hysteresis is a metal-only ECO on the leakage-recovery ECO's database, so every
# cell keeps its master and place and only the wiring changes.
[frozen]
start = "build/ptr_tile/eco/eco.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
reason = "the hysteresis is wired from spare cells by metal alone, so the cells, fill, pins and outline of the leakage-recovery ECO's layout stay as they are"

# the same bound as the leakage-recovery ECO
[[goal]]
figure = "leakage_power_mw"
max = 0.0379

# output slots and clock gates at every edge, on the copy's cases
[[extra_bench]]
top = "ptr_top_slot_tb"
files = [
  "build/meco/source/rtl/common/ptr_sram_1r1w_128x64.sv",
  "build/meco/source/rtl/common/ptr_sram_sp_256x128.sv",
  "build/meco/source/rtl/models/fakeram_256x128.v",
  "build/meco/source/rtl/models/fakeregfile_128x64.v",
  "build/meco/source/rtl/top/ptr_cfg_decoder.sv",
  "build/meco/source/rtl/top/ptr_deskew_fifo.sv",
  "build/meco/source/rtl/top/ptr_feeder.sv",
  "build/meco/source/rtl/top/ptr_freeze_lock.sv",
  "build/meco/source/rtl/top/ptr_history.sv",
  "build/meco/source/rtl/top/ptr_output_merge.sv",
  "build/meco/source/rtl/top/ptr_read_control.sv",
  "build/meco/source/rtl/top/ptr_reset_pipe.sv",
  "build/meco/source/rtl/top/ptr_top.sv",
  "build/meco/source/tb/ptr_gate_watch.sv",
  "build/meco/source/tb/ptr_top_slot_tb.sv",
]
plusargs = ["+test=idle +cases=build/meco/source/tests/cases", "+test=cosine +cases=build/meco/source/tests/cases"]
