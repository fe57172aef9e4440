Metal-only ECO of the lock hysteresis
=====================================

The lock hysteresis change of the tile was made on its ECO database (after the leakage swap
and the crosstalk repair, with the spare cells in the base layers) by the metal-only ECO
chain in ``flow/meco/``. The change is the ECO's patch, applied to a copy of the tree in the
build folder. Every figure below comes from the router's own timing session, with extracted
wires, at SS and FF in the functional mode. Sign-off was not run on the result.

The figures of the first sections come from one run of the chain in a work build of the tree
that release 1.3 was built from (commit 3b6d68d on, base unchanged since), on the tile's ECO
database whose clusters hold four inverters each (375 spares). The run used a cut slack of
100 ps, a reach of 26 um and up to four rounds. The release build's own figures are in the
section Sign-off, and the last sections keep the earlier attempts.

Changed cone
------------

The patched RTL was synthesized with the project's synthesis script and settings, and both
netlists were simulated from the same random register states and port values (8,192
patterns, ``scan_en`` held low, cell functions from Liberty)::

    points compared 1967 over 8192 patterns, 1 differ; 29 points of the base layout are not in the patched netlist or are left out
      changed: register u_lock_detector.lock$_DFF_P_
    cone checked over 8192 fresh patterns (seed 2)
    cone of 16 gates from 18 nets of the base layout to 1 register inputs
    cut slack 100 ps: 1 cut points moved to an equal net with more slack, 0 refused, 0 register outputs or ports under it taken
      moved: _01950_ +71.1 ps to net1911 +733.8 ps

The 29 points of the layout alone are the 25 spare flops and the four scan outputs, which are
left out. The cone is cut at every patched net whose values equal those of a layout net or
their complement, nearest the lock register, as long as that net has at least the cut slack
at SS. Below it, an equal net with more slack is taken, and failing one, the cone goes on
towards the registers. At this base only one cut point was below 100 ps. Its bit of the error
level was taken from ``net1911`` in place of the inverter output ``_01950_``, which also feeds
the error filter's adder. With 200 ps two more cuts (``_01954_`` at 176.7 ps and ``_01956_``
at 157.6 ps) would have gone back to the registers' own outputs, which feed the adder as well,
and the cone would have grown to 18 gates.

This signature matching is a heuristic. It was seen to pick a wrong cut with 16 patterns or
fewer, which the check on fresh patterns caught. The proof of the change is sign-off's
equivalence check of the ECO netlist against the patched netlist, which runs later. The same
simulation of the ECO netlist against the patched netlist found no point that differs.

Mapping and binding
-------------------

The cone was mapped onto the gates of the tile's spare cluster alone (29 cells, for area) and
bound in the first round. Each gate goes to the nearest free spare of its master, from the
centroid of the pins that it joins, within the reach. Of the gates that are ready, the one
that reads the layout net with the least setup slack goes first.

=============  ======  ======  =============
master         used    left    farthest (um)
=============  ======  ======  =============
INVx1          6       94      5.4
NAND2x1        2       48      0.8
NOR2x1         7       43      19.1
AOI21x1        5       20      15.2
OAI21x1        6       19      23.4
AO22x1         3       22      11.6
XOR2x2         0       25      n/a
XNOR2x2        0       25      n/a
DFFHQNx1       0       25      n/a
=============  ======  ======  =============

The 29 gates came from six clusters (``spare_03``, 04, 08, 09, 13 and 14). Where the binding
runs short of a master within the reach, that master is barred and the cone is mapped again.
Here no second round was needed. With the reach set to 16, 20, 22 and 24 um the rounds ran
as follows:

===========  ==========================================================  ============
reach (um)   masters barred in turn                                      outcome
===========  ==========================================================  ============
24           none                                                        bound
22           OAI21x1, NOR2x1, AO22x1, then AOI21x1 ran short              stopped
20           OAI21x1, NOR2x1, AO22x1, then AOI21x1 ran short              stopped
16           NOR2x1, INVx1, then the mapping refused the library          stopped
===========  ==========================================================  ============

Barring a master makes the cone larger, so in these trials the re-mapping never turned a
short binding into a fit one. Barring the inverter leaves the synthesis tool no library to
map with, and the stage stops there.

The case ``tests/cases/spare_reach`` (``make spare-reach-test``) is a parity of sixteen
register outputs beside the lock register. It must stop in every round::

    round 1, barred: , passed over:
    error: no free XOR2x2_ASAP7_75t_R spare within the reach of 26 um of (21.7, 63.6) for gate _22_; the nearest free one is spare_03_XOR2x2_0 at 28.9 um
    round 2, barred: XOR2x2_ASAP7_75t_R , passed over:
    error: no free XNOR2x2_ASAP7_75t_R spare within the reach of 26 um of (20.6, 63.9) for gate _23_; the nearest free one is spare_03_XNOR2x2_0 at 28.4 um
    round 3, barred: XOR2x2_ASAP7_75t_R XNOR2x2_ASAP7_75t_R , passed over:
    error: no free AO22x1_ASAP7_75t_R spare within the reach of 26 um of (15.7, 61.2) for gate _072_; the nearest free one is spare_07_AO22x1_0 at 32.9 um
    round 4, barred: XOR2x2_ASAP7_75t_R XNOR2x2_ASAP7_75t_R AO22x1_ASAP7_75t_R , passed over:
    error: no free AOI21x1_ASAP7_75t_R spare within the reach of 26 um of (23.7, 56.8) for gate _53_; the nearest free one is spare_19_AOI21x1_0 at 26.7 um
    error: no round of 4 gave an edit on the spares

Dead logic
----------

Once the lock register's D pin moves to the cone, seven gates of the old comparator reach no
register or port. Their 29 input pins on live nets were moved to the nearest tie-low net
(``spare_09_low``). No cell was removed or moved::

    dead logic: 7 gates, 29 input pins moved to 1 tie-low nets, 12.93 fF given back on 18 live nets, 16 of them loaded by the edit (12.04 fF)
      gates: AO221x1_ASAP7_75t_R 1, AO32x1_ASAP7_75t_R 2, INVx1_ASAP7_75t_R 1, OA332x1_ASAP7_75t_R 3

The load is the pins' Liberty capacitance at SS. The same binding routed without these moves
left the tile's worst slacks as they were, and the moves gave back slack on the nets that the
cone reads:

===========  ==========  ===============  ===============
net          base (ps)   edit without     edit with
===========  ==========  ===============  ===============
``_01808_``  +485.6      +107.8           +121.2
``_01809_``  +477.0      +156.9           +182.2
``_01950_``  +71.1       +58.6            +66.7
``_01954_``  +176.7      +140.8           +152.5
``_01956_``  +157.6      +113.8           +123.4
===========  ==========  ===============  ===============

Edit and routing
----------------

The edit reconnected the bound spares' pins and the dead gates' inputs, moved the lock
register's D pin to ``eco_lock_28``, and routed the nets that changed. Every other net was held
with its wire marked FIXED. Nets that lost a pin were routed anew, and nets that only gained
one kept their wire and got a branch::

    metal eco: 99 pins from build/ptr_tile/meco/binding.txt
    metal eco: 29 pins from build/ptr_tile/meco/dead.txt
    metal eco: 56 nets changed, 0 cells added, 0 cells moved or changed
    metal eco: router DRC count 0 before, 0 after, 0 wiring faults
    cells: 0 added, 0 removed, 0 moved or changed
    supply nets: the same
    nets: 56 with other pins, 56 rerouted, 0 of them outside the 56 changed nets

The 56 nets are 29 new ones, six tie nets, the cone's 18 input nets, the old D net and two
nets that only lost a dead gate's pin. The DEF comparison counts all of them as changed.

=======  ==============  ==============
layer    new wire (um)   removed (um)
=======  ==============  ==============
M2       82.0            47.2
M3       153.5           39.7
M4       349.8           37.1
M5       151.0           10.1
M6       38.6            14.2
=======  ==============  ==============

Timing
------

===============================  ==========  ==========
figure                           before      after
===============================  ==========  ==========
lock register D, setup SS        +380.5 ps   +121.2 ps
lock register D, hold SS         +102.1 ps   +167.3 ps
lock register D, setup FF        +652.3 ps   +549.5 ps
lock register D, hold FF         +41.5 ps    +74.4 ps
tile, setup SS                   +24.1 ps    +24.1 ps
tile, hold SS                    +18.1 ps    +18.1 ps
tile, setup FF                   +400.3 ps   +400.3 ps
tile, hold FF                    +7.0 ps     +7.1 ps
===============================  ==========  ==========

The stage fails where the tile's setup at SS or hold at FF falls more than 5 ps below the
base. That check was seen failing with the margin set to -10 ps. The lock register's worst
setup path now starts at ``u_config.lock_threshold[4]`` and runs through ten spares in four
clusters (``spare_09``, 14, 08 and 13).

Earlier attempts
----------------

On the same base, a cut slack of 60 ps tapped ``_01950_`` (+71.1 ps), an inverter behind an
error filter register that also drives the filter's adder. Its slack fell to +38.9 ps, and the
slower slew along the adder took the tile's worst setup at SS from +24.1 to +19.3 ps
(``error_filter[4]`` to ``error_filter[10]``), within the margin by 0.1 ps. No net of that
path gained load. Its stages slowed by their side inputs' slews. The cut slack was raised to
100 ps.

On an earlier build of the base with the same cluster mix, the edit first held the
other nets under dont_touch alone. With the 18 nets that lost a dead gate's pin routed anew,
the router moved an M2 segment of ``_01967_``, and the DEF comparison failed::

    error: 1 nets outside the change have other pins or wires, such as _01967_

With the held wires marked FIXED, the router left three end-of-line violations on M2 between
the B1 and B2 pins of ``spare_14_AO22x1_0``, beside a fixed wire, with seeds 0 to 3 and in
three more calls. The edit now lists the spares at such violations and writes no database, and the
next round passes them over. On that base the second round bound the gate to another AO22x1
and routed with no violation.

The first run, on the base with two inverters per cluster and the change written before the
ECO's patch, bound a cone of 38 gates with every cut point nearest the lock register and no
dead-logic moves. The cone tapped the error filter's bits, the tap on ``_01948_`` raised the
load of ``_20503_`` (INVx1) from 1.7 to 3.4 fF, and the tile's worst setup at SS fell from
+27.4 to +0.9 ps. There the first form of the edit destroyed the wires of every changed net,
and the router moved one M1-M2 via of ``_01958_`` by 0.108 um, which keeping the wires of the
nets that only gained a pin cured.

DRC windows
-----------

Sign-off's DRC deck runs on sampled windows of the die, 36 of its 49 windows of about
10.8 um in the tile. The route points of the 56 changed nets in the metal-ECO DEF were
counted against the windows that the release build's sign-off of ``ptr_tile_meco`` ran on
(``build/signoff/ptr_tile_meco/drc/window*.gds``, a window taken as the extent of its shapes
on GDS layer 21): 1,286 of the 1,787 points lie in eight windows (2, 8, 15, 19, 25, 26, 30 and
33), and the rest in windows that the deck did not run. The work build's sign-off sampled
the same windows. The router's own check found no violation on the whole layout after the
edit.

After the release, the check alone ran again on the release build's metal-ECO tile with
seeds 2, 3 and 4 (``runs/records/drc_windows.rst``). Together with the release run they
covered all 49 windows, each run with 0 markers in the judged rules, so every point of the
change lies in a window that the deck checked.

Sign-off
--------

The release build of eb9972c made the same edit, with the same cone, binding, nets and
timing as above. Its whole sign-off of ``ptr_tile_meco`` passed (SIGNOFF PASS, 28 checks):
frozen (base layers, clock tree, pins, pin order, outline, ports; 0 cells added, removed,
resized or moved, 56 nets rerouted), equiv against the patched netlist, rtl against the
patched RTL, gatesim, bench with the hysteresis run, mutants, drc, lvs, slack (setup
+27.1 ps at SS, hold +6.7 ps at FF, as the leakage-ECO tile's) and the leakage goal
(0.0376 mW against 0.0379 mW). The work build's run had passed every check but ``record``,
which then had no row for the configuration.

Not checked
-----------

The edit's error for violations away from a bound spare has not been seen to fail. The
signature matching that finds the cone is a heuristic, whose result sign-off's equivalence
check then proves. The patch no longer carries the documents' hunks, since the main
specification and interface notes state the release 1.3 rule themselves.
