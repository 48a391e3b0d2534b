R06 Tile routed, first whole sign-off
=====================================

The tile was taken from placement through its own clock tree, repair at the
slow and fast corners, routing on M2 to M6 and finishing, then judged by a
whole ``signoff run signoff/xeq_tile.toml`` on the RTL of commit c1aa4c9 with
the flow of commit 458f8b4.

The first detailed route stopped on the clock pin::

   [ERROR DRT-0255] Maze Route cannot find path of net clk in worker of routeBox ( 67830 23940 ) ( 71820 27930 ).

The pin sat in the middle of the die on M6 between the grid's M6 straps, with
no free track to reach it from below. After the pin was moved onto a free M6
track, detailed routing converged to 0 markers in 861 s at 8 threads.

Three whole runs were made. The table gives the last one, recorded in
``runs/signoff.csv``, on the database rebuilt after the hold margin at global
route was raised from 6 to 10 ps (the first run read 6.0 ps there and 3.3 ps
at sign-off).

==================================== ================== =======================
Figure                               Value              Limit or plan
==================================== ================== =======================
setup slack, ``func``, SS / FF       +90.5 / +239.9 ps  0
hold slack, ``func``, SS / FF        +20.2 / +4.9 ps    0
clock latency at SS (mean)           202 ps             250 ps (tile budget)
clock skew                           36 ps              60 ps (tile budget)
clock pin slew at TT                 22.3 ps            60 ps
router violations, DRC               0, 0
LVS                                  clean
placed cells, cell area              30,820, 4,811 um2  planned 27,000
utilization                          66.4%              52% planned
power on the workload                18.4 mW
static IR drop, VDD / VSS            0.48% / 0.515%     0.4%
==================================== ================== =======================

Every check passed but two. ``ir`` fails on both rails::

   fail drop/VDD 0.48129 % (at most 0.4), 3.37 mV at output5269 (46.845, 53.19)
   fail drop/VSS 0.50757 % (at most 0.4), 3.55 mV at output5324 (116.883, 53.46)

Both worst points lie on the north edge row, farthest from the M6 pins that
the column feeds. ``record`` has no recorded row yet.

The placed cell count grew from about 17,600 to 30,820 in the clock tree and
hold repair, 4,438 of them port buffers. Most of the new cells are hold buffers on the bus inputs, whose
minimum input delays carry the hop hold budget (58 ps, and 78 ps on the up
bus), so the utilization is 66.4% against the plan's 52%. The floorplan check
holds utilization to 45% to 58% and fails on this tile. The plan did not
foresee the hold cost of a column with no boundary buffers. A smaller hop
budget, shared with the column's trunk skew as measured, is the next step.
