R18 Capture cycle in the netlist scan simulation
================================================

``make check-scan`` shifted its loads with ``scan_enable`` held at 1, so a
clock that runs in shift and stops in capture passed it. The check now adds
a hashed load after the alternating, zero and one loads, drops
``scan_enable`` for one rising edge of ``clk`` and ``reg_clk`` with
``scan_mode`` held at 1, and shifts the chains out (commit dcb0fab).

The expected capture follows the specification (section Test) and the
interface description (section Test mode). ``scan_mode`` holds the tile
clock enable at its powered value, so a flip-flop behind no clock gate or
behind the tile clock gate must load its D. The offset-line clock gates take
their test enable from ``scan_enable``, so a flip-flop behind one loads its
D when the gate's enable is 1 before the edge and holds otherwise. The chain
tracing (``scripts/scan_chains.py``) now lists every scan flip-flop in chain
order with its clock gate, the polarity in which the kit's cell shows its D
(SDFH has only QN) and the inversion from its output to the chain's scan
output. It fails on a flip-flop behind two gates, on a gate in the head other
than the tile clock gate, and on an offset-line gate whose test enable is
not ``scan_enable``. The testbench samples D, the state and every gate
enable 0.1 ns before the capture edge, reads the state again 1 ns after it,
and compares every bit that the chains shift out with the state that its
flip-flop captured. Each tile's ``scan_enable`` must follow the port in
capture. The other held enables must not change.

It was run on the final databases of the main build (the tile's written at
21:46 UTC and the column's at 22:51 UTC on December 22)::

    make check-scan COLUMN_DB=/var/cache/xeq/build/xeq_column/final/xeq_column.odb \
        TILE_DB=/var/cache/xeq/build/xeq_tile/final/xeq_tile.odb

    scan chains: capture: 182 offset-line clock gates in the tile, in front of 4060 of 6773 flops
    scan chains: capture: 0 head flops behind the tile clock gate, which scan mode holds enabled
    scan chains: capture: 56378 flops in chain order, 1456 clock gate enables
    scan capture: 56378 flops checked after the capture edge, 44778 to load D, 11600 to hold, 22312 changing, 0 errors
    scan shift: PASS, 152 chains reproduce the alternating, zero, one and hashed loads after their lengths, capture: 56378 flops checked, 44778 captured D, 11600 held, 22312 changed, all shifted out as captured

======================================= ================ ================
Figure                                  Shift only       With capture
======================================= ================ ================
shift and unload cycles                 1,558            1,572 + 377
flip-flops checked in capture           none             56,378
loaded D / held in capture              n/a              44,778 / 11,600
changed by the capture                  n/a              22,312
run time of ``make check-scan``         7 min 53 s       11 min 31 s
======================================= ================ ================

The shift-only time includes writing both netlists from the databases
(about 35 s), which the later run found up to date. On the bad input below,
with the netlists given, the shift-only check took 9 min 11 s and
``make fault-scan-capture`` 12 min 35 s, on a busier machine. Compiling the netlists takes
about 30 s of each run.

The bad input ``fault-scan-capture`` (``tests/cases/scan_enable_tile_clock.py``)
connects the enable of the tile clock gate to ``scan_enable``, so the tiles
shift but stop in capture. The shift-only check at commit ad63f20, run from
an export of that commit on the same netlists, passed it ("scan shift: PASS,
152 chains reproduce the alternating, zero and one loads after their
lengths"). The capture check fails it::

    scan shift: error at 15730000 ps: tile clock gate enable u_head.u_column_clock_gate.u_icg/ENA changed from 1 to 0
    scan capture: error: u_tile_0/up_out_data[224]_reg (chain 8 position 2) holds 1 after the capture edge, expected to load D (0)
    scan capture: 56378 flops checked after the capture edge, 44778 to load D, 11600 to hold, 22312 changing, 21230 errors
    scan shift: FAIL, 2 chains, probes or the capture in error, capture: 56378 flops checked, 21230 flops in error

The 21,230 are the tile flip-flops that the capture should have changed. The
head's 1,082 such flip-flops loaded. The watch on the held enables also sees
the gate's enable fall for the capture and rise after it.

A second bad input, ``fault-scan-gate``
(``tests/cases/tied_gate_test_enable.py``), ties the test enable of one
offset-line clock gate in the tile high, so that the gate passes the clock in
capture whatever its enable. The chain tracing fails it in 10 s, before any
simulation::

    scan chains: error: offset-line clock gate g_port[0].u_port.u_receive_line.g_entry[0].u_clock_gate.u_icg takes its test enable from gate_test_enable_tie_cell/H, not scan_enable

The shift-only check passed it. ``fault-scan-cut``, ``fault-scan-held`` and
``fault-scan-clock`` still fail on their bad inputs.

Not checked: the capture runs once, from one load, at the 10 ns shift period
with delay-free cell models, and no SDC mode times it. The offset-line gate
enables and every D are read from the netlist, so the check shows that each
flip-flop follows its clock gate and its D, not that the enable or the D
logic is right. The inputs are held at 0 and both resets at 1 throughout.
Two parts of the simulation were not seen to fail on a bad input of their
own: a flip-flop that loads where it should hold (the tied test enable above
stops at the tracing first), and the comparison of the shifted-out bits with
the captured state. An offset-line gate replaced by a buffer would pass,
since its flip-flops would then be expected to load, and nothing holds the
count of gates to the 182 of a tile.
