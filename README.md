# Cullman-XEQ

Cullman-XEQ is the exchange column of a bulk-synchronous training processor,
in ASAP7 at 1.0 GHz. Eight identical hardened tiles (`xeq_tile`) stack under
a column head in the top level `xeq_column`. The column moves 32 words a cycle
each way between 32 processor tiles and the chip's exchange spine, with a
fixed arrival cycle for every source and destination. The tiles sit on a
switched rail (`VDD_COL`), and the head (`VDD`) sequences its power, clamps
its outputs and holds the configuration behind a register port.

![Placed column](runs/column_small.png)

## Targets and results

Figures come from the flow of commits 458f8b4 (tile, R06) and 7c18f10
(column, R07) on the RTL of commit c1aa4c9, and each names the run record
under `runs/` that made it. The tile grid change of commit bcfcac9 was
judged for power and IR only (R08). "Open" rows are listed in
`signoff/pending`.

| Target | Limit | Tile | Column | Run |
|---|---|---|---|---|
| Exchange clock at SS (0.63 V, 100 C) | 1.0 GHz, slack >= 0 | setup +90.5 ps, hold +20.2 ps | setup +55.8 ps, hold +20.3 ps | R06, R07 |
| Hold at FF | >= 0 | +4.9 ps | +5.5 ps | R06, R07 |
| Throughput, each direction | >= 1020 Gb/s | | 1024 Gb/s up, 1024 Gb/s down (bench) | R04 |
| Down path, spine to farthest port, offset 0 | <= 12 cycles | | 11 cycles | R04 |
| Clock insertion at SS | <= 595 ps | 202 ps (mean) | 260 to 270 ps to the tile pins, about 470 ps at tile registers by their sum (not yet flat-timed); 417 ps at head registers | R06, R07 |
| Clock skew | 80 ps tile, 100 ps column | 36 ps | 10.4 ps between tile pins, 15.5 ps at head registers | R06, R07 |
| Static IR drop at the workload's power | 0.4% tile, 2.0% column | 0.48% VDD, 0.515% VSS (open); 0.328%, 0.363% with centred straps | 4.86% VDD_COL, 13.7% VSS, 2.69% VDD (open) | R06, R07, R08 |
| Clock pin slew at TT | <= 60 ps | 22.3 ps | 22.5 ps (104.5 ps in the first run, R07) | R06, R07 |
| Power on the workload | | 18.4 mW | 161.3 mW | R06, R07 |
| SLVT share | <= 32% | 0% | 0% | check-slvt |
| Scan chains | <= 400 flops, one domain | 18 chains, <= 377 | 8 head chains, <= 307 | check-scan (placed) |
| Tile utilization | about 52% | 66.4% (open: hold buffers) | | R06 |
| Cells | tile 27,000, head 10,000 | 16,855 synthesized, 30,820 placed | head 7,764 synthesized | R01, R03 |
| Routing layers | tile M1 to M6, column up to M7 | M2 to M6 | M1 to M7 | R06, R07 |
| DRC, LVS | clean | 0, clean | 0, clean | R06, R07 |
| Mutants | 26 of 30, 14 of 20 control | passed | 27 of 30, 19 of 20 | R05 |
| Coverage | 90% lines and branches | 100%, 100% | 98.5%, 98.2% | R05, R06 |

## Documents

- `doc/specification.rst`: the plan, with pipeline, floorplan, clocking and power
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/integration.rst`: views, supplies, clocks and bring-up for chip integration
- `doc/design_review.rst`: the faults found in the plan and what covers each
- `runs/index.rst`: the runs and their records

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
| `make handoff` | both levels to GDS with the column's LEF, Liberty, SPEF and netlist |
| `make signoff` | every level to GDS, then `signoff run` on each and the project's own checks |
| `make check-faults` | each own check on its bad input, passing only when the check fails |
| `make ci` | what CI runs (below) |

Each stage keys on the content hashes of its inputs, so a fresh checkout does
not rebuild what has not changed.

## Test command

CI runs `.ci/run`, which calls `make ci`: `signoff run --only
lock,design,bench,mutants` on both levels, the tile flow through placement
with its floorplan and scan check (and that check's bad-input case),
`signoff run --early` on the placed tile and the synthesized column, and the
SLVT share and after-reset unknown checks. It took 15 minutes here. The full
sign-off of every level is `make signoff`, which takes hours and runs outside
CI.

## Status

The column is **not signed off**. SIGNOFF PASS has not been reached at either
level.

Closed:

- RTL freeze at commit c1aa4c9: later RTL changes need a reason from a
  report, a review or a failing test. The outlines are a tile die of
  136.08 x 55.08 um (7,495 um2), whose core was sized for 52% utilization
  of the planned cell area, and a column die of 153.36 x 522.72 um
  (80,164 um2).
- The testbench (twelve runs, written from the interface description), with
  mutants and coverage above their bars at both levels.
- The tile's whole sign-off run: every check passes except the static IR
  drop and the recorded figures (R06).
- The column routed to GDS on the tile's views, with its clock trunk within
  its budget (R07). Its second whole sign-off run passes every check but
  `ir`, `levels` and `record` (26 passed), with setup and hold met in `func`,
  `shift` and `coloff` at every corner.
- The project's own checks on the placed netlists: scan shift through all 152
  chains, the four-state power cycle, the after-reset unknown check, SLVT
  share, and the floorplan check on the tile; each is seen to fail on its
  own bad input (`make check-faults`, `tests/cases/`).
- The design review cases R1 to R16 (`doc/design_review.rst`).

Open (each in `signoff/pending` with its figure):

- The tile's static IR drop on the recorded tile, 0.48% on VDD and 0.515%
  on VSS against 0.4%, from the gap between the last M6 strap pair and the
  north edge. The centred straps of the current flow give 0.328% and 0.363%
  (R08) but have not been through a whole run.
- The tile's utilization, 66.4% against the plan's 52%, from the hold buffers
  that carry the hop hold budget inside the tile.
- The column's static IR drop (4.86% on VDD_COL, 13.7% on VSS, 2.69% on VDD
  against 2.0%). Sign-off loads each tile as one 18.4 mW point at
  its centre, so the current runs through single M8 segments beside it; the
  grid needs a VDD_COL and VSS M8/M9 crossing with its bump over each tile.
- The column has not been rebuilt on the tile of R08.
- The tile's fast-corner hold margin is +4.9 ps, short of the 6 ps kept for
  flat timing.
- Flat timing across the hierarchy and the scan and power-cycle simulations
  on the final netlists have not been run; they ran on the placed netlists.
- The hand-off views of the column (`make column-views`) have not been built.
