# Chimango-PTR

Chimango-PTR is the polarization-rotation tracker of a coherent DSP block: it takes eight
digital subcarriers of dual-polarization samples, rotates each back onto the X and Y axes with
its own adaptive 2x2 unitary butterfly and closed angle loop, and hands them to carrier
recovery. It runs on one clock at 1.0625 GHz (941 ps) in ASAP7. The top (`ptr_top`) holds eight
hardened tracker tiles (`ptr_tile`), eight deskew buffers and two history memories, and
carries configuration and history reads in band on its 512-bit streams.

![ptr_top routed: eight tiles in two rows, deskew memories at the west edge, history memories at the east](runs/images/ptr_top.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review table is `doc/design_review.rst` and the integration notes are
`doc/integration.rst`. Runs and their records are in `runs/`.

## Targets and results

Figures name the commit of the sources and the run record (`runs/records/`) that gave them.
Both levels give SIGNOFF PASS on the RTL frozen at commit 544c59e (records tile_signoff,
top_signoff and top_buffers), and so do their leakage-recovery ECO databases
(leakage_eco).

| target | limit | measured | commit, run |
| --- | --- | --- | --- |
| throughput | 16 symbols a cycle | 16 | 544c59e, top_signoff (bench, workload run) |
| angle loop | at most 13 cycles | 12 | 544c59e, top_signoff (bench, loop run) |
| clock, tile | 941 ps at SS with 5% OCV, hold at SS and FF | setup +30.1 ps SS, hold +9.7 ps FF | 544c59e, tile_signoff |
| clock, top | 941 ps at SS with 5% OCV, hold at SS and FF | setup +43.4 ps SS, hold +9.0 ps FF | f8c3451, top_buffers |
| flat timing of the top with all tiles | no negative slack, both modes, SS and FF | setup +21.1 ps, hold +6.0 ps | f8c3451, top_buffers |
| static IR drop, tile | 1% per rail (feeds at the M7 crossings) | 0.32% VDD, 0.37% VSS | 544c59e, tile_signoff |
| static IR drop, top | 2% per rail (M9 feeds 20 um apart) | 1.65% VDD, 1.43% VSS | f8c3451, top_buffers |
| Vt mix, tile | SLVT at most 35%, RVT at least 30% | SLVT 28.6%, RVT 43.2% | 544c59e, tile_signoff (make signoff-tile) |
| Vt mix, top | SLVT at most 35%, RVT at least 30% | SLVT 0.8%, RVT 92.6% | f8c3451, top_buffers |
| tile size | about 26,000 cells | 18,214 synthesized, 19,842 placed (GRAD_LANES 2) | 544c59e, first_synthesis, tile_signoff |
| top size | about 12,000 cells synthesized | 10,227 synthesized, 20,405 routed | f8c3451, top_buffers |
| tile outline | rectangle, aspect 1:1 to 1.5:1, 60% start | 67.0 x 67.0 um, 60.8% start | bf9d042, tile_placement |
| top outline | rectangle 2:1, channels at most 12 um | 388.0 x 198.2 um, channels 11.9 um | 67605c6, top_placement |
| scan chains | about 1,000 flops at most | tile 461 and 462, top 830 and 831 | e62fe0a, top_handoff |
| power, workload at TT | (estimate; typical-only memory views) | tile 9.88 mW, top 182 mW | 544c59e, tile_signoff; f8c3451, top_buffers |
| leakage ECO, tile | Vt mix held, setup and hold not negative at SS and FF | TT leakage 0.0543 to 0.0298 mW, SLVT 13.5%, RVT 72.2%, setup +8.8 ps, hold +9.7 ps, SIGNOFF PASS | 7352077, leakage_eco |
| leakage ECO, top | Vt mix held, setup and hold not negative at SS and FF | TT leakage 1.294 to 1.292 mW (1.289 mW is the memories'), SLVT 0.1%, RVT 97.9%, setup +13.5 ps, hold +9.0 ps, SIGNOFF PASS | f8c3451, leakage_eco |

## State

RTL freeze is declared at commit 544c59e (`runs/records/rtl_freeze.rst`); later RTL changes
need a reason from a report, a review or a failing test.

Closed: the specification, interface and review table; the reference model; the RTL of both
levels; the testbench (ten runs, bit-exact against the model) with coverage and mutants; the
tile and the top from RTL to GDS, each with a whole sign-off run that gives SIGNOFF PASS;
flat timing across the hierarchy, the scan shift simulation of all 37 chains, the four-state
simulation and the Vt mix, each from the project's own scripts; and the leakage-recovery ECO
of both levels, whose databases are the hand-off and pass their own sign-off.

Open:
- The top's routed cell count (20,405) is still above the plan's estimate of about 18,000.
  About 2,200 of its cells are hold delay cells on the input bits, set by the 0 ps minimum
  input delay and the west edge's place on the clock tree (`runs/records/top_buffers.rst`).
- The tile is smaller than the planned size: 18,214 cells synthesized at the larger of the
  two allowed gradient-lane counts, against about 26,000. No logic was added to reach it.
- Figures for memory paths, power and IR drop rest on the memories' typical-only abstract
  views and are estimates. ASAP7 has one set of extraction rules, so the slow and fast
  corners share their parasitics.
- The scan shift simulations and flat timing were run on the closed databases, not on the
  ECO databases, whose netlists differ only in the threshold-voltage flavour of cells.

## Build and test

The test command is `make ci`; `.ci/run` installs what it uses and runs it. `make signoff`
rebuilds both levels from the sources to GDS and runs the four-state simulation, the scan
shift simulations, the Vt-mix checks, flat timing and the whole sign-off of each level.
`make finish-tile` and `make finish-top` stop at the GDS.

Required tools: the installed `signoff` command, which is the project's sign-off, and the
synthesis, place-and-route, simulation and equivalence tools listed with their versions in
`tools/README.rst`, together with OpenROAD, OpenROAD-flow-scripts, Verilator, Yosys, KLayout
and Python 3.11 with pytest.
