R14 Hand-off set, and the power cycle on its netlists
=====================================================

``make handoff`` now writes the hand-off set of both levels into
``build/handoff/`` (37 files, listed in the integration notes), and
``make check-handoff`` reads each file in the tool that an integrator would
use. The four-state power-cycle and after-reset simulations now run on the
hand-off netlists. Both were run at commit 6be79c7 on the tile of R10 (a
fresh build whose database and views are identical to those of R10) and on
the column of R13.

Hand-off constraints
--------------------

The project's constraints count the port budgets from the clock arrival at a
reference register (``-reference_pin``), which only a timer with the layout
can evaluate. ``flow/handoff_sdc.tcl`` reads each mode's constraints on the
final database with its extracted parasitics and the built tree, writes them
with ``write_sdc`` and replaces every reference pin with its arrival. The
timer launches inputs and captures outputs at the reference pin's late
arrival for setup and at its early arrival for hold, so that arrival is
added to input delays and taken from output delays, the late one in ``-max``
delays and the early one in ``-min`` delays. The arrival depends on the
corner, so each mode has a file for each corner.

A first version used the mean arrival itself (416.7 ps for ``clk`` at SS)
in place of the reference register's late and early arrivals (446.0 ps and
387.4 ps). It read the column's setup at SS as +97.5 ps instead of sign-off's
+68.2 ps, and was replaced before any file was handed off.

Read alone in OpenSTA with the hand-off netlist, Liberty and SPEF of their
corner, the files give sign-off's slack:

============== ====== ================ ==================
Level, mode    Corner Setup, hold (ps) Sign-off (ps)
============== ====== ================ ==================
tile, func     SS     +57.4, +28.2     +57.4, +28.2 (R10)
tile, func     FF     +315.0, +4.7     hold +4.7 (R10)
column, func   SS     +68.2, +27.0     +68.2, +27.0 (R13)
column, func   FF     +254.0, +7.1     hold +7.1 (R13)
column, coloff SS     +68.2, +27.0     not recorded
============== ====== ================ ==================

The SPEF files come from one extraction of each final database with the
kit's rules. Past the header's date they are identical to the three corners
that sign-off extracted from the same databases.

``make check-handoff`` passed on this build, and again at commit 76410a1,
where it also compares each timing view with its netlist and where
``make handoff`` wrote the same SDC files byte for byte::

    handoff (xeq_tile layout): build/handoff/xeq_tile.pg.v links, 186185 instances, its 4441 ports are the abstract's pins
    handoff (xeq_tile layout): build/handoff/xeq_tile.upf: domains PD_TILE, supply ports VDD VSS as in the abstract
    handoff (xeq_tile gds): build/handoff/xeq_tile.gds, 77 cells, 38 layers, top xeq_tile 148.608 x 63.720 um
    handoff (xeq_column layout): build/handoff/xeq_column.pg.v links, 107731 instances, its 4840 ports are the abstract's pins
    handoff (xeq_column layout): supply pins by net: VDD_COL 74778, VSS 107731, VDD 32953
    handoff (xeq_column gds): 8 copies of xeq_tile, 148.608 x 63.720 um, 76 child cells
    handoff (xeq_tile func): worst slack at fast with build/handoff/xeq_tile.fast.spef: setup 315.0 ps, hold 4.7 ps
    handoff (xeq_column func): worst slack at slow with build/handoff/xeq_column.slow.spef: setup 68.2 ps, hold 27.0 ps
    handoff (xeq_column func): build/handoff/xeq_column.slow.lib reads, its cell has the netlist's 4837 ports, and 3 supply pins as inputs
    handoff (xeq_column coloff): PASS, build/handoff/xeq_column.coloff.fast.sdc reads alone with no warning, and check_setup is clean
    check handoff: PASS, every file of build/handoff reads in its tool

Power cycle on the hand-off netlists
------------------------------------

The testbench (``tests/sim/power_cycle_tb.sv``) simulates the column netlist
with eight copies of the tile netlist in Icarus Verilog. The cell models are
written by ``scripts/cell_models.py`` from the kit's typical-corner Liberty
files of the three threshold voltages. Each combinational cell is an
``assign`` of its Liberty function, each flop an edge-triggered register with
its clear and preset, each clock gate a latch that is transparent while the
clock is low, and the fill, decap and tap cells are empty modules. The
models have no delay. The check stops when a netlist uses a cell without a
model.

``scripts/tile_state.py`` reads the tile netlist and writes the tasks that
make a tile unpowered: every bit of every tile output (2,273 a tile) is
forced to X, and so is the state of every flop, latch and clock gate (6,955
a tile, 55,640 in the column). The tasks run at the start, with the rail
off, and again at each fall of ``pwr_col_enable``. The forces are released
when ``pwr_col_good`` rises after the enable, and the tiles then start from
unknown state until their reset reaches them. A regulator model raises
``pwr_col_good`` 200 ns after the enable and drops it 120 ns after the
enable falls.

In the ``cycle`` mode the column is powered up at offset 3 with random
traffic, powered down while the spine and processor ports are driven with
noise, and powered up again at offset 5 with directed words and a barrier.
Once the resets have acted (from edge 14 of ``clk`` and edge 3 of
``reg_clk`` here), no head output may be unknown (``spine_up_*``,
``spine_sync_req`` and ``scan_head_out`` on ``clk``, ``reg_ack``,
``reg_rdata`` and ``pwr_col_enable`` on ``reg_clk``). ``spine_up`` must read
zero while the rail is off and ``spine_sync_req`` one while the column is
off, and every word must arrive on its specified cycle. In the ``reset`` mode
the column is powered up once, and the processor outputs of tile N may be
unknown at most until the (N + 1)th edge of the tile clock after the power-up,
as the reset reaches one tile more at each edge.

The simulation does not cover:

* timing: the models have no delay, so glitches on the clamps, races at the
  rail switch and the synchronizers' metastability are not simulated;
* the 6,063 cells of the column outside the head that are on ``VDD_COL``
  (2,634 buffers, 2,480 hold buffers and 949 tie cells). Only the tiles'
  outputs and state are forced unknown, so these cells keep driving while
  the rail is off, and an unpowered tie cell or buffer that reaches the
  head would not show;
* the force-zero of the head-to-tile nets while the rail is off, as nothing
  watches the tile inputs;
* the supplies themselves: the netlist has no supply pins and no UPF is
  read, so a head cell left on ``VDD_COL`` would not show here;
* the scan modes, and any seed but the default one.

The runs passed on the hand-off netlists::

    cell models: build/handoff/xeq_column.v uses 55 kit cells, 0 without a model
    cell models: build/handoff/xeq_tile.v uses 59 kit cells, 0 without a model
    power cycle: compiling build/handoff/xeq_column.v with build/handoff/xeq_tile.v
    power cycle: offset 5: 4 up words, 3 down deliveries, 2 barrier rises, 1 release cycles
    power cycle: tile rail off for 1022 clk cycles
    power cycle:   spine_up_data 2, spine_up_valid 2, spine_sync_req 2, scan_head_out 11 (clk)
    power cycle:   reg_ack -1, reg_rdata -1, pwr_col_enable 2 (reg_clk, -1 for never)
    power cycle: PASS, mode cycle, no unknown at the head outputs, arrivals as specified
    power cycle: u_tile_7 proc_rx_valid and proc_sync_done last unknown at tile clock edge 8 (limit 8)
    power cycle: PASS, mode reset, no unknown at the head outputs, processor outputs known after the tile reset

================================= ================================= ===========================
Figure                            R13                               R14
================================= ================================= ===========================
Netlists                          written by ``scripts/netlist.py`` ``build/handoff/*.v``
Instances                         every one                         no fill, decap or tap cells
Kit cells used, column and tile   77 and 66                         55 and 59
Tile state elements forced        55,640                            55,640
clk cycles with the rail off      1,022 and 346                     1,022 and 346
Directed words, up and down       4 and 3                           4 and 3
Last unknown head output, clk     edge 11                           edge 11
Last unknown head output, reg_clk edge 2                            edge 2
Verdicts, cycle and reset         PASS, PASS                        PASS, PASS
================================= ================================= ===========================

Both bad-input cases now edit the netlist that the good run simulates, and
both checks still failed on them::

    clamp u_head.u_spine_datapath.u_clamp.g_bit[1027].u_and on up_out_valid[3] tied open
    fault-powercycle: PASS, the check failed: power cycle: error at 102000 ps: spine_up_valid is unknown, 102 edges after the reset
    opened the D pin of reg_ack_reg
    fault-reset-x: PASS, the check failed: power cycle: error at 14000 ps: reg_ack is unknown, 3 edges after the reset
    fault-handoff: PASS, the check failed: handoff (xeq_tile func): FAIL, check_setup reports 2 lines

``fault-handoff`` drops the two delays of ``proc_rx_valid[0]`` from the
tile's ``func`` file at the slow corner, and OpenSTA reports the output
without a delay. Its two companions, added at commit f931e44, hold the
other parts of the check to a bad input::

    fault-handoff-upf: PASS, the check failed: handoff (xeq_column layout): FAIL, build/checks/faults/fault-handoff-upf/xeq_column.upf names port VSS, which it never creates
    fault-handoff-gds: PASS, the check failed: handoff (xeq_tile gds): FAIL, layout 148.608 x 63.720 um, abstract 148.608 x 64.800 um

Not run or not checked
----------------------

* No UPF reader on this machine takes the files: OpenROAD's ``read_upf``
  refuses ``-include_scope`` and has no ``create_supply_port``. The check reads
  each file with a stand-in for each command, and holds the supply ports to
  the abstract's supply pins and every named supply, domain and state to one
  that the file creates. The column's file names the RTL hierarchy
  (``u_head``, ``u_head/u_column_control/clamp_enable``), which the flat
  hand-off netlist spells as ``u_head.`` prefixes, so a tool that applies it
  to the netlist needs that mapping.
* In the ``shift`` mode OpenSTA leaves 4,060 endpoints of the tile (scan
  inputs of flops) and 15,141 of the column unconstrained, with
  the project's own constraints on the final database as well as with the
  hand-off files. Sign-off's ``constrained`` check reads 0 in that mode. The
  hand-off check holds each file to the count of the project's constraints,
  not to zero, and the cause is not explained yet.
* The timing views that ``write_timing_model`` writes list the supply pins
  (``VDD`` and ``VSS``, and ``VDD_COL`` for the column) as plain inputs. The
  check accepts them as such, and the integration notes say so.
* A later column, built with a newer clock-tree flow than this branch
  holds, was not covered. Copied into this build, its tree stage's keys no
  longer matched, so this branch's flow rebuilt the column from the trunk
  stage. The result gave hand-off netlists and SDC files identical byte for
  byte to those of the runs above, so the figures here are those of R13's
  column.
* ``make signoff`` and ``make check-faults`` as a whole were not run. Only
  ``fault-handoff`` (with ``fault-handoff-upf`` and ``fault-handoff-gds``),
  ``fault-powercycle`` and ``fault-reset-x`` were.
