Chimango-PTR interface
======================

Chimango-PTR has one clock, ``clk``, and one synchronous reset, ``rst_n``, active low.
Every edge named here is a rising edge of ``clk``. An input is sampled at an edge, and an
output "at edge x" is the value that its register holds after edge x. The top,
``ptr_top``, takes one 512-bit word a cycle on the west and sends one on the east, and
exchanges freeze and lock with carrier recovery. Each of the eight tiles, ``ptr_tile``
(``u_tile_0`` to ``u_tile_7``, tile k for subcarrier k), is hardened on its own, so its
ports are specified here too.

Ports
-----

Top ports
~~~~~~~~~

======  =============  ===  =====  ==========================================================
Edge    Port           Dir  Width  Function
======  =============  ===  =====  ==========================================================
west    ``in_data``    in   512    input word, slot k in bits 64k+63 to 64k
west    ``in_valid``   in   8      bit k qualifies slot k of a SAMPLE or MARKER word
west    ``in_type``    in   2      input word type
east    ``out_data``   out  512    rotated samples or a response, slot k in bits 64k+63 to 64k
east    ``out_valid``  out  8      bit k: slot k holds a rotated sample
east    ``out_type``   out  2      output word type
east    ``cr_freeze``  in   8      adaptation freeze, bit k to tile k
east    ``cr_lock``    out  8      lock status, bit k from tile k
south   ``clk``        in   1      clock
south   ``rst_n``      in   1      synchronous reset, active low
south   ``scan_en``    in   1      scan shift enable, also the test enable of every clock gate
south   ``scan_in``    in   37     scan chain inputs
south   ``scan_out``   out  37     scan chain outputs
======  =============  ===  =====  ==========================================================

Every functional input is captured by a register at its own edge, and every functional
output comes straight from a register at its own edge. Scan bit 4k+j is chain j of tile k
(k = 0 to 7, j = 0 to 3), and bit 32+j is chain j of the top's own logic (j = 0 to 4). The chains are
stitched in layout, so the RTL ties ``scan_out`` to 0.

Tile ports
~~~~~~~~~~

======  =============  ===  =====  ==========================================================
Edge    Port           Dir  Width  Function
======  =============  ===  =====  ==========================================================
west    ``in_data``    in   64     one slot from the top's buffer
west    ``in_valid``   in   1      the slot holds a sample
east    ``out_data``   out  64     the rotated slot
east    ``out_valid``  out  1      the rotated slot is valid
north   ``cfg_we``     in   1      register write enable
north   ``cfg_addr``   in   4      register address
north   ``cfg_data``   in   13     register data (bits 12 to 0 of the configuration word)
north   ``freeze``     in   1      adaptation freeze
north   ``lock``       out  1      lock status
north   ``hist_data``  out  32     error and angles for history logging
south   ``clk``        in   1      clock
south   ``rst_n``      in   1      synchronous reset, active low
south   ``scan_en``    in   1      scan shift enable, also the test enable of every clock gate
south   ``scan_in``    in   4      scan chain inputs
south   ``scan_out``   out  4      scan chain outputs, tied to 0 in the RTL
======  =============  ===  =====  ==========================================================

Every tile input except ``clk``, ``scan_en`` and ``scan_in`` is captured at every edge by a
pin register that is not reset. Every output except ``scan_out`` comes straight from a
register. ``out_data`` is unspecified while ``out_valid`` is 0.

Samples
-------

A slot holds two symbols, lane 0 and lane 1, each with both polarizations as 8-bit two's
complement numbers. The rotated slot on the output has the same layout.

==========  ==========  =====
Lane 0      Lane 1      Field
==========  ==========  =====
7:0         39:32       X I
15:8        47:40       X Q
23:16       55:48       Y I
31:24       63:56       Y Q
==========  ==========  =====

Word types
----------

====  ==========  =====================================  ==========  ==============================
Code  Input       Meaning                                Output      Meaning
====  ==========  =====================================  ==========  ==============================
0     SAMPLE      one slot per subcarrier                SAMPLE      rotated slots
1     CONFIG      one register write                     HISTORY     one row of the history memory
2     REQUEST     a history row or a status word         STATUS      the block's status
3     MARKER      block start of the marked subcarriers  (reserved)  never sent
====  ==========  =====================================  ==========  ==============================

Every input code is defined, since MARKER has taken the code that was reserved. ``in_valid`` is
ignored in CONFIG and REQUEST words. A response word (HISTORY or STATUS) has ``out_valid``
at 0 and every ``out_data`` bit outside its fields at 0. In a SAMPLE word, a slot whose
``out_valid`` bit is 0 holds its value from the previous edge, which is the slot's last rotated
sample or its part of the last response word. A reset can change it only at its first edge (see
Reset).

Input words
-----------

A word sampled at edge e takes effect at edge e+1, from the state after edge e.

SAMPLE
  For every subcarrier k with ``in_valid[k]`` set that is enabled and aligned, slot k is
  written to buffer k if its level is 126 or less (see Buffers and the lockstep read).
  Otherwise the slot is dropped and ``overflow[k]`` and ``align_lost`` are set. Slots of
  disabled or not yet aligned subcarriers are discarded.

MARKER
  Every subcarrier k with ``in_valid[k]`` set that is enabled and not yet aligned becomes
  aligned. Its next valid slot is its word 0. ``in_data`` is ignored.

CONFIG
  One register write, in the format below. Target 8 writes a top register at edge e+1.
  Targets 0 to 7 enter the pending queue (see Pending configuration queue). Targets 9 to 15
  are ignored.

REQUEST
  Asks for one history row, or for a status word. Every REQUEST word gets exactly one
  response (see Responses).

.. list-table:: CONFIG word
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Use
   * - 31:0
     - data
     - register data
   * - 39:32
     - address
     - register address
   * - 43:40
     - target
     - 0 to 7 tile k, 8 top, 9 to 15 ignored
   * - 511:44
     - (none)
     - ignored

.. list-table:: REQUEST word
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Use
   * - 7:0
     - row
     - history row
   * - 8
     - memory
     - 0 for tiles 0 to 3, 1 for tiles 4 to 7
   * - 9
     - status
     - 1 asks for a STATUS word, and row and memory are then ignored
   * - 511:10
     - (none)
     - ignored

Registers
---------

Every register is written by CONFIG words and read by no word. The STATUS word shows the
alignment state. Unused data bits are ignored, and so are writes to addresses not listed.
The tile bus carries data bits 12 to 0 only, which are all that the tile registers use.

Top registers (target 8)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 48 20

   * - Address
     - Name
     - Bits
     - Function
     - Reset
   * - 0x0
     - CONTROL
     - 7:0
     - enable mask, one bit per subcarrier, used at the next resynchronization
     - 0xFF
   * -
     -
     - 8
     - resynchronize when written as 1 (not stored)
     - 0
   * - 0x1
     - THRESHOLD
     - 6:0
     - start threshold T in words, at most 125 (Chimango-PTR specification, section Skew
       limit)
     - 64
   * - 0x2
     - HISTORY
     - 7:0
     - decimation D (0 and 1 act as 2)
     - 16
   * -
     -
     - 8
     - logging enable
     - 1

A CONTROL write with bit 8 at 1 resynchronizes at edge e+1 with its own mask as the new
enables (see Buffers and the lockstep read). A CONTROL write with bit 8 at 0 only stores
the mask. A HISTORY write clears the decimation counter and the log pointer at edge e+1.

Tile registers
~~~~~~~~~~~~~~

A tile register write is captured by the cfg pin registers at edge t and changes the
register at edge t+1.

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 50 20

   * - Address
     - Name
     - Bits
     - Function
     - Reset
   * - 0x0
     - STEP
     - 4:0
     - rotation step shift k_t
     - 10
   * -
     -
     - 12:8
     - phase step shift k_p
     - 10
   * - 0x1
     - LOCK
     - 7:0
     - lock threshold
     - 32
   * - 0x2
     - THETA
     - 11:0
     - forces the rotation angle code (signed), not stored
     - (angle 0)
   * - 0x3
     - PHI
     - 11:0
     - forces the phase angle code, not stored
     - (angle 0)
   * - 0x4
     - CONTROL
     - 0
     - adaptation enable
     - 1

A THETA write sets the rotation angle to the code v[11:0], read as signed and clamped to
-1024 to +1024, with its fraction cleared, and clears the negation bit. A PHI write sets
the phase angle to the code v[11:0] with its fraction cleared and leaves the negation bit
alone. Either write replaces the whole angle update of its edge. The other angle keeps its
value, and the negation bit changes only as the THETA write says. The angle formats are in
the Chimango-PTR specification, section Angle update.

Buffers and the lockstep read
-----------------------------

Each subcarrier k has an enable ``en[k]``, an alignment bit ``aligned[k]``, an 8-bit write
pointer ``wr_ptr[k]`` (the buffer address is its low 7 bits) and a sticky ``overflow[k]``.
The buffers share an 8-bit read pointer ``rd_ptr``, a ``started`` bit and a sticky
``align_lost``. The level of buffer k is ``(wr_ptr[k] - rd_ptr) mod 256`` and never
exceeds 127.

A resynchronization at edge e+1 (CONTROL write with bit 8 at 1, word at edge e) sets
``en`` to the written mask, and clears ``aligned``, every ``wr_ptr``, ``rd_ptr``,
``started``, every ``overflow`` and ``align_lost``. It sets the tag of every pending tile
write to 0. It does not touch the tiles. Reset does the same with every subcarrier enabled.

The read at edge x uses the state after edge x-1:

* ``all_ready``: at least one subcarrier is enabled, and every enabled subcarrier is
  aligned with a level of at least T.
* ``started`` is set at edge x when ``all_ready`` holds, and stays set.
* ``any_empty``: some enabled buffer has level 0.
* A read happens at edge x when ``started`` is set and neither ``any_empty``, a response
  pause nor a tag pause holds at x.

A read reads every enabled buffer at address ``rd_ptr`` and increments ``rd_ptr``. The slots
reach the tiles' ``in_data`` pins at edge x+3, with ``in_valid`` set for enabled tiles and
clear for the others, and leave on ``out_data`` at edge x+9. ``out_valid[k]`` at edge x+9 is
set exactly when a read happened at edge x with ``en[k]`` set. An empty buffer pauses the
read and is no error. Only an overflow loses alignment.

Pending configuration queue
---------------------------

A CONFIG word for tile k sampled at edge e enters the queue at edge e+1 with the tag
``wr_ptr[k]`` after edge e, so that it reaches the tile no later than the first sample of
subcarrier k that entered after the word. If the queue holds 8 entries after edge e, the word
is refused and answered by a STATUS word with refused set. A tile write to an address above
0xF is ignored at the top, whatever the queue holds, with no entry and no response, because
the tile bus has four address bits. A write to addresses 0x5 to 0xF takes an entry, is issued
like any other and changes no register.

At edge x, an entry is eligible when its tile is disabled or its tag equals ``rd_ptr``,
both after edge x-1. The oldest eligible entry is issued at edge x and removed. If more than
one entry was eligible, the read pauses at edge x (a tag pause). An entry issued at edge x
reaches the tile's cfg pins at edge x+3, together with the slot read at edge x, if any. If no
slot is read at edge x, for example because buffer k is empty, the entry reaches the tile
ahead of the first sample that entered after its word.

Responses
---------

The response to an input word sampled at edge e leaves at edge e+12. The read pauses at edge
e+3 (a response pause), so the output slot at e+12 is free. A response is due for every
REQUEST word, accepted or refused, and for every refused CONFIG word. A REQUEST word is
refused when the last accepted REQUEST word was sampled at edge e-1. An accepted REQUEST with
bit 9 at 0 is answered by a HISTORY word, and every other response is a STATUS word.

HISTORY word (``out_type`` 1): the row is read at edge e+10, so it holds every log write made
at edges up to e+9.

=========  ======================================================================
Bits       Field
=========  ======================================================================
127:0      the row, with tile 4m+j's history word in bits 32j+31 to 32j (m = memory)
135:128    row
136        memory
=========  ======================================================================

STATUS word (``out_type`` 2), from the state after edge e+10:

=========  ======================================================================
Bits       Field
=========  ======================================================================
7:0        ``overflow[7:0]``
8          ``align_lost``
9          ``started``
10         refused: this word answers a refused word
11         the refused word was CONFIG (1) or REQUEST (0), and 0 when not refused
23:16      ``aligned[7:0]``
31:24      ``en[7:0]``
39:32      lock, as ``cr_lock`` shows it after edge e+10
43:40      pending queue entries, 0 to 8
=========  ======================================================================

History logging
---------------

While logging is enabled, the decimation counter counts every edge. At edge s, when the
counter was D-1, a strobe happens and the counter returns to 0, with D at least 2. At a
strobe, each history unit captures its four tiles' history words, which show each tile's
angles and error as they stood after edge s-3, and writes them to row ``log_ptr`` at edge s+1.
If a response read uses that memory at edge s+1, the write is held and made at edge s+2
instead. ``log_ptr`` increments at the strobe and wraps at 256. While logging is disabled
there is no strobe and the counter holds. Reset clears the counter and ``log_ptr``, so the
first strobe after a reset or a HISTORY write comes D edges after the clear.

A tile's history word is:

=========  ======================================================================
Bits       Field
=========  ======================================================================
11:0       rotation angle code
23:12      phase angle code
31:24      error magnitude
=========  ======================================================================

On the tile's ``hist_data`` port at edge x it shows the values after edge x-1. Reset clears
neither the buffers nor the history memories, and a row not written since power-up reads
back unspecified data.

Freeze and lock
---------------

``cr_freeze[k]`` sampled high at edge e reaches tile k's ``freeze`` pin register at edge e+2,
and the tile's angle updates stop from edge e+4 on. The Stokes, error, lock and history
registers keep running during a freeze. ``cr_lock[k]`` at edge x is tile k's ``lock`` port
after edge x-2. The tile's ``lock`` at edge x is its lock state after edge x-1. From release
1.3 the lock state is set when the error magnitude is at most the lock threshold T, and once
set it is held while the error magnitude is at most T + 16, capped at 255 (Chimango-PTR
specification, section Error and lock).

Reset
-----

``rst_n`` is sampled at the south edge and reaches every reset register of the top and the
tiles through four registers, so a register is in reset at edge x when ``rst_n`` was low at
the port at edge x-4. The minimum reset is ``rst_n`` low at 2 consecutive edges, because the
tile's pin registers are not reset. With a single edge, a valid bit or write enable already in
a pin register would reach the tile's logic one edge after its reset ended.

Let e_r be the first edge with ``rst_n`` high after a reset. Input words and ``cr_freeze``
sampled at edges up to e_r+2 are ignored, and the first word accepted is the one at edge
e_r+3. From the fourth edge after ``rst_n`` is first sampled low, ``out_valid`` and
``out_type`` are 0 until data arrives, and ``cr_lock[k]`` is 0 until tile k's lock state is
set (see Freeze and lock). At that fourth edge a slot of ``out_data`` can still take the
rotated sample or response word that was due there, and from the next edge on it holds. A
word sampled at edge e gets its response only if ``rst_n`` is high at every edge from e-3 to e+8, and a reset empties the
pending queue. No log write is made to a history memory at an edge where its history unit
is in reset, and a write held for a read is dropped. The row then keeps its earlier content.
There is a single clock domain, so a reset always covers the whole block.

At the tile, a register is in reset at edge x when the tile's ``rst_n`` pin was low at edge
x-2, and the minimum is again 2 edges. At an edge at which the tile is in reset, ``lock`` and
``hist_data`` are 0. If r is the first edge with the pin high, the first transfer that the tile
accepts on ``cfg_*`` or ``freeze`` is captured at edge r+1, and the first sample on ``in_*``
must be captured at edge r+3 or later. The trig stages are not reset, and a sample captured at
edge t is rotated, and its update formed, with the angles after edge t-3, which for an earlier
sample can be those from before the reset, unknown after power-up.

A reset sets every register of both levels to the value in the register maps above. The
angles and the negation bit go to 0, the error filter to its full value (error magnitude
255), and lock to 0.

Timing
------

All cycle relations seen at the ports:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Event
     - At
     - Result
   * - input word sampled
     - edge e
     - takes effect at e+1 (top registers, buffer write, marker, queue entry)
   * - lockstep read
     - edge x
     - slots at the tiles' in pins at x+3, on ``out_data`` at x+9
   * - queue entry issued
     - edge x
     - at the tile's cfg pins at x+3, register changed at x+4
   * - response to a word
     - sampled at e
     - read pause at e+3, row read and status taken at e+10, response at e+12
   * - ``cr_freeze`` high
     - sampled at e
     - tile ``freeze`` pin at e+2, first held update at e+4
   * - ``cr_lock`` at edge x
     - edge x
     - tile ``lock`` port after x-2
   * - history strobe
     - edge s
     - tile state after s-3, row written at s+1, or s+2 behind a read
   * - ``rst_n`` low at the port
     - edge x-4
     - registers in reset at edge x, first accepted word at e_r+3
   * - tile in pin capture
     - edge t
     - tile out pin at t+4
   * - tile cfg pin capture
     - edge t
     - register changed at t+1
   * - tile angle state written
     - edge a
     - rotates the samples captured in the in pin from a+3 on, first seen by the update at a+12
   * - tile ``freeze`` pin high
     - edge t
     - first held update at t+2
   * - tile ``rst_n`` pin low
     - edge x-2
     - tile registers in reset at edge x

A tile write issued together with the read of word n reaches the tile's cfg pins at edge t,
when word n reaches its in pins. A new STEP or CONTROL value is first used by the gradient
stage at edge t+2, for the sample captured at edge t-6, so with reads in every cycle it acts
on the updates of the six samples ahead of word n too. A new LOCK threshold is used from edge
t+2. A THETA or PHI write rotates the samples captured from edge t+4 on.

The top's shortest latency from an input word to the output is 11 cycles (sampled at e,
written at e+1, read at e+2, out at e+11). With reads in every cycle, a word that finds L
words (at least 1) ahead of it in its buffer leaves at edge e+10+L.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - History read and log write on one memory at one edge
     - The read goes first with its fixed latency and does not see the write. The write is
       held and made at the next edge, which no read can use.
   * - REQUEST words less than two cycles apart
     - The later one is refused and answered by a STATUS word with refused set and bit 11
       at 0. A word two cycles after the last accepted one is accepted.
   * - Tile write while the tile adapts
     - The write reaches the tile no later than the first sample that entered after the
       word, and the tile's cycle rules apply from there (see Timing). If buffer k is empty
       when the tag comes due, or the read pauses at the edge at which the write is issued,
       the write reaches the tile ahead of that sample.
   * - Several pending writes with one tag
     - Issued oldest first, one an edge. The read pauses while more than one is eligible,
       so all of them reach the tile no later than the tagged sample. The last write to an
       address wins.
   * - Queue full (8 entries after edge e)
     - The CONFIG word is refused, takes no entry, and is answered by a STATUS word with
       refused and bit 11 set.
   * - Buffer overflow
     - The slot is dropped, ``overflow[k]`` and ``align_lost`` are set and stay set until
       a resynchronization or reset. Reads go on, with subcarrier k one word out of step.
   * - Buffer empty after the start
     - The read pauses for every subcarrier until no enabled buffer is empty. No error.
   * - Response while the output is busy
     - Cannot happen. The read pause at e+3 frees the slot at e+12.
   * - Reserved word types
     - Every input code is defined. Output code 3 is never sent.
   * - Unmapped address or target
     - Ignored. A tile write to addresses 0x5 to 0xF still takes a queue entry. Tile
       addresses above 0xF and targets 9 to 15 take none and get no response, whatever the
       queue holds.
   * - THETA or PHI write at the edge of an angle update
     - The write wins and the whole update of that edge is dropped.
   * - MARKER for an aligned or disabled subcarrier
     - Ignored.
   * - ``in_valid`` in a CONFIG or REQUEST word
     - Ignored.
   * - Resynchronization with pending writes
     - Their tags become 0, so they are issued from edge e+2, oldest first, and reach
       their tiles no later than the first sample after the resynchronization.
   * - HISTORY write at the edge of a strobe
     - A strobe due at edge e+1 still happens with the old settings and logs to the old
       row. The counter and ``log_ptr`` are 0 after edge e+1 all the same.
   * - CONTROL write without resynchronization
     - The mask is stored and the enables stay until the next resynchronization.
   * - Write for a disabled tile
     - Eligible at once and issued in arrival order among the eligible entries.
   * - Response pause, tag pause and empty buffer at one edge
     - The read pauses for that edge. The queue still issues its oldest eligible entry.
   * - Transfer during reset
     - No port accepts a transfer while the logic behind it is in reset (see Reset).
