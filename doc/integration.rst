Cullman-XEQ integration notes
=============================

The column is delivered as one hard macro, ``xeq_column``, with the eight
tiles already placed inside it. You place 46 copies on the chip, connect the
spine ports to the exchange spine, the processor ports to the processor
tiles beside each exchange tile, and the register port to the chip's
configuration network.

Views
-----

============ ================================================= =================================
View         File (after ``make``)                             Notes
============ ================================================= =================================
GDS          ``build/xeq_column/final/xeq_column.gds``         tiles merged in
LEF          ``build/xeq_column/views/xeq_column.lef``         pins on M3 to M7
Liberty      ``build/xeq_column/views/xeq_column.CORNER.lib``  slow, typ, fast
netlist      ``build/xeq_column/views/xeq_column.v``           tiles as instances
tile netlist ``build/xeq_tile/final/xeq_tile.v``               one module, eight copies
SPEF         ``build/xeq_column/views/xeq_column.CORNER.spef`` one extraction, a copy per corner
tile SPEF    ``build/xeq_tile/final/xeq_tile.spef``            one extraction for every copy
SDC          ``constraints/xeq_column.MODE.sdc``               ``func``, ``shift``, ``coloff``
UPF          ``upf/xeq_column.upf``                            ``VDD``, ``VDD_COL``, ``VSS``
============ ================================================= =================================

The Liberty views are written one corner per session from an SDC without a
driving cell on ``clk``, so their clock-to-output arcs hold no clock driver.

Note that the ``clk`` clock-tree arcs of the column's Liberty read a minimum
above the maximum (397 ps and 292 ps at the slow corner in R13), which is not
explained yet. Take the column's insertion delay from flat timing instead,
which reads 413 to 496 ps at the slow corner from ``clk`` to every register
(R13).

Supplies
--------

``VDD`` feeds the head and must stay on whenever the chip is on. ``VDD_COL``
feeds the tiles and every column-level cell outside the head, and is switched
by the board regulator through ``pwr_col_enable`` and ``pwr_col_good``. Both
rails are at the same voltage and share ``VSS``. The processor tiles beside
the column must be on the same ``VDD_COL`` rail, because the processor ports
have no clamps. Bring each rail in on its own bumps on the 50 um grid over
the column, with at least one row over the head.

Clocks and resets
-----------------

Drive ``clk`` into the pin at the head's north-west corner, where the chip's
clock spine ends. The column's own trunk reaches every tile, and its
insertion delay counts from that pin. ``reg_clk`` is asynchronous to ``clk``.
Both resets are asynchronous and active low. Assert both together at power-on
and hold them for at least four cycles of the slower clock. Either may later
be pulsed alone with the effects given in the interface description.

Port timing
-----------

The budgets are counted from the mean clock arrival at the column's port
registers.

================== ===================== =====================
Ports              Input delay (max)     Output delay (max)
================== ===================== =====================
``spine_*``        450 ps                450 ps
``proc_*``         350 ps                350 ps
``reg_*``          2.0 ns on ``reg_clk`` 2.0 ns on ``reg_clk``
``pwr_col_enable``                       2.0 ns on ``reg_clk``
``pwr_col_good``   asynchronous
================== ===================== =====================

Bringing a column up
--------------------

#. After reset, wait until ``STATUS.power_state`` reads ``OFF`` (0).
#. Write ``COLUMN_OFFSET`` with the column's alignment, 0 to ``D - 7``.
#. Write 1 to ``POWER_CONTROL.power_request``.
#. Poll ``STATUS`` until ``power_state`` reads ``ON`` (3) and ``column_live``
   is 1. Traffic may start from the next cycle.

To power the column down, write 0 to ``power_request`` and poll until
``power_state`` reads ``OFF``. While the column is off, ``spine_sync_req``
reads 1, so the chip's barrier does not wait for it. A new offset takes effect
only at the next tile reset, so change it between jobs, with a power cycle or
an ``rst_n`` pulse.

Test
----

Tie ``scan_mode`` to 1 for the whole of a test and use ``scan_enable`` to
shift. The head then holds ``pwr_col_enable`` and the column's own enables on,
so a scan load cannot switch the tile rail off. The 8 head chains and the
144 tile chains are listed in the interface description.
