First synthesis and the gradient lanes
======================================

The tile was synthesized at SS with LVT, RVT and SLVT, every register kept by name, and the
flops without a scan twin barred, once for each value of ``GRAD_LANES``. The RTL was that of
commit 4592562, with the parameter's default changed in a scratch copy for the count at one
lane.

==========  =======  =====  ======  ===========  ==============
GRAD_LANES  cells    flops  gates   area (um2)   setup estimate
==========  =======  =====  ======  ===========  ==============
1           14,104   1,593  19      1,875        met by 6 ps
2           18,084   1,858  23      2,405        met by 5 ps
==========  =======  =====  ======  ===========  ==============

Both counts lie below the planned 21,000 to 24,000 cells (one lane) and 27,000 to 30,000
(two lanes). A generic synthesis of the same RTL with ripple adders gave 26,224 and 34,568
cells, so the plan's figures rest on a slower adder mapping. Two lanes come nearer the target
of 26,000 cells a tile, so ``GRAD_LANES`` defaults to 2 from commit 4592562 on. No logic was
added to reach the target.

With two lanes the first flow run counted 18,169 synthesized cells, 19,146 placed and 19,689
at the end of routing (taps and fill not counted). The estimates of setup slack come from the
synthesis's own placement estimate and were not used for any decision.
