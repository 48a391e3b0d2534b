#!/usr/bin/env python3
"""Column netlist whose acknowledge register has its data input open"""

import argparse

import netlist_edit
from netlist_edit import netlist

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--cells", default="build/checks/cells/asap7_cells.json")
parser.add_argument("--supplies", help="the source netlist with supply pins or its supply table")
args = parser.parse_args()

column = netlist.parse(args.source)["xeq_column"]
graph = netlist.Graph(column, netlist.load_cells(args.cells), {"xeq_tile": netlist.Module("xeq_tile")})

# Leave the D pin of the register behind reg_ack undriven, so that no reset reaches it
register, _, _ = graph.source("reg_ack")
if not register or graph.kind(register) != "flop":
    raise SystemExit(f"reg_ack is not driven by a register but by {register}")


def edit(text, supplies={}):
    text = netlist_edit.rewire(text, register, column.escaped, "D", "ack_open")
    return netlist_edit.add_lines(text, "xeq_column", ["ack_open"])


print(f"opened the D pin of {register}")
netlist_edit.write(args.source, args.target, edit(netlist.read_text(args.source)))
if args.supplies:
    netlist_edit.write_supplies(args.supplies, args.target, edit)
