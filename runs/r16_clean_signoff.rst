R16 One clean make signoff of both levels
==========================================

``make signoff`` ran in one piece in a fresh clone of commit 101ac9b, on
this machine, from an empty ``build/`` folder: both levels to GDS, the
hand-off set, ``signoff run`` on each level with ``--record``, and every own
check. Its steps ran side by side as the Makefile orders them (the tile's
sign-off beside the column's layout, the own checks beside the column's
sign-off). Wall time: 86 minutes (5,132 s), started at 00:32:44 UTC::

    signoff step tile-final: PASS at 00:56:58
    signoff step signoff-tile: PASS at 01:07:35
    signoff step handoff: PASS at 01:28:03
    signoff step check-handoff: FAIL (started 01:28:03)
    signoff step check-scan: PASS at 01:39:40
    signoff step check-powercycle: PASS at 01:41:19
    signoff step check-reset-x: PASS at 01:42:12
    signoff step check-slvt: PASS at 01:42:14
    signoff step check-flat, check-clock-arcs, check-channels,
        check-bumps, check-faults, check-floorplan: PASS
    signoff step signoff-column: PASS (started 01:28:03)
    signoff: ended 2026-12-23 01:58:16
    make signoff exit 2 after 5132 s

The tile came out identical to R10 (its views and final database hash the
same), and the column identical to the R15 build (the same final database).

An earlier attempt at commit 18fba0c was stopped at the column's tree
stage. The shared SDC then kept a reference already set, for flat timing's
sake, so the tree stage, which reads the constraints again once the tree is
built, kept the reference of its first reading, taken before the tree, and
read -413.4 ps of setup at SS. Flat timing now hands its head reference over
in variables of its own (commit 101ac9b), and a rebuild of the tree stage
with that file reproduced R15's +12.8 ps before this run was started.

Sign-off
--------

``signoff run --record`` gave SIGNOFF PASS on both levels::

    SIGNOFF PASS xeq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xeq_column: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both met their die-area goals (``goals``), and the column's ``drc`` took
1,552 s of its 30 minutes.

======================= ================= ==========================
Figure                  ``xeq_tile``      ``xeq_column``
======================= ================= ==========================
verdict                 SIGNOFF PASS (27) SIGNOFF PASS (29)
setup at SS             +57.4 ps          +32.3 ps
hold at FF              +4.7 ps           +5.5 ps
IR drop                 0.33%             0.94%, 1.64%, 0.57%
power on the workload   18.67 mW          163.2 mW
clock pin slew at TT    22.1 ps           22.5 ps
die area (goal)         9,469.3 um2       98,179.2 um2
mutants, control        96.7%, 90%        90%, 95%
lines, branches         100%, 100%        98.5%, 98.2%
======================= ================= ==========================

Own checks
----------

Every own check passed on the final databases but ``check-handoff``::

    flat timing (slow): setup, worst slack                         32.3 ps  (at least 0.0 ps)  PASS
    flat timing (slow): skew across the column                     31.8 ps  (at most 100.0 ps)  PASS
    flat timing (fast): hold, worst slack                           5.5 ps  (at least 0.0 ps)  PASS
    flat timing (fast): hold, tile 0 to head                        7.2 ps  (at least 0.0 ps)  PASS
    clock tree arcs: PASS at slow, typ, fast
    scan shift: PASS, 152 chains reproduce the alternating, zero and one loads after their lengths
    power cycle: PASS, mode cycle, no unknown at the head outputs, arrivals as specified
    vt share: PASS, every judged group at most 32% SLVT

``make check-faults`` passed, each check failing on its bad input, among
them the new ``fault-scan-clock``, ``fault-clock-arcs`` and
``fault-handoff``.

``check-handoff`` failed on a race in its own make recipe. It ran its layout
and GDS parts as two goals of one make call, which the run's ``-j 3`` started
side by side, and the GDS part stopped on the outline file that the layout
part writes::

    FileNotFoundError: [Errno 2] No such file or directory: 'build/checks/handoff/xeq_tile.outline'

Its layout part and all 15 constraint files passed in the same run. The
recipe now runs the two parts one after the other (commit 455794c), and
``make -j 3 check-handoff`` on the same build then passed::

    check handoff: PASS, every file of build/handoff reads in its tool

A whole clean ``make signoff`` with that fix was not run in this session, so
the item stays in ``signoff/pending`` as a row of the project's own.

Mutant 7 in the netlist scan simulation
---------------------------------------

The column's mutation run (R11) left the column clock gate's ``scan_mode``
term stuck at 0 as a survivor. ``tests/cases/unheld_tile_clock.py`` puts
the same fault into the gate-level column netlist: it finds the gate that
forms the enable of ``u_head.u_column_clock_gate.u_icg`` (a NAND2 input
that carries ``scan_mode`` inverted) and ties that input to its level with
``scan_mode`` at 0, which leaves the enable equal to the column clock
enable register. ``make check-scan`` on that netlist failed, with the
column of R13 and again with its placed database::

    scan shift: error: tile clock gate enable u_head.u_column_clock_gate.u_icg/ENA is unknown in scan mode
    scan shift: error at 705000 ps: tile clock gate enable u_head.u_column_clock_gate.u_icg/ENA changed from x to 0
    scan shift: 394 changes of the held enables
    scan shift: FAIL, 2 chains or probes in error

``make fault-scan-clock`` (part of ``make check-faults``) now runs this case
and passes only when the scan shift simulation reports the tile clock gate
enable changing. The mutation run itself does not simulate netlists, so the
mutant still survives there, and is answered by this case. The catch rests
on the probe of the enable net alone: every chain still shifts without
error, because the gate's test enable is held by ``scan_enable``, and the
testbench has no capture cycle with ``scan_enable`` low.

Release
-------

At commit 8dc30b5 (this run's ``runs/signoff.csv`` committed), on the same
build, ``signoff run --release`` passed on both levels::

    SIGNOFF PASS xeq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS xeq_column: 30 passed; not applicable: frozen, antenna, rebuilt, faults

That commit is release 1.0, tagged ``v1.0``.
