include = ["signoff/ptr_top.limits.toml", "signoff/ptr_top_power.toml"]
design = "designs/ptr_top_patched.json"

[files]
synth = "build/ptr_top/synth/ptr_top.v"
def = "build/ptr_top/patched/eco.def"
gds = "build/ptr_top/patched/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1062.sdc", "constraints/ptr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1062.sdc", "constraints/ptr_top_shift.sdc"]

# The tiles are the patched ECO tile, judged by its own configuration, with views from its
# database.
[[macro]]
name = "ptr_tile"
lef = "build/patched/ptr_tile/eco/views/ptr_tile.lef"
gds = "build/patched/ptr_tile/eco/eco.gds"
lib = { slow = "build/patched/ptr_tile/eco/views/ptr_tile_slow.lib", typical = "build/patched/ptr_tile/eco/views/ptr_tile_typical.lib", fast = "build/patched/ptr_tile/eco/views/ptr_tile_fast.lib" }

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

# The top's RTL is the frozen one, so its leakage-recovery ECO runs again on its closed
# layout with the patched tiles, and only swaps masters between threshold voltages of one
# footprint, so the closed layout's logic, places, tree and every signal wire must stay.
[frozen]
start = "build/ptr_top/final.def"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline", "ports"]
reason = "the threshold-voltage swap changes no cell or wire, and the crosstalk repair after it only sizes cells up, adds buffers beside them and routes those nets again"

# The SRAM models' 1.29 mW of leakage is fixed, so the figure can fall only by the top's
# own cells (about 0.04 mW before the ECO). The bound is the ECO session's TT result.
[[goal]]
figure = "leakage_power_mw"
max = 1.30

# output slots and clock gates at every edge, on the copy's cases
[[extra_bench]]
top = "ptr_top_slot_tb"
files = ["build/patched/source/tb/ptr_gate_watch.sv", "build/patched/source/tb/ptr_top_slot_tb.sv"]
plusargs = ["+test=idle +cases=build/patched/source/tests/cases", "+test=cosine +cases=build/patched/source/tests/cases"]
