R07 Column trunk, routing and first whole sign-off
==================================================

The column was built on the routed tile's views (R06), with the column
stage scripts as committed in 7c18f10: the head re-synthesized
from the RTL of commit c1aa4c9, the scripted clock trunk, the head's tree,
repair at both corners, routing on M1 to M7 and finishing with the tile GDS
merged in.

The first trunk, built on the views of the placed tile, read 2.5 ns at the
tile clock pins::

   u_tile_0/clk                           2523.0     1834.9

Those views came from a tile with ideal clocks, so each tile's clock pin
carried the input capacitance of all its flip-flops. On the routed tile's
views the pin carries one root buffer, and the same trunk script gives:

================================ ================ ================
Figure                           After CTS (est.) After routing
================================ ================ ================
trunk latency to the tile pins   296.6 ps         259.5 to 269.9 ps
skew between tile pins           0.0 ps           10.4 ps (20 ps budget)
setup slack, SS / FF             +70.8 / +256.3   +54.5 / +231.9 ps
hold slack, SS / FF              +20.2 / +5.1     +21.8 / +7.3 ps
global route overflow                             0 (M3 at 29%)
detailed route markers                            0
head cells, utilization                           17,074, 36.5%
================================ ================ ================

With the tile's own insertion of about 202 ps, the registers of the tiles see
about 470 ps at the slow corner, under the limit of 595 ps.

The first whole ``signoff run signoff/xeq_column.toml`` on this column (tile
of R06) gave SIGNOFF FAIL. These passed: lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros,
grid, routing, drc, lvs, corners, parasitics, slack (setup +55.8 ps at SS,
hold +5.5 ps at FF, in all three modes), electrical, sdc, constrained
(``coloff`` included) and exceptions. These did not:

* ``clocks``: the clock pins of the ``reg_clk`` flip-flops in the head::

     fail slew/func/TT 104.53 ps (at most 60), u_head.u_power_good_sync.first_stage_reg/CLK; 46 of 2194 pins over

  The ``reg_clk`` net reaches its 46 flip-flops with no buffer tree.
* ``power`` and ``ir``: the configuration named the workload by its
  plusargs, which is not the run's name. With the run name and the bump feed
  points, a second run (``--only power,ir``) gave 161.3 mW and::

     fail drop/VDD_COL: 4.8583 % (at most 2), 34 mV at u_tile_3 (76.68, 276.297)
     fail drop/VSS: 13.695 % (at most 2), 95.9 mV at u_tile_7 (76.68, 33.993)
     fail drop/VDD: 2.686 % (at most 2), 18.8 mV at clkbuf_4_2__f_clock_head_0_1__out6089 (56.916, 501.39)

  The causes have not been analysed yet. The VSS drop grows towards the
  farthest tile.
* ``levels``: the tile's own run is not PASS (R06).
* ``record``: no recorded run of the column.

Not run on this column: the project's flat timing and the scan and power
cycle simulations on the final netlists, and the hand-off views.

Second whole run
----------------

The tree builder had skipped ``reg_clk``, because its net was driven by one of
the builder's own buffer types and so looked built. The port buffer was given
another cell, and a second whole run on the rebuilt column gave 26 passed:
clock pin slew 22.5 ps, setup +57.3 ps at SS, hold +6.8 ps at FF, 161.4 mW.
``ir`` is unchanged (4.86% VDD_COL, 13.70% VSS, 2.70% VDD). Sign-off loads
each tile as one point at its centre, so its 9.7 mA runs through single M8
segments next to it; the next grid needs a VDD_COL and VSS M8/M9 crossing
with its bump over each tile centre. Moving each bump onto a crossing of its
own rail's straps gave 4.70%, 5.25% and 2.13% in a power and IR run from a
scratch configuration, not yet in a whole run. ``levels`` and ``record``
stay open.
