#!/usr/bin/env python3
"""Column netlist with one clamp enabled by its register alone, not held by scan mode"""

import argparse

import netlist_edit
from netlist_edit import netlist

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--lane", type=int, default=3)
parser.add_argument("--cells", default="build/checks/cells/asap7_cells.json")
args = parser.parse_args()

modules = netlist.parse(args.source)
column = modules["xeq_column"]
tile = netlist.Module("xeq_tile")
for name in ("up_out_valid",):
    tile.ports[name] = "output"
    tile.widths[name] = (31, 0)
graph = netlist.Graph(column, netlist.load_cells(args.cells), {"xeq_tile": tile})

# Find the clamp on the tile 0 valid bit and the clamp register's own output
clamp, pin = graph.loads[graph.net("u_tile_0", f"up_out_valid[{args.lane}]")][0]
enable = [other for other in column.instances[clamp][1] if other != pin and other != "Y"][0]
register = graph.net("u_head.u_column_control.clamp_enable_reg", "QN")

text = netlist.read_text(args.source)
text = netlist_edit.rewire(text, clamp, column.escaped, enable, netlist.render(register, column.escaped))
print(f"clamp {clamp} on up_out_valid[{args.lane}] now enabled by {register}")
netlist_edit.write(args.source, args.target, text)
