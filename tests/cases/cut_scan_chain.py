#!/usr/bin/env python3
"""Tile netlist with one scan chain cut"""

import argparse

import netlist_edit
import scan_chains
from netlist_edit import netlist

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--chain", type=int, default=5)
parser.add_argument("--position", type=int, default=120, help="flop whose scan input is opened, from 1")
parser.add_argument("--cells", default="build/checks/cells/asap7_cells.json")
args = parser.parse_args()

tile = netlist.parse(args.source)["xeq_tile"]
graph = netlist.Graph(tile, netlist.load_cells(args.cells))
flops = scan_chains.walk(graph, f"scan_in[{args.chain}]", lambda pin: pin.startswith("scan_out["))[0]
victim = flops[args.position - 1]

# Open the scan input of one flop, leaving it on an undriven wire
text = netlist.read_text(args.source)
text = netlist_edit.rewire(text, victim, tile.escaped, "SI", "scan_cut")
text = netlist_edit.add_lines(text, "xeq_tile", ["scan_cut"])
print(f"cut tile chain {args.chain} of {len(flops)} flops at flop {args.position}, {victim}")
netlist_edit.write(args.source, args.target, text)
