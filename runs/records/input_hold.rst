Input hold at the top
=====================

Release 1.1's closed top held 5,397 hold delay cells. ``make input-hold`` counts them on the
routed layout by the name that the hold repairs give them (``hold*``) and follows each chain
back through buffers and inverters to its driver and forward to the register, memory or tile
pins past it. A chain driven from a port is counted by the port, any other by its ends. It
then times sample ends of each class with sign-off's parasitics and the functional
constraints as sign-off reads them (``flow/ptr_top/input_hold.tcl``, one session a corner).

Delay cells by class
--------------------

==========================  =================  =================  ===================
class                       release 1.1        release 1.2        release 1.1 ends
==========================  =================  =================  ===================
input bits                  2,245 (159.7 um2)  922 (73.5 um2)     526
deskew memory inputs        792 (54.6 um2)     593 (43.1 um2)     588
history memory inputs       284 (18.0 um2)     225 (14.7 um2)     240
band buses into the tiles   0                  0                  0
scan and reset inputs       4                  2                  1
scan chains                 759 (46.3 um2)     341 (20.9 um2)     451
others                      1,313 (78.8 um2)   313 (18.3 um2)     655
total                       5,397 (357.7 um2)  2,396 (170.5 um2)
==========================  =================  =================  ===================

The input bits are ``in_data``, ``in_valid``, ``in_type`` and ``cr_freeze``. The issue's
figures of about 2,200 on the input bits and about 600 on the memory inputs came from an
earlier count that followed chains only through the port buffers. By this count the memory
inputs held 1,076 cells in release 1.1.

Hold budget at FF, release 1.1
------------------------------

Each row is the worst hold path into one sample end at FF, in ps. The reference is the
early, derated clock arrival at the register that the port budgets count from
(``u_cfg_decoder.entry_data[4]``, 194.3 ps), or at the launching register for an internal
path. The capture clock arrival is late and derated. Uncertainty is 8 ps in every row.
"Data" is the path without its delay cells, and "cells" the delay that was left to them.
Depth counts the buffers and gates between the clock port and the capture register.

====================================  =====  =======  =====  =====  =====  =====  =====  =====  ==========
end                                   ref    capture  hold   crpr   data   cells  slack  depth  port (um)
====================================  =====  =======  =====  =====  =====  =====  =====  =====  ==========
``word_data[0]``                      194.3  230.3    7.5    0.0    1.0    104.5  54.0   7      32.7
``word_data[179]``                    194.3  237.1    7.3    0.0    20.4   112.4  74.7   7      16.8
``word_data[413]``                    194.3  229.6    6.4    0.0    14.9   94.4   59.6   7      4.8
``word_valid[0]``                     194.3  232.7    7.4    0.0    52.7   57.8   56.7   7      100.7
``freeze[0]``                         194.3  225.3    7.1    0.0    13.2   48.9   15.9   6      80.2
``freeze[4]``                         194.3  215.6    7.5    0.0    14.0   54.9   32.1   6      4.8
deskew 1 ``wdata_in[33]``             201.9  228.3    50.0   -19.3  53.2   41.6   29.9   6      -
deskew 0 ``raddr_in[0]``              201.2  229.3    50.0   -19.3  59.3   43.6   36.1   6      -
history north ``wd_in[14]``           195.0  212.8    50.0   -12.4  55.1   43.2   34.9   5      -
scan ``out_band_data[34]`` SI         182.4  211.4    8.9    -6.6   42.8   28.5   32.0   19     -
====================================  =====  =======  =====  =====  =====  =====  =====  =====  ==========

At SS the same input ends pass by 156 to 213 ps, with 190 to 227 ps in their cells. Every
input capture register hangs at depth 6 or 7 on a BUFx8 or BUFx4 leaf. The ``word_data``
registers lie within 34 um of their ports on the west edge, while ``word_valid`` and
``word_type`` lie about 100 um in, and the freeze registers up to 137 um from theirs on the
east edge.

Two things set the need at an input. An input delay with a reference pin gets no
common-path credit (``clock reconvergence pessimism`` is 0.0 on every port path), so the 5%
derates act on the whole latency, about 21 ps at FF and 36 ps at SS. The capture registers
are also clocked 15 to 43 ps after the reference. With 7 ps of library hold and 8 ps of
uncertainty, an ``in_data`` bit needs about 50 ps of path at FF, of which its port buffer and
wire give about 25.

Where the cells came from
-------------------------

816 of the input bits' 2,245 cells came from the repair after the clock tree, and 1,429 from
the repair at global route (by the repairs' numbering). At global route the repair times the
layout with the router's global-route estimate, which read every stage of the clock tree 20
to 30% slower than extraction. For ``word_data[178]`` at FF, on the tree stage's database:

========================  ===========  ===========  ============
FF (ps)                   placement    global route sign-off
========================  ===========  ===========  ============
reference arrival         202.0        220.6        194.3
capture arrival           250.3        292.2        237.1
``clkbuf_2_0_0_clk``      -            69.0         52.3
hold slack                +18.4        -3.1         +76.6
========================  ===========  ===========  ============

The repair at global route found 411 endpoints under its 10 ps margin and inserted 3,520
cells. It reached a hold TNS of 0 at its 11th iteration with 1,160 cells and went on for 21
more, while ``u_freeze_lock.freeze[6]``, whose setup bars any delay, stayed at 8.3 ps::

       11 |       9 |    1160 |            0 |    +0.2% |   8.295 |   0.000 | u_freeze_lock.freeze\[6\]$_DFF_P_/D
    final |      32 |    3520 |            0 |    +0.5% |  10.806 |   0.000 | u_freeze_lock.freeze\[2\]$_DFF_P_/D

The earlier attempt recorded in ``top_buffers`` clocked the capture registers earlier. It
left out the deskew memories' write clocks, whose data pins are launched by the same
registers, so the repair moved onto the memory inputs, and it left out the port-register
window and the mean's own move, so the registers went past the window. Above all it took
the tree as the cause, while most of the cells came from the repair at global route, on
paths that sign-off passes by 54 ps or more at FF.

The fix
-------

- The route stage skips the repair at global route. Setup was met there before it ran
  (+29.5 ps in the estimate).
- After detailed routing, a routed repair mends the hold misses that routing leaves, on
  extracted parasitics with a 0 ps margin and incremental routing (``routed_hold.tcl`` in
  ``tools/``).
- The eight freeze registers are taken off their leaves and hung, one group for each leaf,
  on a BUFx4 of their own fed from the net one level above that leaf. Their inputs have the
  least hold and the least setup of any port (65% of the period outside), so the repair
  could not pad them, and at global route they kept it running.

Runs that decided
-----------------

Each run rebuilt the top from its tree stage on the work build, and sign-off judged the
closed top's slack and clocks only (``--only slack,clocks``). Cell area, TT power and the
clock report by sink group were not measured for these runs, only for the release build
below. Input-bit counts marked with an asterisk come from the first version of the count,
which followed chains only through the port buffers.

====  ===========================================  ======  ================  =====  ==========================
run   change                                       cells   setup SS, hold FF clocks outcome
====  ===========================================  ======  ================  =====  ==========================
1     no repair at global route                    1,877   +62.2, -11.0      -      ``cr_freeze[1]`` misses
2     and freeze registers on one buffer           1,925   -59.4, -3.9       fail   one buffer for both ends:
                                                                                    slew 169 ps, 116 ps late
3     and one buffer for each leaf, one level up   1,870   +56.2, -3.2       pass   4 ends miss by up to 3 ps
4     3 with the repair at global route back       5,087   +76.6, +7.3       pass   3,217 cells at global route
5     4 with a 0 ps margin at global route         4,650   +88.4, -0.5       pass   2,780 cells for 72 ends
6     3 with a 15 ps margin after the tree         2,035   +59.7, -1.3       pass   ``scan_in[34]`` misses
7     3 with a 20 ps margin after the tree         2,274   +50.8, -2.9       pass   ``scan_in[34]`` misses
8     3 with the routed repair, 3 ps margin        2,796   +56.2, +10.6      pass   1,070* input bits; flat
                                                                                    coupled hold -5.3 ps
9     8 with the freeze buffers two levels up      2,798   +73.2, +9.6       fail   freeze 80 ps before the
                                                                                    mean at SS (window 47)
10    8 with a 25 ps guard on the freeze inputs    3,344   +24.3, +11.3      pass   1,625* input bits
11    8 with an HB1 ahead of each freeze register  -       -                 -      flat coupled hold -5.8 ps
12    8, repeated                                  3,339   +55.7, +11.3      pass   1,621* input bits
13    12 with a 0 ps margin in the routed repair   2,396   +57.1, +5.7       pass   917* input bits; built
====  ===========================================  ======  ================  =====  ==========================

Run 13 went into a clean build of commit efa4f6b. Its ``make signoff`` passed the sign-off of
the closed tile and top but stopped at the hand-off's flat timing, whose hold at FF missed by
0.8 ps on ``cr_freeze[2]``. The ECO's crosstalk repair had kept the top's hold at a 0 ps
margin, and flat timing counts the port budgets from a reference about 23 ps earlier than the
top's own. With the repair's hold margin at 5 ps, as in the tile, the work build read:

=====================================  ===============  ===============
ECO top, work build                    0 ps margin      5 ps margin
=====================================  ===============  ===============
cells added by the crosstalk repair    1,434            2,876
plain hold at FF, the top alone        +4.2 ps          +7.0 ps
coupled hold at FF, the top alone      +0.2 ps          +6.2 ps
flat hold at FF                        -0.8 ps          +6.6 ps
flat coupled hold at FF                -5.3 ps          -4.7 ps
TT leakage (router's report)           1.2940 mW        1.2987 mW
=====================================  ===============  ===============

The 0 ps column is the clean build of efa4f6b, except its flat coupled hold, which is run 8's.

Runs 8 and 12 had the same settings but left different misses to the routed repair (-0.8 ps
on two ends against -5.3 ps on four), and the repair padded far past its margin in both. In
run 10 the guard also added 555 cells to the ``in_data`` bits, so the input-bit target was
missed. In run 11 the delay cells took the place of those that the routed repair had put
on the freeze inputs, and the flat coupled hold stayed negative.

Release 1.2
-----------

The release was built from a clean clone of commit 7156ed6 (release_1_2). Its closed top
holds 2,396 hold delay cells, 922 of them on the input bits and 818 on the memory inputs, and
17,605 placed cells against 20,405. Sign-off of the closed top gives +57.1 ps of setup at SS
and +5.7 ps of hold at FF, and its clock checks pass. The worst input at FF is ``in_data[1]``,
and the sample bits now carry 38 to 65 ps in their cells against 82 to 112 ps, with 14 to
24 ps of slack:

====================================  =====  =======  =====  =====  =====  =====  =====
end, release 1.2 at FF                ref    capture  hold   crpr   data   cells  slack
====================================  =====  =======  =====  =====  =====  =====  =====
``word_data[0]``                      194.9  231.1    6.1    0.0    33.2   37.9   20.8
``word_data[178]``                    194.9  239.1    6.8    0.0    21.8   57.8   20.7
``word_data[333]``                    194.9  232.9    6.1    0.0    26.8   39.1   13.9
``word_data[410]``                    194.9  230.9    6.9    0.0    13.9   53.0   16.0
deskew 1 ``wdata_in[35]``             202.9  229.2    50.0   -19.5  51.8   41.1   28.1
====================================  =====  =======  =====  =====  =====  =====  =====

The ECO's crosstalk repair then keeps 5 ps of coupled hold at the top and adds 3,410 cells,
so the ECO top holds 21,015 cells against 21,422 and 5,125 cells named by the hold repairs
against 5,623. The flat hierarchy's coupled hold at FF is -3.0 ps on ``in_data[32]``, which
stays open.
