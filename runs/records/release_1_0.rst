Release 1.0
===========

Release 1.0 is the hand-off of both levels from their leakage-recovery ECO databases. It was
built and judged from a clean clone of commit 792ee41 with an empty build folder, on 8
threads: ``make signoff THREADS=8`` and then ``make release THREADS=8``. Later commits change
only the documents, the README and ``runs/``.

``make signoff`` rebuilt both levels from the RTL to GDS, ran the four-state simulation, the
scan shift simulations, the Vt-mix checks, flat timing of the closed levels and the whole
sign-off of the tile and the top, then the leakage ECO of both, the hand-off views
(``make handoff``), the project's own checks on the hand-off (``make handoff-checks``), the
whole sign-off of both ECO configurations and the agreement of the hand-off's timing with
it (``make handoff-agreement``). It took 3,902 s of wall time (peak 7.6 GB) and ended with
exit 0. ``make release`` then ran sign-off's release bars on the four configurations
in 2,394 s, exit 0, with ``report.json`` marked as a release run for each.

Sign-off
--------

Last lines of each whole run of ``make signoff``::

    SIGNOFF PASS ptr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ptr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS ptr_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ptr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The first two runs found no locked limits beside the clone (``lock`` not applicable); they
were placed there before the ECO runs, and the lock check passed in those and in every
release run.

Last lines of ``make release``::

    SIGNOFF PASS ptr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ptr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ptr_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ptr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

=========================  ============  ============  ============  ============
figure                     ptr_tile      ptr_top       ptr_tile_eco  ptr_top_eco
=========================  ============  ============  ============  ============
setup, func SS             +30.1 ps      +43.4 ps      +8.8 ps       +13.5 ps
setup, func FF             +404.1 ps     +175.9 ps     +400.6 ps     +175.9 ps
hold, func SS              +27.4 ps      +23.9 ps      +27.3 ps      +23.7 ps
hold, func and shift FF    +9.7 ps       +9.0 ps       +9.7 ps       +9.0 ps
setup, shift SS            +1,693.2 ps   +2,571.9 ps   +1,693.2 ps   +2,523.9 ps
IR drop VDD, VSS           0.32, 0.37%   1.65, 1.43%   0.32, 0.36%   1.65, 1.43%
TT leakage                 0.0543 mW     1.294 mW      0.0298 mW     1.292 mW
TT power, workload         9.88 mW       182.0 mW      9.64 mW       180.1 mW
placed cells               19,842        20,405        19,842        20,405
die                        4,496 um2     76,913 um2    4,496 um2     76,913 um2
=========================  ============  ============  ============  ============

The top's leakage and power rest on the memories' typical-only views and are estimates. The
top's worst shift setup at SS is a scan input into a tile's view (``scan_in[0]`` into
``u_tile_0`` on the closed top, ``scan_in[16]`` into ``u_tile_4`` on the ECO top), so it
follows the tile's view: the ECO tile's view, with its swapped cells and sign-off's
parasitics, gives 48 ps less.

Project's own checks
--------------------

=========================================  ======================================================
check                                      result
=========================================  ======================================================
four-state simulation, ten runs            every run BENCH PASS
scan shift, closed tile / top              1,854 / 42,609 bits read back, 0 wrong
scan shift, hand-off tile / top            1,854 / 42,609 bits read back, 0 wrong
Vt mix, closed tile / top                  SLVT 28.6% RVT 43.2% / SLVT 0.8% RVT 92.6%
Vt mix, hand-off tile / top                SLVT 13.5% RVT 72.2% / SLVT 0.1% RVT 97.9%
flat timing, closed, func SS / FF          setup +22.0 ps, hold +24.7 ps / setup +183.5, hold +6.9
flat timing, closed, shift SS / FF         setup +2,568.2, hold +24.7 / setup +2,769.5, hold +6.9
flat timing, hand-off, func SS / FF        setup +8.8, hold +23.7 / setup +183.8, hold +3.1
flat timing, hand-off, shift SS / FF       setup +2,522.1, hold +23.7 / setup +2,756.7, hold +3.1
flat timing, hand-off, flow SS / FF        setup +8.8, hold +23.7 / setup +183.8, hold +3.1
paths from scan_en, flow mode, SS / FF     setup +1,882.5, hold +56.5 / setup +2,610.2, hold +23.5
hand-off timing against sign-off           12 sessions, every setup and hold equal to 0.1 ps
=========================================  ======================================================

Flat timing and the hand-off sessions run in OpenSTA with run-time copies of the sequential
cell libraries whose clock gates pass the clock while ``scan_en`` is held at 1. The closed
levels' flat timing reads the stage views' parasitics from the router's own extraction, the
hand-off's those of OpenROAD's extractor, which equal sign-off's. The worst flat hold of the
hand-off, +3.1 ps at FF, is the ``cr_freeze[2]`` input into its top register: flat timing
counts port budgets from the mean clock arrival over the tiles' registers too (185.2 ps at FF
against the top's own 208.5 ps), so its 0 ps minimum input delay comes earlier than in the
top's sign-off.

The hand-off timing check (``build/handoff/checks/agreement.txt``)::

    level     mode   corner      setup  sign-off     hold  sign-off   (ps)
    ptr_tile  func   slow          8.8       8.8     27.3      27.3
    ptr_tile  func   fast        400.6     400.6      9.7       9.7
    ptr_tile  shift  slow       1693.2    1693.2     27.3      27.3
    ptr_top   func   slow         13.5      13.5     23.7      23.7
    ptr_top   func   fast        175.9     175.9      9.0       9.0
    ptr_top   shift  slow       2523.9    2523.9     23.7      23.7
    hand-off timing agrees with sign-off within 2 ps in 12 sessions

The comparison was seen to fail on an earlier build whose constraints were written, and
timed, by the router's timer with the kit's own clock-gate libraries: ptr_tile shift setup at SS read +1,665.5 ps
against sign-off's +1,693.2 ps, and four other sessions differed by 4.9 to 16.4 ps
(``tools/README.rst`` gives the cause).

GDS
---

The streams carry zero dates (``flow/scripts/gds_clear_dates.py``). A second build of the
tile's ECO GDS from another clone of 792ee41 (``make eco-tile THREADS=8``) gave the same bytes.

================================  ================================================================
stream                            sha256
================================  ================================================================
ptr_tile closed, final.gds        939bb20409e946d5969a68299286ee679984439d8df0304ae6ed8b76f931c3e0
ptr_top closed, final.gds         e810ef653d13c867e6eb439b2376d2c05b77deb3bb46a315b14fbffd61123ff2
ptr_tile hand-off, ptr_tile.gds   bf0d78b4edb2b75d06f54212737956779491450bbccc587a6ba11ef48146b432
ptr_top hand-off, ptr_top.gds     cf07642e0521104e2c0cdd77fb1d656a7f758464f59206eba27a2483940df05e
================================  ================================================================

The tile's closed and hand-off streams also equal those of earlier builds from commits
c93925c and a5dad39 (dates cleared), whose tile inputs are the same.

What failed or went unchecked
-----------------------------

Nothing failed. Not run or not applicable: antenna (the kit has no antenna rules), rebuilt
(no committed views), faults (no project faults listed), and lock in the first two runs as
above. The DRC deck ran on a sample of windows, and crosstalk was not analysed; the
integration notes list these and the other items that no run covers. The memory-related
figures are estimates.
