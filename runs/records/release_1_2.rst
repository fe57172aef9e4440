Release 1.2
===========

Release 1.2 rebuilds the top's closed database with fewer hold delay cells (input_hold):
no hold repair at global route, a routed hold repair after detailed routing, and the freeze
registers on clock buffers of their own. The ECO's crosstalk repair of the top now keeps
5 ps of hold and swaps no threshold voltage, and the hand-off SPEF files carry an empty date.
The RTL and the tile are unchanged. It was built and judged from a clean clone of commit
7156ed6 with an empty build folder and the locked limits beside the clone, on 8 threads:
``make signoff THREADS=8 SIGNOFF_RECORD=--record`` and then ``make release THREADS=8``.
Later commits change only the documents, the README, ``tools/README.rst`` and ``runs/``,
including ``runs/signoff.csv`` as this run recorded it.

``make signoff`` took 3,862 s of wall time (peak 8.0 GB) and ended with exit 0.
``make release`` then ran sign-off's release bars on the four configurations in 2,546 s,
exit 0, with ``report.json`` marked as a release run for each. Its last lines::

    SIGNOFF PASS ptr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ptr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ptr_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ptr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``.ci/run`` on a clean clone of commit e782522, with an empty home folder, passed in 8 min 6 s.

Sign-off
--------

Last lines of each whole run of ``make signoff``::

    SIGNOFF PASS ptr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ptr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ptr_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ptr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The lock check ran and passed in every configuration, now with the locked testbench and case
files.``record`` is not applicable in these runs because ``--record`` wrote their
figures to ``runs/signoff.csv`` in place of comparing them.

Against release 1.1
-------------------

Both runs are clean builds (release_1_1 at f94fb16). The tile's closed and ECO figures are
equal in both, and its closed GDS and hand-off GDS have the same checksums.

================================  ===============  ===============  ===============  ===============
figure                            top closed 1.1   top closed 1.2   top ECO 1.1      top ECO 1.2
================================  ===============  ===============  ===============  ===============
placed cells                      20,405           17,605           21,422           21,015
hold delay cells                  5,397            2,396            5,623            5,125
  on the input bits               2,245            922              -                -
  on the memory inputs            1,076            818              -                -
  scan chains, others, scan in    2,076            656              -                -
cell area                         2,675.7 um2      2,524.6 um2      2,783.1 um2      2,789.6 um2
TT power, workload                182.05 mW        181.68 mW        183.68 mW        183.68 mW
TT leakage                        1.2942 mW        1.2962 mW        1.2936 mW        1.2927 mW
register latency SS, mean         364.3 ps         364.5 ps         -                -
register skew SS / FF             40.5 / 30.1 ps   46.9 / 31.2 ps   -                -
memory clock pins skew SS / FF    60.3 / 38.7 ps   62.1 / 40.2 ps   -                -
tile clock pins skew SS / FF      5.1 / 9.6 ps     5.1 / 9.2 ps     -                -
sign-off clock skew / port skew   37.0 / 16.8 ps   42.9 / 20.2 ps   36.9 / 17.0 ps   41.4 / 19.5 ps
setup, func SS / FF               +43.4 / +175.9   +57.1 / +177.9   +51.9 / +179.9   +56.8 / +180.6
hold, func SS / FF                +23.9 / +9.0     +25.7 / +5.7     +17.6 / +6.3     +33.1 / +13.3
setup, shift SS                   +2,571.9 ps      +2,564.9 ps      +2,577.3 ps      +2,563.4 ps
IR drop VDD                       1.65%            1.57%            1.65%            1.60%
coupled setup SS / hold FF        -                -                +28.7 / +4.7     +23.7 / +6.2
================================  ===============  ===============  ===============  ===============

Slacks are in ps. The delay-cell classes come from ``make input-hold`` on the closed tops
(release 1.1 counted with the same script on its build). The clock figures by sink group come
from ``build/ptr_top/reports/final_clock.rpt`` and are those of the closed top, whose tree the
ECO keeps. The top's power and leakage rest on the memories' typical-only views and are
estimates: 166.8 mW of the closed top's power is that of its tiles and memories.

Flat timing of the hand-off (ECO tiles in the ECO top), in ps:

========================  ===================  ===================
reading                   release 1.1          release 1.2
========================  ===================  ===================
setup, func SS            +30.4                +30.4
hold, func and shift FF   +1.6                 +6.6
coupled setup, func SS    +3.6                 +3.5
coupled hold, FF          -4.1 (four inputs)   -3.0 (``in_data[32]``)
========================  ===================  ===================

Flat timing of the closed levels read +22.0 ps of setup at SS and +1.0 ps of hold at FF.
Every hand-off timing session agreed with the ECO sign-off within 2 ps (12 sessions), and
the scan shift simulations, the Vt-mix checks and the four-state simulation passed.

Targets of the release
----------------------

===============================================  =================  =================  ========
figure                                           release 1.1        release 1.2        target
===============================================  =================  =================  ========
hold delay cells on the top's input bits         2,245              922                met
hold delay cells on memory inputs                1,076              818                met
top placed cells, closed / ECO                   20,405 / 21,422    17,605 / 21,015    met
top TT power on the workload, ECO                183.684 mW         183.677 mW         met
flat coupled hold at FF, func and shift          -4.1 ps            -3.0 ps            missed
===============================================  =================  =================  ========

The issue's baselines of about 2,200 and about 600 came from an earlier count, which followed
chains only through the port buffers. The ECO's power is lower by 7 uW only, because the
crosstalk repair, with its 5 ps hold margin and without threshold-voltage swaps, adds 3,410
cells where it added 1,017 in release 1.1, and the ECO's cell area is 0.2% larger. The flat
coupled hold stays open in ``signoff/pending`` with its new figure. It is the router's
estimate, and the plain flat hold is +6.6 ps.

Hand-off checksums
------------------

SHA-256 of each hand-off file (``MANIFEST.txt`` in each hand-off folder):

==========================  ====================================================================
file                        SHA-256
==========================  ====================================================================
``ptr_tile.gds``            78e5d91b9b7a0d0ce050a120d786a6506104fc9ad26f959ea8f63875e6e13366
``ptr_tile.lef``            508fc2acb44fa92933d79dc555fcf9758b5c4dd1f3514b21edc3ddd73e46fa94
``ptr_tile.v``              bd53faf63805c59a60a63a151791c30bea7cce8b8f55b5dd9c638e598e77f7aa
``ptr_tile_slow.lib``       18e1de37c012bb931cdaf3366e06934362250c28871b63b1cf8f6847c0e0a5ed
``ptr_tile_slow.spef``      9fe23b80c0da45e4fcab12abd6ed14f71aecd954682fd29c0fa838204d9117ba
``ptr_tile_typical.lib``    ab00ceecd3482d84fc2db0d6b69ce34f1cc953aab816a5184674fccca826f856
``ptr_tile_typical.spef``   9fe23b80c0da45e4fcab12abd6ed14f71aecd954682fd29c0fa838204d9117ba
``ptr_tile_fast.lib``       931a703a68374d4f0574fbeb33fad84b50042136b5bcc5dd8f86671e77a82b56
``ptr_tile_fast.spef``      9fe23b80c0da45e4fcab12abd6ed14f71aecd954682fd29c0fa838204d9117ba
``ptr_tile_func_slow.sdc``  8d389b9e55c65e8ce8888fdc4012ae619dc23f61a2bba5bac2d05302a1e4690b
``ptr_tile_func_typical.sdc``  d9350ec162ebe0050c574891c4d76e01f282a9214295d68d78766c077c6440f8
``ptr_tile_func_fast.sdc``  10abaa4b13462efbf3166d28323f74bff09263cbbac72a06d89e61931681e966
``ptr_tile_shift_slow.sdc``  3e7efe2f3c587d5956083b3f48f29abf98fcfc2ed72d5089f3ba091bc82c65ab
``ptr_tile_shift_typical.sdc``  2f520e152eb25d7150e2180cdd21594bb5666b040fffb28cf84de157057b1b83
``ptr_tile_shift_fast.sdc``  eaf8ad286641a54ba2c88e7f0de2c2eb012f9c3896089f4d4b1c2d2495a9de04
``ptr_top.gds``             2b111dd8b734d659a485ba5e5717e6fd60700993e82b56f0fed4bb1ee6fb6fa3
``ptr_top.lef``             6cc8f92918193a4c683eb5be262e6b28b1845b0b100bd5432248bcfa9e9e2434
``ptr_top.v``               9e572081ae11b73d32442f6855fb853ad2d154f75a537e2769b31db2cb5cb536
``ptr_top_slow.lib``        8be97acafcbd5223c954318addf431e55f9a1b294090dc79f995ef2fcd1147d7
``ptr_top_slow.spef``       64e3b8693240a2c559677ee293dd68d9e44aa21b57a4726d452cecf12f0bca6b
``ptr_top_typical.lib``     d5acec6aa212e7999481e387be99f86907ffb922e2649e085bc6802069f3c991
``ptr_top_typical.spef``    64e3b8693240a2c559677ee293dd68d9e44aa21b57a4726d452cecf12f0bca6b
``ptr_top_fast.lib``        ed1d0f3ebaed10f845057c5a27fe622d816719d2084eae88a46fc527ee3fa5ac
``ptr_top_fast.spef``       64e3b8693240a2c559677ee293dd68d9e44aa21b57a4726d452cecf12f0bca6b
``ptr_top_func_slow.sdc``   83a51d9de99530f72694970edf2f0333a183599a7b6f75335f889adbc6cd0f8b
``ptr_top_func_typical.sdc``  219c2077ce71b9d41d12facf8eb1518837ea52d4dec1212518f9dcb5b3049816
``ptr_top_func_fast.sdc``   8d77bef106133bce8253a8e49c71a700c1b08894d74d8cf56433d21b05d5d1f5
``ptr_top_shift_slow.sdc``  ab0c2ad2e8574a2dac2c77596bc9859f1f5d5aae2c0ab7bacbbc2ad9029e9249
``ptr_top_shift_typical.sdc``  d38b378465a4d09d3f4d463f105b57e086ca30dd3e12a901b174ea437a5c1ba3
``ptr_top_shift_fast.sdc``  1107c2ded52467757cf354da9ffc87fe95543d25a0da1dced55d2bb92815b79e
==========================  ====================================================================

The closed GDS streams are ``ptr_tile`` 939bb204...c3e0 (as in releases 1.0 and 1.1) and
``ptr_top`` 91bf2335...892a. Every SPEF of a level holds the same parasitics, since the kit has
one set of extraction rules. The tile's SPEF body equals release 1.1's, and with its date
emptied the file now depends on the layout alone. A second build to compare whole manifests
was not made.

Not checked or open
-------------------

- The flat hierarchy's coupled hold at FF, -3.0 ps on ``in_data[32]``, two pending rows.
- The placement of the capture registers at their ports and a single delay cell of the right
  size in place of chains were not tried. The ``word_data`` registers already lie within
  34 um of their ports, and the hold repair picks its own cells (1,116 HB1, 631 HB2, 466 HB3
  and 182 HB4 on the closed top).
- The routed hold repair pads well past its margin, and two runs of the same settings left it
  different misses (input_hold).
- The earlier open items stay: memory figures are estimates, the DRC deck ran on sampled
  windows, there are no capture patterns, and the scan testbenches are duplicated.
