#!/usr/bin/env python3
"""Column netlist with a buffer chain on one head-to-tile 0 wire"""

import argparse
import re

import netlist_edit
from netlist_edit import netlist

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--bit", type=int, default=5)
parser.add_argument("--buffers", type=int, default=80)
args = parser.parse_args()

column = netlist.parse(args.source)["xeq_column"]
pin = f"down_in_data[{args.bit}]"
net = column.instances["u_tile_0"][1]["down_in_data"][-1 - args.bit]

# Move the tile pin to the end of a chain of buffers
text = netlist.read_text(args.source)
start, end = netlist_edit.statement(text, "u_tile_0", column.escaped)
spelled = netlist.render(net, column.escaped)
block = text[start:end]
index = block.index(".down_in_data(")
found = re.compile(re.escape(spelled) + (r"" if spelled.endswith(" ") else r"\b")).search(block, index)
text = text[:start] + block[:found.start()] + "slow_path_end" + block[found.end():] + text[end:]
wires = [f"slow_path_{stage}" for stage in range(args.buffers - 1)] + ["slow_path_end"]
lines = []
source = spelled
for stage in range(args.buffers):
    target = "slow_path_end" if stage == args.buffers - 1 else f"slow_path_{stage}"
    lines.append(f" BUFx2_ASAP7_75t_L slow_path_buffer_{stage} (.A({source}), .Y({target}));")
    source = target
text = netlist_edit.add_lines(text, "xeq_column", wires, lines)
print(f"u_tile_0/{pin} now {args.buffers} buffers behind net {net}")
netlist_edit.write(args.source, args.target, text)
