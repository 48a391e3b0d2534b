#!/usr/bin/env python3
"""Column netlist with one clamp tied open"""

import argparse

import netlist_edit
from netlist_edit import netlist

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--lane", type=int, default=3)
parser.add_argument("--cells", default="build/checks/cells/asap7_cells.json")
parser.add_argument("--supplies", help="the source netlist with supply pins or its supply table")
args = parser.parse_args()

column = netlist.parse(args.source)["xeq_column"]
tile = netlist.Module("xeq_tile")
tile.ports["up_out_valid"] = "output"
tile.widths["up_out_valid"] = (31, 0)
graph = netlist.Graph(column, netlist.load_cells(args.cells), {"xeq_tile": tile})

# Tie the enable of the clamp on the tile 0 valid bit high
clamp, pin = graph.loads[graph.net("u_tile_0", f"up_out_valid[{args.lane}]")][0]
enable = [other for other in column.instances[clamp][1] if other != pin and other != "Y"][0]


def edit(text, supplies={}):
    text = netlist_edit.rewire(text, clamp, column.escaped, enable, "clamp_bypass")
    tie = f" TIEHIx1_ASAP7_75t_L clamp_bypass_tie (.H(clamp_bypass){supplies.get('clamp_bypass_tie', '')});"
    return netlist_edit.add_lines(text, "xeq_column", ["clamp_bypass"], [tie])


print(f"clamp {clamp} on up_out_valid[{args.lane}] tied open")
netlist_edit.write(args.source, args.target, edit(netlist.read_text(args.source)))

# Put the tie cell on the head's supply
if args.supplies:
    netlist_edit.write_supplies(args.supplies, args.target, edit,
                                [("clamp_bypass_tie", "TIEHIx1_ASAP7_75t_L", "VDD")])
