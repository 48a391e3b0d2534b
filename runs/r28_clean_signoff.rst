R28: clean sign-off run of commit ea25565
=========================================

``make signoff`` in a fresh clone of commit ea25565, with ``build/`` a plain
folder, on a newly set-up machine with no earlier build, started 21:44 UTC
(``SIGNOFF_RECORD=--record``, the default). Two tile trials (R29) ran beside
it on 4 threads each, so the column's stage times below are not those of
the run alone.

Tile
----

``tile-final`` passed at 22:43 (59 minutes; 30 in R27, alone). ``signoff
run signoff/xeq_tile.toml -j 8 --record`` gave SIGNOFF PASS on
``xeq_tile`` at 23:06: 26 checks passed; lock, frozen, macros, antenna,
rebuilt, levels, faults and record not applicable. Its figures equal R24's
and R27's: die 8,747.1 um2, core 8,524.2 um2, cell area 4,430.1 um2, setup
+57.8 ps at SS, hold +4.4 ps at FF, power 18.149 mW, wire 286,308 um, 25,320
routed cells.

Column
------

=============================== ================================================
Stage                           Result
=============================== ================================================
trunk, tree, global route       176 s, 625 s, 31 s; global-route estimate: setup
                                +50.3 ps at SS, hold +4.7 ps at FF (as R26)
detailed route                  8,765 s (146 min, 30 GB at its peak); ended on 2
                                markers, the scan enable net over tile 0's west
                                edge, as in R26 and R27
route repair, first pass        destroyed that net's wires; at 40% (38 markers,
                                21 minutes in) stopped on DRT-1231, "Pin
                                spine_up_data[102]_reg/SE does not have access
                                point", as in R27
route repair, retry             caught the error, routed net5156 again and
                                started the pass again at 02:08; at 10% with
                                38 markers at 02:17
=============================== ================================================

The retry behaves as on R27's database. The pass had not ended when this
record was committed, so the repaired column, its extracted hold at FF
(tile 0 to head with the trunk's spacing rule), the column's sign-off, the
hand-off set and the own checks on it are not known from this run. No
figure in ``runs/signoff.csv`` was committed from it.

With the spacing rule, the column's detailed route and its repair are most
of a clean run: 146 minutes and, with one DRT-1231 retry, about two more
hours for the repair, on this machine with the tile trials beside them.
