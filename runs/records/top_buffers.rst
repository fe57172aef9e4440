Top buffer count
================

The first signed-off top held 35,120 standard cells against 10,227 synthesized and the
plan's estimate of about 18,000 placed. A count of the routed layout by the names that each
repair gives its cells showed where the extra 24,000 came from:

=================================  ================================================  ======
class                              step                                              cells
=================================  ================================================  ======
``rebuffer``                       timing-driven global placement                    7,696
``load_slew``, ``max_length``      repair at placement and at global route           7,684
``hold``                           hold repair after the tree and at global route    7,734
``input``, ``output``              port buffers                                      856
=================================  ================================================  ======

Most of the repeaters were not slew repairs. At global route the repair reported three slew
violations and still buffered 6,650 nets:

::

    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-9972] Found 6584 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 7457 buffers in 6650 nets.

The router's repairs also cure nets against crosstalk from their neighbours by default, and
here that meant every band bus into and over the tiles. No limit of the specification asks
for it and sign-off has no crosstalk check, so the top turns those cures off before global
placement (a hook in ``tools/``, kept in the database for the later stages). Timing-driven
placement then spent 8% of the cell area on buffers in place of 30%.

Of the hold buffers, 4,602 sat on the 512 input bits, about nine a bit. The input budget
is a 0 ps minimum delay against a register at the mean clock arrival, and the capture
registers at the west edge see their clock late at FF with 5% derates on both clock paths.
From the clock tree on the hold repair may now use the kit's HB delay cells, which hold
more delay per cell than buffer chains. Earlier stages keep the common cell list, so that
no delay cell becomes a port buffer.

Both changes were tried on a scratch copy of the flow first, started from the signed-off
databases, whose global route reproduced the signed-off one to the checksum. Clocking the
capture registers earlier only moved the hold repair onto the paths into the deskew memories
and pushed the capture registers past the port-skew limit, and other tree settings changed
nothing, so the clock structure stays as it was.

=========================  ==========  =========
figure                     before      after
=========================  ==========  =========
routed standard cells      35,120      20,405
setup, func SS (router)    +38.3 ps    +40.0 ps
hold, func FF (router)     +11.8 ps    +8.2 ps
=========================  ==========  =========

The remaining hold chains on the inputs (about 2,200 cells) come from the locked input
budget and the tree's depth at the west edge. Removing them would need a change to the
clock structure, which was not made.
