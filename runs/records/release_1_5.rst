Release 1.5
===========

Release 1.5 routes the nets of a metal-only change with double spacing, which closes the
tile's one miss under the crosstalk bound, and answers the four mutants that survived release
1.4's sign-off: a check of every sample-path clock gate in the slot bench catches three of
them, and a formal check shows that the fourth changes no output. Only the tile's metal-only
ECO changes in the layout. Its 56 changed nets take the same spares and pins as in release
1.4, now with double spacing on M2 to M6. The base layers of both levels, the closed and
leakage-ECO databases and the top's metal-ECO DEF equal release 1.4's.

It was built and judged from a clean clone of commit 7b91ec3 with an empty build folder and
the locked limits beside the clone, on 8 threads: ``make signoff THREADS=8
SIGNOFF_RECORD=--record`` and then ``make release THREADS=8``. Later commits change only the
documents, the README, ``signoff/pending`` (the wording of its rows) and ``runs/``.

``make signoff`` ran from 14:44 to 16:21 UTC on 2026-12-26, 5,787 s of wall time (peak
8.3 GB), and ended with exit 0. It rebuilt both levels, ran the leakage ECO, the metal ECO,
the hand-off, the project's own checks and the whole sign-off of all six configurations, and
wrote ``runs/signoff.csv``. That file differs from release 1.4's in four figures of the
metal-ECO configurations: the tile's hold slack at FF (+6.75 ps, was +6.70), power (9.998
mW, was 9.999) and wire length (81,747 um, was 81,637), and the top's power (183.168 mW, was
183.176).

``make release THREADS=8`` then ran in the same clone and build folder from 16:21 UTC,
4,039 s of wall time (peak 8.2 GB), ended with exit 0 and passed the release bars of all six
configurations; each run's ``record`` check compared its figures with ``runs/signoff.csv`` and
passed (16 of 16 items). Its last lines::

    SIGNOFF PASS ptr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ptr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ptr_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ptr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS ptr_tile_meco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ptr_top_meco: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.5 is released: SIGNOFF PASS in the whole run and under the release bars of all six
configurations, with fourteen crosstalk readings open in ``signoff/pending``.

A first run of the same flow from commit 7ef6a58 was stopped ten minutes in, before any
sign-off, because the second build showed that ``make meco-source`` failed there: a section
added at the end of the testbench notes had moved the end of file at which the lock
hysteresis patch's last hunk applies. Commit 7b91ec3 moved the section, and both runs started
again from empty build folders.

``.ci/run`` on a clean clone of 7b91ec3 with an empty home folder passed in 827 s.

Sign-off
--------

Last lines of each whole run of ``make signoff``::

    SIGNOFF PASS ptr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ptr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ptr_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ptr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS ptr_tile_meco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ptr_top_meco: 30 passed; not applicable: antenna, rebuilt, faults, record

Every project check on the hand-off passed: flat timing, the scan shift simulations, the
four-state simulations, the Vt mix, the hand-off timing agreement and the crosstalk report,
whose 14 negative readings are all listed in ``signoff/pending``.

Metal-only ECO
--------------

The metal-ECO stage found the same cone, mapping and binding as in release 1.4 and routed the
56 changed nets with a rule of double spacing on M2 to M6 (``create_ndr``, ``assign_ndr`` on
each changed net). The stage's own report::

    metal eco: 56 nets changed, 0 cells added, 0 cells moved or changed
    metal eco: router DRC count 0 before, 0 after, 0 wiring faults

======  ===============================  ===============================
layer   release 1.4, new / removed um    release 1.5, new / removed um
======  ===============================  ===============================
M2      82.0 / 47.2                      50.9 / 61.7
M3      153.5 / 39.7                     125.9 / 48.6
M4      349.8 / 37.1                     233.3 / 35.4
M5      151.0 / 10.1                     267.4 / 10.1
M6      38.6 / 14.2                      228.3 / 14.2
======  ===============================  ===============================

The spaced nets climb to M5 and M6 and are 130 um longer in all (906 against 775 um), but
their coupling falls. The lock hysteresis path (``u_config.lock_threshold[4]`` into
``u_lock_detector.lock``, ten spares with x1 drivers) now reads +10.0 ps of setup at SS under
the bound, where it read -16.0 ps, and the tile's estimate setup rose from +2.0 to +13.4 ps.
The tile's plain sign-off slack is +27.1 ps of setup at SS and +6.8 ps of hold at FF (+27.1
and +6.7 ps in release 1.4). The same change was first made in a work build of commit
ce6f3ba, which gave the same DEF.

The tile's constraint views now take their reference pin at
``g_butterfly[1].u_butterfly.br_xq[14]`` instead of ``g_gradient[1].u_stokes.xi_yq[13]``. The
reference is the register whose clock arrival lies nearest the mean, and the new wires moved
the arrivals by tenths of a picosecond. Every budget's value is unchanged. Against the new
reference the tile's port readings moved by up to 8.7 ps (``out_data`` under the bound, 209.8
ps where it read 218.5), and none came closer than +3.9 ps to a miss.

Targets
-------

Setup at SS and hold at FF, functional mode. Cell counts leave the spares out.

=============================================  =======================  =======================  ==================
figure                                         release 1.4              release 1.5              target
=============================================  =======================  =======================  ==================
bound, tile / top / flat, setup SS             -16.0 / -114.8 / -118.2  +10.0 / -114.8 / -117.8  not negative: tile met
bound, tile / top / flat, hold FF              +0.4 / -53.5 / -53.5     +0.3 / -53.5 / -53.5     not negative: tile met
estimate, tile / top / flat, setup SS          +2.0 / -30.4 / -18.7     +13.4 / -30.4 / -18.4    not negative: tile met
estimate, tile / top / flat, hold FF           +5.4 / +0.2 / -9.2       +5.5 / +0.2 / -9.6       not negative: flat missed
sign-off, all six configurations               SIGNOFF PASS             SIGNOFF PASS             met
placed cells, tile / top ECO                   19,757 / 18,098          19,757 / 18,098          at most 2% above: met
spares, tile / top                             375 / 385                375 / 385                held: met
die area, tile / top                           4,496 / 76,913 um2       4,496 / 76,913 um2       unchanged: met
TT leakage, ECO and metal ECO, tile / top      0.0376 / 1.2922 mW       0.0376 / 1.2922 mW       0.0379 / 1.30 mW: met
Vt mix, ECO, SLVT / RVT, tile / top            14.6% / 67.5%, 0.0% /    the same                 within the limits: met
                                               97.4%
TT power on the workload, ECO top              183.16 mW                183.16 mW                at most 1% above: met
metal-only ECO of the lock hysteresis          0 cells added            rebuilt, 0 cells added   met
surviving mutants, tile / top                  1 / 3                    0 / 1 (proved equal)     each answered: met
=============================================  =======================  =======================  ==================

Both levels and flat
--------------------

Worst slack in ps, setup at SS and hold at FF, from the crosstalk sessions of the two release
runs on their hand-offs.

==========  ======  =================  =================  =================  =================  ==================  ==================
level       mode    plain 1.4          plain 1.5          estimate 1.4       estimate 1.5       bound 1.4           bound 1.5
==========  ======  =================  =================  =================  =================  ==================  ==================
ptr_tile    func    +27.0 / +6.7       +27.0 / +6.8       +2.0 / +5.4        +13.4 / +5.5       -16.0 / +0.4        +10.0 / +0.3
ptr_tile    shift   +1,676.6 / +6.7    +1,670.5 / +6.8    +1,614.4 / +5.4    +1,608.3 / +5.5    +1,650.8 / +0.4     +1,642.0 / +0.3
ptr_top     func    +22.7 / +2.9       +22.7 / +2.9       -30.4 / +0.2       -30.4 / +0.2       -114.8 / -53.5      -114.8 / -53.5
ptr_top     shift   +2,561.0 / +2.9    +2,561.0 / +2.9    +2,489.8 / +0.2    +2,489.8 / +0.2    +2,463.1 / -53.5    +2,463.2 / -53.5
flat        func    +27.0 / +2.9       +27.0 / +2.9       -18.7 / -9.2       -18.4 / -9.6       -118.2 / -53.5      -117.8 / -53.5
flat        shift   +2,557.3 / +2.9    +2,557.6 / +2.9    +2,433.8 / -9.2    +2,434.1 / -9.6    +2,427.2 / -53.5    +2,425.7 / -53.5
==========  ======  =================  =================  =================  =================  ==================  ==================

Flat timing of the hand-off in OpenSTA read +27.1 ps of setup at SS and +2.8 ps of hold at FF
in func mode, as in release 1.4. The flat estimate's hold at FF moved from -9.2 to -9.6 ps on
the same 44 ends (``u_tile_7`` ``hist_data[0]`` into ``band_history[224]``), through the
tiles' new timing models. Its pending row and those of the flat setup readings carry the new
figures.

Mutants
-------

``.ci/run`` on commit 7b91ec3 ran sign-off's function checks of both levels and of the
metal-ECO copy with the new slot bench. In the tile every drawn mutant was caught (100% of
30, and 100% of 20 in control logic), mutant 97 among them. At the top, mutants 93 and 102
were caught and only 23 survived (96.7% and 100%). The slot bench checks that each of the 184
sample-path clock gates pulses exactly at the edges of its slots, and that the tile's gates
pulse and the band gates stay low while a reset reaches them (testbench notes, section Clock
gates). Mutant 23 holds ``fits`` of ``u_round_cos_bi`` at 1, and ``make proof-trig-weights``
proves by temporal induction that the design's ``fits`` is 1 at every edge from the fifth after
any start, so the mutant changes no output (section Formal checks). Extra benches and the
formal check do not count at a release, whose bars judge the design's own bench.

Writing the check found that the specification said every clock-gate enable includes the
local reset. The top's band, buffer, queue, history and merge gates do not, and need not,
because only data registers stand behind them. The specification now says so, and the slot
bench checks that the band gates stay low in reset.

DRC of the metal-ECO tile
-------------------------

Sign-off's DRC deck runs on 36 of the tile's 49 windows. After the release's ``make signoff``,
the check alone ran again on the metal-ECO tile with seeds 2, 3 and 4, one after another in
the same clone and build folder, each with its own output folder::

    signoff run signoff/ptr_tile_meco.toml --only drc --seed S -j 4 --out build/signoff/drc_tile_meco_seedS

Each passed its drc check (3 of 3 items) in 309 to 338 s, with no marker in the rules that
sign-off judges. ``flow/scripts/drc_windows.py`` counted the windows they covered with the
release run's own::

    build/signoff/ptr_tile_meco/drc: 36 clips, 36 windows, 36 new, union 36 of 49
    build/signoff/drc_tile_meco_seed2/drc: 36 clips, 36 windows, 10 new, union 46 of 49
    build/signoff/drc_tile_meco_seed3/drc: 36 clips, 36 windows, 1 new, union 47 of 49
    build/signoff/drc_tile_meco_seed4/drc: 36 clips, 36 windows, 2 new, union 49 of 49

Every window of the metal-ECO tile, and so every spaced net, lies in a checked window. The
top's own layout is release 1.3's, whose windows the DRC windows record covers.

Second build
------------

A second clean clone of 7b91ec3 in another folder ran ``make handoff THREADS=8`` (776 s, exit
0) at the same time as the first run. Its hand-off manifests equal this run's in every file of
both levels, and its metal-ECO DEF of the tile equals this run's.

Hand-off checksums
------------------

SHA-256 of each hand-off file that differs from release 1.4 (``MANIFEST.txt`` in each
hand-off folder). The tile's LEF and netlist and the top's LEF, netlist, SPEF and constraint
views are those of release 1.4. The tile's three SPEF files are one extraction.

==============================  ================================================================
file                            SHA-256
==============================  ================================================================
``ptr_tile.gds``                368f1277e8633d32e54ea8c3b29f7d25cf969f9ab004bc322dd0d5fa7a2c6e34
``ptr_tile_slow.lib``           895166e76a29023217a77f61eee9e66e261703102ded59b42114523b08ad5e49
``ptr_tile_typical.lib``        3ee2c6cedbcf82cbd07c64528a66fef239e8690f556f35f36627f642cfcb8cd2
``ptr_tile_fast.lib``           23e9ebc3167e3bc26027b836a04b067bcb99d9350f81956f8aae6934bbab4ae5
``ptr_tile_*.spef``             f96135147d6cb236d90fc777723a4cb86bbdb25a7b6b4e0cfe2c1b0753ce38fa
``ptr_tile_func_slow.sdc``      8fd268d34a1488510ea2b403759e3e248b6e819247ad413aa4757b9ff2d4458d
``ptr_tile_func_typical.sdc``   b998b08863b9c28e2f8d1ed97a2e51aa2cefb69d2913bed35c95b38f6d8e7350
``ptr_tile_func_fast.sdc``      db43609510d41f85a7afa6f8990e21e24a95bff28fceb412edbe8adafcb192a0
``ptr_tile_shift_slow.sdc``     4969ae2a4cd081ef09e2c528cecbaa8a71d44311104466948116d381cc23d9ca
``ptr_tile_shift_typical.sdc``  5048508f7ad0bdf2cf111601549efe641ca30bd2ad82d9c3b92f20e517db98a0
``ptr_tile_shift_fast.sdc``     17dd15a62636190b997cc98e3c29f8ea6131ec181884133a26159394782f80fa
``ptr_top.gds``                 6a508f6a54d9298a41d0c1c9ff922d6d5f26271ef0c98217e0702302c37c54c3
``ptr_top_slow.lib``            8e3686f9af830ead80b7562fe594d97dc665f62d5fc25f002726ed7d619c5a5c
``ptr_top_typical.lib``         65a283901497f92ad20e168bd1e0fff0c97125d3e330caf4465784f8a80b0657
``ptr_top_fast.lib``            e312c3f95d80bca3807f619bae839cb614a3b86cdc155fdd4b680d90082efb4d
==============================  ================================================================

Not checked
-----------

Fourteen crosstalk readings stay negative and are listed in ``signoff/pending``, with the
attempts of ``crosstalk_fixes`` and the input-buffer trial behind them: the bound misses setup
at SS by 114.8 ps at the top and 117.8 ps flat and hold by 53.5 ps at FF and 62.8 ps at SS, set
by the top's clock tree, and the estimate misses the top's and the flat setup at SS on the
freeze inputs (-30.4 and -18.4 ps) and the flat hold at FF (-9.6 ps). The metal-ECO stage
checks only the plain reading (design review, case X5). The bound leaves out same-direction
neighbours faster than the victim, glitch noise and coupling between the levels, and neither
reading times ``scan_en``. The DRC deck ran on sampled windows, all 49 of the metal-ECO tile
and 666 of the top's 780 (the top's with release 1.3's tiles). Memory figures rest on
typical-only views. No capture patterns exist. The slot bench's gate check does not judge the
edges from three before a reset to four after it, nor adaptation turned off.
