R31: clean sign-off run of commit f61430a
=========================================

``make signoff`` in a fresh clone of commit f61430a, with ``build/`` a plain
folder, started 06:19 UTC (``SIGNOFF_RECORD=--record``, the default). The
development builds of R30 ran beside it on 4 threads each. Earlier clean
runs of 0e91cde, f5e9024 and de642f6 were stopped in their tile stages, as
each of those commits was replaced by a fix to the column flow (R30).

Tile
----

``tile-final`` passed at 07:20 (61 minutes). ``signoff run
signoff/xeq_tile.toml -j 8 --record`` gave **SIGNOFF PASS on xeq_tile** at
07:43: 26 checks passed; lock, frozen, macros, antenna, rebuilt, levels,
faults and record not applicable. Its figures equal R29's attempt 4b, the
tile of the same flow: die 8,747.1 um2, core 8,524.2 um2, cell area
4,318.2 um2, setup +75.3 ps at SS, hold +1.9 ps at FF, power 16.643 mW,
wire 283,776 um, 24,098 routed cells, clock skew 61.4 ps, clock pin slew
52.3 ps at TT. The run rewrote 7 rows of ``runs/signoff.csv`` in its clone;
they are not committed, since the column has not signed off.

Column
------

The column's stages ran after ``tile-final`` and ``handoff`` passed at
08:36 (the column's detailed route, ECO and views among them). Its own
checks on the final databases:

==================== ======= ====================================================
Check                Verdict Note
==================== ======= ====================================================
check-handoff        PASS
check-scan           FAIL    "cannot tell the force-zero enable of _6225_": that
                             NOR2 into tile 0 sits on the root of a repaired
                             enable tree, so its two inputs had one use each;
                             fixed at 3b99573 (inputs counted by their driver
                             through buffers), after which the chain trace passes
                             on these netlists; the simulations have not run
check-powercycle     PASS
check-reset-x        PASS
check-slvt           PASS
check-flat           PASS    hold at FF: worst +3.3 ps, tile 0 to head +10.6 ps,
                             head to tile 0 +70.6 ps, tiles 3 and 4 +52.3 ps; setup
                             at SS +46.3 ps; skew across the column 62.3 ps (SS),
                             64.7 ps (FF), inside a tile 61.2 ps (SS)
check-clock-arcs     PASS
check-channels       PASS
check-bumps          PASS
check-faults         FAIL    fault-scan-held and fault-scan-clock stopped in the
                             chain trace above instead of failing in simulation
check-floorplan      FAIL    tile utilization 50.7% against 51% to 53%
==================== ======= ====================================================

``signoff run signoff/xeq_column.toml -j 8 --record`` ended at 09:41 with
SIGNOFF FAIL on ``xeq_column``: 27 checks passed, ``electrical`` failed
(8 loads of one 96-load net at 322.5 ps against 320 ps, as on R30's build
B), and lock, frozen, antenna, rebuilt, faults and record were not
applicable. Its figures equal build B's: setup +46.3 ps at SS, hold +7.2 ps
at FF, 147.32 mW, cell area 2,294.7 um2 outside the tiles, die 86,713 um2.
Commit c9fc7e6 adds the ECO step that clears the 8 loads (R30). No figure of
this run is committed to ``runs/signoff.csv``.
