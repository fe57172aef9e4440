Input buffer trial
==================

A trial after release 1.3, on its clean build of commit eb9972c, of the cause that the release
record gives for the top's coupled setup miss on the freeze inputs: the hold repair after the
tree had turned 521 of the top's 548 input buffers into delay cells (HB1xp67, HB2xp67), and on
``cr_freeze[3]`` that cell drives a net of about 24 um, whose stage took 38 of the path's 59 ps
of coupling. The trial's layout is not part of any release and no flow setting was changed.

What ran
--------

The top's crosstalk repair (``tools/crosstalk_repair.tcl``) with the settings of
``flow/eco/eco.mk`` at eb9972c, 7 threads, from the release build's Vt-swap database, in a
folder outside the checkout. A copy of the script held one more block ahead of the repair:
every input buffer (``input<N>``) whose master was a delay cell became a BUFx2 (RVT) with
``replace_cell``; the wires of its two nets were destroyed, and the cells legalized and the
nets routed again (``remove_fillers``, ``global_route -start_incremental`` and
``-end_incremental``, ``detailed_placement``, ``detailed_route``). The repair then ran as in
the flow, with its hold repair at the 20 ps input guard. The hand-off's crosstalk estimate
(``tools/crosstalk.tcl``) then read the result from a DEF written by
``flow/scripts/write_views.tcl`` and parasitics extracted by
``flow/scripts/extract_parasitics.tcl``, with the release's hand-off constraints and tile
views, in both modes at SS and FF.

Results
-------

511 input buffers changed master. The swap alone left hold at FF at -23.0 ps on 201 ends in
the repair's own reading; the repair mended them. The router reported 0 violations after the
swap's routing and after the repair.

==========================================  ======================  ======================
top, functional mode                        release 1.3             trial
==========================================  ======================  ======================
crosstalk repair, cells added               337                     215
TT leakage after the repair                 1.29201 mW              1.29203 mW
repair's own coupled setup SS / hold FF     -53.5 / -0.0 ps         -19.8 / +3.0 ps
estimate, plain setup SS / hold FF          +22.7 / +2.8 ps         +28.5 / +2.6 ps
estimate, coupled setup SS                  -30.4 ps on 7 ends      -29.1 ps on 13 ends
estimate, coupled hold FF                   +0.2 ps                 +0.4 ps
coupled setup, worst freeze register        -30.4 ps (``[3]``)      +8.0 ps (``[4]``)
coupled setup, ``cr_freeze[3]``             -30.4 ps                +24.7 ps
==========================================  ======================  ======================

The estimate's coupled setup in the trial, by end (SS, functional mode)::

    u_cfg_decoder.log_row[6]$_DFFE_PP_/D        -29.11
    u_history_south.u_hold_gate.u_icg/ENA       -28.44
    g_band[4].cfg_band_data[11]$_DFF_P_/D       -17.09
    g_band[5].cfg_band_data[11]$_DFF_P_/D       -14.38
    u_cfg_decoder.log_row[7..0]                 -6.88 to -5.79
    u_tile_5/in_data[11]                         -2.66
    u_cfg_decoder.entry_due[4]$_DFF_P_/D         -0.03

In the release the same reading had ``u_cfg_decoder.log_row[6]`` at -9.37 ps and the history
clock gate at -23.86 ps.

Reading
-------

Input buffers with a strong master clear the freeze inputs' coupled misses: all eight freeze
registers meet with 8.0 ps or more, where two missed by 30.4 and 22.3 ps. They do not clear
the top's coupled setup reading, because internal paths of the configuration decoder, the
south history memory's clock gate and two band configuration registers then miss by up to
29.1 ps; the repair, which sizes and inserts no buffer on setup, leaves other ends worst
in each layout. So the trial supports the input buffers as part of the fix, not as the
fix, and the flow was left as released. The flat hierarchy's readings and sign-off were not
run on the trial's layout.
