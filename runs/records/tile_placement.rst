Tile placed at 941 ps
=====================

The tile at ``GRAD_LANES`` = 2 (commit bf9d042) was placed on a 67.0 x 67.0 um die from a
starting utilization of 60.8% with the scan flops counted. Every stage was timed at SS with
5% derates on cells and nets, 30 ps of setup uncertainty and the scan flops and 19 clock
gates in place.

===================================  ==========  =====  =============  ===========
stage                                WNS (SS)    TNS    hold           utilization
===================================  ==========  =====  =============  ===========
placed, ideal clocks                 +36.7 ps    0      +5.1 ps        62.9%
after the clock tree                 +13.3 ps    0      +10.1 ps       64%
routed, router's extraction          +21.3 ps    0      +11.1 ps       64%
routed, sign-off ``--only timing``   +27.1 ps    0      +11.2 ps (FF)  64%
===================================  ==========  =====  =============  ===========

The worst paths all end at stage 9, the trig-weighted sums of S2 and S3
(``g_gradient[*].u_gradient.theta_weighted`` and ``phi_weighted``), with about 30 cells,
nearly all SLVT. No RTL stage needed splitting. The clock tree has 18 ps of skew and 192 ps of
insertion delay; the clock slew at the flops is 26 ps. The router reported no violation.
At the end of routing the cell mix was 29.5% SLVT and 42.7% RVT.

The placer put the butterflies in the west half and the trig and angle update towards the
north pins without region guidance, so none is used. The plan's band of butterflies through
the middle did not form.

Open after this run: the static IR drop, which a first estimate put far over the tile's 1%
share because the rails beyond the last M5 strap at the east edge had no strap, and every
sign-off check outside timing, placement, routing and the decks.
