include = ["signoff/ptr_tile.limits.toml", "signoff/ptr_tile_power.toml"]
design = "designs/ptr_tile.json"

[files]
synth = "build/ptr_tile/synth/ptr_tile.v"
def = "build/ptr_tile/final.def"
gds = "build/ptr_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ptr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptr_tile_shift.sdc"]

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
