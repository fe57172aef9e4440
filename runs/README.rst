Runs
====

Each row is a run that decided something. Setup slack is at SS, hold at FF unless marked,
both with 5% derates and the specification's uncertainty. Records of the runs are in
``records/``.

=====================  =======  ======  ==============  =========  =====  ==========  ========  =====  ==================
run                    commit   level   stage reached   WNS (ps)   TNS    hold (ps)   overflow  DRC    area
=====================  =======  ======  ==============  =========  =====  ==========  ========  =====  ==================
first_synthesis        4592562  tile    synthesis       n/a        n/a    n/a         n/a       n/a    18,084 cells, 2,405 um2
tile_placement         bf9d042  tile    placement       +36.7      0      +5.1 (SS)   n/a       n/a    62.9%, 67 x 67 um
tile_placement         bf9d042  tile    routed          +27.1      0      +11.2       0         0      64%, 67 x 67 um
top_placement          67605c6  top     placement       +74.0      0      -9.2 (SS)   n/a       n/a    58.6%, 388 x 198 um
tile_power_grid        084d70f  tile    routed          +22.7      0      +9.9        0         0      64.2%, 67 x 67 um
tile_signoff           084d70f  tile    sign-off        +22.7      0      +9.9        0         0      64.2%, 67 x 67 um
tile_handoff           084d70f  tile    views, scan     n/a        n/a    n/a         n/a       n/a    n/a
tile_signoff           544c59e  tile    sign-off        +30.1      0      +9.7        0         0      SIGNOFF PASS
top_clock_tree         e62fe0a  top     clock tree      +44.3      0      +10.0 (SS)  n/a       n/a    59.8%, 388 x 198
top_route              e62fe0a  top     routed          +71.9      0      +10.2       0         0      35,517 cells
top_signoff            e62fe0a  top     sign-off        +71.9      0      +10.2       0         0      IR 2.92%, FAIL
top_signoff            e62fe0a  top     sign-off        +40.4      0      +11.3       0         0      IR 1.66%, PASS
top_handoff            e62fe0a  top     flat timing     +21.1      0      +6.1        n/a       n/a    35,120 cells
leakage_eco            7352077  tile    ECO sign-off    +8.8       0      +9.7        0         0      SIGNOFF PASS
top_buffers            f8c3451  top     sign-off        +43.4      0      +9.0        0         0      20,405 cells, PASS
leakage_eco            f8c3451  top     ECO sign-off    +13.5      0      +9.0        0         0      SIGNOFF PASS
release_1_0            792ee41  tile    sign-off        +30.1      0      +9.7        0         0      SIGNOFF PASS
release_1_0            792ee41  top     sign-off        +43.4      0      +9.0        0         0      SIGNOFF PASS
release_1_0            792ee41  tile    ECO hand-off    +8.8       0      +9.7        0         0      SIGNOFF PASS
release_1_0            792ee41  top     ECO hand-off    +13.5      0      +9.0        0         0      SIGNOFF PASS
release_1_0            792ee41  top     flat, hand-off  +8.8       0      +3.1        n/a       n/a    155,893 cells
crosstalk              792ee41  tile    coupled, 1.0    -120.7     n/a    -8.3        n/a       n/a    estimate, 432 ends
crosstalk              792ee41  top     coupled, 1.0    -234.1     n/a    -3.6        n/a       n/a    estimate, 393 ends
crosstalk              f94fb16  tile    ECO sign-off    +30.4      0      +6.6        0         0      20,042 cells, PASS
crosstalk              f94fb16  top     ECO sign-off    +51.9      0      +6.3        0         0      21,422 cells, PASS
crosstalk              f94fb16  flat    coupled         +3.6       n/a    -4.1        n/a       n/a    estimate, pending
release_1_1            f94fb16  tile    sign-off        +30.1      0      +9.7        0         0      SIGNOFF PASS
release_1_1            f94fb16  top     sign-off        +43.4      0      +9.0        0         0      SIGNOFF PASS
release_1_1            f94fb16  tile    ECO hand-off    +30.4      0      +6.6        0         0      SIGNOFF PASS
release_1_1            f94fb16  top     ECO hand-off    +51.9      0      +6.3        0         0      SIGNOFF PASS
release_1_1            f94fb16  top     flat, hand-off  +30.4      0      +1.6        n/a       n/a    181,758 kit cells
input_hold             f94fb16  top     hold budget     +43.4      0      +9.0        n/a       n/a    5,397 hold cells
input_hold             efa4f6b  top     ECO hand-off    n/a        n/a    -0.8 flat   n/a       n/a    make signoff stopped
release_1_2            7156ed6  tile    sign-off        +30.1      0      +9.7        0         0      SIGNOFF PASS
release_1_2            7156ed6  top     sign-off        +57.1      0      +5.7        0         0      17,605 cells, PASS
release_1_2            7156ed6  tile    ECO hand-off    +30.4      0      +6.6        0         0      SIGNOFF PASS
release_1_2            7156ed6  top     ECO hand-off    +56.8      0      +13.3       0         0      21,015 cells, PASS
release_1_2            7156ed6  top     flat, hand-off  +30.4      0      +6.6        n/a       n/a    coupled hold -3.0
release_1_3            eb9972c  tile    sign-off        +23.8      0      +10.5       0         0      SIGNOFF PASS
release_1_3            eb9972c  top     sign-off        +12.7      0      +2.3        0         0      17,761 cells, PASS
release_1_3            eb9972c  tile    ECO sign-off    +27.1      0      +6.7        0         0      SIGNOFF PASS
release_1_3            eb9972c  top     ECO sign-off    +22.7      0      +2.8        0         0      18,098 cells, PASS
lock_hysteresis_eco    eb9972c  tile    metal ECO       +27.1      0      +6.7        0         0      29 spares, 0 added
release_1_3            eb9972c  top     metal hand-off  +22.7      0      +2.8        0         0      SIGNOFF PASS
release_1_3            eb9972c  top     flat, hand-off  +27.1      0      +2.8        n/a       n/a    coupled -18.7 / -9.2
release_1_3            eb9972c  both    release bars    n/a        n/a    n/a         n/a       n/a    6 of 6 PASS
input_buffer_trial     eb9972c  top     ECO trial       +28.5      0      +2.6        n/a       0      coupled -29.1
drc_windows            eb9972c  tile    DRC, 4 draws    n/a        n/a    n/a         n/a       0      49 of 49 windows
drc_windows            eb9972c  top     DRC, 25 draws   n/a        n/a    n/a         n/a       0      666 of 780 windows
crosstalk_bound        eb9972c  tile    bound reading   -16.0      n/a    +0.4        n/a       n/a    plain +27.0 / +6.7
crosstalk_bound        eb9972c  top     bound reading   -114.8     n/a    -53.5       n/a       n/a    plain +22.7 / +2.9
crosstalk_bound        eb9972c  flat    bound reading   -118.2     n/a    -53.5       n/a       n/a    plain +27.0 / +2.9
crosstalk_fixes        87c9148  top     attempt 1       -105.9     n/a    -65.7       n/a       n/a    estimate -13.3
crosstalk_fixes        87c9148  top     attempt 2       -141.0     n/a    -44.7       n/a       n/a    estimate -41.7
crosstalk_fixes        eb9972c  top     attempt 3       -9.6       n/a    -54.5       n/a       n/a    +6,642 cells
release_1_4            d108ce4  tile    metal hand-off  +27.1      0      +6.7        0         0      SIGNOFF PASS
release_1_4            d108ce4  top     metal hand-off  +22.7      0      +2.8        0         0      SIGNOFF PASS
release_1_4            d108ce4  flat    bound reading   -118.2     n/a    -53.5       n/a       n/a    15 rows pending
release_1_4            d108ce4  both    release bars    n/a        n/a    n/a         n/a       n/a    6 of 6 PASS
release_1_5            7b91ec3  tile    metal hand-off  +27.1      0      +6.8        0         0      SIGNOFF PASS
release_1_5            7b91ec3  tile    bound reading   +10.0      n/a    +0.3        n/a       n/a    nets spaced
release_1_5            7b91ec3  tile    DRC, 4 draws    n/a        n/a    n/a         n/a       0      49 of 49 windows
release_1_5            7b91ec3  top     metal hand-off  +22.7      0      +2.8        0         0      SIGNOFF PASS
release_1_5            7b91ec3  flat    bound reading   -117.8     n/a    -53.5       n/a       n/a    14 rows pending
release_1_5            7b91ec3  both    release bars    n/a        n/a    n/a         n/a       n/a    6 of 6 PASS
grade_paths            7b91ec3  tile    889 ps timing   -28.4      -2969  +10.5       n/a       n/a    release 1.5 closed
grade_paths            7b91ec3  top     889 ps timing   -39.4      -239   +2.2        n/a       n/a    release 1.5 closed
grade_1125             0c498ba  tile    routed          +14.7      0      +11.0       0         n/a    70 of 195 pins moved
grade_1125             7c18c8f  tile    routed          +13.5      0      +9.1        0         n/a    SLVT 30.9%
grade_1125             7c18c8f  tile    sign-off        +18.5      0      +8.2        0         0      power FAIL (941 ps)
grade_1125             980dd78  top     routed          +3.9       0      +1.8        0         n/a    sign-off hold -0.11
grade_1125             78daf49  top     metal hand-off  -13.8      n/a    +6.9        n/a       n/a    flat -6.1 ps
grade_1125             5ac2613  top     metal hand-off  +8.8       n/a    +6.8        n/a       n/a    flat +15.0 / +3.6
grade_1125             5ac2613  top     flat, closed    +10.0      n/a    -1.1        n/a       n/a    cr_freeze[1]
grade_1125             6a2ded0  top     flat, closed    +10.0      n/a    +1.0        n/a       n/a    sign-off hold -0.12
grade_1125             ccc0f22  top     sign-off        +4.0       0      +2.4        0         0      SIGNOFF PASS
grade_1125             ccc0f22  top     flat, hand-off  +15.4      n/a    -0.7        n/a       n/a    cr_freeze[4]
grade_1125             4b13a95  top     flat, hand-off  +16.8      n/a    +5.8        n/a       n/a    18 readings pending
grade_1125             bcca89f  top     flat, hand-off  +22.6      n/a    -9.6        n/a       n/a    385 spares, not kept
release_1_6            82238fd  tile    sign-off        +18.5      0      +8.2        0         0      1.125 GHz, PASS
release_1_6            82238fd  top     sign-off        +4.0       0      +2.4        0         0      1.125 GHz, PASS
release_1_6            82238fd  tile    ECO sign-off    +22.6      0      +6.9        0         0      1.125 GHz, PASS
release_1_6            82238fd  top     ECO sign-off    +9.7       0      +6.0        0         0      1.125 GHz, PASS
release_1_6            92e8111  tile    metal hand-off  +22.6      0      +6.9        0         0      1.125 GHz, PASS
release_1_6            92e8111  top     metal hand-off  +9.7       0      +6.0        0         0      1.125 GHz, PASS
release_1_6            82238fd  flat    hand-off        +16.8      n/a    +5.8        n/a       n/a    18 rows pending
release_1_6            82238fd  both    1.0625 GHz      n/a        n/a    n/a         n/a       n/a    equal to 1.5
release_1_7            1593350  tile    patched closed  +26.7      0      +9.2        0         0      SIGNOFF PASS
release_1_7            1593350  tile    patched ECO     +30.2      0      +6.4        0         0      SIGNOFF PASS
release_1_7            1593350  top     patched ECO     +22.0      0      +2.4        0         0      SIGNOFF PASS
release_1_7            1593350  flat    patched flat    +25.4      0      +2.4        n/a       n/a    passed
release_1_7            1593350  tile    1125 closed     +17.9      0      +9.4        0         0      SIGNOFF PASS
release_1_7            1593350  tile    1125 ECO        +25.5      0      +6.2        0         0      SIGNOFF PASS
release_1_7            1593350  top     1125 ECO        +7.7       0      +3.0        0         0      SIGNOFF PASS
release_1_7            1593350  flat    1125 flat       +17.1      0      +2.9        n/a       n/a    passed
release_1_7            ddd1be5  both    frozen, 8 runs  n/a        n/a    n/a         n/a       n/a    8 of 8 PASS
=====================  =======  ======  ==============  =========  =====  ==========  ========  =====  ==================

The row with 385 spares ran on bcca89f with the released spare centres added, which the
record of the grade describes and which was not kept.

The top's first sign-off run (IR 2.92%) was made on the RTL of commit 67b7699, before the
configuration bus of the tiles was narrowed; every later top row is on the RTL of 544c59e.
The top's flow scripts of these runs landed in e62fe0a.
