Top clock tree and the memories
===============================

The top's tree is built by the tree builder from the ``clk`` pin in the middle of the south
edge, of BUFx12, BUFx8 and BUFx4 cells in LVT, with clock wires priced on M5, a slew aim of
60 ps and a skew limit of 30 ps. The eight tile clock pins are sinks whose timing views carry
the tile's own insertion delay as a clock tree path (188 to 252 ps at SS, by slew), so the
builder taps them early and the tiles' registers come out level with the top's. The ten
memories are taken off the clock before the tree is built and put back after it.

The first attempt hung each memory clock pin on the leaf net nearest to it. Each memory pin
loads its leaf with about 25 fF, so those leaves and every register on them slowed down, and
the memories were clocked after the registers that feed them:

=====================================  ==================  ==================
SS, placement estimate                 memories on leaves  memories on own buffer
=====================================  ==================  ==================
top registers, latency                 385 to 468 ps       386 to 430 ps
top registers, skew                    83.0 ps             44.5 ps
memory clock pins                      429 to 480 ps       365 to 427 ps
tile clock pins                        186 to 193 ps       186 to 193 ps
hold buffers after the tree            5,517               3,096
setup after repair                     +42.4 ps            +44.3 ps
=====================================  ==================  ==================

Each memory now gets a BUFx4 of its own beside its clock pins, fed from the net two levels
above its nearest ungated leaf (``flow/ptr_top/post_cts.tcl``). The leaves keep the loads the
builder gave them, and a memory is clocked close to the registers around it. About 600 of the
hold buffers still sit on memory inputs (479 on the deskew buffers, 120 on the history
memories), because every memory input needs about 50 ps of hold at every corner.

``make build/ptr_top/reports/final_clock.rpt`` times the routed tree with extracted wires, a
session a corner, by sink group and by depth of the tree. On the layout of the second
sign-off run:

===================  ===============  ============  ===============  ============
group                SS latency       SS skew       FF latency       FF skew
===================  ===============  ============  ===============  ============
top registers        388 to 439 ps    51.5 ps       227 to 260 ps    32.9 ps
memory clock pins    380 to 432 ps    51.8 ps       220 to 250 ps    29.7 ps
tile clock pins      196 to 210 ps    13.3 ps       120 to 125 ps    5.3 ps
===================  ===============  ============  ===============  ============

With the tile's internal 188 ps or more, the tile registers sit at about 390 to 400 ps at SS,
within the spread of the top's own. Setup and hold across the tile edge both pass in the
top's sign-off (which reads the tile's views) and in flat timing (see ``top_handoff``).

The register skew is over the builder's 30 ps aim once routed. The tree builder kept 50 ps
back for legalisation and routing and reported 24 ps before the memories were added. The
port registers lie at most 24.9 ps from the mean at SS (limit 47 ps), and the clock slew at
the flops is 38.6 ps at TT (limit 60 ps), so the sign-off passes, but the tree is not tuned
further here.
