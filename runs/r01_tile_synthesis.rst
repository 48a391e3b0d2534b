R01 Tile synthesis and offset-line depth
========================================

The first synthesis of the tile at full size (Yosys, ASAP7 LVT at SS,
flattened) set ``OFFSET_DEPTH``. The accepted range is 8 to 14, and the depth
is chosen to bring the tile nearest the planned 27,000 cells.

===== ======================= ===================== ===========
Depth Cells, stock flop       Cells, DFFHQx4 barred Flip-flops
===== ======================= ===================== ===========
12    13,869                  16,204                6,138
14    14,834                  17,351                6,716
===== ======================= ===================== ===========

Every depth in the range stays under the estimate, so the deepest, 14, was
taken. The plan's estimate of 27,000 cells a tile does not hold for this
RTL. The offset lines are flip-flops gated per entry, with no per-bit enable
multiplexer, which keeps the line logic to one AND per input bit and the read
multiplexer. The flow's own synthesis at depth 14 gives 16,772 cells and
3,028 um2 before scan (``build/xeq_tile/reports/synth_stat.txt``).

At depth 14 the tile has 6,716 flip-flops, more than 16 chains of 400 can
take, so the tile declares 18 scan chains (at most 374 flip-flops each).

Not checked here: timing, which is judged at placement (R02).
