Release 1.6
===========

Release 1.6 adds a 1.125 GHz speed grade (889 ps) of both levels, built from the frozen RTL in
the released outlines, pin positions and threshold-voltage limits, beside the released
1.0625 GHz grade, which does not change. The grade's own plan, review and work builds are in
the specification's section Speed grades, the review table's seventh set and
``runs/records/grade_1125.rst``.

What was run
------------

A clean clone of commit 82238fd, with an empty build folder and the locked limits beside it,
ran on 8 threads from 22:04 UTC on 2026-12-26:

* ``make GRADE=1062 handoff handoff-checks`` (1,310 s, exit 0), side by side with
* ``make GRADE=1125 signoff-grade SIGNOFF_RECORD=--record`` (4,551 s, exit 2).

The grade's run passed the whole sign-off of its closed and leakage-ECO configurations and
every project check on its hand-off, then failed the metal-ECO tile's power and IR drop:
sign-off found no bench run named ``test=workload`` in the patched copy's bench, whose runs
are named ``test=workload,cases=cases``. Commit 92e8111 names the run so in the two metal-ECO
configurations of the grade and changes nothing else. The same clone was moved to that commit
and ran ``make GRADE=1125 signoff-meco handoff-agreement crosstalk grade-pins
SIGNOFF_RECORD=--record`` and then ``make GRADE=1125 release-grade``, with the build folder as
the first run left it, so no layout stage ran again. That run took 1,561 s and ended with exit
0. The agreement of the hand-off's fresh timing sessions with the metal-ECO sign-off runs was
within 2 ps in every mode and corner (equal to 0.1 ps).

Not run: ``make signoff`` and ``make release`` as one command over both grades. The released
grade's six configurations were not judged again at this commit: its hand-off manifests equal
release 1.5's in all 15 files of each level, its flat timing read +27.1 ps of setup at SS and
+2.8 ps of hold at FF as in release 1.5, and release 1.5 passed the whole run and the release
bars of all six on those files. Its constraints now read the grade's file first, with the same
values.

Sign-off of the 1.125 GHz grade
-------------------------------

Last lines of each whole run::

    SIGNOFF PASS ptr_tile_1125: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ptr_top_1125: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ptr_tile_1125_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ptr_top_1125_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS ptr_tile_1125_meco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ptr_top_1125_meco: 30 passed; not applicable: antenna, rebuilt, faults, record

The metal-ECO tile changes 49 nets on the spares with 0 cells added or moved and router DRC 0
(one spare without pin access passed over), and its lock path reads +132.5 ps of setup at SS in
the chain's own timing check. The metal-ECO top's layout is the leakage ECO's.

The figures recorded in ``runs/signoff.csv`` come from these runs.

==================================  ======================  ======================
Figure                              ``ptr_tile_1125``       ``ptr_top_1125``
==================================  ======================  ======================
closed, setup SS / hold FF          +18.5 / +8.2 ps         +4.0 / +2.4 ps
ECO, setup SS / hold FF             +22.6 / +6.9 ps         +9.7 / +6.0 ps
metal ECO, setup SS / hold FF       +22.6 / +6.9 ps         +9.7 / +6.0 ps
shift, setup SS / hold FF, ECO      +1,762.6 / +6.9 ps      +2,594.6 / +6.0 ps
TT power, closed / ECO              10.745 / 10.870 mW      195.179 / 196.242 mW
TT leakage, closed / ECO            0.0641 / 0.0461 mW      1.2929 / 1.2925 mW
IR drop, closed / ECO               0.41 / 0.42%            1.65 / 1.66%
SLVT / RVT, closed                  30.9 / 40.5%            0.2 / 93.0%
SLVT / RVT, ECO and metal ECO       16.3 / 66.9%            0.1 / 97.3%
placed cells, ECO, spares apart     20,716                  18,523
spares                              375 in 25 clusters      371 in 53 clusters
==================================  ======================  ======================

The power of the ECO databases is 8.7% (tile) and 7.1% (top) above release 1.5's, where the
clock alone accounts for 5.9%. The top's power and IR drop rest on the memories'
typical-only views and are estimates.

Hand-off and project checks
---------------------------

``flow/scripts/compare_pins.py`` found the grade's abstracts equal to the released ones in
outline and every pin shape (195 pins of the tile, 1,139 of the top, 0 differences). The scan
shift simulations passed on the closed and hand-off netlists (1,854 bits in the tile, 42,609
at the top, none wrong). Fresh timing sessions on the hand-off files::

    hand-off timing ptr_tile func slow: setup 22.6 ps, hold 20.3 ps
    hand-off timing ptr_tile func fast: setup 389.4 ps, hold 6.9 ps
    hand-off timing ptr_top func slow: setup 9.7 ps, hold 22.4 ps
    hand-off timing ptr_top func fast: setup 124.6 ps, hold 6.0 ps
    flat timing func slow: setup 16.8 ps, hold 20.3 ps, 8 tile copies
    flat timing func fast: setup 138.7 ps, hold 5.8 ps, 8 tile copies

Flat timing of the closed levels read +10.3 ps of setup at SS and +1.0 ps of hold at FF.

A second build of the grade in another tree at the same thread count gave hand-off manifests
equal to the release clone's in all 15 files of each level.

The two grades
--------------

Crosstalk readings of each grade's hand-off, setup at SS / hold at FF in func mode, from the
router's sessions (``make crosstalk``); the 1.0625 GHz grade's are release 1.5's:

=========  ========  =====================  =====================
Level      Reading   1.0625 GHz             1.125 GHz
=========  ========  =====================  =====================
tile       plain     +27.0 / +6.8 ps        +22.5 / +6.9 ps
tile       estimate  +13.4 / +5.5 ps        +9.5 / +6.1 ps
tile       bound     +10.0 / +0.3 ps        +8.0 / -7.6 ps
top        plain     +22.7 / +2.9 ps        +9.6 / +6.0 ps
top        estimate  -30.4 / +0.2 ps        -37.6 / +3.4 ps
top        bound     -114.8 / -53.5 ps      -66.3 / -39.7 ps
flat       plain     +27.0 / +2.9 ps        +14.8 / +4.6 ps
flat       estimate  -18.4 / -9.6 ps        -36.1 / -9.4 ps
flat       bound     -117.8 / -53.5 ps      -66.3 / -43.8 ps
=========  ========  =====================  =====================

Every negative reading of the grade stands in ``signoff/pending`` with its cause (eighteen rows
over both modes). The tile's bound hold at SS is -11.3 ps. The grade's top reads better
than the released one under the bound, and the cause was not analysed.

Open
----

* The grade's top has 371 spares in 53 clusters against the released 385 in 55, and its tile
  starts at 62.9% utilization in the released outline (both in ``signoff/pending``).
* Eighteen crosstalk readings of the grade and fourteen of the released grade are pending.
* Sign-off's release bars: ``make GRADE=1125 release-grade`` started in the same clone after
  the whole runs, and its first two runs passed (``SIGNOFF PASS ptr_tile_1125: 28 passed``,
  ``SIGNOFF PASS ptr_top_1125: 30 passed``, record 16 of 16 items in the tile's). The run of
  ``ptr_tile_1125_eco`` was stopped when it had started, so the release bars of the grade's
  ECO and metal-ECO configurations were not judged. The released grade's six were not run
  again in this release.
