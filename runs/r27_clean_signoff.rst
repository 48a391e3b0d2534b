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
ended at 2 markers after 4,764 s: the same two on the scan enable net over
tile 0's west edge as in R26. The route repair stage destroyed that net's
wires and routed again; 11 minutes into its pass (40%, 38 markers, 29 GB)
the detailed router stopped with DRT-1231, "Pin spine_up_data[102]_reg/SE
does not have access point", on a net the repair had not touched. The stage
failed, so ``handoff`` failed at 19:58, and ``signoff-column``,
``check-handoff`` and ``check-scan`` failed after it for want of a column
database. The run was stopped at 20:30, when ``check-powercycle`` began to
build the column again. The run gives no column verdict, and no column
figure at the new outline.

The repair stage now catches DRT-1231, destroys the wires of the net on the
named pin too and starts the pass again, at most three times
(``flow/column/route_repair.tcl``). Started on this run's routed database
at 20:26 (commit 72c55a9), the stage met the same DRT-1231 on the same pin
at 20:37, logged "pin spine_up_data\[102\]_reg/SE had no access point:
net5156 routed again" and started the pass again at 20:42. That pass had not
ended when this record was committed, so whether it leaves the column clean
is not known.
