Release 1.4
===========

Release 1.4 adds a second crosstalk reading, a bound from the extracted couplings, beside the
router's estimate, reports every bus of ports under the plain reading, the estimate and the
bound, writes the top's constraint views in a fixed line order, and adds a second testbench
for the output slots and the cosine's saturation. The fixes that were tried against the
bound's and the estimate's misses (crosstalk_fixes) did not close them within the area that
the release allows, so the flow that builds the layout is release 1.3's, and every layout
file of the hand-off equals release 1.3's byte for byte. The readings that stay negative are
listed in ``signoff/pending``.

It was built and judged from a clean clone of commit d108ce4 with an empty build folder and
the locked limits beside the clone, on 8 threads: ``make signoff THREADS=8
SIGNOFF_RECORD=--record`` and then ``make release THREADS=8``. Later commits change only the
documents, the README and ``runs/``.

``make signoff`` ran from 10:49 to 12:27 UTC on 2026-12-26, 5,870 s of wall time (peak
7.9 GB), and ended with exit 0. It rebuilt both levels, ran the leakage ECO, the metal ECO,
the hand-off, the project's own checks and the whole sign-off of all six configurations, and
wrote ``runs/signoff.csv``, which equals the file that release 1.3 recorded.

``make release THREADS=8`` then ran in the same clone and build folder from 12:27 UTC,
4,072 s of wall time (peak 8.1 GB), ended with exit 0 and passed the release bars of all six
configurations; each run's ``record`` check compared its figures with ``runs/signoff.csv`` and
passed (16 of 16 items). Its last lines::

    SIGNOFF PASS ptr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ptr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ptr_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ptr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS ptr_tile_meco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ptr_top_meco: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.4 is released: SIGNOFF PASS in the whole run and under the release bars of all six
configurations, with fifteen crosstalk readings open in ``signoff/pending``.

``.ci/run`` on clean clones with an empty home folder passed on commit 20e6489 in 854 s and on
commit 558092e, the last before this record, in 878 s.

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
four-state simulations, the Vt mix, the hand-off timing agreement (within 2 ps in 12
sessions) and the crosstalk report, whose 15 negative readings are all listed in
``signoff/pending``.

Targets
-------

Setup at SS and hold at FF, functional mode. Cell counts leave the spares out.

=============================================  =======================  =======================  ==================
figure                                         release 1.3              release 1.4              target
=============================================  =======================  =======================  ==================
bound, tile / top / flat, setup SS             not read                 -16.0 / -114.8 / -118.2  not negative: missed
bound, tile / top / flat, hold FF              not read                 +0.4 / -53.5 / -53.5     not negative: missed
estimate, top / flat, setup SS                 -30.4 / -18.7            -30.4 / -18.7            not negative: missed
estimate, flat, hold FF                        -9.2                     -9.2                     not negative: missed
sign-off, all six configurations               SIGNOFF PASS             SIGNOFF PASS             met
placed cells, tile / top ECO                   19,757 / 18,098          19,757 / 18,098          at most 2% above: met
spares, tile / top                             375 / 385                375 / 385                held: met
die area, tile / top                           4,496 / 76,913 um2       4,496 / 76,913 um2       unchanged: met
TT leakage, ECO and metal ECO, tile / top      0.0376 / 1.2922 mW       0.0376 / 1.2922 mW       0.0379 / 1.30 mW: met
Vt mix, ECO, SLVT / RVT, tile / top            14.6% / 67.5%, 0.0% /    the same                 within the limits: met
                                               97.4%
TT power on the workload, ECO top              183.16 mW                183.16 mW                at most 1% above: met
metal-only ECO of the lock hysteresis          0 cells added            rebuilt, 0 cells added   met
=============================================  =======================  =======================  ==================

The bound of release 1.3 was read afterwards on its hand-off (crosstalk_bound), and equals
this release's, since the layouts are the same.

Both levels and flat
--------------------

Worst slack in ps, setup at SS and hold at FF, from the crosstalk sessions of this run on the
hand-off. Release 1.3's plain and estimate readings are its own run's, and its bound was read
afterwards on its hand-off.

==========  ======  =================  =================  ====================  ====================  ====================
level       mode    plain 1.3          plain 1.4          estimate 1.3 and 1.4  bound 1.3 (later)     bound 1.4
==========  ======  =================  =================  ====================  ====================  ====================
ptr_tile    func    +27.0 / +6.7       +27.0 / +6.7       +2.0 / +5.4           -16.0 / +0.4          -16.0 / +0.4
ptr_tile    shift   +1,676.6 / +6.7    +1,676.6 / +6.7    +1,614.4 / +5.4       +1,650.8 / +0.4       +1,650.8 / +0.4
ptr_top     func    +22.7 / +2.9       +22.7 / +2.9       -30.4 / +0.2          -114.8 / -53.5        -114.8 / -53.5
ptr_top     shift   +2,561.0 / +2.9    +2,561.0 / +2.9    +2,489.8 / +0.2       +2,463.1 / -53.5      +2,463.1 / -53.5
flat        func    +27.0 / +2.9       +27.0 / +2.9       -18.7 / -9.2          -118.2 / -53.5        -118.2 / -53.5
flat        shift   +2,557.3 / +2.9    +2,557.3 / +2.9    +2,433.8 / -9.2       +2,427.2 / -53.5      +2,427.2 / -53.5
==========  ======  =================  =================  ====================  ====================  ====================

These are the router's sessions. Flat timing of the hand-off in OpenSTA read +27.1 ps of
setup at SS and +2.8 ps of hold at FF in func mode, and +2.8 ps of hold at FF in shift and
flow modes, as in release 1.3. The
port buses under the three readings are in the integration notes, section Crosstalk.

Second build
------------

A second clean clone of d108ce4 in another folder ran ``make handoff THREADS=8`` (746 s,
exit 0) at the same time as the first run. Its hand-off manifests equal this run's in every
file of both levels, the constraint views of the top included, and so do the closed, ECO and
metal-ECO DEF files of both levels. The constraint views of the top differ from release 1.3's
only in the order of the memories' derate lines. The GDS, LEF, netlist, Liberty and SPEF files
of both levels equal release 1.3's.

Hand-off checksums
------------------

SHA-256 of each hand-off file (``MANIFEST.txt`` in each hand-off folder). The tile's files and
the top's files other than its constraint views are those of release 1.3.

==============================  ================================================================
file                            SHA-256
==============================  ================================================================
``ptr_top_func_slow.sdc``       6feb1a20381b3454e25db269a10cfb80da61c20659fa6f25ba5b1046059737a7
``ptr_top_func_typical.sdc``    5c30936a29dc676dadfec45b8cc90fe129311525c8c656ced3549b88f10d3193
``ptr_top_func_fast.sdc``       d541dfaaa380bc94ee5563653f9a282db65828cfc31e97048615280615b5f199
``ptr_top_shift_slow.sdc``      05bd15756ef09438bff7ef02e8e9a269eb8270399fc37b8bfb9285a0131295f0
``ptr_top_shift_typical.sdc``   f14b25ee076046492368822a210a518da90f641e6fefefba4ad5a77c7ab5450a
``ptr_top_shift_fast.sdc``      d272a942c67a8492a27412dab8cb5e30a2a1ce778f956d2975693ff34957c41a
==============================  ================================================================

Not checked
-----------

The bound leaves out same-direction neighbours faster than the victim, glitch noise and
coupling between the levels, and neither reading times ``scan_en``. The sixth set of the
design review lists the hold and crosstalk cases that stay open, among them the memories'
clock arrival (X3) and the metal-ECO lock path under the bound (X5). The DRC deck ran on
sampled windows (release 1.3's extra seeds covered all tile windows and 666 of the top's 780).
Memory figures rest on typical-only views and are estimates. No capture patterns exist.

The same four mutants as in release 1.3 survived sign-off's mutant check within its bars.
The slot bench, an extra bench of every configuration, checks idle output slots and the
cosine's saturation but kills none of them, for the reasons in the testbench notes (section
Mutants that no test reaches). Extra benches do not count at a release.
