Crosstalk
=========

Sign-off has no coupling term, so crosstalk was estimated with the router's timer and then
repaired in the ECO of both levels. Every figure below is an estimate of that timer, not a
sign-off result.

Method
------

``make crosstalk`` reads each level's ECO database with its hand-off constraints and
parasitics (OpenROAD's extraction, couplings kept), and the flat hierarchy of the hand-off
netlists with the committed constraints as sign-off reads them. Each of the twelve sessions
(tile, top and flat; func and shift; setup at SS and hold at FF, both read at both corners)
times the same parasitics four times:

==============  ==========================================================================
reading         aim settings
==============  ==========================================================================
plain           no aim
neutral         ``-coupling 1 -share 1 -early 1 -stacks 0 -ports 0 -pins 0 -cover 1``,
                fitted terms off
coupled         as neutral, with ``-coupling 2``
coupled_fitted  ``-coupling 2`` with the fitted terms on, reported apart
==============  ==========================================================================

The neutral reading equalled the plain one to 0.1 ps in all twelve sessions, before and
after the repair, so the difference between plain and coupled is the coupling term's alone.
``-port_growth`` has nothing to act on with ``-ports 0``, and the layout parts of the aim
act only on repairs. A net's delta is the change of its driver's arc plus its wire delay
between the two delay files (``flow/scripts/crosstalk_table.py``), late from the maximum and
early from the minimum delays. Each net is classed by what it connects, and the top's own
logic by the unit of the register or memory that drives it or that it first reaches.

The table script was seen to fail on bad input: on a delay file cut to 20 MB ("holds no
delays or is cut short"), on the summaries of the repaired hand-off without their pending
rows (two NEGATIVE lines), and on a pending row whose reading passes (STALE).

Coupling case
-------------

Two pairs of 290 um wires on M4 were placed, routed and read alone
(``tests/cases/crosstalk``, ``tools/crosstalk_case.tcl``, in ``make crosstalk``)::

    coupling case same window      near_a 110.25 -> 241.85 ps (+131.60), far_c 110.25 -> 117.39 ps (+7.14)
    coupling case later window     near_a 110.25 -> 196.47 ps (+86.22), far_c 110.25 -> 117.39 ps (+7.14)
    coupling case neighbour quiet  near_a 110.25 -> 117.39 ps (+7.14), far_c 110.25 -> 117.39 ps (+7.14)
    coupling case: pass

The coupled reading departs from the plain one where the neighbour 1 um away switches in
the same window, less where it switches 450 ps later, and hardly where it is constant. The
check was seen to fail on its first layout, in which the far pair stood only 16 um apart and
was slowed by the same +131.6 ps. The term does not follow the extracted couplings
(``tools/README.rst``): its slack is the same with and without them, and in a probe a wire
86 um away still changed the near wire's delta. The figures are therefore the router's
pessimistic estimate, not a delta-delay calculation from coupling capacitance.

Release 1.0 hand-off
--------------------

Measured on the build of the release 1.0 clean clone (commit 792ee41). Worst slack in ps,
failing endpoints in brackets, setup at SS and hold at FF:

=========  =====  ======  ==========  ==============  ==============
level      mode   check   plain       coupled         coupled_fitted
=========  =====  ======  ==========  ==============  ==============
tile       func   setup   +8.6        -120.7 (432)    -150.7 (445)
tile       func   hold    +9.7        -8.3 (1)        -9.9 (1)
tile       shift  hold    +9.7        -8.3 (1)        -9.9 (1)
top        func   setup   +13.2       -234.1 (393)    -285.7 (516)
top        func   hold    +9.0        -3.6 (8)        -33.1 (120)
top        shift  hold    +9.0        -3.6 (8)        -33.1 (120)
flat       func   setup   +8.6        -199.0 (3998)   -232.9 (4235)
flat       func   hold    +2.7        -8.7 (12)       -40.3 (127)
flat       shift  hold    +2.7        -8.7 (12)       -40.3 (127)
=========  =====  ======  ==========  ==============  ==============

Shift setup kept over 1.5 ns in every reading. The top's coupled hold misses were memory
inputs (``u_history_north`` write data, deskew write addresses and data), and the flat
ones the top's ``cr_freeze`` inputs and tile-internal paths.

The twenty largest deltas, in ps, late at SS and early at FF (functional mode):

::

    tile, late at SS                                                                 late   early
    _10485_    tile_internal      _28153_/SN                                        +78.0   -45.9
    _00513_    tile_internal      g_gradient[1].u_stokes.s1[13]$_DFF_P_/QN          +75.2   -37.1
    _15165_    tile_internal      _32106_/SN                                        +73.6   -34.3
    net443     tile_internal      rebuffer451/Y                                     +72.6   -46.7
    _00830_    tile_internal      g_delay[7].entry[31]$_DFF_P_/QN                   +70.8   -33.6
    _03513_    tile_internal      _21960_/Y                                         +65.4   -59.3
    _01770_    tile_internal      out_data[30]$_DFF_P_/QN                           +64.6   -31.7
    _00380_    tile_internal      g_gradient[1].u_gradient.phi_weighted[11]$_DFF_P_ +62.3   -28.1
    net434     tile_internal      rebuffer442/Y                                     +61.1   -39.6
    net407     tile_internal      rebuffer415/Y                                     +59.5   -42.9
    _03564_    tile_internal      _22004_/Y                                         +59.4   -54.1
    _14963_    tile_internal      _31938_/SN                                        +57.7   -49.6
    _15155_    tile_internal      _32100_/SN                                        +57.5   -10.1
    net320     tile_internal      rebuffer328/Y                                     +56.6   -46.9
    _00343_    tile_internal      g_gradient[1].u_gradient.s1_scaled[10]$_DFF_P_    +56.0   -24.3
    _05175_    tile_internal      _23381_/Y                                         +53.6   -42.3
    net351     tile_internal      rebuffer359/Y                                     +53.4   -42.9
    _03501_    tile_internal      _21950_/Y                                         +53.3   -48.1
    _04215_    tile_internal      _22559_/Y                                         +52.8   -34.4
    _04232_    tile_internal      _22573_/Y                                         +52.2   -33.5
    nets over 1 ps: clock_gate_enable 14, input_port 70, output_port 74, reset 15, scan_en 46,
    tile_internal 12048

    tile, early at FF
    _03513_    tile_internal      _21960_/Y                                         +28.7   -26.1
    _03564_    tile_internal      _22004_/Y                                         +25.3   -23.5
    _14963_    tile_internal      _31938_/SN                                        +24.3   -21.9
    _14887_    tile_internal      _31868_/Y                                         +14.4   -21.3
    _03501_    tile_internal      _21950_/Y                                         +23.1   -21.2
    _01897_    clock_gate_enable  _20452_/Y                                         +19.6   -20.6
    net320     tile_internal      rebuffer328/Y                                     +23.9   -20.2
    _14966_    tile_internal      _31940_/SN                                        +17.6   -20.1
    _01901_    clock_gate_enable  _20456_/Y                                         +17.3   -20.0
    _15210_    tile_internal      _32135_/SN                                        +15.3   -19.8
    _10485_    tile_internal      _28153_/SN                                        +37.5   -19.7
    _05175_    tile_internal      _23381_/Y                                         +24.9   -19.5
    net1163    tile_internal      rebuffer1171/Y                                    +21.2   -19.4
    _15208_    tile_internal      _32134_/SN                                        +17.2   -19.3
    _15152_    tile_internal      _32098_/SN                                        +14.4   -19.2
    _01894_    clock_gate_enable  _20449_/Y                                         +21.5   -19.2
    net445     tile_internal      rebuffer453/Y                                     +22.1   -19.1
    net443     tile_internal      rebuffer451/Y                                     +31.9   -18.8
    net351     tile_internal      rebuffer359/Y                                     +22.9   -18.5
    net275     tile_internal      rebuffer283/Y                                     +21.1   -18.3
    nets over 1 ps: clock_gate_enable 14, output_port 60, reset 11, tile_internal 9263

    top, late at SS
    _09933_    history            _15953_/Y                                        +169.9   -84.5
    _08153_    band_into_tile     _14177_/Y                                        +137.8   -71.1
    _00793_    deskew_memory      g_buffer[1].u_buffer.read_data[39]$_DFF_P_/QN    +135.9   -50.1
    _07614_    clock_gate_enable  _13638_/Y                                        +135.3   -66.9
    _00246_    band_into_tile     g_band[2].in_band_data[42]$_DFF_P_/QN            +133.2   -51.5
    _00359_    band_into_tile     g_band[4].cfg_band_data[10]$_DFF_P_/QN           +132.7   -50.1
    _09790_    output_merge       _15814_/Y                                        +131.2   -70.8
    _00274_    band_into_tile     g_band[3].cfg_band_data[6]$_DFF_P_/QN            +128.0   -54.3
    _00593_    band_into_tile     g_band[7].cfg_band_data[1]$_DFF_P_/QN            +127.5   -53.1
    _07455_    history            _13479_/Y                                        +127.3   -54.5
    _00358_    band_into_tile     g_band[4].cfg_band_data[9]$_DFF_P_/QN            +127.0   -47.5
    _09978_    history            _15998_/Y                                        +126.4   -70.5
    _08159_    band_into_tile     _14183_/Y                                        +125.9   -84.7
    _00026_    band_into_tile     g_band[0].cfg_band_data[9]$_DFF_P_/QN            +125.3   -51.3
    _00596_    band_into_tile     g_band[7].cfg_band_data[4]$_DFF_P_/QN            +124.7   -53.7
    _04075_    band_into_tile     g_band[0].cfg_band_we$_DFF_P_/QN                 +123.5   -47.6
    _00360_    band_into_tile     g_band[4].cfg_band_data[11]$_DFF_P_/QN           +123.2   -45.7
    _00599_    band_into_tile     g_band[7].cfg_band_data[7]$_DFF_P_/QN            +122.6   -52.7
    _00349_    band_into_tile     g_band[4].cfg_band_data[0]$_DFF_P_/QN            +122.4   -47.0
    _00869_    deskew_memory      g_buffer[2].u_buffer.read_data[51]$_DFF_P_/QN    +122.2   -53.2
    nets over 1 ps: band_into_tile 4615, band_over_tile 21, clock_gate_enable 48,
    config_decoder 1317, deskew_memory 3556, feeder 3042, freeze_lock 71, history 2262,
    input_port 356, output_merge 2812, output_port 565, reset 134, scan_en 225, top_logic 390

    top, early at FF
    _09628_    output_merge       _15652_/Y                                         +12.2   -40.7
    net5607    history            rebuffer5617/Y                                    +41.7   -39.0
    net5818    output_merge       rebuffer5945/Y                                    +39.5   -38.8
    _09107_    output_merge       _15131_/Y                                         +31.9   -37.9
    net4444    history            rebuffer4454/Y                                    +37.4   -37.5
    net5703    clock_gate_enable  rebuffer5713/Y                                    +52.3   -36.2
    net2544    history            rebuffer2554/Y                                    +25.2   -35.4
    _08159_    band_into_tile     _14183_/Y                                         +56.9   -35.3
    _06023_    band_into_tile     _12047_/Y                                         +45.0   -35.1
    net5654    clock_gate_enable  rebuffer5664/Y                                    +28.0   -34.9
    net2232    band_into_tile     rebuffer2242/Y                                    +23.0   -34.8
    _09950_    history            _15970_/Y                                         +54.7   -34.8
    net5706    history            rebuffer5716/Y                                    +47.9   -34.7
    _06363_    band_into_tile     _12387_/Y                                         +46.7   -34.5
    net5090    band_into_tile     rebuffer5100/Y                                    +49.2   -34.3
    net5604    history            rebuffer5614/Y                                    +48.3   -33.7
    net4346    history            rebuffer4356/Y                                    +41.3   -33.3
    _09955_    history            _15975_/Y                                         +52.8   -33.2
    net4449    band_into_tile     rebuffer4459/Y                                    +34.7   -33.0
    net5827    band_into_tile     rebuffer5954/Y                                    +24.8   -33.0
    nets over 1 ps: band_into_tile 3872, band_over_tile 21, clock_gate_enable 48,
    config_decoder 871, deskew_memory 2805, feeder 2271, freeze_lock 46, history 1711,
    output_merge 2072, output_port 547, reset 102, top_logic 310

No clock net had a delta over 1 ps at either level: the term leaves clock nets alone at this
kit's voltage. ``scan_en`` nets are slowed (46 in the tile, 225 in the top) but never
hastened, and reset nets both. The band buses into the tiles and the history and deskew
paths of the top carry the largest deltas, up to 170 ps on one history net.

Not analysed
------------

- Glitch noise on quiet nets. The router has no report of it, so no net was checked for a
  pulse that could flip a register or a clock gate.
- Coupling between the levels. Each level's parasitics come from its own extraction, with
  the tile as an abstract at the top, so the top's M7 wires over the tiles and the tiles'
  M6 wires under them couple in neither file.
- Clock nets. The term gave them no delta, and their double-spaced root routes were not
  analysed apart.
- A coupling term that follows extracted couplings. The router's does not (see the case).

Cures
-----

A crosstalk repair now follows the Vt swap in the ECO of each level
(``tools/crosstalk_repair.tcl``). It times setup at SS and hold at FF in the coupled reading
and runs the router's routed-timing repair for up to eight rounds, with incremental routing
and the undoing of rounds that lose. The closed databases and the committed constraints are
unchanged, and the ECO's ``[frozen]`` tables keep logic, clock tree, pins, pin order, outline
and ports.

========================  =============  =============================================
setting                   tile / top     reason
========================  =============  =============================================
setup margin              5 / 5 ps       the router's extraction reads setup a few ps
                                         below sign-off's
hold margin               5 / 0 ps       at 5 ps the top's repair placed 750 delay cells
                                         on inputs and memory pins
scan guard                80 / 80 ps     the flat reading (below)
threshold voltage swaps   no / yes       leakage goals
========================  =============  =============================================

Tries that were read and set aside, each an ECO of the release 1.0 closed layouts in a work
clone, measured as above:

=============================================  =========================================
try                                            result
=============================================  =========================================
routed repair without ``-all_gains``           no setup round (RCX-0970): far from target
tile repair with Vt swaps                      2,046 swaps, TT leakage up by a third,
                                               past the goal
top repair, hold margin 5 ps                   750 hold buffers in the first round
first repair, no guard                         flat: setup -67.2 ps on 17 endpoints, all
                                               functional paths through scan ports
                                               (``scan_out[0]`` from ``u_tile_0``), hold
                                               -4.8 ps at ``cr_freeze[1]``
hold guard of 23-25 ps on the top's inputs     1,282 hold buffers, then plain setup
                                               -1.9 ps at ``cr_freeze[3]`` (65% budget)
freeze registers moved beside their ports      coupled setup -28.3 ps, hold -6.6 ps
top without Vt swaps                           coupled setup -69.5 ps on 265 endpoints
scan guard 100 ps, top with SLVT               top leakage 1.3077 mW, over its 1.30 goal
scan guard 100 ps, top LVT only                flat plain hold -0.8 ps
freeze input paths held fixed                  top coupled setup -7.0 ps at
                                               ``cr_freeze[5]``
=============================================  =========================================

The scan guard tightens the functional budget of the scan ports by 80 ps inside the repair.
The tile's and the top's scan ports each take the whole 40% budget, so the top's scan
wiring between a tile's chain end and a top scan port has no budget of its own; the flat
reading showed it first.

The repair mends the failing paths by sizing up and buffering along them, so the deltas of
the nets themselves barely change: the history net ``_09933_`` still reads +169.9 ps late.
No bus was spaced, shielded or moved to another layer: the router has no spacing or
shielding command, and ``set_net_routing`` takes only layers and lengths, which were not
tried on the band buses.

After the repair
----------------

Hand-off of commit f94fb16 (work clone, ``make handoff crosstalk``):

=========  =====  ======  ==========  ==============  ==============
level      mode   check   plain       coupled         coupled_fitted
=========  =====  ======  ==========  ==============  ==============
tile       func   setup   +28.9       +13.7           +13.5
tile       func   hold    +6.6        +5.6            +5.6
tile       shift  hold    +6.6        +5.6            +5.6
top        func   setup   +51.9       +28.7           +19.4
top        func   hold    +6.3        +4.7            -26.2 (52)
top        shift  hold    +6.3        +4.7            -26.2 (52)
flat       func   setup   +28.9       +3.6            +2.3
flat       func   hold    +1.8        -4.1 (4)        -26.2 (63)
flat       shift  hold    +1.8        -4.1 (4)        -26.2 (63)
=========  =====  ======  ==========  ==============  ==============

Every level reading is non-negative. The flat hierarchy's coupled hold misses by up to
4.1 ps at four top inputs: ``cr_freeze[7]``, ``cr_freeze[2]``, ``cr_freeze[1]`` and the
``in_data`` bit into ``u_feeder.word_data[35]``. Flat timing counts the port budgets from the
mean clock arrival of every register, tiles included, which at FF lies 23 ps before the
top's own reference, from which the hand-off's constraints count and at which the coupled
hold is +4.7 ps. The freeze inputs' 65% budget leaves them about 20 to 30 ps of coupled
setup at SS, and each try to pad them against the earlier reference broke that setup
(above). The two rows stand in ``signoff/pending``. With the fitted terms on, reported
apart, the top's coupled hold reads -26.2 ps on 52 endpoints; they were not repaired for.

The plain hold at FF fell at both levels, since the upsized drivers shorten short paths too:
sign-off's tile hold from +9.7 to +6.6 ps and the top's from +9.0 to +6.3 ps, and flat hold
from +3.1 to +1.6 ps (OpenSTA, hand-off checks).

Cost against release 1.0
------------------------

Sign-off's figures of the ECO configurations in the work clone, at TT:

=====================  ===================  ===================
figure                 tile                 top
=====================  ===================  ===================
placed cells           19,842 -> 20,042     20,405 -> 21,422
cells added, resized   200, 8,570           1,017, 1,813
cell area              2,692.5 -> 2,753.7   2,675.7 -> 2,783.1
                       um2 (+2.3%)          um2 (+4.0%)
power, workload        9.64 -> 10.05 mW     180.1 -> 183.7 mW
leakage                0.0298 -> 0.0365 mW  1.292 -> 1.294 mW
                       (goal 0.0379)        (goal 1.30)
SLVT, RVT              13.5%, 72.2% ->      0.1%, 97.9% ->
                       13.4%, 72.4%         0.5%, 96.2%
IR drop, worst rail     0.36 -> 0.40%        1.65 -> 1.65%
=====================  ===================  ===================

The tile's 200 cells are 157 hold buffers and 43 repeaters, with about 3,900 cells sized up;
the top's 1,017 are 226 hold buffers and 791 repeaters, with about 400 cells moved to a
faster flavour. The top's power and leakage rest on the memories' typical-only views and are
estimates. Both ECO configurations gave SIGNOFF PASS in the work clone, and the hand-off
timing agreed with them within 2 ps in all twelve sessions. Release 1.1 repeats all of it
from a clean clone (release_1_1).
