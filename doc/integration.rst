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

The clock-tree arcs of ``clk`` and ``reg_clk`` (``min_clock_tree_path`` and
``max_clock_tree_path``) give the earliest and the latest arrival at any
register of the column, tile registers included, counted from the undriven
pin without derates. Chip timing takes the column's insertion delay from
them. The views stage writes them again after ``write_timing_model``, which
leaves a tile's own tree out of any arc whose register lies in a tile (the
maximum read 292 ps against a minimum of 397 ps at the slow corner in R13). ``make check-clock-arcs``
compares them with flat timing of the same databases at every corner and
allows 8 ps. With the corrected stage, the R13 databases give these ``clk``
arcs.

====== ============== ============== ===================== =====================
Corner Min (rise)     Max (rise)     Flat timing, earliest Flat timing, latest
====== ============== ============== ===================== =====================
slow   397.3 ps       503.0 ps       397.3 ps              497.8 ps
typ    312.2 ps       385.6 ps       312.2 ps              380.3 ps
fast   263.1 ps       319.0 ps       263.1 ps              313.6 ps
====== ============== ============== ===================== =====================

Where the earliest or the latest register lies in a tile, the arc reads
about 5 ps above flat timing at every corner. The difference is on the nets from the trunk into the tiles, where the column's
and the tiles' parasitics meet: flat timing reads 8 fF on the net into tiles
6 and 7, and the views stage 18 fF (the column's wire and each tile's clock
pin capacitance, which holds the tile's own wire). The insertion that ``make check-flat`` reports (413 to 496 ps at
the slow corner in R13) is counted differently: it drives ``clk`` through a
BUFx4, which adds about 8 ps, and takes the mean of each register's early and
late arrival.

Hand-off set
------------

``make handoff`` builds both levels from a clean clone and writes every file
that chip integration takes into ``build/handoff/``, named after the design.
None of it is committed. ``make check-handoff`` then reads each file in the
tool that you would use: each SDC alone in OpenSTA with the netlist, Liberty
and SPEF of its corner, the abstract with the netlist and the power intent in
OpenROAD, and the GDS in KLayout.

The project's constraints count the port budgets from the clock arrival at a
reference register near the mean arrival, which only a timer with the layout
can find. The hand-off SDC files hold that arrival as a number, so there is a
file for each mode and corner. Read the one of the corner that you time. They
source nothing, and give the same slack as sign-off on the hand-off netlist
and SPEF.

The kit has one set of extraction rules, so the three SPEF files of a level
carry the same parasitics, as sign-off's extraction does. For flat timing of
the column, read the tile's SPEF once for each of the eight instances
(``read_spef -path u_tile_0`` and so on). The tile's supply pin is ``VDD``,
which the column ties to ``VDD_COL``. The timing views list the supply pins
as plain inputs without timing arcs, so leave them out of your input delays.

============================== =====================================================================
File                           Contents
============================== =====================================================================
``xeq_tile.gds``               tile layout
``xeq_tile.lef``               tile abstract
``xeq_tile.slow.lib``          tile timing view at the slow corner
``xeq_tile.typ.lib``           tile timing view at the typical corner
``xeq_tile.fast.lib``          tile timing view at the fast corner
``xeq_tile.v``                 tile netlist for timing and simulation, no fill, decap or tap cells
``xeq_tile.pg.v``              tile netlist with supply pins and every instance
``xeq_tile.slow.spef``         tile parasitics for the slow corner
``xeq_tile.typ.spef``          tile parasitics for the typical corner
``xeq_tile.fast.spef``         tile parasitics for the fast corner
``xeq_tile.func.slow.sdc``     tile constraints, mode ``func``, slow corner
``xeq_tile.func.typ.sdc``      tile constraints, mode ``func``, typical corner
``xeq_tile.func.fast.sdc``     tile constraints, mode ``func``, fast corner
``xeq_tile.shift.slow.sdc``    tile constraints, mode ``shift``, slow corner
``xeq_tile.shift.typ.sdc``     tile constraints, mode ``shift``, typical corner
``xeq_tile.shift.fast.sdc``    tile constraints, mode ``shift``, fast corner
``xeq_tile.upf``               tile power intent
``xeq_column.gds``             column layout, the tiles merged in
``xeq_column.lef``             column abstract
``xeq_column.slow.lib``        column timing view at the slow corner
``xeq_column.typ.lib``         column timing view at the typical corner
``xeq_column.fast.lib``        column timing view at the fast corner
``xeq_column.v``               column netlist for timing and simulation, no fill, decap or tap cells
``xeq_column.pg.v``            column netlist with supply pins and every instance
``xeq_column.slow.spef``       column parasitics for the slow corner
``xeq_column.typ.spef``        column parasitics for the typical corner
``xeq_column.fast.spef``       column parasitics for the fast corner
``xeq_column.func.slow.sdc``   column constraints, mode ``func``, slow corner
``xeq_column.func.typ.sdc``    column constraints, mode ``func``, typical corner
``xeq_column.func.fast.sdc``   column constraints, mode ``func``, fast corner
``xeq_column.shift.slow.sdc``  column constraints, mode ``shift``, slow corner
``xeq_column.shift.typ.sdc``   column constraints, mode ``shift``, typical corner
``xeq_column.shift.fast.sdc``  column constraints, mode ``shift``, fast corner
``xeq_column.coloff.slow.sdc`` column constraints, mode ``coloff``, slow corner
``xeq_column.coloff.typ.sdc``  column constraints, mode ``coloff``, typical corner
``xeq_column.coloff.fast.sdc`` column constraints, mode ``coloff``, fast corner
``xeq_column.upf``             column power intent
============================== =====================================================================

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
