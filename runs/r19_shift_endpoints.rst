R19 Shift-mode endpoints left unclocked by OpenSTA
==================================================

With the project's own ``shift`` constraints, OpenSTA left 4,060 endpoints of
the tile and 15,141 of the column unconstrained (R14), where sign-off's
``constrained`` check counts none in that mode. The mode holds
``scan_enable`` at 1, and the column's also holds ``scan_mode`` at 1.
OpenSTA passes no rising edge through an ICG whose ``SE`` or ``ENA`` is held
at 1, so every register behind such a gate loses its clock in the timer.

``scripts/shift_endpoints.tcl`` (``make shift-endpoints``) counts, on the
final database of each level at SS, the clock gates, the registers and tiles
clocked through them and the unconstrained endpoints. It then counts again
with a copy of the mode's file in which ``scan_mode`` is left free and each
gate's ``SE`` is set to 0, so that the gates pass the clock on their
functional enable. It was run by hand, at commit e97d2aa, on the final databases of R16 (the
tile and column databases and the tile's slow view hash the same as R16's)::

    xeq_tile shift (as_written): 182 clock gates, 4060 registers and 0 tiles behind them, 4060 unconstrained endpoints
    xeq_column shift (as_written): 1 clock gates, 0 registers and 8 tiles behind them, 15141 unconstrained endpoints
    xeq_tile shift (gates_free): 182 clock gates, 4060 registers and 0 tiles behind them, 0 unconstrained endpoints
    xeq_column shift (gates_free): 1 clock gates, 0 registers and 8 tiles behind them, 0 unconstrained endpoints

Each call took 11 to 32 s at four threads.

In the tile, the 4,060 unconstrained endpoints are all scan inputs, and the
registers behind the 182 offset-line gates drive every one of them. 3,864
belong to registers behind the gates, and 196 to the first ungated register
after a gated run of a chain. A gated register whose scan input comes from
an ungated one is not counted, since its data arrives on a clock. In the
column, all eight tiles hang on the column clock gate, whose ``SE`` is
``scan_enable``. The 15,141 endpoints are the tiles' data inputs checked by
their view (7,168 ``down_in_data``, 6,272 ``up_in_data``, 224
``down_in_valid``, 196 ``up_in_valid``, 28 ``column_offset`` and 21
synchronizer and reset inputs) and the column outputs that the tiles drive
(1,024 ``proc_rx_data``, 144 ``scan_tile_out``, 32 ``proc_rx_valid`` and 32
``proc_sync_done``).

The flow's hold repair runs with ``scan_enable`` free, where the gates pass
the clock, so shift paths behind them are repaired. Only a report in the
``shift`` mode itself misses them in OpenSTA, and sign-off's ``timing`` and
``constrained`` checks cover that mode. The hand-off check still holds each
hand-off SDC file to the count of the project's constraints, since a timer
that models the gate in the same way gives the same count.

Not run: the ``gates_free`` copy changes the mode, so its figures show only
that the gates are the cause, not the mode's slack. The ``shift`` mode was
not timed with freed gates.
