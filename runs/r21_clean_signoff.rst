R21 Clean make signoff with the capture cycle and the rail cells
================================================================

``make signoff`` ran in one piece in a fresh clone of commit d64303f, from an
empty ``build/`` folder. Against R17 it adds the capture cycle of the netlist
scan simulation (R18), the forcing of the column's own ``VDD_COL`` cells in
the power-cycle simulation (R20), and their bad inputs ``fault-scan-capture``,
``fault-scan-gate``, ``fault-powercycle-rail`` and
``fault-powercycle-supply`` in ``make check-faults``. Wall time: 99 minutes
(5,960 s), started at 04:47:24 UTC::

    signoff step tile-final: PASS at 05:13:04
    signoff step signoff-tile: PASS at 05:24:52
    signoff step handoff: PASS at 05:44:37
    signoff step check-handoff: PASS at 05:49:00
    signoff step check-scan: PASS at 06:00:14
    signoff step check-powercycle: PASS at 06:02:11
    signoff step check-reset-x: PASS at 06:03:06
    signoff step check-slvt: PASS at 06:03:07
    signoff step check-flat: PASS at 06:08:24
    signoff step check-clock-arcs: PASS at 06:11:23
    signoff step check-channels: PASS at 06:11:24
    signoff step check-bumps: PASS at 06:11:24
    signoff step signoff-column: PASS at 06:12:16
    signoff step check-faults: PASS at 06:26:40
    signoff step check-floorplan: PASS at 06:26:44
    make signoff exit 0

``signoff run --record`` gave SIGNOFF PASS on both levels::

    SIGNOFF PASS xeq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xeq_column: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The final databases of both levels and the hand-off netlists and views hash
the same as R17's and R16's, and ``runs/signoff.csv`` was recorded again
unchanged, so the figures of R16 stand. Of the hand-off set's 37 files, 29
are identical to R16's byte for byte, the six SPEF files differ only in their
``*DATE`` line, and the two GDS files compare equal under KLayout's
``strmcmp``.

The new parts of the own checks, from their step logs::

    scan shift: PASS, 152 chains reproduce the alternating, zero, one and hashed loads after their lengths, capture: 56378 flops checked, 44778 captured D, 11600 held, 22312 changed, all shifted out as captured
    rail cells: 4975 on VDD_COL: 2634 buffers, 1392 hold buffers, 949 tie cells, 0 other cells
    power cycle: PASS, mode cycle, no unknown at the head outputs, arrivals as specified
    power cycle: PASS, mode reset, no unknown at the head outputs, processor outputs known after the tile reset
    check faults: PASS, every check failed on its bad input

``check-faults`` took 15 minutes with its cases side by side under the run's
``make -j 3``. Run alone at the same commit on the build of R17, one case
after the other, it took 39 minutes and passed as well. The recipes show
that the two flat-timing cases, which run side by side, can estimate the same
placed parasitics at once, which no run had shown. The estimate now takes a
lock (commit ccae3d2, after this run). With the estimates removed, the two
cases run side by side at commit 3a923d2 on the build of R17 estimated once
and passed.

Release
-------

At commit b838a7b, which records this run, on the same build,
``signoff run --release`` passed on both levels::

    SIGNOFF PASS xeq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS xeq_column: 30 passed; not applicable: frozen, antenna, rebuilt, faults

That commit is release 1.1, tagged ``v1.1``.
