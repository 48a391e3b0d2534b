#!/usr/bin/env python3
"""Tile netlist with one offset-line clock gate's test enable tied high"""

import argparse

import netlist_edit
from netlist_edit import netlist

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--cells", default="build/checks/cells/asap7_cells.json")
args = parser.parse_args()

tile = netlist.parse(args.source)["xeq_tile"]
graph = netlist.Graph(tile, netlist.load_cells(args.cells))

# Pick the first clock gate by name
gates = sorted(name for name in tile.instances if graph.kind(name) == "clock_gate")
if not gates:
    raise SystemExit("the tile has no clock gate")
gate = gates[0]

# Tie its test enable high, so it passes the clock in capture whatever its enable
text = netlist.read_text(args.source)
text = netlist_edit.rewire(text, gate, tile.escaped, "SE", "gate_test_enable_tie")
text = netlist_edit.add_lines(text, "xeq_tile", ["gate_test_enable_tie"],
                              [" TIEHIx1_ASAP7_75t_L gate_test_enable_tie_cell (.H(gate_test_enable_tie));"])
print(f"{gate}/SE tied high")
netlist_edit.write(args.source, args.target, text)
