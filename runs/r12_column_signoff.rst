R12 Column with a second slew repair, whole sign-off
====================================================

The column of R11 was built again from its tree stage with a second
``repair_design`` after the head's tree (scan free, 20% slew margin), and
judged whole with ``signoff run signoff/xeq_column.toml -j 8 --record``
(31 minutes, commit 5843ca4).

::

    FAIL  design       13 of 14 items passed, 39 s
            fail bench/runs: 13 runs (at most 12)
    OPEN  electrical   10 of 19 items passed, 94 s
            fail slew/func/FF: 20 pins over; worst u_head.u_column_control.count[1]_reg/SE 0.3555 ns (at most 0.32)
    SIGNOFF FAIL xeq_column (not signed off): 27 passed; failed: design; open: electrical

The repair found one slew violation elsewhere and left the scan-enable net
of R11 as it was, and its far pins read worse (0.356 ns at FF, 0.341 ns at
SS and TT). A timing session on sign-off's own SS parasitics read the same
figures: 51 to 60 ps at the driver (``load_slew5140``, BUFx16f) and 284 to
341 ps at ``count[1]_reg/SE``. The net has 53 loads over some 50 um, and its
extracted resistors sum to 20 kohm for 17 fF of wire, so the slew is the
wire's, which the flow's estimate does not see. The tree stage now also caps
the wire length at 40 um in that repair, which splits such nets (R13).

``design`` failed because the bench may have at most 12 runs, and the new
early-stop run made 13. The sweep now runs at the end of ``test=rail_fault``,
and ``--only design,bench`` then passed (16 of 16 bench items).

Setup +73.4 ps at SS and hold +6.7 ps at FF; ``ir``, ``drc``, ``lvs`` and
``levels`` passed. The project's own checks passed again on this database:
flat timing at both corners (setup +5.9 ps at SS on a spine input,
insertion at most 495.9 ps and skew 82.3 ps across the column at SS, hold
+6.7 ps at FF), the scan shift of 152 chains, the
power-cycle and after-reset simulations and the SLVT share.
