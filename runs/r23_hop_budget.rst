R23 Hop hold budget from the built column
=========================================

Release 1.1 gave every tile a hop hold budget of 58 ps (78 ps on the up bus),
carried as a minimum output delay of -30 ps and minimum input delays of
-28 ps and -48 ps. The budget counted the hold uncertainty and the derate on
the tile tree, which each tile's own checks count again, and on the up bus
also the tile-tree skew between lanes ``L`` and ``L + 4``. To find what the
built column needs, ``make hop-budget`` (``scripts/hop_budget.tcl``, commit
8d2e3ae) times the final column of R21 flat at SS and FF, with both
netlists and their extracted parasitics, and gives:

- each tile's mean register arrival, which its constraints count from, and
  the arrival at its clock pin,
- the worst hold and setup path of each bus in each direction at every
  boundary, with the two clock paths parted at their last common pin, and
  the derate from there down to each tile's clock pin,
- the senders' clock-to-output on each bus.

Reference arrivals
------------------

Tiles 0 and 1, 2 and 3, 4 and 5, and 6 and 7 hang on one trunk leaf each,
so their clock pins see the same net::

    corner  group  flops  pin early  pin late  pin mean  ref early  ref late  ref mean  tree
    SS      head    2148          -         -         -      451.4     518.2     484.8     -
    SS      0       6773      267.2     306.2     286.7      449.6     517.7     483.6  196.9
    SS      3       6773      267.1     306.1     286.6      449.5     517.6     483.5  196.9
    SS      4       6773      267.5     306.6     287.0      449.8     518.0     483.9  196.9
    SS      7       6773      267.8     306.9     287.3      450.2     518.4     484.3  196.9
    FF      head    2148          -         -         -      293.0     334.7     313.9     -
    FF      0       6773      175.1     200.0     187.5      283.5     324.8     304.1  116.6
    FF      3       6773      175.0     199.9     187.5      283.4     324.7     304.1  116.6
    FF      4       6773      175.6     200.5     188.0      284.0     325.3     304.7  116.6
    FF      7       6773      175.8     200.8     188.3      284.3     325.6     304.9  116.6

Boundaries
----------

The difference between neighbours is the receiver's mean arrival minus the
sender's, and the derate is what the 5% early and late derates add below the
parting point, on the sender's early path and the receiver's late path. The
sum is the part of a hop's hold that no tile's own check sees. Down-bus
figures are given; the up bus reads the same with the sign of the
difference turned:

============ ============ ========== ============== ============== ========== ==========
Boundary     Parting at   Difference Derate, SS     Derate, FF     Sum, SS    Sum, FF
============ ============ ========== ============== ============== ========== ==========
0-1, 2-3,    same leaf    0.0        0.0            0.0            0.0        0.0
4-5, 6-7
1-2          quarter      -0.1       2.1 + 2.1      1.4 + 1.4      4.1        2.8
5-6          quarter      +0.4       2.1 + 2.1      1.4 + 1.3      4.6        2.9
3-4          middle       +0.4 (SS)  5.6 + 5.6      3.7 + 3.7      11.6       8.0
============ ============ ========== ============== ============== ========== ==========

The worst hold and setup path of each bus, in ps (hold at FF, then at SS;
setup at SS). Each tile-to-tile hop ends on the same registers at every
boundary: ``down_out_data[146]``, ``up_out_data[235]`` from lane 107 of the
tile below, ``sync_down_out``, ``sync_up_out`` and ``column_offset_out[2]``.

======== ============== ============== ============== ============== ============== ========
Boundary down           up             sync down      sync up        offset, reset  setup
======== ============== ============== ============== ============== ============== ========
head-0   69.0 / 138.4   7.2 / 55.7     78.6 / 153.6   20.5 / 80.1    105.2 / 213.9  216.7
0-1      98.5 / 206.3   104.3 / 204.4  149.4 / 309.3  101.4 / 208.5  127.4 / 257.2  468.1
1-2      95.8 / 202.2   101.5 / 200.2  146.7 / 305.2  98.6 / 204.2   124.7 / 253.2  464.0
2-3      98.5 / 206.3   104.3 / 204.4  149.4 / 309.3  101.4 / 208.5  127.4 / 257.2  468.1
3-4      90.5 / 194.7   97.5 / 193.6   141.4 / 297.7  94.6 / 197.7   119.4 / 245.6  456.4
4-5      98.5 / 206.3   104.3 / 204.4  149.4 / 309.3  101.4 / 208.4  127.4 / 257.2  468.0
5-6      95.5 / 201.7   101.9 / 200.5  146.4 / 304.7  99.0 / 204.5   124.4 / 252.6  463.4
6-7      98.5 / 206.3   104.3 / 204.4  149.4 / 309.3  101.4 / 208.4  127.4 / 257.2  468.0
======== ============== ============== ============== ============== ============== ========

At the head boundary the head's mean arrival is 9.8 ps after tile 0's at FF
(1.2 ps at SS), and the thinnest path of the column is tile 0's
``up_out_data[107]`` into ``spine_up_data[107]`` through its clamp, +7.2 ps
at FF. The worst setup of a boundary is on the up bus between tiles, except
at the head, where it is the force-zero enable into tile 0's down-bus
registers.

The senders' earliest output at FF, from each tile's clock pin and from its
mean register arrival, is the same in every tile within 0.3 ps:

========== ================= ====================
Bus        From clock pin    From mean arrival
========== ================= ====================
down       167.1 ps          58.7 ps
up         153.6 ps          45.2 ps
sync down  214.6 ps          106.2 ps
sync up    161.5 ps          53.1 ps
========== ================= ====================

Budget
------

The worst sum is 11.6 ps, at tiles 3 and 4 at SS. With a margin of 10 ps a
hop needs 21.6 ps beyond what the two tiles' own checks count. The sender
keeps its outputs 30 ps past its mean arrival (-30 ps minimum output
delay), which its clock-to-output covers with 15 ps to spare on the up bus,
and so covers the 21.6 ps alone. Every hop input of the tile (both buses,
the barrier chain, ``column_offset`` and ``rst_n``) therefore takes a
minimum input delay of 0 ps, the most the specification allows, in place of
-28 ps and -48 ps. The up bus needs no term of its own, since each tile's
own checks time its lane ``L + 4`` registers against its mean arrival.
From these figures, hold at a tile boundary should fall by 28 ps on the
down bus and 48 ps on the up bus, to about 60 ps and 50 ps at FF.

Trials at the old outline
-------------------------

The budget was tried on the placed tile of release 1.1's outline through
the tree stage, which is where hold is first repaired. Hold buffers and
delay cells after the tree, by the pin that their chain ends on. The
figures marked "about" were counted by the pin that each cell drives
directly, since those trial databases were written over before the
chain-end count was made:

===================================== ========= ========= ========= ============
After the tree stage                  R21       budget    + chains  + delay
                                                          by leaf   cells where
                                                                    needed
===================================== ========= ========= ========= ============
bus port buffers made delay cells     1,980     1,980     1,980     1,011
hold buffers on scan inputs           2,813     about     391       about 372
                                                2,720
other hold buffers                    2,596     about 285 192       about 210
all hold buffers and delay cells      7,389     4,985     2,563     1,593
cell area (um2)                       4,750     4,570     4,428     4,399
===================================== ========= ========= ========= ============

The budget alone removed most of the bus hold buffers but left 2,720 on
scan inputs. Every one of those stood on a shift hop between two clock
leaves (none of the 1,552 hops within a leaf had one, and 2,720 of the
5,203 between leaves did), so the tree stage now orders each chain by clock
leaf, which leaves 1,868 hops between leaves. The last column makes a bus
port buffer a delay cell only where the input misses hold with a buffer, in
place of all 1,980. At global route, with that stage's margin of 12 ps, the
last trial added 1,561 hold buffers (3,154 in all, 4,490 um2), which the
margins measured in R22 then reduced (see R24).
