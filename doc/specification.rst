Chimango-PTR specification
==========================

Chimango-PTR is the polarization-rotation tracker of one 200G-class coherent DSP block. It
takes eight digital subcarriers after chromatic-dispersion compensation, rotates the
dual-polarization samples of each back onto the X and Y axes, and hands them to carrier
recovery. Each subcarrier has a tracker tile with its own closed angle loop. The top buffers
the input, aligns the subcarriers, decodes in-band configuration, logs angle history and
merges the output. The block runs on one clock at 1.0625 GHz (941 ps) in ASAP7 and carries
16 symbols a cycle, 2.125 GBd per subcarrier, without stalls. The chip holds two blocks.

The ports, word formats, registers and every cycle relation seen at the ports are specified
in the Chimango-PTR interface.

Levels and names
----------------

=====================================  ==============================================================
Item                                   Name
=====================================  ==============================================================
top level, module and sign-off name    ``ptr_top``
tile level, hardened 8 times           ``ptr_tile``, instances ``u_tile_0`` to ``u_tile_7``
clock, both levels                     ``clk``
reset, both levels                     ``rst_n``, active low, synchronous
modes                                  ``func`` (``clk`` at 941 ps), ``shift`` (``clk`` at 5 ns, ``scan_en`` at 1)
sizing parameter                       ``GRAD_LANES`` of ``ptr_tile``, 1 or 2, default 2, which the top's tiles use
=====================================  ==============================================================

Tile k serves subcarrier k.

Tile
----

Data path
~~~~~~~~~

A tile takes one 64-bit slot a cycle, two symbols (lanes 0 and 1) of X and Y in 8-bit I and
Q. Each lane has a butterfly that applies the unitary matrix

.. math::

   U(\theta, \varphi) = \left( \begin{matrix} \cos\theta & -\sin\theta\, e^{-j\varphi} \\
                                        \sin\theta\, e^{j\varphi} & \cos\theta \end{matrix} \right)

to (X, Y), with the coefficients a = cos θ, b_r = sin θ cos φ and b_i = sin θ sin φ. The
rotation angle θ is signed over -π/2 to π/2, resets to 0 and is held at both ends by a
reflection. The phase angle φ covers a full turn and wraps. The trig unit regenerates the
coefficients every cycle from the angle registers.

The Stokes unit forms S1, S2 and S3 of the rotated output of one lane, or of each lane when
``GRAD_LANES`` is 2. The gradient unit weighs S2 and S3 with the trig values that rotated the
same sample, multiplies by S1 and sums over the gradient lanes. The angle update adds the
gradient, shifted right by a configured power of two, in every cycle in which the subcarrier
has a sample, adaptation is enabled and freeze is low. The trig values travel from the trig
unit to the gradient unit on a delay line clocked with the samples.

The sample path runs from the tile's ``in_data`` pin register to its ``out_data`` register in
4 cycles. The trig stages run every cycle. The sample, Stokes, gradient and delay-line
registers are clock gated on valid, and the valid bits move every cycle.

Angle loop
~~~~~~~~~~

The loop must close within 13 cycles from an angle update to the first update that sees it.
It has 12 stages, one product level a stage at most, and keeps one cycle in reserve. The
table gives the edge at which each stage captures, for a sample captured in the ``in_data``
pin register at edge t and, for the trig stages, for the angle state after edge y.

======  =======  ==============================================================================
Stage   Edge     Work
======  =======  ==============================================================================
1       (y+1)    quadrant fold and table reads for θ and φ, from the angle state after edge y
2       (y+2)    interpolation, rounding and sign of cos θ, sin θ, cos φ, sin φ
3       (y+3)    coefficient products b_r, b_i
4       (y+4)    a copy of (a, b_r, b_i) beside each lane's multipliers, c·b_r and c·b_i
pin     t        ``in_data``, ``in_valid`` pin registers
sample  t+1      sample register beside the butterflies
5       t+2      butterfly products, with the stage-4 coefficients after edge t+1
6       t+3      butterfly sums, rounded
out     t+4      ``out_data``, ``out_valid`` registers
7       t+4      Stokes products
8       t+5      Stokes sums S1, S2, S3
9       t+6      trig-weighted sums, S1 rounding, error filter
10      t+7      products with S1
11      t+8      gradient sum over lanes, rounding and step shift
12      t+9      angle update with reflection and wrap
======  =======  ==============================================================================

The stage-4 coefficients after edge t+1 come from the angle state after edge t-3. An angle
state written at edge a therefore rotates the samples captured from edge a+3 on, and the
first update that sees it is at edge a+12. The loop latency is 12 cycles against the bound of
13, and the testbench measures it (``+test=loop``).

Number formats and rounding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every rounding is rnd_sat(x, s, w): x divided by 2^s, rounded to nearest with ties away from
zero, then saturated to w-bit two's complement. With s = 0 it only saturates. The hardware
forms it as (x + 2^(s-1) - [x < 0]) >>> s, which equals the model's rounding of the
magnitude. All arithmetic is bit-exact to the reference model.

=====================================  =========================================================
Quantity                               Format
=====================================  =========================================================
sample I, Q                            8-bit signed
angle code                             12 bits, one code is 2π/4096
``theta_acc``                          20-bit signed, 2^-8 code, -262144 to +262144 (±π/2)
``phi_acc``                            20-bit unsigned, 2^-8 code, wraps modulo 2^20
a, sin θ, b_r, b_i, cos φ, sin φ       10-bit signed, 2^9 is 1.0
c·b_r, c·b_i                           10-bit signed, 2^9 is 1.0
rotated sample                         8-bit signed
S1                                     17-bit signed
S2, S3                                 18-bit signed
T_θ, T_φ, S1r                          12-bit signed
P_θ, P_φ                               24-bit signed
step                                   20-bit signed, 2^-8 code
error filter ``err_acc``               12-bit unsigned, error magnitude in bits 11:4
=====================================  =========================================================

The θ code is rnd_sat(``theta_acc``, 8, 12), -1024 to 1024. The φ code is ``phi_acc`` / 2^8
rounded to nearest with ties up, modulo 4096 because φ wraps: (``phi_acc`` + 128)[19:8], so
that 4095.5 codes and more round to code 0. Both codes feed the trig unit and the history
register.

The frozen RTL, model and testbench cases (section Patched design) drop the fraction in five
places instead: the θ code ``theta_acc >>> 8``, the φ code ``phi_acc[19:8]``, the error sample
min(255, abs(S1) >> 7), the error filter's decay ``err_acc >> 4`` and the error magnitude
``err_acc[11:4]``. The closed and leakage-ECO layouts are built from them. The patched design
rounds in all five, as this section and section Error and lock give.

Trig unit
~~~~~~~~~

The table holds V[i] = round(4096 sin(iπ/128)) and D[i] = V[i+1] - V[i] for i = 0 to 63,
with V[64] = 4096, as a 12-bit value and a 7-bit slope. ``model/gen_tables.py`` generates it
as the constant module ``ptr_trig_table``. For u = 0 to 1024, with i = min(u >> 4, 63) and
f = u - 16i,

   S(u) = rnd_sat(16·V[i] + D[i]·f, 7, 10),

which is never negative and saturates at 511 for u from 996 to 1024, that is, for cos θ within
28 codes of θ = 0. An angle code A (θ taken modulo 4096) splits
into the quadrant q = A[11:10] and r = A[9:0]:

===  ============  ============
q    sin           cos
===  ============  ============
0    +S(r)         +S(1024-r)
1    +S(1024-r)    -S(r)
2    -S(r)         -S(1024-r)
3    -S(1024-r)    +S(r)
===  ============  ============

Stage 1 folds the quadrant and reads V, D and f for both angles. Stage 2 gives a = cos θ, s =
sin θ, cos φ and sin φ. Stage 3 forms b_r = rnd_sat(s·cos φ, 9, 10) and b_i = rnd_sat(s·sin φ,
9, 10). Stage 4 forms c·b_r = rnd_sat(a·b_r, 9, 10) and c·b_i = rnd_sat(a·b_i, 9, 10) for the φ
gradient. Since cos θ sin θ is at most 1/2, c·b_r and c·b_i lie within ±255 and their
saturation never acts. It cannot act even from an arbitrary state of the trig registers, which
are not reset: b_r and b_i stay within ±511 and a within -512 to 511, so a·b / 512 is at most
511 in magnitude from the fourth edge after any start. A formal check proves this on the RTL
(Top-level testbench, section Formal checks). Stage 4 also places a copy of (a, b_r, b_i)
beside each lane's multipliers, negated as (-a, -b_r, -b_i) when the negation bit (``neg``) is
set. The negation bit travels down stages 1 to 4 with the angles that it was read with, and
from there with the sample as its tag. The delay line from stage 4 to stage 9 carries cos φ,
sin φ, c·b_r, c·b_i and the tag, all without the negation.

Butterfly
~~~~~~~~~

With rs(v) = rnd_sat(v, 9, 8), each lane computes

=====  ==============================================
X'I    rs(a·XI - b_r·YI - b_i·YQ)
X'Q    rs(a·XQ - b_r·YQ + b_i·YI)
Y'I    rs(b_r·XI - b_i·XQ + a·YI)
Y'Q    rs(b_r·XQ + b_i·XI + a·YQ)
=====  ==============================================

which is U applied to (X, Y), negated when the negation bit is set. Stage 5 registers the 12
products of 10 by 8 bits and stage 6 the four rounded sums.

Stokes
~~~~~~

From the rotated lane (x_i, x_q, y_i, y_q), stage 7 registers the eight products and stage 8
the sums:

=====  ==============================================
S1     x_i² + x_q² - y_i² - y_q²
S2     2(x_i·y_i + x_q·y_q)
S3     2(x_i·y_q - x_q·y_i)
=====  ==============================================

Gradient lane l takes lane l of the slot. With ``GRAD_LANES`` = 1 only lane 0 is used.

Gradient
~~~~~~~~

Per gradient lane, stage 9 forms T_θ = rnd_sat(S2·cos φ + S3·sin φ, 14, 12),
T_φ = rnd_sat(S3·c·b_r - S2·c·b_i, 14, 12) and S1r = rnd_sat(S1, 5, 12). Stage 10 forms
P_θ = S1r·T_θ and P_φ = S1r·T_φ. Stage 11 sums them over the gradient lanes into G_θ and
G_φ and forms step_θ = rnd_sat(G_θ, k_t, 20) and step_φ = rnd_sat(G_φ, k_p, 20). The sample's
tag goes along. The stage-11 valid bit is the stage-10 valid bit with freeze low and
adaptation enabled, and the stage-11 data registers capture only when it is set.

The loop adds the gradient, which descends E[S1²]. From dX'/dθ = -e^(-jφ)Y' and
dY'/dθ = e^(jφ)X', and with conj(X')·Y' = (S2 + jS3)/2,

   ∂S1/∂θ = -2(S2 cos φ + S3 sin φ),   ∂S1/∂φ = -2 sin θ cos θ (S3 cos φ - S2 sin φ),

so G_θ and G_φ are positive multiples of -∂(S1²)/∂θ and -∂(S1²)/∂φ. With independent signals
of equal power on X and Y, a correct rotation leaves the output near S1 = 0 and E[S1²] at its
minimum. U is unitary, so S0 is invariant, and every sample has S1² + S2² + S3² = S0². Hence
E[S2² + S3²] = E[S0²] - E[S1²]. An update that subtracted the gradient would ascend E[S1²],
towards an equal mix of the two signals.

The reset angles are a stationary point of the loop for a noise-free circular constellation
through a channel whose phase is ±π/2 from φ, and the loop can stay at them. The φ gradient is
0 at θ = 0, since it carries sin θ cos θ, and the θ gradient averages 0 (for QPSK, S1·S2 is 0
in every sample). Noise of a few LSB moves the loop off them, and so does a THETA write of 8
codes for QPSK at an amplitude of 30 or more.

Angle update
~~~~~~~~~~~~

At edge x, when the stage-11 valid bit after edge x-1 is set and no THETA or PHI write
arrives at x, the update takes s_θ = step_θ if the tag equals the negation bit and -step_θ
otherwise, and u = ``theta_acc`` + s_θ. If u lies within ±262144, ``theta_acc`` becomes u and
``phi_acc`` becomes ``phi_acc`` + step_φ modulo 2^20. Otherwise ``theta_acc`` keeps its value,
``phi_acc`` becomes ``phi_acc`` + step_φ + 2^19 modulo 2^20, and the negation bit toggles.

This is a reflection at θ = ±π/2. Since U(θ, φ) = -U(±π - θ, φ + π) and the overall sign
changes no Stokes parameter, a step that would carry θ past the end is taken by turning φ by π
and negating the coefficients, while θ stays at the end. The reflection reverses the
direction of θ, so the θ steps of samples that were rotated before it, whose tag still holds
the old negation bit, are negated. A plain clamp would let the loop stick at the end and relock
with X and Y swapped. Reset sets both angles and the negation bit to 0. A THETA or PHI write
replaces the update of its edge, as the Chimango-PTR interface, section Registers, states.

Freeze
~~~~~~

Freeze stops only the stage-11 data registers and the angle update. The Stokes, error, lock
and history registers keep running, so the error and lock follow the channel while the angles
hold, and every gradient after a release pairs Stokes values with the trig values that rotated
them. The top registers ``cr_freeze`` at the east edge and again in the band, so freeze
sampled high at edge e reaches the tile's pin register at edge e+2 and the first held update
is at edge e+4. The freeze latency is 4 cycles from the ``cr_freeze`` sample.

Error and lock
~~~~~~~~~~~~~~

The error is taken from S1 of lane 0, also during a freeze. At stage 9, for a valid lane-0
sample, the error sample is e = min(255, (abs(S1) + 64) >> 7), abs(S1) / 2^7 rounded to
nearest with ties up and saturated to 8 bits, and ``err_acc`` becomes ``err_acc`` - d + e with
the decay d = (``err_acc`` + 8) >> 4, ``err_acc`` / 16 rounded the same way. The error
magnitude is d. Reset sets ``err_acc`` to 4080 (error magnitude 255). ``err_acc`` stays within
0 to 4087, so d is at most 255 and needs no saturation, and for a constant e it settles where
d = e, within 16e - 8 to 16e + 7. The history register shows {error magnitude, φ code, θ code}
at every edge.

At every edge, while the lock state is 0, it becomes 1 when the error magnitude is at most the
lock threshold T. While it is 1, it stays 1 when the error magnitude is at most T + 16, and
becomes 0 otherwise. Where T + 16 exceeds 255, the bound is 255. The error magnitude is never
above 255, so for T of 239 or more the lock state, once set, stays set until reset. Reset
clears it, and the ``lock`` port shows it one edge later. The leaky average sits near T while
a channel settles, and without the hysteresis the lock toggles on single samples, which
carrier recovery would read as losses of lock.

The frozen RTL, model and testbench cases set the lock state to 1 exactly when the error
magnitude is at most T, with no hysteresis, and truncate as section Number formats and
rounding lists. The patches of section Patched design carry the hysteresis and the rounding.

Top
---

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - ``ptr_feeder``
     - input registers at the west edge, word decode, buffer writes, markers
   * - ``ptr_deskew_fifo`` (8)
     - one buffer of 128 words per subcarrier on a 128 x 64 1R1W SRAM, with its write pointer
       and overflow flag
   * - ``ptr_cfg_decoder``
     - top registers, pending configuration queue, issue to each tile's ``cfg_*`` bus
   * - ``ptr_history`` (2)
     - decimated logging of tiles 0 to 3 and 4 to 7 into a 256 x 128 single-port SRAM, and
       history reads
   * - ``ptr_output_merge``
     - rotated slots and response words onto the output, output registers at the east edge
   * - ``ptr_freeze_lock``
     - ``cr_freeze`` capture and ``cr_lock`` output registers at the east edge, band stages
   * - ``ptr_reset_pipe``
     - ``rst_n`` capture at the south edge and the registered reset tree

A word is captured at the west edge, and its slots are written to the buffers at the next
edge. The lockstep read reads every enabled buffer at one address. Its data are registered
beside the macros at x+1 and in the band beside each tile at x+2, and reach the tile's pins at
x+3. Each tile's output is registered in the band at x+8 and at the east edge at x+9. The
queue's issue path to the tiles' ``cfg_*`` pins has the same three stages, so a write issued
with a read reaches the tile with that read's slot.

Buffers and alignment
~~~~~~~~~~~~~~~~~~~~~

The buffers absorb the channelizer's block framing and the skew between subcarriers.
Alignment is by count from a resynchronization point, which is the end of a reset or a
resynchronization command. Each enabled subcarrier becomes aligned at its own MARKER, and its
next valid slot is its word 0. The lockstep read starts when every enabled buffer holds the
start threshold T and then reads every enabled subcarrier at one address, so word n of every
subcarrier leaves in the same output word. A buffer holds at most 127 words, because the macro
leaves a write and a read of one address at one edge undefined.

An empty buffer pauses the read for all subcarriers, which is no error, so an input gap that
every subcarrier sees costs only an output gap. A full buffer drops the word and sets its
``overflow`` bit and ``align_lost``, which only a resynchronization or reset clears. Enables
change only at a resynchronization. The exact rules are in the Chimango-PTR interface,
section Buffers and the lockstep read.

Skew limit
~~~~~~~~~~

Consider continuous traffic, a SAMPLE word with every enabled slot valid at every input edge
apart from in-band words, and let the leading subcarrier have D more words written than the
slowest at every edge. Let the slowest buffer reach T words after edge n.

* ``all_ready`` is seen at edge n+1 and the first read is at edge n+2, by which time the slowest
  buffer has received two more words. From then on every edge brings one write and one read,
  so the slowest buffer stays at T+1 words.
* The read removes the same words from every buffer, so the leading buffer holds T+1+D.
* A write is made only when the level before its edge is at most 126, and in steady flow the
  level before and after each edge is the same. No word is lost while T+1+D ≤ 126.

The skew limit is therefore D ≤ 125 - T words, which is 61 words (61 cycles of continuous
traffic, 57 ns at 941 ps and 54 ns at 889 ps) at the reset threshold of 64. At D = 126 - T, the leading buffer reaches 127
words at the edge before the first read, and its word 127 is dropped at the first read. Its
``overflow`` bit and ``align_lost`` are set, its level stays at 126, and from that word on it
is read one word ahead of the others. A threshold of 126 or 127 overflows at the start even
without skew, so T must be at most 125.

In-band words never raise the slowest level above T+1. A REQUEST or refused CONFIG word
leaves one input cycle without samples, and its response pauses the read once. An accepted
CONFIG word lowers every level by one. A tag pause only follows entries whose words have
already lowered the levels. In general a slot is dropped exactly when its buffer's lead in
words over the emptiest enabled buffer, plus that buffer's level, exceeds 126 at the write. A
gap that only the slowest subcarrier sees adds to its lag. In steady flow the slowest
subcarrier's words leave T+11 cycles after they are sampled, 75 cycles at the reset threshold.

Pending configuration
~~~~~~~~~~~~~~~~~~~~~

A configuration write to a tile must reach it no later than the first sample of its subcarrier
that entered after the write, whatever the buffer levels. The decoder therefore tags the write
with that buffer's write pointer, holds it in a queue of 8 entries in arrival order, and issues
it when the read pointer reaches the tag. If no read happens at the edge at which the write is
issued, as when the buffer is empty as the tag comes due, the write reaches the tile ahead of
that sample. The read pauses while more than one entry is eligible, so a burst of writes with
one tag reaches the tile no later than the tagged sample. A write that finds the queue full is
refused and answered by a status word. A resynchronization sets every tag to 0, so pending
writes reach their tiles no later than the first sample of the new streams.

Responses and history
~~~~~~~~~~~~~~~~~~~~~

Each REQUEST word gets one response with a fixed latency of 12 cycles. The read pauses once
for it, and since the request word left one input cycle without samples, the buffer levels are
unchanged over the pair. REQUEST words must be at least two cycles apart, and one that comes
sooner is answered by a status word marked refused.

Each history unit logs its four tiles' 32-bit history words into one 128-bit row at every
decimation strobe, with D at least 2, and 256 rows cover 256·D cycles (4,096 cycles, 3.9 us at
941 ps and 3.6 us at 889 ps, at the reset value of 16). On the single-port memory a read has priority so that its latency is
fixed, and a log write that meets it waits one cycle in a holding register. Requests two cycles
apart and D of at least 2 ensure that the held write always completes at the next edge.

Clocking and reset
------------------

There is one clock, ``clk``, at 941 ps at SS (0.63 V, 100 C) with OCV, and hold is also met at
FF. Scan shift runs at 200 MHz (5 ns) on the same tree. Both clock pins of each 1R1W macro are
on ``clk``, so there is no clock crossing, and every flip-flop captures on the rising edge. The
clock enters at the middle of the south edge, runs north through the middle column channel to
a trunk along the middle channel, and feeds the tiles' clock pins and the bands from there.
Setup uncertainty is 30 ps and hold uncertainty 8 ps.

The tiles' clock pins are balanced against the registers by the insertion delay in the
tile's timing views, so the tiles' registers are clocked level with the top's. Each memory
hangs on a buffer of its own fed two levels above its nearest leaf, so that it is clocked
about one buffer delay before the registers that feed it and its inputs get most of their
50 ps of hold. In the layouts of release 1.3 it is not: at FF the first deskew memory's write
clock arrives 26.9 ps after its write data register, and the south history memory's clock
31.0 ps after its gated registers, because the memory's buffer drives 50 fF, and hold
buffers make up the difference. The eight freeze registers hang, one group for each leaf, on a buffer of their own fed
one level above their leaf. Their inputs have the least hold and the least setup of any
port, and the earlier clock gives them the hold. Every port register stays within 47 ps (5%
of the period) of the mean clock arrival at every corner.

The port budgets count from the mean clock arrival of the top's own registers. A delay
against that reference gets no common-path credit, so the 5% derates act on the whole
latency, about 21 ps at FF. With the capture register clocked up to 40 ps after the
reference, 7 ps of library hold and 8 ps of uncertainty, an input bit needs about 50 ps of
path at FF, of which its port buffer and wire give about half. The rest is hold delay
cells, added after the clock tree and by a routed repair after detailed routing. No hold
repair runs at global route, whose estimate of the tree reads 20 to 30% slow.

There is one reset domain, so a reset always covers the whole block. ``rst_n`` is captured at
the south edge and distributed by a registered tree of four stages (capture, trunk, branch and
local at the top, and capture, trunk, tile pin and tile local for the tiles). The trunk stage
has a copy beside each tile's south edge, which keeps the tile's ``rst_n`` path within the
tile's budget. The minimum reset is 2 edges, because the tiles' pin registers are not reset and
one edge would let a valid bit held in them through. Words sampled up to e_r+2 are ignored,
where e_r is the first edge with ``rst_n`` high, and the first accepted word is at e_r+3.

A reset sets every control register to its reset value: the alignment state as in a
resynchronization with every subcarrier enabled, the top and tile registers, an empty queue,
the history counter and pointer, angles and negation bit at 0, the error filter full and lock
at 0. It does not clear the buffer or history memories. The Chimango-PTR interface, section
Reset, gives the exact timing.

Scan and clock gating
---------------------

Every flip-flop is a scan flop. The block has 37 chains, each on its own ``scan_in`` and
``scan_out`` pair at the top: four in each tile (about 460 flops each at ``GRAD_LANES`` = 2)
and five for the top's own logic (about 900 flops each). No chain is longer than about 1,000
flops, which is 5 us of shift at 200 MHz. ``clk``, ``scan_en`` and the chain ends are exempt
from the tile's pin-register rule. ``scan_en`` reaches every SE pin and every clock gate's test
enable through a buffer tree. The flow's functional constraints leave ``scan_en`` free, so that
shift paths get hold repair, and sign-off holds it constant by case analysis in both modes (at
1 in shift and 0 in func). The tree is therefore timed only by the flow and by the hand-off's
flat timing in the flow's mode (Chimango-PTR integration notes, section Changing scan_en). A
scan shift simulation flushes every chain.

Clock gates (``ptr_clock_gate`` on ``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``) stop the
sample pipeline when a slot is not valid, the gradient output and angle registers when frozen
or not valid, the history registers between strobes, and the configuration registers between
writes. In the tiles, and for the top's own configuration registers, every gate enable
includes the local reset from the same registered branch as the registers behind it, so that a
reset reaches every register whatever the traffic, freeze or configuration. The top's other
gates (band, buffer read, queue, history and output merge) carry no reset term, because the
registers behind them hold data only and the valid bits that qualify that data are reset on the
free-running clock.

A gated register's clock pulses only on the edges at which the register takes new data, so on
an idle or invalid cycle, outside reset and scan shift, it stays low. In each tile, the clocks
of the sample path pulse once for each valid slot of the tile's subcarrier that passes their
stage, and on no other edge outside reset and scan shift: the staging, product and sum
registers of each butterfly lane, the tile's output register, the four stages of the trig delay
line, the product and sum registers of each Stokes lane, the weighted and product registers of
each gradient lane and the lock detector's filter input. The gradient output register pulses at
most once for each such slot, and never while the subcarrier is frozen or its adaptation is
off. At the top, each band's input register pulses once for each valid word that the band's
buffer gives its tile, and each band's output register once for each valid slot that the tile
gives. While a reset reaches them, the tile's gates pulse on every edge, so that the reset
loads the registers behind them, and the band gates stay low. A slot bench run checks each of
these gates in every tile and band (Top-level testbench, section Slot bench).

Floorplan
---------

Tile floorplan
~~~~~~~~~~~~~~

The tile is a square of 65 to 70 um at 60% starting utilization, because 2,550 to 2,800 um² of
cells near 26,000 cells need 4,250 to 4,670 um² of core. Samples enter on the west and leave on
the east, so the two butterflies form a west-to-east band through the middle. The trig unit and
the angle update sit north of them, next to the configuration and freeze pins, and the Stokes
and gradient units sit between the butterfly outputs and the angle update, so the loop forms a
short ring. The clock, reset and scan pins are at the middle of the south edge.

======  ==============================================================  =====
Edge    Pins                                                            Count
======  ==============================================================  =====
west    ``in_data``, ``in_valid``                                       65
east    ``out_data``, ``out_valid``                                     65
north   ``cfg_we``, ``cfg_addr``, ``cfg_data``, ``freeze``, ``lock``,   52
        ``hist_data``
south   ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``      11
======  ==============================================================  =====

Pins on the west and east edges are on M4 and those on the north and south edges on M5.
Signals use M1 to M6. The tile's grid has M1 rails and straps on M5 and M6, with its supply
pins on M6 for the top to reach.

Top floorplan
~~~~~~~~~~~~~

The top is a 2:1 rectangle of about 380 x 190 um. The tiles form two rows of four, west to
east, with channels of 12 um or less. The north row is placed R0 and the south row MX, so every
tile's north edge faces an outer band and every south edge faces the middle channel. The
outline below assumes 65 um tiles, and tiles of 70 um would make it about 400 x 200 um. With
the built tile of 67.052 um the die is 388.098 x 198.180 um (76,913 um2, against the die-area
goal of 78,500 um2).

================================================  ======  ======
Item                                              Width   Height
================================================  ======  ======
west region (input registers, 8 buffer macros)    50
four tiles and three 12 um channels               296
east region (output registers, history macros)    34
two outer bands                                           50
two tiles and the middle channel (10 um)                  140
total                                             380     190
================================================  ======  ======

Each outer band is about 25 um wide and carries its row's input and output slots and its
``cfg_*``, ``freeze``, ``lock`` and ``hist_data`` wiring, with one register stage for each
slot beside its tile. At any cross-section a band carries about 400 wires (west of the first
tile, 260 slot wires and 148 configuration wires). M4 and M6 give about 36 horizontal tracks a
micron, so at 60% use the wires need about 19 um, and the band registers take the rest.

The west region holds the input registers along the edge, the decoder and queue, and the eight
1R1W macros (8.36 x 33.6 um) in two columns of four, placed MY so that their pins face east
towards the read registers. The east region holds the output, ``cr_freeze`` and ``cr_lock``
registers along the east edge and the two history macros (16.72 x 84.0 um), one at the east end
of each band, both placed R0 with their pins facing west towards the band wiring. The south
macro stands on the core's south edge and the north one against its north edge. Rows beside every macro's pin edge are kept for hold buffers. The macros obstruct
M1 to M4, so the top routes over them on M5 to M7.

======  =========================================================================  =====
Edge    Pins                                                                       Count
======  =========================================================================  =====
west    ``in_data``, ``in_valid``, ``in_type``                                     522
east    ``out_data``, ``out_valid``, ``out_type``, ``cr_freeze``, ``cr_lock``      538
south   ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``                 77
======  =========================================================================  =====

Signals use M1 to M7, and M8 and M9 carry the power mesh. M7 straps at most 20 um apart over
the tiles join the mesh to the tiles' M6 supply pins. The longest register-to-register paths in
the top run the length of a band, from the read registers to the farthest band register and
from the nearest band register to the east edge, about 330 um, which repeaters cover in about
450 ps.

Power and IR drop
-----------------

The static IR-drop limit of 3% per rail is shared, 1% inside the tile and 2% at the top,
because the two drops add. For the drop analysis each 1R1W macro draws 3 mW and each
single-port macro 5 mW. The block is estimated at 150 to 250 mW, 3.6 to 6.6 W/mm² over the
tiles, so the top's mesh is sized for that with supply feed points on M9 at 25 um pitch or less
over the whole die, which stand for the chip's grid above the block. The tile's own drop is
analysed with feed points at the M7 crossings of its M6 pins, not along their whole length, so
the two checked figures bound the real sum.

Port budgets
------------

Every port is driven by ``BUFx2_ASAP7_75t_R`` and minimum delays are 0. Setup is timed at SS
with 5% OCV, and hold at SS and FF. A budget counts from the mean clock arrival at the
registers. "Inside" is the period less the outside share and the 30 ps setup uncertainty.

Top budgets
~~~~~~~~~~~

=====================================  =====  ======================  ========
Ports                                  Mode   Outside                 Inside
=====================================  =====  ======================  ========
``in_*``                               func   425 ps (45%)            486 ps
``out_*``                              func   515 ps (55%)            396 ps
``cr_freeze``, ``cr_lock``             func   612 ps (65%)            299 ps
``rst_n``, ``scan_*``, others          func   375 ps (40%)            536 ps
``scan_*``                             shift  2,000 ps (40% of 5 ns)  2,970 ps
=====================================  =====  ======================  ========

Outputs are loaded with 5 fF. The 299 ps for freeze and lock is why their registers sit at the
east edge, and why freeze reaches the tiles one cycle later.

Tile budgets
~~~~~~~~~~~~

Every functional tile input comes from a band register and every functional output goes to a
band register, so each boundary path is register to register within one cycle. The band
register sits beside the tile, at most about one tile side (65 um) plus the band and channel
away, about 100 um of wire in all. The estimate at SS for RVT cells, from the kit's Liberty
and the platform's mean signal wire (32 ohm/um, 0.17 fF/um), is:

========================================================  ========
Part                                                      Estimate
========================================================  ========
register clock to output, into a buffer                   95 ps
``BUFx4`` driving 100 um of wire (17 fF)                  65 ps
wire RC, 0.4·R·C with 3.2 kohm and 17 fF                  22 ps
tile input buffer and setup                               70 ps
========================================================  ========

An input path thus needs about 180 ps outside the tile and 70 ps inside, and an output path
about 160 ps inside and 50 to 100 ps outside, against 911 ps. Giving the top 40% of the period
outside leaves it about 200 ps over its estimate for the skew between the band registers and
the tile's registers and for detours, and leaves the tile more than three times its own need,
so either level can close without the other. The reset trunk copy beside each tile's south edge
puts ``rst_n`` under the same estimate. The scan ports in shift mode also pass the top's wiring
from its south edge, so the tile gives them 60% outside.

These are the tile's constraints:

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 20 18

   * - Ports
     - Dir
     - Mode
     - Outside
     - Inside
   * - ``in_data``, ``in_valid``, ``cfg_we``, ``cfg_addr``, ``cfg_data``, ``freeze``
     - in
     - func
     - 376 ps (40%)
     - 535 ps
   * - ``out_data``, ``out_valid``, ``lock``, ``hist_data``
     - out
     - func
     - 376 ps (40%)
     - 535 ps
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - in
     - func
     - 376 ps (40%)
     - 535 ps
   * - ``scan_out``
     - out
     - func
     - 376 ps (40%)
     - 535 ps
   * - ``scan_en``, ``scan_in``
     - in
     - shift
     - 3,000 ps (60%)
     - 1,970 ps
   * - ``scan_out``
     - out
     - shift
     - 3,000 ps (60%)
     - 1,970 ps
   * - every other port
     - in, out
     - shift
     - 2,000 ps (40%)
     - 2,970 ps

Minimum delays are 0 and inputs are driven by ``BUFx2_ASAP7_75t_R``, as at the top. Outputs
are loaded with 20 fF, the estimated 100 um of wire and one register pin. The top balances its
band registers against the tile's internal clock arrival, and flat timing across both levels
checks the budgets. Flat timing can show hold inside a hardened block a few picoseconds worse
than the block alone, so the tile keeps about 10 ps of hold margin at its pin registers.

Size
----

======================================  ========================================  =============
Level                                   Cells                                     Cell area
======================================  ========================================  =============
``ptr_tile``, ``GRAD_LANES`` = 1        21,000 to 24,000, about 1,600 flops       about 2,300 um²
``ptr_tile``, ``GRAD_LANES`` = 2        27,000 to 30,000                          about 2,800 um²
``ptr_top`` own logic                   about 12,000 synthesized (4,000 flops),   about 2,100 um²
                                        about 18,000 placed
======================================  ========================================  =============

The first synthesis counts the tile's cells, and ``GRAD_LANES`` is then set to the value that
comes nearest 26,000 cells. Hold buffers at the macro pins (about 4,600 cells) and band
repeaters (about 1,500) make up most of the difference between the top's synthesized and placed
counts. The top's outline is set by its floorplan rather than its logic. The whole block places
about 225,000 cells.

Threshold voltages and leakage
------------------------------

Synthesis and closure may use SLVT, LVT and RVT cells. At sign-off every level holds SLVT at
most 35% of cells and RVT at least 30%, which the pluggable module's power envelope sets. The
angle loop (stages 3, 5 and 10 are the longest) and the freeze and lock paths are where SLVT is
needed.
Once timing closes, a leakage-recovery ECO on each level's closed, routed database swaps cells
to higher threshold voltages by slack, with no change to placement or metal. Setup and hold
must stay non-negative at both corners after it. It reports TT leakage and the mix per level
before and after, and has its own sign-off configuration with the same limits and a frozen
table. The hand-off is the ECO database.

Crosstalk
---------

Sign-off has no coupling term, so crosstalk is judged by two readings of each level's
hand-off parasitics and of the flat hierarchy, in func and shift mode, setup at SS and hold
at FF. Both must be non-negative.

=========  ====================================================================================
Reading    Timing
=========  ====================================================================================
estimate   The router's coupling term at 2, which weighs each neighbour by its timing window.
bound      Every coupling capacitance grounded at twice its value on the late side and at none
           of it on the early side, with no timing window.
=========  ====================================================================================

The classes of miss, their fixes and what became of them are listed below. A reading that
stays negative after three well-founded attempts is kept in ``signoff/pending`` with its best
figure and cause. No margin, guard, derate or uncertainty is lowered to close a reading.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Class
     - Fix
     - Status
   * - Clock nets
     - The tree's wires are taken away from switching neighbours. A rule of wider spacing on
       every clock net was tried.
     - Open. Every clock net couples about a quarter of its capacitance, so the bound moves
       a register's clock by 35 to 49 ps each way. The rule left that share at 28%, and
       routing the tree on M6 and M7 alone at 25.5%. The top's bound misses setup and hold
       by 115 and 63 ps on it.
   * - Input wires from the ports
     - The port buffers keep a strong master through every hold repair, and hold delay goes
       behind them, at the capturing register's end of the wire.
     - Tried. Strong buffers widen the freeze inputs' window under the estimate to 51.9 ps
       or more, but the hold repair's last delay cell can still drive the wire to the freeze
       registers, and under the bound no freeze input has a window.
   * - Long coupled nets at the top (configuration decoder, history clock gates, band
       registers)
     - Buffering, spacing or a higher layer for the nets of the worst paths, or buffers from
       the crosstalk repair's setup side.
     - Open. A repair against the bound met setup to -9.6 ps with 698 cells, but only before
       routing.
   * - Tile outputs into the top's band registers (``hist_data`` into ``band_history``,
       ``out_data`` into ``out_band_data``)
     - The top's crosstalk repair takes a larger hold uncertainty at the clock pins of the
       registers and clock gates that take the tiles' outputs, since flat timing reads these
       ends worse than the top does through the tile's model.
     - Open. A guard of 30 ps closed the estimate's flat hold at 5.7% more cells, over the
       2% allowed, and 15 ps left it at -6.2 ps. A repair against the bound added 6,642
       cells, 37% of the top's, before routing, and hold still missed by 54.5 ps at FF.
   * - Nets of a metal-only change
     - The changed nets are routed with double spacing, since x1 spares drive them over
       long distances.
     - Kept for a later metal-only change. The lock hysteresis path that the metal-only
       stage of commit ddd1be5 built through ten spares read -16.0 ps of setup at SS under
       the bound at the usual spacing (release 1.4) and +10.0 ps with double spacing (release
       1.5). The patched tile builds that logic with its flow.

Spare cells
-----------

Once a level's base masks are made, a functional change can be made only in metal. Both
levels therefore carry spare cells in their base layers. The spares are sized for the changes
that the block can expect: up to about 50 gates and a few flops in any tile unit, and in the
top's decoder, feeders, freeze and lock logic, and output merge. Their mix follows the gates
that such changes take. Inverters and two-input NAND and NOR gates make any logic, AOI21 and
OAI21 make and-or terms, AO22 makes multiplexers and merges, XOR2 and XNOR2 make counters,
adders and comparators, and a flop makes a register.

=====================  ==========================================  ========  ========
Level                  Cluster                                     Clusters  Spares
=====================  ==========================================  ========  ========
``ptr_tile``           ``INVx1`` 4, ``NAND2x1`` 2, ``NOR2x1`` 2,   25        375
                       ``AOI21x1``, ``OAI21x1``, ``AO22x1``,
                       ``XOR2x2``, ``XNOR2x2``, ``DFFHQNx1``,
                       ``TIELOx1``
``ptr_top``            ``INVx1``, ``NAND2x1``, ``NOR2x1``,         about 50  about 370
                       ``AO22x1``, ``XOR2x2``, ``DFFHQNx1``,
                       ``TIELOx1``
=====================  ==========================================  ========  ========

Every spare is an RVT cell, because a metal change cannot swap a threshold voltage later and
RVT leaks least. The spares are 1.9% of the tile's cells and about 2% of the top's own cells.
They are counted apart from the function's cells in every figure, and the Vt mix is held with
them counted.

Cluster pitch
~~~~~~~~~~~~~

A change reaches a cluster from its sources and returns to its register, so the distance from a
register to its cluster costs wire twice. An x1 spare at SS adds about 6.4 ps per fF of load
(``NAND2x1_ASAP7_75t_R``), and routed wire has about 0.173 fF per um, so each micron that a
spare drives costs about 1.1 ps, and each micron between a register and its cluster about 2.2
ps. The tile's clusters stand on a 13.2 um grid, five by five over its core, so no register is
more than about 13 um (x plus y) from a cluster. That costs about 30 ps, which a path with 5%
of the period as slack can take. The top's registers lie along its bands and channels. A
cluster stands in every 36 um square of the grid that holds one of them. The farthest register
lay 44.0 um from a cluster in the release 1.3 build, which costs about 97 ps, and most of the
top's paths between its own registers carry that. Twelve of them, in the configuration decoder
and one buffer band, have less (65.5 ps at the least, in a work build), so a change there takes
the nearest spares only. Within its reach each tile register has 33 or more spare gates. At the
top only 5 to 30 lie within 40 um of a register, so a change of 50 gates at the top takes
spares from farther away and needs the slack for it. The placement step stops when a register
lies beyond the reach (20 um in the tile, 45 um at the top). In the tile the farthest register
lay 13.0 um from a cluster.

Placement and hold
~~~~~~~~~~~~~~~~~~

The clusters are placed after global placement by a script that finds the level's registers
by query, bins them on the grid and puts a cluster, one row of cells, at the register centroid
of each bin. Legal placement then moves the cells to free sites. One ``TIELOx1`` in each
cluster holds every spare input low, and the outputs are left open. The spare flop's clock is
on ``clk``, so a change needs no clock edit. In the tile it is a sink of the clock tree. At the
top the spare flops come off the clock before the tree is built and hang on their nearest leaf
after it, as the memories do, because as sinks they changed how the tree builder clustered the
working registers and one port register then missed its 47 ps window by 0.8 ps. The spare gates,
the tie cells and their nets are marked dont_touch, so that every repair, the Vt swap and the
crosstalk repair leave them as they are. The spare flops stay free, because the tree builder
stops on a sink that it may not touch, and no repair has reason to change a flop whose data
input is constant and whose output is open.

The spares are placed after the scan chains are stitched, and the spare flops have no scan
input, so they are on no chain. The floorplan checks allow a flop without scan only among the
spares, and check that every spare input of the base is on its tie net or the clock. A change
that uses a spare flop leaves that register off the chains, which the change's record must
state. The spares are named ``spare_NN_MASTER_K``, with the tie cell ``spare_NN_tie`` and its
net ``spare_NN_low``, where NN is the cluster.

Patched design
--------------

The RTL, model, testbench and cases frozen for the closed layouts stay as they are. The
changes made since are patches applied in order to a copy of them: the lock hysteresis
(``eco/lock_hysteresis.patch``, section Error and lock) and rounding to nearest in the angle
codes and the error path (``eco/rounding.patch``, sections Number formats and rounding, and
Error and lock). Both change only the tile. The copy's cases are generated again from its
patched model, and its testbench adds the runs ``hysteresis`` and ``rounding``.

The patched tile is built by the whole tile flow from the copy, in the released outline, rows
and pin places, and brought to its Vt mix by the leakage-recovery ECO, in both grades. Its
abstract must equal the frozen tile's. The top's RTL does not change, so its closed layout
stays, and its leakage-recovery ECO runs again on that layout with the patched tile's views,
so that the repairs answer the tiles that it holds. The patched closed tile, the patched ECO
tile and the patched ECO top have sign-off configurations of their own with the same limits,
and the hand-off views come from the two patched ECO databases.

The spare cells stay in both levels for later changes in metal alone (section Spare cells).

Macro views
-----------

Both macros are abstracts with a typical-only Liberty view and no GDS. Each has a wrapper
(``ptr_sram_1r1w_128x64``, ``ptr_sram_sp_256x128``) and a behavioural model written by the
project. Every macro input needs about 50 ps of hold at every corner. Timing on paths to and
from the macros, hold buffers at their pins, and the IR drop that rests on the assumed macro
powers are estimates, and the run records mark them so.

Speed grades
------------

The block has two speed grades from one RTL: the released grade at 1.0625 GHz (941 ps) and a
1.125 GHz grade (889 ps), which carries 2.25 GBd per subcarrier at 16 symbols a cycle. Both
grades have the same outlines, pin positions, spare cells and threshold-voltage limits, so the
chip's floorplan takes either. Each grade has its own constraints file of period and port
delays, read ahead of the level's constraints, its own build folder and its own sign-off
configurations (``ptr_tile_1125``, ``ptr_top_1125``, their ``_eco`` forms, and
``ptr_tile_1125_patched``, ``ptr_tile_1125_patched_eco`` and ``ptr_top_1125_patched_eco``).
The top of a grade holds that grade's tiles.

Budgets at 889 ps
~~~~~~~~~~~~~~~~~

=====================================  =====  ======================  ===========================
Ports                                  Mode   Outside                 Inside, 889 ps (941 ps)
=====================================  =====  ======================  ===========================
``in_*``                               func   400 ps (45%)            459 ps (486 ps)
``out_*``                              func   489 ps (55%)            370 ps (396 ps)
``cr_freeze``, ``cr_lock``             func   612 ps (69%)            247 ps (299 ps)
``rst_n``, ``scan_*``, others          func   356 ps (40%)            503 ps (536 ps)
``scan_*``                             shift  2,000 ps (40% of 5 ns)  2,970 ps
tile ports                             func   356 ps (40%)            503 ps (535 ps)
=====================================  =====  ======================  ===========================

The carrier-recovery ports keep 612 ps outside, because the wire across the chip's FFT array
does not get faster with the clock, so their window inside the block shrinks by the whole
52 ps. The uncertainties (30 ps setup, 8 ps hold) do not scale with the period. Scan shift and
every hold check are the same as in the released grade.

Path classes at 889 ps
~~~~~~~~~~~~~~~~~~~~~~

The released grade's closed databases (release 1.5) were timed again at 889 ps with this
grade's constraints and sign-off's parasitics (``make grade-paths``). A class is the group of
paths between two register banks or from one port bus.

.. list-table::
   :header-rows: 1
   :widths: 44 12 10 34

   * - Class, end from start
     - Setup at SS
     - Ends
     - What closes it
   * - tile, angle update ``theta_step``, ``phi_step`` from the gradient products (stage 11)
     - -28.4 ps
     - 38
     - SLVT and sizing on the rounding and step-shift adders
   * - tile, trig-weighted sums (stage 9) from the trig delay line
     - -26.0 ps
     - 46
     - SLVT, and placement of the delay line's last entry beside the gradient unit
   * - tile, Stokes sums (stage 8), products with S1 (stage 10)
     - -23.2 ps
     - 18
     - SLVT and sizing
   * - tile, butterfly sums (stage 6) and products (stage 5)
     - -22.5 ps
     - 60
     - SLVT and sizing
   * - tile, coefficient products (stage 3) and the coefficient fan-out from the trig unit
       (stage 4)
     - -20.7 ps
     - 31
     - SLVT and sizing on the products, buffering of the fan-out to both butterflies
   * - top, freeze inputs ``cr_freeze`` into the freeze registers
     - -39.4 ps
     - 8
     - SLVT freeze registers, strong input buffers, hold delay sized to the window (below)
   * - top, configuration decoder ``entry_due`` from the read pointers
     - -20.2 ps
     - 5
     - SLVT and sizing
   * - top, lock outputs, feeders, output merge, band registers
     - more than +250 ps
     - 0
     - nothing
   * - top, memory reads (1R1W into the read registers, single-port into the output merge)
     - +366 and +429 ps, estimates
     - 0
     - nothing

The tile misses on 207 ends within 60 ps of zero, and every stage of the angle loop is among
them, so no single stage limits the grade. None needs more than the 30 to 40 ps that the
SLVT share and sizing gave in the released grade's closure, and no class needs an RTL change.
Hold at FF does not change with the period: the closed databases read +10.5 ps (tile) and
+2.2 ps (top, history memory data pin, an estimate) at 889 ps.

Freeze inputs
~~~~~~~~~~~~~

A freeze input is captured at the east edge within 247 ps of the mean clock arrival. In the
released closed top at SS the freeze registers' clock arrives 54 ps before the mean and the RVT
register takes 34.5 ps of setup, so the input buffer and hold delay must fit in 158 ps. They
took 194 ps there (a weak input buffer of 58 ps and two hold cells of 136 ps). At FF the same
registers' clock arrives 35 ps after the mean, so their hold needs 46 ps of path at FF in the
top's own timing and about 23 ps more in flat timing, where the mean counts the tiles'
registers as well. The hold delay that FF needs is about 2.3 times longer at SS, which sets the
window.

Timed on the released database, SLVT freeze registers (13.7 ps of setup) bring the worst input
to -29.2 ps, and strong SLVT input buffers in place of the weak ones to +4.3 ps or more on every
input whose buffer was changed, while hold at FF stays at +15.6 ps or more. At this grade both
hold repairs guard these inputs by 30 ps (the routed repair as in the released grade, the
crosstalk repair against the released grade's 20 ps) and pad them again, so the window is
recovered after each of them by threshold voltage rather than by delay. An LVT delay cell loses
less delay at FF than it gains at SS against its RVT master, which narrows the ratio. The
freeze window step (``flow/ptr_top/freeze_window.tcl``) runs after the routed hold repair and
after the crosstalk repair. On each freeze input whose setup at SS is below 5 ps it gives the
capture register its SLVT master and then the cells before it their LVT masters, slowest at SS
first. It undoes any swap that takes the input's hold at FF below 20 ps, and a register swap
that takes the paths that the register launches below 5 ps of hold. The 20 ps floor keeps the 15 ps by which flat timing
reads these inputs' hold below the top's own. Ahead of the routed hold repair the step also
runs with a setup floor of 40 ps and no hold floor, to leave room for that repair's padding.
The released grade's freeze clock tap (one level above the leaves) is kept. The lock outputs
are launched by registers at the same edge, whose early clock gives them more than 250 ps to
spare.

Threshold voltages
~~~~~~~~~~~~~~~~~~

The released closed tile uses 27.9% SLVT with its worst end at +23 ps, and its leakage ECO brings
that to 14.6%. Closing 30 to 40 ps more is expected to take the closed tile to 31 to 35% SLVT,
within the 35% limit, and the leakage ECO to about 18 to 22%. The closed top uses 0.2% SLVT and
needs it only on the classes above, well under 1%. RVT stays above 60% at both levels after the
ECO. The closed databases' mix is reported, and their sign-off holds the same limits.

IR drop
~~~~~~~

Dynamic power scales with the clock, 5.9% more at 889 ps, and the SLVT added for closure raises
leakage, which is small against it (0.05 mW of 10 mW in the tile). The released grade reads
0.35% in the tile and 1.56% at the top, with macros at 3 and 5 mW. At 3.2 and 5.3 mW and the
higher clock the estimate is about 0.37% and 1.66%, within the 1% and 2% shares.

Patched tile at 889 ps
~~~~~~~~~~~~~~~~~~~~~~

The patched tile is built by the grade's own tile flow in the released outline and pins, so
its rounding adders and hysteresis comparison are placed and repaired like the rest of the
tile. The θ and φ rounding adds a 12-bit increment ahead of stage 1's quadrant fold, and the
error rounding an increment ahead of stage 9's filter adder. In release 1.7 the closed patched
tile reads +17.9 ps of setup at SS and +9.4 ps of hold at FF, and its ECO +25.5 and +6.2 ps,
against the frozen tile's +18.5 / +8.2 ps and +22.6 / +6.9 ps.

Settings
~~~~~~~~

The grade's flow settings differ from the released grade's only where a path asks for it, and
each stands in the flow's configuration with its reason.

=====================================  =================================================================
Setting                                Reason
=====================================  =================================================================
tile die and core area                 The released outline. 60% utilization of the grade's own cell
                                       area would give another, so the grade starts at 62.9%.
pin positions of both levels           The released positions, placed at the pin placement step, since
                                       the placer would move them with the grade's own placement.
freeze window step (top)               As above.
routed hold margin 4 ps (top)          With no margin, as in the released grade, sign-off read the
                                       closed top's hold at FF at -0.11 ps on a deskew memory's write
                                       data, and with 2 ps at -0.12 ps.
crosstalk input guard 30 ps (top)      With the released grade's 20 ps, flat hold at FF read -0.7 ps on
                                       ``cr_freeze[4]``. The freeze window step takes back the setup
                                       that the padding costs.
=====================================  =================================================================

Everything else, margins and guards included, is the released grade's.
