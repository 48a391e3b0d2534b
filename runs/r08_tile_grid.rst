R08 Tile grid: centred M6 straps
================================

The tile's static IR drop failed in R06 at its north edge::

   fail drop/VDD 0.48314 % (at most 0.4), 3.38 mV at output5340 (47.115, 53.19)
   fail drop/VSS 0.515 % (at most 0.4), 3.6 mV at output5324 (116.883, 53.46)

The tile is fed over its M6 pins, which are the M6 straps. With an offset of
0.513 um and a pitch of 5.4 um the first strap pair lay 1.3 um above the south
edge and the last ended 4.4 um below the north edge, so the north rows drew
their current through 4 um more of the narrow M5 straps. The offset was moved
to 2.364 um, which centres the pairs 2.7 um from each edge.

The tile was rebuilt from synthesis with only this change, in a separate
checkout, and judged by ``signoff run --only power,ir``:

=================== =============== ===============
Figure              R06             Centred straps
=================== =============== ===============
drop on VDD         0.483%          0.328%
drop on VSS         0.515%          0.363%
setup slack, SS     +90.5 ps        +69.5 ps (flow)
hold slack, FF      +4.9 ps         +6.0 ps (flow)
router markers      0               0
placed cells        30,820          30,893
power               18.4 mW         18.4 mW
=================== =============== ===============

Both rails now pass the tile's limit of 0.4%. The worst VSS point is the same
north-edge output buffer, now 2.54 mV. Only ``power`` and ``ir`` were run on
this tile. Its other checks, the column built on its views and the recorded
figures all still come from the R06 tile, so the change is committed for the
next whole run of both levels.
