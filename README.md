# Chimango-PTR

Chimango-PTR is the polarization-rotation tracker of a coherent DSP block: it takes eight
digital subcarriers of dual-polarization samples, rotates each back onto the X and Y axes with
its own adaptive 2x2 unitary butterfly and closed angle loop, and hands them to carrier
recovery. It runs on one clock at 1.0625 GHz (941 ps) in ASAP7. The top (`ptr_top`) holds eight
hardened tracker tiles (`ptr_tile`), eight deskew buffers and two history memories, and
carries configuration and history reads in band on its 512-bit streams.

![ptr_top after placement: eight tiles in two rows, deskew memories at the west edge, history memories at the east](runs/images/ptr_top_place.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review table is `doc/design_review.rst` and the integration notes are
`doc/integration.rst`. Runs and their records are in `runs/`.

## Targets and results

Figures name the commit of the sources and the run record (`runs/records/`) that gave them.
Nothing here is signed off yet.

| target | limit | measured | commit, run |
| --- | --- | --- | --- |
| throughput | 16 symbols a cycle | 16 | 61c4357, sign-off bench, workload run |
| angle loop | at most 13 cycles | 12 | 61c4357, sign-off bench, loop run |
| clock, tile | 941 ps at SS, 5% OCV | routed: setup +27.1 ps SS, hold +11.2 ps FF | bf9d042, tile_placement |
| clock, top | 941 ps at SS, 5% OCV | placed: setup +74.0 ps SS (ideal clock) | 67605c6, top_placement |
| tile size | about 26,000 cells | 18,169 synthesized, 19,689 routed (GRAD_LANES 2) | bf9d042, first_synthesis |
| top size | about 12,000 cells synthesized | 11,316 synthesized, 21,248 placed | 67605c6, top_placement |
| tile outline | rectangle, aspect 1:1 to 1.5:1, 60% start | 67.0 x 67.0 um, 60.8% start | bf9d042, tile_placement |
| top outline | rectangle 2:1, channels at most 12 um | 388.0 x 198.2 um, channels 11.9 um | 67605c6, top_placement |
| static IR drop | 1% tile, 2% top | not measured yet | open |
| Vt mix | SLVT at most 35%, RVT at least 30% | tile routed: SLVT 29.5%, RVT 42.7% | bf9d042, tile_placement |
| scan chains | about 1,000 flops at most | tile 461 to 462, top 899 to 900 | 67605c6, top_placement |

## State

Closed: the specification and review table, the reference model, the RTL of both levels, the
testbench (nine runs, bit-exact against the model), coverage and the mutant bars of the top's
sign-off run, the tile's flow to GDS with sign-off's timing, placement, routing and deck
checks passing, and the top placed at 941 ps.

Open: the top's clock tree, routing and GDS, the whole sign-off run of each level, static IR
drop, flat timing across the hierarchy, the scan shift simulation, and the leakage-recovery
ECO. Items that sign-off still fails are listed in `signoff/pending`.

## Build and test

The test command is `make ci`; `.ci/run` installs what it uses and runs it. `make
finish-tile` takes the tile from RTL to GDS, and `make place-top` the top to placement.

Required tools: the installed `signoff` command, which is the project's sign-off, and the
synthesis, place-and-route, simulation and equivalence tools listed with their versions in
`tools/README.rst`, together with OpenROAD, OpenROAD-flow-scripts, Verilator, Yosys, KLayout
and Python 3.11 with pytest.
