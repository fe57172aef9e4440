include = ["signoff/ptr_tile.limits.toml", "signoff/ptr_tile_power.toml"]
design = "designs/ptr_tile_patched.json"

[files]
synth = "build/patched/ptr_tile/synth/ptr_tile.v"
def = "build/patched/ptr_tile/eco/eco.def"
gds = "build/patched/ptr_tile/eco/eco.gds"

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

# The leakage-recovery ECO only swaps masters between threshold voltages of one footprint,
# so the closed layout's logic, places, tree and every signal wire must stay as they are.
[frozen]
start = "build/patched/ptr_tile/final.def"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline", "ports"]
reason = "the threshold-voltage swap changes no cell or wire, and the crosstalk repair after it only sizes cells up, adds buffers beside them and routes those nets again"

# the same bound as the frozen tile's leakage-recovery ECO
[[goal]]
figure = "leakage_power_mw"
max = 0.0379

# output slots and clock gates at every edge, on the copy's cases
[[extra_bench]]
top = "ptr_top_slot_tb"
files = [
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
  "build/patched/source/tb/ptr_gate_watch.sv",
  "build/patched/source/tb/ptr_top_slot_tb.sv",
]
plusargs = ["+test=idle +cases=build/patched/source/tests/cases", "+test=cosine +cases=build/patched/source/tests/cases"]
