Cullman-XEQ interface
=====================

The exchange column connects 32 processor tiles to the chip's exchange spine.
Every cycle of ``clk`` each processor can send one word up to the spine and
receive one word from any of the 32 down lanes of the spine. Transfers are
scheduled by the compiler, so no port has backpressure. A word that enters at
a given cycle leaves at a fixed later cycle that depends only on the column
offset, never on the position of the processor in the column. This page gives
everything that is seen at the ports and registers, and is the reference for
the testbench and the reference model.

In this page ``D`` is the offset-line depth (``OFFSET_DEPTH`` in the
constants package, 14 in this release) and ``off`` is the active column
offset. Processor ``i`` (0 to 31) is port ``i mod 4`` of tile ``i / 4``, and
tile 0 sits next to the head.

Ports
-----

A lane is 33 bits: a 32-bit data word and a valid bit. Vectors are packed
lane-major, so lane ``L`` of a data vector is ``data[32*L +: 32]``.

Exchange domain (``clk``, 1.0 GHz)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ====== ===== =====================================================
Port                 Dir    Width Function
==================== ====== ===== =====================================================
``clk``              in     1     exchange clock
``rst_n``            in     1     exchange reset, active low, asynchronous to ``clk``
``spine_down_data``  in     1024  down words from the spine, lane-major
``spine_down_valid`` in     32    valid bit of each down lane
``spine_up_data``    out    1024  up words to the spine, lane ``i`` from processor ``i``
``spine_up_valid``   out    32    valid bit of each up lane
``spine_sync_req``   out    1     the column is ready at the barrier
``spine_sync_done``  in     1     barrier release from the spine
``proc_tx_data``     in     1024  word sent by processor ``i`` at ``[32*i +: 32]``
``proc_tx_valid``    in     32    valid bit of each sent word
``proc_rx_select``   in     160   down lane chosen by processor ``i`` at ``[5*i +: 5]``
``proc_sync_req``    in     32    processor ``i`` has reached the barrier
``proc_rx_data``     out    1024  word received by processor ``i``
``proc_rx_valid``    out    32    valid bit of each received word
``proc_sync_done``   out    32    barrier release to processor ``i``
==================== ====== ===== =====================================================

Register domain (``reg_clk``, 200 MHz, asynchronous to ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ====== ===== ========================================================
Port               Dir    Width Function
================== ====== ===== ========================================================
``reg_clk``        in     1     register port clock
``reg_rst_n``      in     1     register port reset, active low, asynchronous
``reg_req``        in     1     request, held until acknowledged
``reg_write``      in     1     1 for a write, 0 for a read
``reg_addr``       in     8     register address (a register index, not a byte address)
``reg_wdata``      in     32    write data
``reg_ack``        out    1     one-cycle acknowledge
``reg_rdata``      out    32    read data, valid while ``reg_ack`` is 1, else 0
``pwr_col_enable`` out    1     tile rail enable to the board regulator
``pwr_col_good``   in     1     tile rail good from the regulator, asynchronous
================== ====== ===== ========================================================

Test
~~~~

================= ====== ===== =============================================================
Port              Dir    Width Function
================= ====== ===== =============================================================
``scan_enable``   in     1     scan shift enable, 0 in functional operation
``scan_mode``     in     1     test mode, static during a test, 0 in functional operation
``scan_head_in``  in     8     scan inputs of the head chains
``scan_head_out`` out    8     scan outputs of the head chains
``scan_tile_in``  in     144   scan inputs, chains ``18*t`` to ``18*t+17`` in tile ``t``
``scan_tile_out`` out    144   scan outputs, numbered as the inputs
================= ====== ===== =============================================================

The scan outputs are driven low until the chains are stitched in the layout.

Words and lanes
---------------

Every word with valid 0 carries zero data, on every bus and at every output.
The column forces this where words enter: ``proc_tx_data`` is zeroed where
``proc_tx_valid`` is 0, and ``spine_down_data`` where ``spine_down_valid`` is
0. A processor therefore sees ``proc_rx_data`` = 0 whenever ``proc_rx_valid``
is 0, whatever was driven on the invalid lane.

Up path
~~~~~~~

A word sent by processor ``i`` in cycle ``c`` appears on ``spine_up`` lane
``i`` in cycle ``c + 10 + off``, for every ``i``. The up lanes carry nothing
else: a lane whose processor sent no valid word shows valid 0 and data 0.

Down path
~~~~~~~~~

Processor ``i`` chooses a down lane with ``proc_rx_select`` exactly ``D + 4``
cycles before the word is delivered, and that lead is the same for every
processor and every column offset. A word driven on ``spine_down`` lane ``L``
in cycle ``c`` is delivered to every processor that selected lane ``L`` for
delivery cycle ``c + 11 + off``:

.. code-block:: text

   proc_rx(i, k)  =  spine_down(L, k - 11 - off)
   where L        =  proc_rx_select(i, k - D - 4)

A select presented while the tile is in reset is discarded, and so is a
down word that reaches the tile while it is in reset. A delivery that would
use either has valid 0 and data 0, so for the first ``D + 4`` cycles after a
tile leaves reset its ports receive nothing.

Several processors may select the same lane in the same cycle. Each of them
receives the word, because the crossbar of each port is independent. Any
select value 0 to 31 is legal in every cycle. At ``off`` = 0 the farthest
processor (tile 7) receives its word 11 register stages after the spine pin.

Barrier
~~~~~~~

The barrier request and release are equalized like the words.

.. code-block:: text

   spine_sync_req(k)   =  AND over i of proc_sync_req(i, k - 10 - off)   (column live)
   proc_sync_done(i,k) =  spine_sync_done(k - 10 - off)                   (every i)

All 32 ``proc_sync_done`` outputs therefore change in the same cycle. A
request that is dropped for a single cycle reaches the spine as a single-cycle
drop, so two barriers can follow back to back and a late processor holds the
request low until its own request arrives. The column does not count barriers
or hold state between them.

While the sequencer is in ``OFF`` (see `Power sequencing`_) and ``rst_n`` is
not asserted, ``spine_sync_req`` is 1, so an unpowered column never holds up
the rest of the chip. In every other state it is 0 until the column is live.

Column offset
~~~~~~~~~~~~~

The column offset adds ``off`` cycles to every path so that columns at
different distances from the spine can be aligned by software. Legal values
are 0 to ``D - 7`` (0 to 7 at ``D`` = 14). The offset in effect, the active
offset, is loaded into the exchange domain only while the tiles are held in
reset, so a register write never moves an arrival cycle during traffic. A new
value written to ``COLUMN_OFFSET`` takes effect at the next tile reset: a
power-up, an exchange reset (``rst_n``), or a power cycle.

Register port
-------------

The register port is a request/acknowledge port on ``reg_clk``.

#. The master drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``, and holds all four until it sees ``reg_ack``.
#. The column accepts the request at the first rising edge of ``reg_clk`` at
   which ``reg_req`` is 1, ``reg_ack`` is 0 and the port is out of reset. A
   write takes effect at that edge.
#. ``reg_ack`` is 1 for exactly the one cycle after that edge. For a read,
   ``reg_rdata`` carries the register's value in the same cycle. At every
   other time ``reg_rdata`` is 0.
#. At the edge that ends the ``reg_ack`` cycle the master either drops
   ``reg_req`` or presents the next request. The column does not accept a
   request while ``reg_ack`` is 1, so a request held over from the ack cycle
   is never taken twice.

Back-to-back requests therefore complete one every two cycles. Requests are
served strictly in order, one at a time, so a read that follows a write to
the same address returns the written value, and two writes to one register
leave the second value. A read of an unmapped address returns 0, and a write
to one is acknowledged and has no effect. Bits that a register does not
define read as 0 and ignore writes.

Registers
~~~~~~~~~

======= ================= ====== ============ =====================================================
Address Name              Access Reset        Fields
======= ================= ====== ============ =====================================================
0x00    ``IDENT``         RO     see fields   [31:16] 0x5845, [15:8] ``D - 7``, [7:0] ``D``
0x01    ``POWER_CONTROL`` RW     0 (cold)     [0] ``power_request``: 1 asks for the column on
0x02    ``COLUMN_OFFSET`` RW     0 (cold)     [3:0] ``offset``, written value, legal 0 to ``D - 7``
0x03    ``STATUS``        RO     see fields   [2:0] ``power_state``, [3] ``column_live``,
                                              [4] ``power_good``, [5] ``offset_busy``,
                                              [6] ``offset_refused``, [7] ``power_fault``
======= ================= ====== ============ =====================================================

``COLUMN_OFFSET`` refuses a write whose whole 32-bit value is greater than
``D - 7`` (for example 8 or 15 at ``D`` = 14). A refused write is
acknowledged, leaves the register unchanged and sets ``offset_refused``. An
accepted write to ``COLUMN_OFFSET`` clears ``offset_refused``.

``STATUS`` fields:

================== ==============================================================================
Field              Meaning
================== ==============================================================================
``power_state``    sequencer state, encoded as in `Power sequencing`_
``column_live``    the tiles are out of reset and the clamps are open
``power_good``     ``pwr_col_good`` after its synchronizer
``offset_busy``    a value written to ``COLUMN_OFFSET``, or the reset value after a cold start,
                   is waiting for or in its copy into the exchange domain (the load at a start
                   does not set it)
``offset_refused`` the last write to ``COLUMN_OFFSET`` was refused
``power_fault``    ``pwr_col_good`` fell while the column was starting or on; cleared by a write
                   of 1 to ``power_request``
================== ==============================================================================

``column_live``, ``power_good`` and ``offset_busy`` come through
synchronizers and lag the events they report by two or three ``reg_clk``
cycles.

Power sequencing
----------------

The tiles sit on the switched rail ``VDD_COL``. The head, on ``VDD``, stays
powered and runs the sequencer on ``reg_clk``. Software asks for the column
with ``power_request`` and watches ``power_state``.

===== ============= ================ ==============================================================
Code  State         pwr_col_enable   Action and exit
===== ============= ================ ==============================================================
0     ``OFF``       0                tiles unpowered; to ``RAMP_UP`` when ``power_request`` is 1
1     ``RAMP_UP``   1                wait for ``power_good``; then to ``START`` if
                                     ``power_request`` is 1, else to ``RAMP_DOWN``
2     ``START``     1                start the column (below); to ``ON`` when ``column_live``, to
                                     ``STOP`` when the request drops or the rail fails
3     ``ON``        1                traffic; to ``STOP`` when the request drops or the rail fails
4     ``STOP``      1                stop the column (below); to ``RAMP_DOWN`` when it is stopped
5     ``RAMP_DOWN`` 0                wait for ``power_good`` to be 0; then to ``OFF``
===== ============= ================ ==============================================================

Starting the column, in ``clk`` cycles after the start request reaches the
exchange domain:

#. The head stops forcing its outputs to the tiles to zero, starts the tile
   clock and holds the tiles in reset. The copy of ``COLUMN_OFFSET`` in the
   exchange domain is loaded as the active offset.
#. The tile reset is released once it has been held for 16 cycles with no
   offset copy waiting or in progress, so a write during the hold
   lengthens it. A write of a new value acknowledged before ``rst_n`` rises, or before the
   write of 1 to ``power_request``, is the active offset when the tiles leave
   reset. A write during a start takes effect at that start or at the next
   one. Tile ``t`` leaves reset ``t + 1`` cycles after the head releases it,
   so tile 7 is the last, 8 cycles later.
#. The clamps open 40 cycles after the head releases the reset, when tile 7
   has been out of reset for longer than its deepest pipeline. ``column_live``
   then rises.

Stopping the column: the clamps close and the tiles are reset at once. After
16 cycles, enough for the reset to reach tile 7 and clear it, the tile clock
stops and the head forces its outputs to the tiles to zero. The sequencer then
drops ``pwr_col_enable``. The column counts as off only once ``power_good``
has been seen at 0, and a power-up starts only from ``OFF``.

Keep the ``clk`` period shorter than the ``reg_clk`` period while the
sequencer is outside ``OFF``. With a slower ``clk``, a stop that closely
follows a start can drop ``pwr_col_enable`` before the tiles have drained.

If ``pwr_col_good`` falls while the sequencer is in ``START`` or ``ON``, the
sequencer stops the column at once, clears ``power_request`` and sets
``power_fault``. The clamps close about two ``reg_clk`` and three ``clk``
cycles after the fall, because the signal passes two synchronizers. A write
of 0 to ``power_request`` during ``RAMP_UP`` does not end the wait for
``power_good``, so the regulator always finishes a cycle that it has begun
before the column counts as off.

While the clamps are closed, ``spine_up_data``, ``spine_up_valid`` and the
tile part of ``spine_sync_req`` are 0, whatever the tiles drive. While the
head forces zero, every signal from the head to tile 0 is 0. While the tiles
are off, ``proc_rx_data``, ``proc_rx_valid``, ``proc_sync_done`` and
``scan_tile_out`` are unknown. The processor outputs of tile ``t`` stay
unknown until cycle ``t + 2`` of the next start, because the tile reset
reaches each tile through a register and acts synchronously. The processor
outputs are driven by the tiles, which share their rail with the processor
tiles. Words on ``spine_down`` and the processor inputs are discarded while
the tile behind them is in reset.

Resets
------

The two resets are asynchronous inputs. Each passes a two-stage synchronizer
in the head and acts as a synchronous reset, so a reset takes effect two
cycles of its clock after the pin falls and ends two cycles after it rises.
Hold ``rst_n`` or ``reg_rst_n`` alone low for at least one cycle of its
clock. A shorter pulse may be ignored. The column is fully reset only when
both are asserted together, as at cold start.

=================== ===============================================================================
Reset               Effect
=================== ===============================================================================
Both together       Cold start. Every register is reset. ``power_request`` and ``COLUMN_OFFSET``
                    are 0 and ``pwr_col_enable`` is 0. The sequencer starts in ``RAMP_DOWN``
                    and moves to ``OFF`` as soon as ``pwr_col_good`` is seen at 0, because
                    the rail may still be up from before the reset. Both pins low at one
                    rising edge of ``reg_clk`` give a cold start, however short the overlap.
                    An overlap that spans no ``reg_clk`` edge acts as two separate resets.
``rst_n`` alone     Exchange reset. The head's spine registers are cleared, so ``spine_up`` and
                    ``spine_sync_req`` are 0 during it. The clamps close. In a column whose tile
                    clock runs (``START``, ``ON`` or ``STOP``) the clock keeps running with the
                    tiles held in reset, which clears every word in flight, every offset line
                    and the processor outputs. A column that is stopping finishes its 16-cycle
                    drain, a full 16 cycles after the reset ends, so a short pulse still
                    reaches tile 7. The sequencer and
                    the registers keep their state and ``pwr_col_enable`` stays 1. When
                    ``rst_n`` ends, a column that was on restarts as in `Power sequencing`_,
                    with the offset last written to ``COLUMN_OFFSET`` as the active offset,
                    and is live about 60 cycles after ``rst_n`` rises. An offset written during
                    the reset is copied first, which adds up to nine cycles of each clock, and
                    a second write during that copy adds as much again.
``reg_rst_n`` alone Register-port reset. The port stops accepting requests and ``reg_ack`` and
                    ``reg_rdata`` are 0. ``offset_refused`` and ``power_fault`` are cleared. The
                    sequencer, ``power_request``, ``COLUMN_OFFSET`` and the active offset keep
                    their values, so the column stays powered and arrival cycles do not move.
                    A rail fault while ``reg_rst_n`` is asserted still clears
                    ``power_request`` but leaves ``power_fault`` at 0.
=================== ===============================================================================

No port accepts a transfer while the logic behind it is in reset:

* A request on the register port waits while ``reg_rst_n`` is asserted and
  for two cycles after it rises. A request held through the reset is accepted
  at the first edge at which the port is out of reset, and completes as
  usual.
* Words on ``spine_down`` and ``proc_tx`` and requests on ``proc_sync_req``
  are discarded while the exchange domain or the tile behind them is in
  reset. Once a tile leaves reset it delivers words at the cycles the
  formulas above give, so ``proc_rx`` can carry words before
  ``column_live`` rises. ``spine_up`` and ``spine_sync_req`` stay 0 until the
  clamps open. No word or barrier request that entered before a reset, or
  before a power cycle, leaves a tile after the reset has reached it. Tile
  ``t`` is reached ``t + 1`` cycles after the head, so with a pulse of a few
  cycles the lower tiles can still deliver old words after ``rst_n`` has
  risen.

Where requests meet
-------------------

======================================================== ================================================
Case                                                     Outcome
======================================================== ================================================
Two processors select the same down lane                 both receive the word
A write to ``COLUMN_OFFSET`` during traffic              register updated, arrivals unchanged until the
                                                         next tile reset
Two writes to ``COLUMN_OFFSET`` before a tile reset      the last accepted value becomes active
A write while the previous value is being copied         copied after the copy in progress ends
A write of 0 to ``power_request`` during a power-up      ``RAMP_UP`` waits for ``power_good`` first;
                                                         ``START`` and ``ON`` stop at once
``rst_n`` and a power-down at once                       the column stops and stays off
A rail fault at the edge of a write to ``POWER_CONTROL`` the fault wins: ``power_request`` 0,
                                                         ``power_fault`` 1
======================================================== ================================================

Test mode
---------

While ``scan_mode`` is 1 the head holds ``pwr_col_enable``, the tile clock
enable, the force-zero release and the clamp enables at their powered values,
so a scan load never switches the tile rail off. ``scan_enable``, the scan
data and ``clk`` reach the tiles through no head logic.
