R11 Column on the 52% tile, first whole sign-off
================================================

The column was built to GDS on the R10 tile (commit 1afd64a, which lets the
head's clock branch fold back inside the head box) and judged whole with
``signoff run signoff/xeq_column.toml -j 8 --record`` (27 minutes). The tile
was rebuilt from the same commit first; its own run gave SIGNOFF PASS again,
27 passed, with the figures of R10.

::

    FAIL  electrical   10 of 19 items passed, 102 s
            fail slew/func/FF: 13 pins over; worst u_head.u_column_control.count[1]_reg/SE 0.3359 ns (at most 0.32)
    FAIL  ir           3 of 6 items passed, 457 s
            fail pending/drop/VDD_COL: nothing fails under the pending row xeq_column:ir:drop/VDD_COL: remove the row
    PASS  drc          3 of 3 items passed, 1633 s
    SIGNOFF FAIL xeq_column (not signed off): 26 passed; failed: ir, electrical, levels, record

Only ``electrical`` failed on the design. The ``ir``, ``levels`` and
``record`` items failed because their pending rows were stale: nothing
failed under them. The dense M8/M9 mesh and the 50 um bump grid of R09 gave
these drops at the workload's power (163.3 mW):

======== ========== ======= ============
Rail     R07        R11     Limit
======== ========== ======= ============
VDD_COL  4.86%      0.94%   2.0%
VSS      13.7%      1.63%   2.0%
VDD      2.69%      0.57%   2.0%
======== ========== ======= ============

The slew misses are on one scan-enable net of the head (54 SE pins, driven
by a BUFx16f). The trunk stage moves the column clock gate beside the root
buffer at the head's far corner after the placement repair, and the net then
reached its SE pin too. The flow's routed reports showed no slew violation,
so its wire estimate reads low for this net. The fix is a second
``repair_design`` after the head's tree, with scan enable and scan mode free
and a 20% slew margin (flow/column/cts.tcl); it found this one net and
inserted two buffers. The column was then routed again (R12).

Timing in the run: setup +71.8 ps at SS and hold +6.3 ps at FF over all
modes.

Flat timing (``make check-flat`` on the final netlists, the tile's
extracted SPEF in each copy and the column's from its hand-off views) passed
at both corners::

    flat timing (slow): setup, worst slack                          4.1 ps  (at least 0.0 ps)  PASS
    flat timing (slow): clock insertion, largest                  495.9 ps  (at most 595.0 ps)  PASS
    flat timing (slow): skew across the column                     82.5 ps  (at most 100.0 ps)  PASS
    flat timing (fast): hold, worst slack                           6.3 ps  (at least 0.0 ps)  PASS
    flat timing (fast): hold, head to tile 0                       33.3 ps  (at least 0.0 ps)  PASS
    flat timing (fast): hold, tile 3 to tile 4                     90.5 ps  (at least 0.0 ps)  PASS

The setup figure of 4.1 ps is a spine input into the head
(``spine_down_valid[17]`` to ``down_data_q[564]``). Its budget counts from
the mean clock arrival of every register, and flat that mean includes the
tile registers (about 480 ps at SS), where the column's own run sees the
head and the tile pins. Skew inside each tile is 31.0 ps at SS.

The scan shift, power-cycle, after-reset and SLVT checks passed on the final
netlists: 152 chains reproduce their alternating, zero and one loads, no
head output is unknown after reset, and the SLVT share is 0.2% in the tile
and 0.1% in the head.

A hold ECO on the routed tile was tried to restore the 6 ps margin kept for
flat timing (``make tile-eco-trial``). It added 11 delay cells at a 9 ps
margin, but routing every net again read 5.8 ps at FF, against 5.9 ps
without it, so it is not in the build. Flat timing then read 6.3 ps of hold
at FF across the column, which is why the tile's 4.7 ps is not carried as
an open item.

Not run in this record: the column's hand-off views were built
(``make column-views``, three sessions) but not read by any check beyond
flat timing.

Mutant survivors
----------------

``mutants`` passed, with four survivors in this draw:

* 6 and 29: the clock of one offset-line entry inverted, in tiles 1 and 6.
  This is the weakness listed in R05. No test at the ports can show it
  outside tile 0 at the largest offset.
* 7: the column clock gate's ``scan_mode`` term stuck at 0. The netlist scan
  simulation asserts that the tile clock enable never changes in test mode,
  but it was not run on this mutant.
* 108: bit 1 of the sequencer's ``STOP`` wait count inverted at the adder,
  which ends the minimum wait after two ``reg_clk`` edges instead of four.
  The sequencer leaves ``STOP`` only when that wait is done and the exchange
  domain reports the column inactive. At the specified clocks the column is
  marked active within about 3 ns of the start request, before ``STOP`` can
  be entered, and it stays active through the 16-cycle drain, which the
  sequencer sees no earlier than six ``reg_clk`` edges into ``STOP``. The
  minimum wait decides only when ``clk`` runs slower than about 600 MHz or
  stops. A new bench run, ``test=early_stop``, stops the column by a write
  and by a rail fall at many points early in ``START``, with and without
  ``rst_n`` held. It passes on the design, and it also passes on a copy with
  this mutation (21 runs over seeds and ``reg_clk`` phases), so the mutant is
  listed as equivalent at the ports within the specification. At a 2 ns
  ``clk`` period, outside the specification, the new run fails on the
  mutant and passes on the design.
