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

## Release 1.1

Release 1.1 is the hand-off of both levels from their ECO databases (`make handoff`, folders
`build/handoff/ptr_tile` and `build/handoff/ptr_top`). Since release 1.0 the ECO of each level
ends with a crosstalk repair, which times the router's coupling estimate and sizes up and
buffers what it breaks, and `make crosstalk` measures both levels and the flat hierarchy
plain and coupled (`runs/records/crosstalk.rst`). The RTL and the closed databases are
unchanged. Its figures come from one run from a clean clone of commit f94fb16 with an empty
build folder and the locked limits beside it: `make signoff SIGNOFF_RECORD=--record`, which
rebuilt both levels from the sources to GDS, ran the ECO of both, the hand-off, the project's
own checks and the whole sign-off of all four configurations, then `make release`, sign-off's
release bars on the four (record `runs/records/release_1_1.rst`). Sign-off gave SIGNOFF PASS
in the whole run and under the release bars at both levels, on the closed and on the ECO
databases, so release 1.1 is signed off. Every project check on the hand-off passed but one
reading of the crosstalk estimate, the flat hierarchy's coupled hold, which stands open in
`signoff/pending` (below).

Release 1.0 (commit 792ee41, `runs/records/release_1_0.rst`) stays reproducible from its
commit.

### Hand-off (ECO databases)

Setup is at SS, hold at FF unless a corner is named, all with 5% derates and the
specification's uncertainty (30 ps setup, 8 ps hold). Coupled figures are the router's
estimate, which sign-off does not judge.

| target | limit | `ptr_tile` | `ptr_top` |
| --- | --- | --- | --- |
| sign-off | SIGNOFF PASS, whole run and release bars | SIGNOFF PASS, both | SIGNOFF PASS, both |
| functional setup, SS / FF | not negative at 941 ps | +30.4 / +409.9 ps | +51.9 / +179.9 ps |
| functional hold, SS / FF | not negative | +12.6 / +6.6 ps | +17.6 / +6.3 ps |
| shift setup, SS / FF | not negative at 5 ns | +1,692.6 / +1,849.0 ps | +2,577.3 / +2,749.0 ps |
| shift hold, SS / FF | not negative | +12.6 / +6.6 ps | +17.6 / +6.3 ps |
| coupled setup SS / hold FF (estimate) | not negative | +13.7 / +5.6 ps | +28.7 / +4.7 ps |
| flat timing, ECO tiles in the ECO top | not negative, func, shift and flow modes, SS and FF | | setup +30.4 ps (SS), hold +1.6 ps (FF); from `scan_en` in flow mode +1,881.6 / +23.2 ps |
| flat coupled setup SS / hold FF (estimate) | not negative | | +3.6 / -4.1 ps, pending |
| hand-off timing, fresh session on the hand-off files | within 2 ps of sign-off, 2 modes, 3 corners | within 2 ps in 6 sessions | within 2 ps in 6 sessions |
| static IR drop per rail | 1% tile, 2% top (3% together) | 0.34% VDD, 0.40% VSS | 1.65% VDD, 1.43% VSS |
| Vt mix | SLVT at most 35%, RVT at least 30% | SLVT 13.4%, RVT 72.4% | SLVT 0.5%, RVT 96.2% |
| TT leakage, closed to ECO (estimate at the top) | ECO target 0.0379 mW tile, 1.30 mW top | 0.0543 to 0.0365 mW | 1.294 to 1.294 mW |
| throughput | 16 symbols a cycle | 16 | 16 |
| angle loop | at most 13 cycles | 12 | 12 |
| cells | about 18,000 a tile at GRAD_LANES 2; about 10,000 synthesized at the top | 18,214 synthesized, 20,042 placed | 10,227 synthesized, 21,422 placed |
| outline | tile 1:1 to 1.5:1; top 2:1, channels at most 12 um | 67.052 x 67.052 um | 388.098 x 198.180 um, channels 11.9 um |
| die area | at most 4,600 um2 tile, 78,500 um2 top | 4,496 um2 | 76,913 um2 |
| scan shift simulation, hand-off netlists | every chain shifts | 4 chains, 1,854 bits | 37 chains, 42,609 bits |

Power and leakage figures at the top rest on the memories' typical-only views and are
estimates (1.289 mW of the top's leakage is the memory models'). The GDS checksums of the
hand-off are in the release record and in each folder's `MANIFEST.txt`.

Changed since release 1.0, at the cost of 200 cells (+2.3% cell area, +0.41 mW) in the tile
and 1,017 cells (+4.0%, +3.5 mW) at the top: coupled setup rose from -120.7 to +13.7 ps in
the tile and from -234.1 to +28.7 ps at the top, coupled hold from -8.3 to +5.6 ps and -3.6
to +4.7 ps. Sign-off's hold at FF fell from +9.7 to +6.6 ps in the tile and from +9.0 to
+6.3 ps at the top, and flat hold from +3.1 to +1.6 ps, because the upsized drivers speed up
short paths too.

### Closed databases

The closed databases are stages of the flow. Their own whole sign-off passed in the same run.

| figure | `ptr_tile` | `ptr_top` |
| --- | --- | --- |
| setup SS / hold FF, functional | +30.1 / +9.7 ps | +43.4 / +9.0 ps |
| Vt mix | SLVT 28.6%, RVT 43.2% | SLVT 0.8%, RVT 92.6% |
| flat timing of the closed levels | | setup +22.0 ps (SS), hold +6.9 ps (FF) |

## State

RTL freeze is declared at commit 544c59e (`runs/records/rtl_freeze.rst`); the RTL has not
changed since.

Closed: the specification, interface and review table; the reference model; the RTL of both
levels; the testbench (ten runs, bit-exact against the model) with coverage and mutants; both
levels from RTL to GDS with their whole sign-off; the leakage-recovery ECO of both levels
with its crosstalk repair and its own sign-off; the hand-off of both levels from the ECO databases, with stand-alone
constraints per mode and corner and reproducible GDS; flat timing, the scan shift
simulations, the hand-off timing agreement, the four-state simulation and the Vt mix, each
from the project's own scripts.

Open:
- The top's placed cell count (21,422 after the crosstalk repair, 20,405 closed) is above the
  plan's estimate of about 18,000. About 2,200 of its cells are hold delay cells on the input
  bits, set by the 0 ps minimum input delay and the west edge's place on the clock tree
  (`runs/records/top_buffers.rst`).
- The tile is smaller than the original plan's 26,000 cells: 18,214 synthesized at the larger
  of the two allowed gradient-lane counts. No logic was added to reach it.
- Figures for memory paths, power, leakage and IR drop rest on the memories' typical-only
  abstract views and are estimates. ASAP7 has one set of extraction rules, so the slow and
  fast corners share their parasitics.
- Crosstalk rests on the router's estimate, which does not follow the extracted couplings.
  The flat hierarchy's coupled hold misses by up to 4.1 ps at four top inputs
  (`cr_freeze[7]`, `cr_freeze[2]`, `cr_freeze[1]`, one `in_data` bit), two rows in
  `signoff/pending`; the top's own coupled hold there is +4.7 ps. Glitch noise, coupling
  between the levels and clock-net coupling are not analysed, and the top keeps the router's
  noise cures off.
- The DRC deck ran on a sample of windows; the integration notes list what was not checked.
- No capture-mode test patterns or fault coverage exist; the scan simulation moves data only.

## Build and test

The test command is `make ci`; `.ci/run` installs what it uses and runs it. `make signoff`
rebuilds both levels from the sources to GDS and runs the four-state simulation, the scan
shift simulations, the Vt-mix checks, flat timing and the whole sign-off of each level, then
the leakage and crosstalk ECO of both, the hand-off with its checks, the ECO sign-off and the
crosstalk estimate (`make crosstalk`). `make release`
runs sign-off's release bars on the four configurations. `make handoff` writes the hand-off
views, and `make finish-tile` and `make finish-top` stop at the closed GDS.

Required tools: the installed `signoff` command, which is the project's sign-off, and the
synthesis, place-and-route, simulation and equivalence tools listed with their versions in
`tools/README.rst`, together with OpenROAD and OpenSTA, OpenROAD-flow-scripts, Verilator,
Yosys, KLayout and Python 3.11 with pytest.
