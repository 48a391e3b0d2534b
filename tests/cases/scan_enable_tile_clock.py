#!/usr/bin/env python3
"""Column netlist whose tile clock gate is enabled by scan_enable"""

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
if "scan_enable" not in column.ports:
    raise SystemExit("the column has no scan_enable port")

# Enable it from scan_enable, so the tiles shift but stop in capture
text = netlist.read_text(args.source)
text = netlist_edit.rewire(text, gate, column.escaped, "ENA", "scan_enable")
print(f"{gate}/ENA connected to scan_enable")
netlist_edit.write(args.source, args.target, text)
