Chimango-PTR design review
==========================

The plan of the block was checked by working concrete cases through it step by step, and
each case that failed is listed here with its severity, the fix now in the Chimango-PTR
specification, and the testbench run or sign-off run that covers it. The first set of cases
came with the requirements, from three sides: ordinary operation, limits, errors and mode
changes, and the budgets (area and pins against the floorplan, timing across boundaries and
corners, clock and power). The second set was written against the revised plan before the
first RTL, as traffic and channel scenarios of the loop, the deskew buffers and the
configuration path. The third set comes from the crosstalk estimate of the release 1.0
hand-off, one case for each class of net whose coupled delay was read. The fourth set was
worked through the release 1.2 top's hold plan against the sign-off reports of a work build,
after that build was made. The fifth set was worked through the spare-cell plan and the
metal-only ECO method of release 1.3 before the base layers were rebuilt for the release.
The sixth set was worked through the hold and crosstalk plan (the specification's section
Crosstalk and the fixes tried against the extracted bound) with the release 1.3 hand-off,
before release 1.4 was built. The seventh set was worked by hand through the plan of the
1.125 GHz grade (the specification's section Speed grades) with only the requirements, the
grade's limits and the plan, before the grade's layout was judged.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Reset at the minimum length with ``in_valid`` low and ``cr_freeze`` high. The clock
       gates of the configuration, gradient, angle and history registers never open, so
       those registers keep their power-up values and stay unknown in four-state simulation.
     - serious
     - Every clock-gate enable includes the local reset from the same registered branch as
       the registers behind it.
     - ``+test=reset`` from random start states, and the four-state simulation that no
       control output is unknown after reset
   * - R2
     - Decimation 2 and history requests in consecutive cycles ask 1.5 accesses a cycle of
       one single-port memory, so responses fall behind and miss their output slots.
     - serious
     - Reads have priority and a fixed latency, a log write that meets a read waits one
       cycle in a holding register, decimation is at least 2, and requests less than two
       cycles apart are refused with a status word.
     - ``+test=history``
   * - R3
     - Subcarrier 0 leads subcarrier 7 by 130 cycles. Buffer 0 overflows before buffer 7
       starts, and every later read pairs word n+2 with word n with only a sticky bit to
       show it.
     - serious
     - Alignment by count from a resynchronization point, start at a threshold, 127 usable
       words, overflow sets an alignment-lost flag that only a resynchronization clears,
       enables change only there, and the skew limit of 125 - T words is stated.
     - ``+test=deskew`` at the limit, one word beyond it, and after resynchronization
   * - R4
     - With θ limited to 0 to π/2, a channel rotated 10° with its axis beyond the φ
       meridian pushes θ into the clamp at 0, where the φ gradient vanishes. The loop stays
       at the identity with -15 dB crosstalk.
     - serious
     - θ is signed over -π/2 to π/2 and resets to 0.
     - ``+test=converge`` (±10° channel from reset) and the reference model's convergence
       test
   * - R5
     - The gradient needs two product levels after the Stokes sums. In one stage they take
       about 1,100 ps in SLVT against about 760 ps available at SS.
     - serious
     - 12 loop stages with one cycle in reserve, and c·b_r and c·b_i formed in the trig
       unit and carried on the delay line.
     - ``+test=loop`` (measures the loop latency and asserts at most 13), and placed timing
       of the tile at SS
   * - R6
     - 150 to 250 mW gives 3.6 to 6.6 W/mm² over the tiles. Feeds 50 um apart give 2.9 to
       5.4% drop over a tile against the top's 2%, and M6 straps fed only at 40 um M7
       crossings add 1.5% that neither level sees.
     - serious
     - Supply feed points on M9 at 25 um or less, M7 straps over the tiles at 20 um or less,
       and the tile's drop analysed with feeds at those crossings.
     - Sign-off IR-drop check at each level with those sources
   * - R7
     - Freeze gated the Stokes and gradient registers while the trig delay line ran on, so
       the first updates after a release paired stale Stokes values with other trig values,
       and error and lock stopped during a freeze.
     - minor
     - Freeze stops only the gradient output register and the angle update.
     - ``+test=freeze``
   * - R8
     - A step-size write reached every tile about 4 cycles after its word, while the samples
       then in the tiles had entered 13 to 111 cycles earlier depending on buffer levels, so
       the model could not place the change.
     - minor
     - Tile writes are tagged with the buffer's write pointer and reach the tile no later
       than the first sample that entered after the word.
     - ``+test=config`` under unequal buffer levels
   * - R9
     - A register at the tile's ``scan_en`` pin would carry chain data into the SE pins in
       shift, and with ``scan_en`` held at 1 in the flow no edge passes the clock gates, so
       shift hold goes unrepaired.
     - minor
     - ``clk``, ``scan_en`` and the chain ends are exempt from the pin-register rule.
       ``scan_en`` is a buffered tree, left free in the flow's functional constraints and held
       constant by case analysis in both sign-off modes.
     - The ``scan_en`` tree by the flow and by flat timing of the hand-off in the flow's mode,
       the shift paths by shift-mode hold at FF in sign-off, and every chain by the scan shift
       simulation. The tree's reading under the crosstalk bound, -50.9 ps of hold at FF
       (case X4 of section Hold and crosstalk), is an open miss.
   * - R10
     - The time left inside the top for ``in_*`` and ``out_*`` was given as 516 and 426 ps,
       which ignores the 30 ps setup uncertainty.
     - minor
     - Corrected to 486, 396 and 299 ps, and the tile's budgets are derived from them.
     - The budget tables of the Chimango-PTR specification, section Port budgets
   * - R11
     - 4,000 scan flops alone take 1,458 um², and hold buffers at the typical-only macro
       pins and band repeaters add about 6,000 cells, so the top's size was understated.
     - minor
     - The top is stated as 12,000 cells synthesized, about 18,000 placed and about
       2,100 um², with rows beside the macro pin edges kept for hold buffers.
     - The placed cell count and area in the run records

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Independent QPSK on X and Y. The angle update subtracted the gradient and so ascended
       E[S1²], driving the output towards an equal mix of the two signals.
     - serious
     - The update adds the gradient, which descends E[S1²].
     - ``+test=converge`` and the reference model's convergence test
   * - 2
     - A resynchronization in running traffic took the first valid slot after it as word 0
       of every subcarrier, so subcarriers whose blocks stood at different points stayed
       skewed.
     - serious
     - A MARKER word type. Each subcarrier aligns at its own marker, and its next valid slot
       is its word 0.
     - ``+test=deskew``
   * - 3
     - Input gaps drain the buffers, and the underflow set the alignment-lost flag although
       no word was lost.
     - serious
     - An empty buffer pauses the read. Only an overflow loses alignment.
     - ``+test=deskew``
   * - 4
     - A channel that rotates through θ = ±π/2 drives θ into the clamp. The loop sticks
       there and relocks with X and Y swapped.
     - serious
     - A reflection at the clamp: φ turns by π, the negation bit toggles and negates the
       coefficients, and the θ steps of samples rotated before it are negated.
     - ``+test=converge`` (rotation through the clamp)
   * - 5
     - Several configuration writes with one tag. Only one could be issued as the read
       passed the tag, so the others were applied late or lost.
     - serious
     - The read pauses at a tag until all its writes are issued. The queue holds 8 writes,
       and a write that finds it full is refused and answered by a status word.
     - ``+test=config`` (same-tag bursts, queue full and refusal)

Crosstalk
---------

Each case is the coupled reading of the router's timer on the release 1.0 hand-off, worst
slack or largest net delta of the class (crosstalk). Sign-off has no coupling term, so every
figure is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - Crosstalk as a whole: coupled setup at SS -120.7 ps in the tile, -234.1 ps in the top
       and -199.0 ps flat, and coupled hold at FF -8.3, -3.6 and -8.7 ps, where sign-off
       passes.
     - serious
     - A crosstalk repair in the ECO of both levels, after the threshold-voltage swap, timed
       with the coupling term.
     - ``make crosstalk`` and the ECO sign-off runs (crosstalk, release_1_1)
   * - X2
     - Band buses into and over the tiles: deltas up to +137.8 ps late and -84.7 ps early
       on the top's configuration and sample band registers' nets.
     - serious
     - Sized up and buffered along the failing paths by the repair. The deltas themselves
       stay; no bus was spaced, shielded or moved to another layer.
     - ``make crosstalk``: top coupled setup +28.7 ps
   * - X3
     - Top input and output ports: flat coupled hold -8.7 ps at ``cr_freeze`` and other
       inputs.
     - serious
     - None complete. The levels' readings pass, and the flat hierarchy still misses by up
       to 4.1 ps at four inputs, whose port reference lies 23 ps before the top's own and
       whose 65% budget leaves no room for delay.
     - Open, ``signoff/pending`` rows ``crosstalk-flat-*-fast-hold``
   * - X4
     - Scan ports in functional mode: flat coupled setup -67.2 ps from a tile's chain end to
       ``scan_out[0]`` once the levels were repaired, because both levels' scan ports take
       the whole 40% budget.
     - minor
     - The repair tightens the scan ports' functional budget by 80 ps.
     - ``make crosstalk``: flat coupled setup +3.6 ps
   * - X5
     - Deskew memory paths: deltas up to +135.9 ps late, and coupled hold -3.4 ps at the
       deskew buffers' write addresses.
     - serious
     - Repair of the read and write paths; hold buffers at the memory pins.
     - ``make crosstalk``: top coupled hold +4.7 ps
   * - X6
     - History paths: the largest delta of the block, +169.9 ps late on a net of the
       history read, and coupled hold -3.6 ps at ``u_history_north`` write data.
     - serious
     - As X5.
     - ``make crosstalk``
   * - X7
     - Reset and ``scan_en`` trees: up to 134 reset and 225 ``scan_en`` nets slowed by over
       1 ps at the top.
     - minor
     - None needed. ``scan_en`` is held constant in every sign-off mode and changes only
       between shift cycles, and the reset is synchronous and timed as data.
     - ``make crosstalk`` (no failing endpoint on these trees)
   * - X8
     - Clock nets: the coupling term gives them no delta.
     - minor
     - None. Their coupling is not analysed.
     - Listed as not analysed in the integration notes, section Crosstalk
   * - X9
     - Clock-gate enables: up to +135.3 ps late at the top and -20.6 ps early in the tile.
     - serious
     - Repaired with the paths into the gates, which carry a setup check.
     - ``make crosstalk``
   * - X10
     - Tile-internal nets: 12,048 nets slowed by over 1 ps, up to +78.0 ps, and the loop's
       gradient paths failing by up to 120.7 ps.
     - serious
     - The tile's repair sizes up about 3,900 cells and adds 200, with no change of
       threshold voltage, within the leakage goal.
     - ``make crosstalk``: tile coupled setup +13.7 ps, hold +5.6 ps
   * - X11
     - Glitch noise on quiet nets and coupling between the levels.
     - serious
     - None. The router has no glitch report, and each level's parasitics are extracted
       alone.
     - Open, listed in the integration notes, section Crosstalk

Input hold
----------

These cases were worked through the release 1.2 top's hold plan against the sign-off reports
of a work build of it and of release 1.1. They were worked after that build was made, not
before. Hold is read at FF and setup at SS unless a row says otherwise, and figures at memory
pins are estimates because the timing views of the memories are typical only.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The closed top at every corner. Setup is +57.1 ps at SS, +137.7 ps at TT and
       +177.9 ps at FF, and hold is +25.7, +15.2 and +5.7 ps. The top holds 2,396 delay cells
       against 5,397 in release 1.1.
     - none
     - None needed.
     - Sign-off slack, setup and hold at SS, TT and FF, and ``make input-hold``
   * - H2
     - Hold of the freeze inputs. ``cr_freeze[1]`` has the least, +6.9 ps, against -11.0 ps
       on the first attempt without the move. Its capture clock arrives 6.5 ps earlier, the
       library hold time is 4.3 ps lower at a clock slew of 7.7 ps instead of 24.5 ps, and
       the data path is 7.4 ps slower. Each new buffer sits at the depth of the leaf that it
       replaces, so the move gains only 0.3 to 5.1 ps of arrival per register.
     - none
     - None needed.
     - Sign-off slack, hold/func/FF and hold/shift/FF
   * - H3
     - Setup of the freeze inputs at SS. ``cr_freeze[3]`` has +57.1 ps, the worst setup of
       the top (release 1.1 +43.4 ps, and +51.9 ps after its ECO). The first attempt had
       +62.2 ps there, and the register is now clocked 5.1 ps earlier, which is what the move
       costs. The coupled reading was not taken (H14).
     - none
     - None needed.
     - Sign-off slack, setup/func/SS
   * - H4
     - Port-register window for the freeze registers, 47 ps either side of the mean. The
       earliest lies 17.3 ps before the mean at SS (``freeze[1]``), 12.0 ps at TT and 8.6 ps
       at FF. Fed two levels up, ``freeze[1]`` lay 80.4 ps before it at SS and 58.0 ps at TT,
       which failed. In shift the window is 250 ps.
     - none
     - None needed. The buffers stay one level up.
     - Sign-off clocks, port_skew/func and port_skew/shift at SS, TT and FF
   * - H5
     - Port-register window for the 522 west capture registers. They lie from 15.1 ps before
       to 12.7 ps after the mean at SS, 9.0 ps before to 13.7 ps after at TT, and 5.6 ps
       before to 15.1 ps after at FF. The worst port register of the layout is
       ``u_freeze_lock.cr_lock[4]``, 20.2 ps early at SS.
     - none
     - None needed.
     - Sign-off clocks, port_skew/func/SS, TT and FF
   * - H6
     - The mean when the eight freeze registers move. It is taken over the 4,154 register
       clock pins of the top, and each register moves it by 1/4,154 of its shift. The
       one-level move (28 ps summed over the eight at SS) shifts it by under 0.01 ps, and the
       two-level one (407 ps) by about 0.1 ps. The reference register and all other port
       budgets stay put.
     - none
     - None needed.
     - Sign-off clocks, mean clock arrival at SS, TT and FF
   * - H7
     - A larger group, all 522 west capture registers with the deskew write clocks. It moves
       the mean by 12.6% of its shift, and all other port budgets lose that much. Two levels
       up, the freeze registers moved 34 to 72 ps at SS and 18 to 46 ps at FF. Such a move
       would shift the mean by 4.3 to 9.0 ps at SS and 2.3 to 5.8 ps at FF, take up to
       5.8 ps of the 6.9 ps at ``cr_freeze[1]``, and put the earliest west register 45 to
       78 ps early at SS, past the window for any move above 36.5 ps. The write clocks would
       have to follow, because deskew write data keeps only 15.2 ps at FF, yet ``wclk`` and
       ``rclk`` of each memory share one buffer.
     - none
     - Not a fix for the input bits. The group stays at the eight freeze registers.
     - Sign-off clocks, port_skew/func/SS, and sign-off slack, hold/func/FF
   * - H8
     - The 50 ps hold at the inputs of the re-hung memories. Deskew write data from
       ``u_feeder.word_data`` keeps +15.2 ps (release 1.1 +18.6 ps), the worst deskew pin
       +12.3 ps (``raddr_in[5]`` of ``g_buffer[6]``), and history write data +13.4 ps at
       ``u_history_south`` (release 1.1 +15.8 ps). Read data reaches the read registers with
       +166.9 ps.
     - none
     - None needed.
     - Sign-off slack, hold/func/FF and hold/shift/FF (estimates)
   * - H9
     - The tiles' clock pins and the band buses into them. The plan leaves the pins, and the
       insertion delay that the timing views of the tile add, as they were. Into the tiles
       hold is +51.0 ps and setup +130.9 ps, and the freeze band (``g_band[k].freeze_band``
       to ``u_tile_k/freeze``) has +79.7 ps of hold and +395.7 ps of setup. Out of the tiles
       hold fell from +46.7 to +29.5 ps (``u_tile_2/hist_data[30]``). The arrivals at these
       pins are not in the reports, and the flat reference is taken to lie where it did.
     - none
     - None needed.
     - Sign-off slack, hold/func/FF and setup/func/SS
   * - H10
     - Shift at 200 MHz on the same tree. Hold does not depend on the period, and shift uses
       the same tree and the same 0 ps minimum delays. Each shift hold report therefore
       equals the functional one (+5.7 ps at FF, ``in_data[1]``). Shift setup is
       +2,564.9 ps at SS.
     - none
     - None needed.
     - Sign-off slack, hold/shift at SS, TT and FF, and setup/shift/SS
   * - H11
     - Scan ports in shift. The chain from ``scan_in[36]`` starts at
       ``u_freeze_lock.freeze[7]`` and keeps +21.4 ps of hold (release 1.1 +25.8 ps). The
       worst ``scan_out`` hold is +54.5 ps, and +65.7 ps from ``freeze[5]``.
     - none
     - None needed.
     - Sign-off slack, hold/shift/FF and output_hold/shift/FF
   * - H12
     - Chain and band paths launched by the freeze registers, which lose what their capture
       gains. The worst is +13.1 ps from ``freeze[5]`` into ``g_band[5].freeze_band``
       (release 1.1 +27.2 ps), and the worst chain step +19.1 ps into ``band_history[20]``
       (release 1.1 +29.3 ps). Chain steps from the band registers into the freeze
       registers keep +36.9 ps or more.
     - none
     - None needed.
     - Sign-off slack, hold/func/FF and hold/shift/FF
   * - H13
     - Flat timing at FF, which fails on any negative slack, was not run on the work build,
       and the data cannot decide it. In release 1.1 it read 9.0 ps below the top's sign-off
       at both ``cr_freeze[1]`` (+15.3 to +6.3 ps) and ``cr_freeze[2]`` (+10.6 to +1.6 ps).
       At that offset ``in_data[1]`` (+5.7 ps), ``cr_freeze[1]`` (+6.9 ps) and
       ``in_data[32]`` (+7.7 ps) miss by 1.3 to 3.3 ps. At SS the inputs keep +30.2 ps or
       more.
     - serious
     - The clean build of efa4f6b missed flat hold at FF by 0.8 ps on ``cr_freeze[2]``. The
       ECO's crosstalk repair of the top now keeps 5 ps of hold, as the tile's does, which
       gave the hand-off's flat hold +6.6 ps.
     - Flat timing of the hand-off, func, shift and flow at FF (release_1_2)
   * - H14
     - Flat coupled hold at FF on the freeze inputs, not read on the work build. A layout of
       the same flow with a routed hold margin of 3 ps read -5.3 ps. In release 1.1 these
       inputs read up to 21 ps below their figures in the top's sign-off (``cr_freeze[7]``
       +16.6 to -4.1 ps), and here ``cr_freeze[1]`` has +6.9 ps and ``cr_freeze[0]``
       +15.4 ps. The plan leaves X3 (section Crosstalk) open, likely with a larger miss.
     - serious
     - The 5 ps hold margin of the top's crosstalk repair (H13) also closed the freeze
       inputs' flat coupled hold. Only ``in_data[32]`` misses in release 1.2 (H15).
     - Crosstalk, flat func fast and flat shift fast (release_1_2)
   * - H15
     - Flat coupled hold at FF on the input bits, not read on the work build. In release 1.1
       ``in_data[35]`` missed there with +17.7 ps in the sign-off of the top, the only input
       bit that low. Here 247 of the 522 input bits are at or below +17.7 ps, because the
       routed repair stops at 0 ps (917 delay cells on the input chains against 2,204). The
       four failing inputs of release 1.1 can become hundreds.
     - serious
     - In release 1.2 one input misses, ``in_data[32]`` at -3.0 ps. Padding the input bits
       against flat timing's reference would undo the cut in their delay cells, so the miss
       stays open.
     - Open, crosstalk, flat func fast and flat shift fast (``signoff/pending`` rows
       ``crosstalk-flat-*-fast-hold``)
   * - H16
     - What the work build cannot decide. Sign-off ran only its slack and clocks checks
       there, and neither the leakage-recovery ECO with its crosstalk repair nor the scan
       shift simulation ran. The effect of the ECO on all the figures above, the coupled hold
       of the top alone, and the electrical, routing and layout checks stay open.
     - moderate
     - ``make signoff`` ran on a clean build of 7156ed6 and passed, with SIGNOFF PASS in all
       four configurations.
     - ``make signoff`` (release_1_2)

Spare cells and metal-only changes
----------------------------------

These cases were worked through the specification's sections Spare cells and Metal-only
changes, the placement script and its settings, against a work build with the first spare
mix (325 tile spares, 53 top clusters), before the base was rebuilt for release 1.3.
Distances are x plus y.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The lock cone cannot be bound. The lock register lies 2.2 um from the tile's north
       edge, and within the 26 um reach lie four clusters with 8 INVx1, while every mapping
       of the cone needs 35 to 101 gates with 10 to 29 INVx1.
     - serious
     - Four INVx1 in each tile cluster (375 spares). The stage maps again with a short
       master barred before it stops, and the cone reuses existing nets.
     - The metal-ECO stage on the release 1.3 base, and its record
   * - S2
     - The lock path has 392.7 ps of setup at SS and 46.9 ps of hold at FF. The wire to the
       farthest cluster needed costs about 39 ps by the plan's rule.
     - none
     - None needed.
     - Sign-off slack of ``ptr_tile_meco``
   * - S3
     - At 1,458 of 1,846 tile registers fewer than 8 AO22 lie within 26 um, so an 8-bit
       multiplexer stops the stage although other masters within reach would make it.
     - serious
     - The re-mapping with the short master barred.
     - The metal-ECO stage, and the reach failure case ``make spare-reach-test``
   * - S4
     - At the top the binding reach (26 um) was shorter than the placement reach (45 um).
       28 top registers had no spare within 26 um, and no register has more than 30 spare
       gates within 40 um, against the plan's 50.
     - serious
     - The top binds within its placement reach. The specification states the smaller
       stock and that a larger change at the top takes spares from farther away. Not fixed
       further: the top's clusters stay at seven cells.
     - Open, no metal change at the top in release 1.3
   * - S5
     - Twelve of the top's own register paths have less than the 90 ps that the top's reach
       costs (65.5 ps at the least, in the configuration decoder).
     - minor
     - The specification names them. A change there takes the nearest spares only.
     - None; no metal change at the top in release 1.3
   * - S6
     - The top's pitch, register count and reach differed between the specification and the
       settings, and three figures were placeholders.
     - minor
     - One set of figures in the specification.
     - Reading of the specification against the settings
   * - S7
     - The lock stays set also at T = 239, where T + 16 is exactly 255, not only from 240.
     - minor
     - The specification says 239 or more.
     - ``+test=hysteresis`` at T = 239, 240 and 255
   * - S8
     - A spare flop has no scan input, so a bound spare flop is a working register on no
       chain, which the tile's check exempted by name.
     - minor
     - The floorplan checks hold every spare input on its tie net in the base. A change
       that uses a spare flop must say so in its record. The lock change uses none.
     - ``make check-tile-floorplan`` and the top's floorplan check
   * - S9
     - The top's floorplan check had no rule against flops without scan.
     - minor
     - It now fails a flop without scan outside the spares, and a spare scan flop.
     - The top's floorplan check, seen failing with the spare prefix changed
   * - S10
     - In the first work build every spare flop's clock pin was left open, because the
       script connected SIGNAL pins only, and no project check would have caught it.
     - minor
     - The script connects CLOCK pins. The floorplan checks fail a spare input off its tie
       net or a spare clock off the clock.
     - Sign-off structure, and both floorplan checks, seen failing on a cut DEF
   * - S11
     - Spare flops in scan shift and four-state simulation: D is tied low and QN open, so
       they are known after the first edge and no chain passes them.
     - none
     - None needed.
     - Sign-off gatesim, and the scan shift simulations of the hand-off
   * - S12
     - The spares leak 38 nW in a tile and 43 nW at the top, against margins of 3.8 and
       7.8 uW to the leakage goals.
     - none
     - None needed.
     - Sign-off power and goals of the ECO and metal-ECO configurations
   * - S13
     - One TIELOx1 drives 25 inputs in the tile and 12 at the top, over 2 to 10 um of wire.
       The Liberty sets no limit there, and the router's warning RSZ-9918 names the ties.
     - none
     - None needed.
     - Sign-off electrical, drc and lvs
   * - S14
     - Equivalence with spares whose outputs are open passed on the base. After the ECO the
       old lock logic stays in place with an open output.
     - none shown
     - None needed.
     - Sign-off equiv and rtl of ``ptr_tile_meco``
   * - S15
     - The tile's frozen table put no bound on rerouted nets, although the plan holds every
       other net, and the router also moves neighbours and clock trunks.
     - minor
     - The frozen tables keep the clock tree too, and the stage compares the DEF's nets
       before and after and fails where a net outside the changed ones differs.
     - Sign-off frozen of ``ptr_tile_meco``, and the stage's net comparison
   * - S16
     - Three top clusters stand in the hold buffer strips beside the memories, under 1% of a
       strip each.
     - none
     - None needed.
     - None


Hold and crosstalk
------------------

These cases were worked through the hold and crosstalk plan with the plain reading, the
router's estimate and the extracted bound of the release 1.3 hand-off, in sessions of the
router on its databases, parasitics and constraints. The window of an input is its setup slack
plus its hold slack, which no placement of hold delay changes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
   * - X1
     - The freeze inputs' window at SS is 119.5 to 137.7 ps plain and 9.9 ps at the least
       under the estimate, and with strong input buffers (the input-buffer trial) 51.9 ps or
       more. Under the bound no bit has a window (-16.5 to -126.2 ps at SS), because the
       reference pin's clock and the freeze registers' clock spread by 122.5 and up to
       151.2 ps. At FF 58.2 of the 74.0 ps that ``cr_freeze[7]`` loses to the bound is clock.
     - serious
     - Strong input buffers cure the estimate only, as the specification's table says. The
       bound needs the freeze registers' clock branch wired without switching neighbours.
       Not made in release 1.4.
     - ``make crosstalk``, port table of ``cr_freeze``; the input-buffer trial record
   * - X2
     - Under the bound every west input bit misses hold at FF (worst -42.8 ps on
       ``in_type[0]``, median -17.5 ps), where the estimate reads +19.0 ps. Padding them
       would take at least 546 delay cells against the 362 that the release allows.
     - serious
     - Not by padding. The clock fix of X1 and the convention of X8 come first. Open.
     - ``make crosstalk``, port table of ``in_data``, ``in_valid`` and ``in_type``
   * - X3
     - The memories are clocked after the registers that feed them, not a buffer delay
       before as the specification's clock plan states: ``g_buffer[0]`` ``wclk`` at 225.6 ps
       against 198.7 ps at its write data register, and the south history memory at
       235.6 ps against 204.6 ps, at FF. The hold buffers meet it in sign-off, but under the
       bound 167 of 916 memory inputs miss hold at FF (worst -33.6 ps).
     - serious
     - A stronger clock driver for each memory, fed from a point earlier than its launching
       registers, gated history registers included, and a clock report that checks it. A
       work build with ``BUFx12f`` fed three levels up took the routed hold repair from 454
       to 192 cells but left flat plain hold at -0.7 ps, so it was not made in release 1.4.
     - ``make crosstalk``, bound hold at FF of the top; sign-off hold of ``ptr_top_meco``
   * - X4
     - No reading times ``scan_en`` itself, since both modes hold it by case analysis. With
       it free on the shift constraints its hold at FF is +31.4 ps plain, +4.9 ps under the
       estimate and -50.9 ps under the bound. The five top chain heads ``scan_in[32..36]``
       also miss the bound's hold (-33.1 ps).
     - moderate
     - A reading with ``scan_en`` free in ``make crosstalk``. Open.
     - None yet; the review's own sessions
   * - X5
     - The tile's one bound miss, -16.0 ps of setup at SS on ``u_lock_detector.lock``, is the
       lock hysteresis path that the metal-only ECO built through ten spare gates. It read
       +364.7 ps under the bound before the change and +142.0 ps plain after it, and the ECO
       stage checks only the plain reading.
     - serious
     - Release 1.5 routes a metal-only change's nets with double spacing, and the path then
       reads +10.0 ps under the bound and +13.4 ps under the estimate. The patched tile of
       release 1.7 builds the hysteresis with its flow, and its bound setup at SS reads
       +8.7 ps. A later metal-only stage would still check only the plain reading.
     - ``make crosstalk``, the tile's bound setup at SS (release 1.7 record)
   * - X6
     - No fix tried consumed, resized or untied a spare, but legalization moves them despite
       dont_touch: the step after the tree moved 46 top spares by up to 2.70 um.
       ``band_history[75]`` lies 45.5 um from its nearest cluster, beyond the 45 um reach for
       five of seven masters, where the specification states 44.0 um.
     - minor
     - Check the reach on the legalized clusters and after the ECO, and mark the spares
       FIRM. Open.
     - The placement step's reach check
   * - X7
     - Flat timing reads the tiles' outputs into the band registers worse than the top does:
       ``u_tile_7`` ``hist_data[0]`` into ``band_history[224]`` at -9.2 ps flat against
       +4.1 ps at the top under the estimate. The estimate speeds the tile's output buffer
       from 21.9 to 7.0 ps in flat timing, which the tile's model does not show, and the
       bound also takes 16.0 ps off the tile's own clock tree. A guard sized at the top
       cannot track it.
     - moderate
     - Repair these ends on the flat netlist, or give the tile's model coupled early output
       arcs. Open.
     - ``make crosstalk``, flat coupled hold at FF
   * - X8
     - Under the bound the reference pin of the port budgets takes the bound's clock too
       (202.1 to 176.3 ps at FF), and shares clock wires with the capture registers without
       common-path credit, 64.2 ps at FF for the west inputs against 21.9 ps plain. The plan
       states no convention for it.
     - moderate
     - State the convention. Timing the reference at its plain arrival, since the outside
       launch does not ride the block's wires, would gain 25.8 ps on each input at FF. Not
       decided, and the bound keeps the reference on its own clock.
     - ``make crosstalk``, port tables
   * - X9
     - The first repair against the bound read neither the tiles' nor the memories' models,
       so their ends went untimed. With the models it took 6,642 cells, 37% of the top's,
       and still missed hold by 54.5 ps at FF.
     - minor
     - The record and the specification give the corrected figures. The conclusion stands.
     - Record of the crosstalk fixes, attempt 3

1.125 GHz grade
---------------

The cases below were worked through the grade's plan at 889 ps. A window is an input's setup
slack at SS plus the SS delay that its hold slack at FF would buy, about 2.3 times that slack
for the kit's RVT delay cells. The runs named in the last column are the grade's work build
and sign-off runs of release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The freeze inputs keep 247 ps inside. With the plan's figures (SLVT register, strong
       input buffer, released hold delay) the worst bit has a window of 40.2 ps at SS, and
       the routed repair's 30 ps input hold guard costs 33.1 ps of it, so the top's own setup
       reads -28.8 ps. Flat timing needs 23 ps more hold at FF, 52.9 ps at SS.
     - serious
     - Confirmed by the first build: sign-off's reading of the metal-ECO top was -13.8 ps on
       ``cr_freeze[1]`` and flat timing -6.1 ps, after the crosstalk repair padded the input.
       A step after each hold repair that pads these inputs (``flow/ptr_top/freeze_window.tcl``)
       gives the capture registers their SLVT master and the input's cells LVT, slowest at SS
       first, while hold at FF stays at 20 ps or more at the top, so that flat timing keeps
       about 5 ps. No guard or budget was lowered. The hand-off top then reads +8.8 ps and
       flat timing +15.0 ps of setup at SS, hold +6.8 and +3.6 ps at FF.
     - ``make GRADE=1125 handoff-checks``, sign-off of ``ptr_top_1125`` and its ECO forms
   * - G2
     - The freeze registers' clock arrives 54 ps before the mean at SS, past the 44.4 ps port
       register window, and the lock outputs are said to keep more than 250 ps, where clock to
       output leaves about 206 ps.
     - minor
     - The 54 ps is a derated arrival from a timing report. Sign-off judges the port window
       itself. The lock outputs' figure was measured (no lock output within 250 ps in the
       timing session), so it stands.
     - Sign-off clocks and port skew of ``ptr_top_1125``
   * - G3
     - The released closure took about 1.1 to 1.4 ps per point of SLVT share, so 30 to 40 ps
       more would need 48 to 65% SLVT in the closed tile, past the 35% limit that its own
       sign-off holds.
     - serious
     - Not confirmed by the build: synthesis at 889 ps and the flow's repair closed the tile
       at +13.5 ps (the router's reading) with 30.9% SLVT, and sign-off read +18.5 ps. The
       leakage ECO takes it to 16.3%.
     - ``make GRADE=1125 vt-mix-tile``; sign-off of ``ptr_tile_1125``
   * - G4
     - The coefficient distribution takes about 265 ps of 859 ps. The plan holds.
     - none
     - None.
     - Setup at SS of ``ptr_tile_1125``
   * - G5
     - The memory reads keep more than +180 ps even if the macros' SS delay were 1.5 times
       their typical view. The plan lists no write class.
     - none
     - The write paths are hold-bound, as in the released grade, and their setup at SS is
       timed by sign-off as an estimate.
     - Sign-off of ``ptr_top_1125``, marked estimates
   * - G6
     - Under the crosstalk bound the lock hysteresis path would fall from +10.0 to about
       -42 ps, and the plan lists it as pending before any attempt.
     - serious
     - The grade's metal-only change gives the path +132.5 ps at SS in its own timing check
       (the released grade +135.1 ps at 941 ps). Its bound reading is taken by the crosstalk
       run and listed only if negative.
     - ``make GRADE=1125 crosstalk``, the tile's bound setup at SS
   * - G7
     - The memories' clock arrival (X3) holds in plain timing and is neither better nor
       worse at 889 ps.
     - none
     - X3 stays open.
     - Hold at FF of ``ptr_top_1125``
   * - G8
     - The tile's ports at 40% of 889 ps keep more than 170 ps on each side.
     - none
     - None.
     - Flat timing at SS
   * - G9
     - The scan ports in func mode lose 33 ps of inside budget, so the flat coupled reading
       of the tiles' chain ends would fall from +3.6 to about -29.4 ps.
     - minor
     - Taken by the crosstalk run of the grade and listed if negative.
     - ``make GRADE=1125 crosstalk``, flat coupled setup at SS
   * - G10
     - Sign-off holds the scan enable tree constant in both modes. The flow times it, at the
       top over four cycles of the grade's period and in the tile over one.
     - none
     - None. Its reading under the crosstalk bound in the released grade, -50.9 ps of hold
       at FF (case X4 of section Hold and crosstalk), is an open miss.
     - Flat timing of the hand-off in the flow's mode at SS and FF, both grades
       (``make handoff-checks``)
   * - G11
     - IR drop at the scaled power is about 0.37% in the tile and 1.66% at the top.
     - none
     - None. The closed tile read 0.41% in sign-off at 889 ps.
     - Sign-off IR drop of ``ptr_tile_1125`` and ``ptr_top_1125``
   * - G12
     - The fixed outline holds the area goals, but the grade starts above 60% utilization
       and the plan gives no figure for the floorplan check.
     - minor
     - The grade starts at 62.9% in the released outline, against 60% with 2% tolerance.
       The outline is kept, as the grade requires, and the miss is listed in
       ``signoff/pending``.
     - ``make GRADE=1125 check-tile-floorplan``
   * - G13
     - The SLVT freeze registers launch the freeze band path and a scan chain step, whose
       hold the plan does not give.
     - none
     - Hold at FF of the hand-off top is +6.8 ps in func and shift mode with the swapped
       registers.
     - Hold at FF of ``ptr_top_1125_meco``, both modes
   * - G14
     - The skew limit and the history span are stated in time only at 941 ps.
     - minor
     - The specification gives them at 889 ps too: 54.2 ns and 3.64 us.
     - Reading of the specification

