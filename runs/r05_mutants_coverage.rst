R05 Mutants and coverage
========================

``signoff run --only mutants`` was run on both levels at 3 cores after the
faults of R04 were fixed, and ``--only coverage`` on the column.

============ ================== =================== =========
Level        All modules        Control logic       Time
============ ================== =================== =========
xeq_column   passed (26 of 30)  passed (14 of 20)   623 s
xeq_tile     passed             passed              93 s
============ ================== =================== =========

Column survivors, and the answer to each:

* The column clock gate's ``scan_mode`` term stuck at 0. No port shows it in
  RTL simulation, because the tiles are held in reset whenever the sequencer
  stops their clock. It is held by the netlist scan simulation, which asserts
  that the tile clock enable never changes in test mode.
* The clock of one offset-line entry inverted (tiles 1 and 6). An inverted
  entry clock captures the same word half a cycle early, which changes a read
  only when the read delay equals ``D``, and that happens only in tile 0 at
  the largest offset. The survivors were drawn in tiles 1 and 6. No test at
  the ports can show them there, and they are listed as a weakness.
* The minimum wait in ``STOP`` lost or shortened (two mutants). A stop that
  comes from ``START`` just after the start began could drop
  ``pwr_col_enable`` before the column has drained. The testbench was given
  races that time the rail's power good against a request drop.
* The wait for an idle offset copy in ``START``, and the comparison of the
  active and staged offsets. Both were removed when the hold began to wait on
  the pending level (R04), so they are no longer in the design.

Tile survivors: the select bypass at a select delay of ``D`` (tile 0 at the
largest offset) and the reset condition of the two bypass registers in
``xeq_offset_pointers``. They are inside the bars and are listed for a better
test.

Coverage on the column: 98.5% of lines (261 of 265) and 98.2% of branches
(109 of 111). The four lines not reached are the ``default`` arms of the
column control and power sequencer state machines, which no input reaches.
