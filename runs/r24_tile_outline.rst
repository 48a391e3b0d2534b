R24 Tile at the new outline, with the hop budget and the measured margins
=========================================================================

The tile was built from synthesis at commit 52fb3b6 with the hop budget of
R23 (every hop input at a minimum input delay of 0 ps, outputs at -30 ps),
the repair margins of R22 (1 ps after the tree, 8 ps at global route), scan
chains ordered by clock leaf after the tree, bus port buffers made delay
cells only where the input misses hold, and the outline of 148.61 x 58.86 um
(core 147.53 x 57.78 um). The first build, at commit a8f9066, put
three HB1xp67 cells into the scan enable tree at global route, and one of
them drove 18 scan-enable pins at 362 ps against the 320 ps slew limit. The
scan enable nets are now kept out of hold repair, and the build below is
the second.

``signoff run signoff/xeq_tile.toml`` on this build passed 27 checks and
failed only ``record``, since the figures moved::

    figures: die_area_um2=8747.1 core_area_um2=8524.2 cell_area_um2=4430.1 wire_length_um=2.8631e+05
             power_mw=18.149 setup_slack_ns=0.057754 hold_slack_ns=0.004367
    SIGNOFF FAIL xeq_tile (not signed off): 27 passed; failed: record

No clean ``make signoff`` has run on this tile yet, so ``runs/signoff.csv``
still holds release 1.1's figures.

======================================== =============== ===============
Figure                                   R21             R24
======================================== =============== ===============
die                                      148.61 x 63.72  148.61 x 58.86
die area                                 9,469.3 um2     8,747.1 um2
core aspect                              2.36:1          2.55:1
utilization, routed                      52.6%           52.3%
cells, routed                            31,111          25,320
cell area                                4,832.6 um2     4,430.1 um2
hold buffers and delay cells             9,322           2,799
bus port buffers made delay cells        1,980           1,204
hold buffers on shift paths              4,081           595
setup, SS                                +57.4 ps        +57.8 ps
hold, FF                                 +4.7 ps         +4.4 ps
hold, SS                                 +28.2 ps        +19.8 ps
power on the workload                    18.67 mW        18.15 mW
  combinational                          6.68 mW         6.22 mW
  clock                                  4.06 mW         4.01 mW
  sequential                             7.93 mW         7.93 mW
wire length                              278.7 mm        286.3 mm
wire capacitance                         49.2 pF         52.2 pF
IR drop                                  0.33%           0.29%
clock insertion at FF (flow)             not read        104.1 to 135.6 ps
======================================== =============== ===============

The tree stage left 1,573 hold buffers and delay cells (1,204 port delay
cells, 111 HB4xp67 and 258 HB1xp67), and global route added 1,226 at its
8 ps margin, 776 of them ahead of the bus port buffers that stayed buffers.
The extracted tile reads +4.4 ps at FF in sign-off against +4.8 ps in the
flow's own final report.

Two of this job's targets are missed on this build:

- Power fell by 2.8%, not 5%. The hold cells saved 0.46 mW of combinational
  power, but ordering the chains by clock leaf took the wiring from each
  scan flop's driver to its scan input from about 10 mm to 34 mm (Manhattan
  distance, every chain), and the wire capacitance rose by 3 pF. A chain
  order that visits the leaves along the placement with shorter jumps
  between them was not tried.
- 1,204 bus port buffers are delay cells, against at most 990. At a minimum
  input delay of 0 ps, the tile's own check on a bus input still holds the
  data against the latest bus register with the 8 ps uncertainty and the
  derate of the tile tree between the reference and that register, about
  20 ps at FF, against about 10 ps through a port buffer and its wire. The
  bus registers' mean arrival is 2.7 ps before the tile's mean (FF), so a
  better balanced tree would not change it. With every port buffer a delay
  cell (1,980) and with delay cells only where hold misses (1,011 at the old
  outline, 1,204 at the new), the figure stays above half.

The first grid was to be judged for IR drop before routing (``signoff run
--only power,ir`` on the placed tile), but the command extracts parasitics
from the routes and stopped with "extraction found no routed net". The
routed tile's IR drop is 0.29% against 0.4%, with the M6 strap pairs
1.554 um from both core edges (offset 1.698 um).

``runs/r24_tile_function.png`` draws the tile by function (``make
tile-picture``) and ``runs/r24_tile_final.png`` its layout.

The column
----------

The column was stacked on this tile at the same commit: floorplan 165.89 x
522.72 um (release 1.1: 165.89 x 591.84 um), tile pitch 60.48 um, and the
head's tree stage balanced the head's registers to the new tile's view with
two BUFx2 stages (gap 62.3 ps at SS before, 9.7 ps after). Detailed routing
then stopped converging at 71 markers after 20 iterations: 65 of them lay at
y = 491.0 um, in the 1.62 um channel between tile 0 and the head, where
tile 0's bus wires on M5 met the column's own M5 straps (spacing,
end-of-line and shorts against ``VDD_COL``). The column's M5 straps were on
the column core's 5.4 um grid, 2.7 um off the tile's, and the tile keeps its
pins off its own straps only. The run was stopped, and the column's M5
straps now stand on the tile's strap columns (``flow/column/pdn.tcl``,
commit e9268e1). The second build cleared those markers and stopped after
the router's iterations at 2 markers on one net, ``net5131``, the column's
``scan_enable`` branch into tiles 0 to 3, where it reaches tile 0's west pin
(an M6 short against the tile and a V6 cut spacing at x 9.1 um, y 435.5 um).
The route stage fails on any marker, so the column has no final database
at the new outline and no column figure is given here. The bump map in
``signoff/xeq_column.bumps.toml`` was written from that build's power grid
with the feed-point code of the finish stage.

CI (``.ci/run``, the README's test command) passed in a clean clone of
commit e9268e1 with an empty HOME in 802 s.
