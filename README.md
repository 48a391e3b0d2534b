# Cullman-XEQ

Cullman-XEQ is the exchange column of a bulk-synchronous training processor,
in ASAP7 at 1.0 GHz. Eight identical hardened tiles (`xeq_tile`) stack under
a column head in the top level `xeq_column`. The column moves 32 words a cycle
each way between 32 processor tiles and the chip's exchange spine, with a
fixed arrival cycle for every source and destination. The tiles sit on a
switched rail (`VDD_COL`), and the head (`VDD`) sequences its power, clamps
its outputs and holds the configuration behind a register port.

<img src="runs/r32_column_final.png" alt="Column floorplan" height="600">

The routed column of R32 (release 2.0), drawn by `make column-picture`: the head (amber)
at the top, the eight tiles (blue) from `u_tile_0` under the head down to
`u_tile_7`, and the channels (white, their cells in grey) beside, between and
below them. The clock trunk is red: its buffers are the squares in the
channels, and its M5 to M7 wires run from the column clock gate (green, top
left) down the column. The head's own branch is magenta. The rings are the
16 um bump pads on the 50 um grid: brown on `VDD`, purple on `VDD_COL` and
dark grey on `VSS`.

## Targets and results

**Release 2.0 is the signed-off release: commit ada4fbe**, from one `make
signoff` in a clean clone of commit 6ac96d3 (R32), whose figures ada4fbe
records in `runs/signoff.csv`. Release 1.1 (commit b838a7b) is the one
before it. Release 2.0 carries the hold budget recovery: a smaller tile
(8,747 um2 against 9,469) with a lighter clock tree, and 10.9% less tile
power and 9.7% less column power on the workload.

| Target | Limit | Tile | Column |
|---|---|---|---|
| Exchange clock at SS (0.63 V, 100 C) | 1.0 GHz, slack >= 0 | setup +75.3 ps, hold +19.1 ps | setup +46.3 ps, hold +26.0 ps; flat setup +46.3 ps, hold +21.7 ps |
| Hold at FF | >= 0 | +1.9 ps | +7.2 ps; flat +3.3 ps, head to tile 0 +70.6 ps, tile 0 to head +10.6 ps, tiles 3 and 4 +52.3 ps |
| Throughput, each direction | >= 1020 Gb/s | | 1024 Gb/s up, 1024 Gb/s down (bench) |
| Down path, spine to farthest port, offset 0 | <= 12 cycles | | 11 cycles (bench, R04) |
| Clock insertion at SS | <= 595 ps | 206.9 ps mean (sign-off) | flat 451.6 to 465.7 ps at head registers, 407.5 to 469.8 ps at tile registers |
| Clock skew at SS | 80 ps tile, 100 ps column | 61.4 ps | flat 62.3 ps across the column, 61.2 ps inside each tile |
| Static IR drop at the workload's power | 0.4% tile, 2.0% column | 0.28% | 1.02% VDD_COL, 1.74% VSS, 0.68% VDD |
| Clock pin slew at TT | <= 60 ps | 52.3 ps | 25.5 ps |
| Power on the workload | | 16.643 mW | 147.32 mW |
| SLVT share | <= 32% | 0.0% | 0.2% (head) |
| Scan chains | <= 400 flops, one domain | 18 chains, <= 377 | 8 head chains; 152 in all, <= 377 |
| Die area (outline goal) | 9,500 um2 tile, 98,500 um2 column | 8,747.1 um2 | 86,713 um2 |
| Cells | | 16,855 synthesized, 24,098 routed | head 7,763 synthesized; 13,469 in the head and 4,862 in the channels, routed |
| Routing layers | tile M1 to M6, column up to M7 | signals and supply within M6 | signals within M7, power on M8 and M9 |
| DRC, LVS | clean | 0, clean | 0, clean (tiles traced to their pins) |
| Mutants | signoff's bars | 96.7%, 90% control | 90%, 95% control |
| Coverage | 90% lines and branches | 100%, 100% | 98.5%, 98.2% |

All figures are from R32. The hold budget recovery's own targets:

| Figure | Release 1.1 (R21) | Target | Release 2.0 (R32) |
|---|---|---|---|
| Tile hold buffers and delay cells | 9,322 | at most 4,661 | 2,680 (met) |
| Bus port buffers made delay cells | 1,980 | at most 990 | 1,584 (missed; 1,204 with the stock tree, R24) |
| Tile routed cells | 31,111 | at most 26,000 | 24,098 (met) |
| Tile power on the workload | 18.67 mW | at least 5% lower | 16.643 mW, 10.9% lower (met) |
| Column power on the workload | 163.2 mW | at least 4% lower | 147.32 mW, 9.7% lower (met) |
| Tile utilization and aspect | 52.6%, 2.33:1 | 51 to 53%, 2.4 to 2.6:1 | aspect 2.52:1 die (met); utilization 51.0% by sign-off but 50.7% by `check-floorplan` (missed: the smaller tree left the outline of R24 slightly large) |
| Flat hold at FF, every boundary | +7.2 ps worst | at least 0 ps | +10.6 ps, tile 0 to head (met); at least +52.3 ps between tiles |

## Documents

- `doc/specification.rst`: the plan, with pipeline, floorplan, clocking and
  power
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/integration.rst`: the hand-off set, supplies, clocks, port budgets,
  bring-up and scan for chip integration
- `doc/design_review.rst`: the faults found in the plan and what covers each
- `runs/index.rst`: the runs and their records

## Building

The tools are the machine's: `signoff` (the project's sign-off command, which
judges every level), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, and Python 3 with tkinter (the hand-off check reads
UPF through its Tcl), with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. In a working checkout, make `build/` a link to a folder under
`/var/cache` by hand before the first run (`ln -s /var/cache/xeq/build build`);
a fresh clone builds into a plain `build/` folder and starts empty.

| Command | Result |
|---|---|
| `make tile-place`, `make column-place` | synthesis, floorplan, grid and placement of a level |
| `make views` | the tile's LEF and Liberty (slow, typ, fast) |
| `make tile-final`, `make column-final` | routed database, netlist and GDS of a level |
| `make handoff` | both levels to GDS, and the hand-off set of both in `build/handoff/` (listed in `doc/integration.rst`) |
| `make check-handoff` | each file of the hand-off set read in OpenSTA, OpenROAD or KLayout, and each UPF held to the netlist with supply pins |
| `make check-clock-arcs` | the column Liberty's clock-tree arcs against flat timing at SS, TT and FF |
| `make column-picture` | the floorplan picture of the final column |
| `make tile-picture` | the placement of the final tile by function, in `build/xeq_tile/reports/function.png` (R21: `runs/r21_tile_function.png`) |
| `make fault-tile-picture` | the tile picture on its bad inputs, passing only when it fails on each |
| `make signoff` | every level to GDS and the hand-off set, then `signoff run` on each and the project's own checks, side by side; verdicts in `build/signoff/steps` |
| `make check-faults` | each own check on its bad input, passing only when the check fails |
| `make ci` | what CI runs (below) |

Each stage keys on the content hashes of its inputs, so a fresh checkout does
not rebuild what has not changed.

## Test command

CI runs `.ci/run`, which calls `make ci`: `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the tile flow through
placement with its floorplan and scan check (and that check's bad-input
case), `signoff run --early` on the placed tile and the synthesized column,
and the SLVT share and after-reset unknown checks. It took 15 minutes (911 s)
here, in a clean clone of commit 8e5f868 with an empty HOME. The full
sign-off of every level is `make signoff`, which runs outside CI. It took
about 100 minutes at release 1.1 (R21) and 118 minutes at release 2.0
(R32, with nothing else on the machine; about three hours with development
builds beside it, R31).

## Status

**Release 2.0 is the signed-off release: commit ada4fbe.** At ada4fbe, on
the build of R32 (a clean `make signoff` of commit 6ac96d3, whose stage
inputs ada4fbe leaves unchanged), `signoff run --release` gave SIGNOFF PASS
on `xeq_tile` (28 checks) and `xeq_column` (30 checks). The tags
`v1.0`, `v1.1` and `v2.0` may be missing from a clone, so the commit is what
records a release. The project's own scripts pass on that build but
`check-floorplan`, which fails on the tile's utilization (50.7% against 51%
to 53%), a target that stays open in `signoff/pending` with the bus delay
cells. To build it, check out ada4fbe in a fresh clone and run
`make signoff`, which rebuilds both levels from the committed files in about
two hours (R32: 118 minutes, with nothing else on the machine). Release 1.1
is commit b838a7b, built the same way in about 100 minutes.

Closed in release 2.0 (R32, on top of release 1.1):

- The hold budget recovery. The hop hold budget comes from flat timing of
  the built column (R23): every hop input takes a minimum input delay of
  0 ps (was -28 ps and -48 ps), and the outputs keep -30 ps. The tile's hold
  repair margins come from two measured differences (R22): 1 ps after the
  tree and 8 ps at global route. The tile is 148.61 x 58.86 um (8,747 um2)
  in a tile pitch of 60.48 um. Its clock tree clusters at most 24 flops
  within 40 um and has no dummy loads (R29): 962 tree cells against 1,686,
  and skew 61.4 ps (limit 80 ps), for which the specification's skew budget
  gives the tile tree 65 ps of the column's 100.
- The column keeps the default routing rules. The tree stage repairs hold a
  second time with 51.5 ps more margin on the 1,057 head registers that
  tile 0 feeds, with scan enable held, and a scripted ECO stage
  (`flow/column/eco.tcl`) on the routed and extracted column swaps
  threshold voltages only: the head branch to SLVT, the drivers of nets near
  the slew limit to SLVT, and head cells on paths still missing hold to RVT
  (R30).
- Every own check passes on R32's final databases but `check-floorplan`
  (below): `check-handoff`, `check-scan`, `check-powercycle`,
  `check-reset-x`, `check-slvt`, `check-flat`, `check-clock-arcs`,
  `check-channels`, `check-bumps`, and `check-faults`, where each check
  fails on its own bad input (at c6f31c8, in the same clone with nothing
  rebuilt, R32).
- The power intent gives every port its supply: the head's ports on `VDD`
  and the processor and tile scan ports on `VDD_COL`, as the layout places
  their buffers, and it names the head's 1,057 clamps as the isolation of
  tile 0's outputs (R32). `make check-handoff` holds both UPF files to the
  netlist with supply pins, and fails on the earlier column file
  (`fault-handoff-upf-ports`).
- The interface and integration notes state the clock limit (`clk` faster
  than `reg_clk` while the sequencer is outside `OFF`), the resets' least
  pulse and overlap, and the outputs' state after a power-up.
- CI (`.ci/run`, which runs `make ci`) passed in a clean clone of commit
  8e5f868 with an empty HOME in 911 s.

Open:

- The tile's utilization is 50.7% by `check-floorplan` against 51% to 53%
  (51.0% by sign-off); the outline of R24 was not drawn again for the
  smaller tree of R29 (`signoff/pending`).
- 1,584 bus port buffers are delay cells, against at most 990 (missed after
  three attempts, `signoff/pending`). The tile's own input check needs about
  20 ps at FF at a minimum input delay of 0 ps, more than a port buffer
  gives, and the tree of R29 spreads the registers more.
- The head is still 35 ps later than the tiles at FF after the branch ECO;
  the extra hold margin behind tile 0 covers it, at the cost of 1,751 hold
  cells in the head (R30 build B).
- The tiles' `scan_enable` pins read 420 to 700 ps of slew on the extracted
  column (the one scan enable net down the west channel, R30). Sign-off's
  `electrical` check does not count them, and they were not judged against
  the tile view's input tables.
- `signoff run --only power,ir` cannot judge the first grid before routing:
  it extracts from routes and stopped with "extraction found no routed net"
  on the placed tile, so the R19 case was judged on the routed tile.

Closed in release 1.1, at commit b838a7b (run R21):

- RTL freeze at commit c1aa4c9. The tile die is 148.61 x 63.72 um
  (9,469 um2), which holds its routed cells at 52.6% with tap cells. The
  column die is 165.89 x 591.84 um (98,179 um2), with two 8.64 um side
  channels, 5.40 um between tiles and a 30.24 um head. Both meet the outline
  goals of RTL freeze.
- The head's registers are clocked at the tiles' register latency (R15): the
  tree stage delays the head's tree by the tile view's insertion, and skew
  across the column fell from 82.9 ps to 31.8 ps at SS. Flat timing counts
  the port budgets from the head's registers, as the column's sign-off does,
  and both read the same worst slack.
- The column Liberty's clock-tree arcs are written again from
  `report_clock_latency`, since `write_timing_model` leaves a tile's own tree
  out of an arc whose register is in a tile. `make check-clock-arcs` holds
  them to flat timing at SS, TT and FF.
- The hand-off set of both levels in `build/handoff/` (`make handoff`), each
  file read in its tool by `make check-handoff`. The four-state power-cycle
  and after-reset simulations run on its netlists (R14).
- Flat timing across the hierarchy, the scan shift and capture of all 152
  chains, the power-cycle and after-reset simulations, the SLVT share, the
  column's channel widths, the clock-tree arcs and the hand-off set, all
  passing on the final databases of R21. Each of these checks was seen to
  fail on its own bad input (`make check-faults`, `tests/cases/`).
- The netlist scan simulation captures once with `scan_enable` low, and
  every scan flop must load its D or, behind an offset-line clock gate whose
  enable is 0, hold (R18). A tile clock gate enabled by `scan_enable` fails
  it (`fault-scan-capture`).
- The power-cycle simulation forces the 4,975 column cells on `VDD_COL`
  outside the tiles unknown with the rail, and a buffer on the rail after a
  clamp fails it (R20, `fault-powercycle-rail`).
- The shift-mode endpoints that OpenSTA leaves unconstrained are explained:
  they lie behind clock gates whose test enable the mode holds at 1 (R19).
- The testbench (twelve runs, written from the interface description), with
  coverage and mutants above their bars at both levels. Mutant 7 (the column
  clock gate's `scan_mode` term stuck at 0) is caught by the netlist scan
  simulation, and is its bad input `fault-scan-clock` (R16).
- The specification gives the cells that this RTL has at `OFFSET_DEPTH` 14
  and how the routed tile's 31,111 cells divide.

Known weaknesses:

- Hold at FF is thin: +1.9 ps in the tile and +7.2 ps at the column, and
  flat timing reads +3.3 ps at worst and +10.6 ps from tile 0 into the head
  (R32). A hold ECO on the routed tile of release 1.1 gained nothing and
  stays out of the build (R11).
- Mutant survivors 6 and 29 (an inverted entry clock in tiles 1 and 6) are
  not visible at the ports, and survivor 108 (a shortened `STOP` wait) is
  equivalent at the ports within the specified clocks (R11).
- The netlist scan simulation captures once, from one hashed load, at the
  10 ns shift period and with delay-free cell models. It reads each
  offset-line clock gate's enable from the netlist, so it shows that the
  gates obey their enables but not that the enables are right (R18). An
  offset-line gate replaced by a buffer would pass, as nothing counts the
  gates. A flop that loads where it should hold, and a shift-out that
  differs from the capture, were not seen to fail the check on a bad input
  of their own. No SDC mode times capture.
- No low-power tool on this machine reads UPF. `make check-handoff` holds
  each UPF file to the netlist with supply pins (port supplies, the named
  clamps, and every net from `VDD_COL` into a `VDD` cell), but does not check
  the power states against the sequencer. The column's UPF names the RTL
  hierarchy (`u_head/...`), and the hand-off netlist is flat (R32).
- In the `shift` mode OpenSTA leaves 4,060 tile and 15,141 column endpoints
  unconstrained with the project's own constraints, where sign-off's
  `constrained` check counts none. They lie behind the clock gates, through
  which OpenSTA passes no edge while the mode holds their test enable at 1.
  With the gates freed it leaves none (R19). The flow repairs hold with
  `scan_enable` free, where the gates pass the clock, so only a report in the
  `shift` mode itself misses these paths in OpenSTA.
- `write_timing_model` lists the supply pins as plain inputs in both
  Liberty views (R14).
- The clock-tree arcs read about 5 ps above flat timing where their
  register is in a tile, because the two read the trunk-to-tile nets'
  capacitance differently, and `make check-clock-arcs` allows 8 ps.
- The power-cycle simulation's cell models have no delays (R14). Since R20
  it forces the column's own cells on `VDD_COL` (4,975 on the R16 column,
  read from the netlist with supply pins) unknown along with the tiles, but
  nothing watches the force-zero of the head-to-tile nets, and no UPF is
  read.
- The flat timing script gives the head's reference to the constraints and
  takes the clock drivers off for the clock-tree arcs through OpenSTA's own
  commands (`sta::set_drive_cell_cmd`), which a later OpenSTA may change.
