Whole sign-off of the routed tile
=================================

The tile with the edge-to-edge power grid (see ``tile_power_grid``) was taken through every
check of ``signoff run signoff/ptr_tile.toml`` on 8 cores, in about 8 minutes. The first run
ended in SIGNOFF FAIL on two checks::

    FAIL  structure    5 of 6 items passed, 30 s
            fail unread_input: 19 unread inputs not listed under [[allow]] what = "unread_input":
            cfg_data[13], cfg_data[14], cfg_data[15], cfg_data[16], cfg_data[17] and 14 more
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ptr_tile: run once with --record, and commit it

The unread bits are those of ``cfg_data[31:13]``. The tile's configuration registers use data
bits 12 to 0, while the port is 32 bits wide, as the interface gives it, so synthesis keeps no
logic behind the upper bits. That is for the RTL or the interface to settle, and it stands in
``signoff/pending``. The second run wrote ``runs/signoff.csv`` and ended in SIGNOFF OPEN, with
structure open and every other check passed or not applicable.

====================================  =================================  =================
figure                                result                             limit
====================================  =================================  =================
setup, func, SS                       +22.7 ps                           0
hold, func, FF                        +9.9 ps                            0
hold, shift, FF                       +9.9 ps                            0
clock skew, insertion delay (SS)      11.8 ps, 203 ps
clock slew at the flops (TT)          25.9 ps                            60 ps
port register skew (SS)               3.5 ps                             47 ps
power, workload on ``u_tile_0`` (TT)  9.93 mW
static IR drop                        VDD 0.310%, VSS 0.385%             1%
router and DRC violations             0 and 0
LVS opens and shorts                  0 and 0
cells, routed                         19,651 (18,169 synthesized)
Vt mix                                SLVT 30.1%, LVT 28.0%, RVT 42.0%   SLVT 35%, RVT 30%
mutants caught                        30 of 30, and 19 of 20 in control  85%, and 70%
====================================  =================================  =================

The Vt mix comes from ``make vt-mix-tile``, which counts every kit cell of the routed netlist
by its threshold voltage. It failed as it should on a scratch copy with every RVT cell renamed
to SLVT (SLVT 72.0%, RVT 0%).

The DRC deck ran on 36 of the 49 windows of 10 um, and counted 16,709 markers in rules that
stock blocks break too, mostly via enclosure rules of the grid's via stacks (V4.M5.AUX.2,
V5.M6.AUX.2, V2.M3.AUX.2). These are not judged, and their number grew with the number of M5
straps (12,807 with the stock grid). The rest of the die's windows were not checked.

Sign-off on the frozen RTL
--------------------------

The structure miss was cleared in the RTL: the tile's ``cfg_data`` port and the top's
configuration path now carry the 13 data bits that the tile registers use (commit 544c59e).
The tile was rebuilt from that RTL to GDS and ``make signoff-tile`` gave SIGNOFF PASS with 27
checks passing and the rest not applicable.

================================  ==============================
figure                            commit 544c59e
================================  ==============================
setup, func SS                    +30.1 ps (stage 9, ``phi_weighted``)
hold, func FF                     +9.7 ps
static drop, VDD / VSS            0.32% / 0.37% (limit 1%)
power, workload at TT             9.88 mW (leakage 0.054 mW)
coverage, lines / branches        100% / 98.4%
mutants, all / control            30 of 30 / 19 of 20
synthesized / placed cells        18,214 / 19,842
================================  ==============================
