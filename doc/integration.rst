Chimango-PTR integration notes
==============================

The chip carries two Chimango-PTR blocks, each serving eight of its 16 subcarriers between the
channelizer, after chromatic-dispersion compensation, and carrier recovery. The two are
identical instances of ``ptr_top``. Each is a hard macro of about 380 x 190 um that uses every
metal layer up to M9, so the chip routes nothing over it. The channelizer connects on the west
edge, carrier recovery on the east, and clock, reset and scan on the south. The port budgets
are in the Chimango-PTR specification, section Port budgets, and the ports and protocol in the
Chimango-PTR interface.

Supply ------

The block's M8 and M9 mesh is analysed with supply feed points on M9 no more than 25 um
apart over its whole area, which stand for the chip's grid. The chip's grid must feed the
block at that pitch or closer, and its own drop to those points comes on top of the block's 3%
per rail. Inside the block, each tile's grid is fed at the crossings of the top's M7 straps,
at most 20 um apart, with its M6 supply pins.

Clock, reset and scan
---------------------

``clk`` is a single clock of 941 ps at the middle of the south edge, and scan shift runs on the
same pin at 5 ns. The insertion delay to the block's registers is given by its timing views.
``rst_n`` is synchronous and captured by one register, so the chip must synchronize it to
``clk`` and hold it low for at least 2 cycles. If ``rst_n`` is first sampled high at edge e_r,
the first input word accepted is the one sampled at edge e_r+3. The 37 scan chains each have
their own ``scan_in`` and ``scan_out`` bit, none longer than about 1,000 flops, and ``scan_en``
must be held at 0 in functional mode.

Channelizer protocol
--------------------

The input has no ready signal and the block never stalls it. The channelizer must therefore
keep to these rules:

* After a reset or a resynchronization word, send a MARKER word with the ``in_valid`` bit of
  each enabled subcarrier at the start of that subcarrier's block. Slots before a
  subcarrier's marker are discarded.
* In continuous traffic, keep every subcarrier within 125 - T words of the slowest, where T
  is the start threshold (61 words at the reset value). A subcarrier further ahead overflows
  and sets ``align_lost``, which only a resynchronization or reset clears.
* Send REQUEST words at least two cycles apart. A request that comes sooner is refused and
  answered by a STATUS word marked refused.
* Keep no more than 8 tile configuration writes waiting. A write beyond that is refused and
  answered by a STATUS word.

Every CONFIG, REQUEST and MARKER word takes an input cycle without samples. Input gaps are
allowed at any time and cause only output gaps. Carrier recovery must take response words
(``out_type`` HISTORY or STATUS) off the sample stream, and must accept cycles in which no
``out_valid`` bit is set.

Macro views
-----------

The buffer and history memories are abstracts with a typical-only Liberty view and no GDS.
The block's timing on paths to and from them and its IR drop with the assumed macro powers
(3 mW per 1R1W macro, 5 mW per single-port macro) are estimates. The chip must check them
again with the memories' final views.
