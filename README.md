# Chimango-PTR

Chimango-PTR is the polarization-rotation tracker of a coherent DSP block. It takes eight
digital subcarriers of dual-polarization samples, rotates each back onto the X and Y axes with
its own adaptive 2x2 unitary butterfly and closed angle loop, and hands them to carrier
recovery. It runs on one clock in ASAP7 and comes in two speed grades from one RTL: 1.0625 GHz
(941 ps), which is released, and 1.125 GHz (889 ps). The top (`ptr_top`) holds eight hardened
tracker tiles (`ptr_tile`), eight deskew buffers and two history memories, and carries
configuration and history reads in band on its 512-bit streams.

![ptr_top routed: eight tiles in two rows, deskew memories at the west edge, history memories at the east](runs/images/ptr_top.png)

## Targets and results

Setup is at SS and hold at FF, with 5% OCV and the specification's uncertainty. Cell counts
leave the spares out. The top's power, leakage and IR drop rest on the memories' typical-only
views and are estimates.

| target | limit | 1.0625 GHz grade (release 1.5) | 1.125 GHz grade |
| --- | --- | --- | --- |
| sign-off | SIGNOFF PASS in all six configurations | SIGNOFF PASS in all six, whole run and release bars | SIGNOFF PASS in the whole run of all six; release bars passed on the closed tile and top, not run on the other four |
| setup / hold, tile, func | not negative | +27.1 / +6.8 ps | +22.6 / +6.9 ps |
| setup / hold, tile, shift | not negative | +1,670.5 / +6.8 ps | +1,764.7 / +6.9 ps |
| setup / hold, top, func | not negative | +22.7 / +2.8 ps | +9.7 / +6.0 ps |
| setup / hold, top, shift | not negative | +2,561.0 / +2.9 ps | +2,594.6 / +6.0 ps |
| flat timing, setup / hold | not negative in every mode | +27.1 / +2.8 ps (func), passed | +16.8 / +5.8 ps (func), passed |
| static IR drop, tile / top | 1% / 2% (3% together) | 0.35% / 1.56% | 0.42% / 1.66% (ECO, macros at 3.2 / 5.3 mW) |
| Vt mix, ECO and metal ECO, tile | SLVT at most 35%, RVT at least 30% | SLVT 14.6%, RVT 67.5% | SLVT 16.3%, RVT 66.9% (closed 30.9% / 40.5%) |
| Vt mix, ECO and metal ECO, top | SLVT at most 35%, RVT at least 30% | SLVT 0.0%, RVT 97.4% | SLVT 0.1%, RVT 97.3% (closed 0.2% / 93.0%) |
| TT leakage, closed to ECO, tile | reported, ECO goal 0.0379 mW | 0.0543 to 0.0376 mW | 0.0641 to 0.0461 mW (goal 0.0481 mW) |
| TT leakage, closed to ECO, top | reported, ECO goal 1.30 mW | 1.2924 to 1.2922 mW | 1.2929 to 1.2925 mW |
| TT power on the workload, tile / top | reported | 9.998 / 183.168 mW | 10.870 / 196.242 mW (ECO), 8.7% / 7.1% above the released ECO's, of which the clock's 5.9% explains two thirds / four fifths |
| throughput | 16 symbols a cycle | 16 | 16 |
| angle loop | at most 13 cycles | 12 | 12 |
| placed cells, tile / top ECO, spares apart | reported | 19,757 / 18,098 | 20,716 / 18,523 (4.9% / 2.3% above) |
| spares, tile / top | 375 / about 370, RVT | 375 / 385 | 375 / 371, pending (53 clusters at the top against 55) |
| die area, tile / top | at most 4,600 / 78,500 um2 | 4,496 / 76,913 um2 | 4,496 / 76,913 um2, abstracts equal to the released ones |
| outline, tile / top | 1:1 to 1.5:1 / 2:1, channels at most 12 um | 67.052 x 67.052 / 388.098 x 198.180 um | unchanged; tile starts at 62.9% utilization, pending |
| metal-only ECO of the lock hysteresis | base layers held, own sign-off | 56 nets rerouted with double spacing, 0 cells added or moved, SIGNOFF PASS | 49 nets rerouted with double spacing, 0 cells added or moved, lock path +132.5 ps at SS, SIGNOFF PASS |
| crosstalk, plain, tile / top / flat | not negative | +27.0 / +6.8, +22.7 / +2.9, +27.0 / +2.9 ps | +22.5 / +6.9, +9.6 / +6.0, +14.8 / +4.6 ps |
| crosstalk, estimate, tile / top / flat | not negative | +13.4 / +5.5, -30.4 / +0.2, -18.4 / -9.6 ps, pending | +9.5 / +6.1, -37.6 / +3.4, -36.1 / -9.4 ps, pending |
| crosstalk, bound, tile / top / flat | not negative | +10.0 / +0.3, -114.8 / -53.5, -117.8 / -53.5 ps, pending | +8.0 / -7.6, -66.3 / -39.7, -66.3 / -43.8 ps, pending |

The 1.0625 GHz column comes from release 1.5, built and judged from a clean clone of commit
7b91ec3 (record `runs/records/release_1_5.rst`). Release 1.6 (commit 82238fd, with 92e8111
for the metal-ECO configurations, record `runs/records/release_1_6.rst`) leaves that grade's
hand-off equal to release 1.5's in every file. The 1.125 GHz column comes from release 1.6's
clean clone: sign-off figures from its whole runs, the shift and crosstalk figures from the
crosstalk sessions on its hand-off, flat timing from its hand-off checks.

Timing in func mode is sign-off's reading of the metal-ECO configurations (`runs/signoff.csv`).
The shift and crosstalk figures are the crosstalk sessions' on the hand-off, in func mode
unless named. The metal ECO changes no cell, so its Vt mix is the ECO's. In the 1.0625 GHz
column the IR drop and the closed databases' leakage were read in release 1.3, whose closed and ECO databases release
1.5's equal, and release 1.5's sign-off passed its IR-drop check again. The outline is the
integration notes' reading of release 1.2, and every later release has the same die area.

## State

Release 1.5 is signed off. Release 1.6 adds the 1.125 GHz grade, whose six configurations pass
their whole sign-off and whose project checks pass, from a clean clone. Sign-off's release
bars passed on its closed tile and top and were not run on the other four. Closed in release 1.5 are the specification, interface, review
table and reference model, the RTL of both levels (frozen at commit 544c59e) with its testbench, coverage
and mutants, both levels from RTL to GDS with spare cells, the leakage-recovery ECO with its
crosstalk repair, the lock hysteresis as a metal-only ECO on the tile's spares, and the
hand-off from the metal-ECO databases, whose manifests two builds reproduce.

Open:
- Fourteen crosstalk readings stay negative in `signoff/pending`. The estimate misses setup at
  SS on the freeze inputs (-30.4 ps top, -18.4 ps flat) and the flat hold at FF in both modes
  (-9.6 ps). The bound misses setup at SS by 114.8 ps at the top and 117.8 ps flat, and hold by
  53.5 ps at FF and 62.8 ps at SS at the top and flat, in both modes. The top's clock nets,
  which couple about a quarter of their capacitance, set the bound's worst paths.
- The top's spares serve smaller changes than the tile's, with at most 30 spare gates within
  40 um of a top register against 50 planned (review case S4).
- The metal-ECO top's frozen table starts from the leakage ECO's netlist, because sign-off's
  frozen check refuses a start that equals the final layout.
- Memory paths, power, leakage and IR drop rest on the memories' typical-only views and are
  estimates.
- The DRC deck checks a sample of windows. With extra seeds it has covered all 49 windows of
  the metal-ECO tile, but only 666 of the top's 780.
- Mutant 23 survives sign-off's mutant check at the top. A formal check
  (`make proof-trig-weights`) proves that it changes no output.
- No capture-mode patterns or fault coverage exist. The scan simulation moves data only.
- The 1.125 GHz grade: eighteen crosstalk readings pending (bound setup at SS -66.3 ps at the
  top and flat, bound hold at FF -43.8 ps flat, estimate setup at SS -37.6 ps at the top on
  `out_data`), 371 top spares in 53 clusters against the released 385 in 55, and a tile that
  starts at 62.9% utilization in the released outline, all in `signoff/pending`.
  Sign-off's release bars in release 1.6 passed on the faster grade's closed tile and top and
  were not run on its ECO and metal-ECO configurations, nor on the released grade, whose
  hand-off equals release 1.5's, whose release bars passed.

## Build and test

The test command is `make ci`. `.ci/run` installs what it uses and runs it.

`make signoff` rebuilds both levels of both grades from the sources to GDS, runs the
leakage-recovery ECO, the metal-only ECO, the hand-off, the project's own checks (four-state and
scan shift simulations, Vt mix, flat timing, hand-off timing, crosstalk, and for the faster
grade the comparison of its abstracts with the released ones) and the whole sign-off of the
six configurations of each grade. `make release` then runs sign-off's release bars on all
twelve, and `make handoff` writes the hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC).

`GRADE` selects the speed grade for every other target. The default, `GRADE=1062`, is the
released 1.0625 GHz grade, built in `build/`. `GRADE=1125` selects the 1.125 GHz grade, built
in `build/grade_1125` and judged by the configurations `ptr_tile_1125`, `ptr_top_1125` and their
`_eco` and `_meco` forms. `make signoff-grade` and `make release-grade` take one grade, for
example `make signoff-grade GRADE=1125`.

Required tools: the installed `signoff` command, which is the project's sign-off, and the
synthesis, place-and-route, simulation and equivalence tools listed with their versions in
`tools/README.rst`, together with OpenROAD and OpenSTA, OpenROAD-flow-scripts, Verilator,
Yosys, KLayout and Python 3.11 with pytest.

## Documents

The specification, with its floorplan, clocking and speed grades, is `doc/specification.rst`.
The ports, word formats and registers are in `doc/interface.rst`, the review table is
`doc/design_review.rst`, and the integration notes, with the list of hand-off views, are
`doc/integration.rst`. The release history, with each release's commit, record and figures,
is `doc/releases.rst`. Runs and their records are in `runs/`.
