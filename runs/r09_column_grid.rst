R09 Column grid estimate
========================

What was run
------------

A scratch OpenROAD ``analyze_power_grid`` on the column's grid-stage
database, for VDD_COL and VSS, to choose the column's M7 to M9 straps and
bump map before a whole rebuild. Each tile was loaded with 18.43 mW, its own
run's power (R06); the head's cells were left out, as they are not placed at
that stage. Resistances were the kit's as sign-off reads them: 0.40 ohm a
square on M7, M8 and M9, 0.38 on M6, 8.2 ohm a cut on V6 and V7 and 6.3 on
V8. Each bump fed the M9 straps of its own rail under its 16 um pad through
five 1.6 um source boxes along each strap. The script was scratch and is not
kept: sign-off's ``ir`` judges the grid, and this run only chose it.

Correlation: on the R07 grid with R07's bumps moved onto strap crossings it
read 4.72% on VDD_COL and 5.21% on VSS, where sign-off's power and IR run
read 4.70% and 5.25%.

What it showed
--------------

The current of a tile enters the column's grid at the nodes of the tile's M6
pins on its vertical centre line (x = 76.68 um), about 2.6 mA at each of ten
pins. In R07 it then ran 2.5 um along the 0.288 um M6 pin to the nearest M7
strap, up single M7 straps to one M8 strap every 50 um, and through single
M8 and M9 straps to the bumps.

R07's bump map also put VDD_COL and VSS bumps 25 um apart in x. The
requirements allow one 50 um grid for all three rails, which this record
uses from here on: three columns centred on the tiles, rows 50 um apart from
the head's centre down, the head's row all VDD and the rows below a
checkerboard of VDD_COL and VSS (15 bumps each).

Grids, with the tile centre line at x = 76.68 um:

* R07: an M7 pair every 10.8 um, M8 and M9 straps of 1.6 um every 50 um.
* A0: an M7 pair every 5.4 um straddling the centre line 0.096 um apart, M8
  and M9 straps of 1.7 um, 1.0 um apart, a pair every 5.4 um.
* A2: as A0 with M8 and M9 straps of 1.6 um, 1.1 um apart.
* A1: as A2 with the M7 pair every 10.8 um.

===== ============================== ======== ========
Grid  Bumps                          VDD_COL  VSS
===== ============================== ======== ========
R07   R07's, on crossings            4.72%    5.21%
A0    50 um grid, head VDD VSS VDD   1.01%    1.20%
A2    50 um grid, head row all VDD   1.22%    1.36%
A1    50 um grid, head row all VDD   1.29%    1.44%
===== ============================== ======== ========

A1 went into the flow (commit 7998ef6): it keeps R07's M7 density for the
column's signal routing, and 1.6 um straps 1.1 um apart keep the wide-metal
spacing of 1.0 um. The head's VDD and its share of VSS were not estimated.
