# Chimango-PTR

Chimango-PTR is the polarization-rotation tracker of a coherent DSP block: it takes eight
digital subcarriers of dual-polarization samples, rotates each back onto the X and Y axes with
its own adaptive 2x2 unitary butterfly and closed angle loop, and hands them to carrier
recovery. It runs on one clock at 1.0625 GHz (941 ps) in ASAP7. The top (`ptr_top`) holds eight
hardened tracker tiles (`ptr_tile`), eight deskew buffers and two history memories, and
carries configuration and history reads in band on its 512-bit streams.

![ptr_top routed: eight tiles in two rows, deskew memories at the west edge, history memories at the east](runs/images/ptr_top.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review table is `doc/design_review.rst` and the integration notes,
with the list of hand-off views, are `doc/integration.rst`. Runs and their records are in
`runs/`.

## Release 1.5

Release 1.5 routes the nets of a metal-only change with double spacing, because x1 spares
drive them over up to two cluster pitches. That closes the tile's one miss under the
crosstalk bound: the lock hysteresis path through ten spares reads +10.0 ps of setup at SS,
where release 1.4 read -16.0 ps. Only the tile's metal-only ECO changes in the layout. The slot
testbench now checks every sample-path clock gate edge by edge, which catches three of the
four mutants that survived release 1.4, and a formal check proves that the fourth, the
saturation of the trig unit's c·b rounding, can never act (`tests/README.rst`, sections Clock
gates and Formal checks). Figures come from one run from a clean clone of commit 7b91ec3 with
an empty build folder and the locked limits beside it: `make signoff SIGNOFF_RECORD=--record`,
which gave SIGNOFF PASS in all six configurations, then `make release` (record
`runs/records/release_1_5.rst`), which passed sign-off's release bars on all six (4,039 s). Release 1.5 is signed off. Fourteen crosstalk readings stay open in
`signoff/pending`, each after at least three attempts (`runs/records/crosstalk_fixes.rst`):
the bound's misses at the top and flat come from the top's clock tree, whose nets couple a
quarter of their capacitance, and the estimate's from the freeze inputs and the tiles' history
outputs.

### Release 1.5 against release 1.4

| figure | release 1.4 | release 1.5 | target |
| --- | --- | --- | --- |
| bound, setup SS, tile / top / flat | -16.0 / -114.8 / -118.2 ps | +10.0 / -114.8 / -117.8 ps | not negative: tile met, top and flat pending |
| bound, hold FF, tile / top / flat | +0.4 / -53.5 / -53.5 ps | +0.3 / -53.5 / -53.5 ps | not negative: tile met, top and flat pending |
| estimate, setup SS, tile / top / flat | +2.0 / -30.4 / -18.7 ps | +13.4 / -30.4 / -18.4 ps | not negative: tile met, top and flat pending |
| estimate, hold FF, flat | -9.2 ps | -9.6 ps | not negative: missed, pending |
| sign-off, six configurations | SIGNOFF PASS | SIGNOFF PASS | met |
| placed cells, tile / top ECO, spares apart | 19,757 / 18,098 | 19,757 / 18,098 | at most 2% above release 1.3: met |
| spares, tile / top | 375 / 385 | 375 / 385 | held: met |
| die area, tile / top | 4,496 / 76,913 um2 | 4,496 / 76,913 um2 | unchanged: met |
| TT leakage, ECO and metal ECO, tile / top | 0.0376 / 1.2922 mW | 0.0376 / 1.2922 mW | 0.0379 / 1.30 mW: met |
| TT power on the workload, ECO top | 183.16 mW | 183.16 mW | at most 1% above release 1.3: met |
| metal-only ECO of the lock hysteresis | 0 cells added | 0 cells added, nets spaced | met |
| surviving mutants, tile / top | 1 / 3 | 0 / 1, proved to change no output | each answered: met |
| hand-off manifests of two builds | all files equal | all files equal | equal: met |

Release 1.4 (commit d108ce4, `runs/records/release_1_4.rst`), 1.3 (commit eb9972c), 1.2
(commit 7156ed6), 1.1 (commit f94fb16) and 1.0 (commit 792ee41) stay reproducible from their
commits.

## Release 1.4

Release 1.4 judges crosstalk with a second reading beside the router's estimate: a bound from
the extracted couplings, in which every coupling capacitance counts twice for setup and not
at all for hold, with no timing window (`runs/records/crosstalk_bound.rst`). `make crosstalk`
reads both, and the plain reading, at each level and flat in both modes, and reports every
bus of ports under all three (integration notes, section Crosstalk). The top's constraint
views are written in a fixed line order, so two builds of one commit give equal manifests in
every file, and a second testbench checks that idle output slots hold their value and drives
every tile's cosine to its saturation. Figures come from one run from a clean clone of commit
d108ce4 with an empty build folder and the locked limits beside it: `make signoff
SIGNOFF_RECORD=--record`, which gave SIGNOFF PASS in all six configurations, then `make
release`, which passed sign-off's release bars on all six (4,072 s, record
`runs/records/release_1_4.rst`). Release 1.4 is signed off, with fifteen crosstalk readings
open in `signoff/pending`.

The bound misses setup at SS by 114.8 ps at the top and 118.2 ps flat, and hold at FF by 53.5 ps,
because the top's clock nets couple a quarter of their capacitance and the bound moves a
register's clock by 35 to 49 ps each way. Five fixes were tried against it and the estimate's
four misses: a spaced rule on every clock net, the tree on M6 and M7 alone, input buffers kept
through hold repair, a repair against the bound, and a hold guard at the band registers
(`runs/records/crosstalk_fixes.rst`). None closed a reading within the 2% of cells that the
release allows, so the layout is release 1.3's, byte for byte, and fifteen readings stand in
`signoff/pending`. The design review's sixth set (`doc/design_review.rst`, cases X1 to X9)
lists what the hold and crosstalk plan still lacks, among them the memories' clock arriving
after their launching registers and the metal-ECO lock path under the bound.

### Release 1.4 against release 1.3

| figure | release 1.3 | release 1.4 | target |
| --- | --- | --- | --- |
| bound, setup SS, tile / top / flat | not read | -16.0 / -114.8 / -118.2 ps | not negative: missed, pending |
| bound, hold FF, tile / top / flat | not read | +0.4 / -53.5 / -53.5 ps | not negative: missed, pending |
| estimate, setup SS, top / flat | -30.4 / -18.7 ps | -30.4 / -18.7 ps | not negative: missed, pending |
| estimate, hold FF, flat | -9.2 ps | -9.2 ps | not negative: missed, pending |
| sign-off, six configurations | SIGNOFF PASS | SIGNOFF PASS | met |
| placed cells, tile / top ECO, spares apart | 19,757 / 18,098 | 19,757 / 18,098 | at most 2% above: met |
| spares, tile / top | 375 / 385 | 375 / 385 | held: met |
| die area, tile / top | 4,496 / 76,913 um2 | 4,496 / 76,913 um2 | unchanged: met |
| TT leakage, ECO and metal ECO, tile / top | 0.0376 / 1.2922 mW | 0.0376 / 1.2922 mW | 0.0379 / 1.30 mW: met |
| TT power on the workload, ECO top | 183.16 mW | 183.16 mW | at most 1% above: met |
| metal-only ECO of the lock hysteresis | 0 cells added | rebuilt, 0 cells added | met |
| hand-off manifests of two builds | 28 of 30 files equal | all files equal | equal: met |

## Release 1.3

Release 1.3 puts spare cells into the base layers of both levels and makes a first functional
change, lock hysteresis in the tile, as a metal-only ECO on those spares with the base layers
held (`doc/specification.rst`, sections Spare cells, Metal-only changes, and Error and lock).
The tile carries 375 spares in 25 clusters and the top 385 in 55, all RVT, tied low, held
through every repair and on no scan chain. `make meco-tile` synthesizes the patched copy
(`eco/lock_hysteresis.patch`, applied by `make meco-source`), finds the changed cone, maps it
onto the spare masters, binds it to the nearest free spares and routes only the changed nets:
16 gates on 29 spares, 56 nets rerouted, no cell added or moved, and the tile's timing
unchanged (`runs/records/lock_hysteresis_eco.rst`). The hand-off comes from the metal-ECO
databases (`make handoff`). The frozen design's RTL, model, testbench and cases are unchanged.
Figures come from one run from a clean clone of commit eb9972c with an empty build folder and
the locked limits beside it: `make signoff SIGNOFF_RECORD=--record`, which rebuilt both levels,
ran the leakage ECO, the metal ECO, the hand-off, the project's own checks and the whole
sign-off of all six configurations, then `make release` (record
`runs/records/release_1_3.rst`). Sign-off gave SIGNOFF PASS in the whole run of all six
configurations: the closed, leakage-ECO and metal-ECO databases of both levels. Every project
check on the hand-off passed: flat timing, the scan shift simulations, the four-state
simulations of the frozen and patched benches, the Vt mix and the hand-off timing agreement.
Four coupled readings of the crosstalk
estimate stand open in `signoff/pending` (below). `make release` then passed sign-off's release
bars on all six configurations (3,864 s, in the same clone and build folder, after a first run
had been stopped after three of them), so release 1.3 is signed off.

Release 1.2 (commit 7156ed6, `runs/records/release_1_2.rst`), 1.1 (commit f94fb16) and 1.0
(commit 792ee41) stay reproducible from their commits.

### Release 1.3 against release 1.2

Setup is at SS, hold at FF, functional mode, from sign-off's whole runs. Cell counts leave the
spares out; leakage and the Vt mix count them in. The top's power and leakage rest on the
memories' typical-only views and are estimates.

| figure | release 1.2 | release 1.3 | target |
| --- | --- | --- | --- |
| placed cells, tile / top ECO, spares apart | 20,042 / 21,015 | 19,757 / 18,098 | at most 2% above: met |
| spares, tile / top | none | 375 / 385 (25 / 55 clusters) | as the plan derives |
| die area, tile / top | 4,496 / 76,913 um2 | 4,496 / 76,913 um2 | unchanged: met |
| setup / hold, closed tile | +30.1 / +9.7 ps | +23.8 / +10.5 ps | not negative |
| setup / hold, closed top | +57.1 / +5.7 ps | +12.7 / +2.3 ps | not negative |
| setup / hold, ECO tile / top | +30.4 / +6.6 and +56.8 / +13.3 ps | +27.1 / +6.7 and +22.7 / +2.8 ps | not negative: met |
| setup / hold, metal-ECO tile / top | | +27.1 / +6.7 and +22.7 / +2.8 ps | not negative: met |
| TT leakage, ECO tile / top | 0.0365 / 1.2927 mW | 0.0376 / 1.2922 mW | 0.0379 / 1.30 mW: met |
| TT leakage, metal-ECO tile / top | | 0.0376 / 1.2922 mW | 0.0379 / 1.30 mW: met |
| Vt mix, ECO tile / top (SLVT, RVT) | 13.4%, 72.4% / 0.1%, 97.8% | 14.6%, 67.5% / 0.0%, 97.4% | SLVT at most 35%, RVT at least 30%: met |
| TT power on the workload, ECO top | 183.68 mW | 183.16 mW | at most 1% above: met |
| crosstalk repair, cells added, tile / top | 200 / 3,410 | 26 / 337 | reported |
| flat timing of the hand-off, setup / hold | +30.4 / +6.6 ps | +27.1 / +2.8 ps | not negative: met |
| coupled setup SS, top / flat (estimate) | +23.7 / +3.5 ps | -30.4 / -18.7 ps | pending |
| flat coupled hold FF (estimate) | -3.0 ps | -9.2 ps | pending |

## Release 1.2

Release 1.2 is the hand-off of both levels from their ECO databases (`make handoff`, folders
`build/handoff/ptr_tile` and `build/handoff/ptr_top`). Since release 1.1 the top carries fewer
than half the hold delay cells: its route stage no longer repairs hold at global route, whose
clock estimate read every tree stage 20 to 30% slow, a routed hold repair mends what routing
leaves, and the eight freeze registers hang on clock buffers of their own
(`runs/records/input_hold.rst`). The ECO's crosstalk repair of the top keeps 5 ps of hold and
swaps no threshold voltage, and the hand-off SPEF files carry an empty date. The RTL and the
tile are unchanged. Its figures come from one run from a clean clone of commit 7156ed6 with an
empty build folder and the locked limits beside it: `make signoff SIGNOFF_RECORD=--record`,
which rebuilt both levels from the sources to GDS, ran the ECO of both, the hand-off, the
project's own checks and the whole sign-off of all four configurations, then `make release`
(record `runs/records/release_1_2.rst`). Sign-off gave SIGNOFF PASS in the whole run at both
levels, on the closed and on the ECO databases. Every project check on the hand-off passed
but one reading of the crosstalk estimate, the flat hierarchy's coupled hold, which stands
open in `signoff/pending` (below). `make release` then passed sign-off's release bars on all four configurations, so
release 1.2 is signed off.

Releases 1.1 (commit f94fb16, `runs/records/release_1_1.rst`) and 1.0 (commit 792ee41,
`runs/records/release_1_0.rst`) stay reproducible from their commits.

### Hand-off (ECO databases)

Setup is at SS, hold at FF unless a corner is named, all with 5% derates and the
specification's uncertainty (30 ps setup, 8 ps hold). Coupled figures are the router's
estimate, which sign-off does not judge.

| target | limit | `ptr_tile` | `ptr_top` |
| --- | --- | --- | --- |
| sign-off | SIGNOFF PASS, whole run and release bars | SIGNOFF PASS, both | SIGNOFF PASS, both |
| functional setup, SS / FF | not negative at 941 ps | +30.4 / +409.9 ps | +56.8 / +180.6 ps |
| functional hold, SS / FF | not negative | +12.6 / +6.6 ps | +33.1 / +13.3 ps |
| shift setup, SS / FF | not negative at 5 ns | +1,692.6 / +1,849.0 ps | +2,563.4 / +2,748.8 ps |
| shift hold, SS / FF | not negative | +12.6 / +6.6 ps | +33.1 / +13.3 ps |
| coupled setup SS / hold FF (estimate) | not negative | +13.7 / +5.6 ps | +23.7 / +6.2 ps |
| flat timing, ECO tiles in the ECO top | not negative, func, shift and flow modes, SS and FF | | setup +30.4 ps (SS), hold +6.6 ps (FF); from `scan_en` in flow mode +1,622.8 / +39.9 ps |
| flat coupled setup SS / hold FF (estimate) | not negative | | +3.5 / -3.0 ps, pending |
| hand-off timing, fresh session on the hand-off files | within 2 ps of sign-off, 2 modes, 3 corners | within 2 ps in 6 sessions | within 2 ps in 6 sessions |
| static IR drop, worst rail | 1% tile, 2% top (3% together) | 0.40% | 1.60% |
| Vt mix | SLVT at most 35%, RVT at least 30% | SLVT 13.4%, RVT 72.4% | SLVT 0.1%, RVT 97.8% |
| TT leakage, closed to ECO (estimate at the top) | ECO target 0.0379 mW tile, 1.30 mW top | 0.0543 to 0.0365 mW | 1.2962 to 1.2927 mW |
| throughput | 16 symbols a cycle | 16 | 16 |
| angle loop | at most 13 cycles | 12 | 12 |
| cells | about 18,000 a tile at GRAD_LANES 2; about 10,000 synthesized at the top | 18,214 synthesized, 20,042 placed | 10,227 synthesized, 21,015 placed |
| outline | tile 1:1 to 1.5:1; top 2:1, channels at most 12 um | 67.052 x 67.052 um | 388.098 x 198.180 um, channels 11.9 um |
| die area | at most 4,600 um2 tile, 78,500 um2 top | 4,496 um2 | 76,913 um2 |

Power and leakage figures at the top rest on the memories' typical-only views and are
estimates (1.289 mW of the top's leakage is the memory models'). The checksums of every
hand-off file are in the release record and in each folder's `MANIFEST.txt`.

Changed since release 1.1 at the top (release_1_1 against release_1_2, closed / ECO):

| figure | release 1.1 | release 1.2 |
| --- | --- | --- |
| hold delay cells, closed top | 5,397 | 2,396 |
| of them on the input bits / memory inputs | 2,245 / 1,076 | 922 / 818 |
| placed cells, closed / ECO | 20,405 / 21,422 | 17,605 / 21,015 |
| cell area, closed / ECO | 2,675.7 / 2,783.1 um2 | 2,524.6 / 2,789.6 um2 |
| TT power on the workload, closed / ECO | 182.05 / 183.68 mW | 181.68 / 183.68 mW |
| setup SS / hold FF, closed | +43.4 / +9.0 ps | +57.1 / +5.7 ps |
| setup SS / hold FF, ECO | +51.9 / +6.3 ps | +56.8 / +13.3 ps |
| flat hold FF, plain / coupled | +1.6 / -4.1 ps | +6.6 / -3.0 ps |

### Closed databases

The closed databases are stages of the flow. Their own whole sign-off passed in the same run.

| figure | `ptr_tile` | `ptr_top` |
| --- | --- | --- |
| setup SS / hold FF, functional | +30.1 / +9.7 ps | +57.1 / +5.7 ps |
| flat timing of the closed levels | | setup +22.0 ps (SS), hold +1.0 ps (FF) |

## State

RTL freeze is declared at commit 544c59e (`runs/records/rtl_freeze.rst`); the RTL has not
changed since.

Closed: the specification, interface and review table; the reference model; the RTL of both
levels; the testbench (ten runs, bit-exact against the model) with coverage and mutants; both
levels from RTL to GDS with spare cells and their whole sign-off; the leakage-recovery ECO of
both levels with its crosstalk repair and its own sign-off; the lock hysteresis as a patch to
a copy of the sources, with its own bench run, and as a metal-only ECO on the tile's spares
with its own sign-off at both levels; the hand-off of both levels from the metal-ECO
databases, with stand-alone constraints per mode and corner and reproducible GDS and SPEF
files; flat timing, the scan shift simulations, the hand-off timing agreement, the
four-state simulation and the Vt mix, each from the project's own scripts.

Open:
- Fourteen crosstalk readings stay negative in release 1.5, listed in `signoff/pending`.
  The router's estimate misses the top's and the flat hierarchy's setup at SS on the freeze
  inputs (-30.4 and -18.4 ps) and the flat hold at FF in both modes (-9.6 ps). The bound from
  the extracted couplings (every coupling at 2 for setup and 0 for hold, no timing window)
  misses setup at SS by 114.8 ps at the top and 117.8 ps flat, and hold by 53.5 ps at FF and
  62.8 ps at SS at the top and flat, in both modes. The plain readings pass, and the tile
  passes both readings since release 1.5 spaces the metal-only change's nets. The top's
  clock nets couple a quarter of their capacitance and set the bound's worst paths
  (`runs/records/crosstalk_bound.rst`). A spaced rule on every clock net, the tree on M6 and
  M7 alone, input buffers kept through hold repair, a repair against the bound (about 37% more
  cells, unrouted) and a hold guard at the band registers (closing the estimate's flat hold
  only at 5.7% more cells) did not close them (`runs/records/crosstalk_fixes.rst`,
  `runs/records/input_buffer_trial.rst`). Clock wiring without switching neighbours, such as
  shielded trunks, is the remaining cure and needs a new clock plan and its review. The
  design review's sixth set (cases X1 to X9) lists the other open points of the hold and
  crosstalk plan. Glitch noise and coupling between the levels are not analysed.
- The top's spares serve smaller changes than the tile's: 5 to 30 spare gates lie within
  40 um of a top register, against 50 gates planned (review case S4).
- The metal-ECO top's frozen table starts from the leakage ECO's netlist, because sign-off's
  frozen check refuses a start that equals the final layout, and the top's layout does not
  change; its DEF is a copy of the leakage ECO's.
- The tile is smaller than the original plan's 26,000 cells: 18,214 synthesized at the larger
  of the two allowed gradient-lane counts. No logic was added to reach it.
- Figures for memory paths, power, leakage and IR drop rest on the memories' typical-only
  abstract views and are estimates. ASAP7 has one set of extraction rules, so the slow and
  fast corners share their parasitics.
- The DRC deck runs on a sample of windows. With more seeds after the release, it has covered
  all 49 windows of the metal-ECO tile and 666 of the top's 780; 114 top windows (15%) were
  not checked (`runs/records/drc_windows.rst`).
- One mutant survives sign-off's mutant check at the top, none in the tile, with the slot
  bench (`tb/ptr_top_slot_tb.sv`), which checks idle output slots and every sample-path clock
  gate. The survivor holds the saturation of one tile's c·b rounding, which a formal check
  proves can never act (`make proof-trig-weights`), so no test can catch it. Extra benches do
  not count at a release, whose bars judge the design's own bench (96.7% of all mutants and
  90% of control mutants at the top).
- No capture-mode test patterns or fault coverage exist; the scan simulation moves data only.

## Build and test

The test command is `make ci`; `.ci/run` installs what it uses and runs it. `make signoff`
rebuilds both levels from the sources to GDS and runs the four-state simulation, the scan
shift simulations, the Vt-mix checks, flat timing and the whole sign-off of each level, then
the leakage and crosstalk ECO of both with its sign-off, the metal-only ECO (`make
meco-source`, `make meco-tile`, `make meco-top`), the hand-off with its checks, the metal
ECO's sign-off and the crosstalk readings (`make crosstalk`). `make release` runs sign-off's
release bars on the six configurations. `make handoff` writes the hand-off views, and `make
finish-tile` and `make finish-top` stop at the closed GDS.

Required tools: the installed `signoff` command, which is the project's sign-off, and the
synthesis, place-and-route, simulation and equivalence tools listed with their versions in
`tools/README.rst`, together with OpenROAD and OpenSTA, OpenROAD-flow-scripts, Verilator,
Yosys, KLayout and Python 3.11 with pytest.
