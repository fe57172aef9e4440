Leakage-recovery ECO
====================

The closed routed databases of the tile (commit 544c59e RTL) and of the top were taken through
the leakage-recovery ECO (``make eco-tile``, then ``make eco-top``). The ECO reads each routed
database in one session of the router with the SS, FF and TT libraries, extracts the wires,
and reads the level's functional constraints with ``scan_en`` held low, as sign-off does. Every
cell off the clock network that is not a register is then tried at a higher threshold voltage
by master swap, in order of its setup slack at SS, largest first. An SLVT cell tries RVT and
then LVT, an LVT cell tries RVT. A swap is kept only if the worst setup and hold slack at SS
and FF stay at or above 5 ps after the incremental update, and is reverted otherwise. The
flavours share one footprint, so placement and wiring are untouched and only the GDS is
streamed again, with the flow's own merge.

The ECO database has its own sign-off configuration for each level (``ptr_tile_eco``,
``ptr_top_eco``), with the locked limits, a ``[frozen]`` table against the closed DEF (logic,
placement, clock tree, ports, pins, pin order, outline, and the signal wires on M1 to M6 or
M7) and a goal on ``leakage_power_mw``.

Tile
----

Of 10,850 candidate cells, 6,684 were moved to a higher threshold voltage. The sign-off run
(``signoff run signoff/ptr_tile_eco.toml -j 8 --record``) ended::

    PASS  frozen       18 of 18 items passed, 73 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS ptr_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

with ``cells_resized`` 6,684 and no cell added, removed or moved and no net rerouted. The
first run of the configuration failed only on ``record``, because ``runs/signoff.csv`` had no
row for it yet.

=============================  ===================  ===================
figure                         closed database      ECO database
=============================  ===================  ===================
leakage, TT (sign-off)         0.0543 mW            0.0298 mW (-45%)
leakage, TT (ECO session)      0.0461 mW            0.0260 mW
total power, TT                9.88 mW              9.64 mW
SLVT, LVT, RVT                 28.6%, 28.2%, 43.2%  13.5%, 14.3%, 72.2%
setup, func SS                 +30.1 ps             +8.8 ps
setup, func FF                 +404.1 ps            +400.6 ps
hold, func SS                  +27.4 ps             +27.3 ps
hold, func and shift FF        +9.7 ps              +9.7 ps
clock arrival SS, skew         201 ps, 17.4 ps      201 ps, 17.4 ps
=============================  ===================  ===================

The tile's goal was 0.0379 mW, 0.7 times the closed tile's figure. The Vt mix is counted by
``flow/scripts/vt_mix.py`` on the ECO netlist. The ECO session reads setup at SS 9 ps below
sign-off on the closed tile (21.1 against 30.1 ps) and 4 ps below on the ECO tile (5.0 against
8.8 ps), and hold at FF within 0.1 ps. The margin of 5 ps is held in that session.

The tile's timing views were written again from the ECO database, one corner a session
(``make eco-views-tile``). Their worst slacks equal the closed tile's views in hold (2.2 ps at
FF, 16.5 ps at SS, without the port driver) and fall in setup as in sign-off.

Top
---

The first top ECO chose its clock cells by the timer's ``is_clock`` pin flag, which left the
buffers of the top's gated clock branches (``clkbuf_0__05707_`` and others, BUFx12 in LVT)
among the candidates. Their swap to RVT moved the tree: the launch and capture latencies of
one scan hold path at SS rose from 364 and 404 ps to 401 and 487 ps, and the worst hold at SS
fell from 37.8 to 11.1 ps. The script now traces the clock network itself, from each clock
source through buffers, inverters and clock gates to the registers and macros (163 cells in
the tile). The tile's result did not change with it: the ECO DEF and netlist came out byte for
byte the same, and only the timestamps inside the GDS differ, so the signed-off GDS was kept.

The top was then rebuilt without the router's crosstalk repeaters and with delay cells for
hold (commit f8c3451, ``runs/records/top_buffers.rst``), which left it with far fewer
low-threshold cells, and the ECO was run again on that database. Of 1,108 candidate cells,
1,093 were moved and 33 swaps reverted. The tiles are read through the ECO tile's views, and
the top's GDS merges the ECO tile's GDS. The sign-off run
(``signoff run signoff/ptr_top_eco.toml -j 8 --record``) ended::

    SIGNOFF PASS ptr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

with ``cells_resized`` 1,093 and no cell added, removed or moved and no net rerouted.

=============================  ===================  ===================
figure                         closed database      ECO database
=============================  ===================  ===================
leakage, TT (sign-off)         1.294 mW             1.292 mW
leakage, TT (ECO session)      1.293 mW             1.292 mW
total power, TT                182.0 mW             180.1 mW
SLVT, LVT, RVT                 0.8%, 6.6%, 92.6%    0.1%, 2.0%, 97.9%
setup, func SS                 +43.4 ps             +13.5 ps
hold, func SS                  +23.9 ps             +23.7 ps
hold, func and shift FF        +9.0 ps              +9.0 ps
=============================  ===================  ===================

Of the top's figure, 1.289 mW is the leakage of the SRAM models' Liberty views, which the ECO
cannot change, and it rests on their typical-only views, so the top's leakage is an
estimate. The top's own cells were already almost all RVT after the rebuild, so the ECO
takes off only a few microwatts there. The top's goal is the ECO session's result rounded
up (1.30 mW), not 0.7 times the closed figure. The tiles' leakage is not in the top's
figure, because the tile's timing views carry none. With the eight ECO tiles, the block's TT
leakage is about 1.53 mW against 1.73 mW with the closed tiles.

On the first top, with 35,120 cells, the same ECO moved 5,516 of 5,558 candidates and took
the top's own leakage from about 0.041 to 0.0055 mW; that database is no longer built.

Not run
-------

- The scan shift simulations of both levels and the top's flat timing were not run on the
  ECO databases. The ECO netlists and DEFs differ from the closed ones only in the
  threshold-voltage suffix of the swapped masters, which was checked by comparing them with
  the suffix masked.
- The GDS of either level carries stream timestamps, so a rerun of ``make eco-tile`` writes a
  GDS with other bytes, and the top's sign-off then needs the tile's run again.
