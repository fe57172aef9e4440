Tile hand-off views and scan shift
==================================

``make views-tile`` writes the routed tile's views to ``build/ptr_tile/views/``: the
abstract (``ptr_tile.lef``), the netlist, the GDS, the two mode constraints, and a Liberty
view and a SPEF for each of the slow, typical and fast corners. Each corner's Liberty and SPEF
come from a session of their own that reads only that corner's libraries, and the constraints
lose ``set_driving_cell`` first. The kit has one set of extraction rules, so the three SPEF
files hold the same parasitics.

The views were read back for the clock-to-output of ``out_data[0]`` and the input
constraints of ``in_data[0]``, at the smallest slew and load:

=======  ================  ===========  ==========
corner   clock to output   input setup  input hold
=======  ================  ===========  ==========
slow     315 ps            -6.6 ps      70.9 ps
typical  215 ps            -9.8 ps      51.8 ps
fast     159 ps            -8.6 ps      43.4 ps
=======  ================  ===========  ==========

Every corner has its own clock-to-output, so the fast view does not carry the slow one. The
abstract closes M1 to M6 over the whole tile and has the supply pins on the M6 straps.

Scan shift
----------

``make scan-sim-tile`` traces each chain in the routed netlist from ``scan_in[j]`` to
``scan_out[j]`` through buffers and inverters, then shifts a random pattern through all four
chains with ``scan_en`` high at 5 ns and reads it back, inverted for chains of odd length,
because every SDFH stage inverts. The simulator runs the netlist from X with the kit's cell
models, copied at run time for LVT and SLVT.

=====  ======  ==========
chain  flops   inverting
=====  ======  ==========
0      461     yes
1      462     no
2      461     yes
3      462     no
=====  ======  ==========

All 1,846 scan flops are on a chain, and 1,854 bits were read back with none wrong. In a
scratch copy of the netlist with the 101st flop of chain 2 cut from its neighbour (SI tied
low), the trace stopped with ``chain 2 is broken after \g_delay[6].entry[25]$_DFF_P_``, and
the simulation alone, given the good chain lengths, read 232 wrong bits and failed. A chain
length one short also failed the simulation.

Not checked here: the views against a top-level timing run, and capture in shift mode
(only shift is simulated).
