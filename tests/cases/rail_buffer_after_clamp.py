#!/usr/bin/env python3
"""Column netlist with a tile-rail buffer between a clamp and the head"""

import argparse

import netlist_edit
from netlist_edit import netlist

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--supplies", required=True, help="the source netlist with supply pins or its supply table")
parser.add_argument("--lane", type=int, default=5)
parser.add_argument("--cells", default="build/checks/cells/asap7_cells.json")
args = parser.parse_args()

column = netlist.parse(args.source)["xeq_column"]
tile = netlist.Module("xeq_tile")
tile.ports["up_out_valid"] = "output"
tile.widths["up_out_valid"] = (31, 0)
graph = netlist.Graph(column, netlist.load_cells(args.cells), {"xeq_tile": tile})

# Find the clamp on the tile 0 valid bit and the net it drives into the head
clamp, _ = graph.loads[graph.net("u_tile_0", f"up_out_valid[{args.lane}]")][0]
clamped = graph.net(clamp, "Y")
if clamped is None:
    raise SystemExit(f"clamp {clamp} has no output Y")
loads = [name for name, _ in graph.loads.get(clamped, [])]


# Drive that net through a buffer on the tile rail, as a channel buffer after the clamp would
def edit(text, supplies={}):
    text = netlist_edit.rewire(text, clamp, column.escaped, "Y", "rail_buffer_in")
    buffer = (f" BUFx4_ASAP7_75t_L rail_channel_buffer (.A(rail_buffer_in)"
              f", .Y({netlist.render(clamped, column.escaped)}){supplies.get('rail_channel_buffer', '')});")
    return netlist_edit.add_lines(text, "xeq_column", ["rail_buffer_in"], [buffer])


print(f"buffer rail_channel_buffer on VDD_COL between clamp {clamp} on up_out_valid[{args.lane}] "
      f"and {', '.join(loads)}")
netlist_edit.write(args.source, args.target, edit(netlist.read_text(args.source)))
netlist_edit.write_supplies(args.supplies, args.target, edit, [("rail_channel_buffer", "BUFx4_ASAP7_75t_L", "VDD_COL")])
