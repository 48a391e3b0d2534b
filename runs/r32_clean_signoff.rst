R32: clean sign-off run of commit 6ac96d3
=========================================

``make signoff`` in a fresh clone of commit 6ac96d3, with ``build/`` a plain
folder, started 17:27 UTC (``SIGNOFF_RECORD=--record``, the default). The
commit carries the column's new power intent and its hand-off check, on the
flow of c9fc7e6 (the ECO's slew step). A clean run of a60e47d started a few
minutes earlier was stopped in its tile placement when 6ac96d3 replaced it.
Nothing else ran on the machine, and the run ended at 19:25 (118 minutes).

Sign-off
--------

========== ============= ===================================================
Level      Verdict       Figures
========== ============= ===================================================
xeq_tile   SIGNOFF PASS  26 checks; setup +75.3 ps SS, hold +1.9 ps FF,
                         16.643 mW, cell area 4,318.2 um2, die 8,747.1 um2,
                         IR drop 0.28%, clock pin slew 52.3 ps TT
xeq_column SIGNOFF PASS  28 checks; setup +46.3 ps SS, hold +7.2 ps FF,
                         147.32 mW, cell area 2,294.7 um2 outside the tiles,
                         die 86,713 um2, IR drop 1.74% (VSS), 1.02%
                         (VDD_COL), 0.68% (VDD), clock pin slew 25.5 ps TT
========== ============= ===================================================

Lock, frozen, antenna, rebuilt, faults and record were not applicable at
both levels, and macros and levels at the tile. Lock was not applicable
because the clone has no locked limits beside it; ``signoff lock`` in the
working checkout compares them. The column's ``electrical`` check, which
failed in R31 on 8 loads at 322.5 ps, passed: the ECO's slew step moved the
driver ``place5067`` and the ``scan_enable`` trunk driver ``wire5132`` to
SLVT (``build/xeq_column/reports/eco.txt``). The tile's figures equal R31's,
and the column's equal R30 build B's, so the flow repeats exactly at its
pinned thread count. The run rewrote ``runs/signoff.csv`` with these
figures, and the commit after this record carries it.

Own checks
----------

==================== ======= ====================================================
Check                Verdict Note
==================== ======= ====================================================
check-handoff        PASS    with the new UPF check on both levels
check-scan           PASS    152 chains, at most 377 flops; 56,378 flops in the
                             capture, 46,228 captured D and 10,150 held
check-powercycle     PASS
check-reset-x        PASS
check-slvt           PASS
check-flat           PASS    hold at FF: worst +3.3 ps, tile 0 to head +10.6 ps,
                             head to tile 0 +70.6 ps; setup at SS +46.3 ps;
                             skew across the column 62.3 ps (SS), 64.7 ps (FF);
                             largest insertion 469.8 ps (SS)
check-clock-arcs     PASS
check-channels       PASS
check-bumps          PASS
check-faults         FAIL    fault-handoff-gds, see below; PASS at c6f31c8
check-floorplan      FAIL    tile utilization 50.7% against 51% to 53% (open)
==================== ======= ====================================================

``fault-handoff-gds`` held the tile's GDS to an abstract of a fixed
64.800 um and looked for the layout height of the outline before R24
(63.720 um). The GDS check did fail on that input (``layout 148.608 x
58.860 um, abstract 148.608 x 64.800 um``), but the case missed its
expected line. Commit c6f31c8 draws the bad abstract one row above the
tile's own LEF size and accepts any layout height. ``make check-faults``
ran again in the same clone at c6f31c8, where no stage's inputs had
changed, so nothing was rebuilt. There every case failed its check on its
bad input, 21 of them, and ``check-faults`` passed:

.. code-block:: text

   fault-handoff-gds: PASS, the check failed: handoff (xeq_tile gds): FAIL, layout 148.608 x 58.860 um, abstract 148.608 x 59.940 um
   fault-handoff-upf-ports: PASS, the check failed: handoff (xeq_column upf): port spine_down_data is on VDD_COL in the power intent, but 1024 of its cells are on VDD (for example hold6893/A)
   check faults: PASS, every check failed on its bad input

The scan cases that stopped in the chain trace in R31 (``fault-scan-held``,
``fault-scan-clock``) failed in simulation as intended. The
``fault-handoff-gds`` case has expected the wrong height since the tile
outline of R24.

Power intent
------------

The new check (``check-handoff-upf``) on the R32 hand-off set, with the
column's UPF of this commit:

.. code-block:: text

   handoff (xeq_column upf): 4837 port bits against their cells, 4837 of them given a supply by set_port_attributes
   handoff (xeq_column upf): isolation tile_to_head: 1057 clamps named, 1057 of them in front of their signals on VDD, enables from u_head.u_spine_datapath.clamp_enable
   handoff (xeq_column upf): 1057 signals from a switched rail to a live one, each through a named clamp
   handoff (xeq_column upf): PASS

The same check on the previous file (``fault-handoff-upf-ports``, the file
kept as ``tests/cases/column_upf_default_ports.upf``) failed on 22 ports
(1,114 head input bits and 1,099 output bits on ``VDD`` cells, which the
file left on ``VDD_COL``), on the isolation strategy, which names no
clamp, and on the 1,057 tile 0 nets into the head:

.. code-block:: text

   handoff (xeq_column upf): port pwr_col_enable is on VDD_COL in the power intent, but 1 of its cells are on VDD (for example output3587/Y)
   handoff (xeq_column upf): port spine_down_data is on VDD_COL in the power intent, but 1024 of its cells are on VDD (for example hold6893/A)
   handoff (xeq_column upf): port spine_sync_req is on VDD_COL in the power intent, but 1 of its cells are on VDD (for example output3750/Y)
   handoff (xeq_column upf): isolation tile_to_head names no existing cell with -instance
   handoff (xeq_column upf): 1057 loads on VDD are driven from VDD_COL without a named clamp
   handoff (xeq_column upf): FAIL, 25 problems between tests/cases/column_upf_default_ports.upf and .../xeq_column.pg.v

The tile's file passed with all 4,439 port bits on ``VDD_COL``. No
low-power tool has read either file, and the power states were not checked
against the sequencer.

The layout is the one of R30 build B after the ECO
(``runs/r32_column_final.png``, drawn from this run's final DEF).

Release 2.0
-----------

After commit ada4fbe (this run's figures in ``runs/signoff.csv``, and the
pending rows that it closed removed), the clone was checked out at ada4fbe,
which changes no stage's inputs, and moved beside the locked limits so that
the lock is compared. ``signoff run --release -j 8`` then ran on each
level with its own ``--out``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS xeq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xeq_column: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 2.0 is commit ada4fbe. The own ``check-floorplan`` still fails on
the tile's utilization, and the bus delay cell target is missed; both stay
in ``signoff/pending``, which sign-off's lock compares with the locked list.
