Crosstalk bound from the extracted couplings
============================================

The router's crosstalk estimate weighs each neighbour by its timing window, and the coupling
case showed that it does not follow the extracted couplings (crosstalk). A second reading,
the bound, now stands beside it in ``make crosstalk``. It takes the hand-off parasitics of each
session and times them with every coupling capacitance grounded at twice its value on the
late side and at none of it on the early side, as if every neighbour switched against the
victim for setup and with it for hold, whenever it switches. No timing window enters. This
record reads both on the release 1.3 hand-off, before any change to the flow.

Method
------

The bound uses the timer's own SPEF reading. After the four readings of the estimate, each
session reads its SPEF again with ``read_spef -max -coupling_reduction_factor 2`` and
``read_spef -min -coupling_reduction_factor 0``, each tile instance too in the flat sessions.
A neutral pass first reads both sides with factor 1 (``bound_neutral``), and
``flow/scripts/crosstalk_table.py`` fails unless it equals the plain reading. It equalled it to
0.1 ps in all twelve sessions. The table script fails on a negative bound that
``signoff/pending`` does not list under ``crosstalk-bound-LEVEL-MODE-CORNER-CHECK``. It also
gives each listed net's coupling share of its total capacitance (from the SPEF), the layer
that carries most of its wire, the wire's length and its driver.

The script was seen to fail on bad input: on the release 1.3 summaries before the bound's
pending rows were written (eleven NEGATIVE lines), on a summary whose ``bound_neutral``
setup was changed by 1 ps ("the bound_neutral reading differs from the plain one"), on a
summary without the ``bound_neutral`` line, on a classes file of three fields and on a SPEF
file cut before its first net.

Coupling case
-------------

The coupling case (``tests/cases/crosstalk``) had a near pair in rows 1.08 um apart, which is
22 tracks of M4. The extraction lists no coupling there at all (``Net near_a: 19.3991 fF,
coupled 0.0000``), so the estimate's +131.6 ps on ``near_a`` comes from its window term
alone. The case now adds a middle pair 16 um apart and an adjacent pair, ``beside_g`` and
``beside_h``, side by side in one row, whose extraction couples 32.6 of ``beside_g``'s
45.2 fF. Its parasitics are extracted again with their couplings listed, written as SPEF and
read back for the bound. The case fails unless the bound moves ``beside_g`` by more than 5 ps
each way and moves the near, middle and far pairs by less than 0.5 ps::

    coupling case bound beside_g  late 224.40 -> 371.42 ps (+147.02), early 198.79 -> 69.34 ps (-129.45)
    coupling case bound near_a    late 110.25 -> 110.25 ps (+0.00), early 104.87 -> 104.87 ps (+0.00)
    coupling case bound middle_e  late 110.25 -> 110.25 ps (+0.00), early 104.87 -> 104.87 ps (+0.00)
    coupling case bound far_c     late 110.25 -> 110.25 ps (+0.00), early 104.87 -> 104.87 ps (+0.00)
    coupling case: pass

The estimate's readings of the case are unchanged (+131.6, +86.2 and +7.1 ps on ``near_a``).
The bound's check failed once, on a first version that wrote the SPEF from the extraction
made for timing. That file grounds every coupling, so the bound moved no wire::

    coupling case bound beside_g  late 224.40 -> 224.40 ps (+0.00), early 198.79 -> 198.79 ps (+0.00)
    FAIL the bound does not move beside_g beside its neighbour

Release 1.3 readings
--------------------

Setup at SS and hold at FF, worst slack in ps with failing ends, from the hand-off of
release 1.3 (the release record's build, and a build of the same flow in the working
checkout, which gave equal summaries). The estimate is the ``coupled`` reading.

==========  ======  =======================  =======================  =======================
Level       Mode    Plain, setup / hold      Estimate, setup / hold   Bound, setup / hold
==========  ======  =======================  =======================  =======================
ptr_tile    func    +27.0 / +6.7             +2.0 / +5.4              -16.0 (1) / +0.4
ptr_tile    shift   +1,676.6 / +6.7          +1,614.4 / +5.4          +1,650.8 / +0.4
ptr_top     func    +22.7 / +2.9             -30.4 (7) / +0.2         -114.8 (175) / -53.5 (2,506)
ptr_top     shift   +2,561.0 / +2.9          +2,489.8 / +0.2          +2,463.1 / -53.5 (2,506)
flat        func    +27.0 / +2.9             -18.7 (8) / -9.2 (44)    -118.2 (212) / -53.5 (2,128)
flat        shift   +2,557.3 / +2.9          +2,433.8 / -9.2 (44)     +2,427.2 / -53.5 (2,128)
==========  ======  =======================  =======================  =======================

Hold at SS under the bound is -62.8 ps at the top and flat (462 and 618 ends), where the
plain reading is +20.8 and +17.5 ps. The tile's one miss is the lock hysteresis path that the
metal-only ECO built through ten spare gates (``u_config.lock_threshold[4]`` into
``u_lock_detector.lock``): its x1 drivers carry up to 10.7 fF, and the same end read +364.7
ps under the bound in the leakage-ECO tile (review case X5).

The bound's worst paths all show the clock tree. On the top's worst setup path
(``u_feeder.word_data[41]`` into ``u_cfg_decoder.log_row[6]``) the launch clock arrives at
412.4 ps and the capture clock at 287.3 ps, with 19.1 ps of common-path credit. On its worst
hold path at SS (``g_buffer[7].u_buffer.overflow`` into ``read_data[61]``, one unit) the launch
clock arrives at 287.2 and the capture clock at 423.3 ps. At FF the worst hold is a scan path
between the deskew buffers of subcarriers 7 and 6, with the clocks at 170.8 and 267.3 ps. The
estimate gives no clock net any delta, so none of this shows in it.

By class of net
---------------

Coupling share is the mean over a class of each net's coupling capacitance over its total.
The counts are nets whose delay moves by over 1 ps, late at SS and early at FF, and the
extremes are the largest late and early delta of one net.

``ptr_top``:

==================  =====  ======  ===============  ===============  ================  ================
Class               Nets   Share   Late >1 ps,      Early >1 ps,     Largest late,     Largest early,
                                   est. / bound     est. / bound     est. / bound      est. / bound
==================  =====  ======  ===============  ===============  ================  ================
band_into_tile      4,414  47%     4,382 / 3,863    3,902 / 3,400    +145.4 / +86.4    -36.5 / -43.7
band_over_tile      33     17%     33 / 30          32 / 26          +95.1 / +24.8     -20.7 / -18.1
clock               467    27%     0 / 382          0 / 296          0.0 / +14.1       0.0 / -11.2
clock_gate_enable   48     52%     48 / 46          48 / 46          +98.4 / +74.0     -35.3 / -33.2
config_decoder      1,786  45%     1,354 / 1,607    958 / 1,220      +104.1 / +67.9    -32.4 / -34.1
deskew_memory       4,048  40%     3,183 / 3,088    2,477 / 2,396    +119.1 / +87.6    -30.2 / -87.6
feeder              2,476  35%     2,257 / 1,566    1,457 / 924      +115.2 / +51.8    -35.3 / -24.8
freeze_lock         87     31%     77 / 55          50 / 44          +103.8 / +69.8    -29.2 / -31.8
history             2,075  47%     2,058 / 1,864    1,671 / 1,582    +128.6 / +91.7    -35.1 / -58.1
input_port          567    30%     367 / 184        0 / 105          +23.2 / +32.7     0.0 / -15.8
output_merge        2,618  42%     2,584 / 2,240    1,887 / 1,814    +141.1 / +87.5    -44.5 / -39.4
output_port         567    39%     564 / 492        553 / 437        +95.9 / +37.3     -22.6 / -17.8
reset               150    47%     142 / 131        115 / 122        +128.5 / +57.7    -33.4 / -33.8
scan_en             399    47%     247 / 155        0 / 156          +40.7 / +19.2     0.0 / -19.2
top_logic           576    24%     251 / 157        208 / 99         +64.2 / +33.9     -15.7 / -17.2
==================  =====  ======  ===============  ===============  ================  ================

``ptr_tile``:

==================  ======  ======  ===============  ===============  ================  ================
Class               Nets    Share   Late >1 ps,      Early >1 ps,     Largest late,     Largest early,
                                    est. / bound     est. / bound     est. / bound      est. / bound
==================  ======  ======  ===============  ===============  ================  ================
clock               137     26%     0 / 77           0 / 24           0.0 / +4.4        0.0 / -2.1
clock_gate_enable   14      39%     14 / 14          14 / 14          +34.8 / +20.2     -18.8 / -9.7
input_port          88      44%     70 / 64          0 / 50           +8.7 / +8.9       0.0 / -4.3
output_port         102     37%     69 / 83          58 / 61          +13.6 / +12.2     -8.0 / -5.5
reset               15      38%     15 / 12          11 / 11          +30.5 / +15.2     -8.7 / -7.4
scan_en             85      34%     43 / 12          0 / 12           +6.8 / +3.6       0.0 / -3.6
tile_internal       21,675  34%     11,760 / 12,176  9,296 / 6,819    +67.6 / +45.2     -21.4 / -12.1
==================  ======  ======  ===============  ===============  ================  ================

On data nets the estimate's largest deltas exceed the bound's, because its term also slows
edges by their slew and input. The bound moves every clock net that has neighbours, and the
estimate none. The deskew memories' read data runs 180 to 350 um on M2 and M4 from the macro
pins, and the bound takes up to 87.6 ps off it at FF.

Clock nets
----------

The top's tree has 467 clock nets with 18.5 mm of wire. The tree builder gives its upper
levels, 166 nets with 10.4 mm of wire, a rule of double width and spacing (``CTS_NDR_0``), and
the 301 leaf nets none. Both kinds couple a quarter of their capacitance (25.7% and 28.3%),
since the ruled nets are long runs on M6 and M7 beside other long wires. Under the bound a
single net moves by up to +14.1 ps late and -14.4 ps early. At the four registers of the top's
worst setup and hold paths at SS the clock arrives 34.9 to 49.4 ps later on the late side and
35.2 to 49.3 ps earlier on the early side than in the plain reading (late 373.5 to 388.4 ps,
early 325.4 to 338.3 ps plain), which a separate session of the router read from the same
files. With the 5% derates that gives the 125 to 136 ps between launch and capture clocks on
those paths, against under 20 ps of common-path credit. The
tile's 137 clock nets couple 26% and move by at most +4.4 ps. The tree needs a rule of wider
spacing on every level, leaves included, or another way to take its wires away from
neighbours, before the top's bound can close.

Largest deltas
--------------

Each list gives the 20 nets with the largest delta of one reading, from ``report.txt``.

Top, late at SS, estimate:

::

    net                    class               late ps  early ps share lay  wire um driver
    _00277_                band_into_tile     +145.4    -63.5   78% M6    50.6 g_band[3].cfg_band_data[9]$_DFF_P_/QN
    _00269_                band_into_tile     +145.0    -63.3   75% M6    54.9 g_band[3].cfg_band_data[1]$_DFF_P_/QN
    _04087_                band_into_tile     +144.2    -59.2   77% M6    53.3 g_band[4].cfg_band_we$_DFF_P_/QN
    _07975_                band_into_tile     +141.8    -88.3   75% M6    50.5 _14004_/Y
    _00274_                band_into_tile     +141.5    -61.6   76% M4    54.9 g_band[3].cfg_band_data[6]$_DFF_P_/QN
    _09878_                output_merge       +141.1    -73.2   74% M4    57.6 _15907_/Y
    _08236_                band_into_tile     +140.7    -71.3   73% M6    65.3 _14265_/Y
    _09860_                output_merge       +140.4    -70.7   69% M6    63.0 _15889_/Y
    net3318                output_merge       +139.3    -62.6   61% M6    75.9 rebuffer3328/Y
    _07993_                band_into_tile     +137.2    -86.7   77% M4    51.9 _14022_/Y
    _04098_                band_into_tile     +135.6    -53.8   73% M5    50.4 g_band[7].in_band_valid$_DFF_P_/QN
    _00275_                band_into_tile     +135.4    -58.7   70% M6    56.4 g_band[3].cfg_band_data[7]$_DFF_P_/QN
    _00281_                band_into_tile     +134.5    -58.2   71% M6    57.7 g_band[3].cfg_band_address[0]$_DFF_P_/QN
    _10144_                history            +128.6    -73.6   74% M6    49.6 _16169_/Y
    _03285_                reset              +128.5    -55.7   65% M4    59.5 u_output_merge.first_word[9]$_DFF_P_/QN
    net1043                reset              +128.0    -79.0   39% M2    64.6 input1048/Y
    _09864_                output_merge       +126.8    -77.0   79% M4    53.8 _15893_/Y
    _04277_                band_into_tile     +125.7    -54.4   79% M6    86.2 u_tile_1/hist_data[22]
    _00283_                band_into_tile     +124.8    -53.6   77% M6    43.5 g_band[3].cfg_band_address[2]$_DFF_P_/QN
    _07937_                band_into_tile     +123.7    -61.6   61% M4    62.0 _13966_/Y

Top, late at SS, bound:

::

    net                    class               late ps  early ps share lay  wire um driver
    net2114                history             +91.7    -91.6   78% M6    84.0 rebuffer2124/Y
    _05432_                deskew_memory       +87.6    -87.6   47% M4   352.8 g_buffer[7].u_buffer.u_sram.u_macro/rdata_out[45]
    net3527                output_merge        +87.5    -87.5   78% M6    39.2 rebuffer3537/Y
    net4548                history             +87.2    -87.8   80% M4    44.5 rebuffer4558/Y
    _05426_                deskew_memory       +86.5    -86.5   50% M4   313.9 g_buffer[7].u_buffer.u_sram.u_macro/rdata_out[39]
    _07993_                band_into_tile      +86.4    -87.5   77% M4    51.9 _14022_/Y
    net4553                history             +85.4    -85.1   81% M6    45.5 rebuffer4563/Y
    net5665                history             +85.3    -86.8   78% M4    80.9 rebuffer5675/Y
    net4534                history             +84.8    -85.2   79% M6    47.7 rebuffer4544/Y
    net2224                band_into_tile      +84.8    -86.8   82% M6    76.1 rebuffer2234/Y
    _07975_                band_into_tile      +82.6    -84.7   75% M6    50.5 _14004_/Y
    net2166                history             +82.2    -81.6   84% M4    76.5 rebuffer2176/Y
    net1888                output_merge        +81.2    -84.2   77% M6    77.7 rebuffer1898/Y
    net4666                history             +79.6    -79.3   78% M4    41.1 rebuffer4676/Y
    net2691                history             +79.2    -79.4   78% M6    34.0 rebuffer2701/Y
    net2339                history             +79.2    -75.1   73% M6    80.5 rebuffer2349/Y
    net4644                history             +78.7    -78.8   81% M6    63.8 rebuffer4654/Y
    net4630                history             +78.4    -73.9   76% M4    46.9 rebuffer4640/Y
    net4653                history             +78.4    -78.7   71% M6    39.4 rebuffer4663/Y
    _10150_                history             +78.2    -80.1   84% M4    45.6 _16175_/Y

Top, early at FF, estimate:

::

    net                    class               late ps  early ps share lay  wire um driver
    _09156_                output_merge        +32.8    -44.5   56% M5    32.7 _15185_/Y
    _09953_                output_merge        +34.2    -41.0   73% M6    52.3 _15978_/Y
    _07975_                band_into_tile      +71.5    -36.5   75% M6    50.5 _14004_/Y
    _07993_                band_into_tile      +69.4    -35.8   77% M4    51.9 _14022_/Y
    _07664_                clock_gate_enable    +45.9    -35.3   59% M4    57.8 _13693_/Y
    net809                 feeder              +37.4    -35.3    8% M6    68.3 input814/Y
    net5958                history             +43.5    -35.1   84% M4    29.7 rebuffer5968/Y
    net4167                band_into_tile      +34.8    -34.5   80% M4    30.8 rebuffer4177/Y
    net6012                output_merge        +60.0    -34.4   80% M4    31.7 rebuffer6022/Y
    net4655                history             +41.9    -34.2   64% M6    56.2 rebuffer4665/Y
    net4553                history             +44.3    -34.0   81% M6    45.5 rebuffer4563/Y
    net3527                output_merge        +43.1    -34.0   78% M6    39.2 rebuffer3537/Y
    net4534                history             +45.6    -34.0   79% M6    47.7 rebuffer4544/Y
    net776                 feeder              +48.2    -33.9    1% M6    71.6 input781/Y
    net4653                history             +40.0    -33.9   71% M6    39.4 rebuffer4663/Y
    net3610                band_into_tile      +37.4    -33.7   77% M4    33.6 rebuffer3620/Y
    _08216_                band_into_tile      +48.4    -33.5   73% M4    45.1 _14245_/Y
    net6225                output_merge        +47.6    -33.4   71% M6    76.5 remap6247/Y
    net6057                reset               +51.9    -33.4   70% M4    36.6 rebuffer6067/Y
    net2691                history             +34.0    -33.3   78% M6    34.0 rebuffer2701/Y

Top, early at FF, bound:

::

    net                    class               late ps  early ps share lay  wire um driver
    _05432_                deskew_memory       +87.6    -87.6   47% M4   352.8 g_buffer[7].u_buffer.u_sram.u_macro/rdata_out[45]
    _05426_                deskew_memory       +86.5    -86.5   50% M4   313.9 g_buffer[7].u_buffer.u_sram.u_macro/rdata_out[39]
    _05399_                deskew_memory       +77.1    -77.1   65% M4   219.4 g_buffer[7].u_buffer.u_sram.u_macro/rdata_out[12]
    _05404_                deskew_memory       +76.5    -76.5   45% M4   330.1 g_buffer[7].u_buffer.u_sram.u_macro/rdata_out[17]
    _05192_                deskew_memory       +74.0    -74.0   60% M2   196.2 g_buffer[3].u_buffer.u_sram.u_macro/rdata_out[61]
    _05431_                deskew_memory       +73.7    -73.7   68% M2   212.3 g_buffer[7].u_buffer.u_sram.u_macro/rdata_out[44]
    _05189_                deskew_memory       +71.3    -71.3   64% M4   195.3 g_buffer[3].u_buffer.u_sram.u_macro/rdata_out[58]
    _05346_                deskew_memory       +71.2    -71.2   71% M4   225.3 g_buffer[6].u_buffer.u_sram.u_macro/rdata_out[23]
    _05347_                deskew_memory       +70.8    -70.8   77% M2   213.2 g_buffer[6].u_buffer.u_sram.u_macro/rdata_out[24]
    _05143_                deskew_memory       +70.7    -70.7   63% M2   191.5 g_buffer[3].u_buffer.u_sram.u_macro/rdata_out[12]
    _05146_                deskew_memory       +68.9    -68.9   65% M4   198.2 g_buffer[3].u_buffer.u_sram.u_macro/rdata_out[15]
    _05152_                deskew_memory       +67.4    -67.4   60% M2   204.2 g_buffer[3].u_buffer.u_sram.u_macro/rdata_out[21]
    _05412_                deskew_memory       +67.4    -67.4   64% M4   225.0 g_buffer[7].u_buffer.u_sram.u_macro/rdata_out[25]
    _05188_                deskew_memory       +66.7    -66.7   55% M2   194.6 g_buffer[3].u_buffer.u_sram.u_macro/rdata_out[57]
    _05184_                deskew_memory       +65.8    -65.8   62% M2   198.2 g_buffer[3].u_buffer.u_sram.u_macro/rdata_out[53]
    _05139_                deskew_memory       +65.5    -65.5   70% M4   213.3 g_buffer[3].u_buffer.u_sram.u_macro/rdata_out[8]
    _05157_                deskew_memory       +64.9    -64.9   57% M4   207.4 g_buffer[3].u_buffer.u_sram.u_macro/rdata_out[26]
    _05145_                deskew_memory       +64.8    -64.8   67% M4   193.1 g_buffer[3].u_buffer.u_sram.u_macro/rdata_out[14]
    _05338_                deskew_memory       +62.8    -62.8   55% M2   229.1 g_buffer[6].u_buffer.u_sram.u_macro/rdata_out[15]
    _05165_                deskew_memory       +62.4    -62.4   58% M2   180.8 g_buffer[3].u_buffer.u_sram.u_macro/rdata_out[34]

Tile, late at SS, estimate:

::

    net                    class               late ps  early ps share lay  wire um driver
    _01770_                tile_internal       +67.6    -33.5   28% M6    48.3 out_data[30]$_DFF_P_/QN
    net455                 tile_internal       +65.7    -48.9   40% M5    18.3 rebuffer463/Y
    _00513_                tile_internal       +64.5    -33.4   28% M6    51.9 g_gradient[1].u_stokes.s1[13]$_DFF_P_/QN
    _00830_                tile_internal       +60.1    -30.2   37% M4    38.8 g_delay[7].entry[31]$_DFF_P_/QN
    _01238_                tile_internal       +55.4    -27.5   38% M6    40.1 g_butterfly[1].u_butterfly.a_xi[13]$_DFF_P_/QN
    _10485_                tile_internal       +54.4    -31.2   17% M5    25.6 _28153_/SN
    _01775_                tile_internal       +53.5    -26.7   28% M6    36.5 out_data[35]$_DFF_P_/QN
    _10752_                tile_internal       +53.0    -35.8   35% M4    16.9 _28348_/SN
    _00127_                tile_internal       +52.2    -24.9   31% M4    33.4 u_angle_update.phi_step[9]$_DFF_P_/QN
    _02364_                tile_internal       +49.3    -22.1   29% M4    14.8 _20871_/SN
    _01130_                tile_internal       +48.1    -23.9   43% M5    34.5 g_delay[6].entry[40]$_DFF_P_/QN
    _15155_                tile_internal       +47.6     -5.8   48% M4     1.8 _32100_/SN
    _00129_                tile_internal       +47.2    -22.8   59% M6    25.4 u_angle_update.phi_step[11]$_DFF_P_/QN
    _00343_                tile_internal       +46.7    -20.9   30% M5    38.2 g_gradient[1].u_gradient.s1_scaled[10]$_DFF_P_/QN
    _01465_                tile_internal       +46.4    -22.1   47% M4    24.1 g_delay[5].entry[24]$_DFF_P_/QN
    _01490_                tile_internal       +46.0    -22.0   67% M5    21.2 u_trig.stage2_trig[8]$_DFF_P_/QN
    net1269                tile_internal       +45.7    -32.2   42% M4    10.7 rebuffer1277/Y
    net275                 tile_internal       +45.4    -39.3   35% M4    34.0 rebuffer283/Y
    _01960_                tile_internal       +45.1    -44.1   43% M4    38.0 _20515_/Y
    _00821_                tile_internal       +44.9    -20.5   54% M6    22.7 g_delay[7].entry[22]$_DFF_P_/QN

Tile, late at SS, bound:

::

    net                    class               late ps  early ps share lay  wire um driver
    _10813_                tile_internal       +45.2    -29.4   56% M6    14.9 _28392_/SN
    _04982_                tile_internal       +35.3    -23.5   67% M5    10.3 _23208_/SN
    _10755_                tile_internal       +33.4    -21.0   54% M4     9.9 _28350_/SN
    _12894_                tile_internal       +33.2    -22.9   60% M5    16.6 _30147_/SN
    _13716_                tile_internal       +32.4    -21.5   55% M4    12.2 _30842_/SN
    _11106_                tile_internal       +31.3    -20.6   57% M3    11.0 _28645_/SN
    _10810_                tile_internal       +30.4    -20.2   40% M6    18.0 _28390_/SN
    _10752_                tile_internal       +28.6    -18.2   35% M4    16.9 _28348_/SN
    _10503_                tile_internal       +27.3    -18.3   46% M5    14.0 _28166_/SN
    _01941_                tile_internal       +24.9    -26.1   71% M6    19.7 _20496_/Y
    eco_lock_19            tile_internal       +24.6    -25.1   51% M4    40.8 spare_09_NAND2x1_0/Y
    eco_lock_24            tile_internal       +22.6    -21.8   51% M4    28.1 spare_03_OAI21x1_0/Y
    _02224_                tile_internal       +22.2    -21.5   60% M6    22.4 _20751_/Y
    _10763_                tile_internal       +21.7    -13.9   55% M4     9.9 _28356_/SN
    _01926_                tile_internal       +21.5    -23.6   58% M6    29.3 _20481_/Y
    _10596_                tile_internal       +21.3    -14.7   56% M5     9.9 _28244_/SN
    net455                 tile_internal       +20.4    -20.6   40% M5    18.3 rebuffer463/Y
    _01928_                tile_internal       +20.3    -21.1   69% M4    17.5 _20483_/Y
    _13662_                tile_internal       +20.2    -13.2   71% M4     5.0 _30795_/SN
    _01894_                clock_gate_enable    +20.2    -20.4   46% M5    63.9 _20449_/Y

Tile, early at FF, estimate:

::

    net                    class               late ps  early ps share lay  wire um driver
    net455                 tile_internal       +27.7    -21.4   40% M5    18.3 rebuffer463/Y
    eco_lock_19            tile_internal       +11.0    -20.0   51% M4    40.8 spare_09_NAND2x1_0/Y
    _15152_                tile_internal       +14.3    -19.2   43% M4    12.2 _32098_/SN
    _14887_                tile_internal       +10.2    -19.0   30% M6    15.6 _31868_/Y
    _01894_                clock_gate_enable    +19.2    -18.8   46% M5    63.9 _20449_/Y
    _01960_                tile_internal       +18.8    -18.6   43% M4    38.0 _20515_/Y
    net1163                tile_internal       +20.4    -18.5   37% M5    44.1 rebuffer1171/Y
    eco_lock_0             tile_internal       +12.3    -18.5   44% M4    27.6 spare_09_INVx1_3/Y
    _01901_                clock_gate_enable    +13.8    -18.5   28% M5    40.5 _20456_/Y
    _01926_                tile_internal       +18.8    -18.2   58% M6    29.3 _20481_/Y
    _15210_                tile_internal       +12.7    -17.8   26% M4    11.4 _32135_/SN
    _15208_                tile_internal       +17.2    -17.7   46% M2     8.6 _32134_/SN
    _01962_                tile_internal       +17.9    -17.6   52% M5    31.1 _20517_/Y
    _15154_                tile_internal       +18.3    -17.6   24% M6    17.9 _32100_/CON
    _14963_                tile_internal       +18.6    -17.1   54% M6    10.1 _31938_/SN
    _01895_                clock_gate_enable     +8.6    -16.9   54% M5    57.2 _20450_/Y
    _03501_                tile_internal       +16.9    -16.8   47% M5    36.9 _21950_/Y
    _01941_                tile_internal       +16.0    -16.6   71% M6    19.7 _20496_/Y
    net275                 tile_internal       +18.6    -16.5   35% M4    34.0 rebuffer283/Y
    net314                 tile_internal       +18.1    -16.0   44% M4    32.0 rebuffer322/Y

Tile, early at FF, bound:

::

    net                    class               late ps  early ps share lay  wire um driver
    _10813_                tile_internal       +18.4    -12.1   56% M6    14.9 _28392_/SN
    _01941_                tile_internal       +10.9    -11.8   71% M6    19.7 _20496_/Y
    eco_lock_19            tile_internal       +10.6    -11.1   51% M4    40.8 spare_09_NAND2x1_0/Y
    _01926_                tile_internal        +9.7    -10.6   58% M6    29.3 _20481_/Y
    _12894_                tile_internal       +15.4    -10.2   60% M5    16.6 _30147_/SN
    _01928_                tile_internal        +9.1     -9.7   69% M4    17.5 _20483_/Y
    _01894_                clock_gate_enable     +9.9     -9.7   46% M5    63.9 _20449_/Y
    _04982_                tile_internal       +14.4     -9.6   67% M5    10.3 _23208_/SN
    _02224_                tile_internal        +9.8     -9.3   60% M6    22.4 _20751_/Y
    _01895_                clock_gate_enable     +8.4     -9.3   54% M5    57.2 _20450_/Y
    eco_lock_24            tile_internal        +9.5     -9.1   51% M4    28.1 spare_03_OAI21x1_0/Y
    _01490_                tile_internal        +8.1     -9.1   67% M5    21.2 u_trig.stage2_trig[8]$_DFF_P_/QN
    _13716_                tile_internal       +13.4     -8.9   55% M4    12.2 _30842_/SN
    _10755_                tile_internal       +13.7     -8.7   54% M4     9.9 _28350_/SN
    _00800_                tile_internal        +7.6     -8.6   71% M5    18.8 g_delay[7].entry[1]$_DFF_P_/QN
    _00011_                tile_internal        +7.6     -8.6   65% M6    19.1 hist_data[10]$_DFF_P_/QN
    net455                 tile_internal        +8.6     -8.5   40% M5    18.3 rebuffer463/Y
    _11106_                tile_internal       +13.0     -8.4   57% M3    11.0 _28645_/SN
    _02130_                tile_internal        +8.0     -8.3   65% M6    20.6 _20670_/Y
    _10810_                tile_internal       +12.4     -8.2   40% M6    18.0 _28390_/SN

What the bound leaves out
-------------------------

* A neighbour that switches the same way and faster than the victim can pull it along by more
  than its whole coupling, which takes the effective coupling below 0 on the early side. The
  bound stops at 0.
* Glitch noise on quiet nets.
* Coupling between the levels, since each level's parasitics come from its own extraction.
* Timing windows. A neighbour that cannot switch near the victim's edge still counts, so the
  bound is pessimistic wherever windows are apart.

Open
----

Eleven readings of the bound are negative on the release 1.3 hand-off and stand in
``signoff/pending`` with their figures: the tile's setup at SS, and at the top and flat the
setup at SS and the hold at SS and FF in both modes.
