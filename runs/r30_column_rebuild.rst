R30: the column on the R29 tile without the spacing rule
========================================================

Development builds of level ``xeq_column`` on the tile of R29's attempt 4b
(clusters of at most 24 flops over 40 um, no dummy loads), which commit
b23902b put in the flow. Built in a working checkout whose tile build is
R29's, stage by stage, beside the clean runs; figures are from the flow's
own reports, from ``make hop-budget`` and from OpenSTA sessions on the
databases with their extracted parasitics, as stated for each.

The spacing rule, measured
--------------------------

R28's detailed route with the trunk and branch spacing rule (the R24 tile)
had ended on 2 markers, and its repair never finished. Extracted as it
stood, that database read setup +53.6 ps at SS and hold +5.1 ps at FF with
no hold violator: the rule closes tile 0 to head. It is not kept, since
the detailed route took 146 minutes with it and the repair passes about an
hour each (R28), against 43 minutes without it here.

Build A: commit 0e91cde
-----------------------

No spacing rule. The tree stage repaired hold once, with scan enable free
and 51.5 ps more hold uncertainty on the clock pins of the 1,057 head
registers that tile 0 feeds (the R26 difference between the global-route
estimate and extraction on the worst tile 0 to head path). The ECO stage
kept the branch choice with the best worst hold at FF.

=============================== ================================================
Stage                           Result
=============================== ================================================
trunk                           137 s
tree                            773 s; estimate: setup +40.2 ps at SS, hold
                                +4.6 ps at FF; tile 0 to head hold 50 to 110 ps
                                at FF on all 1,057 endpoints
global route                    33 s
detailed route                  2,567 s beside the clean run's tile, 11 GB,
                                0 markers
route repair (extraction)       66 s; setup +43.9 ps at SS, hold +26.4 ps at SS
                                and +7.2 ps at FF (a head-internal shift path)
ECO                             653 s; branch kept as built (worst hold at FF
                                did not move with any choice), 0 RVT swaps
finish                          18,332 cells outside the tiles, 2,294.8 um2,
                                head 37.0% utilized; 4,303 hold cells
=============================== ================================================

On the extracted wires, in an OpenSTA session on the ECO database, tile 0
to head read +10.9 ps of hold at FF (1,057 endpoints) and head to tile 0
+90.7 ps (1,062 endpoints). The branch's tap came 49.8 ps after the trunk's
last stage at FF (228.6 against 178.8 ps) and 50.8 ps at SS.

Flat timing of the final netlists (``make hop-budget``) put the head's mean
register arrival 51.0 ps after the tiles' at FF (334.0 against 283.0 ps)
and 55.0 ps at SS (505.3 against 450.3 ps). Tile 0 to head then read
**-5.8 ps** of hold at FF on the up bus (``spine_up_data[385]_reg``) and
-6.7 ps on the barrier request, 16.7 ps below the column's own timing
through the tile's views. Every tile boundary read at least +52.3 ps of
hold at FF (tiles 3 and 4, up bus) and head to tile 0 +85.0 ps.

The column's sign-off on this build (``signoff run signoff/xeq_column.toml
-j 4`` into its own folder) failed ``electrical``: 71 scan enable pins of
the spine registers at 0.63 ns of slew at SS against 0.32. A hold buffer
(``hold10365``, BUFx2) on a scan enable net drove 69 of them: the extra
margin on those registers' clock pins had reached their scan enable paths
too. ``power`` and ``ir`` could not run, since this build had no tile
sign-off report. Every other check that had ended passed.

The fixes
---------

- Commit de642f6: the tree stage repairs hold as before, with scan enable
  free and no extra margin, then a second time with scan enable held at 0
  and the extra margin on the 1,057 clock pins, so that only the functional
  paths behind tile 0 take it.
- Commit f5e9024: the ECO keeps the branch choice that brings the head's mean
  register arrival nearest the tiles' (tile clock pins plus the tile view's
  clock-tree mid-point) at the worse of SS and FF, with the setup reserve
  kept and no hold lost below 0 ps. In build A the choices from the root
  to SLVT moved the head's registers earlier by up to 50.8 ps at SS and
  16.8 ps at FF (all nine branch cells), with setup +49.7 ps at SS.
- Commit f61430a: the ECO reads the head's mean over all 2,148 registers
  once and follows it by a sample of 1 in 32 for each choice; the full mean
  for each of the 19 choices had not ended after 35 minutes.

Build B: commit f61430a
-----------------------

The flow of the clean run, built in a second working checkout from build
A's trunk database (the same trunk).

=============================== ================================================
Stage                           Result
=============================== ================================================
tree                            estimate: setup +38.3 ps at SS, hold +4.6 ps at
                                FF; first hold repair 2,552 hold cells, second
                                (behind tile 0) 1,751
detailed route                  0 markers
route repair (extraction)       setup +40.5 ps at SS, hold +26.0 ps at SS and
                                +7.2 ps at FF
ECO                             all nine branch cells to SLVT: the gap between
                                the tiles' and the head's mean register arrival
                                from -61.3 to -13.1 ps at SS and from -50.8 to
                                -35.0 ps at FF; setup +46.4 ps at SS, hold
                                +7.2 ps at FF in every mode; 0 RVT swaps
=============================== ================================================

Flat timing of its final netlists (``make hop-budget``) put the head's
mean register arrival 35.1 ps after the tiles' at FF (318.5 against
283.4 ps) and 6.8 ps at SS (457.6 against 450.8 ps). Tile 0 to head read
**+10.6 ps** of hold at FF (barrier request) and +10.7 ps on the up bus;
every tile boundary read at least +52.3 ps (tiles 3 and 4, up bus), and at
SS every boundary read at least +99.8 ps.

The slew step
-------------

Commit c9fc7e6 adds a step to the ECO: the driver of any net with a load
above 304 ps (5% below the 320 ps limit) at either corner, with scan
enable freed, goes to its SLVT twin. On build B it changed the 96-load
net's BUFx6f and one BUFx24 on the scan enable net down the west channel,
whose tile pins read 420 to 700 ps and stay above the limit (sign-off's
``electrical`` check does not count the tiles' pins). With the stage run
again and the column finished again, ``signoff run signoff/xeq_column.toml
--only electrical,slack`` passed both checks: 19 of 19 and 45 of 45 items.
Build B's full sign-off before the step read 147.32 mW on the workload and
1.74% of IR drop; its ``levels`` and ``record`` checks failed on the build's
copy of an unrecorded tile report (R29's) and on the figures that moved.
