Top placed at 941 ps
====================

The top (commit 67605c6) was placed at full size with the tiles' abstract and timing view
written from the placed tile. The die follows from the tile's 67.0 um outline: 388.0 x 198.2
um (ratio 1.96), column channels of 11.88 to 11.92 um, a middle channel of 11.88 um and bands
of 25.0 um.

=========================================  =========================
item                                       result
=========================================  =========================
setup at SS, ideal clock                   WNS +74.0 ps, TNS 0
hold before the clock tree                 -9.2 ps, at SRAM data pins
synthesized                                11,316 cells, 4,496 flops
placed standard cells                      21,248 (9,443 buffers)
utilization (cells and macros, core)       58.6%
Vt mix (placed)                            SLVT 3.4%, RVT 89.6%
=========================================  =========================

The worst path ran from the configuration queue's count to the write enable of tile 6,
eleven gates and two repeaters. The first placement missed by 149 ps on the ``scan_en``
tree, which the flow's constraints timed at 941 ps; it now carries a four-cycle multicycle
with its reason, and sign-off holds ``scan_en`` constant in both modes.

The placed cell count is above the plan's estimate of about 18,000 before any hold buffer.
About 8,300 of the buffers are repeaters that the timing-driven placement put on the long bus
wires of the bands. The first placement also had four top chains of 1,124 flops, over the
specification's limit of about 1,000, so the top was given a fifth chain (commit 67b7699):
five chains of 899 to 900 flops.

Open after this run: clock tree, hold repair at the macro pins, routing and sign-off.
