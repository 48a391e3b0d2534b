# Cullman-XEQ

Cullman-XEQ is the exchange column of a bulk-synchronous training processor,
in ASAP7 at 1.0 GHz. Eight identical hardened tiles (`xeq_tile`) stack under
a column head in the top level `xeq_column`. The column moves 32 words a cycle
each way between 32 processor tiles and the chip's exchange spine, with a
fixed arrival cycle for every source and destination. The tiles sit on a
switched rail (`VDD_COL`), and the head (`VDD`) sequences its power, clamps
its outputs and holds the configuration behind a register port.

![Placed column](runs/column_small.png)

FIGURES_TABLE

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
| `make signoff` | every level to GDS, then `signoff run` on each and the project's own checks |
| `make ci` | what CI runs (below) |

Each stage keys on the content hashes of its inputs, so a fresh checkout does
not rebuild what has not changed.

## Test command

CI runs `.ci/run`, which calls `make ci`: `signoff run --only
lock,design,bench,mutants` on both levels, the tile flow through placement
with its floorplan and scan check (and that check's bad-input case), and
`signoff run --early` on the placed tile and the synthesized column.

STATUS_SECTION
