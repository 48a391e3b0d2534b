R29: third and fourth tile power attempts
=========================================

Two tile builds on the R24 outline, each from the flow of commit ea25565
with one change in ``flow/tile/cts.tcl``, each built with ``make
tile-final`` in a working tree of its own and judged by ``signoff run
signoff/xeq_tile.toml --only power,timing`` on the routed tile. The
reference is the tile of the clean run R28 (commit ea25565), whose figures
equal R24's.

Attempt 3: the placement stitch kept
------------------------------------

The chains keep the order of the placement stitch (``order_chains_by_leaf``
left out), with the new hop budget. This asks whether the scan wiring that
the leaf order adds (R24, R25) is what keeps the tile's power up.

Attempt 4: a clock tree without dummy loads and with larger clusters
--------------------------------------------------------------------

The power report of R28's tile (per instance, on the workload) puts 3.89 mW
into 1,686 clock tree cells for 6,773 flops: 536 of them are dummy loads
that the tree builder adds to balance its branches (0.46 mW), and the leaf
clusters hold 7.8 flops at the median. The tree is built with
``-sink_clustering_size 40 -sink_clustering_max_diameter 60
-dont_use_dummy_load``; the leaf order of the chains is kept. At the tree
stage, with the placement of R28, clusters of 40 alone took the tree from
1,686 to 1,232 cells, and with the dummy loads left out to 901.

Results
-------

================================ ============ ============ ============
Figure                           R28 tile     attempt 3    attempt 4
================================ ============ ============ ============
power on the workload            18.149 mW    18.068 mW    16.476 mW
  against release 1.1 (18.67)    -2.8%        -3.2%        -11.8%
clock tree cells (dummy loads)   1,686 (536)  1,686 (536)  901 (0)
clock tree power                 3.886 mW     3.880 mW     2.186 mW
flop power                       7.926 mW     7.833 mW     7.999 mW
hold and delay cell power        0.522 mW     0.562 mW     0.455 mW
hops between clock leaves        1,882        not ordered  1,595
bus port delay cells             1,204        1,204        1,051
hold buffers (tree, global rt.)  369, 1,226   621, 3,790   310, 1,091
routed cells                     25,320       28,136       24,342
cell area                        4,430.1 um2  4,595.1 um2  4,307.3 um2
utilization                      52.3%        54.2%        50.9%
wire capacitance                 52.2 pF      46.9 pF      not read
setup at SS (flow, final)        +57.8 ps     +42.0 ps     +68.5 ps
hold at FF (flow, final)         +4.8 ps      +1.5 ps      +1.0 ps
hold at FF (sign-off)            +4.4 ps      +1.5 ps      see below
================================ ============ ============ ============

Power groups are summed from sign-off's per-instance power table
(``power/instances.tsv``) by instance and cell name: clock tree cells are
the ``clkbuf*`` and ``clkload*`` instances, port buffers the ``input*`` and
``output*`` ones, hold and delay cells the ``HB*`` cells.

What they show:

- Attempt 3 cut 5.3 pF of wire, but only 0.08 mW of power, for 2,816 more
  hold buffers, 165 um2 more cell area and 54.2% utilization (outside 51 to
  53%). The scan wiring that the leaf order adds is not what keeps the
  tile's power up; its hops toggle little on the workload.
- Attempt 4 meets the power target (16.48 mW against at most 17.74 mW),
  the hold buffer and routed cell targets, and cuts the bus port delay
  cells to 1,051 (target at most 990). Its utilization is 50.9%, just under
  the 51 to 53% band at the R24 outline.

The full ``signoff run signoff/xeq_tile.toml`` on attempt 4 (without
``--record``) gave SIGNOFF FAIL: 26 checks passed, and two failed.

- ``clocks``: clock pin slew at TT reached 84.4 ps against at most 60 ps,
  at 59 of 6,773 clock pins (``g_port[3].u_port.sync_req_q_reg/CLK`` the
  worst). They hang on three leaves of the register tree
  (``clknet_leaf_12``, ``_13`` and ``_25_clk_regs``), each a BUFx8 driving
  40 flops. The tree builder sizes its leaves against the slow corner's
  Liberty limit, not against sign-off's 60 ps at TT, so clusters of 40
  over 60 um are too large for a BUFx8.
- ``record``: the figures moved against ``runs/signoff.csv`` (release 1.1),
  as expected without ``--record``.

Attempt 4 is therefore not in the flow as it stands.

Attempt 4b: clusters of at most 24 flops over at most 40 um
-----------------------------------------------------------

The same build with ``-sink_clustering_size 24
-sink_clustering_max_diameter 40 -dont_use_dummy_load``, from the same
placement, judged by ``signoff run signoff/xeq_tile.toml --only
clocks,power,timing``: SIGNOFF PARTIAL with every judged check passing
(clocks 10 of 10, slack, corners, electrical, constrained, sdc, power).

================================ ============ ============
Figure                           R28 tile     attempt 4b
================================ ============ ============
power on the workload            18.149 mW    16.643 mW
  against release 1.1 (18.67)    -2.8%        -10.9%
clock tree cells                 1,686        962
clock tree power                 3.886 mW     2.481 mW
port buffer power                2.186 mW     2.026 mW
hold and delay cells             2,799        2,680
bus port delay cells             1,204        1,584
hold buffers (tree, global rt.)  369, 1,226   372, 724
routed cells                     25,320       24,098
cell area                        4,430.1 um2  4,318.2 um2
utilization                      52.3%        51.0%
setup at SS (sign-off)           +57.8 ps     +75.3 ps
hold at FF (sign-off)            +4.4 ps      +1.9 ps
clock pin slew at TT             21.3 ps      52.3 ps (at most 60)
clock skew                       37.2 ps      61.4 ps (at most 80)
port skew                        11.8 ps      42.3 ps
================================ ============ ============

Attempt 4b meets the tile power target on the tile alone, with the clock
slew and skew limits met. It costs skew: without dummy loads the tree
balances its branches less well, the registers spread over 61 ps instead
of 37 ps, and 380 more bus port buffers became delay cells, away from the
target of at most 990. How the wider spread inside each tile meets the hop
hold budget at the column is not known, since no column was built on it.
Its full ``signoff run signoff/xeq_tile.toml`` (without ``--record``) gave
27 checks passed and one failed, ``record``, because its figures moved
against ``runs/signoff.csv`` (release 1.1's) as expected; drc, lvs, ir,
mutants, gatesim and every other check passed. It is not in the flow at this commit: adopting it
means a column build on it and a new clean run.

``runs/r29_tile_final.png`` is attempt 4b's routed layout, drawn by the
finish stage. ``make tile-picture`` stopped on it with "no cell matches the
rules for clock dummy loads": the picture fails on an empty class by
design, so a flow that adopts this tree must drop that class from
``flow/tile/picture.py`` and from its bad-input cases.
