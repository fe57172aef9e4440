RTL freeze
==========

The RTL is frozen at commit 544c59e. Later changes to ``rtl/`` need a reason from a report, a
review or a failing test, and the ECOs leave it as it is.

The last three changes before the freeze each answered a run:

=======  ==============================================================================
commit   reason
=======  ==============================================================================
6786f3d  the reset bench run found a held history write made at a reset edge
67b7699  the top's first placement gave four top scan chains of 1,124 flops
544c59e  the tile's sign-off failed structure on 19 unread configuration data inputs
=======  ==============================================================================

At the freeze both levels pass sign-off's function checks: the bench (ten runs, bit-exact
against the reference model), gate simulation from three random starts and all ones, line
coverage of 100% and branch coverage of 99.1% at the top (98.4% at the tile), and the mutant
bars (29 of 30 and 18 of 20 at the top, 30 of 30 and 19 of 20 at the tile). The two branches
left, as sign-off's coverage report lists them, are the empty arm of the angle update
(``ptr_angle_update.sv`` line 117), which the clock gate in front of those registers never
opens for, and the saturation of the error magnitude (``ptr_lock_detector.sv`` line 21),
which needs a magnitude of S1 of 32,768, that is every rotated component at -128. No exclusion is used.
