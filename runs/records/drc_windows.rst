DRC windows of release 1.3
==========================

Sign-off's DRC deck runs on a sample of the die's windows of about 10 um: 36 of the tile's 49
and 156 of the top's 780 in each run. Another ``--seed`` draws others. After release 1.3 the
check alone ran again on the released metal-ECO layouts with other seeds, in the release's
clean clone and build folder of commit eb9972c, each run with its own output folder:

::

    signoff run signoff/ptr_tile_meco.toml --only drc --seed S -j 4 --out DIR   # S = 2, 3, 4
    signoff run signoff/ptr_top_meco.toml --only drc --seed S -j 7 --out DIR    # S = 2 to 25

Three tile runs went side by side (292 to 296 s each), then the 24 top runs two at a time
(785 to 936 s each), from 05:40 to 08:40 UTC on 2026-12-26. Every
run passed its drc check (3 of 3 items: the GDS against the database, wires and cells, and
the deck), with 0 markers in the rules that sign-off judges.
``flow/scripts/drc_windows.py`` counted which windows the runs covered, from the window clips
that each left (the release run's own first, then the seeds in order). It judges no rule.
It stops with an error on a folder without clips and on a clip in which it finds no window or
no die, as it did on an empty folder and on an empty GDS file named as a clip.

Tile
----

::

    release run: 36 clips, 36 windows, 36 new, union 36 of 49
    seed 2: 36 clips, 36 windows, 10 new, union 46 of 49
    seed 3: 36 clips, 36 windows, 1 new, union 47 of 49
    seed 4: 36 clips, 36 windows, 2 new, union 49 of 49

All 49 windows of the tile have been checked by the deck, so the whole metal-ECO tile,
and with it every point of the lock-hysteresis change, lies in checked windows. The deck
runs on each window as a clip: a rule that needs shapes from both sides of a window's edge
is only as good as the clip's margin, which these runs do not show.

Top
---

::

    release run: 156 clips, 156 windows, 156 new, union 156 of 780
    seed 2: 156 clips, 156 windows, 92 new, union 248 of 780
    seed 3: 156 clips, 156 windows, 59 new, union 307 of 780
    seed 4: 156 clips, 156 windows, 42 new, union 349 of 780
    seed 5: 156 clips, 156 windows, 37 new, union 386 of 780
    seed 6: 156 clips, 156 windows, 30 new, union 416 of 780
    seed 7: 156 clips, 156 windows, 26 new, union 442 of 780
    seed 8: 156 clips, 156 windows, 27 new, union 469 of 780
    seed 9: 156 clips, 156 windows, 24 new, union 493 of 780
    seed 10: 156 clips, 156 windows, 18 new, union 511 of 780
    seed 11: 156 clips, 156 windows, 12 new, union 523 of 780
    seed 12: 156 clips, 156 windows, 23 new, union 546 of 780
    seed 13: 156 clips, 156 windows, 6 new, union 552 of 780
    seed 14: 156 clips, 156 windows, 14 new, union 566 of 780
    seed 15: 156 clips, 156 windows, 20 new, union 586 of 780
    seed 16: 156 clips, 156 windows, 12 new, union 598 of 780
    seed 17: 156 clips, 156 windows, 13 new, union 611 of 780
    seed 18: 156 clips, 156 windows, 6 new, union 617 of 780
    seed 19: 156 clips, 156 windows, 6 new, union 623 of 780
    seed 20: 156 clips, 156 windows, 12 new, union 635 of 780
    seed 21: 156 clips, 156 windows, 6 new, union 641 of 780
    seed 22: 156 clips, 156 windows, 6 new, union 647 of 780
    seed 23: 156 clips, 156 windows, 9 new, union 656 of 780
    seed 24: 156 clips, 156 windows, 5 new, union 661 of 780
    seed 25: 156 clips, 156 windows, 5 new, union 666 of 780

The release run and 24 more draws covered 666 of the top's 780 windows, 85% of the die; 114
windows, 15%, were not checked. The draws are not uniform: windows along three rows of the
die came up in most of them, and the last ten draws added 5 to 12 windows each, so more
draws were not run. The top's windows hold its tiles' layout, the memories being black boxes
taken as their LEF pins.

The markers of the rules that stock blocks break too, which sign-off counts and does not
judge, were 17,734 to 18,151 in each tile run (17,729 in the release run) and 130,514 to 135,767 in
each top run (132,547 in the release run). No top run gave a marker in a judged rule.
