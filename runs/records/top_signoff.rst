Whole sign-off of the routed top
================================

The routed top was taken through every check of ``signoff run signoff/ptr_top.toml`` on
8 cores, each run in about 20 minutes, most of it in the DRC deck (1,200 s) and the mutants
(840 to 950 s).

First run
---------

The first run (RTL before commit 544c59e, the tile's views of that time) ended in SIGNOFF
FAIL with 27 checks passed::

    FAIL  ir           0 of 2 items passed, 520 s
            fail drop/VDD: 2.9243 % (at most 2), 20.5 mV at g_buffer[0].u_buffer.u_sram.u_macro (11.26, 172.752)
            fail drop/VSS: 2.1257 % (at most 2), 14.9 mV at g_buffer[4].u_buffer.u_sram.u_macro (11.26, 25.344)
    FAIL  levels       0 of 1 items passed, 0 s
            fail ptr_tile: no run of its own has judged this GDS; see 'signoff help levels'

The tile's own whole run was then kept elsewhere than ``build/signoff/ptr_tile``, so the
top found no run of the tile, and it counted the tiles with no power in the drop. Both
cleared once the tile's run (``make signoff-tile``) passed on the same GDS.

The drop was worst over the whole west region, 10 to 20 mV across the 40 um that hold the
eight deskew memories (3 mW each) and the input registers, while the middle of the die
dropped under 4 mV. The feed points sit every 20 um on the M9 straps, but the current of
that region had to reach them through 1.6 um M8 and M9 straps at 0.4 ohm a square. The
grid was tried on the routed layout with sign-off's own drop script, its resistances, feed
points and cell powers, the tiles set to their run's 9.93 mW each:

=========================================================  ===========  ==========
grid (core)                                                VDD drop     VSS drop
=========================================================  ===========  ==========
as routed: M7 0.544 um / 10.8, M8 1.6 / 12, M9 1.6 / 20    2.94%        2.14%
M7 every 5.4 um                                            2.38%        1.70%
M8 2.0 um every 8 um, M9 3.2 um every 20 um                1.66%        1.40%
both                                                       1.28%        1.04%
=========================================================  ===========  ==========

Denser M7 straps would move the VDD and VSS straps that cross the tiles, which the tile's
own drop analysis takes as its feed points, so only M8 and M9 were widened. M8 and M9 carry
no signal. With feed boxes 1.6 um wide in place of the strap's 3.2 um the drop read 1.72%.

Second run
----------

The top was laid out again on the 13-bit configuration bus (commit 544c59e), the tile's new
views and the wider M8 and M9, and the feed points were written again (``make
top-power-sources``). The second run ended in SIGNOFF PASS, with 29 checks passed and
frozen, antenna, rebuilt, faults and record not applicable.

=========================================  ===================  ====================
figure                                     first run            second run
=========================================  ===================  ====================
setup, func, SS                            +71.9 ps             +40.4 ps
hold, func and shift, FF                   +10.2 ps             +11.3 ps
hold, func, SS                             +30.8 ps             +37.8 ps
clock latency and skew (sign-off figures)  341 ps, 35.7 ps      397 ps, 46.4 ps
port register skew, SS                     18.9 ps              24.9 ps (limit 47)
clock slew at the flops, TT                35.3 ps              38.6 ps (limit 60)
power, workload at TT                      108.4 mW, tiles 0    187.6 mW, tiles 9.88
static drop, VDD and VSS                   2.92%, 2.13%         1.66%, 1.41% (2%)
router and DRC violations                  0 and 0              0 and 0
LVS opens, shorts and ports                0, 0, 0              0, 0, 0
placed cells (synthesized)                 35,517 (11,311)      35,120 (10,227)
mutants caught, all and control            96.7% and 90%        96.7% and 90%
levels                                     fail                 pass
=========================================  ===================  ====================

The worst setup path of the second run enters at ``in_data[135]`` and ends at its capture
register ``u_feeder.word_data[135]``, within the 425 ps input budget. The worst hold ends at
``wdata_in[0]`` of a deskew memory, behind its hold buffers.

Not judged, or judged as an estimate: the memories have typical views only, so their paths,
power and drop are estimates; the DRC deck ran on 156 of the die's 780 windows of 10 um and
counted 133,508 markers in rules that stock blocks break too (104,145 in the first run, the
rise following the wider M8 and M9 and their vias); the top is timed by the tile's views,
and the flat timing is the project's own (``top_handoff``).
