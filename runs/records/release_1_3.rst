Release 1.3
===========

Release 1.3 puts spare cells into the base layers of both levels and makes the lock
hysteresis of the tile as a metal-only ECO on them, with the base layers held. It was built
and judged from a clean clone of commit eb9972c with an empty build folder and the locked
limits beside the clone, on 8 threads: ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` and
then ``make release THREADS=8``. Later commits change only the documents, the README and
``runs/``, including ``runs/signoff.csv`` as this run recorded it.

``make signoff`` took 5,409 s of wall time (peak 8.0 GB) and ended with exit 0.

The first ``make release THREADS=8`` started at 03:32 UTC and had passed sign-off's release
bars on ``ptr_tile``, ``ptr_top`` and ``ptr_tile_eco`` when the session reached its landing
time at 04:00, with ``ptr_top_eco`` under way; the landing ended that run. A second, whole
``make release THREADS=8`` ran in the same clone and build folder from 04:13 UTC on
2026-12-26 (the target has no prerequisites and rebuilt nothing; the only file that differs
from the commit is ``runs/signoff.csv`` as ``make signoff`` recorded it, which equals the
committed one). It took 3,864 s of wall time (peak 7.9 GB), ended with exit 0 and passed the
release bars of all six configurations; each run's ``record`` check compared its figures with
``runs/signoff.csv`` and passed. Its last lines::

    SIGNOFF PASS ptr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ptr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ptr_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ptr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS ptr_tile_meco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ptr_top_meco: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.3 is released: SIGNOFF PASS in the whole run and under the release bars of all six
configurations.

``.ci/run`` on a clean clone of commit eb9972c, with an empty home folder, passed in 799 s,
and on commit 5cb46e2 (documents and records since) in 781 s.

Sign-off
--------

Last lines of each whole run of ``make signoff``::

    SIGNOFF PASS ptr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ptr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ptr_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ptr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS ptr_tile_meco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ptr_top_meco: 30 passed; not applicable: antenna, rebuilt, faults, record

The lock check ran and passed in every configuration. ``record`` is not applicable in these
runs because ``--record`` wrote their figures to ``runs/signoff.csv`` in place of comparing
them.

Spare cells
-----------

=========  ========  ======  =========================================================
level      clusters  spares  reach of the farthest register (placement step's log)
=========  ========  ======  =========================================================
ptr_tile   25        375     13.0 um (reach 20 um)
ptr_top    55        385     44.0 um (reach 45 um)
=========  ========  ======  =========================================================

The spares are RVT and held through every repair, the Vt swap and the crosstalk repair: the
tile's metal-ECO database and the closed one hold the same 375, and the top's the same 385.
They leak about 38 nW in a tile and 43 nW at the top (review case S12, from the Liberty).

Against release 1.2
-------------------

Both runs are clean builds. Slacks in ps, setup at SS and hold at FF, functional mode, from
sign-off. Cell counts leave the spares out.

=====================================  ===============  ===============  ===============  ===============
figure                                 tile 1.2         tile 1.3         top 1.2          top 1.3
=====================================  ===============  ===============  ===============  ===============
placed cells, closed                   19,842           19,731           17,605           17,761
placed cells, ECO                      20,042           19,757           21,015           18,098
setup / hold, closed                   +30.1 / +9.7     +23.8 / +10.5    +57.1 / +5.7     +12.7 / +2.3
setup / hold, ECO                      +30.4 / +6.6     +27.1 / +6.7     +56.8 / +13.3    +22.7 / +2.8
setup / hold, metal ECO                                 +27.1 / +6.7                              +22.7 / +2.8
TT leakage, closed                     0.0543 mW        0.0543 mW        1.2962 mW        1.2924 mW
TT leakage, ECO                        0.0365 mW        0.0376 mW        1.2927 mW        1.2922 mW
TT leakage, metal ECO                                   0.0376 mW                             1.2922 mW
TT power on the workload, ECO          10.05 mW         10.00 mW         183.68 mW        183.16 mW
Vt mix, ECO, SLVT / RVT                13.4% / 72.4%    14.6% / 67.5%    0.1% / 97.8%     0.0% / 97.4%
crosstalk repair, cells added          200              26               3,410            337
routed hold repair, cells added                                          1,030            454
IR drop, worst rail, ECO               0.40%            0.35%            1.60%            1.56%
=====================================  ===============  ===============  ===============  ===============

The top's closed setup fell from +57.1 to +12.7 ps. Its worst path is ``cr_freeze[3]`` into ``u_freeze_lock.freeze[3]``, a freeze input, whose register is clocked early on a buffer of its own for hold. The hold
repairs of the top now pad only the ends that miss their margin (``-hold_missed_only``), and
guard the inputs by 30 ps (routed) and 20 ps (crosstalk), which the freeze inputs' narrow window
set (tools/README.rst). The routed hold repair added 454 cells against 1,030, and the
crosstalk repair 337 against 3,410.

Flat timing of the hand-off (metal-ECO tiles in the metal-ECO top), in ps:

========================  ========================  ========================
reading                   release 1.2               release 1.3
========================  ========================  ========================
setup, func SS            +30.4                     +27.1
hold, func and shift FF   +6.6                      +2.8
coupled setup, func SS    +3.5                      -18.7 (freeze input)
coupled hold, FF          -3.0 (``in_data[32]``)    -9.2 (44 ends)
========================  ========================  ========================

The crosstalk estimate left four coupled readings negative, which stand in
``signoff/pending``: the top's coupled setup at SS (-30.4 ps on 7 ends, worst
``cr_freeze[3]``), the flat hierarchy's coupled setup at SS (-18.7 ps, the same input) and the
flat coupled hold at FF in both modes (-9.2 ps on 44 ends, worst from ``u_tile_7``'s
``hist_data[0]`` into ``band_history[224]``). The top's coupled hold at FF is +0.2 ps and the
tile's coupled setup +2.0 ps. The top's crosstalk repair ended between -31.6 and -59.4 ps of
coupled setup in its own session in eight work builds, whatever the Vt swap's margin, the
hold options, the input guard, the clock-tree lock or the price of area, where release 1.2's
ended at +9.4 ps; its setup repair stops after sizing and inserts no buffer.

The worst coupled path, read from this run's coupled report and its plain and coupled delay
files of the top at SS: ``cr_freeze[3]`` enters through ``input521``, which the hold repair
after the tree changed from BUFx2 to HB1xp67, a delay cell. It stands by the port at x = 381 um
and drives a net of about 24 um to the first of three hold cells beside the register at
x = 357 um. That one stage reads 55.7 ps plain and 93.3 ps coupled, 38 of the path's 59 ps of
coupling. After the tree, 521 of the top's 548 input buffers are delay cells (514 HB1xp67,
7 HB2xp67; the placed netlist had BUFx2 to BUFx4 only). The freeze register's hold at FF is
0.0 ps against the crosstalk repair's 20 ps guard, so a stronger driver there costs hold that
the repair would have to add back after the long net. Input buffers that keep a strong master
through the hold repairs, with the delay placed at the register's end, are the next step
that this reading supports; it changes the whole top's hold repair and was not tried in
this release.

Second build
------------

A second clean clone of eb9972c in another folder ran ``make handoff THREADS=8`` (650 s, exit
0). Its hand-off manifests equal this run's in 28 of 30 files. The two others, ``ptr_top_func_typical.sdc`` and ``ptr_top_shift_typical.sdc``,
hold the same lines in another order: the two derate lines of the 1R1W memory stand before or
after those of the single-port memory, as the timer writes them in an order of its own. The
closed and metal-ECO DEF files of both levels are equal byte for byte. The work build in the
project's own checkout gave the same files but the same two, with the lines in the other order.
Release 1.2 had noted different misses of the routed hold repair in two runs of one setting;
those runs were of different settings and layouts in the work folder, and no difference of
layout was seen between the three builds of eb9972c.

Earlier clean builds
--------------------

- d94ff30: ``make signoff`` stopped at the closed top's sign-off, port skew at SS 47.8 ps
  (``u_output_merge.out_valid[0]``) against 47.05 ps. The 55 spare flops had been sinks of the
  tree builder. They now come off the clock before the tree and hang on their nearest leaf
  after it (commit 8de83a8), and the worst port register is 23.0 ps from the mean.
- 8de83a8: stopped by hand after the closed tile's sign-off, because the work build of the
  same commit showed the top's ECO missing sign-off setup at SS by 1.3 ps on ``cr_freeze[0]``
  with a 30 ps input guard in the crosstalk repair; 20 ps passes (commit eb9972c).

Hand-off checksums
------------------

SHA-256 of each hand-off file (``MANIFEST.txt`` in each hand-off folder):

==============================  ================================================================
file                            SHA-256
==============================  ================================================================
``ptr_tile.gds``                9531759bb1dff78b5174838b58086dc21f30c03385fff185e3be921a138d0e14
``ptr_tile.lef``                508fc2acb44fa92933d79dc555fcf9758b5c4dd1f3514b21edc3ddd73e46fa94
``ptr_tile.v``                  c9703625ec06963bd2aec7844f2d3908c77ba0bdacfa8aa62a05baea5f6378ca
``ptr_tile_slow.lib``           1b3f8db944190cd2337ddf88d2a0cf6f9b2cc96dba11ff0b3657443c3af451d6
``ptr_tile_slow.spef``          c266d5ed701c1fa0f5b3136425e8d63f0d180822ffba9f1eb716b4b614ed10c6
``ptr_tile_typical.lib``        5146683fd3b29eabb6f1582507a6ff05bed2e1e60b9be5a4fe83d8afe52423b5
``ptr_tile_typical.spef``       c266d5ed701c1fa0f5b3136425e8d63f0d180822ffba9f1eb716b4b614ed10c6
``ptr_tile_fast.lib``           56dc2bd29be408b1c7c99c8cfc93db6d87d9571c291d11ae37adc8a31f98eb2d
``ptr_tile_fast.spef``          c266d5ed701c1fa0f5b3136425e8d63f0d180822ffba9f1eb716b4b614ed10c6
``ptr_tile_func_slow.sdc``      9e8338d214027df73e5e5209cc66c5e4ebca95b690242cc02b24b3d06d374a20
``ptr_tile_func_typical.sdc``   f4ae2f3dc145c4bf647a75b2f8ba3b77cf2ca2ec94effb463fad057306c113f0
``ptr_tile_func_fast.sdc``      1b72211f4bb528e330b5725245583699b53fca4f475ea1890860336df2e65f5a
``ptr_tile_shift_slow.sdc``     529ea854ab95d390ce5fe7b7214a0f473b5961357aa63f99ffa5f4749343fdda
``ptr_tile_shift_typical.sdc``  d8bf474c3d921bf0ab27cb7c3b307eff44c49c82bd3822dcb4d9bd62d7063b8a
``ptr_tile_shift_fast.sdc``     1802d9bdfaab75693e6ae829e97b846d2ef6331e6d7589e88e287fa696d6d277
``ptr_top.gds``                 a7f5e1013c5a50396b4a09e065ecd0e8a2d74dc346efb095a91366ace38d228c
``ptr_top.lef``                 512a7835c935f2e52266b568657d9c019cd8dc25f2b89b823f728e7e70efcb12
``ptr_top.v``                   28ef830de0d1c758539cd86060fac44b13cd69730f956c5228bf804c3c46d435
``ptr_top_slow.lib``            02dd4d091411482bbb72676100f95b981b46b5fd38ac2caca121cbb10241e478
``ptr_top_slow.spef``           060fed30e2f003d2e207719a0f2970a304a3873778e9df2f7e0218466aa0c05d
``ptr_top_typical.lib``         b3957df18c598691da104fde050eaa181d8abe4f8528b05af01720ab0b401c48
``ptr_top_typical.spef``        060fed30e2f003d2e207719a0f2970a304a3873778e9df2f7e0218466aa0c05d
``ptr_top_fast.lib``            f98011d6159ca08068ba60dcacf4297cf32dc082434564a898af12f51267e118
``ptr_top_fast.spef``           060fed30e2f003d2e207719a0f2970a304a3873778e9df2f7e0218466aa0c05d
``ptr_top_func_slow.sdc``       0934d079a17d169de378d0b6036b022ec0b94afd918ba23909f1b5ca769c640b
``ptr_top_func_typical.sdc``    838cd977416c011a1880f570f05f17d90b37725c32297e6f0bf9296fdacb96d4
``ptr_top_func_fast.sdc``       3463e1509ab1429f83de3f6939bd340bbda122bc1d4f86438375020f1d2e6846
``ptr_top_shift_slow.sdc``      fd2844a37416f687c69d9855e19ca73c0f6677278453314e8b72f2c8f54d9716
``ptr_top_shift_typical.sdc``   895f00b1a241541e1e38c2dd6523182daa0829866b09ebd3a0338582ef71e5be
``ptr_top_shift_fast.sdc``      558c4d926377440577402b845be72c1e412b4c0bcaa1fc1682a407fc007a5281
==============================  ================================================================

Not checked
-----------

The DRC deck ran on sampled windows in each run (36 of 49 in the tile, eight of them on the
metal change, and 156 of 780 in the top); later runs with other seeds covered all of the
tile's windows and 666 of the top's (``runs/records/drc_windows.rst``). Memory figures rest on typical-only
views and are estimates. Crosstalk rests on the router's estimate. No capture patterns exist.
The spare flops, once bound, would be registers on no chain; the lock change binds none.

Mutants that survived sign-off's mutant check in these runs, within its bars (the check
passed in every configuration; the same survivors stand in the patched copy's runs of the
metal-ECO configurations):

- ``ptr_tile``: 97 (control), ``ptr_butterfly.sv`` line 131, ``product_valid`` held at 1 in the
  enable of the sum stage's clock gate.
- ``ptr_top``: 23 (all), ``ptr_round_sat.sv`` line 32, the all-ones term of ``fits`` held at
  1 in ``u_tile_7``'s cosine rounding, so that it never saturates; 93 (control),
  ``ptr_butterfly.sv`` line 67, the product stage's clock-gate enable held at 1 in
  ``u_tile_1``; 102 (control), line 50, ``reset`` inverted in the staging gate's enable in
  ``u_tile_4``.

The three control mutants open a clock gate on more cycles; the registers behind it are read
only with their valid flags, so the bench's compared outputs did not change in its runs. No
proof of their equivalence was run, and the rounding mutant was not analysed. No better test
was written: the frozen design's testbench and cases are locked, and the patched copy's
bench was left as the release built it.
