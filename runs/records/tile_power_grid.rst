Tile power grid against the top's feed points
=============================================

The tile's grid was the kit's stock one: M1 and M2 rails, and VDD/VSS pairs of M5 and M6
straps every 5.4 um from a fixed offset. The last M5 pair stood at x = 60.9 um, so the rails
ran 5.1 um further to the east core edge (66.0 um) with a feed at one end only, and the last
M6 pair stood 4.5 um below the north core edge. Sign-off had fed each net over the whole
length of its M6 pins, which the top never does.

The top reaches the tile's M6 pins from M7 straps 10.8 um apart for each net (VSS 2.0 um and
VDD 7.4 um from the top's core edge, in the top's power grid script), well inside the 20 um
that the plan allows. The four tile columns stand at different offsets to those straps. The
feed points of ``signoff/ptr_tile_power.toml`` take, for each net, the column that leaves the
longest strap end unfed: VDD as in the fourth column (first crossing 9.392 um from the
tile's west edge) and VSS as in the second (10.664 um). ``make tile-power-sources`` writes
them from the grid, and ``make check-tile-floorplan`` fails when the file no longer matches
the grid (seen with ``TILE_FEED_VDD=9.0``).

Power is that of the workload run on ``u_tile_0`` of the top's testbench, with the final
netlist and extracted wires at TT: 9.83 mW before the change and 9.93 mW after.

Fix
---

The new grid keeps the strap widths (M5 0.12 um, M6 0.288 um), so the via arrays are the ones
that DRC had passed: three V2, two V3 and two V4 cuts under each M5 strap on each rail, and two
V5 cuts at each M5/M6 crossing. The pairs are spread from one core edge to the other, with
pitches that are whole numbers of routing tracks and the first strap on a track: M5 pairs at
most 4 um apart (3.792 um, 18 pairs) and M6 pairs at most 5.4 um apart (5.312 um, 13 pairs).

Sign-off's ``ir`` check, limit 1% of 0.7 V:

=========================  ================  ===========  ===========  ==================================
grid                       feed points       VDD drop     VSS drop     worst place
=========================  ================  ===========  ===========  ==================================
stock, 5.4 um pairs        whole M6 pins     0.458%       0.473%       ``output199`` (65.7, 14.6), east edge
stock, 5.4 um pairs        M7 crossings      0.525%       0.547%       ``output199`` (65.7, 14.6), east edge
edge to edge, M5 3.792 um  M7 crossings      0.310%       0.385%       ``clkbuf_0__01863_`` (3.9, 38.9)
=========================  ================  ===========  ===========  ==================================

Trial grids were judged first with the same solver on the routed database, with the grid
rebuilt over it and the same per-instance power. The drop follows the M5 pitch, because
most of it lies in the rails and the via stacks under the large clock buffers: with edge to
edge straps, an M5 pitch of 5.3 um gave 0.40%, 3.8 um 0.33% and 2.6 um 0.27%, while M6 straps
of 0.544 um in place of 0.288 um took off less than 0.04 points. The 3.8 um pitch was kept as a
balance against the M5 tracks that the straps take, six of every 79 (7.6%) against about six of
every 112 before.

The routed tile with the new grid routed with no violation after five iterations of the
router, and sign-off's timing gave setup +22.7 ps at SS and hold +9.9 ps at FF.

Not checked by sign-off
-----------------------

Only the chosen offsets are judged. The same solver gave every column's offsets a worst drop
between 0.21% and 0.38%, the highest VDD drop (0.33%) in the third column. A first estimate
of 19.6% at the east edge was not reproduced by any run here. Current density is not judged
(the kit states no limit).
