#!/usr/bin/env python3
"""Testbench tasks that make every tile register unknown"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

TOOL = "tile state"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="tile netlist")
    parser.add_argument("--cells", required=True, help="cell table of the cell models")
    parser.add_argument("--out", required=True, help="include file to write")
    parser.add_argument("--tiles", type=int, default=8)
    args = parser.parse_args()

    try:
        tile = netlist.parse(args.tile)["xeq_tile"]
    except (KeyError, ValueError, OSError) as error:
        netlist.die(TOOL, f"cannot read {args.tile}: {error}")
    cells = netlist.load_cells(args.cells)

    # Collect the state variable of every flop, latch and clock gate
    states = []
    for name, (cell, _) in sorted(tile.instances.items()):
        entry = cells.get(cell)
        if entry is None:
            netlist.die(TOOL, f"{cell} has no model")
        if entry["kind"] in ("flop", "latch", "clock_gate"):
            states.append(f"{netlist.render(name, tile.escaped)}.{entry['state']}")
    print(f"{TOOL}: {len(states)} state elements a tile, {len(states) * args.tiles} in the column", flush=True)

    outputs = [(name, len(tile.bits(name))) for name, direction in tile.ports.items() if direction == "output"]
    print(f"{TOOL}: {len(outputs)} output ports, {sum(width for _, width in outputs)} bits a tile", flush=True)

    # Write tasks to force the outputs and registers unknown and to let them go
    with open(args.out + ".tmp", "w") as handle:
        handle.write("// Tile outputs and registers, unknown while the tile rail is off\n")
        handle.write(f"localparam integer TILE_STATE_ELEMENTS = {len(states)};\n")
        for task, action in (("force_tile_outputs", "force"), ("release_tile_outputs", "release")):
            handle.write(f"task {task};\n  begin\n")
            for index in range(args.tiles):
                for name, width in outputs:
                    value = f" = {{{width}{{1'bx}}}}" if action == "force" else ""
                    handle.write(f"    {action} dut.u_tile_{index}.{netlist.render(name, tile.escaped)}{value};\n")
            handle.write("  end\nendtask\n")
        for task, action in (("corrupt_tile_state", "force"), ("restore_tile_state", "release")):
            handle.write(f"task {task};\n  begin\n")
            for index in range(args.tiles):
                for state in states:
                    value = " = 1'bx" if action == "force" else ""
                    handle.write(f"    {action} dut.u_tile_{index}.{state}{value};\n")
            handle.write("  end\nendtask\n")
    os.replace(args.out + ".tmp", args.out)
    print(f"{TOOL}: wrote {args.out}")


if __name__ == "__main__":
    main()
