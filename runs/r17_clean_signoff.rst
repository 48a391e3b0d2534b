R17 Clean make signoff with every own check passing
===================================================

``make signoff`` ran in one piece in a fresh clone of commit ad63f20, from an
empty ``build/`` folder, as in R16 but with the ``check-handoff`` recipe that
runs its layout and GDS parts one after the other (commit 455794c). Wall
time: 98 minutes (5,863 s), started at 03:04:39 UTC::

    signoff step tile-final: PASS at 03:32:46
    signoff step signoff-tile: PASS at 03:44:20
    signoff step handoff: PASS at 04:08:39
    signoff step check-handoff: PASS at 04:13:44
    signoff step check-scan: PASS at 04:21:55
    signoff step check-powercycle: PASS at 04:23:56
    signoff step check-reset-x: PASS at 04:24:59
    signoff step check-slvt: PASS at 04:25:00
    signoff step check-flat: PASS at 04:30:04
    signoff step check-clock-arcs: PASS at 04:32:43
    signoff step check-channels: PASS at 04:32:44
    signoff step check-bumps: PASS at 04:32:44
    signoff step signoff-column: PASS at 04:36:17
    signoff step check-faults: PASS at 04:42:17
    signoff step check-floorplan: PASS at 04:42:22
    signoff: ended 2026-12-23 04:42:22
    make signoff exit 0

``signoff run --record`` gave SIGNOFF PASS on both levels::

    SIGNOFF PASS xeq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xeq_column: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The build repeated R16 exactly. The tile's and column's final databases, the
tile's views and the hand-off netlists hash the same as R16's, and the
recorded ``runs/signoff.csv`` came out unchanged, so every figure of R16's
table stands for this run: setup +57.4 ps (tile) and +32.3 ps (column) at
SS, hold +4.7 ps and +5.5 ps at FF, IR drop 0.33% (tile) and 0.94%, 1.64%,
0.57% (column), 18.67 mW and 163.2 mW on the workload, die areas of
9,469.3 um2 and 98,179.2 um2 within their goals.

Own checks, from their step logs::

    flat timing (slow): setup, worst slack                         32.3 ps  (at least 0.0 ps)  PASS
    flat timing (slow): skew across the column                     31.8 ps  (at most 100.0 ps)  PASS
    flat timing (fast): hold, worst slack                           5.5 ps  (at least 0.0 ps)  PASS
    check handoff: PASS, every file of build/handoff reads in its tool
    check_channels: PASS, every channel at least its width
    check-bumps: PASS, signoff/xeq_column.bumps.toml matches the final database
    check faults: PASS, every check failed on its bad input

The own checks of this commit are those before the scan capture cycle (R18)
and the rail cells of the power-cycle simulation (R20), which came later.
