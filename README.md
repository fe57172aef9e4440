# Chimango-PTR

Chimango-PTR is the polarization-rotation tracker of a coherent DSP block. It takes eight
digital subcarriers of dual-polarization samples, rotates each back onto the X and Y axes with
its own adaptive 2x2 unitary butterfly and closed angle loop, and hands them to carrier
recovery. It runs on one clock in ASAP7 and comes in two speed grades from one RTL: 1.0625 GHz
(941 ps) and 1.125 GHz (889 ps). The top (`ptr_top`) holds eight hardened tracker tiles
(`ptr_tile`), eight deskew buffers and two history memories, and carries configuration and
history reads in band on its 512-bit streams.

![ptr_top routed: eight tiles in two rows, deskew memories at the west edge, history memories at the east](runs/images/ptr_top.png)

The RTL frozen for the first layouts is kept as it is. The design that is handed off is the
patched design: that RTL with two patches applied to a copy in the build, lock hysteresis
(`eco/lock_hysteresis.patch`) and rounding to nearest in the tile's angle codes and error path
(`eco/rounding.patch`). Its tile is built by the whole flow in the frozen tile's outline and
pins, and the top's closed layout takes it, with its leakage-recovery ECO run again.

## Targets and results

Figures are sign-off's, from release 1.7 (record `runs/records/release_1_7.rst`), for the
patched design's leakage-ECO tile and top, which are the hand-off. Setup is at SS and hold at
FF, with 5% OCV and the specification's uncertainty. Cell counts leave the spares out. The
top's power, leakage and IR drop rest on the memories' typical-only views and are estimates.

| target | limit | 1.0625 GHz grade | 1.125 GHz grade |
| --- | --- | --- | --- |
| sign-off | SIGNOFF PASS in every configuration | SIGNOFF PASS in the whole run of all seven; release bars not run | SIGNOFF PASS in the whole run of all seven; release bars not run |
| setup / hold, tile, func | not negative | +30.2 / +6.4 ps | +25.5 / +6.2 ps |
| setup / hold, tile, shift | not negative | +1,755.1 / +6.4 ps | +1,731.4 / +6.2 ps |
| setup / hold, top, func | not negative | +22.0 / +2.4 ps | +7.7 / +3.0 ps |
| setup / hold, top, shift | not negative | +2,595.2 / +2.4 ps | +2,586.4 / +3.0 ps |
| flat timing of the hand-off, setup / hold | not negative in every mode | +25.4 / +2.4 ps (func), passed | +17.1 / +2.9 ps (func), passed |
| static IR drop, tile / top | 1% / 2% (3% together) | 0.36% / 1.56% | 0.35% / 1.66% |
| Vt mix, tile, ECO (closed) | SLVT at most 35%, RVT at least 30% | SLVT 13.5%, RVT 68.5% (24.6% / 45.5%) | SLVT 17.1%, RVT 65.4% (30.7% / 40.3%) |
| Vt mix, top, ECO | SLVT at most 35%, RVT at least 30% | SLVT 0.0%, RVT 97.4% | SLVT 0.1%, RVT 97.2% |
| TT leakage, tile, closed to ECO | reported, ECO goal 0.0379 / 0.0481 mW | 0.0497 to 0.0362 mW | 0.0643 to 0.0458 mW |
| TT leakage, top, ECO | reported, ECO goal 1.30 mW | 1.2922 mW | 1.2926 mW |
| TT power on the workload, tile / top | reported | 10.025 / 183.496 mW | 10.878 / 196.225 mW |
| throughput | 16 symbols a cycle | 16 | 16 |
| angle loop | at most 13 cycles | 12 | 12 |
| rounding | to nearest, ties away from zero, saturating, bit-exact to the model | all five roundings of the tile; run `rounding` of the copy's bench | the same RTL |
| placed cells, tile / top, ECO, spares apart | reported | 20,319 / 18,131 | 20,949 / 18,529 |
| spares, tile / top | 375 / about 370, RVT | 375 / 385 | 375 / 371, pending |
| deskew buffer depth | 128 cycles of samples | 127 words, pending | 127 words, pending |
| die area, tile / top | at most 4,600 / 78,500 um2 | 4,496 / 76,913 um2 | 4,496 / 76,913 um2 |
| outline, tile / top | 1:1 to 1.5:1 / 2:1, channels at most 12 um | 67.052 x 67.052 / 388.098 x 198.180 um | the same, abstracts equal to the 1.0625 GHz grade's |
| crosstalk, plain, tile / top / flat | not negative | +29.9 / +6.4, +22.0 / +2.5, +25.0 / +2.5 ps | +25.2 / +6.2, +7.7 / +3.0, +14.2 / +2.8 ps |
| crosstalk, estimate, tile / top / flat | not negative | +13.5 / +5.2, -10.0 / -0.2, -8.1 / -10.9 ps, pending | +1.5 / +5.0, -33.1 / +2.4, -44.7 / -7.5 ps, pending |
| crosstalk, bound, tile / top / flat | not negative | +8.7 / -4.7, -124.4 / -52.8, -149.3 / -52.8 ps, pending | +2.3 / -2.7, -97.9 / -38.9, -97.9 / -38.9 ps, pending |
| `scan_en` tree under the crosstalk bound, hold | not negative | -50.9 ps at FF (release 1.3's hand-off, review case X4), pending | not read |

The crosstalk figures are the project's own crosstalk sessions on the hand-off, func mode.
The frozen design's closed and leakage-ECO tile and top of both grades pass their whole
sign-off too, with figures equal to release 1.5's and 1.6's (`runs/signoff.csv`).

## State

Release 1.7 is the first hand-off of the patched design, in both grades. All fourteen
configurations, seven a grade, pass their whole sign-off from one clone, and the project's
checks pass on both hand-offs. Sign-off's release bars were not run. Closed are the
specification, interface, review table and reference model, the frozen RTL of both levels
(commit 544c59e) and the patches with their testbench runs, coverage and mutants, both levels
of both grades from RTL to GDS with spare cells, the leakage-recovery ECO with its crosstalk
repair, and the hand-off.

Open:
- Crosstalk readings stay negative in `signoff/pending`, in both grades. The bound misses
  setup at SS by about 100 to 150 ps and hold by 35 to 63 ps at the top and flat, because the
  top's clock nets couple about a quarter of their capacitance. The estimate misses setup on
  the freeze inputs (1.0625 GHz) and on `out_data` (1.125 GHz), flat hold on the tiles'
  outputs into the band registers, and the 1.0625 GHz top's hold at FF by 0.2 ps. The patched
  tile's first scan flop misses the bound's hold at FF by 4.7 and 2.7 ps.
- Each deskew buffer holds 127 words of its 128-word memory, because the memory leaves a write
  and a read of one address at one edge undefined, so the skew limit is 125 - T words against
  126 - T.
- No sign-off mode or crosstalk session times the `scan_en` tree, which both modes hold
  constant. Only the flow and the hand-off's flat timing in the flow's mode read it, plainly,
  and the review's own bound reading was -50.9 ps of hold at FF.
- The top's spares serve smaller changes than the tile's (review case S4), and the 1.125 GHz
  top holds 371 spares in 53 clusters against 385 in 55. The frozen 1.125 GHz tile starts at
  62.9% utilization in the released outline.
- Memory paths, power, leakage and IR drop rest on the memories' typical-only views and are
  estimates.
- The DRC deck checks a sample of windows in each run.
- Mutant 23 survives sign-off's mutant check at the top. A formal check
  (`make proof-trig-weights`) proves that it changes no output.
- No capture-mode patterns or fault coverage exist. The scan simulation moves data only.
- The metal-only ECO of the lock hysteresis (`flow/meco`, the `_meco` configurations) is no
  longer built. It runs at commit ddd1be5.

## Build and test

The test command is `make ci`. `.ci/run` installs what it uses and runs it.

`make signoff` rebuilds both levels of both grades from the sources to GDS: the frozen design
with its leakage-recovery ECO, then the patched design (the tile's flow from the patched copy,
its leakage-recovery ECO and the top's again), the hand-off from the patched design, the
project's own checks (four-state and scan shift simulations, Vt mix, flat timing, hand-off
timing, crosstalk, and for the faster grade the comparison of its abstracts with the released
ones) and the whole sign-off of the seven configurations of each grade. `make release` then
runs sign-off's release bars on all fourteen, and `make handoff` writes the hand-off views
(GDS, LEF, Liberty, netlist, SPEF and SDC).

`GRADE` selects the speed grade for every other target. The default, `GRADE=1062`, is the
1.0625 GHz grade, built in `build/`. `GRADE=1125` selects the 1.125 GHz grade, built in
`build/grade_1125`. The configurations of a grade are `ptr_tile`, `ptr_top` and their `_eco`
forms for the frozen design, and `ptr_tile_patched`, `ptr_tile_patched_eco` and
`ptr_top_patched_eco` for the patched design, with `_1125` after the level's name in the faster
grade. `make signoff-grade` and `make release-grade` take one grade, for example
`make signoff-grade GRADE=1125`. `SOURCE=patched` builds the tile's stages from the patched
copy, in `build/patched` or `build/grade_1125/patched`.

Required tools: the installed `signoff` command, which is the project's sign-off, and the
synthesis, place-and-route, simulation and equivalence tools listed with their versions in
`tools/README.rst`, together with OpenROAD and OpenSTA, OpenROAD-flow-scripts, Verilator,
Yosys, KLayout and Python 3.11 with pytest.

## Documents

The specification, with its floorplan, clocking, speed grades and patched design, is
`doc/specification.rst`. The ports, word formats and registers are in `doc/interface.rst`, the
review table is `doc/design_review.rst`, and the integration notes, with the list of hand-off
views, are `doc/integration.rst`. The release history, with each release's commit, record and
figures, is `doc/releases.rst`. Runs and their records are in `runs/`.
