R25: scan chains stitched again by clock leaf (tile power, second attempt)
===========================================================================

Level ``xeq_tile``, tree stage only, on the R24 placement (commit 2d81a7a
with ``order_chains_by_leaf`` in ``flow/tile/hold.tcl`` replaced by each
variant below). Neither variant was built past the tree stage, and neither
is in the flow: the tile flow keeps R24's order.

Why
---

R24 ordered each chain by clock leaf after the tree, which took the scan
wiring from about 10 to 34 mm and cost most of the power that the removed
hold cells saved (see R24). The question was whether a different order
keeps the hops within a leaf and the wiring short.

What the tree gives
-------------------

Read from the tree stage's database: 873 clock leaves for 6,773 scan
flops, 7.8 flops a leaf (13 at most). At the median a leaf's flops span
11.0 um in x and 3.0 um in y (32.1 and 18.4 um at most). A placement band of
one chain is 3.3 um high, so a leaf is about as high as a band and more than
three times as wide as the mean step between flops along it.

Figures
-------

Manhattan distance between consecutive flop origins along every chain, from
the tree stage's log:

=============================================== =========== ================
order                                           scan hops   hops between
                                                (mm)        leaves
=============================================== =========== ================
placement stitch (bands, snake in 2 um columns) 9.3         most hops
each band by leaf, nearest neighbour            24.0        1,882
leaves dealt out to the chains by band, each    29.6        869
leaf west to east in 2 um columns
=============================================== =========== ================

The nearest-neighbour order also left long hops at the end of each band,
which broke the slew limit on the flops' QN nets (up to 448 ps against
320 ps).

Reading
-------

A chain that enters a leaf once has to cross that leaf's width and come back
to the next leaf's start, about 20 um a leaf: 873 leaves give 17 mm or more
above the placement stitch whatever the order. Short scan wiring and few
hops between leaves need leaves that are compact along the band, that is a
tree built with the chains in view, which this job did not try. The tile
power target stays open (``signoff/pending``, ``target:tile-power``).
