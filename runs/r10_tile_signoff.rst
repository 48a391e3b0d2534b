R10 Tile at 52% utilization, whole sign-off
===========================================

The tile was rebuilt with a die of 148.61 x 63.72 um (core 147.53 x 62.64 um),
its M6 strap pairs centred (offset 1.428 um), a hold margin of 12 ps at
global route, and its clock pin 5.4 um east of the centre line, clear of the
column's M7 power pair. ``signoff run signoff/xeq_tile.toml -j 8 --record``
gave SIGNOFF PASS, 25 passed, figures written to runs/signoff.csv:

* setup +57.4 ps at SS, hold +4.7 ps at FF (the flow read +5.9 ps), so the
  6 ps kept for flat timing is not met;
* 31,111 cells, 4,832.6 um2, utilization 52.3% (floorplan check passes);
* power 18.67 mW; IR drop within 0.4% on both rails (the grid change of R08);
* DRC, LVS, routing clean.

The column has not been rebuilt on this tile: its trunk stage stops, as the
head's ninth branch (138.8 um of wire, matched to a tile branch) no longer
fits the head of the taller column. The column's new M8/M9 mesh (R09) has
not yet been through a sign-off run.
