R15 Column head clock balanced to the tile registers
=====================================================

The head's registers took the clock from a ninth branch that matched the
trunk at the tile clock pins, but each tile adds its own tree (190 ps at the
mid-point of its view's arcs at SS). In R13 the head's registers were
clocked at 413 to 422 ps at SS against 464 to 496 ps in the tiles, 82.9 ps of
skew across the column.

The tree stage (``flow/column/cts.tcl``, commit 0334d9a) now measures, below
the trunk's leaf buffers, the gap between the head's mean register latency
and the tiles' (last trunk stage plus the tile view's clock-tree mid-point),
and inserts LVT buffers ahead of the head tree until the worst gap over SS
and FF stops shrinking. The estimate takes every wire as M7. Read against the
extracted R13 column, that estimate came within 3 ps below the leaves but
put the trunk above them 20 ps late, which is why the gap is measured from
the leaves::

    head tree: 2148 registers, target slow 485.0, fast 309.1, gap slow 70.6, fast 41.1
    head tree: clock_head_delay_0_6146 as BUFx4_ASAP7_75t_L, gap slow 42.7, fast 25.4
    head tree: clock_head_delay_1_6147 as BUFx4_ASAP7_75t_L, gap slow 18.7, fast 11.5
    head tree: clock_head_delay_2_6148 as BUFx3_ASAP7_75t_L, gap slow 1.3, fast 1.7

The later reference widens the window of every spine input, since the 5%
derates part its two clock paths by about 10% of the latency. The first
build of the stage ended at -2.2 ps of setup at SS before routing on a spine
input whose hold buffers had pushed a BUFx2 with 17 loads onto the critical
path. A setup repair now follows the hold repair with the hold buffers held
(dont-touch), and the stage ended at +12.8 ps (SS) and +5.0 ps of hold (FF).

Flat timing (``scripts/flat_timing.tcl``, commit f9dcf72) now counts the port
budgets from the head register nearest the head's mean, as the column's own
sign-off does. Flat, the tiles' registers had joined the mean (514 ps at SS in
R13), which read +0.2 ps of setup on ``spine_down_valid[20]`` where the
column's sign-off read +68.2 ps.

Both columns were timed flat with the same script, on their final netlists
and extracted parasitics, with the tile of R10:

==================================== =============== ===============
Figure                               R13             R15
==================================== =============== ===============
head register insertion, SS          412.9-421.9 ps  480.6-489.9 ps
tile register insertion, SS          464.0-495.8 ps  464.0-495.8 ps
head register insertion, FF          271.5-279.2 ps  309.8-317.5 ps
tile register insertion, FF          290.5-313.0 ps  290.5-313.0 ps
skew across the column, SS / FF      82.9 / 41.5 ps  31.8 / 27.0 ps
skew inside a tile, SS / FF          31.0 / 21.6 ps  31.0 / 21.6 ps
setup, worst, SS                     +57.4 ps        +32.3 ps
hold, worst, FF                      +7.1 ps         +5.5 ps
head to tile 0, setup SS / hold FF   +294.2 / +33.2  +216.7 / +69.0
tile 0 to head, setup SS / hold FF   +531.0 / +49.2  +595.1 / +7.2
spine inputs, setup SS / hold FF     +68.2 / +19.6   +32.3 / +16.5
spine outputs, setup SS / hold FF    +371.6 / +47.2  +373.0 / +47.2
register port inputs, hold FF        +8.8 ps         +8.7 ps
register port outputs, hold FF       +49.3 ps        +49.2 ps
column sign-off, setup SS / hold FF  +68.2 / +7.1    +32.3 / +5.5
==================================== =============== ===============

With the old reference (every register's mean), flat setup on R13 read
+0.2 ps. The R15 column's sign-off figures come from ``signoff run
signoff/xeq_column.toml --only timing`` on the same database (SIGNOFF
PARTIAL, eight checks passed, clock latency 484.8 ps at SS, skew at the port
registers 9.3 ps). Flat and sign-off now read the same worst setup, and the
same worst hold.

The cost is in the margins that count from the head's clock: the spine
inputs lost 36 ps of setup and the tile 0 to head hold at FF fell from
+49.2 ps to +7.2 ps, since the head now captures as late as the tiles launch.
Both stay positive. The R15 build was not run through the whole sign-off; the
clean ``make signoff`` (R16) builds and judges it again.
