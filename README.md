# Cullman-XEQ

Cullman-XEQ is the exchange column of a bulk-synchronous training processor,
in ASAP7 at 1.0 GHz. Eight identical hardened tiles (`xeq_tile`) stack under
a column head in the top level `xeq_column`. The column moves 32 words a cycle
each way between 32 processor tiles and the chip's exchange spine, with a
fixed arrival cycle for every source and destination. The tiles sit on a
switched rail (`VDD_COL`), and the head (`VDD`) sequences its power, clamps
its outputs and holds the configuration behind a register port.

<img src="runs/r13_column_final.png" alt="Routed column" height="600">

The routed column of R13: the head at the top, eight tiles below, bumps on
the 50 um grid over the whole die.

## Targets and results

Figures of the tile come from commit 0f47746 (R10, built again unchanged in
R11); those of the column from commit 9d10a9a (R13). Each names the run
record under `runs/` that made it. No row is open, and `signoff/pending` is
empty.

| Target | Limit | Tile | Column | Run |
|---|---|---|---|---|
| Exchange clock at SS (0.63 V, 100 C) | 1.0 GHz, slack >= 0 | setup +57.4 ps, hold +28.2 ps | setup +68.2 ps, hold +27.0 ps; flat +0.2 ps (a spine input) | R10, R13 |
| Hold at FF | >= 0 | +4.7 ps | +7.1 ps; flat +7.1 ps, head to tile 0 +33.2 ps, tile 3 to 4 +90.5 ps | R10, R13 |
| Throughput, each direction | >= 1020 Gb/s | | 1024 Gb/s up, 1024 Gb/s down (bench) | R13 |
| Down path, spine to farthest port, offset 0 | <= 12 cycles | | 11 cycles | R04 |
| Clock insertion at SS | <= 595 ps | 207 ps (mean) | flat 413 to 422 ps at head registers, up to 495.8 ps at tile registers | R10, R13 |
| Clock skew | 80 ps tile, 100 ps column | 31.0 ps | flat 82.9 ps across the column, 31.0 ps inside each tile | R10, R13 |
| Static IR drop at the workload's power | 0.4% tile, 2.0% column | 0.33% | 0.94% VDD_COL, 1.64% VSS and 0.57% VDD | R10, R13 |
| Clock pin slew at TT | <= 60 ps | 22.1 ps | 22.8 ps | R10, R13 |
| Power on the workload | | 18.67 mW | 163.3 mW | R10, R13 |
| SLVT share | <= 32% | 0.2% | 0.1% (head) | check-slvt, R13 |
| Scan chains | <= 400 flops, one domain | 18 chains, <= 377 | 8 head chains; 152 in all, <= 377 | check-scan, R13 |
| Tile utilization | about 52% | 52.6% | | R10 |
| Cells | tile 27,000, head 10,000 | 16,855 synthesized, 31,111 routed | head 7,763 synthesized; 17,667 routed outside the tiles | R10, R13 |
| Routing layers | tile M1 to M6, column up to M7 | M2 to M6 | M2 to M7, power on M8 and M9 | R10, R13 |
| DRC, LVS | clean | 0, clean | 0, clean (tiles traced to their pins) | R10, R13 |
| Mutants | signoff's bars | 96.7%, 90% control | 90%, 95% control | R10, R13 |
| Coverage | 90% lines and branches | 100%, 100% | 98.5%, 98.2% | R10, R13 |

## Documents

- `doc/specification.rst`: the plan, with pipeline, floorplan, clocking and
  power - `doc/interface.rst`: everything seen at the ports and registers -
  `doc/integration.rst`: views, supplies, clocks and bring-up for chip
  integration - `doc/design_review.rst`: the faults found in the plan and
  what covers each - `runs/index.rst`: the runs and their records

## Building

The tools are the machine's: `signoff` (the project's sign-off command, which
judges every level), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog and KLayout, with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. In a working checkout, make `build/` a link to a folder under
`/var/cache` by hand before the first run (`ln -s /var/cache/xeq/build build`);
a fresh clone builds into a plain `build/` folder and starts empty.

| Command | Result |
|---|---|
| `make tile-place`, `make column-place` | synthesis, floorplan, grid and placement of a level |
| `make views` | the tile's LEF and Liberty (slow, typ, fast) |
| `make tile-final`, `make column-final` | routed database, netlist and GDS of a level |
| `make handoff` | both levels to GDS, and the hand-off set of both in `build/handoff/` (listed in `doc/integration.rst`) |
| `make check-handoff` | each file of the hand-off set read in OpenSTA, OpenROAD or KLayout |
| `make signoff` | every level to GDS, then `signoff run` on each and the project's own checks |
| `make check-faults` | each own check on its bad input, passing only when the check fails |
| `make ci` | what CI runs (below) |

Each stage keys on the content hashes of its inputs, so a fresh checkout does
not rebuild what has not changed.

## Test command

CI runs `.ci/run`, which calls `make ci`: `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the tile flow through
placement with its floorplan and scan check (and that check's bad-input
case), `signoff run --early` on the placed tile and the synthesized column,
and the SLVT share and after-reset unknown checks. It took 15 minutes (918 s)
here, in a clean clone of commit 0334d9a with an empty HOME. The full
sign-off of every level is `make signoff`, which takes hours and runs outside
CI.

## Status

Figures of the tile come from commit 0f47746 (R10, built again unchanged
from commit 1afd64a in R11); those of the column from commit 9d10a9a (R13).
Both levels are **signed off**: the tile's whole `signoff run` gave SIGNOFF
PASS with 27 checks on the R11 build, and the column's gave SIGNOFF PASS
with 29 checks (R13). `runs/signoff.csv` holds the recorded figures of the
tile's R10 run and the column's R13 run. The project's own checks pass on
the final databases, and `signoff/pending` is empty.

Closed:

- RTL freeze at commit c1aa4c9: later RTL changes need a reason from a
  report, a review or a failing test. The tile die is 148.61 x 63.72 um
  (9,469 um2), which holds its routed cells at 52.6% with tap cells (52.3%
  without, by the floorplan check). The column die is 165.89 x 591.84 um
  (98,179 um2), with two 8.64 um side channels, 5.40 um between tiles and a
  30.24 um head.
- The tile: routed GDS, SIGNOFF PASS with 27 checks, setup +57.4 ps at SS,
  hold +4.7 ps at FF, IR 0.33%, 18.67 mW (R10, R11).
- The column: routed GDS with the tile merged in, SIGNOFF PASS with 29
  checks, setup +68.2 ps at SS, hold +7.1 ps at FF, 163.3 mW (R13).
- The column's power grid: a dense M8/M9 mesh and one 50 um bump grid, 15
  source points under each pad. Sign-off reads 0.94% VDD_COL, 1.64% VSS and
  0.57% VDD against 2.0%.
- Flat timing across the hierarchy on the final netlists and extracted
  parasitics, the scan shift of all 152 chains, the four-state power-cycle
  and after-reset simulations, the SLVT share and the column's channel
  widths, all passing on the final databases (R13). Each of these checks was
  seen to fail on its own bad input (`make check-faults`, `tests/cases/`).
- The testbench (twelve runs, written from the interface description), with
  coverage and mutants above their bars at both levels (R13).
- The column's hand-off views: LEF, Liberty at three corners (one session
  each), SPEF and netlist (`make column-views`).
- The hand-off set of both levels in `build/handoff/` (`make handoff`, 37
  files), each file read in its tool by `make check-handoff`. Its SDCs,
  one for each mode and corner, give sign-off's slack, and the power-cycle
  and after-reset simulations run on its netlists (R14).

Open, or known weaknesses:

- The tile's fast-corner hold at sign-off is +4.7 ps, below the 6 ps once
  kept for flat timing. Flat timing of the final column reads +7.1 ps of
  hold at FF over every endpoint, so no open item remains. A hold ECO on the
  routed tile gained nothing and stays out of the build (R11).
- Flat setup at SS is only +0.2 ps, on a spine input into the head. Flat,
  its port budget counts from the mean clock arrival of every register,
  tile registers included. The column's own run counts from the head's
  registers and reads +68.2 ps.
- The `clk` clock-tree arcs of the column's Liberty read a minimum above the
  maximum (397 ps against 292 ps at SS in R13), which is not explained yet.
- Mutant survivors are answered in the R11 record: two inverted entry clocks
  in tiles 1 and 6 that no port test can show, the column clock gate's
  `scan_mode` term stuck at 0 (the netlist scan simulation was not run on
  it), and a shortened `STOP` wait that is equivalent at the ports within
  the specified clocks.
- `make signoff` as a whole, from a clean checkout, has not been run in one
  piece; its steps were run one by one on this machine (R11 to R14).
- No UPF reader on this machine takes the UPF files, so `make
  check-handoff` checks only their supplies and the names they create and
  use (R14).
- In the `shift` mode OpenSTA leaves 4,060 tile and 15,141 column endpoints
  unconstrained with the project's own constraints, where sign-off's
  `constrained` check counts none. The cause is not known yet (R14).
