R27: clean sign-off run of commit addc6af
==========================================

``make signoff`` in a fresh clone of commit addc6af, with ``build/`` a plain
folder, started 17:41 UTC (``SIGNOFF_RECORD=--record``, the default).

Tile
----

``tile-final`` passed at 18:11. ``signoff run signoff/xeq_tile.toml -j 8
--record`` gave SIGNOFF PASS on ``xeq_tile``: 26 checks passed; lock,
frozen, macros, antenna, rebuilt, levels, faults and record not applicable.
The recorded figures equal R24's, since the tile's inputs are the same:

=================== ============= =============
Figure              release 1.1   R27
=================== ============= =============
die area            9,469.3 um2   8,747.1 um2
core area           9,241.2 um2   8,524.2 um2
cell area           4,832.6 um2   4,430.1 um2
setup at SS         +57.4 ps      +57.8 ps
hold at FF          +4.7 ps       +4.4 ps
power (workload)    18.671 mW     18.149 mW
wire length         278,734 um    286,308 um
=================== ============= =============

Column
------

The column's first stages ran from 18:11 to 18:25. Its detailed route, with
the trunk and head branch nets at four times the minimum spacing, took
26 min 45 s for the first pass (28 GB), 30 min 20 s for the second, and
reached 2 markers at the twelfth. The route repair, the final stage, the
hand-off set, the column's sign-off and the project's own checks had not
ended when this record was written, so the run gives no column verdict.
