#!/usr/bin/env python3
"""Column cells on the tile rail"""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

TOOL = "rail cells"
SUPPLIES = ("VDD", "VDD_COL")


def group(cell, entry):
    if entry["kind"] == "tie":
        return "tie cells"
    if cell.startswith("HB"):
        return "hold buffers"
    if cell.startswith("BUF"):
        return "buffers"
    return "other cells"


def read_supplies(path):
    """Master and power nets of each instance, from a netlist with supply pins or a supply table"""
    if path.endswith(".supplies"):
        table = netlist.read_supplies(path)
        return {name: (entry["master"], [entry["power"]]) for name, entry in table.items()}
    module = netlist.parse(path)["xeq_column"]
    return {name: (cell, pins.get("VDD")) for name, (cell, pins) in module.instances.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--column", required=True, help="column netlist that is simulated")
    parser.add_argument("--supplies", required=True,
                        help="the same netlist with supply pins, the supply table of its database, "
                        "or 'synthesized'")
    parser.add_argument("--cells", required=True, help="cell table of the cell models")
    parser.add_argument("--out", required=True, help="include file to write")
    parser.add_argument("--rail", default="VDD_COL")
    parser.add_argument("--block", default="xeq_tile")
    args = parser.parse_args()

    print(f"{TOOL}: reading the netlist {args.column}", flush=True)
    try:
        column = netlist.parse(args.column)["xeq_column"]
    except (KeyError, ValueError, OSError) as error:
        netlist.die(TOOL, f"cannot read {args.column}: {error}")
    cells = netlist.load_cells(args.cells)

    # Take every cell of a synthesized column as the head's, since only layout puts cells in the
    # channels between the tiles
    if args.supplies == "synthesized":
        print(f"{TOOL}: synthesized netlist, no cell outside the tiles is on {args.rail}", flush=True)
        powered = {name: (cell, ["VDD"]) for name, (cell, _) in column.instances.items() if cell != args.block}
    else:
        print(f"{TOOL}: reading the supplies from {args.supplies}", flush=True)
        try:
            powered = read_supplies(args.supplies)
        except (KeyError, ValueError, OSError) as error:
            netlist.die(TOOL, f"cannot read {args.supplies}: {error}")

    # Read the supply of every cell that drives a net
    problems = []
    rail = []
    supplied = collections.Counter()
    for name, (cell, _) in sorted(column.instances.items()):
        if cell == args.block:
            continue
        entry = cells.get(cell)
        if entry is None:
            netlist.die(TOOL, f"{cell} of {name} has no model")
        if not entry["outputs"]:
            continue
        found = powered.get(name)
        if found is None:
            problems.append(f"{name} ({cell}) is not in {args.supplies}")
            continue
        if found[0] != cell:
            problems.append(f"{name} is {cell} in the netlist but {found[0]} in {args.supplies}")
            continue
        supply = found[1]
        if not supply or len(supply) != 1 or supply[0] not in SUPPLIES:
            problems.append(f"{name} ({cell}) has supply {supply}, not one of {', '.join(SUPPLIES)}")
            continue
        supplied[supply[0]] += 1
        if supply[0] == args.rail:
            rail.append((name, cell, entry))

    # Hold the two netlists to the same driving cells
    for name, (cell, _) in sorted(powered.items()):
        if cell == args.block or name in column.instances:
            continue
        entry = cells.get(cell)
        if entry is None or entry["outputs"]:
            problems.append(f"{name} ({cell}) of {args.supplies} is not in the netlist")
    for problem in problems[:20]:
        print(f"{TOOL}: {problem}", flush=True)
    if problems:
        netlist.die(TOOL, f"the supply of {len(problems)} cells cannot be read")

    groups = collections.Counter(group(cell, entry) for _, cell, entry in rail)
    head = sum(1 for name, _, _ in rail if name.startswith("u_head."))
    print(f"{TOOL}: {sum(supplied.values())} driving cells outside the tiles, "
          + ", ".join(f"{supplied[supply]} on {supply}" for supply in SUPPLIES), flush=True)
    print(f"{TOOL}: {len(rail)} on {args.rail}: "
          + ", ".join(f"{groups[name]} {name}" for name in ("buffers", "hold buffers", "tie cells", "other cells")),
          flush=True)
    print(f"{TOOL}: {head} of them in the head hierarchy (u_head)", flush=True)

    # Write tasks that make the rail cells drive unknown and let them go
    states = [(name, entry) for name, _, entry in rail if entry["kind"] in ("flop", "latch", "clock_gate")]
    outputs = sum(len(entry["outputs"]) for _, _, entry in rail)
    with open(args.out + ".tmp", "w") as handle:
        handle.write(f"// Column cells on {args.rail} outside the tiles, written by scripts/rail_cells.py\n")
        handle.write(f"localparam integer RAIL_CELLS = {len(rail)};\n")
        handle.write(f"localparam integer RAIL_CELL_OUTPUTS = {outputs};\n")
        for task, action in (("force_rail_cells", "force"), ("release_rail_cells", "release")):
            value = " = 1'bx" if action == "force" else ""
            handle.write(f"task {task};\n  begin\n")
            for name, _, entry in rail:
                for pin in entry["outputs"]:
                    handle.write(f"    {action} dut.{netlist.render(name, column.escaped)}.{pin}{value};\n")
            for name, entry in states:
                handle.write(f"    {action} dut.{netlist.render(name, column.escaped)}.{entry['state']}{value};\n")
            handle.write("  end\nendtask\n")
    os.replace(args.out + ".tmp", args.out)
    print(f"{TOOL}: {outputs} outputs and {len(states)} state elements forced while the rail is off", flush=True)
    print(f"{TOOL}: wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()
