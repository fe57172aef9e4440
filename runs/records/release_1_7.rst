Release 1.7
===========

Release 1.7 hands off the patched design. The tile is built by the whole tile flow from the
patched copy of the frozen RTL, which carries the lock hysteresis and rounding to nearest in
the angle codes and the error path (Chimango-PTR specification, section Patched design), in the
released outline and pin places of each grade, and is brought to its Vt mix by the
leakage-recovery ECO. The top's RTL does not change, so its closed layout stays and its
leakage-recovery ECO is run again with the patched tile's views. Both grades are built so. The
frozen design's closed and leakage-ECO layouts are built and judged as before. The metal-only
ECO of releases 1.3 to 1.6 is no longer built; it runs at commit ddd1be5.

What was run
------------

A clean clone of commit ddd1be5, with an empty build folder and the locked limits beside it,
ran on 8 threads from 04:54 UTC on 2026-12-27. It built the frozen design of both grades and
ran the whole sign-off of its four configurations in each: ``make GRADE=1062 signoff-tile
signoff-top signoff-eco SIGNOFF_RECORD=--record`` (exit 0), beside ``make GRADE=1125`` of the
same stages' prerequisites (exit 0), then the same sign-off for the 1.125 GHz grade (exit 0).
The 1.125 GHz sign-off ran after the clone was moved forward to commit d3a5f60, and its
configurations, constraints, sources and layout stamps are the same at both commits.

At commit d3a5f60 the clone ran for each grade ``make patched-tile patched-top
patched-views-top handoff handoff-checks`` (1,445 s at 1.0625 GHz, with ``four-state-patched``,
and 2,651 s at 1.125 GHz, exit 0). It was then moved forward to 1593350, whose changes since
d3a5f60 touch no layout input (the testbench part of the rounding patch, pending rows,
documents and a picture target), and ran ``make -j 3 four-state-patched`` (twelve runs, all
passed, on the final copy), ``make -o four-state-patched signoff-patched
SIGNOFF_RECORD=--record`` for each grade (about 2,240 and 2,290 s, exit 0) and ``make
handoff-agreement crosstalk`` (exit 0), with ``grade-pins`` for the faster grade. The first
crosstalk run of each grade failed on readings that the pending list did not hold or no longer
held; the list was brought to this release's readings (5a43fca, 1593350) and the runs passed.
No stage of the frozen design ran again after the moves, since the content stamps of its
stages did not change (read for the 1.125 GHz grade's synthesis, floorplan, global placement,
finish and both ECO stamps).

Not run: ``make release``, so sign-off's release bars judged none of the fourteen
configurations, and ``make signoff`` as one command. A second build of the patched design was
not made, so its manifests are not shown to repeat.

Sign-off
--------

Last lines of each whole run::

    SIGNOFF PASS ptr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ptr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ptr_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ptr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS ptr_tile_1125: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ptr_top_1125: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ptr_tile_1125_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ptr_top_1125_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS ptr_tile_patched: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ptr_tile_patched_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ptr_top_patched_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS ptr_tile_1125_patched: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ptr_tile_1125_patched_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ptr_top_1125_patched_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures recorded in ``runs/signoff.csv`` come from these runs. The frozen design's
figures equal release 1.5's and 1.6's.

========================================  ======================  ======================
Figure                                    1.0625 GHz              1.125 GHz
========================================  ======================  ======================
frozen closed tile, setup SS / hold FF    +23.8 / +10.5 ps        +18.5 / +8.2 ps
frozen ECO tile                           +27.1 / +6.7 ps         +22.6 / +6.9 ps
frozen closed top                         +12.7 / +2.3 ps         +4.0 / +2.4 ps
frozen ECO top                            +22.7 / +2.8 ps         +9.7 / +6.0 ps
patched closed tile                       +26.7 / +9.2 ps         +17.9 / +9.4 ps
patched ECO tile                          +30.2 / +6.4 ps         +25.5 / +6.2 ps
patched ECO top                           +22.0 / +2.4 ps         +7.7 / +3.0 ps
patched tile TT leakage, closed to ECO    0.0497 to 0.0362 mW     0.0643 to 0.0458 mW
patched top TT leakage, ECO               1.2922 mW               1.2926 mW
patched TT power, ECO, tile / top         10.025 / 183.496 mW     10.878 / 196.225 mW
patched IR drop, ECO, tile / top          0.36% / 1.56%           0.35% / 1.66%
========================================  ======================  ======================

The patched tile
----------------

The patched tile has 20,319 placed cells at 1.0625 GHz and 20,949 at 1.125 GHz
after the leakage ECO, spares apart, against the frozen tile's 19,757 and 20,716.
Its abstract equals the frozen tile's: ``flow/scripts/compare_pins.py`` finds 0 differences in
195 pins and 271 shapes in both grades, and its netlist at global placement is proven equal to
the copy's RTL.

=================================  ====================  ====================
Figure                             1.0625 GHz            1.125 GHz
=================================  ====================  ====================
SLVT / RVT, closed                 24.6% / 45.5%         30.7% / 40.3%
SLVT / RVT, ECO                    13.5% / 68.5%         17.1% / 65.4%
ECO session's TT leakage, closed   0.0423 mW             0.0548 mW
ECO session's TT leakage, ECO      0.0316 mW             0.0400 mW
crosstalk repair, cells added      15                    76
=================================  ====================  ====================

The top's leakage-recovery ECO, run again on the closed top with the patched tiles, started
from -6.4 ps of hold at FF at 1.0625 GHz in its own session with the patched tiles' views,
against +5.3 ps with the frozen tiles'. Its crosstalk repair added 370 cells (337 with the
frozen tiles) and ended at +6.8 ps plain in that session. At 1.125 GHz it started from +1.9 ps
(+3.3 ps with the frozen tiles) and added 344 cells (338).

Function of the copy
--------------------

The copy's model tests pass (115). Its cases were generated from the patched model, 23,400
edges in fourteen runs. On the truncating model 54 of the 115 model tests fail, and the first
form of the run ``rounding`` gave 398 mismatches on the truncating RTL. In sign-off's mutant
check of the patched copy, the tile's drawn mutants were caught but for one that sign-off
found equivalent, and at the top only mutant 23 survived, which the formal check of the trig
weights proves unobservable. A first form of the ``rounding`` run left the top's mutant 8
(bit 3 or 4 of S3·c·b_r stuck at 0 in tile 4) alive, because its phase sum had bit 4 clear. The
run now steps tile 4 from a sum at a T_φ rounding boundary with both bits set, and the mutant
fails the bench on subcarrier 4.

Hand-off
--------

The hand-off of each grade is taken from the patched ECO tile and top. Its fresh timing
sessions agree with the sign-off runs of ``ptr_tile_patched_eco`` and ``ptr_top_patched_eco``
within 0.1 ps in all twelve sessions of each grade (``make handoff-agreement``). Flat timing
of the hand-off reads +25.4 ps of setup at SS and +2.4 ps of hold at FF at 1.0625 GHz, and
+17.1 and +2.9 ps at 1.125 GHz, in func mode; shift and flow modes pass too. The scan shift
simulation of both levels reads every bit back (1,854 bits in the tile). The 1.125 GHz
grade's abstracts equal the 1.0625 GHz grade's: 0 differences in 195 tile pins and 1,139 top
pins (``make grade-pins``).

At 1.125 GHz the freeze window step swapped 19 cells on the patched top's freeze inputs, which
the crosstalk repair had left between -30.9 and +1.0 ps of setup at SS in its own session, and
ended them between +7.4 and +15.3 ps.

Crosstalk
---------

``make crosstalk`` passes in both grades against the pending list, updated with this
release's readings. New misses against release 1.6: the 1.0625 GHz top's hold at FF under the
estimate, -0.2 ps on one path from a deskew buffer's read register into its band register, and
the patched tile's first scan flop under the bound's hold at FF, -4.7 ps at 1.0625 GHz (as the
frozen 1.125 GHz tile had before). The estimate's setup on the freeze inputs improves from
-30.4 to -10.0 ps at the top and from -18.4 to -8.1 ps flat, and the bound's setup worsens
from -114.8 to -124.4 ps at the top and from -117.8 to -149.3 ps flat. At 1.125 GHz the tile's
bound hold at SS is no longer negative and its two rows are removed.

======  ============  ==========================  ==========================
Level   Reading       1.0625 GHz, setup / hold    1.125 GHz, setup / hold
======  ============  ==========================  ==========================
tile    plain         +29.9 / +6.4 ps             +25.2 / +6.2 ps
tile    estimate      +13.5 / +5.2 ps             +1.5 / +5.0 ps
tile    bound         +8.7 / -4.7 ps              +2.3 / -2.7 ps
top     plain         +22.0 / +2.5 ps             +7.7 / +3.0 ps
top     estimate      -10.0 / -0.2 ps             -33.1 / +2.4 ps
top     bound         -124.4 / -52.8 ps           -97.9 / -38.9 ps
flat    plain         +25.0 / +2.5 ps             +14.2 / +2.8 ps
flat    estimate      -8.1 / -10.9 ps             -44.7 / -7.5 ps
flat    bound         -149.3 / -52.8 ps           -97.9 / -38.9 ps
======  ============  ==========================  ==========================

Setup is at SS and hold at FF, func mode, in the router's timer with the hand-off's
parasitics.
