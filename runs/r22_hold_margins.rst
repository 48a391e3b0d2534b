R22 Hold differences behind the tile's repair margins
=====================================================

The tile repairs hold at FF with two margins beyond its constraints: 6 ps
after the clock tree, for flat timing of the column reading hold inside a
tile worse than the tile alone, and 12 ps at global route, which adds the
loss from the global-route estimate to the extracted layout. Neither had
been measured endpoint by endpoint. ``make hold-margins`` (commit 4701ade)
measures both on the release 1.1 build of R21, at the fast corner, as
the worst hold path of every endpoint. The tables go to
``build/checks/margins``. The whole target ran in 8 minutes, one session at
a time (flat timing took 3 minutes, the new global route 4).

Flat against the tile alone
---------------------------

The column was timed flat in sta as ``make check-flat`` does it (both final
netlists, the tile's SPEF in each copy, the column's slow SPEF), and the tile
alone in the same sta on the same netlist and SPEF with its functional
constraints, the tree flagged as built and the clock propagated. Only
endpoints whose worst hold path starts and ends on a register of the same
tile were compared, 11,555 in each copy (11,554 in ``u_tile_7``, where one
endpoint's worst path starts elsewhere). With ``scan_enable`` free the same
set gives the same figures to 0.01 ps.

=============== ============ ============ ============ ============
Copy            Endpoints    Worst        1%           Median
=============== ============ ============ ============ ============
u_tile_0 to 6   11,555 each  -0.00 ps     0.00 ps      0.00 ps
u_tile_7        11,554       -0.00 ps     0.00 ps      0.00 ps
=============== ============ ============ ============ ============

The largest loss is 0.001 ps (in ``u_tile_6``), the 99th percentile gain
+1.77 ps and the largest gain +5.88 ps. The worst endpoint reads the same in
every copy::

    g_port[1].u_port.u_receive_line.g_entry[13].stored[24]_reg/SI   flat 8.80   alone 8.80
    g_port[1].u_port.u_receive_line.g_entry[11].stored[31]_reg/SI   flat 9.10   alone 9.09

The clock does reach the tile differently. Alone, the SDC's BUFx4 driving
cell gives 12.8 ps of slew at the root buffer inputs (``clkbuf_regs_0_clk``
and ``clkbuf_0_clk``), and flat the trunk gives 8.8 to 9.0 ps. But both
root buffers lie on the common clock path of every pair of registers in the
tile, so pessimism removal takes the difference out with the trunk's
derates. Flat, the derates part the launch and capture clocks by 23.6 ps at
the worst endpoint, and pessimism removal returns the same 23.6 ps. The data
delay differs by less than 0.001 ps.

Endpoints fed from outside the tile are better flat than alone by 36.6 ps
at least (1st percentile 37.3 to 41.3 ps by copy), because the port delays
of the tile's constraints stand in for a worse neighbour than the real one.
The worst are scan inputs, at 47.5 ps flat against 10.4 ps alone. The
column's worst flat hold, 5.5 ps in the ``make check-flat`` report of R21,
lies in the head. No flat reading inside a tile is worse than the tile alone, so the "4 to 6 ps" behind the
tree-stage margin is not found on this build.

Extracted against the global-route estimate
-------------------------------------------

The global-route database was routed again in openroad with the stage's
settings (the database keeps no routes that ``estimate_parasitics`` reads),
and timed on the global-route estimate. The final database was timed in
openroad on its SPEF. All 16,001 endpoints (22,956 with ``scan_enable``
free) are in both. The estimate's worst hold reads 10.01 ps, against 11.6 ps
in the stage's own report, whose routes came from an incremental route after
its repair. The extracted worst reads 4.70 ps.

================================ ========= ========= ========= ========= =========
Extracted minus estimate         Endpoints Worst     1%        Median    99%
================================ ========= ========= ========= ========= =========
every endpoint                   16,001    -22.30 ps -10.23 ps -0.75 ps  +5.24 ps
worst 500 at global route        500       -6.15 ps  -4.57 ps  -0.19 ps  +4.26 ps
of these, register to register   223       -4.21 ps  -2.89 ps  -0.07 ps  +2.77 ps
of these, fed from a port        277       -6.15 ps  -5.31 ps  -0.27 ps  +4.83 ps
every endpoint, scan free        22,956    -38.00 ps -27.69 ps -1.78 ps  +4.56 ps
================================ ========= ========= ========= ========= =========

The worst 500 at global route span 10.01 to 13.29 ps and are the same with
``scan_enable`` free. The larger losses with ``scan_enable`` free are on the
paths from that port (1,209 of the 1,220 endpoints that lose more than
20 ps), which stand at 88.7 ps or more at global route and 67.4 ps or more
extracted. The extracted tree is faster, so the capture clock comes 2 to
5 ps earlier, which gains hold, and the data paths from the bus ports lose
more than that. The endpoints that set the extracted worst are down-bus inputs whose
estimate stood above the 12 ps margin, so the repair left them alone::

    endpoint                   estimate  extracted  change
    down_out_data[544]_reg/D     18.45      4.70    -13.74
    down_out_data[641]_reg/D     19.75      4.86    -14.89
    up_out_data[641]_reg/D       11.96      5.81     -6.15
    down_out_data[672]_reg/D     19.75      5.98    -13.77

At ``down_out_data[544]_reg/D`` the arrival drops by 16.4 ps, of which
2.8 ps is the earlier reference of the port delay (the mean clock arrival
falls from 125.0 to 122.2 ps) and the rest lies on the path through the
``HB4xp67`` port buffer. Which wire or stage carries it was not read.

The same final database and SPEF read the same slack in openroad and in sta
at every endpoint (difference 0.00 ps), so the two parts can be set side by
side. The finish stage's own report reads 5.9 ps where both read 4.70 ps.
That session extracts and times in one go. The 1.2 ps is the difference
noted in the tile's hold ECO stage, and its cause was not looked for.

Margins
-------

The tree-stage margin covers only the flat difference, which is 0.001 ps at
worst, so 0 ps follows from these figures instead of 6 ps. The global-route
margin covers the flat difference and the worst loss of an endpoint near
the margin, 0 + 6.15 ps, so 7 ps follows instead of 12 ps. An endpoint
repaired to 7 ps that loses as much as the worst of the 500 here ends at
0.85 ps extracted.

The tree figure rests on pessimism removal, holds for every copy and both
modes, and is sound. The global-route figure is less so. It comes from one
build, one corner and a global route that reads 1.6 ps lower than the
stage's own. The loss is larger away from the margin (1st percentile
-10.23 ps, worst -22.30 ps), and bus inputs at 15 to 20 ps lose up to
14.9 ps, so another placement that brings such endpoints near the margin
would need more. The margins have not been changed in the flow. A build with
0 and 7 ps, timed again with ``make hold-margins``, must show them before
they replace 6 and 12 ps.

Not run
-------

Only the fast corner was timed. The shift mode was not timed, and the
``scan_enable``-free reading stands in for it as the flow's repair does.
Flat, the tile's two root buffers read the same arrival, where alone they
differ by 0.44 ps, so the tile's own wire from its clock pin appears to be
replaced by the column's SPEF of the same net. Paths between the trees of
the two root buffers share no clock path below the pin, so this may account
for the flat gains of up to 1.77 ps. It was not traced. The margins were not
tried in a build.
