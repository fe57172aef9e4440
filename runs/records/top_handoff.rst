Top hand-off views, flat timing and scan shift
==============================================

``make views-top`` writes the routed top's views to ``build/ptr_top/views/``: the abstract
(``ptr_top.lef``), the netlist, the GDS with the tile's layout merged in, the two mode
constraints, and a Liberty view and a SPEF for each of the slow, typical and fast corners.
Each corner comes from a session of its own with that corner's cell, tile and memory
views, and the constraints lose ``set_driving_cell`` first. The kit has one set of
extraction rules, so the three SPEF files hold the same parasitics. The tile's views are
its own (``make views-tile``), and the top no longer writes a copy of them.

Flat timing
-----------

``make flat-timing`` links the top's final netlist with the tile's, reads the top's SPEF and
the tile's SPEF under each of ``u_tile_0`` to ``u_tile_7``, and times each mode at SS and FF
with the committed constraints as sign-off reads them, a session each. It fails on negative
slack, on fewer than eight tile copies, and on any driven net without parasitics. On the
layout of the second sign-off run (in about 25 s for the four sessions):

=====  ======  ==========  =========  =================================================
mode   corner  setup (ps)  hold (ps)  worst path
=====  ======  ==========  =========  =================================================
func   SS      +21.1       +28.5      setup inside tile 6, stage 9 (``phi_weighted``)
func   FF      +161.6      +6.1       hold from ``cr_freeze[2]`` to its capture register
shift  SS      +2,513.8    +28.5
shift  FF      +2,738.9    +6.1
=====  ======  ==========  =========  =================================================

The worst setup path lies inside a tile and is 1.6 ps shorter here than in the tile's own
sign-off (+22.7 ps), because the top's tree reaches the tiles with another slew. Flat, the
mean clock arrival that the port budgets count from takes in the tiles' registers too, so
the port paths read a few ps apart from the top's sign-off. With a scratch copy of the
tile's SPEF that lacked its last 200 nets, the first session failed with ``FAIL 1600
driven nets without parasitics, such as u_tile_0/hold2814/Y``, and make stopped.

Scan shift
----------

``make scan-sim-top`` traces all 37 chains through the top's netlist and, at each tile
instance, through the tile's netlist, then shifts a random pattern through every chain
with ``scan_en`` high at 5 ns in the simulator and reads it back. Tile chains are 461 and
462 flops long, the top's five 830 and 831 flops. All 18,922 scan flops (4,154 of the top
and 1,846 in each tile) lie on exactly one chain, and 42,609 bits came back with none
wrong. In a scratch copy of the netlist with the SE pin of ``u_freeze_lock.cr_lock[0]``
tied low, the trace still passed, and the simulation read 517 wrong bits and failed.

The threshold voltage mix of the routed top (``make vt-mix-top``) is SLVT 8.1%, LVT 9.0%
and RVT 82.9% of 35,120 cells.

Not checked here: capture in shift mode, and the views against the layout beyond the
sign-off's own checks.
