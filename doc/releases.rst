Chimango-PTR releases
=====================

A release of Chimango-PTR is the hand-off of both levels, built and judged from a clean clone
of one commit with an empty build folder and the locked limits beside the clone. ``make
signoff`` rebuilds every level from the sources to GDS, runs the ECOs, the hand-off, the
project's own checks and the whole sign-off of every configuration, and ``make release`` then
runs sign-off's release bars on the same configurations. Each of releases 1.0 to 1.5 stays
reproducible from its commit in this way. Releases 1.0 to 1.5 are of the 1.0625 GHz grade
(941 ps), release 1.6 adds the 1.125 GHz grade (889 ps), and release 1.7 hands off the
patched design in both grades.

Setup is at SS and hold at FF unless a corner is named, functional mode, with 5% derates and
the specification's uncertainty (30 ps setup, 8 ps hold). The top's power, leakage and IR drop
rest on the memories' typical-only views and are estimates. Cell counts leave the spares out,
and leakage and the Vt mix count them in.

Release 1.7
-----------

:Commit: 1593350 (the frozen design's 1.0625 GHz sign-off at ddd1be5, its 1.125 GHz sign-off and the patched layouts at d3a5f60, in one clone)
:Record: ``runs/records/release_1_7.rst``

Release 1.7 hands off the patched design in both grades: the frozen RTL with the lock
hysteresis and rounding to nearest in the tile's angle codes, error sample, error filter decay
and error magnitude, applied as patches to a copy in the build. The tile is built from the
copy by the whole tile flow and its leakage-recovery ECO, in the frozen tile's outline and pin
places, and the top's leakage-recovery ECO is run again on its closed layout with that tile.
Each grade has three new sign-off configurations (``ptr_tile_patched``,
``ptr_tile_patched_eco``, ``ptr_top_patched_eco``) beside the frozen design's four, and the
metal-only ECO of releases 1.3 to 1.6 is no longer built.

All fourteen configurations pass their whole sign-off. Sign-off's release bars were not run.
The frozen design's figures equal releases 1.5 and 1.6.

.. list-table:: The patched design in release 1.7
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.0625 GHz
     - 1.125 GHz
     - Target
   * - setup SS / hold FF, closed patched tile
     - +26.7 / +9.2 ps
     - +17.9 / +9.4 ps
     - not negative
   * - setup SS / hold FF, ECO patched tile
     - +30.2 / +6.4 ps
     - +25.5 / +6.2 ps
     - not negative
   * - setup SS / hold FF, ECO patched top
     - +22.0 / +2.4 ps
     - +7.7 / +3.0 ps
     - not negative
   * - flat timing, setup SS / hold FF
     - +25.4 / +2.4 ps
     - +17.1 / +2.9 ps
     - not negative
   * - SLVT / RVT, ECO, tile / top
     - 13.5 / 68.5%, 0.0 / 97.4%
     - 17.1 / 65.4%, 0.1 / 97.2%
     - SLVT at most 35%, RVT at least 30%
   * - TT leakage, closed to ECO, tile
     - 0.0497 to 0.0362 mW
     - 0.0643 to 0.0458 mW
     - at most 0.0379 / 0.0481 mW
   * - TT power, ECO, tile / top
     - 10.025 / 183.496 mW
     - 10.878 / 196.225 mW
     - reported
   * - IR drop, ECO, tile / top
     - 0.36% / 1.56%
     - 0.35% / 1.66%
     - 1% / 2%
   * - placed cells, ECO, tile / top, spares apart
     - 20,319 / 18,131
     - 20,949 / 18,529
     - reported
   * - die area, tile / top
     - 4,496 / 76,913 um2
     - 4,496 / 76,913 um2
     - unchanged

Release 1.6
-----------

:Commit: 82238fd, with 92e8111 for the 1.125 GHz metal-ECO configurations
:Record: ``runs/records/release_1_6.rst``

Release 1.6 adds a 1.125 GHz grade (889 ps) of both levels from the frozen RTL, in the
released outlines, pin positions and threshold-voltage limits, beside the 1.0625 GHz grade.
``GRADE=1125`` selects it, with its own build folder, its own constraints file of period and
port delays read ahead of the common constraints, and six sign-off configurations of its own
(``ptr_tile_1125``, ``ptr_top_1125`` and their ``_eco`` and ``_meco`` forms), written from the
released grade's by ``flow/scripts/grade_configs.py``. The grade places its pins at the
released positions, and its abstracts equal the released ones in outline and every pin shape.
Its top closes the freeze inputs, which keep only 247 ps inside at 889 ps, with SLVT capture
registers and LVT cells on their input paths (the freeze window step), a 4 ps routed hold
margin and a 30 ps input guard in the crosstalk repair. The released grade's hand-off is equal
to release 1.5's in every file.

The grade's six configurations pass their whole sign-off from a clean clone. Sign-off's release
bars passed on its closed tile and top and were not run on the other four or on the released
grade.
Its tile uses 30.9% SLVT closed and 16.3% after the leakage ECO, its top 0.2% and 0.1%.
Eighteen crosstalk readings of the grade stay open in ``signoff/pending``, with its top's spare
count (371 against 385) and its tile's starting utilization (62.9%).

.. list-table:: The two grades of release 1.6
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.0625 GHz
     - 1.125 GHz
     - Target
   * - setup SS / hold FF, metal-ECO tile
     - +27.1 / +6.8 ps
     - +22.6 / +6.9 ps
     - not negative
   * - setup SS / hold FF, metal-ECO top
     - +22.7 / +2.8 ps
     - +9.7 / +6.0 ps
     - not negative
   * - flat timing, setup SS / hold FF
     - +27.1 / +2.8 ps
     - +16.8 / +5.8 ps
     - not negative
   * - SLVT / RVT, ECO, tile / top
     - 14.6 / 67.5%, 0.0 / 97.4%
     - 16.3 / 66.9%, 0.1 / 97.3%
     - SLVT at most 35%, RVT at least 30%
   * - TT leakage, closed to ECO, tile
     - 0.0543 to 0.0376 mW
     - 0.0641 to 0.0461 mW
     - lowered
   * - TT power, ECO, tile / top
     - 9.997 / 183.159 mW
     - 10.870 / 196.242 mW
     - reported
   * - IR drop, ECO, tile / top
     - 0.35 / 1.56%
     - 0.42 / 1.66%
     - 1% / 2%
   * - placed cells, ECO, tile / top, spares apart
     - 19,757 / 18,098
     - 20,716 / 18,523
     - at most 10% above
   * - spares, tile / top
     - 375 / 385
     - 375 / 371
     - the same, top pending
   * - die area, tile / top
     - 4,496 / 76,913 um2
     - 4,496 / 76,913 um2
     - unchanged

Release 1.5
-----------

:Commit: 7b91ec3
:Record: ``runs/records/release_1_5.rst``

Release 1.5 routes the changed nets of the tile's metal-only ECO with double spacing on M2 to
M6, because x1 spares drive them over up to two cluster pitches. The 56 nets take the same
spares and pins as in release 1.4. The lock hysteresis path through ten spares then reads
+10.0 ps of setup at SS under the crosstalk bound, where release 1.4 read -16.0 ps, which
closes the tile's one miss under the bound. Only the tile's metal-only ECO changes in the
layout. The base layers of both levels, the closed and leakage-ECO databases and the top's
metal-ECO DEF equal release 1.4's.

The slot bench now checks that every sample-path clock gate pulses exactly at the edges of its
slots, which catches three of the four mutants that survived release 1.4 (97 in the tile, 93
and 102 at the top). The fourth, mutant 23, holds the fit flag of one tile's c·b rounding
at 1. A formal check proves that the design's flag is 1 at every edge from the fifth after
any start, so the mutant changes no output (top-level testbench notes, sections Clock gates
and Formal checks). Extra benches and the formal check do not count at a release, whose bars
judge the design's own bench.

``make signoff SIGNOFF_RECORD=--record`` took 5,787 s and ``make release`` 4,039 s, both with
exit 0. Sign-off gave SIGNOFF PASS in the whole run and under the release bars of all six
configurations. A second clone's ``make handoff`` gave hand-off manifests equal to this run's
in every file. With three more seeds after the release, DRC covered all 49 windows of the
metal-ECO tile, with no marker in the rules that sign-off judges. Fourteen crosstalk readings
stay open in ``signoff/pending``.

.. list-table:: Release 1.5 against release 1.4
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.4
     - Release 1.5
     - Target
   * - bound, setup SS, tile / top / flat
     - -16.0 / -114.8 / -118.2 ps
     - +10.0 / -114.8 / -117.8 ps
     - not negative, tile met, top and flat pending
   * - bound, hold FF, tile / top / flat
     - +0.4 / -53.5 / -53.5 ps
     - +0.3 / -53.5 / -53.5 ps
     - not negative, tile met, top and flat pending
   * - estimate, setup SS, tile / top / flat
     - +2.0 / -30.4 / -18.7 ps
     - +13.4 / -30.4 / -18.4 ps
     - not negative, tile met, top and flat pending
   * - estimate, hold FF, tile / top / flat
     - +5.4 / +0.2 / -9.2 ps
     - +5.5 / +0.2 / -9.6 ps
     - not negative, flat pending
   * - sign-off, six configurations
     - SIGNOFF PASS
     - SIGNOFF PASS
     - met
   * - setup SS / hold FF, metal-ECO tile
     - +27.1 / +6.7 ps
     - +27.1 / +6.8 ps
     - not negative, met
   * - placed cells, tile / top ECO
     - 19,757 / 18,098
     - 19,757 / 18,098
     - at most 2% above release 1.3, met
   * - spares, tile / top
     - 375 / 385
     - 375 / 385
     - held, met
   * - die area, tile / top
     - 4,496 / 76,913 um2
     - 4,496 / 76,913 um2
     - unchanged, met
   * - TT leakage, ECO and metal ECO, tile / top
     - 0.0376 / 1.2922 mW
     - 0.0376 / 1.2922 mW
     - 0.0379 / 1.30 mW, met
   * - Vt mix, ECO, tile / top (SLVT, RVT)
     - 14.6%, 67.5% / 0.0%, 97.4%
     - the same
     - SLVT at most 35%, RVT at least 30%, met
   * - TT power on the workload, ECO top
     - 183.16 mW
     - 183.16 mW
     - at most 1% above release 1.3, met
   * - metal-only ECO of the lock hysteresis
     - 0 cells added
     - 0 cells added, nets spaced
     - met
   * - surviving mutants, tile / top
     - 1 / 3
     - 0 / 1, proved to change no output
     - each answered, met
   * - hand-off manifests of two builds
     - all files equal
     - all files equal
     - equal, met

Release 1.4
-----------

:Commit: d108ce4
:Record: ``runs/records/release_1_4.rst``

Release 1.4 judges crosstalk with a second reading beside the router's estimate, a bound from
the extracted couplings in which every coupling capacitance counts twice for setup and not at
all for hold, with no timing window (run record ``crosstalk_bound``). ``make crosstalk`` reads
both, and the plain reading, at each level and flat in both modes, and reports every bus of
ports under all three (integration notes, section Crosstalk). The top's constraint views are
written in a fixed line order, so two builds of one commit give equal manifests in every
file. A second testbench checks that idle output slots hold their value and drives every
tile's cosine to its saturation.

The bound misses setup at SS by 114.8 ps at the top and 118.2 ps flat, and hold at FF by
53.5 ps, because the top's clock nets couple a quarter of their capacitance and the bound
moves a register's clock by 35 to 49 ps each way. Five fixes were tried against it and the
estimate's four misses: a spaced rule on every clock net, the tree on M6 and M7 alone, input
buffers kept through hold repair, a repair against the bound, and a hold guard at the band
registers (run record ``crosstalk_fixes``). None closed a reading within the 2% of cells that
the release allows, so the layout is release 1.3's, byte for byte. The sixth set of the
design review (cases X1 to X9) lists what the hold and crosstalk plan still lacks.

``make signoff SIGNOFF_RECORD=--record`` took 5,870 s and ``make release`` 4,072 s, both with
exit 0, with SIGNOFF PASS in the whole run and under the release bars of all six
configurations. Fifteen crosstalk readings stayed open in ``signoff/pending``.

.. list-table:: Release 1.4 against release 1.3
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.3
     - Release 1.4
     - Target
   * - bound, setup SS, tile / top / flat
     - not read
     - -16.0 / -114.8 / -118.2 ps
     - not negative, missed, pending
   * - bound, hold FF, tile / top / flat
     - not read
     - +0.4 / -53.5 / -53.5 ps
     - not negative, missed, pending
   * - estimate, setup SS, top / flat
     - -30.4 / -18.7 ps
     - -30.4 / -18.7 ps
     - not negative, missed, pending
   * - estimate, hold FF, flat
     - -9.2 ps
     - -9.2 ps
     - not negative, missed, pending
   * - sign-off, six configurations
     - SIGNOFF PASS
     - SIGNOFF PASS
     - met
   * - placed cells, tile / top ECO
     - 19,757 / 18,098
     - 19,757 / 18,098
     - at most 2% above, met
   * - spares, tile / top
     - 375 / 385
     - 375 / 385
     - held, met
   * - die area, tile / top
     - 4,496 / 76,913 um2
     - 4,496 / 76,913 um2
     - unchanged, met
   * - TT leakage, ECO and metal ECO, tile / top
     - 0.0376 / 1.2922 mW
     - 0.0376 / 1.2922 mW
     - 0.0379 / 1.30 mW, met
   * - TT power on the workload, ECO top
     - 183.16 mW
     - 183.16 mW
     - at most 1% above, met
   * - metal-only ECO of the lock hysteresis
     - 0 cells added
     - rebuilt, 0 cells added
     - met
   * - hand-off manifests of two builds
     - 28 of 30 files equal
     - all files equal
     - equal, met

The bound of release 1.3 was read afterwards on its hand-off and equals this release's,
since the layouts are the same.

Release 1.3
-----------

:Commit: eb9972c
:Record: ``runs/records/release_1_3.rst``

Release 1.3 puts spare cells into the base layers of both levels and makes a first functional
change, lock hysteresis in the tile, as a metal-only ECO on those spares with the base layers
held (specification, sections Spare cells and Metal-only changes). The tile carries 375
spares in 25 clusters and the top 385 in 55, all RVT, tied low, held through every repair and
on no scan chain. ``make meco-tile`` synthesizes the patched copy, finds the changed cone,
maps it onto the spare masters, binds it to the nearest free spares and routes only the
changed nets. The change takes 16 gates on 29 spares and reroutes 56 nets, with no cell added
or moved and the tile's timing unchanged (run record ``lock_hysteresis_eco``). The
metal-ECO databases have sign-off configurations of their own, six in all with the closed and
ECO ones, and the hand-off comes from them. The frozen
design's RTL, model, testbench and cases are unchanged.

The top's hold repairs now pad only the ends that miss their margin and guard the inputs by
30 ps (routed) and 20 ps (crosstalk), which the freeze inputs' narrow window sets. The routed
hold repair added 454 cells against 1,030, and the crosstalk repair 337 against 3,410. The
top's closed setup fell from +57.1 to +12.7 ps on a freeze input, whose register is clocked
early on a buffer of its own for hold.

``make signoff SIGNOFF_RECORD=--record`` took 5,409 s with exit 0 and gave SIGNOFF PASS in the
whole run of all six configurations. A first ``make release`` was stopped after three
configurations, and a second, whole run in the same clone and build folder passed the release
bars of all six in 3,864 s. Four coupled readings of the crosstalk estimate stayed open in
``signoff/pending``. Four mutants survived sign-off's mutant check within its bars.

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.2
     - Release 1.3
     - Target
   * - placed cells, tile / top ECO
     - 20,042 / 21,015
     - 19,757 / 18,098
     - at most 2% above, met
   * - spares, tile / top
     - none
     - 375 / 385 (25 / 55 clusters)
     - as the specification derives
   * - die area, tile / top
     - 4,496 / 76,913 um2
     - 4,496 / 76,913 um2
     - unchanged, met
   * - setup / hold, closed tile
     - +30.1 / +9.7 ps
     - +23.8 / +10.5 ps
     - not negative
   * - setup / hold, closed top
     - +57.1 / +5.7 ps
     - +12.7 / +2.3 ps
     - not negative
   * - setup / hold, ECO tile / top
     - +30.4 / +6.6 and +56.8 / +13.3 ps
     - +27.1 / +6.7 and +22.7 / +2.8 ps
     - not negative, met
   * - setup / hold, metal-ECO tile / top
     -
     - +27.1 / +6.7 and +22.7 / +2.8 ps
     - not negative, met
   * - TT leakage, closed tile / top
     - 0.0543 / 1.2962 mW
     - 0.0543 / 1.2924 mW
     - reported
   * - TT leakage, ECO tile / top
     - 0.0365 / 1.2927 mW
     - 0.0376 / 1.2922 mW
     - 0.0379 / 1.30 mW, met
   * - TT leakage, metal-ECO tile / top
     -
     - 0.0376 / 1.2922 mW
     - 0.0379 / 1.30 mW, met
   * - Vt mix, ECO tile / top (SLVT, RVT)
     - 13.4%, 72.4% / 0.1%, 97.8%
     - 14.6%, 67.5% / 0.0%, 97.4%
     - SLVT at most 35%, RVT at least 30%, met
   * - IR drop, worst rail, ECO tile / top
     - 0.40% / 1.60%
     - 0.35% / 1.56%
     - 1% / 2%, met
   * - TT power on the workload, ECO top
     - 183.68 mW
     - 183.16 mW
     - at most 1% above, met
   * - crosstalk repair, cells added, tile / top
     - 200 / 3,410
     - 26 / 337
     - reported
   * - flat timing of the hand-off, setup / hold
     - +30.4 / +6.6 ps
     - +27.1 / +2.8 ps
     - not negative, met
   * - coupled setup SS, top / flat (estimate)
     - +23.7 / +3.5 ps
     - -30.4 / -18.7 ps
     - pending
   * - flat coupled hold FF (estimate)
     - -3.0 ps
     - -9.2 ps
     - pending

Release 1.2
-----------

:Commit: 7156ed6
:Record: ``runs/records/release_1_2.rst``

Release 1.2 is the hand-off of both levels from their ECO databases (``make handoff``). The
top carries fewer than half the hold delay cells of release 1.1. Its route stage no longer
repairs hold at global route, whose clock estimate read every tree stage 20 to 30% slow, a
routed hold repair mends what routing leaves, and the eight freeze registers hang on clock
buffers of their own (run record ``input_hold``). The ECO's crosstalk repair of the top keeps
5 ps of hold and swaps no threshold voltage, and the hand-off SPEF files carry an empty date.
The RTL and the tile are unchanged.

``make signoff SIGNOFF_RECORD=--record`` took 3,862 s and ``make release`` 2,546 s, both with
exit 0, with SIGNOFF PASS in the whole run and under the release bars of all four
configurations, the closed and ECO databases of both levels. Every project check on the
hand-off passed but the flat hierarchy's coupled hold in the crosstalk estimate, which stayed
open in ``signoff/pending``.

.. list-table:: Hand-off of release 1.2 (ECO databases)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Target
     - Limit
     - ``ptr_tile``
     - ``ptr_top``
   * - sign-off
     - SIGNOFF PASS, whole run and release bars
     - SIGNOFF PASS, both
     - SIGNOFF PASS, both
   * - functional setup, SS / FF
     - not negative at 941 ps
     - +30.4 / +409.9 ps
     - +56.8 / +180.6 ps
   * - functional hold, SS / FF
     - not negative
     - +12.6 / +6.6 ps
     - +33.1 / +13.3 ps
   * - shift setup, SS / FF
     - not negative at 5 ns
     - +1,692.6 / +1,849.0 ps
     - +2,563.4 / +2,748.8 ps
   * - shift hold, SS / FF
     - not negative
     - +12.6 / +6.6 ps
     - +33.1 / +13.3 ps
   * - coupled setup SS / hold FF (estimate)
     - not negative
     - +13.7 / +5.6 ps
     - +23.7 / +6.2 ps
   * - flat timing, ECO tiles in the ECO top
     - not negative, func, shift and flow modes, SS and FF
     -
     - setup +30.4 ps (SS), hold +6.6 ps (FF), from ``scan_en`` in flow mode +1,622.8 /
       +39.9 ps
   * - flat coupled setup SS / hold FF (estimate)
     - not negative
     -
     - +3.5 / -3.0 ps, pending
   * - hand-off timing against sign-off
     - within 2 ps, 2 modes, 3 corners
     - within 2 ps in 6 sessions
     - within 2 ps in 6 sessions
   * - static IR drop, worst rail
     - 1% tile, 2% top (3% together)
     - 0.40%
     - 1.60%
   * - Vt mix
     - SLVT at most 35%, RVT at least 30%
     - SLVT 13.4%, RVT 72.4%
     - SLVT 0.1%, RVT 97.8%
   * - TT leakage, closed to ECO
     - ECO goal 0.0379 mW tile, 1.30 mW top
     - 0.0543 to 0.0365 mW
     - 1.2962 to 1.2927 mW
   * - throughput
     - 16 symbols a cycle
     - 16
     - 16
   * - angle loop
     - at most 13 cycles
     - 12
     - 12
   * - cells
     - about 18,000 a tile at ``GRAD_LANES`` 2, about 10,000 synthesized at the top
     - 18,214 synthesized, 20,042 placed
     - 10,227 synthesized, 21,015 placed
   * - outline
     - tile 1:1 to 1.5:1, top 2:1, channels at most 12 um
     - 67.052 x 67.052 um
     - 388.098 x 198.180 um, channels 11.9 um
   * - die area
     - at most 4,600 um2 tile, 78,500 um2 top
     - 4,496 um2
     - 76,913 um2

Of the top's leakage, 1.289 mW is the memory models'. The top's closed figures changed as
follows since release 1.1.

.. list-table:: Top of release 1.2 against release 1.1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - hold delay cells, closed top
     - 5,397
     - 2,396
   * - of them on the input bits / memory inputs
     - 2,245 / 1,076
     - 922 / 818
   * - placed cells, closed / ECO
     - 20,405 / 21,422
     - 17,605 / 21,015
   * - cell area, closed / ECO
     - 2,675.7 / 2,783.1 um2
     - 2,524.6 / 2,789.6 um2
   * - TT power on the workload, closed / ECO
     - 182.05 / 183.68 mW
     - 181.68 / 183.68 mW
   * - setup SS / hold FF, closed
     - +43.4 / +9.0 ps
     - +57.1 / +5.7 ps
   * - setup SS / hold FF, ECO
     - +51.9 / +6.3 ps
     - +56.8 / +13.3 ps
   * - flat hold FF, plain / coupled
     - +1.6 / -4.1 ps
     - +6.6 / -3.0 ps

The closed databases passed their own whole sign-off in the same run, the tile at +30.1 ps of
setup and +9.7 ps of hold and the top at +57.1 and +5.7 ps. Flat timing of the closed levels
read +22.0 ps of setup at SS and +1.0 ps of hold at FF.

Release 1.1
-----------

:Commit: f94fb16
:Record: ``runs/records/release_1_1.rst``

Release 1.1 is the hand-off of both levels from their ECO databases, in which the leakage
recovery is now followed by a crosstalk repair that sizes up cells, adds buffers and reroutes
their nets (run record ``crosstalk``). ``make crosstalk`` reads the router's coupled estimate
on the hand-off. The closed levels equal release 1.0's, and their GDS streams have the same
checksums.

``make signoff SIGNOFF_RECORD=--record`` took 4,005 s and ``make release`` 2,631 s, both with
exit 0, with SIGNOFF PASS in the whole run and under the release bars of all four
configurations. The crosstalk estimate left the flat hierarchy's coupled hold at FF at
-4.1 ps on four top inputs, in func and shift mode, and both rows stood open in
``signoff/pending``.

========================  ============  ============  ============  ============
Figure                    ptr_tile      ptr_top       ptr_tile_eco  ptr_top_eco
========================  ============  ============  ============  ============
setup, func SS            +30.1 ps      +43.4 ps      +30.4 ps      +51.9 ps
setup, func FF            +404.1 ps     +175.9 ps     +409.9 ps     +179.9 ps
hold, func SS             +27.4 ps      +23.9 ps      +12.6 ps      +17.6 ps
hold, func and shift FF   +9.7 ps       +9.0 ps       +6.6 ps       +6.3 ps
setup, shift SS           +1,693.2 ps   +2,571.9 ps   +1,692.6 ps   +2,577.3 ps
IR drop VDD, VSS          0.32, 0.37%   1.65, 1.43%   0.34, 0.40%   1.65, 1.43%
TT leakage                0.0543 mW     1.294 mW      0.0365 mW     1.294 mW
TT power, workload        9.88 mW       182.0 mW      10.05 mW      183.7 mW
placed cells              19,842        20,405        20,042        21,422
die area                  4,496 um2     76,913 um2    4,496 um2     76,913 um2
========================  ============  ============  ============  ============

The hand-off's Vt mix was SLVT 13.4% and RVT 72.4% in the tile and SLVT 0.5% and RVT 96.2% at
the top. Flat timing of the hand-off read +30.4 ps of setup at SS and +1.6 ps of hold at FF.
The coupled estimate read +13.7 / +5.6 ps in the tile, +28.7 / +4.7 ps at the top and
+3.6 / -4.1 ps flat (setup SS / hold FF).

Release 1.0
-----------

:Commit: 792ee41
:Record: ``runs/records/release_1_0.rst``

Release 1.0 is the first hand-off of both levels, from their leakage-recovery ECO databases,
with stand-alone constraints per mode and corner. It adds ``make release`` for sign-off's
release bars on the four configurations, the closed and ECO databases of both levels.

``make signoff`` took 3,902 s and ``make release`` 2,394 s, both with exit 0, with SIGNOFF PASS
in the whole run and under the release bars of all four configurations. The locked limits
were placed beside the clone only after the closed levels' sign-off, so the lock check was not
applicable in those two runs and passed in every later one. Crosstalk was not analysed.

========================  ============  ============  ============  ============
Figure                    ptr_tile      ptr_top       ptr_tile_eco  ptr_top_eco
========================  ============  ============  ============  ============
setup, func SS            +30.1 ps      +43.4 ps      +8.8 ps       +13.5 ps
setup, func FF            +404.1 ps     +175.9 ps     +400.6 ps     +175.9 ps
hold, func SS             +27.4 ps      +23.9 ps      +27.3 ps      +23.7 ps
hold, func and shift FF   +9.7 ps       +9.0 ps       +9.7 ps       +9.0 ps
setup, shift SS           +1,693.2 ps   +2,571.9 ps   +1,693.2 ps   +2,523.9 ps
IR drop VDD, VSS          0.32, 0.37%   1.65, 1.43%   0.32, 0.36%   1.65, 1.43%
TT leakage                0.0543 mW     1.294 mW      0.0298 mW     1.292 mW
TT power, workload        9.88 mW       182.0 mW      9.64 mW       180.1 mW
placed cells              19,842        20,405        19,842        20,405
die area                  4,496 um2     76,913 um2    4,496 um2     76,913 um2
========================  ============  ============  ============  ============

The hand-off's Vt mix was SLVT 13.5% and RVT 72.2% in the tile and SLVT 0.1% and RVT 97.9% at
the top. Flat timing of the hand-off read +8.8 ps of setup at SS and +3.1 ps of hold at FF,
and every hand-off timing session agreed with sign-off to 0.1 ps in 12 sessions.
