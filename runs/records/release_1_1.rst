Release 1.1
===========

Release 1.1 is the hand-off of both levels from their ECO databases, in which the leakage
recovery is now followed by a crosstalk repair (crosstalk). It was built and judged from a
clean clone of commit f94fb16 with an empty build folder and the locked limits beside the
clone, on 8 threads: ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` and then
``make release THREADS=8``. Later commits change only the documents, the README and
``runs/``, including ``runs/signoff.csv`` as this run recorded it.

``make signoff`` rebuilt both levels from the RTL to GDS, ran the four-state simulation, the
scan shift simulations, the Vt-mix checks, flat timing of the closed levels and the whole
sign-off of the tile and the top, then the ECO of both (threshold-voltage swap and crosstalk
repair), the hand-off views, the project's own checks on the hand-off, the whole sign-off of
both ECO configurations, the agreement of the hand-off's timing with it and the crosstalk
estimate (``make crosstalk``). ``.ci/run`` on a clean clone of the same commit, with an empty
home folder, passed in 7 min 27 s. It took 4,005 s of wall time (peak 8.0 GB) and ended with exit
0. ``make release`` then ran sign-off's release bars on the four configurations in
2,631 s, exit 0, with ``report.json`` marked as a release run for each.

Sign-off
--------

Last lines of each whole run of ``make signoff``::

    SIGNOFF PASS ptr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ptr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ptr_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ptr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The lock check ran and passed in every configuration. ``record`` is not applicable in these
runs because ``--record`` wrote their figures to ``runs/signoff.csv`` in place of comparing
them; the release bars then compared every configuration with the recorded file.

Last lines of ``make release``::

    SIGNOFF PASS ptr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ptr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ptr_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ptr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

=========================  ============  ============  ============  ============
figure                     ptr_tile      ptr_top       ptr_tile_eco  ptr_top_eco
=========================  ============  ============  ============  ============
setup, func SS             +30.1 ps      +43.4 ps      +30.4 ps      +51.9 ps
setup, func FF             +404.1 ps     +175.9 ps     +409.9 ps     +179.9 ps
hold, func SS              +27.4 ps      +23.9 ps      +12.6 ps      +17.6 ps
hold, func and shift FF    +9.7 ps       +9.0 ps       +6.6 ps       +6.3 ps
setup, shift SS            +1,693.2 ps   +2,571.9 ps   +1,692.6 ps   +2,577.3 ps
IR drop VDD, VSS           0.32, 0.37%   1.65, 1.43%   0.34, 0.40%   1.65, 1.43%
TT leakage                 0.0543 mW     1.294 mW      0.0365 mW     1.294 mW
TT power, workload         9.88 mW       182.0 mW      10.05 mW      183.7 mW
placed cells               19,842        20,405        20,042        21,422
die                        4,496 um2     76,913 um2    4,496 um2     76,913 um2
=========================  ============  ============  ============  ============

The closed levels equal release 1.0's: their GDS streams have the same checksums, and their
figures are those of release_1_0. The top's leakage and power rest on the memories'
typical-only views and are estimates. The ECO's leakage goals (0.0379 mW tile, 1.30 mW top)
hold.

Project's own checks
--------------------

=========================================  ======================================================
check                                      result
=========================================  ======================================================
four-state simulation, ten runs            every run BENCH PASS
scan shift, closed tile / top              1,854 / 42,609 bits read back, 0 wrong
scan shift, hand-off tile / top            1,854 / 42,609 bits read back, 0 wrong
Vt mix, closed tile / top                  SLVT 28.6% RVT 43.2% / SLVT 0.8% RVT 92.6%
Vt mix, hand-off tile / top                SLVT 13.4% RVT 72.4% / SLVT 0.5% RVT 96.2%
flat timing, closed, func SS / FF          setup +22.0 ps, hold +24.7 ps / setup +183.5, hold +6.9
flat timing, closed, shift SS / FF         setup +2,568.2, hold +24.7 / setup +2,769.5, hold +6.9
flat timing, hand-off, func SS / FF        setup +30.4, hold +12.6 / setup +187.3, hold +1.6
flat timing, hand-off, shift SS / FF       setup +2,575.9, hold +12.6 / setup +2,756.1, hold +1.6
flat timing, hand-off, flow SS / FF        setup +30.4, hold +12.6 / setup +187.3, hold +1.6
paths from scan_en, flow mode, SS / FF     setup +1,881.6, hold +57.4 / setup +2,607.8, hold +23.2
hand-off timing against sign-off           12 sessions, every setup and hold equal to 0.1 ps
crosstalk, coupled, tile SS / FF           setup +13.7 ps / hold +5.6 ps
crosstalk, coupled, top SS / FF            setup +28.7 ps / hold +4.7 ps
crosstalk, coupled, flat SS / FF           setup +3.6 ps / hold -4.1 ps, open in signoff/pending
coupling case                              pass
=========================================  ======================================================

The hand-off's worst flat hold, +1.6 ps at FF, is the ``cr_freeze[2]`` input into its top
register, counted from the mean clock arrival over every register (185.3 ps at FF against
the top's own 208.7 ps). The crosstalk estimate ended with its two pending rows listed
as open::

    OPEN flat func fast: coupled hold -4.1 ps (crosstalk-flat-func-fast-hold: ...)
    OPEN flat shift fast: coupled hold -4.1 ps (crosstalk-flat-shift-fast-hold: ...)

The hand-off timing check (``build/handoff/checks/agreement.txt``)::

    level     mode   corner      setup  sign-off     hold  sign-off   (ps)
    ptr_tile  func   slow         30.4      30.4     12.6      12.6
    ptr_tile  func   fast        409.9     409.9      6.6       6.6
    ptr_tile  shift  slow       1692.6    1692.6     12.6      12.6
    ptr_top   func   slow         51.9      51.9     17.6      17.6
    ptr_top   func   fast        179.9     179.9      6.3       6.3
    ptr_top   shift  slow       2577.3    2577.3     17.6      17.6
    hand-off timing agrees with sign-off within 2 ps in 12 sessions

GDS
---

================================  ================================================================
stream                            sha256
================================  ================================================================
ptr_tile closed, final.gds        939bb20409e946d5969a68299286ee679984439d8df0304ae6ed8b76f931c3e0
ptr_top closed, final.gds         e810ef653d13c867e6eb439b2376d2c05b77deb3bb46a315b14fbffd61123ff2
ptr_tile hand-off, ptr_tile.gds   78e5d91b9b7a0d0ce050a120d786a6506104fc9ad26f959ea8f63875e6e13366
ptr_top hand-off, ptr_top.gds     7929bdc686507a19fc69237bfce5449950c2b411731f0ebedbe9a617aa8ee31e
================================  ================================================================

A work clone of the same commit, built an hour earlier, gave the same four streams, the same
crosstalk report, flat timing and agreement, and sign-off figures that differ only in the
simulators' run times. Its hand-off SPEF files differ from this run's only in their
``*DATE`` line, which OpenROAD's writer sets, so the manifests' SPEF checksums change from
build to build.

What failed or went unchecked
-----------------------------

No sign-off check failed. The project's crosstalk estimate leaves the flat hierarchy's
coupled hold at FF open at -4.1 ps on four top inputs (crosstalk); both rows stand in
``signoff/pending``. Not run or not applicable: antenna (the kit has no antenna rules),
rebuilt (no committed views) and faults (no project faults listed). The DRC deck ran on a
sample of windows; glitch noise, coupling between the levels and clock-net coupling were not
analysed; the integration notes list these and the other items that no run covers. The
memory-related figures are estimates.
