#!/usr/bin/env python3
"""Column netlist whose tile clock gate enable sees scan_mode stuck at 0"""

import argparse

import netlist_edit
from netlist_edit import netlist

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--cells", default="build/checks/cells/asap7_cells.json")
args = parser.parse_args()

column = netlist.parse(args.source)["xeq_column"]
graph = netlist.Graph(column, netlist.load_cells(args.cells), {"xeq_tile": netlist.Module("xeq_tile")})

# Find the clock gate that drives the tile clock
gate, _, _ = graph.source(graph.net("u_tile_0", "clk"))
if not gate or graph.kind(gate) != "clock_gate":
    raise SystemExit(f"the tile clock comes from {gate}, not a clock gate")
enable = graph.net(gate, "ENA")

# Search the enable logic, a few gates deep, for the inputs that scan_mode reaches
found = []
level = [enable]
for _ in range(4):
    following = []
    for net in level:
        driver, _, _ = graph.source(net)
        if not driver or graph.kind(driver) != "combinational":
            continue
        for pin in graph.cells[graph.cell(driver)]["inputs"]:
            source, port, inverted = graph.source(graph.net(driver, pin))
            if source == "" and port == "scan_mode":
                found.append((driver, pin, inverted))
            else:
                following.append(graph.net(driver, pin))
    level = following
if len(found) != 1:
    raise SystemExit(f"scan_mode reaches {len(found)} inputs in the enable logic of {gate}, expected one")
logic, pin, inverted = found[0]

# Tie that input to the level it has with scan_mode at 0
tie = "TIEHIx1_ASAP7_75t_L scan_mode_stuck_tie (.H(scan_mode_stuck));" if inverted else \
    "TIELOx1_ASAP7_75t_L scan_mode_stuck_tie (.L(scan_mode_stuck));"
text = netlist.read_text(args.source)
text = netlist_edit.rewire(text, logic, column.escaped, pin, "scan_mode_stuck")
text = netlist_edit.add_lines(text, "xeq_column", ["scan_mode_stuck"], [" " + tie])
print(f"{logic}/{pin} in the enable of {gate} tied to {int(inverted)}, as with scan_mode at 0")
netlist_edit.write(args.source, args.target, text)
