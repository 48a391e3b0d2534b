Cullman-XEQ specification
=========================

Cullman-XEQ is the exchange column of a bulk-synchronous training processor.
One column serves 32 processor tiles. Eight identical exchange tiles
(``xeq_tile``) are stacked under a column head, and the top level
(``xeq_column``) joins them. Words move up from the processors to the chip's
exchange spine and down from the spine to any processor, 32 words a cycle each
way at 1.0 GHz (1.024 Tb/s per direction). The chip carries 46 columns. The
tiles sit on a switched rail (``VDD_COL``) that a board regulator turns off
when a job leaves the column idle. The head stays on ``VDD`` for the spine,
the barrier and the register port.

What is seen at the ports and registers is specified in the interface
description (Cullman-XEQ interface). This document covers the structure,
floorplan, clocking, power and test of the implementation, and derives its
main sizes and margins.

Levels
------

=============== ================================================ ================== ==============
Level           Contents                                         Modes              Cells
=============== ================================================ ================== ==============
``xeq_tile``    bus stages, offset lines, receive crossbar,      ``func``,          16,855 synth.,
                port registers, barrier chain                    ``shift``          31,111 routed
``xeq_column``  head logic (flat) and eight hardened tiles       ``func``,          7,763 synth.
                ``u_tile_0`` (next to the head) to ``u_tile_7``  ``shift``,         (head)
                                                                 ``coloff``
=============== ================================================ ================== ==============

The cell counts are those of this RTL at ``OFFSET_DEPTH`` = 14, taps and
fill cells not counted. The tile is a hardened partition with its own
sign-off configuration, LEF, Liberty and GDS. The column is the top.

Clocks and modes
~~~~~~~~~~~~~~~~

=========== =========== ======================== ============ ==============================
Clock       Port        ``func`` and ``coloff``  ``shift``    Domain
=========== =========== ======================== ============ ==============================
``clk``     ``clk``     1.000 ns                 10.0 ns      buses, tiles, spine registers,
                                                              barrier, clamps, column control
``reg_clk`` ``reg_clk`` 5.000 ns                 10.0 ns      register port, power sequencer
=========== =========== ======================== ============ ==============================

The clocks are asynchronous. Uncertainty is 30 ps for setup and 8 ps for hold
in every mode. ``func`` is normal operation with ``scan_enable`` = 0 and
``scan_mode`` = 0. ``shift`` is scan shift at 100 MHz on both clocks with
``scan_enable`` = 1 and ``scan_mode`` = 1. ``coloff`` times the head with the
tiles unpowered: the clamp and force-zero enables are held closed by case
analysis, and the column clock gate is left free so that the tile pins stay
clocked and constrained.

Pipeline
--------

``D`` is ``OFFSET_DEPTH``, the depth of every offset line (14). ``off`` is
the active column offset (0 to ``D - 7``), ``t`` the tile position (0 to 7)
and ``S = R = off + 7 - t`` the send and receive delays of a tile.

=================== ======= ==================================================================
Stage               Where   Function
=================== ======= ==================================================================
port registers      tile    register ``proc_tx`` (data zeroed where valid is 0),
                            ``proc_rx_select`` and ``proc_sync_req`` of each of the four ports
send offset line    tile    delay each port's word by ``S``
select offset line  tile    delay each port's select by ``D - R``
select decode       tile    one-hot select register, 32 bits a port
up bus stage        tile    lanes 0 to 3 load the four send words, lane ``L + 4`` loads input
                            lane ``L``
down bus stage      tile    all 32 lanes passed down unchanged
receive crossbar    tile    each port takes any down lane by its one-hot select
receive offset line tile    delay the crossbar word by ``R``
receive registers   tile    drive ``proc_rx`` and ``proc_sync_done``
spine registers     head    ``spine_down`` on entry, with data zeroed where valid is 0, and
                            ``spine_up`` on exit
clamps              head    one AND gate on every tile-to-head signal, opened by the column
                            control
force-zero gates    head    one AND gate on every head-to-tile signal
=================== ======= ==================================================================

An offset line is a circular buffer of ``D`` entries with a read multiplexer.
All lines of a tile share one write pointer. The read pointers are one-hot
rings that rotate with it, loaded in reset from ``S``, so that each read
multiplexer is an AND-OR of registered controls. A delay of 0 bypasses the
storage. Each entry has its own clock gate, enabled in the cycle the entry is
written. While the tile is in reset every gate is enabled and zero is
written, so no word stored before a reset can leave after it.

The arrival cycles follow from the stage counts:

================================ ====================================== ===============
Path                             Register stages                        Cycles
================================ ====================================== ===============
``proc_tx`` to ``spine_up``      port, ``S``, ``t + 1`` bus hops, head  ``10 + off``
``spine_down`` to ``proc_rx``    head, ``t + 1`` hops, crossbar, ``R``, ``11 + off``
                                 output
select lead                      port, ``D - R``, decode, then as the   ``D + 4``
                                 word
``proc_sync_req`` to spine       port, ``S``, ``t + 1`` hops, head      ``10 + off``
``spine_sync_done`` to processor head, ``t + 1`` hops, ``R``, output    ``10 + off``
================================ ====================================== ===============

The down path at offset 0 has 11 register stages to tile 7, one under the
limit of 12 cycles.

Sizes
~~~~~

The flip-flop count of a tile follows from the pipeline. Each of the four
ports has 39 port bits, a 33-bit send line, a 6-bit select line (the select
and its valid bit), a 33-bit receive line, 32 select-decode bits, a 33-bit
crossbar register and 34 output bits. The tile adds two 33 x 32 bus stages,
two one-bit sync lines, three pointer rings of ``D`` bits and a shared select
valid register.

.. code-block:: text

   flip-flops = 4 x (39 + 72 D + 32 + 33 + 34) + 2 x 1056 + 2 D + 3 D + 2 + 5 + 1
              = 2,672 + 293 D            (6,774 at D = 14)
   clock gates = 13 D                    (182 at D = 14)

Synthesis merges registers with equal inputs, among them the four
``proc_sync_done`` registers, and the synthesized tile has 6,773 flip-flops,
stitched in 18 chains of at most 377.

``D`` moves the size most. The accepted range is 8 to 14, and ``D`` is set to
14, the top of the range. The plan counted 27,000 cells a tile and 10,000 in
the head, but this RTL synthesizes to 16,855 cells a tile (6,773 flip-flops
and 182 clock gates among them) and 7,763 in the head, and no function is
added or removed to meet the planned figure. The routed tile of the current flow
(built as R29's attempt 4b) has 24,098 cells, which divide by function as
follows (``make tile-picture``, which draws them; release 1.1's tile, R21,
and the first tile at the new outline, R24, for comparison).

=================================================== ======= ======= =======
Part                                                R21     R24     R29
=================================================== ======= ======= =======
bus registers                                         2,112   2,112   2,112
offset lines (flip-flops, clock gates, read logic)    7,445   7,451   7,451
receive crossbar                                      2,723   2,712   2,712
port registers                                          290     290     290
hold buffers and delay cells                          9,322   2,799   2,680
port buffers                                          2,458   3,234   2,854
clock tree (buffers and dummy loads)                  1,722   1,687     964
other logic and repair buffers                        5,039   5,035   5,035
routed total                                         31,111  25,320  24,098
=================================================== ======= ======= =======

Scan swaps each flip-flop for its scan twin in place and adds no cells. Of
R24's 2,799 hold buffers and delay cells, 1,204 are bus input port buffers
made delay cells (R21: 1,980), 776 are hold buffers ahead of the other bus
input port buffers, 595 are on shift paths (R21: 4,081) and 224 elsewhere.
The port buffers of R24 include the 776 bus inputs whose buffer stayed a
buffer. R29's tree has no dummy loads (R24: 536) and clusters of at most 24
flops; of its 2,680 hold buffers and delay cells, 1,584 are bus input port
buffers made delay cells, 372 hold buffers came from the tree stage and 724
from global route.

Floorplan
---------

Tile
~~~~

The tile is bit-sliced. The north and south pins are ordered bit-major: for
each bit ``b`` (0 to 32, valid last) the 32 lanes of ``up_out`` and
``down_in`` sit side by side, so one lane bit of every lane lies in one
vertical slice. The crossbar of bit ``b`` then gathers 32 neighbouring inputs,
the four-lane shift of the up bus stays inside the slice, and only port words
and selects cross the tile. The south pins repeat the north x positions, so
stacked tiles join by straight vertical wires.

The north edge carries 2,118 pins (``up_out`` and ``down_in``, 1,056 each,
two sync bits, ``column_offset`` and ``rst_n``), the south edge 1,987. The
routed tile's cells come to 4,430 um2 (R24). The core is 147.53 x 57.78 um in
a die of 148.61 x 58.86 um (2.55:1, long edges north and south), which holds
them at 52.3%, and its north edge has 3,446 pin sites on M3 and M5 at two
tracks, 61.5% filled. The width is a multiple of 1.728 um. The die height
leaves a channel of 1.62 um in a tile pitch of 60.48 um, seven steps of the
column's 8.64 um track grid, on which the M2, M4 and M6 tracks that cross a
tile edge line up. Six steps would need a tile 3.5:1 or 69% full, and eight
would leave 10 um channels. The tile's M6 strap pairs are centred on the
core height, 1.554 um from each edge. Ports
0 and 1 are on the west edge with the position strap and the scan inputs, ports 2 and
3 on the east edge with the scan outputs. The clock pin is in the middle of
the tile on M6. Signals route on M1 to M6, and the grid ends on M6 with its
pins there.

Column
~~~~~~

The head lies above the tiles, about 30 um tall, with the spine pins on its
north edge in the tiles' x order, the register port and power controls on its
west edge, and ``clk`` and ``rst_n`` at its north-west corner. The tiles are
stacked at one x so their bus pins line up, with channels of at most 10 um
between them, beside them and under the head. The side channels hold the
column-level buffers of the processor and tile scan ports, on ``VDD_COL``.
The column body is a ``VDD_COL`` region and the head a ``VDD`` region. Every
tile-to-head net meets its clamp as the first cell in the head. Column
signals use M1 to M7, M7 only above the tiles. M8 and M9 carry the power
mesh.

Clocking
--------

The ``clk`` pin is at the head's north-west corner. In the head the column
clock gate drives a trunk on M7 that reaches the eight tile clock pins through
a balanced binary tree (column middle, quarters, tile centres), with its
repeaters placed by script in the channels. The route to each tile pin is
about 590 um. The head's registers take the clock from a ninth branch of the
ungated root, balanced to the tiles' registers (see Head clock). LVT is the primary
threshold voltage, so flip-flops and clock buffers are LVT.

=========================== ================= ==============
Part                        Insertion budget  Skew budget
=========================== ================= ==============
column trunk to tile pins   300 ps            20 ps
tile tree                   250 ps            65 ps
margin                      45 ps             15 ps
total (limit)               595 ps            100 ps
=========================== ================= ==============

The tile tree's share of the skew budget is 65 ps from R29 on, taken
from the margin: the tree without dummy loads and with clusters of at most
24 flops over 40 um spreads the tile's registers over 61.4 ps at SS, against
37.2 ps with the stock clustering (R29).

Hop hold budget
~~~~~~~~~~~~~~~

Each tile's constraints count its port delays from its mean register arrival.
A hop's hold is then shared as follows. Each tile's own checks count the 8 ps
hold uncertainty, the derate on its own tree and, on the up bus, the skew
between its lane ``L`` and lane ``L + 4`` registers. What no tile sees is the
difference between the two tiles' mean arrivals and the derate on the trunk
below the point where their clock paths part. Flat timing of the built column
(R23) gives at most 0.4 ps for the first and 5.6 ps a side for the second,
at tiles 3 and 4 at SS, whose paths part at the column middle:

=========================================== ==========
Term                                        Hold
=========================================== ==========
difference of the mean arrivals             0.4 ps
trunk derate below the parting point        11.2 ps
margin                                      10 ps
hop total                                   21.6 ps
=========================================== ==========

The sender keeps its outputs 30 ps past its mean arrival (minimum output
delay -30 ps), which its clock-to-output at FF covers (45 ps on the up bus,
59 ps on the down bus). That covers the hop total alone, so every hop input
(both buses, the barrier chain, ``column_offset`` and ``rst_n``) takes a
minimum input delay of 0 ps, and never less. The tile's constraints and its
port budgets in ``signoff/xeq_tile.toml`` carry these figures. The column
needs no hold buffers on the 2,112 wires of a boundary.

The boundaries between the head and tile 0 are timed by the column's own
sign-off through the tile's views, and flat. Hold that they miss is built
in the head on ``VDD``. On a tile-to-head net the delay follows the clamp,
which stays the first cell in the head.

Head clock
~~~~~~~~~~

The head's registers hang from a ninth branch of the ungated root. The
column's tree stage measures the gap between the head's mean register
latency and the tiles' (the last trunk stage plus the tile view's clock
tree) and inserts LVT buffers ahead of the head's own tree until the worst
gap at SS and FF stops shrinking, so the head's registers are clocked with
the tiles' at every corner rather than at their clock pins.

The gap is measured below the trunk's last stage and the branch's tap, so the
two must match above them once extracted. The branch copies the trunk's
cells and stage lengths, but it runs on M6 through the head among the head's
signals while the trunk runs alone on M7 over the tiles. On the first column
at the R24 outline each 120 um branch stage carried 13 to 21 fF of coupling
against under 1 fF on the trunk's; the branch's tap came 66 ps after tile
0's clock pin at FF where the estimate had it 5 ps after, and tile 0 to head
missed hold by 14.7 ps, 51.5 ps below its estimate (R26). A rule of four
times the minimum spacing on the branch closed it (+5.1 ps at FF extracted,
R28), but made the column's detailed route take 146 minutes and 30 GB, so
the branch keeps the default rules. Instead:

- after its usual hold repair, the tree stage repairs hold again with
  51.5 ps more hold uncertainty on the clock pins of the head registers that
  tile 0 feeds (the 1,057 spine and barrier registers behind the clamps),
  with scan enable held at 0, so that their hold buffers are built in the
  head, behind the clamps, from the measured difference. With scan enable
  free the margin reached those registers' scan enable pins, and a hold
  buffer on a scan enable net drove 69 of them at 0.63 ns of slew (R30);
- the ECO stage on the routed and extracted column balances the head's
  registers to the tiles' again: it swaps the first k cells of the branch,
  from the root, to SLVT or RVT, and keeps the k that brings the head's mean
  register arrival nearest the tiles' (tile clock pins plus the tile view's
  clock-tree mid-point) at the worse of SS and FF, with the setup reserve
  kept at SS and no hold lost below 0 ps at FF. It then swaps head cells on
  any path that still misses hold at FF from LVT to RVT. A threshold-voltage
  twin has the same footprint and pins, so no net is routed again. In the
  first column built this way the head's registers came 55 ps (SS) and
  51 ps (FF) after the tiles' before the ECO, and flat timing read tile 0 to
  head at -5.8 ps at FF (R30).

Hold repair in the tile
~~~~~~~~~~~~~~~~~~~~~~~

The tile repairs hold with 1 ps of margin after the tree and 8 ps at global
route. Flat timing read no endpoint inside a tile worse than the tile alone,
since the clock slew at the tile's root buffers lies on the common path of
every register pair. The extracted tile read the worst 500 endpoints of the
global-route estimate up to 6.2 ps worse (R22). Scan chains are ordered by
clock leaf after the tree, because shift hops between two leaves needed
almost every shift hold buffer. Scan enable's own nets are kept out of the
repair, since case analysis holds it in both modes.

Power
-----

=========== ============================= ============================================
Rail        Feeds                         Grid
=========== ============================= ============================================
``VDD``     the head                      M1 rails, head straps, M8 and M9 mesh
``VDD_COL`` tiles and column body cells   tile grid on M1 to M6, column M8 and M9 mesh
``VSS``     everything                    both, joined in metal
=========== ============================= ============================================

Bumps lie on a 50 um grid over the column and each rail has its own bumps.
The static IR-drop limit of 3% at 1.25 times the peak workload's power is
shared as 0.5% in the tile and 2.5% at the column. Static drop is linear in
current, so the limits at the workload's own power are 0.4% and 2.0%.

The library has no isolation cells. Each tile-to-head signal therefore passes
a clamp, an AND gate in the head held closed by an always-on register while
the column is off, and each head-to-tile signal is forced to zero while the
tiles are unpowered. The power sequencer runs on ``reg_clk``. The exchange
side of the start and stop (reset hold, clamp delay, drain) is counted in
``clk`` cycles by the column control in the head, because those counts are
specified in ``clk`` cycles.

Crossings
~~~~~~~~~

============================= ================ ==================================================
Signal                        To               Scheme
============================= ================ ==================================================
``rst_n``                     ``clk``          reset synchronizer
``rst_n``                     ``reg_clk``      reset synchronizer, for the cold reset
``reg_rst_n``                 ``reg_clk``      reset synchronizer
``pwr_col_good``              ``reg_clk``      synchronizer
column run, column off        ``clk``          synchronizer
column live, column active    ``reg_clk``      synchronizer
offset request                ``clk``          synchronizer
offset acknowledge            ``reg_clk``      synchronizer
offset value (4 bits)         ``clk``          qualified by the synchronized request, held stable
                                               by a four-phase handshake
============================= ================ ==================================================

Test
----

Every flip-flop is replaced by the kit's scan flip-flop before placement and
stitched by placement into chains of at most 400 flip-flops, each chain in
one clock domain and one power domain: 18 chains a tile (6,773 flip-flops,
at most 377 a chain) and 8 in the head (one of them on ``reg_clk``). The offset-line clock gates are the kit's ICG behind
a wrapper, with the test enable on ``scan_enable``. No chain ends on the
first stage of a synchronizer. While ``scan_mode`` is 1 the head holds the
rail enable, the tile clock enable, the force-zero release and the clamp
enables at their powered values.
