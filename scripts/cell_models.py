#!/usr/bin/env python3
"""Simulation models of the kit's cells"""

import argparse
import glob
import gzip
import json
import os
import re
import sys

FLAVORS = ("LVT", "RVT", "SLVT")

ATTRIBUTES = ("direction", "function", "clocked_on", "next_state", "clear", "preset",
              "clear_preset_var1", "clear_preset_var2", "enable", "data_in",
              "state_function", "clock_gating_integrated_cell", "table")
ITEM = re.compile(
    r'^\s*(cell|pin|bus|ff|ff_bank|latch|statetable)\s*\(([^)]*)\)\s*\{'
    r'|^\s*(' + "|".join(ATTRIBUTES) + r')\s*:\s*("(?:[^"\\]|\\.)*"|[^;]*?)\s*;',
    re.M | re.S)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def parse_liberty(path):
    """Cells of one Liberty file, with their pins and state groups"""
    cells = {}
    cell = None
    target = None
    for match in ITEM.finditer(read_text(path)):
        group, args, name, value = match.groups()
        if group:
            names = [part.strip().strip('"') for part in args.split(",")]
            args = args.strip().strip('"')
            if group == "cell":
                cell = {"pins": [], "direction": {}, "function": {}, "state": [], "icg": None}
                cells[args] = cell
                target = None
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                cell["pins"].append(args)
                target = ("pin", args)
                if group == "bus":
                    cell["bus"] = True
            else:
                state = {"kind": group, "vars": names}
                cell["state"].append(state)
                target = ("state", state)
            continue
        if cell is None:
            continue
        value = value.strip()
        if value.startswith('"'):
            value = value[1:-1]
        if name == "clock_gating_integrated_cell":
            cell["icg"] = value
        elif target is None:
            continue
        elif target[0] == "pin" and name in ("direction", "function", "state_function"):
            key = "direction" if name == "direction" else "function"
            cell[key][target[1]] = value
        elif target[0] == "state":
            target[1][name] = value
    return cells


# Liberty expressions to Verilog
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&+|^'])")


def tokenize(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read '{text}' at {position}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    return tokens


def to_verilog(text):
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            result = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced '{text}'")
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise ValueError(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def exclusive():
        terms = [primary()]
        while peek() == "^":
            take()
            terms.append(primary())
        return " ^ ".join(terms) if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def conjunction():
        terms = [exclusive()]
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|")):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in '{text}'")
    return result


def edge_of(expression):
    """Edge keyword and signal for a clocked_on or enable expression"""
    text = expression.strip()
    match = re.fullmatch(r"\(?\s*(!?)\s*([A-Za-z_]\w*)\s*\)?", text)
    if not match:
        return None
    return ("negedge" if match.group(1) else "posedge", match.group(2))


def preset_value(text):
    return {"L": "1'b0", "H": "1'b1", "X": "1'bx", "N": None, "T": None}.get(text.strip(), "1'bx")


def model_combinational(name, cell):
    lines = []
    for pin in cell["outputs"]:
        lines.append(f"  assign {pin} = {to_verilog(cell['function'][pin])};")
    return lines


def model_flop(name, cell, state, delay):
    lines = []
    first, second = state["vars"][:2]
    edge = edge_of(state["clocked_on"])
    if edge is None:
        raise ValueError(f"{name}: clocked_on '{state['clocked_on']}' is not a single pin")
    lines.append(f"  reg {first};")
    lines.append(f"  wire {second} = ~{first};")
    triggers = [f"{edge[0]} {edge[1]}"]
    branches = []
    clear = state.get("clear")
    preset = state.get("preset")
    if clear:
        lines.append(f"  wire clear = {to_verilog(clear)};")
        triggers.append("posedge clear")
    if preset:
        lines.append(f"  wire preset = {to_verilog(preset)};")
        triggers.append("posedge preset")
    if clear and preset:
        both = preset_value(state.get("clear_preset_var1", "X")) or first
        branches.append(f"if (clear && preset) {first} <= {both};")
    if clear:
        branches.append(f"if (clear) {first} <= 1'b0;")
    if preset:
        branches.append(f"if (preset) {first} <= 1'b1;")
    update = f"{first} <= {to_verilog(state['next_state'])};"
    lines.append(f"  always @({' or '.join(triggers)})")
    if branches:
        lines.append("    " + "\n    else ".join(branches) + f"\n    else {update}")
    else:
        lines.append(f"    {update}")
    for pin in cell["outputs"]:
        lines.append(f"  assign{delay} {pin} = {to_verilog(cell['function'][pin])};")
    return lines


def model_latch(name, cell, state, delay):
    first, second = state["vars"][:2]
    enable = to_verilog(state["enable"])
    lines = [f"  reg {first};", f"  wire {second} = ~{first};"]
    inputs = " or ".join(cell["inputs"])
    lines.append(f"  always @({inputs})")
    lines.append(f"    if ({enable}) {first} = {to_verilog(state['data_in'])};")
    for pin in cell["outputs"]:
        lines.append(f"  assign{delay} {pin} = {to_verilog(cell['function'][pin])};")
    return lines


def model_clock_gate(name, cell, state):
    """Latch-based clock gate, transparent while the clock is low"""
    if not cell["icg"].startswith("latch_posedge"):
        raise ValueError(f"{name}: clock gate '{cell['icg']}' not modelled")
    inputs = state["vars"][0].split()
    node = state["vars"][1].strip()
    clock, enables = inputs[0], inputs[1:]

    # Accept the table only if it is an OR of the enables while the clock is low
    rows = [row.split(":") for row in state["table"].replace("\\", "").split(",")]
    for row in rows:
        values = row[0].split()
        result = row[2].strip()
        if values[0] == "H":
            if result != "N":
                raise ValueError(f"{name}: latch not holding while {clock} is high")
        elif result != ("H" if "H" in values[1:] else "L"):
            raise ValueError(f"{name}: statetable row '{row}' is not an OR of {enables}")
    gated = [pin for pin in cell["outputs"]]
    lines = [f"  reg {node};"]
    lines.append(f"  always @({' or '.join(inputs)})")
    lines.append(f"    if (!{clock}) {node} = {' | '.join(enables)};")
    for pin in gated:
        lines.append(f"  assign {pin} = {to_verilog(cell['function'][pin])};")
    return lines


def classify(name, cell):
    if cell.get("bus"):
        return None
    kinds = [state["kind"] for state in cell["state"]]
    if cell["icg"]:
        return "clock_gate"
    if kinds == ["ff"]:
        return "flop"
    if kinds == ["latch"]:
        return "latch"
    if kinds:
        return None
    if all(cell["function"].get(pin) in ("0", "1") for pin in cell["outputs"]):
        return "tie"
    if all(pin in cell["function"] for pin in cell["outputs"]):
        return "combinational"
    return None


def physical_cells(lef_dir):
    """Macros of the kit's cell LEFs that have only supply pins"""
    found = set()
    for flavor in ("L", "R", "SL"):
        path = os.path.join(lef_dir, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef")
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            uses = re.findall(r"^\s*USE\s+(\w+)", match.group(2), re.M)
            pins = re.findall(r"^\s*PIN\s+(\S+)", match.group(2), re.M)
            signal = [use for use in uses if use not in ("POWER", "GROUND")]
            if pins and not signal and re.match(r"(TAPCELL|FILLER|DECAP)", match.group(1)):
                found.add(match.group(1))
    return sorted(found)


def used_cells(netlist):
    text = read_text(netlist)
    return set(re.findall(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s", text, re.M))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="Verilog file to write")
    parser.add_argument("--json", help="cell table for the netlist scripts")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--clock-to-q", type=float, default=0.0, help="flop output delay in ps")
    parser.add_argument("netlists", nargs="*", help="netlists whose cells must all be modelled")
    args = parser.parse_args()

    # Read the Liberty files of every flavour
    lib_dir = os.path.join(args.platform, "lib", "NLDM")
    libraries = []
    for flavor in FLAVORS:
        libraries += sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{flavor}_{args.corner}_*.lib*")))
    if not libraries:
        sys.exit(f"cell models: FAIL, no Liberty files under {lib_dir}")
    cells = {}
    for path in libraries:
        found = parse_liberty(path)
        print(f"cell models: read {len(found):3d} cells from {os.path.basename(path)}", flush=True)
        cells.update(found)

    delay = f" #{args.clock_to_q / 1000.0:g}" if args.clock_to_q > 0 else ""
    modules = []
    table = {}
    skipped = []
    for name in sorted(cells):
        cell = cells[name]
        cell["inputs"] = [pin for pin in cell["pins"] if cell["direction"].get(pin) == "input"]
        cell["outputs"] = [pin for pin in cell["pins"] if cell["direction"].get(pin) == "output"]
        kind = classify(name, cell)
        if kind is None:
            skipped.append(name)
            continue
        state = cell["state"][0] if cell["state"] else None
        try:
            if kind in ("combinational", "tie"):
                body = model_combinational(name, cell)
            elif kind == "flop":
                body = model_flop(name, cell, state, delay)
            elif kind == "latch":
                body = model_latch(name, cell, state, delay)
            else:
                body = model_clock_gate(name, cell, state)
        except ValueError as error:
            print(f"cell models: skipping {name}: {error}")
            skipped.append(name)
            continue
        ports = cell["outputs"] + cell["inputs"]
        header = [f"module {name} ({', '.join(ports)});"]
        header += [f"  output {pin};" for pin in cell["outputs"]]
        header += [f"  input {pin};" for pin in cell["inputs"]]
        modules.append("\n".join(header + body + ["endmodule", ""]))
        entry = {"kind": kind, "inputs": cell["inputs"], "outputs": cell["outputs"],
                 "function": {pin: cell["function"][pin] for pin in cell["outputs"]}}
        if state is not None:
            entry["state"] = state["vars"][0].split()[0] if kind != "clock_gate" else state["vars"][1].strip()
            for key in ("clocked_on", "next_state", "enable", "data_in"):
                if key in state:
                    entry[key] = state[key]
        table[name] = entry

    # Add empty models for the cells that carry only supplies
    physical = physical_cells(os.path.join(args.platform, "lef"))
    for name in physical:
        if name not in table:
            modules.append(f"module {name} ();\nendmodule\n")
            table[name] = {"kind": "physical", "inputs": [], "outputs": [], "function": {}}

    # Check that every cell of the netlists is modelled
    missing = set()
    for netlist in args.netlists:
        if not os.path.exists(netlist):
            sys.exit(f"cell models: FAIL, netlist {netlist} not found")
        used = used_cells(netlist)
        absent = sorted(used - set(table))
        print(f"cell models: {netlist} uses {len(used)} kit cells, {len(absent)} without a model")
        for name in absent:
            print(f"cell models:   no model for {name}")
        missing.update(absent)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out + ".tmp", "w") as handle:
        handle.write("// ASAP7 cell models for simulation, written from the kit's Liberty files\n")
        handle.write("`timescale 1ns / 1ps\n\n")
        handle.write("\n".join(modules))
    os.replace(args.out + ".tmp", args.out)
    if args.json:
        with open(args.json + ".tmp", "w") as handle:
            json.dump(table, handle, indent=0, sort_keys=True)
        os.replace(args.json + ".tmp", args.json)
    print(f"cell models: wrote {len(modules)} models to {args.out}, {len(skipped)} cells not modelled"
          f" ({', '.join(skipped[:6])}{' ...' if len(skipped) > 6 else ''})")
    if missing:
        print(f"cell models: FAIL, {len(missing)} cells used but not modelled")
        sys.exit(1)
    print("cell models: PASS")


if __name__ == "__main__":
    main()
