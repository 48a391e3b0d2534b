R13 Column with its head scan-enable nets split, whole sign-off
===============================================================

The column of R12 was built again from its tree stage. After the general
slew repair, the tree stage now runs a second ``repair_design`` with a
40 um wire-length cap, with every net held but the head's own nets of SE
pins. It found one long wire and inserted two buffers.

Two earlier forms of this fix failed in detailed routing, and their
databases were not kept:

* The cap on every net inserted 152 buffers on 105 nets and cost 44 ps of
  setup at SS before routing (68.4 ps to 24.4 ps). Detailed routing left four
  shorts against tile 0's blockage at its west edge (``net6178`` on M5 and
  M6 at x = 8.64 um, y = 525 um), and the stage stopped.
* The cap on every net of an SE pin also opened the scan-enable net that runs
  down the side channel to the tiles' ``scan_enable`` pins. Its new buffers
  (``wire6150``, ``wire6162``, BUFx3 in SLVT) stood 0.05 um from the tiles'
  west edges, and the router still held seven shorts against the blockages
  of tiles 0 and 6 at its 57th iteration, when the run was stopped. Nets
  that reach a tile are now left out of the cap.

``signoff run signoff/xeq_column.toml -j 8 --record`` on the result gave
SIGNOFF PASS (28 minutes, commit 9d10a9a), with the tile's own run of R11
on the same tile build::

    PASS  electrical   19 of 19 items passed, 70 s
    PASS  ir           3 of 3 items passed, 630 s
    PASS  mutants      2 of 2 items passed, 1362 s
    PASS  drc          3 of 3 items passed, 1653 s
    SIGNOFF PASS xeq_column: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

========================= ======== =================== =======
Figure                    R12      R13                 Limit
========================= ======== =================== =======
worst SE slew at FF       0.356 ns passed              0.32 ns
setup at SS               +73.4 ps +68.2 ps            >= 0
hold at FF                +6.7 ps  +7.1 ps             >= 0
IR drop VDD_COL, VSS, VDD passed   0.94%, 1.64%, 0.57% 2.0%
power on the workload     163.3 mW 163.3 mW
clock pin slew at TT               22.8 ps             60 ps
lines, branches covered            98.5%, 98.2%        90%
mutants killed, control            90%, 95%
========================= ======== =================== =======

The survivors are those answered in R11 (6, 29, 7 and 108).

The project's own checks passed on the final databases::

    flat timing (slow): setup, worst slack                          0.2 ps  (at least 0.0 ps)  PASS
    flat timing (slow): clock insertion, largest                  495.8 ps  (at most 595.0 ps)  PASS
    flat timing (slow): skew across the column                     82.9 ps  (at most 100.0 ps)  PASS
    flat timing (fast): hold, worst slack                           7.1 ps  (at least 0.0 ps)  PASS
    flat timing (fast): hold, head to tile 0                       33.2 ps  (at least 0.0 ps)  PASS
    flat timing (fast): hold, tile 3 to tile 4                     90.5 ps  (at least 0.0 ps)  PASS
    scan shift: PASS, 152 chains reproduce the alternating, zero and one loads after their lengths
    power cycle: PASS, mode cycle, no unknown at the head outputs, arrivals as specified
    power cycle: PASS, mode reset, no unknown at the head outputs, processor outputs known after the tile reset
    vt share: PASS, every judged group at most 32% SLVT
    check_channels: PASS, every channel at least its width

The channel check (``make check-channels``, new in this run) measures the
side channels (8.64 um), the channels between tiles (5.40 um) and the head
(30.24 um) on the final column. ``make check-faults`` passed, each check
failing on its bad input; the channel check's case moves ``u_tile_3`` up by
1.08 um and was run on its own after the others.

Flat setup at SS is now +0.2 ps, on ``spine_down_valid[20]`` into
``down_data_q[640]``. Its budget counts from the mean clock arrival of every
register (514 ps at SS flat, against 388 ps at the capturing register with
its early derate), and flat that mean includes the tile registers. The
column's own run, which counts from the head's registers, reads +68.2 ps.
The margin is thin and is listed as a weakness.
