Crosstalk fixes at the top
==========================

The extracted bound read on the release 1.3 hand-off (crosstalk_bound) misses setup at SS by
114.8 ps at the top and 118.2 ps flat, and hold at FF by 53.5 ps, and its worst paths are set
by the clock tree. Four fixes were tried against it on the top and one against the flat
estimate's hold, each from the working checkout's build
with the release 1.3 flow and eight threads, read by ``make crosstalk`` after the top's whole
chain (clock tree, routing, leakage and crosstalk ECO, metal ECO, hand-off) had run again.
None closed a reading within the area that the release allows, so the flow stays as
released and the pending rows stand.

Attempt 1: a spaced rule on every clock net, input buffers kept
---------------------------------------------------------------

The tree builder gives a rule of double width and spacing to its upper levels only (166 of
467 nets) and none to the 301 leaf nets. After the tree was built, every clock net took a rule
of double width and triple spacing on M4 to M7 (``create_ndr``, ``assign_ndr -all_clocks``),
and the port buffers of the inputs were marked dont_touch, so that no hold repair could turn
them into delay cells. All 467 nets carried the rule in the routed database, but their
coupling share stayed at 27.6% (27.3% before). About half of a clock net's coupling in the
release 1.3 top is to nets whose main layer is another one, which spacing does not reach.

Attempt 2: input buffers kept alone
-----------------------------------

The same change without the clock rule. In attempt 1 the flow kept 556 input port buffers,
and in its metal-ECO database the input port nets drove 542 buffers, 20 delay cells and 7
inverters, where release 1.3's had 521 delay cells. Hold repair still adds delay on the
input paths, and on ``cr_freeze[1]`` in attempt 2 the last of its cells, an ``HB1xp67``,
drives the wire to the register (3.8 fF, 90 ps slew), so the freeze input still missed the
estimate's setup, by 41.7 ps.

Attempt 3: repair against the bound
-----------------------------------

The release 1.3 top was read in a session of the router with the bound's parasitics for
each corner (``read_spef -corner C -max -coupling_reduction_factor 2`` and ``-min ... 0``),
its fillers removed, and repaired with ``repair_timing -setup -skip_vt_swap`` and then
``repair_timing -hold``, with no routing. It counts what closure against the bound would cost,
and new wires have no parasitics in it::

    bound repair before slow: setup -114.8 ps, hold -62.8 ps, 158 setup and 1701 hold failures
    bound repair after setup slow: setup -9.6 ps, hold -62.8 ps, 1 setup and 1677 hold failures, 29572 cells
    bound repair after hold slow: setup -9.6 ps, hold -44.2 ps, 5 setup and 11 hold failures, 33952 cells

Setup came to -9.6 ps with 448 cells resized and 533 added. Hold took 4,380 delay cells and
still missed by 44.2 ps at SS on 11 ends. That session read neither the tiles' nor the
memories' timing models, so their ends went untimed (review case X9). With the models read,
the same repair added 698 cells for setup (-9.6 ps) and 5,944 for hold before it reached its
buffer limit, and hold still missed by 43.5 ps at SS and 54.5 ps at FF. That is 6,642 cells,
37% of the top's 18,098 placed cells, where the release may add 2% (362 cells), before any
routing.

Attempt 4: clock on M6 and M7 with triple spacing
-------------------------------------------------

The top's clock nets were limited to M6 and M7 (``MIN_CLK_ROUTING_LAYER``) with triple
spacing there, to take them out of the dense lower layers. Their coupling share fell only to
25.5%. The leaf nets, which reach the registers' pins on M1 to M3, couple 29.8% of their
capacitance, and the trunks 27.7%, 16% of it to other clock nets. The bound read setup at SS
of -131.1 ps and hold at FF of -53.6 ps, and the plain setup fell to +6.0 ps.

Guarding the tiles' outputs into the band registers
---------------------------------------------------

Flat timing reads hold from the tiles' outputs into the top's band registers worse than the
top does through the tile's timing model, which left release 1.3's flat coupled hold at FF at
-9.2 ps on ``hist_data`` into ``band_history``. The top's crosstalk repair was run with a
larger hold uncertainty on the clock pins of the registers and clock gates that take the tiles'
outputs (792 pins), so that it pads them by the difference:

=================================  ============  ============  ============  ============
Guard above the 8 ps               none (1.3)    15 ps         22 ps         30 ps
=================================  ============  ============  ============  ============
flat estimate hold FF              -9.2 (44)     -6.2 (8)      -0.4 (4)      +0.4
top estimate hold FF               +0.2          -0.4 (2)      -0.3 (3)      +0.4
top estimate setup SS              -30.4         -30.5         -34.4         -2.5
flat estimate setup SS             -18.7         -22.1         -18.5         -0.9
cells added by the repair          337           548           959           1,372
top cells, spares apart            18,098        18,309        18,720        19,133
=================================  ============  ============  ============  ============

Only the 30 ps guard closed the flat hold, at 5.7% more cells where the release allows 2%.
At 15 ps, within the budget, the flat hold still missed by 6.2 ps. The guard was not adopted.
Why flat timing reads these ends up to 21 ps worse than the top's repair session was not
found. The setup readings moved by up to 28 ps between these builds, with no change to setup.

Memory clocks
-------------

The design review found the memories clocked after the registers that feed them (case X3).
A work build gave each memory a ``BUFx12f`` in place of its ``BUFx4``, fed three levels above
its nearest leaf instead of two. The routed hold repair then added 192 cells (release 1.3:
454), and the top's cells fell to 17,466, spares apart (18,098). The bound's hold at FF stayed
at -54.5 ps at the top and fell to -63.6 ps flat on ``cr_freeze[7]``, and flat timing's plain
hold at FF read -0.7 ps on one end, which fails the hand-off check. It was not adopted.

Readings
--------

Worst slack in ps at the top and flat, functional mode. Shift mode reads the same hold.

=====================  ============  ============  ============  ============
Reading                Release 1.3   Attempt 1     Attempt 2     Attempt 3
=====================  ============  ============  ============  ============
top plain setup SS     +22.7         +29.3         +19.7
top plain hold FF      +2.9          +2.6          +4.1
top estimate setup SS  -30.4         -13.3         -41.7
top estimate hold FF   +0.2          -2.7          +1.1
top bound setup SS     -114.8        -105.9        -141.0        -9.6, unrouted
top bound hold SS      -62.8         -74.9         -54.7         -44.2, unrouted
top bound hold FF      -53.5         -65.7         -44.7
flat estimate setup    -18.7         -35.9         -32.7
flat estimate hold FF  -9.2          -9.7          -5.4
flat bound setup SS    -118.2        -117.2        -148.4
flat bound hold FF     -53.5         -65.7         -45.3
crosstalk repair       337 cells     207 cells     124 cells
=====================  ============  ============  ============  ============

The worst paths moved between builds: the estimate's top setup lay on ``out_data[292]`` in
attempt 1 and on ``cr_freeze[1]`` in attempt 2, and the bound's on a tile output into
``g_band[0].out_band_data[62]`` in attempt 1. A change of the tree or of the port buffers
moves single readings by 10 to 35 ps either way, which is as much as either fix gained.

Conclusion
----------

The bound's misses come from the clock tree. Every clock net couples about a quarter of its
capacitance, half of it across layers, so the bound moves a register's clock by 35 to 49 ps
each way, and a rule of wider spacing does not change that. Closing them by repair would cost
more than fifteen times the area that the release allows, and did not close hold. What could close them is a clock
distribution whose wires have no switching neighbours, such as shielded trunks with supply
wires on both sides and above, which needs a new clock plan and its review. The eleven bound
rows and the four estimate rows stay in ``signoff/pending`` with the figures of release 1.3.

Not run: sign-off, flat timing and the hand-off checks on the attempts' builds; routing of
attempt 3's repair; the tile, whose bound misses setup by 16.0 ps on one end.

Runs (working checkout, commit 87c9148 and later, each with the change named): attempts 1,
2 and 4 and the three guards read by ``make crosstalk THREADS=8``; attempt 3 in a separate
session on the release build of commit eb9972c.
