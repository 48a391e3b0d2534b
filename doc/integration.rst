Cullman-XEQ integration notes
=============================

The column is delivered as one hard macro, ``xeq_column``, with its eight
tiles already placed inside it. You place 46 copies on the chip, connect the
spine ports to the exchange spine, the processor ports to the processor
tiles beside each exchange tile, and the register port to the chip's
configuration network. The ports and registers themselves are described in
the interface description (Cullman-XEQ interface).

Hand-off set
------------

``make handoff`` builds both levels to GDS and writes every file that chip
integration takes into ``build/handoff/``, named after the design. None of it
is committed. In the table ``CORNER`` is ``slow``, ``typ`` or ``fast``, and
``MODE`` is ``func`` or ``shift`` for the tile and ``func``, ``shift`` or
``coloff`` for the column, which makes 17 tile files and 20 column files.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - File
     - Contents
     - Written by
   * - ``xeq_tile.gds``
     - tile layout
     - ``make tile-final``
   * - ``xeq_column.gds``
     - column layout, the tiles merged in
     - ``make column-final``
   * - ``xeq_tile.lef``, ``xeq_tile.CORNER.lib``
     - tile abstract, and timing view of each corner
     - ``make views``
   * - ``xeq_column.lef``, ``xeq_column.CORNER.lib``
     - column abstract (pins on M3 to M7), and timing view of each corner
       with the clock-tree arcs
     - ``make column-views``
   * - ``DESIGN.v``
     - netlist for timing and simulation, without fill, decap or tap cells.
       The column's holds the tiles as eight instances of the tile module.
     - ``make handoff-tile``, ``make handoff-column``
   * - ``DESIGN.pg.v``
     - netlist with supply pins and every instance
     - as ``DESIGN.v``
   * - ``DESIGN.CORNER.spef``
     - parasitics of the level, one extraction for every corner
     - as ``DESIGN.v``
   * - ``DESIGN.MODE.CORNER.sdc``
     - constraints that stand alone, one file a mode and corner
     - ``make handoff-tile``, ``make handoff-column``
   * - ``DESIGN.upf``
     - power intent (``VDD``, ``VDD_COL``, ``VSS``)
     - copied from ``upf/``

The layouts come from each level's final stage (``build/LEVEL/final``) and
the abstracts and timing views from its views stage (``build/LEVEL/views``).
The netlists and parasitics are written from the final database by
``flow/handoff_extract.tcl``, and the constraints by ``flow/handoff_sdc.tcl``
(see `Port timing`_). The timing views are written one corner per session.

``make check-handoff`` reads each file in the tool that you would use: each
SDC alone in OpenSTA with the netlist, Liberty and SPEF of its corner, the
abstract with the netlist and the power intent in OpenROAD, and the GDS in
KLayout. The kit has one set of extraction rules, so the three SPEF files of
a level carry the same parasitics, as sign-off's extraction does. For flat
timing of the column, read the tile's SPEF once for each of the eight
instances (``read_spef -path u_tile_0`` and so on).

Supplies and bumps
------------------

============ ======================================================= ================
Rail         Feeds                                                   Switched
============ ======================================================= ================
``VDD``      the head                                                never
``VDD_COL``  the tiles and every column-level cell outside the head  by the regulator
``VSS``      everything                                              never
============ ======================================================= ================

``VDD`` must stay on whenever the chip is on. Both supplies are at the same
voltage. The tile's supply pin is ``VDD``, which the column ties to
``VDD_COL``. The processor tiles beside the column must be on the same
``VDD_COL`` rail, because the processor ports have no clamps. The board
regulator switches ``VDD_COL`` through ``pwr_col_enable`` and
``pwr_col_good`` (see `Power sequencing`_).

The power intent (UPF 2.1) gives every port its supply with
``set_port_attributes``, so that no port relies on the default of the domain
that holds the top scope. In ``xeq_column.upf`` the top scope is in
``PD_COLUMN`` on ``VDD_COL`` and the head (``u_head``) in ``PD_HEAD`` on
``VDD``. The head's ports (``clk``, ``rst_n``, ``reg_*``, ``spine_*``,
``pwr_col_*``, ``scan_enable``, ``scan_mode`` and ``scan_head_*``) are on
``VDD``, because their buffers are placed in the head. The processor ports
and ``scan_tile_*`` are on ``VDD_COL``, because their buffers are placed in
the channels beside the tiles. Tile 0's outputs into the head are isolated
by the head's own 1,057 AND2 clamps, which ``set_isolation tile_to_head``
names bit by bit with ``-instance``, so no isolation cell is to be inserted.
The clamps close while the datapath's clamp enable
(``u_head/u_spine_datapath/clamp_enable``, the column control's
``clamp_enable`` or ``scan_mode``) is low. In ``xeq_tile.upf`` every port is
on the tile's primary supply, ``VDD_COL``.

The column takes its supplies from 36 bumps on a 50 um grid over the whole
die, in three columns and twelve rows. The top row, over the head, holds the
three ``VDD`` bumps. Below it ``VDD_COL`` (16 bumps) and ``VSS`` (17 bumps)
alternate in a checkerboard. The bump map is
``signoff/xeq_column.bumps.toml``. It holds 15 feed points on M9 under each
pad, and gives the pad centres that your package plan must match. The
finish stage (``flow/column/finish.tcl``) writes it from the final database,
``make bumps`` copies it into the sign-off configuration, and ``make
check-bumps`` fails when the committed copy differs from the final
database's.

The requirements allow a static IR drop of 3% at 1.25 times the peak
workload's power and share it as 0.5% in the tile and 2.5% at the column.
Static drop is linear in current, so the locked limits at the workload's own
power are 0.4% in the tile and 2.0% at the column. Sign-off takes each feed
point as an ideal source, so the drop in your package and bump network is
outside these figures.

====== ============= ======= ===== ====
Level  Rail          IR drop Limit Run
====== ============= ======= ===== ====
tile   either rail   0.28%   0.4%  R32
column ``VDD_COL``   1.02%   2.0%  R32
column ``VSS``       1.74%   2.0%  R32
column ``VDD``       0.68%   2.0%  R32
====== ============= ======= ===== ====

The workload draws 147.32 mW in the column and 16.643 mW in one tile
(R32).

Clocks
------

Drive ``clk`` into the pin at the head's north-west corner, where the chip's
clock spine ends. The column's own trunk reaches every tile, and the head's
registers hang on a ninth branch whose delay the tree stage matches to the
tiles' registers. ``reg_clk`` enters on the head's west edge and clocks only
head registers. The two clocks are asynchronous.

Keep ``reg_clk`` running while the sequencer is outside ``OFF``, since it
watches ``pwr_col_good``. For the same span, keep the ``clk`` period shorter
than the ``reg_clk`` period, so that a stop that closely follows a start
cannot drop ``pwr_col_enable`` before the tiles have drained.

Flat timing (``make check-flat``) gives the insertion by register group.
It drives each clock pin through a ``BUFx4_ASAP7_75t_L`` and takes the mean
of each register's early and late arrival.

======================== ============================ ================= ================= ====
Pin and group            Registers                    SS                FF                Run
======================== ============================ ================= ================= ====
``clk``, head            2,148                        451.6 to 465.7 ps 313.7 to 324.8 ps R32
``clk``, tiles           6,773 in each of 8           407.5 to 469.8 ps 260.2 to 296.9 ps R32
``clk``, across column   every register               62.3 ps skew      64.7 ps skew      R32
``clk``, inside a tile   6,773                        61.2 ps skew      35.8 ps skew      R32
``reg_clk``, head        46                           71.4 ps (mean)    44.7 ps (mean)    R32
======================== ============================ ================= ================= ====

The limits are 595 ps of insertion at SS, 100 ps of skew across the column
and 80 ps inside a tile. The clock pin slew at TT is 25.5 ps in the head
and 52.3 ps in the tile, against 60 ps (R32).

Clock-tree arcs of the timing view
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The column's timing views are written from an SDC without a driving cell on
``clk``, so their clock-to-output arcs hold no clock driver.

The clock-tree arcs of ``clk`` and ``reg_clk`` (``min_clock_tree_path`` and
``max_clock_tree_path``) give the earliest and the latest arrival at any
register of the column, tile registers included, counted from the undriven
pin without derates. Chip timing takes the column's insertion delay from
them. The views stage writes them again after ``write_timing_model``, which
leaves a tile's own tree out of any arc whose register lies in a tile (the
maximum read 292 ps against a minimum of 397 ps at the slow corner in R13).
``make check-clock-arcs`` compares them with flat timing of the same
databases at every corner and allows 8 ps. The R32 databases give these
``clk`` arcs.

====== ============== ============== ===================== =====================
Corner Min (rise)     Max (rise)     Flat timing, earliest Flat timing, latest
====== ============== ============== ===================== =====================
slow   396.9 ps       476.0 ps       393.2 ps              471.8 ps
typ    307.2 ps       374.7 ps       303.4 ps              374.7 ps
fast   256.2 ps       325.4 ps       252.3 ps              325.4 ps
====== ============== ============== ===================== =====================

Where the earliest or the latest register lies in a tile, the arc reads up
to 4 ps above flat timing. The difference is on the nets from the trunk into
the tiles, where the column's and the tiles' parasitics meet: the views
stage counts each tile's clock pin capacitance, which holds the tile's own
wire, on top of the column's wire. The insertion by register group (see
`Clocks`_) is counted differently, and its ``BUFx4_ASAP7_75t_L`` driver
adds a few picoseconds. The ``reg_clk`` arcs equal flat timing (68.6 to
74.4 ps at SS, 42.9 to 46.8 ps at FF, rise).

Port timing
-----------

The port budgets are set in the mode SDCs (``constraints/xeq_column.func.sdc``
and its ``shift`` and ``coloff`` companions, which source
``xeq_column.shared.sdc``). In ``func`` and ``coloff`` they are these, with a
minimum of 0 on every port.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - ``spine_down_*``, ``spine_sync_done`` / ``spine_up_*``,
       ``spine_sync_req``
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``proc_tx_*``, ``proc_rx_select``, ``proc_sync_req`` /
       ``proc_rx_*``, ``proc_sync_done``
     - ``clk``
     - 350 ps
     - 350 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` /
       ``reg_ack``, ``reg_rdata``, ``pwr_col_enable``
     - ``reg_clk``
     - 2000 ps
     - 2000 ps
   * - ``scan_enable``, ``scan_mode``, ``scan_tile_in``, ``scan_head_in[6:0]``
       / ``scan_tile_out``, ``scan_head_out[6:0]``
     - ``clk``
     - 450 ps (45%)
     - 450 ps (45%)
   * - ``scan_head_in[7]`` / ``scan_head_out[7]``
     - ``reg_clk``
     - 2250 ps (45%)
     - 2250 ps (45%)
   * - ``rst_n``, ``reg_rst_n``, ``pwr_col_good``
     - none
     - at most 1.0 ns from the pin to the synchronizer, no hold check
     -

The clock periods are 1000 ps for ``clk`` and 5000 ps for ``reg_clk``, with
30 ps of setup and 8 ps of hold uncertainty and 5% early and late derates.
Inputs are driven by a ``BUFx4_ASAP7_75t_L`` and outputs load 5 fF. In the
``shift`` mode both clocks run at 10 ns and every budget is 2000 ps.

Every budget counts from the mean clock arrival at the head's registers.
The constraints name the head register nearest that mean as the reference
pin (``-reference_pin``), and the timer launches inputs and captures outputs
at its arrival. The tiles are hard macros in the column's own timing, so
only the head's registers set the mean. That arrival needs the built tree
and the parasitics, which your timer will not have with the abstract and
the timing view, so the hand-off SDCs carry it as plain numbers. The
reference's late arrival is added to the ``-max`` input delays and taken
from the ``-max`` output delays, and its early arrival is used in the same
way for ``-min``. The numbers depend on the corner, so read the hand-off SDC
of the corner that you time. In R32 the ``clk`` reference arrived at
488.8 ps late and 426.4 ps early at SS. Each file, read alone with the
hand-off netlist, timing view and SPEF, is checked by ``make
check-handoff``.

For your registers this means:

* A chip register that drives a ``clk`` input must get its word to the pin
  no later than the budget (450 ps on the spine, 350 ps on a processor port)
  after the edge reaches the column's reference register, and must not
  change it before that edge.
* A chip register that captures a ``clk`` output sees the word at most
  550 ps (spine) or 650 ps (processor) after the reference edge, and has the
  rest of the cycle for wire and its own setup. The previous word stays
  until the reference edge at the earliest.
* Skew between your register and the reference comes out of these budgets.
  A register clocked before the reference gains setup and loses hold on a
  path into the column, and loses setup and gains hold on a path out of it.
  Balance these registers to the head's registers (451.6 to 465.7 ps after
  the ``clk`` pin at SS and 313.7 to 324.8 ps at FF, R32), or count the
  difference against the budgets.
* The register port counts in the same way from the ``reg_clk`` reference,
  whose mean is 71.4 ps at SS and 44.7 ps at FF (R32). With 2000 ps of a
  5000 ps period on each side, its skew matters little.

Flat timing counts from the same reference, the head register nearest the
head's mean, and reads the same worst slack as the column's sign-off.

==================================== ===============
Figure                               R32
==================================== ===============
column sign-off, setup SS / hold FF  +46.3 / +7.2 ps
spine inputs, setup SS / hold FF     +46.3 / +15.3
spine outputs, setup SS / hold FF    +134.7 / +49.9
register port inputs, hold FF        +10.0 ps
register port outputs, hold FF       +48.6 ps
==================================== ===============

The port rows are flat timing (``make check-flat``). The spine inputs carry
the column's thinnest setup margin.

Resets
------

Both resets are asynchronous and active low. Each passes a two-stage
synchronizer in the head, so it takes effect two cycles of its clock after
the pin falls and ends two cycles after it rises.

=================== ===========================================================================
Reset               Effect
=================== ===========================================================================
Both together       Cold start. Every register is reset, ``pwr_col_enable`` is 0, and the
                    sequencer starts in ``RAMP_DOWN``.
``rst_n`` alone     Exchange reset. The clamps close and the tiles are held in reset with
                    their clock running. A column that was on restarts when ``rst_n`` ends,
                    with the last written offset, and is live about 60 cycles after ``rst_n``
                    rises. An offset written during the reset is copied first, which adds up
                    to nine cycles of each clock, and a second write during that copy adds
                    as much again.
``reg_rst_n`` alone Register port reset. ``offset_refused`` and ``power_fault`` are cleared, and
                    the sequencer, ``POWER_CONTROL`` and ``COLUMN_OFFSET`` keep their values.
=================== ===========================================================================

Assert both together at power-on, with both clocks running, and hold them
for at least four cycles of the slower clock. Never use ``reg_rst_n`` alone
to turn a column off, because it leaves the rail on. The full rules are in
the interface description (Cullman-XEQ interface, Resets).

Power sequencing
----------------

The sequencer in the head runs on ``reg_clk`` and is driven through four
registers. Addresses are register indices.

======= ================= ====== ======================================================
Address Register          Access Fields used here
======= ================= ====== ======================================================
0x00    ``IDENT``         RO     [31:16] 0x5845, [15:8] ``D - 7``, [7:0] ``D`` (14)
0x01    ``POWER_CONTROL`` RW     [0] ``power_request``
0x02    ``COLUMN_OFFSET`` RW     [3:0] ``offset``, 0 to ``D - 7``
0x03    ``STATUS``        RO     [2:0] ``power_state``, [3] ``column_live``,
                                 [4] ``power_good``, [6] ``offset_refused``,
                                 [7] ``power_fault``
======= ================= ====== ======================================================

``power_state`` reads 0 (``OFF``), 1 (``RAMP_UP``), 2 (``START``), 3
(``ON``), 4 (``STOP``) or 5 (``RAMP_DOWN``). ``pwr_col_enable`` is 1 in
``RAMP_UP``, ``START``, ``ON`` and ``STOP``. The exchange side of a start and
a stop is counted in ``clk`` cycles, so ``clk`` must run from the write of
``power_request`` until the column is live, and again until it is off.

Powering up
~~~~~~~~~~~

#. Assert ``rst_n`` and ``reg_rst_n`` together, then release them. The
   sequencer leaves ``RAMP_DOWN`` for ``OFF`` once it sees ``pwr_col_good``
   at 0, since the rail may still be up from before the reset.
#. Read ``STATUS`` until ``power_state`` is 0. You may read ``IDENT`` to
   check ``D``.
#. Write ``COLUMN_OFFSET`` with the column's alignment, 0 to 7. Read
   ``STATUS`` and check that ``offset_refused`` is 0.
#. Write 1 to ``POWER_CONTROL``. The sequencer moves to ``RAMP_UP`` and
   raises ``pwr_col_enable``.
#. The regulator brings ``VDD_COL`` up and then raises ``pwr_col_good``.
   ``STATUS.power_good`` follows two or three ``reg_clk`` cycles later, and
   the sequencer moves to ``START``.
#. The head starts the column without further writes. It stops forcing the
   nets into tile 0 to zero, enables the tile clock through a synchronizer,
   holds the tiles in reset and loads the offset already copied into the
   exchange domain as the active offset.
   After 16 ``clk`` cycles of reset with no offset copy pending it releases
   the reset, and tile ``t`` leaves reset ``t + 1`` cycles later, so the
   farthest tile (tile 7) leaves it 8 cycles after the head. The clamps open
   40 cycles after the release.
#. Read ``STATUS`` until ``power_state`` is 3 and ``column_live`` is 1.
   Traffic may start from the next cycle.

Powering down
~~~~~~~~~~~~~

#. Finish the job's traffic. Words still in flight are discarded.
#. Write 0 to ``POWER_CONTROL``. The sequencer moves to ``STOP``, where the
   clamps close and the tiles are reset at once. After 16 ``clk`` cycles the
   tile clock stops and the head forces the nets into tile 0 to zero.
#. The sequencer moves to ``RAMP_DOWN`` and drops ``pwr_col_enable``. The
   regulator switches ``VDD_COL`` off and then drops ``pwr_col_good``.
#. Read ``STATUS`` until ``power_state`` is 0. From then on
   ``spine_sync_req`` is 1 while ``rst_n`` is not asserted, so the chip's
   barrier does not wait for the column. The processor outputs are unknown
   while the rail is off.

A new offset takes effect only at the next tile reset, so write
``COLUMN_OFFSET`` between jobs and follow it with a power cycle or an
``rst_n`` pulse.

Regulator handshake
~~~~~~~~~~~~~~~~~~~

* Raise ``pwr_col_good`` only once ``VDD_COL`` is in regulation after
  ``pwr_col_enable`` has risen, and drop it once the rail is off after the
  enable has fallen. The column counts as off only after ``power_good`` has
  been seen at 0, and a power-up starts only from ``OFF``.
* ``pwr_col_good`` is asynchronous and passes a synchronizer. A write of 0
  to ``POWER_CONTROL`` during ``RAMP_UP`` does not end the wait for
  ``pwr_col_good``, so the regulator always finishes a cycle that it has
  begun.
* The sequencer has no time-out in ``RAMP_UP`` or ``RAMP_DOWN``. Give your
  polling loop its own limit. If ``pwr_col_good`` never rises, only a cold
  reset takes the sequencer out of ``RAMP_UP``.
* If ``pwr_col_good`` falls while the sequencer is in ``START`` or ``ON``,
  the sequencer stops the column at once, clears ``power_request`` and sets
  ``power_fault``. The clamps close about two ``reg_clk`` and three ``clk``
  cycles after the fall. Wait for ``OFF``, then write 1 to ``POWER_CONTROL``
  to clear ``power_fault`` and power up again.

While ``scan_mode`` is 1 the head holds ``pwr_col_enable``, the tile clock
enable, the force-zero release and the clamp enables at their powered
values, whatever the sequencer's state (see `Scan`_).

Scan
----

Every flip-flop is a scan flip-flop, stitched into 152 chains of at most 377
flip-flops, each in one clock domain and one power domain.

=============== ========== ============================ ============ ===========
Chains          Count      Ports                        Clock        Supply
=============== ========== ============================ ============ ===========
tile            18 x 8     ``scan_tile_in``,            ``clk``      ``VDD_COL``
                           ``scan_tile_out``
head 0 to 6     7          ``scan_head_in[6:0]``,       ``clk``      ``VDD``
                           ``scan_head_out[6:0]``
head 7          1          ``scan_head_in[7]``,         ``reg_clk``  ``VDD``
                           ``scan_head_out[7]``
=============== ========== ============================ ============ ===========

Chain ``18*t + k`` of ``scan_tile_in`` and ``scan_tile_out`` is chain ``k``
of tile ``t``. ``scan_enable`` and ``clk`` reach the tiles through no head
logic. ``scan_tile_out`` is driven from the last flip-flop of each tile chain
through buffers on ``VDD_COL`` with no clamp, so it is unknown while the
tiles are off.

========== =============== ============= ==================================== =============
Mode       ``scan_enable`` ``scan_mode`` Clocks                               Timed by
========== =============== ============= ==================================== =============
functional 0               0             ``clk`` 1.0 GHz, ``reg_clk`` 200 MHz ``func`` SDC
shift      1               1             both at 100 MHz                      ``shift`` SDC
capture    0               1                                                  no mode
========== =============== ============= ==================================== =============

Tie ``scan_mode`` to 1 for the whole of a test and use ``scan_enable`` to
shift. ``scan_mode`` raises ``pwr_col_enable``, so the tile chains shift only
once the regulator has raised ``pwr_col_good``. A scan load leaves every
register, the sequencer's included, at an arbitrary value, so apply a cold
reset before functional use.

``make check-scan`` runs on the final netlists (R32). It traces every chain
through the netlist and fails when a chain is cut, forks, shares a flip-flop,
runs on the wrong clock, leaves the head or its own tile, ends on the first
stage of a synchronizer or exceeds 400 flip-flops, or when a flip-flop is on
no chain. It then simulates the column with eight tile netlists in Icarus
Verilog, with both clocks in phase at 10 ns, and shifts an alternating load,
zeros, ones and a hashed load through all 152 chains. Each output must
reproduce its load after the traced length. ``pwr_col_enable``, every clamp
and force-zero enable and the tile clock gate's enable must not change, and
each tile's ``scan_enable`` must follow the port. It passed on R32: "152
chains reproduce the alternating, zero, one and hashed loads after their
lengths".
The cell models have no delay.

After the hashed load the check drops ``scan_enable`` for one rising edge of
both clocks, with ``scan_mode`` held at 1, and then shifts the chains out
(R18). A flip-flop behind no clock gate, or behind the tile clock gate that
``scan_mode`` holds enabled, must load its D. A flip-flop behind an
offset-line clock gate must load its D when the gate's enable is 1 before
the edge, and hold otherwise. Every shifted-out bit must equal the value
that its flip-flop captured. On R32, 46,228 of the 56,378 flip-flops loaded
their D and 10,150 held.

Known weaknesses and what was not run
-------------------------------------

* No low-power tool on this machine reads UPF. ``make check-handoff`` reads
  each file in a Tcl interpreter and holds it to the netlist with supply
  pins: each port bit's supply against the cells that receive or drive it,
  the named clamps (cell, supply, first and only load of their tile output,
  common enable), and every net from ``VDD_COL`` into a ``VDD`` cell against
  the clamps (R32). It does not check the power states against the
  sequencer. The column's file names the RTL hierarchy (``u_head``,
  ``u_head/u_spine_datapath/u_clamp/g_bit[0]/u_and``), which the flat
  hand-off netlist spells with dots (``u_head.u_spine_datapath.u_clamp.g_bit[0].u_and``),
  so a tool that applies it to the netlist needs that mapping.
* In the ``shift`` mode OpenSTA leaves 4,060 tile and 15,141 column endpoints
  unconstrained with the project's own constraints, on the final databases
  and with the hand-off files, where sign-off's ``constrained`` check counts
  none. OpenSTA passes no rising edge through an ICG whose ``SE`` or ``ENA``
  is held at 1, and the mode holds ``scan_enable`` at 1. The tile's 4,060
  are the scan inputs that the 4,060 registers behind its 182 offset-line
  clock gates drive, so data launched there has no clock (3,864 of these
  inputs lie behind the gates too, and 196 follow a gated run of a chain).
  The column's 15,141 are the tiles' data inputs and the outputs that the
  tiles drive, all behind the column clock gate. With each gate's ``SE`` at 0 and ``scan_mode`` free,
  OpenSTA leaves none at either level (R19, ``make shift-endpoints``). If
  your timer behaves the same, time shift through these registers in a
  tool that passes the edge, or with the gates' test enables set to 0.
* The timing views list the supply pins (``VDD``, ``VSS``, and ``VDD_COL``
  for the column) as plain inputs without timing arcs. Leave them out of
  your input delays (R14).
* The four-state power-cycle simulation on the hand-off netlists (R14)
  forces the tiles' outputs and state unknown while the rail is off, and
  with them the outputs of every column cell on ``VDD_COL`` (R20). It reads
  each cell's supply from the netlist with supply pins and finds 4,975 on
  the R32 column (2,633 buffers, 1,280 hold buffers and 949 tie cells), none
  of them in the head. It has no delays, reads no UPF, runs no scan mode and
  one seed, and nothing watches the force-zero of the nets into tile 0.
* ``make check-clock-arcs`` allows 8 ps between the timing view's clock-tree
  arcs and flat timing, and the arcs read up to 4 ps above flat timing where
  the extreme register lies in a tile (R32).
* The netlist scan simulation captures once, from one hashed load, at the
  shift period and without delays. It reads each offset-line clock gate's
  enable from the netlist, so it shows that the gates obey their enables but
  not that the enables are right. Capture is not timed (R18).
* Mutant survivors (R11): 6 and 29 invert the clock of one offset-line
  entry in tiles 1 and 6, which no test at the ports can show outside tile 0
  at the largest offset. 108 shortens the sequencer's minimum wait in
  ``STOP``, which is equivalent at the ports while ``clk`` runs at its
  specified rate and decides only when ``clk`` runs slower than about
  600 MHz or stops. Survivor 7, the column clock gate's ``scan_mode`` term
  stuck at 0, is now the bad input on which ``make check-scan`` is seen to
  fail.
* Hold at FF is thin. The tile reads +1.9 ps at sign-off, and flat timing
  of the column reads +3.3 ps at worst and +10.6 ps from tile 0 into the
  head (R32).
* The tiles' ``scan_enable`` pins read 420 to 700 ps of slew, from the one
  scan enable net down the west channel. Sign-off's ``electrical`` check does
  not count a hardened block's pins, and they were not judged against the
  tile view's input tables. Shift runs at 100 MHz.

Changes from release 1.1
------------------------

Release 2.0 (commit ada4fbe) changes the following for an integrator.

======================== ============================ ============================
Item                     Release 1.1                  Release 2.0
======================== ============================ ============================
tile die                 148.61 x 63.72 um            148.61 x 58.86 um
tile pins                as placed                    same edges and x positions;
                                                      east and west pins on the
                                                      shorter edges
tile pitch, channel      69.12 um, 5.40 um            60.48 um, 1.62 um
column die               165.89 x 591.84 um           165.89 x 522.72 um
tile hop inputs, min     -28 ps (-48 ps on the up     0 ps
input delay              bus)
tile hop outputs, min    -30 ps                       -30 ps
output delay
tile power, workload     18.67 mW                     16.643 mW
column power, workload   163.2 mW                     147.32 mW
tile clock skew, SS      31.0 ps                      61.4 ps
head branch cells        LVT                          SLVT, set by the column's
                                                      ECO stage
power intent             ports on the domain default  every port given its supply;
                         (``VDD_COL``), clamps not    the head's clamps named as
                         named                        the tile 0 isolation
======================== ============================ ============================

The column's bump rows follow from its height (``signoff/xeq_column.bumps.toml``).
The head's registers are clocked after the tiles' (by 6.8 ps at SS and
35.1 ps at FF in flat timing's mean arrivals on R30's build B, whose layout
R32 repeats), where release 1.1 balanced them, so a path from a tile's
registers into the head has more hold margin at FF and a path from the head
into tile 0 less. Flat timing reads at least +10.6 ps of hold at FF at every
boundary (R32).
