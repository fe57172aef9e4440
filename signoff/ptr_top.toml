include = ["signoff/ptr_top.limits.toml", "signoff/ptr_top_power.toml"]
design = "designs/ptr_top.json"

[files]
synth = "build/ptr_top/synth/ptr_top.v"
def = "build/ptr_top/final.def"
gds = "build/ptr_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1062.sdc", "constraints/ptr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1062.sdc", "constraints/ptr_top_shift.sdc"]

[[macro]]
name = "ptr_tile"
lef = "build/ptr_tile/views/ptr_tile.lef"
gds = "build/ptr_tile/final.gds"
lib = { slow = "build/ptr_tile/views/ptr_tile_slow.lib", typical = "build/ptr_tile/views/ptr_tile_typical.lib", fast = "build/ptr_tile/views/ptr_tile_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after the first placement, and the tiles' chains pass through"

# output slots and clock gates at every edge
[[extra_bench]]
top = "ptr_top_slot_tb"
files = ["tb/ptr_gate_watch.sv", "tb/ptr_top_slot_tb.sv"]
plusargs = ["+test=idle", "+test=cosine"]
