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

Figures of the tile come from commit 0f47746 (R10); those of the column from
R07, on the earlier tile. The tile is **signed off**: its whole `signoff
run` gave SIGNOFF PASS, 25 checks, recorded in `runs/signoff.csv` (R10). The
column is **not signed off**.

Closed:

- RTL freeze at commit c1aa4c9: later RTL changes need a reason from a
  report, a review or a failing test. The tile die is 148.61 x 63.72 um
  (9,469 um2), which holds its routed cells at 52.3% (R10). At that tile the
  column die is 165.89 x 591.84 um (98,180 um2) by the column floorplan's
  rule (two 8.64 um side channels, 5.40 um between tiles, a 30.24 um head);
  it has not been built yet.
- The tile: routed GDS, SIGNOFF PASS, setup +57.4 ps at SS, hold +4.7 ps at
  FF, IR within 0.4%, 52.3% utilization (R10).
- The testbench (twelve runs, written from the interface description), with
  mutants and coverage above their bars at both levels (R05).
- The column's power grid: a dense M8/M9 mesh and one 50 um bump grid, chosen
  by a scratch estimate (1.3% VDD_COL, 1.4% VSS against 2.0%, R09); not yet
  judged by sign-off.
- The project's own checks on the placed netlists, each seen to fail on its
  own bad input (`make check-faults`, `tests/cases/`).

Open (each in `signoff/pending`):

- The column on the 52% tile: its trunk stage stops, since the head's ninth
  branch (138.8 um of wire, matched to a tile branch) no longer fits the
  head of the taller column. Until it is rebuilt, `levels`, `ir` (R07:
  4.86% VDD_COL, 13.7% VSS, 2.69% VDD on the old grid) and `record` stay
  open at the column, and the hand-off views are not built.
- The tile's fast-corner hold margin, +4.7 ps at sign-off, is short of the
  6 ps kept for flat timing.
- Flat timing and the scan and power-cycle simulations on the final
  netlists have not been run.
