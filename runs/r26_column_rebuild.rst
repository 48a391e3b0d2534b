R26: the column on the R24 tile (routing markers and the head branch)
========================================================================

Level ``xeq_column`` on the R24 tile, built in a working checkout from
commit 2d81a7a with the changes below, then at commit addc6af in the clean
run of R27. Figures are from the flow's own reports (``route_slack.txt``,
``route_trunk.txt``, ``route_timing.txt``) and from OpenSTA sessions on the
routed database with its extracted parasitics, as stated for each.

Routing markers
---------------

The second route on the new outline (column M5 straps on the tile's strap
columns) stopped at 2 markers from its 20th pass to its 64th: both on the
scan enable net, which runs from the head down the west side to all eight
tiles. Its M7 run over tile 0's west edge jogged on M6 at (9.1, 435.5) um,
inside the tile's M6 obstruction, and the jog's two V6 cuts stood too close.
The global route had put that run in the gcell from x 8.55 to 9.12 um, which
straddles the tile's edge at 8.64 um.

``flow/column/route.tcl`` now writes the routed database and its marker
count, and ``flow/column/route_repair.tcl`` destroys the wires of every
signal net named in a marker and routes again with all other wires in place
(``flow/route_markers.tcl`` reads the report and fails on a miscount, an
unparsed line or markers without a net; ``make fault-route-markers``). On the
stuck database the repair left 0 markers after 934 s (8 threads).

The head branch against the trunk
---------------------------------

The repaired column read, extracted, setup +43.3 ps at SS and hold +24.0 ps
at SS, but hold -14.7 ps at FF (TNS -482.8 ps, 105 endpoints), all from
tile 0's up bus to the spine registers in the head. The global-route
estimate had read +4.7 ps at FF, and +36.8 ps on the worst of those paths.

The same path at FF, global-route estimate against extraction, clock times
as the path report gives them (early derate on the launch, late on the
capture):

================================== ============ ============
Point                              estimate     extracted
================================== ============ ============
``u_tile_0/clk`` (launch)          186.1 ps     162.1 ps
head branch tap                    190.9 ps     228.7 ps
head register clock pin            329.0 ps     356.3 ps
slack                              +36.8 ps     -14.7 ps
================================== ============ ============

The head branch copies the trunk's cells and stage lengths (113 to 124 um),
but runs on M6 through the head while the trunk runs on M7 over the tiles.
In the extracted parasitics each branch stage carried 13.0 to 20.9 fF of
coupling and 6.3 to 9.1 fF to ground, against 0.1 to 0.5 fF of coupling and
14.5 to 28.9 fF to ground on the trunk's stages. Each branch stage took 41
to 52 ps at FF against 27 to 32 ps on the trunk. With the coupling of the
branch's nets scaled to a quarter in a copy of the same parasitics, the
branch's tap came at 159.4 ps against 158.4 ps at the trunk's last stage,
and the worst path read +54.7 ps.

Commit addc6af therefore gives the trunk's and the branch's nets a
non-default rule of four times the minimum spacing (``flow/column/trunk.tcl``).
Its cost is in detailed routing: in the clean run the first pass took
26 min 45 s and 28 GB at its peak, against 5 min 40 s and 11 GB without the
rule. A rule on the five branch nets only was as slow in its first
pass (70% after 20 minutes, 23 GB) and was stopped.

A hold repair after extraction was tried as well, in the head behind the
clamps on the routed database: ``repair_timing`` inserted 105 hold buffers
(estimated +2.5 ps), but ``global_route -start_incremental`` in a fresh
session routed every net again with the real tile abstract, and the detailed
router then found 148,000 markers and stopped on broken nets between the
tiles. It is not in the flow.

Status
------

The clean run of commit addc6af (R27) builds and judges the column with the
rule. Its figures, where it reached them, are in that record.
