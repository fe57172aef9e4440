Chimango-PTR integration notes
==============================

The chip carries two Chimango-PTR blocks, each serving eight of its 16 subcarriers between
the channelizer, after chromatic-dispersion compensation, and carrier recovery. Both are
instances of ``ptr_top``. The block contains eight hardened instances of ``ptr_tile``
(``u_tile_0`` to ``u_tile_7``), eight 128 x 64 1R1W and two 256 x 128 single-port SRAM
macros, and runs on one clock, ``clk``, at 941 ps. The channelizer connects on the west edge,
carrier recovery on the east, and clock, reset and scan on the south. The ports, word formats
and cycle relations are specified in the Chimango-PTR interface, and the port budgets in the
Chimango-PTR specification, section Port budgets.

Each level is handed off from the patched design's leakage-recovery ECO database, which passes
a sign-off of its own (Chimango-PTR specification, section Patched design). The tile is built
by the flow from the patched RTL, which adds lock hysteresis and rounds to nearest, and the
top's leakage-recovery ECO is run again on its closed layout with that tile. Releases 1.3 to
1.6 were handed off from the metal-ECO databases, which made the lock hysteresis in metal on
spare cells, and earlier releases from the leakage-recovery ECO databases. Every figure below
names the run record that gave it. Figures marked
``release_1_0`` come from the release build of both levels from a clean checkout. Figures
marked ``release_1_1`` come from the build of release 1.1, in which the ECO of both levels
ends with a crosstalk repair. Its closed databases are those of release 1.0. Figures marked
``release_1_2`` come from the build of release 1.2, which rebuilds the top's closed database
and repeats the tile's. The tile's figures in that build equal those of release 1.1.
Figures marked ``release_1_3`` come from the build of release 1.3, which rebuilds both levels
with spare cells in their base layers and makes the lock hysteresis by a metal-only ECO.
Figures marked ``release_1_4`` come from the build of release 1.4, whose layout files equal
release 1.3's, and ``crosstalk_bound`` from the bound read afterwards on release 1.3's
hand-off. Figures marked ``release_1_5`` come from the build of release 1.5, in which only the
tile's metal-only ECO changes: its changed nets are routed with double spacing. The closed
and leakage-ECO databases of both levels and the top's metal-ECO DEF equal release 1.4's, and
the top's GDS changes with the tiles that it holds. Figures marked ``release_1_7`` come from
the build of release 1.7, the first handed off from the patched design.

Hand-off views
--------------

Outline
~~~~~~~

Both DEF files give 1000 database units per micron, and each die has its lower left corner at
the origin.

==========  ======================  ===========
Level       Die (um)                Run
==========  ======================  ===========
ptr_tile    67.052 x 67.052         release_1_2
ptr_top     388.098 x 198.180       release_1_2
==========  ======================  ===========

The top places its tiles and memories as fixed macros. Positions are the lower left corner of
each instance in the top's coordinates, from the same run.

.. list-table::
   :header-rows: 1
   :widths: 38 20 30 12

   * - Instances
     - Master
     - Origin (um)
     - Orientation
   * - ``u_tile_0`` to ``u_tile_3``
     - ``ptr_tile``
     - x 43.104, 122.064, 201.024 and 279.936, y 105.072
     - R0
   * - ``u_tile_4`` to ``u_tile_7``
     - ``ptr_tile``
     - the same x, y 26.092
     - MX
   * - ``g_buffer[k].u_buffer.u_sram.u_macro``, k = 0, 2, 4, 6
     - ``fakeregfile_128x64``
     - x 7.080, y 155.808, 106.800, 8.784 and 57.792
     - MY
   * - ``g_buffer[k].u_buffer.u_sram.u_macro``, k = 1, 3, 5, 7
     - ``fakeregfile_128x64``
     - x 25.080, y as for k - 1
     - MY
   * - ``u_history_north.u_sram.u_macro``, ``u_history_south.u_sram.u_macro``
     - ``fakeram_256x128``
     - x 362.298, y 113.088 and 1.104
     - R0

Files
~~~~~

``make handoff`` writes each level's views to ``build/handoff/ptr_tile/`` and
``build/handoff/ptr_top/``. NAME stands for the level.

.. list-table::
   :header-rows: 1
   :widths: 24 12 10 54

   * - File
     - Corner
     - Mode
     - Content and source
   * - ``NAME.gds``
     - all
     - all
     - Layout stream of the level's ECO database with the kit's cells. The top's stream holds
       the ECO tile's stream. The memories are empty cells (see Memory models).
   * - ``NAME.lef``
     - all
     - all
     - Abstract written from the level's ECO database (see Abstract).
   * - ``NAME.v``
     - all
     - all
     - Netlist of the level's ECO database without supply connections. Cells with no
       Liberty view (taps, fill, decap) are left out. The top's netlist instantiates
       ``ptr_tile`` and the two memory masters.
   * - ``NAME_slow.lib``
     - SS
     - func
     - Timing model written from the level's ECO database in a session with only that
       corner's libraries, against the parasitics of the SPEF files. The top's model is written with the ECO tile's model of the same
       corner and the memories' typical-only Liberty inside.
   * - ``NAME_typical.lib``
     - TT
     - func
     - As above.
   * - ``NAME_fast.lib``
     - FF
     - func
     - As above.
   * - ``NAME_slow.spef``, ``NAME_typical.spef``, ``NAME_fast.spef``
     - SS, TT, FF
     - all
     - Parasitics extracted from the DEF of the level's ECO database by OpenROAD's
       extractor with the kit's rules, as sign-off extracts them. ASAP7 has one set of
       extraction rules, so the three files hold the same parasitics. The top's files cover the top's
       own nets only.
   * - ``NAME_func_slow.sdc``, ``NAME_func_typical.sdc``, ``NAME_func_fast.sdc``
     - SS, TT, FF
     - func
     - Stand-alone constraints written from a timer session of the level's ECO database with
       sign-off's settings.
   * - ``NAME_shift_slow.sdc``, ``NAME_shift_typical.sdc``, ``NAME_shift_fast.sdc``
     - SS, TT, FF
     - shift
     - As above, for scan shift at 5 ns.
   * - ``MANIFEST.txt``
     - 
     - 
     - The source database and commit, then every file above with its SHA-256.

The corners are those of the kit's libraries.

========  ========  =========  ============
Corner    Process   Supply     Temperature
========  ========  =========  ============
slow      SS        0.63 V     100 C
typical   TT        0.70 V     25 C
fast      FF        0.77 V     0 C
========  ========  =========  ============

A timing model gives the setup and hold of every input and the clock-to-output of every
output against the rising edge at the ``clk`` pin, the insertion delay as a clock tree path,
and the minimum period and pulse width. Each corner is written in a session of its own,
because with several corners loaded every view takes the slow clock-to-output. The models are
written from the functional constraints as the flow reads them (``scan_en`` free under its
multicycle exception) and without ``set_driving_cell``, which would otherwise
add the port driver to every arc. They carry no leakage or power, which is given in section
Leakage-recovery ECO.

The constraint files name no installed file and are written by OpenROAD, whose timer sign-off
runs. They carry the clock, uncertainties, derates,
port driver and loads of the committed constraints, hold ``scan_en`` by case analysis, at 0 in
the functional mode and at 1 in shift, and give every port delay as a number against the
register clock pin that the session of that corner resolved as nearest the mean clock
arrival. That pin and its arrival differ between corners, so each corner has its own file.
The flow's multicycle exception on ``scan_en`` is not in them, and the rule that it stands
for is given in section Scan.

Hand-off timing
~~~~~~~~~~~~~~~

``make handoff-checks`` times the hand-off as a chip integrator would, in a fresh OpenSTA
session for each level, mode and corner that reads only the level's hand-off netlist, SPEF
and constraints, the kit's cell libraries and, at the top, the tile's hand-off timing model
and the memories' Liberty. ``make handoff-agreement`` then compares each session with the ECO
sign-off run of the level and fails on a difference of more than 2 ps. In release_1_7 every
session agreed within 0.1 ps:

==========  ======  ===================  ===================  ===================
Level       Mode    SS setup, hold (ps)  TT setup, hold (ps)  FF setup, hold (ps)
==========  ======  ===================  ===================  ===================
ptr_tile    func    +30.2, +22.4         +277.7, +14.3        +408.1, +6.4
ptr_tile    shift   +1,755.1, +22.4      +1,824.5, +14.3      +1,862.7, +6.4
ptr_top     func    +22.0, +21.7         +118.7, +15.9        +170.8, +2.4
ptr_top     shift   +2,595.2, +21.7      +2,710.9, +15.9      +2,771.1, +2.4
==========  ======  ===================  ===================  ===================

The kit's clock gates (``ICGx1_ASAP7_75t_R`` and its other threshold voltages) give their CLK
to GCLK arcs a ``when`` condition on ENA and SE. With ``scan_en`` held at 1 in shift, OpenSTA
then passes no rising edge through a gate, and every register behind one goes untimed, which
is most of the block. The sessions above, like sign-off, read copies of the sequential cell
libraries in which the arcs of an enabled gate carry no condition (written by ``make`` to
``build/liberty/``). The chip's timer needs the same in shift mode.

Flat timing links both levels' hand-off netlists, reads the tile's SPEF under each of its
eight instances, and times each mode at SS and FF with the committed constraints. Mode flow
reads the functional constraints as the flow does, with ``scan_en`` free under its multicycle
exception (section Scan). Results of release_1_7, and of release_1_2 for the analysis below:

======  ===================  ===================  ===================
Mode    SS setup, hold (ps)  FF setup, hold (ps)  Run
======  ===================  ===================  ===================
func    +25.4, +21.7         +178.8, +2.4         release_1_7
shift   +2,600.7, +21.7      +2,778.6, +2.4       release_1_7
flow    +25.4, +21.7         +178.8, +2.4         release_1_7
func    +30.4, +12.6         +186.0, +6.6         release_1_2
shift   +2,564.5, +12.6      +2,754.8, +6.6       release_1_2
flow    +30.4, +12.6         +186.0, +6.6         release_1_2
======  ===================  ===================  ===================

In release_1_7 the paths from ``scan_en`` in flow mode have +1,856.9 ps of setup at SS and
+20.2 ps of hold at FF.

In release_1_2 the worst setup and the worst hold both lay inside the tiles, as in the tile's
own sign-off. The worst setup was in the Stokes unit (``u_tile_0``, ``u_tile_2`` and
``u_tile_6`` alike), and the worst hold, +6.6 ps at FF, a scan path between two registers of
the gradient unit. In flow mode the paths from ``scan_en`` had +1,622.8 ps of setup at SS and +39.9 ps of hold at
FF. Flat timing counts the port budgets from the mean clock arrival over every register, the
tiles' included, which is 185.8 ps at FF against the top's own 209.5 ps. Its 0 ps minimum
input delay therefore comes about 24 ps earlier than in the top's sign-off, where every hold
path has +13.3 ps or more. In release_1_1 the worst flat hold was +1.6 ps at FF, on the
``cr_freeze[2]`` input.

Abstract
--------

Signal pins
~~~~~~~~~~~

Every signal pin is a shape 0.024 um wide that reaches 0.084 um into the die from its edge.
The top has no pin on its north edge. A span gives the first and last pin centre along the
edge, measured from the die's lower left corner, in the abstracts of the release_1_2 run.

=======  =====================================================================  =====  =====  ================
Edge     Ports of ``ptr_top``                                                   Layer  Count  Span (um)
=======  =====================================================================  =====  =====  ================
west     ``in_data``, ``in_valid``, ``in_type``                                 M4     522    y 2.0 to 196.1
east     ``out_data``, ``out_valid``, ``out_type``, ``cr_freeze``, ``cr_lock``  M4     538    y 2.0 to 194.4
south    ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``             M5     77     x 183.3 to 206.9
=======  =====================================================================  =====  =====  ================

The south pins lie below the column channel between ``u_tile_1`` and ``u_tile_2``, with
``clk`` at x = 190.764 um. Pins of one bus are not in bit order along the top's edges, and
their positions are those of the abstract.

=======  ===================================================================  =====  =====  ================
Edge     Ports of ``ptr_tile``                                                Layer  Count  Span (um)
=======  ===================================================================  =====  =====  ================
west     ``in_data``, ``in_valid``                                            M4     65     y 22.4 to 47.0
east     ``out_data``, ``out_valid``                                          M4     65     y 10.1 to 38.9
north    ``cfg_we``, ``cfg_addr``, ``cfg_data``, ``freeze``, ``lock``,        M5     52     x 2.0 to 21.6
         ``hist_data``
south    ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``           M5     11     x 23.5 to 43.5
=======  ===================================================================  =====  =====  ================

The tile's buses keep their bit order, with bit 0 at the north end of the west and east edges.

Obstructions
~~~~~~~~~~~~

The abstracts close every layer that the level uses over its whole outline.

==========  ==============================================  ===============================
Level       Closed over the whole outline                   Open
==========  ==============================================  ===============================
ptr_tile    M1 to M6 and the threshold-voltage implants     M7 to M9
ptr_top     M1 to M9 and the threshold-voltage implants     none, apart from the pins
==========  ==============================================  ===============================

The chip routes nothing over the block. Inside the block the top routes signals on M7 over
the tiles and runs its M8 and M9 mesh over them.

Supply pins
~~~~~~~~~~~

=========  =====  =====  ==========  ==========  =====  ==========  ===================
Level      Net    Layer  Direction   Width (um)  Count  Pitch (um)  First centre (um)
=========  =====  =====  ==========  ==========  =====  ==========  ===================
ptr_top    VDD    M9     vertical    3.2         19     20          x = 15.08
ptr_top    VSS    M9     vertical    3.2         20     20          x = 5.08
ptr_tile   VDD    M6     horizontal  0.288       13     5.312       y = 1.808
ptr_tile   VSS    M6     horizontal  0.288       13     5.312       y = 1.424
=========  =====  =====  ==========  ==========  =====  ==========  ===================

The top's straps run from y = 1.071 um to 197.109 um, and the tile's across its whole width.
Both nets are pins of direction INOUT. The figures come from the abstracts of the
release_1_2 run.

Supply and IR drop
------------------

The static IR-drop limit of 3% per rail is shared, 1% inside the tile and 2% at the top,
because the two drops add. Each level is analysed with ideal supplies at fixed feed points
(sign-off's ``ir`` check), at the power of the workload run at TT.

The top's mesh is fed on its M9 straps every 20 um along each strap, from y = 19.09 um to
179.09 um, which gives a grid of 20 x 20 um for each net with the VDD and VSS points 10 um
apart. These 171 VDD and 180 VSS points stand for the chip's grid above the block. The chip's
grid must connect to every M9 strap at these points or closer together. A coarser feed
invalidates the top's figure, which must then be analysed again.

Inside the block each tile is fed where the top's M7 straps cross its M6 supply pins. The M7
straps are 0.544 um wide and stand 10.8 um apart for each net, so each M6 strap is fed every
10.8 um, 78 points for each net. The four tile columns meet the M7 straps at different
offsets. Sign-off judges, for each net, the offset of the column that leaves the longest strap
end unfed, with the first crossing 9.392 um (VDD) and 10.664 um (VSS) from the tile's west
edge. The trials of every column's offsets in tile_power_grid gave worst drops between 0.21%
and 0.38%, the highest VDD drop in the third column, but sign-off judges only the chosen
offsets.

==========  ==================================  ==================================  =====  ===========
Level       VDD drop                            VSS drop                            Limit  Run
==========  ==================================  ==================================  =====  ===========
ptr_tile    0.344% (2.41 mV), at a clock        0.402% (2.81 mV), at a clock        1%     release_1_2
            buffer at (3.78, 35.91)             buffer at (3.67, 36.72)
ptr_top     1.598% (11.2 mV), at a clock        1.427% (10.0 mV), at deskew         2%     release_1_2
            buffer at (5.4, 20.25)              buffer 3 at (29.26, 123.36)
==========  ==================================  ==================================  =====  ===========

The drops are percentages of 0.7 V. Added, the two levels drop 1.94% on VDD and 1.83% on VSS
against 3%. The chip's own drop to the feed points comes on top of that. In the top's figure
each tile draws the 10.05 mW of its own workload run, each 1R1W memory 3 mW and each
single-port memory 5 mW. The memory figures are assumed values (see Memory models).

Clock and port timing
---------------------

``clk`` enters at the middle of the south edge and is one clock of 941 ps in the functional
mode and 5 ns in scan shift, on the same tree. The tree of the top is built of LVT BUFx12,
BUFx8 and BUFx4 buffers up the middle column channel to a trunk along the middle channel,
with 48 clock gates. The registers hang on leaf buffers at depth 6 to 8. Each memory hangs on
a BUFx4 of its own, fed two levels above its nearest leaf (top_clock_tree). The eight freeze
registers (``u_freeze_lock.freeze[7:0]``) hang on five BUFx4 buffers of their own, one for
each leaf that served them before, fed one level above that leaf, so they sit at depth 6.
This keeps their clock close to the mean arrival and their hold repair short, because their
65% budget leaves no setup for delay cells (input_hold, release_1_2). The tiles' clock pins
are balanced by the insertion delay in the tile's timing views.

Port registers
~~~~~~~~~~~~~~

Sign-off measures the clock arrival at each register midway between its early and late
arrival, and takes the mean over the level's own registers, leaving out clock gates, tiles and
memories. The port registers are the 1,064 registers of the top and the 187 of the tile that
sit on a port path.

==========  ======  ======================  =================================  ===========
Level       Corner  Mean clock arrival      Largest offset of a port register  Run
==========  ======  ======================  =================================  ===========
ptr_top     SS      347.8 ps                19.5 ps                            release_1_2
ptr_top     TT      259.6 ps                12.9 ps                            release_1_1
ptr_top     FF      209.5 ps                14.1 ps                            release_1_1
ptr_tile    SS      201.9 ps                3.5 ps                             release_1_1
ptr_tile    TT      139.7 ps                3.1 ps                             release_1_1
ptr_tile    FF      105.2 ps                3.5 ps                             release_1_1
==========  ======  ======================  =================================  ===========

The top's mean arrivals at TT and FF are those of release_1_2. Its offsets at TT and FF were
not measured again and are those of release_1_1.

The limit on the offset is 47 ps, 5% of the period. Sign-off gives a register skew at SS of
41.4 ps for the top and 18.9 ps for the tile, and a clock slew at the register pins at TT of
37.5 ps and 28.4 ps against a limit of 60 ps (release_1_2).

The clock report of the ECO top times the tree with extracted wires and the 5% derates, with
the ECO tile's timing views, a session a corner. Its late arrivals (release_1_2) are:

===================  =====  ===============  =======  ===============  =======  ===============  =======
Group                Sinks  SS (ps)          SS skew  TT (ps)          TT skew  FF (ps)          FF skew
===================  =====  ===============  =======  ===============  =======  ===============  =======
top registers        4,154  340.6 to 387.5   46.8     251.9 to 286.1   34.2     199.2 to 229.7   30.5
top clock gates      48     176.7 to 312.7   136.0    133.1 to 234.3   101.2    108.8 to 190.2   81.4
memory clock pins    18     324.2 to 385.8   61.6     238.7 to 287.2   48.4     191.2 to 230.9   39.8
tile clock pins      8      163.2 to 168.1   5.0      122.0 to 128.9   6.9      97.5 to 106.4    8.9
===================  =====  ===============  =======  ===============  =======  ===============  =======

By depth, the memory clock pins lie at depth 5 (2 pins) and 6 (16 pins), and the tile clock
pins at depth 3. The registers at depth 6, the freeze registers among them, arrive from
340.6 to 366.8 ps at SS and 205.5 to 224.2 ps at FF in the closed top's report.

The ECO left every cell of the clock network as it was, because the swap excludes them and
the crosstalk repair is run without the steps that move clock-tree cells.
The 434 cells of the top's clock network (386 buffers and 48 clock gates) and the 163 of the
tile's carry the same masters in the closed and the ECO netlists, and sign-off's frozen check
finds no change to either clock tree. Every late arrival above lies within 0.8 ps of the
closed top's report at SS and FF, which reads the closed tile's views.

Port budgets
~~~~~~~~~~~~

The port budgets of the specification count from the mean clock arrival of the level's
registers, not from the ``clk`` pin, and every minimum input and output delay is 0 ps. They
assume every input, ``clk`` among them, driven by ``BUFx2_ASAP7_75t_R`` and every output loaded
with 5 fF. The block was closed against them, and they hold at the chip when these conditions
are met:

* The chip's registers that launch into or capture from the block are clocked at the block's
  mean register arrival after the edge at the ``clk`` pin, as the table above gives it for
  each corner. A launching register clocked earlier than that takes the difference from the
  block's input hold, and one clocked later from the input budget. For a capturing register
  the reverse holds.
* An input may change no earlier than that mean arrival, which is what the 0 ps minimum
  delay means, and must be stable by its budget. The block's input hold is met only for such
  data.
* An output changes no earlier than the mean arrival, and the chip's capturing register must
  need no more than 0 ps of hold against it.
* Each output drives at most 5 fF, so the chip places a buffer or register next to each
  output pin, and no input is driven by a cell weaker than ``BUFx2_ASAP7_75t_R``.

At the chip, the block is timed by its timing models, whose arcs count from the ``clk`` pin
and include the insertion delay.

Input hold at the pins
~~~~~~~~~~~~~~~~~~~~~~

The top's timing models ask each input to hold for the time below after the rising edge at
the ``clk`` pin. The range covers the bits of the bus at the first point of the hold tables,
and the maximum is the largest entry of any table. Figures are release_1_2 unless marked.

===================================  ==================  ==========  ==================  ==========
Input                                FF first (ps)       FF max      SS first (ps)       SS max
===================================  ==================  ==========  ==================  ==========
``in_data``                          112.3 to 165.4      190.2       110.3 to 235.0      283.8
``in_valid``                         118.2 to 168.4      193.2       138.3 to 241.8      290.5
``in_type``                          118.7 to 152.5      177.2       168.5 to 216.7      265.4
``cr_freeze``                        153.9 to 172.8      197.7       222.5 to 290.8      339.7
``rst_n``                            122.4 to 133.7      158.5       177.1 to 188.4      237.2
``scan_en``                          122.9 to 133.4      158.2       195.5 to 211.4      260.2
``scan_in``                          76.0 to 144.6       169.4       110.0 to 220.3      269.1
``in_data``, release_1_1             107.2 to 168.5      193.5       101.1 to 239.3      288.1
``cr_freeze``, release_1_1           152.4 to 175.8      200.8       215.7 to 285.6      334.5
===================================  ==================  ==========  ==================  ==========

The top's input chains carry fewer hold delay cells than in release 1.1 (922 against 2,245
on the input bits, input_hold). The bits that had the most delay therefore ask up to 9 ps
more hold at SS and 5 ps more at FF, while the largest figures fell by 3 to 4 ps. The freeze
inputs ask 5 to 7 ps more at SS and within 3 ps of release 1.1 at FF.

Reset
-----

``rst_n`` is synchronous and captured by one register at the south edge, so the chip must
synchronize it to ``clk``. It must stay low for at least 2 consecutive edges, because the
tiles' pin registers are not reset. A register is in reset at edge x when ``rst_n`` was low at
the port at edge x-4. If ``rst_n`` is first sampled high at edge e_r, input words and
``cr_freeze`` sampled up to edge e_r+2 are ignored, and the first word accepted is the one
sampled at edge e_r+3. The exact timing is in the Chimango-PTR interface, section Reset.

Channelizer protocol
--------------------

The input has no ready signal and the block never stalls it. The channelizer must therefore
keep to these rules:

* After a reset or a resynchronization, send a MARKER word with the ``in_valid`` bit of each
  enabled subcarrier at the start of that subcarrier's block. Slots before a subcarrier's
  marker are discarded.
* In continuous traffic, keep every subcarrier within 125 - T words of the slowest, where T
  is the start threshold. At the reset threshold of 64 words that is 61 words. A subcarrier
  further ahead overflows and sets ``align_lost``, which only a resynchronization or reset
  clears.
* Send REQUEST words at least two cycles apart. A request that comes sooner is refused and
  answered by a STATUS word marked refused.
* Keep no more than 8 tile configuration writes waiting. A write beyond that is refused and
  answered by a STATUS word.

Every CONFIG, REQUEST and MARKER word takes an input cycle without samples. Input gaps are
allowed at any time and cause only output gaps. Carrier recovery must take response words
(``out_type`` HISTORY or STATUS) off the sample stream, and must accept cycles in which no
``out_valid`` bit is set. ``cr_freeze[k]`` sampled high stops the angle updates of tile k 4
cycles later, and ``cr_lock[k]`` shows tile k's lock state, as the Chimango-PTR interface,
section Freeze and lock, gives them.

Scan
----

Chains
~~~~~~

Every flip-flop is a scan flop (SDFH), which has only an inverting output, so every stage
inverts. The block has 37 chains, each on its own ``scan_in[i]`` and ``scan_out[i]`` pair.
Bits 0 to 31 carry the tiles' chains straight through the top, and bits 32 to 36 the top's
own, which are stitched in layout (the RTL ties those outputs to 0). A chain is inverting when
``scan_out`` shows the complement of the bit shifted in.

======================================  ====================  ======  =========  =============================
Ports                                   Chain                 Flops   Inverting  Run
======================================  ====================  ======  =========  =============================
``scan_in[4k]``, ``scan_out[4k]``       tile k, chain 0       461     yes        tile_handoff
``scan_in[4k+1]``, ``scan_out[4k+1]``   tile k, chain 1       462     no         tile_handoff
``scan_in[4k+2]``, ``scan_out[4k+2]``   tile k, chain 2       461     yes        tile_handoff
``scan_in[4k+3]``, ``scan_out[4k+3]``   tile k, chain 3       462     no         tile_handoff
``scan_in[32]``, ``scan_out[32]``       top, chain 0          830     no         top_handoff, release_1_2
``scan_in[33]`` to ``scan_in[36]``,     top, chains 1 to 4    831     yes        top_handoff, release_1_2
``scan_out[33]`` to ``scan_out[36]``
======================================  ====================  ======  =========  =============================

Here k is 0 to 7. The chains hold all 18,922 scan flops, 4,154 of the top and 1,846 in each
tile. A bit set up on ``scan_in[i]`` for rising edge t leaves chain i on ``scan_out[i]`` after
edge t + L - 1, where L is the chain's length, so the longest chain unloads in 831 shift
cycles, 4.2 us at 5 ns.

Shift
~~~~~

In shift, ``scan_en`` is held at 1, every scan flop takes its scan input and every clock gate
is open. The scan ports have 40% of the 5 ns period, 2,000 ps, outside the block. ``scan_in``
may therefore change from 0 ps to 2,000 ps after the mean register arrival, and ``scan_out``
settles no later than 2,970 ps after it (the period less 2,000 ps and the 30 ps setup
uncertainty) and holds until the next edge. In shift the ECO top has +2,563.4 ps of setup at
SS, on a path from ``scan_in[16]``, and +13.3 ps of hold at FF (release_1_2).

Changing scan_en
~~~~~~~~~~~~~~~~

``scan_en`` reaches every SE pin and every clock gate's test enable through a buffer tree that
is not registered. The flow's functional constraints give it an input delay of 375 ps (minimum
0 ps) and a multicycle exception of 4 cycles for setup and 3 for hold, because it changes only
between shift cycles at 5 ns. Both are counted from a rising edge e at the mean register
arrival (see Port budgets), so the tester must keep to this:

* ``scan_en`` changes from 0 ps to 375 ps after edge e, and never before edge e. Every
  register still takes the old value at edge e.
* The next rising edge comes no earlier than 3,764 ps (4 x 941 ps) after edge e. The tree has
  3,359 ps from the latest change to reach every SE and test-enable pin (3,764 ps less the
  375 ps and the 30 ps setup uncertainty). An edge sooner than that could find some registers
  with the old value and some with the new.

This gives both directions:

================================  ============================  =====================================
Change                            ``scan_en`` changes           Next rising edge
================================  ============================  =====================================
asserted, capture to shift        0 to 375 ps after the last    first shift edge at least 3,764 ps
                                  capture edge                  after the last capture edge
deasserted, shift to capture      0 to 375 ps after the last    first capture edge at least 3,764 ps
                                  shift edge                    after the last shift edge
================================  ============================  =====================================

A shift period of 5 ns keeps the next edge 1,236 ps beyond the 3,764 ps. A launch on the last
shift edge at the functional period is therefore not covered. With ``scan_en`` steady at 0,
capture edges may follow each other at 941 ps, which the functional mode's sign-off covers.
Sign-off holds ``scan_en`` constant in both modes, so these transitions are timed only by the
flow's constraints. Flat timing of the hand-off in that mode, with the ECO tiles inside the
ECO top, gives the paths from ``scan_en`` +1,622.8 ps of setup at SS and +39.9 ps of hold at
FF (release_1_2). ``scan_en`` must be held at 0 in the
functional mode.

Shift simulation
~~~~~~~~~~~~~~~~

The shift simulation traces every chain through the hand-off netlists of the top and the tile,
then holds ``scan_en`` and ``rst_n`` at 1 and the functional inputs at 0, shifts a random
pattern through all 37 chains at 5 ns without cell delays, and reads every bit back: 42,609
bits with none wrong (release_1_2), as on the closed netlists (top_handoff). The tile's own
four chains are simulated alone too, 1,854 bits. It simulates no capture and no change of
``scan_en``.

Leakage-recovery ECO
--------------------

The ECO swaps cells off the clock network to a higher threshold voltage on each level's
closed, routed database, and the swap holds setup and hold at 5 ps or more at SS and FF in
its own session. The ECO now also runs a crosstalk repair after the swap, which sizes up
cells, adds buffers and reroutes their nets, so placement and metal change as well. The clock
network, pins and outline stay as they were, and the details of the repair are in the run
record crosstalk. The top's repair keeps 5 ps of hold, as the tile's does, and swaps no
threshold voltage, so the top's SLVT share stays at 0.1% after the swap. The figures below
are sign-off's, with TT leakage from the workload run, except the threshold-voltage mix, which
the project's own count gives over every kit cell of the netlist.

.. list-table::
   :header-rows: 1
   :widths: 34 17 17 17 15

   * - Figure
     - ``ptr_tile`` closed
     - ``ptr_tile`` ECO
     - ``ptr_top`` closed
     - ``ptr_top`` ECO
   * - TT leakage
     - 0.0543 mW
     - 0.0365 mW
     - 1.296 mW
     - 1.293 mW
   * - SLVT, LVT, RVT (limit SLVT 35%, RVT 30%)
     - 28.6%, 28.2%, 43.2%
     - 13.4%, 14.2%, 72.4%
     - 2.1%, 8.0%, 89.9%
     - 0.1%, 2.1%, 97.8%
   * - cells moved to a higher threshold voltage
     - 
     - 6,684 of 10,850
     - 
     - 1,326 of 1,367
   * - cells added by the crosstalk repair
     - 
     - 200
     - 
     - 3,410
   * - placed cells
     - 19,842
     - 20,042
     - 17,605
     - 21,015
   * - setup, func, SS
     - +30.1 ps
     - +30.4 ps
     - +57.1 ps
     - +56.8 ps
   * - setup, func, FF
     - +404.1 ps
     - +409.9 ps
     - +177.9 ps
     - +180.6 ps
   * - hold, func, SS
     - +27.4 ps
     - +12.6 ps
     - +25.7 ps
     - +33.1 ps
   * - hold, func and shift, FF
     - +9.7 ps
     - +6.6 ps
     - +5.7 ps
     - +13.3 ps
   * - total power, workload at TT
     - 9.88 mW
     - 10.05 mW
     - 181.7 mW
     - 183.7 mW

The top's columns come from release_1_2 and the tile's ECO column from release_1_1, which
release_1_2 repeats. The tile's closed column comes from leakage_eco, except the placed cells
(release_1_0). Of the top's leakage, 1.289 mW is that of the ten memory models, which the ECO
cannot change, so the top's own cells fall from about 0.0072 to 0.0037 mW. The swap alone had
brought the tile to 0.0298 mW (leakage_eco) and the top to 1.292 mW in the router's report
(release_1_2). The repair's added and resized cells take back part of that saving in the tile
and almost none in the top. The tiles' leakage is not in the top's figure, because the tile's
timing views carry none. With its eight ECO tiles, the block leaks about 1.58 mW at TT,
against 1.73 mW with the closed tiles (release_1_2).

Spare cells
-----------

Both levels carry spare cells in their base layers for later metal-only changes (Chimango-PTR
specification, section Spare cells). Each cluster is one row of RVT gates, one spare flop and
one ``TIELOx1`` that holds every spare input low. The outputs are open, and the spare flop's
clock is on ``clk``. The spares are on no scan chain. Their
names begin with ``spare_``: ``spare_NN_MASTER_K`` for a cell, ``spare_NN_tie`` for the tie
cell and ``spare_NN_low`` for its net, where NN is the cluster.

==========  ========  ===============================================================  ======
Level       Clusters  Spares by master                                                 Total
==========  ========  ===============================================================  ======
ptr_tile    25        INVx1 100, NAND2x1 50, NOR2x1 50, AOI21x1 25, OAI21x1 25,        375
                      AO22x1 25, XOR2x2 25, XNOR2x2 25, DFFHQNx1 25, TIELOx1 25
ptr_top     55        INVx1, NAND2x1, NOR2x1, AO22x1, XOR2x2, DFFHQNx1 and TIELOx1,    385
                      55 of each
==========  ========  ===============================================================  ======

A netlist reader sees the spares as ordinary cells. Equivalence, ATPG and power tools should
treat them as unused logic with constant inputs. The spare flops are plain flops whose data
input is tied low, so a scan tool finds them off the chains and constant. In the tile's
hand-off every spare is free.

Patched design
--------------

The patched design differs from the frozen RTL in the tile alone (Chimango-PTR specification,
sections Error and lock, Number formats and rounding, and Patched design):

* A tile's lock state is set when its error magnitude is at most the lock threshold T and is
  then held while the error magnitude is at most T + 16, capped at 255. Carrier recovery
  therefore sees ``cr_lock`` drop only when the error has risen 16 above the threshold, and
  not on single samples while a channel settles. With T of 239 or more the lock, once set,
  stays set until reset.
* The θ and φ codes, the error sample, the error filter's decay and the error magnitude are
  rounded to nearest with ties away from zero where the frozen RTL truncated. The history word
  shows the rounded codes and magnitude, which read up to one unit above the truncated ones.

The patched tile has the frozen tile's outline, pins and supply pins, so the top's closed
layout holds it unchanged, and only the top's leakage-recovery ECO is run again. The
metal-only ECO that made the lock hysteresis on the spares in releases 1.3 to 1.6
(``flow/meco``) is no longer built; it runs at commit ddd1be5.

Memory models
-------------

The 1R1W 128 x 64 (``fakeregfile_128x64``) and single-port 256 x 128 (``fakeram_256x128``)
macros are abstracts with a typical-only Liberty view and no GDS. Every figure that rests on
them is an estimate, and the chip must analyse these again with the memories' final views:

* Timing on paths to and from the memories, at every corner. The typical view stands in at SS
  and FF with a derate of 10% in place of 5%. The top's worst hold at FF on a memory path
  (+22.9 ps, release_1_2) ends at a write data pin of the south history memory, and the hold
  repair at every memory input, which needs about 50 ps, was judged against the typical view.
* The top's power of 183.7 mW and its TT leakage of 1.293 mW, of which 1.289 mW is the
  leakage that the memory models state (128.9 uW each).
* The top's IR drop of 1.598% on VDD and 1.427% on VSS, which assumes 3 mW for each 1R1W
  memory and 5 mW for each single-port memory. The worst VSS point lies at a deskew buffer
  and the worst VDD point in the west region beside them.
* DRC and LVS at the memories, which both decks took as black boxes given by their LEF pins.

The memories' cells in ``ptr_top.gds`` are empty, so the final memory layouts must be merged
into the stream by cell name before the chip's own DRC and LVS.

Not analysed or checked
-----------------------

Crosstalk
~~~~~~~~~

Sign-off has no coupling term. The block's crosstalk was estimated with the router's timer,
whose coupling term times late and early edges against the switching neighbours whose
windows overlap them, and every figure here is that estimate (crosstalk). ``make crosstalk``
times each level's hand-off database and the flat hierarchy plain and coupled, from the
hand-off parasitics, and fails on a negative coupled reading that ``signoff/pending`` does
not list.

On the release 1.0 hand-off the coupled reading missed setup at SS by 120.7 ps in the tile
and 234.1 ps in the top, and hold at FF by 8.3 and 3.6 ps. The largest deltas sat on the
top's band buses into the tiles and on its history and deskew paths, up to +170 ps late and
-85 ps early on a single net; inside the tile they reached +78 and -59 ps. The ECO of each
level now ends with a crosstalk repair that times the coupled reading and sizes up and
buffers the paths that it breaks. Its scan guard tightens the scan ports' functional budget
by 80 ps during the repair, because the tile's and the top's scan ports each take the full
40% budget and leave none to the top's scan wiring between them.

==========  ======  ===================  ===================  ===========
Level       Mode    SS setup (ps)        FF hold (ps)         Run
==========  ======  ===================  ===================  ===========
ptr_tile    func    +13.7                +5.6                 release_1_2
ptr_tile    shift   +1,591.6             +5.6                 release_1_2
ptr_top     func    +23.7                +6.2                 release_1_2
ptr_top     shift   +2,528.9             +6.2                 release_1_2
flat        func    +3.5                 -3.0                 release_1_2
flat        shift   +2,481.5             -3.0                 release_1_2
==========  ======  ===================  ===================  ===========

The flat hierarchy's coupled hold misses by 3.0 ps at FF on one top input, ``in_data[32]``
into ``u_feeder.word_data[32]``, in both modes. Its port buffer drives a net with one of the
top's largest early deltas. Flat timing counts port budgets from a reference about 24 ps
earlier than the top's hand-off constraints, at which the top's coupled hold is +6.2 ps. The
freeze inputs, which missed by up to 4.1 ps in release_1_1, now pass. The chip's own noise
analysis should check this input with its real input timing.

A second reading, the bound, takes the same parasitics with every coupling capacitance grounded
at twice its value for setup and at none of it for hold, with no timing window
(crosstalk_bound). It covers clock nets, which the router's term leaves unchanged. On the
hand-off of release 1.3 the bound reads setup at SS of -16.0 ps in the tile, -114.8 ps in the
top and -118.2 ps flat, and hold at FF of +0.4 ps in the tile and -53.5 ps in the top and flat,
in both modes. The tile's miss was the lock hysteresis path through ten spares, whose changed
nets release 1.5 routes with double spacing: the tile then reads +10.0 ps of setup and +0.3 ps
of hold under the bound, and flat -117.8 and -53.5 ps (release_1_5). The bound's worst paths
are set by the top's clock tree, whose nets couple a quarter of their capacitance and whose
launch and capture clocks then lie 125 to 136 ps apart on the worst paths.

At the top's ports the three readings give the worst slack below, setup at SS and hold at FF in
func mode, from the top's hand-off views with the tiles' timing models (release_1_5; the top's
own readings equal release 1.4's but for ``scan_in``, 0.1 ps apart). Flat timing counts the
budgets from the mean clock arrival of every register, tiles included, so in the plain reading
its inputs show about 9 ps more setup and 12 ps less hold, and its outputs the reverse. Its
worst output readings are ``out_data`` at +1.8 ps and ``scan_out`` at -11.2 ps of estimate
setup, and ``out_data`` at -46.2 ps of bound setup. ``scan_en`` is held by case analysis in
both modes, so none of the readings times it.

==============  ===================  ===================  ===================
Ports           Plain (ps)           Estimate (ps)        Bound (ps)
==============  ===================  ===================  ===================
``in_data``     +135.5, +24.8        +10.6, +19.7         -10.8, -32.3
``in_valid``    +163.2, +30.0        +81.5, +19.0         +24.3, -37.1
``in_type``     +205.7, +32.6        +139.4, +20.3        +83.3, -42.8
``cr_freeze``   +22.7, +19.7         -30.4, +13.4         -92.2, -50.0
``rst_n``       +183.5, +52.2        +41.8, +23.6         +35.0, -27.8
``scan_in``     +131.6, +34.9        +49.5, +22.8         +29.2, -33.1
``out_data``    +95.4, +20.8         +16.3, +16.0         -1.2, -21.5
``out_valid``   +127.1, +33.2        +52.6, +27.7         +52.6, -12.9
``out_type``    +143.9, +55.5        +82.7, +41.1         +102.4, +0.1
``cr_lock``     +84.4, +31.7         +40.1, +23.5         +25.8, -17.7
``scan_out``    +127.0, +48.1        +53.5, +38.1         +29.2, -7.7
==============  ===================  ===================  ===================

The bound's port readings take the reference pin of each budget on the block's own clock
tree, under the bound too, which costs each input about 26 ps of hold at FF (design review,
case X8). The chip's own crosstalk analysis with its real input and output timing should
judge the ports, and ``cr_freeze`` first.

Not analysed, by either reading:

* Glitch noise on quiet nets, for which the router has no report.
* Coupling between the levels. Each level's parasitics come from its own extraction, so the
  top's M7 wires over the tiles and the tiles' M6 wires under them couple in neither.
* A neighbour that switches the same way and faster than the victim, which can take the
  effective coupling below 0 on the hold side. The bound stops at 0.
* Clock nets in the router's estimate, to which its term gives no delta. The bound moves them.

The router's term does not follow the extracted couplings, and on two long wires it slowed a
wire by as much as its own plain delay (crosstalk), so its figures are likely pessimistic.
The chip's delta-delay and noise analysis must cover the block.

DRC
~~~

The kit has no sign-off deck. Sign-off runs the flow's deck of 258 rules on a sample of the
die's windows of 10 um, and judges only the rules that stock blocks keep. Each run covers 36
of the tile's 49 windows and 156 of the top's 780. On the metal-ECO databases of release 1.3
the check also ran with other seeds (drc_windows): with the release run, four draws covered
all 49 windows of the tile, and 25 draws 666 of the top's 780, so 114 windows of the top,
15% of its die, were not checked. No marker was found outside the classes below, which stock
blocks also break and which sign-off does not judge. The counts below are those of the
release 1.2 runs (release_1_2).

==================  =====================================================  ========  ========
Rule                Check                                                  Tile      Top
==================  =====================================================  ========  ========
V7.M8.AUX.2         V7 as wide as M8 across it                                       65,600
V4.M5.AUX.2         V4 as wide as M5 across it                             6,270     20,823
V6.M7.AUX.2         V6 as wide as M7 across it                                       15,011
V5.M6.AUX.2         V5 as wide as M6 across it                             3,852     11,789
V2.M3.AUX.2         V2 as wide as M3 across it                             3,135     9,021
M1.S.2              M1 spacing                                             1,364     4,021
LIG.S.4-5           LIG spacing                                            1,162     3,783
M4.S.5              M4 parallel run length on adjacent tracks              1,215     1,703
LIG.LISD.S.7        LIG to LISD corner spacing                             32        798
M5.S.5              M5 parallel run length on adjacent tracks              198       414
V0.S.1              V0 spacing                                             24        247
GATE.S.1            gate pitch                                             11        66
M4.S.3              M4 tip-to-tip spacing on adjacent tracks               19        23
M4.S.4              M4 tip-to-tip spacing on adjacent tracks               5         11
total                                                                      17,287    133,310
==================  =====================================================  ========  ========

The top's windows include its tiles' layout. The via rules come mostly from the supply grid's
via stacks (tile_signoff, top_signoff). The closed databases gave markers in the same classes,
15,878 in the tile (release_1_0) and 131,370 in the top (release_1_2).

Other items
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - What was and was not run
   * - LVS
     - ASAP7 has no LVS deck. Sign-off traced the stream's metal and vias to the cells' pins
       and checked ports, opens, shorts and well taps, with no device extracted. At the top
       the tiles were traced to their pins only, their inside being checked by the tile's own
       run.
   * - Antenna
     - The kit has no antenna rules, and no antenna check was run.
   * - Electromigration
     - Current density was not judged at either level, because the kit states no limit.
   * - Dynamic IR drop
     - Only the static drop was analysed.
   * - Timing
     - Sign-off times the top with the tile's timing models, not flat. Flat timing of the
       hand-off, with the eight ECO tiles inside the ECO top, is the project's own (section
       Hand-off timing). The slow and fast corners share one set of parasitics, and on-chip
       variation is a flat 5% derate. No corner was timed at a low temperature with slow
       silicon, and no SDF was written or simulated.
   * - Scan
     - The shift simulation moves data only. No capture was simulated, and no test pattern
       or fault coverage was generated.
   * - Equivalence
     - Every comparison holds ``scan_en`` at 0 and leaves the ``scan_out`` ports out. The
       tile's final netlist against its RTL is not a full proof in sign-off, where 724 of
       5,636 compare points rest on 64 random runs of 20,000 cycles (release_1_1).
       Continuous integration proves each level's netlist after global placement equal to
       its RTL, and sign-off proves the final netlist of each level equal to its synthesized
       netlist.
   * - Power
     - Activity comes from the workload run without cell delays, so glitch power is left out.
   * - Clock-domain crossings
     - The block has one clock. The shift mode was not searched.

1.125 GHz grade
---------------

The block also comes in a 1.125 GHz grade (889 ps) from the same RTL, built with
``GRADE=1125``. Everything above describes the released 1.0625 GHz grade. The faster grade has
the same outlines, pin names, pin shapes and supply pins at both levels, so the chip's
floorplan takes either grade without change: ``flow/scripts/compare_pins.py`` finds no
difference between the two grades' abstracts of either level (``make grade-pins``). Its
hand-off views are written to ``build/grade_1125/handoff/ptr_tile/`` and
``build/grade_1125/handoff/ptr_top/`` with the same file names and manifests, and are judged by
the sign-off configurations ``ptr_tile_1125``, ``ptr_top_1125``, their ``_eco`` forms, and
``ptr_tile_1125_patched``, ``ptr_tile_1125_patched_eco`` and ``ptr_top_1125_patched_eco``. The GDS, netlists, timing views and parasitics differ from the released
grade's, and the two grades' views must not be mixed: a 1.125 GHz top holds 1.125 GHz tiles.
Figures marked ``release_1_6`` come from the release build of the grade, and the released
grade's columns from ``release_1_5``.

What differs
~~~~~~~~~~~~

=====================================  ====================  ====================
Item                                   1.0625 GHz            1.125 GHz
=====================================  ====================  ====================
``clk`` period, func                   941 ps                889 ps
``in_*`` input delay                   425 ps                400 ps
``out_*`` output delay                 515 ps                489 ps
``cr_freeze``, ``cr_lock``             612 ps, 299 inside    612 ps, 247 inside
other ports                            375 ps                356 ps
tile ports                             376 ps (40%)          356 ps (40%)
IR-drop macro power, 1R1W / SP         3 / 5 mW              3.2 / 5.3 mW
SLVT / RVT, tile hand-off              14.6 / 67.5%          16.3 / 66.9%
SLVT / RVT, top hand-off               0.0 / 97.4%           0.1 / 97.3%
top registers, mean late clock at SS   381.1 ps              421.6 ps
=====================================  ====================  ====================

Scan shift, its 5 ns period and its budgets are the same in both grades. The freeze registers
of the 1.125 GHz top may be SLVT, and the cells between each ``cr_freeze`` pin and its register
may be LVT, which gives those inputs the window that their 247 ps leaves (the specification's
section Speed grades). The clock arrivals are from each grade's clock report of the hand-off
top (``build/grade_1125/handoff/checks/clock.rpt``), which reads the tiles' views.

Port readings
~~~~~~~~~~~~~

Worst plain setup at SS and hold at FF of each port group in func mode, from the crosstalk
sessions on each grade's hand-off (``make crosstalk``), in ps:

==============  ======  ==========================  ==========================
Ports           Level   1.0625 GHz, setup / hold    1.125 GHz, setup / hold
==============  ======  ==========================  ==========================
``in_data``     top     +135.5 / +24.8              +93.0 / +36.2
``in_valid``    top     +163.2 / +30.0              +104.7 / +47.0
``in_type``     top     +205.7 / +32.6              +106.4 / +62.4
``out_data``    top     +95.4 / +20.8               +59.2 / +30.7
``out_valid``   top     +127.1 / +33.2              +105.2 / +46.4
``out_type``    top     +143.9 / +55.5              +112.5 / +66.2
``cr_freeze``   top     +22.7 / +19.7               +9.6 / +19.8
``cr_lock``     top     +84.4 / +31.7               +43.0 / +38.8
``rst_n``       top     +183.5 / +52.2              +194.3 / +44.1
``in_data``     tile    +315.1 / +16.6              +318.4 / +9.2
``out_data``    tile    +241.6 / +56.5              +219.8 / +49.3
``freeze``      tile    +319.3 / +32.6              +316.7 / +17.8
``hist_data``   tile    +246.4 / +61.0              +265.1 / +60.0
==============  ======  ==========================  ==========================

The conditions of section Port budgets hold for the faster grade with its own delays. The
freeze inputs keep the least setup in both grades. Under the router's crosstalk estimate the
1.125 GHz top reads -35.1 ps on them and -37.6 ps on ``out_data``, and the readings that stay
negative are listed in ``signoff/pending`` under keys with ``1125`` in them.
