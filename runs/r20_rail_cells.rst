R20 Column cells on the tile rail in the power-cycle simulation
===============================================================

Until now the power-cycle testbench made only the tiles unpowered. The
column's own cells on ``VDD_COL`` (the channel buffers of the processor and
tile scan ports, their hold buffers, the clock trunk's buffers and the tie
cells on tile inputs) kept driving while the rail was off, so a tie cell or
buffer on that rail that reached the head would not have shown.

``scripts/rail_cells.py`` now reads the supply of every driving cell outside
the tiles (the net on its ``VDD`` pin) and writes ``rail_cells.vh``, whose tasks
force every output of the cells on ``VDD_COL`` to X and release it. A
flop, latch or clock gate on the rail would have its state forced as well,
and there is none. The testbench runs these tasks together with the tiles'
own, from the fall of ``pwr_col_enable`` until ``pwr_col_good`` rises after
the next enable, and at the cold start. The script fails when a driving cell
of the simulated netlist is missing from the supplies, has another
master there, or has a supply other than ``VDD`` or ``VDD_COL``, and when
the supplies name a driving cell that the simulated netlist lacks.

The supplies are ``COLUMN_SUPPLIES``. For a netlist they default to the
netlist with supply pins beside it (``xeq_column.pg.v``), else to
``build/handoff/xeq_column.pg.v``. For a database they default to the supply
table that ``scripts/netlist.py`` writes with its netlist. The R16 hand-off
netlist with supply pins and the supply table written from the R15 build's
final column, which R16 reproduced, give the same include.

Cells on the rail
-----------------

The script was run on the R16 hand-off column, and on an earlier hand-off
column built before R15, where it reproduces R14's count:

=================================== ================== ==================
Cells outside the tiles             column before R15  R16 column
=================================== ================== ==================
driving cells                       17,667             16,696
on ``VDD``                          11,604             11,721
on ``VDD_COL``                      6,063              4,975
buffers                             2,634              2,634
hold buffers                        2,480              1,392
tie cells                           949                949
in the head hierarchy (``u_head``)  0                  0
=================================== ================== ==================

The 1,088 hold buffers that the R16 column no longer has were second hold
buffers in series on processor and tile scan inputs. The R16 column has
exactly one on each of the 1,392 inputs into the tiles.

On the R16 column the rail cells are:

* on each of the 1,392 processor and tile scan inputs (``proc_tx_data``,
  ``proc_tx_valid``, ``proc_rx_select``, ``proc_sync_req``,
  ``scan_tile_in``), one hold buffer and one input buffer into a tile;
* on each of the 1,232 processor and tile scan outputs (``proc_rx_data``,
  ``proc_rx_valid``, ``proc_sync_done``, ``scan_tile_out``), one output
  buffer;
* the ten buffers of the clock trunk from the column clock gate to the
  eight tile clock pins;
* 949 tie cells on tile inputs: tile 7's ``up_in_data`` and ``up_in_valid``
  (896 and 28), the tiles' ``position`` straps (24) and one ``sync_up_in``.

None of them drives a head cell or a head output, so their X reaches only
the tiles, which are unknown already, and the processor and tile scan
outputs. Those have no clamps, as the processors share ``VDD_COL``.

Runs
----

Both modes were run at commit 92ecb50 on the hand-off netlists of R16
(``TILE_DB`` and ``COLUMN_DB`` set to that run's ``handoff/xeq_tile.v`` and
``handoff/xeq_column.v``, the supply netlist beside the latter), one after
the other while a clean ``make signoff`` held about 8 threads of the
machine. The times are wall times of the make targets, including netlist
reading, cell models and compilation::

    rail cells: 16696 driving cells outside the tiles, 11721 on VDD, 4975 on VDD_COL
    rail cells: 4975 on VDD_COL: 2634 buffers, 1392 hold buffers, 949 tie cells, 0 other cells
    power cycle: mode cycle, 55640 tile state elements and 4975 column cells on the rail forced while the rail is off
    power cycle: offset 5: 4 up words, 3 down deliveries, 2 barrier rises, 1 release cycles
    power cycle: tile rail off for 1022 clk cycles
    power cycle: PASS, mode cycle, no unknown at the head outputs, arrivals as specified
    power cycle: u_tile_7 proc_rx_valid and proc_sync_done last unknown at tile clock edge 8 (limit 8)
    power cycle: PASS, mode reset, no unknown at the head outputs, processor outputs known after the tile reset

=============================== =================== ===================
Figure                          commit ad63f20      commit 92ecb50
=============================== =================== ===================
column cells forced unknown     0                   4,975
clk cycles with the rail off    1,022               1,022 and 346
last unknown head output, clk   edge 11             edge 11
last unknown head output, reg   edge 2              edge 2
tile 7 outputs last unknown     not run             edge 8 (limit 8)
``check-powercycle``            PASS, 118 s         PASS, 111 s
``check-reset-x``               not run             PASS, 56 s
=============================== =================== ===================

The first column is the testbench of commit ad63f20 on the same netlists,
run in the cycle mode only. No check of the testbench failed, so there is
no finding on the design.

Bad input
---------

``tests/cases/rail_buffer_after_clamp.py`` puts a buffer on ``VDD_COL``, as
a channel buffer would be, between the clamp on tile 0's
``up_out_valid[5]`` and the head gate that it feeds, in both the netlist and
the supply netlist. While the rail is on the buffer passes the clamped
value, so the testbench of commit ad63f20, compiled by hand on the edited
netlist, passed it::

    power cycle: PASS, mode cycle, no unknown at the head outputs, arrivals as specified

With the rail cells forced, ``make fault-powercycle-rail`` sees the check
fail as soon as the resets are released at the cold start, with the rail
still off::

    buffer rail_channel_buffer on VDD_COL between clamp u_head.u_spine_datapath.u_clamp.g_bit[1029].u_and on up_out_valid[5] and _7766_
    power cycle: error at 102000 ps, cycle 102: spine_up is not zero while the tile rail is off
    power cycle: error at 102000 ps: spine_up_valid is unknown, 102 edges after the reset
    fault-powercycle-rail: PASS, the check failed: power cycle: error at 102000 ps: spine_up_valid is unknown, 102 edges after the reset

``fault-powercycle-supply`` runs the same edit with the supply netlist left
as it was, and the check stops before compiling::

    rail cells: rail_channel_buffer (BUFx4_ASAP7_75t_L) is not in .../handoff/xeq_column.pg.v
    fault-powercycle-supply: PASS, the check failed: rail cells: FAIL, the supply of 1 cells cannot be read

The two older cases now also write their edited supplies (the tie cell
of ``bypass_clamp.py`` on ``VDD``), and both still failed as expected::

    fault-powercycle: PASS, the check failed: power cycle: error at 102000 ps: spine_up_valid is unknown, 102 edges after the reset
    fault-reset-x: PASS, the check failed: power cycle: error at 14000 ps: reg_ack is unknown, 3 edges after the reset

All four cases ran at commit 92ecb50 on the R16 hand-off netlists:

============================ ============================== ======
Target                       Check fails on                 Time
============================ ============================== ======
``fault-powercycle``         ``spine_up_valid`` unknown     124 s
``fault-powercycle-rail``    ``spine_up_valid`` unknown     140 s
``fault-powercycle-supply``  supply of 1 cell not read      13 s
``fault-reset-x``            ``reg_ack`` unknown            133 s
============================ ============================== ======

Not run or not covered
----------------------

* ``make check-faults`` as a whole and ``make signoff`` were not run. Only
  the four power-cycle cases above were.
* The cell models still have no delay, so glitches on the clamps and races
  at the rail switch are not simulated. The rail is taken as off from the
  enable's fall, not from the regulator's actual decay.
* Nothing watches the force-zero of the head-to-tile nets while the rail is
  off.
* The supplies come from the netlist's supply pins or the database's supply
  table. The UPF is not read, and neither are the tile's own supplies, as
  every tile is made unknown as a whole.
* The scan modes and any seed but the default one are not simulated.
