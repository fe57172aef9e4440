Top routing and the tiles' south pins
=====================================

The top was routed on M2 to M7 after the clock tree, with the flow's timing repair at
global routing. Global routing overflowed on its first routes (94,379 tracks on 34,407 gcell
edges) and cleared in 17 extra rounds, ending with one gcell edge one track over its
adjusted capacity and free tracks left (``GRT-9010``). Detailed routing then left two
violations after its last round::

    violation type: Short
        srcs: net:net1631 inst:u_tile_6
        bbox = (244.4050, 93.1200) - (244.4990, 93.1440) on Layer M6
    violation type: Short
        srcs: net:_06828_ inst:u_tile_7
        bbox = (303.7330, 93.1200) - (303.8270, 93.1440) on Layer M6

Both nets end on a tile's south pins (``scan_out[3]`` of tile 6 and ``rst_n`` of tile 7),
which are M5 stubs 84 nm deep at the tile edge. The router came down from M7 to M6 and onto
the pin with a V5, whose M6 landing lies inside the tile, where the tile's M6 straps run to
the edge. It could not reach these pins on M5 because the top's own M5 strap pair stood
24 nm beside each of them: the top's 5.4 um strap pitch does not line up with the tiles,
which stand 78.9 um apart.

A first fix, an M6 routing blockage along the pin edges, only changed the marker to a short
with the blockage. The fix kept is a 1 um halo on the tiles' macro grid
(``flow/ptr_top/pdn.tcl``), so the core grid's M5 and M6 straps stop 1 um short of every
tile. Every tile pin then has a free M5 track from the channel.

=================================  ==================  =========
item                               before              after
=================================  ==================  =========
router violations, last round      2 (M6 shorts)       0
global routing overflow, final     1 edge, 1 track     the same
=================================  ==================  =========

The flow's repair at global routing adds about 7,400 buffers on nets into and over the
tiles and 2,500 to 4,200 hold buffers, so the routed top holds about 35,000 standard cells
(about 24,000 of them buffers), against the plan's estimate of about 18,000. That was not
reduced in this pass. The row is left open in the plan's figures, not in sign-off, which
judges only the synthesized count.
