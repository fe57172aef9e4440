include = ["signoff/ptr_top.limits.toml", "signoff/ptr_top_power.toml"]
design = "designs/ptr_top_meco.json"

[files]
synth = "build/ptr_top/synth/ptr_top.v"
def = "build/ptr_top/meco/meco.def"
gds = "build/ptr_top/meco/meco.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1062.sdc", "constraints/ptr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1062.sdc", "constraints/ptr_top_shift.sdc"]

# The tiles are the hysteresis ECO's tile, judged by its own configuration, with timing views
# from its database.
[[macro]]
name = "ptr_tile"
lef = "build/ptr_tile/meco/views/ptr_tile.lef"
gds = "build/ptr_tile/meco/meco.gds"
lib = { slow = "build/ptr_tile/meco/views/ptr_tile_slow.lib", typical = "build/ptr_tile/meco/views/ptr_tile_typical.lib", fast = "build/ptr_tile/meco/views/ptr_tile_fast.lib" }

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

# The tiles change and the top's own layout does not: make copies the leakage-recovery ECO's
# DEF as it is. Sign-off's frozen check refuses a start that equals the final layout, so its
# start is the leakage-recovery ECO's netlist, and it holds the top's ports, cells,
# connections and clock tree to it.
[frozen]
start = "build/ptr_top/eco/eco.v"
keep = ["ports", "netlist", "clock_tree"]
reason = "the hysteresis changes only the tiles, whose outline and pins stay, so the top keeps its netlist, ports and clock tree, and its layout is the leakage-recovery ECO's"

# The SRAM models' 1.29 mW of leakage is fixed, as in the leakage-recovery ECO.
[[goal]]
figure = "leakage_power_mw"
max = 1.30

# output slots and clock gates at every edge, on the copy's cases
[[extra_bench]]
top = "ptr_top_slot_tb"
files = ["build/meco/source/tb/ptr_gate_watch.sv", "build/meco/source/tb/ptr_top_slot_tb.sv"]
plusargs = ["+test=idle +cases=build/meco/source/tests/cases", "+test=cosine +cases=build/meco/source/tests/cases"]
