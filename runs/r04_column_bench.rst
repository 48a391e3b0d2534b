R04 Column testbench on the RTL
===============================

The column testbench and its reference model were written from the interface
description and run by ``signoff run signoff/xeq_column.toml --only
design,bench``. Its first full run failed 10 of 11 runs on one fault, and a
second fault was masked behind it.

Lane 0 after a tile reset
-------------------------

::

   ERROR cycle 296 proc_rx processor 0: got 1/04a55516, expected zero or predicted 0/00000000 (entered cycle 285)
   ERROR cycle 296 proc_rx processor 1: got 1/04a55516, expected zero or predicted 1/c0527e25 (entered cycle 285)

Every processor of a tile received lane 0's word in the first ``D + 4``
cycles after the tile left reset, because the select line was cleared to the
value 0, which decodes to lane 0. Each select now carries a valid bit through
its offset line, cleared in reset, and a select without it picks no lane.

Stale words after a short reset during a stop
---------------------------------------------

::

   ERROR cycle 1310 proc_rx processor 12: got 1/1ae82851, expected zero or predicted 1/d72d579f

A power-down that met an ``rst_n`` pulse stopped the tile clock as soon as
the exchange domain entered reset, before the reset had travelled down to
tiles 3 to 7, so those tiles held their last word on ``proc_rx``. The column
control now keeps the tile clock running through an exchange reset whenever
the sequencer says the clock runs (a new synchronized level), and a column
that is not to run drains for 16 cycles after the reset.

A third fault was found by reading the offset copy while answering the
mutant survivors: a second offset written during the first copy could miss a
restart after ``rst_n``, since the gap between the two copies is longer than
the 16-cycle hold. The hold now also waits on a registered pending level from
the register side (R14 in the design review). A directed run for it was
added afterwards (R05).

======================= ===================== =====================
Figure                  Before                After
======================= ===================== =====================
runs passing            1 of 11               11 of 11
``bench_up_gbps``       1024                  1024
``bench_down_gbps``     1024                  1024
run time, all runs      about 1.7 s simulated about 1.7 s simulated
======================= ===================== =====================
