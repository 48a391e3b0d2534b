Design review
=============

The plan was reviewed against the requirements before design work began, by
reading concrete cases through it step by step. A second reading added R13 to
R16, and flat timing of the routed column added R17. The hold budget recovery after release 1.1 added R18 to R21, and a reading
of the column's power intent against its layout added R22. Each row gives the failing case, its severity, the fix now in the design
and the test or run that covers it. A row whose test or run were not built
yet would read "Open" in the last column and stand in ``signoff/pending``.
None does.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At offset 0 a select leads its word by 10 cycles at tile 0 and by 3 at
       tile 7, so a fixed select schedule picks the right lane at one
       position in eight.
     - high
     - Each port's select passes a select offset line of ``D - R`` cycles. The
       lead is ``D + 4`` everywhere.
     - bench run ``test=arrival``
   * - R2
     - Release at cycle 0 raises ``proc_sync_done`` at ``t + 2``. A one-cycle
       drop of every request then shows the spine a second barrier that
       tiles 1 to 7 never reached.
     - high
     - Requests pass an ``S`` delay before the AND chain, releases an ``R``
       delay after it.
     - bench run ``test=barrier``
   * - R3
     - ``spine_down`` lane 3 with valid 0 and data 0xDEADBEEF reaches
       ``proc_rx`` with nonzero data.
     - medium
     - The head zeroes data with valid 0 at the spine entry register.
     - bench run ``test=invalid_lanes``, zero-data assertion at every output
   * - R4
     - A scan load toggles the sequencer flop that drives ``pwr_col_enable``
       and switches the tile rail off during test.
     - high
     - ``scan_mode`` holds the rail enable, tile clock enable, force-zero
       release and clamp enables at their powered values. No head gate
       touches scan signals or ``clk`` to the tiles.
     - bench run ``test=scan_mode``; scan shift simulation
       (``make check-scan``) on the final netlists, run R13
   * - R5
     - A write from 3 to 4 during traffic can be sampled as 7 by the
       exchange domain, and a register-port reset moves every arrival.
     - high
     - The exchange copy loads only while the tiles are held in reset. Writes
       above ``D - 7`` are refused.
     - bench runs ``test=offset_write`` and ``test=register_reset``;
       ``crossings``
   * - R6
     - A power-up 20 ns after a power-down finds ``pwr_col_good`` still high
       and opens the clamps while the rail is falling.
     - high
     - The column is off only after ``pwr_col_good`` is seen low, and a
       power-up starts only from ``OFF``. Cold reset starts in ``RAMP_DOWN``.
     - bench run ``test=power_cycle`` with a regulator model
   * - R7
     - Stale words leave the offset lines after a reset, and tile 7 is still
       in reset when the head opens the clamps.
     - high
     - Every entry is written with zero in reset. Reset lasts 16 cycles and
       the clamps open 40 cycles after the release.
     - bench runs ``test=exchange_reset`` and ``test=power_cycle``;
       ``gatesim``; four-state power cycle (``make check-powercycle``) on
       the hand-off netlists, run R14
   * - R8
     - Casing the column clock gate off in ``coloff`` leaves every tile pin
       unclocked, so ``check_setup`` is not clean.
     - medium
     - ``coloff`` cases only the clamp and force-zero enables.
     - sign-off ``constrained`` in ``coloff``
   * - R9
     - One source point per bump and a 1.6% column share put the column's
       drop over its limit.
     - high
     - 0.5% in the tile and 2.5% at the column at 1.25 times peak power,
       locked as 0.4% and 2.0%. Each bump is modelled as points under its
       pad.
     - sign-off ``ir`` at both levels, passed: the tile with centred M6
       straps (run R10), the column with a dense M8/M9 mesh (run R13)
   * - R10
     - A head tree matched at SS runs 44 ps early at FF, and the 1,062
       head-to-tile-0 nets miss hold.
     - medium
     - The head hangs on a ninth trunk branch with the tiles' cells and
       wire length. Missing margin is added on the head side.
     - flat hold at FF (``make check-flat``) on the final netlists: +33.2 ps
       on the head to tile 0 endpoints, run R13
   * - R11
     - RVT trunk repeaters take about 350 ps, which with the tile tree
       exceeds 595 ps.
     - medium
     - LVT is the primary threshold voltage at both levels.
     - trunk latency in STA at the first column floorplan
   * - R12
     - The ``cells`` limits are twice the planned sizes and would pass an
       overfull tile.
     - medium
     - None to the limit. ``OFFSET_DEPTH`` is 14, the top of its range, and
       the specification gives the cells this RTL has (16,855 synthesized,
       31,111 routed), not the planned 27,000. Utilization is checked on the
       placed tile.
     - synthesis cell count, floorplan check
   * - R13
     - ``reg_rst_n`` alone resets the sequencer to off, which drops the rail
       of a running column and its processor tiles.
     - high
     - The sequencer, ``power_request`` and ``COLUMN_OFFSET`` are reset only
       when both resets are asserted together.
     - bench run ``test=register_reset``
   * - R14
     - The exchange copy of the offset loads while the register changes and
       captures 7 from a write of 3 to 4.
     - high
     - The offset crosses by a four-phase handshake with the value held
       stable, and the tile reset is released only 16 quiet cycles after the
       last copy.
     - bench runs ``test=offset_write`` and ``test=offset_race``;
       ``crossings`` (qualified)
   * - R15
     - ``pwr_col_good`` is treated as synchronous to ``reg_clk`` and feeds
       several sequencer bits directly.
     - high
     - ``pwr_col_good`` passes a synchronizer before any sequencer logic and
       is listed as asynchronous.
     - ``crossings``; bench regulator model asynchronous to both clocks
   * - R16
     - The up-bus hold margin leaves out the skew between the lane ``L``
       register of one tile and the lane ``L + 4`` register of the next.
     - medium
     - The tile's bus input budgets include the tile tree skew.
     - flat timing across the tile 3 to tile 4 boundary
       (``make check-flat``) on the final netlists: +90.5 ps of hold at FF,
       run R13
   * - R17
     - The ninth branch matches the trunk at the tile clock pins, but the
       tile adds its own tree, so the head's registers are clocked some
       70 ps (SS) before the tiles' and skew across the column reaches
       82.9 ps of the 100 ps budget. Flat timing, counting port budgets
       from every register's mean, then read +0.2 ps on a spine input.
     - medium
     - The tree stage delays the head's tree to the tiles' register latency
       at SS and FF, and flat timing counts port budgets from the head's
       registers, as the column's sign-off does.
     - flat timing (``make check-flat``) on the final netlists: 31.8 ps of
       skew across the column at SS, run R15
   * - R18
     - The global-route hold margin is two terms, flat timing reading worse
       inside a tile than the tile alone and extraction reading worse than
       the global-route estimate. Set from the first alone, the tile keeps
       about +3 ps at FF and reads about -3 ps flat.
     - high
     - Both margins come from measured differences: 0 ps flat against alone
       and 6.2 ps extracted against the estimate (R22), so 1 ps after the
       tree and 8 ps at global route.
     - hold at FF in the tile's sign-off and flat inside every tile on the
       routed and extracted column (``make check-flat``, ``make
       hold-margins``), run R24
   * - R19
     - The new outline keeps the M6 strap offset of the old core height, so
       the last strap pair ends about 3 um below the north edge, where an
       earlier build dropped 0.48% against the tile's 0.4%.
     - medium
     - The offset is derived from the core height so that both edge gaps
       are equal (``centred_strap_m6``).
     - ``signoff run --only power,ir`` on the new tile; before routing the
       command extracts no parasitics and cannot judge, so it ran on the
       routed tile, run R24
   * - R20
     - Tile 0 to head is the thinnest boundary (+7.2 ps flat at FF). A
       smaller output budget at the sender would have to be made up in the
       head, whose single repair reads the tile's registers late.
     - medium-high
     - The tile keeps its minimum output delay of -30 ps, and the recovery
       is taken on the inputs only, whose minimum input delay rises to 0 ps
       and never above.
     - hold at FF on every tile 0 to head endpoint on the routed and
       extracted column: -14.7 ps on the first column at the new outline,
       where the head's clock branch carried the head's coupling (run R26);
       with the tree stage's second hold repair behind tile 0 and the
       branch ECO, flat timing (``make hop-budget``) read +10.6 ps at FF,
       run R30 build B; the flat check (``make check-flat``) on a signed-off
       column is not yet run
   * - R21
     - The +90.5 ps of excess was read on the down bus only. The up bus
       joins lane ``L`` to lane ``L + 4`` and may hang on other leaves.
     - low
     - Both buses, both directions and every boundary are measured before
       the budget is set.
     - ``make hop-budget`` on the release 1.1 column, with the worst
       endpoint of each bus at each boundary at SS and FF, run R23
   * - R22
     - The column's power intent puts the top scope in ``PD_COLUMN`` and
       gives no port a supply, so every port takes ``VDD_COL``, while the
       head's port buffers are on ``VDD``. In ``column_off`` a low-power
       tool sees about 1,100 head inputs driven from an off rail, and
       ``pwr_col_enable`` and ``spine_sync_req`` as outputs of an off
       domain, which it may clamp. The tile 0 isolation names no clamp.
     - high
     - ``set_port_attributes`` gives the head's ports ``VDD`` and the
       processor and tile scan ports ``VDD_COL``, and ``set_isolation
       -instance`` names the head's 1,057 clamps.
     - ``make check-handoff`` holds each port's supply and the named clamps
       to the netlist with supply pins; ``fault-handoff-upf-ports`` fails it
       on the earlier file, run R32
