1.125 GHz grade: plan timing and work builds
=============================================

The 1.125 GHz grade (889 ps) was built from the frozen RTL with ``GRADE=1125`` in a work tree,
in the order below, before its release run. Every figure names the session that gave it.
Router figures come from the router's own timing with its extraction, sign-off figures from
``signoff run``.

Path classes of the released closed databases
---------------------------------------------

Release 1.5's closed tile and top (``final.odb`` of its release build) were timed again with
the grade's constraints and the parasitics of release 1.5's own sign-off runs
(``flow/scripts/grade_paths.tcl``, the session that ``make grade-paths`` runs; here run by hand
on the release build's files, since the work tree held no released sign-off runs)::

    ptr_tile SS: worst slack max -28.4, tns max -2969.0, 207 ends below +60 ps
    class    -28.4 ps     19 ends  u_angle_update.theta_step[*] <- g_gradient[*].u_gradient.theta_product[*]
    class    -26.0 ps     24 ends  g_gradient[*].u_gradient.phi_weighted[*] <- g_delay[*].entry[*]
    class    -23.2 ps      5 ends  g_gradient[*].u_stokes.s1[*] <- g_gradient[*].u_stokes.yq_yq[*]
    class    -22.5 ps      7 ends  g_butterfly[*].u_butterfly.rotated[*] <- g_butterfly[*].u_butterfly.a_yq[*]
    class    -20.7 ps     10 ends  u_trig.stage3_bi[*] <- u_trig.stage2_trig[*]
    ptr_top SS: worst slack max -39.4, 13 ends below +250 ps
    class    -39.4 ps      8 ends  u_freeze_lock.freeze[*] <- port cr_freeze
    class    -20.2 ps      5 ends  u_cfg_decoder.entry_due[*] <- u_read_control.read_pointer[*]
    hold at FF: tile +10.5 ps, top +2.2 ps (history memory data pin)

The specification's section Speed grades gives the whole table. On the released top, SLVT
freeze registers read -29.2 ps at SS, and strong SLVT input buffers in place of the weak ones
+4.3 ps or more on the inputs whose buffer was changed, with hold at FF at +15.6 ps or more.

Tile
----

Synthesis at 889 ps gave 19,085 cells (2,495.7 um2) against the released 18,214. The first
build placed its pins by the released constraints, and 70 of its 195 pins came out elsewhere
than the released abstract's (``flow/scripts/compare_pins.py``, which failed on it). The grade
now places its pins from the released placement (``flow/ptr_tile/pins_1062.tcl``), and the
second build's abstract equals the released one in outline and every pin shape. The die and
core keep the released 67.052 um square, so the grade starts at 62.9% utilization.

============================  ================  ================
Closed tile                   first build       pins fixed
============================  ================  ================
setup SS / hold FF, router    +14.7 / +11.0 ps  +13.5 / +9.1 ps
Vt mix (SLVT)                 31.1%             30.9%
cells                         21,012            21,054
============================  ================  ================

Sign-off of the closed tile (``--only timing``) read +18.5 ps at SS and +8.2 ps at FF. Its first
whole run failed power and IR drop, since the workload ran at 941 ps where the mode is signed
off at 889 ps. The grade's configurations now run the workload with ``+period_ns=0.889``, and
the tile then read 10.745 mW (the released closed tile 9.863 mW), 0.0641 mW of TT leakage and
0.41% of IR drop. The tile's leakage goal for the ECO is 0.75 times that leakage (0.0481 mW).

Top
---

The first top build stopped at the clock tree step: the freeze-register search found 7 of 8
registers, because the placement repair had put an inverter pair on ``cr_freeze[1]``. The
search now follows inverters. The closed top then read +3.9 ps at SS and +1.8 ps at FF in the
router, and sign-off (``--only timing``) +4.0 ps and -0.11 ps of hold at FF on a deskew
memory's write data (``u_feeder.word_data[34]`` into ``g_buffer[0]``). The grade's routed hold
repair keeps a 2 ps margin since.

Freeze inputs
-------------

The first hand-off of the grade (ECO, metal-only ECO and hand-off views) passed its fresh timing
sessions except the top's setup at SS, and flat timing failed::

    hand-off timing ptr_top func slow: setup -13.8 ps, hold 21.4 ps
    flat timing func slow: setup -6.1 ps, hold 20.3 ps, 8 tile copies

The worst path was ``cr_freeze[1]``, padded by the routed hold repair and again by the
crosstalk repair (four delay cells after two inverters). Sessions on the hand-off files then
swapped masters by hand, without placement or wiring changes:

====================================  ====================  ====================
``cr_freeze`` inputs, worst bit       top: setup SS / hold  flat: setup / hold
====================================  ====================  ====================
as handed off                         -13.8 / +17.8 ps      -6.1 / +2.7 ps
SLVT capture registers                -4.8 / +16.0 ps       +2.9 / +1.0 ps
and every input cell LVT              +42.8 / +7.9 ps       +50.5 / -7.1 ps
and every input cell SLVT             +63.9 / +3.1 ps       +71.6 / -11.9 ps
====================================  ====================  ====================

LVT delay cells lose less at FF than they gain at SS, so a mix closes both sides. The freeze
window step (``flow/ptr_top/freeze_window.tcl``) makes that mix bit by bit after the crosstalk
repair, with 5 ps of setup at SS and 20 ps of hold at FF at the top. Its first use, after the
routed hold repair and the crosstalk repair, took the hand-off to::

    hand-off timing ptr_top func slow: setup 8.8 ps, hold 21.7 ps
    hand-off timing ptr_top func fast: setup 128.5 ps, hold 6.8 ps
    flat timing func slow: setup 15.0 ps, hold 20.3 ps, 8 tile copies
    flat timing func fast: setup 142.7 ps, hold 3.6 ps, 8 tile copies

The closed top's own flat timing then failed hold at FF by 1.1 ps on ``cr_freeze[1]``, whose
hold the routed hold repair had stopped padding at zero setup, and by 0.7 ps on
``g_band[7].freeze_band`` behind a register that the step had made SLVT. The step now also runs
ahead of the routed hold repair with a 40 ps setup floor and no hold floor, so that the repair
has room, and keeps an SLVT register only where the paths that it launches keep 5 ps of hold.
The closed flat hierarchy then read +10.0 ps of setup at SS and +1.0 ps of hold at FF.

With the routed hold margin at 2 ps, sign-off still read the closed top's hold at FF at
-0.12 ps on the same memory pin, so the grade keeps 4 ps, and the closed top then read +4.0 ps
of setup at SS and +2.4 ps of hold at FF in sign-off (``ptr_top_1125`` passed whole). The
metal-ECO hand-off then read +15.4 ps of flat setup at SS but -0.7 ps of flat hold at FF on
``cr_freeze[4]``, whose top-level hold was 18.5 ps, 19 ps above the flat reading. The crosstalk
repair's input hold guard is 30 ps in the grade since (20 ps in the released grade), and the
hand-off read::

    hand-off timing ptr_top func slow: setup 9.7 ps, hold 22.4 ps
    hand-off timing ptr_top func fast: setup 124.6 ps, hold 6.0 ps
    flat timing func slow: setup 16.8 ps, hold 20.3 ps, 8 tile copies
    flat timing func fast: setup 138.7 ps, hold 5.8 ps, 8 tile copies

Spare clusters
--------------

The top's spare clusters sit at the register centroid of each 36 um grid square that holds a
register. The grade's placement leaves two squares without one, so its top has 53 clusters and
371 spares against the released 55 and 385. A work build placed the clusters at the released
grade's 55 centres, read from its global placement. The spares then matched, but the freeze
inputs' hold at FF fell: the crosstalk repair left ``cr_freeze[2]`` at +2.1 ps in the top's own
timing with 59.4 ps of setup, and flat timing read -9.6 ps. Three further attempts on that
build did not mend it:

#. the freeze window step ahead of the crosstalk repair with a 60 ps setup floor, to give the
   repair room: flat hold -8.1 ps;
#. the routed hold repair once more after the crosstalk repair, also allowed to break setup:
   it listed the eight freeze inputs below its guarded floor and added no cell;
#. the freeze window step taking back higher threshold voltages where hold is short: every
   cell on ``cr_freeze[2]`` was RVT already.

The released centres were therefore not kept, and the count stands in ``signoff/pending``.
Mending the input needs a hold cell inserted and routed on the ECO database, which no step
of the flow does yet.

Metal-only ECO
--------------

The first binding put a gate on ``spare_09_NAND2x1_0``, whose output the router could not reach
(DRT-0073), and the stage stopped. The chain now passes such a spare over and binds again. The
second round changed 49 nets with 0 cells added or moved and router DRC 0, and the lock path
read +132.5 ps of setup at SS in the chain's own timing check (the released grade +135.1 ps at
941 ps).

Not run here
------------

The floorplan check of the grade's tile fails on its starting utilization (62.9% against 60%
with 2% tolerance), because the outline is the released one. It is listed in
``signoff/pending`` and not run in CI.
