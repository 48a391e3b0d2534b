R03 Column floorplan and placement
==================================

The column was floorplanned on the placed tile's abstract and placed at
1.0 GHz with ideal clocks.

==================== ===========================================
Figure               Value
==================== ===========================================
die                  153.36 x 522.72 um
tiles                x = 8.64 um, pitch 60.48 um
channels             8.64 um beside the tiles, 5.40 um between them
                     and under the head
head fence           152.28 x 30.40 um at y = 491.78 um
head cells           7,764 at synthesis (1,078 um2), planned 10,000
head utilization     26.7%
worst setup slack    +248.0 ps, TNS 0
worst hold slack     -6.1 ps (not repaired)
==================== ===========================================

Each spine pin sits directly above its tile 0 lane, and all 1,057 tile 0
output nets meet their clamp cells first. The worst setup path runs from
``spine_down_valid[19]`` into the spine entry register.

The head fence starts 0.7 um below the head's bottom row, because pdngen
drops the vias of a region's outer rails when the region ends on a row edge.

Not run: the clock trunk, so the trunk's latency at SS is not yet measured,
and nothing past placement. The early sign-off of the placed column passes
``sdc``, ``constrained`` and ``exceptions`` in all three modes, and
``crossings`` and ``structure`` pass on the placed netlist.
