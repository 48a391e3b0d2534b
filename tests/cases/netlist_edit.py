"""Edits of written netlists for the bad-input cases"""

import os
import re
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import netlist  # noqa: E402,F401


def statement(text, name, escaped):
    """Span of an instance statement in the netlist text"""
    spelled = netlist.render(name, escaped)
    match = re.search(r"^\s*\S+\s+" + re.escape(spelled) + r"\s*\(", text, re.M)
    if not match:
        raise SystemExit(f"instance {name} not found")
    end = text.index(");", match.end())
    return match.start(), end + 2


def rewire(text, name, escaped, pin, net):
    """Connect one pin of an instance to another net"""
    start, end = statement(text, name, escaped)
    body, count = re.subn(r"\." + pin + r"\((?:\\\S+\s|[^()])*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise SystemExit(f"pin {pin} of {name} not found")
    return text[:start] + body + text[end:]


def add_lines(text, module, wires, instances=()):
    """Declare wires after a module's header and add instances before its end"""
    match = re.search(r"^\s*module\s+" + module + r"\b.*?\);\n(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        raise SystemExit(f"module {module} not found")
    body = match.start(1)
    end = match.end() - len("endmodule")
    return (text[:body] + "".join(f" wire {wire};\n" for wire in wires) + text[body:end]
            + "".join(line + "\n" for line in instances) + text[end:])


def write(source, target, text):
    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with open(target, "w") as handle:
        handle.write(text)
    supplies = source[:-2] + ".supplies"
    if os.path.exists(supplies):
        shutil.copyfile(supplies, target[:-2] + ".supplies")
    print(f"wrote {target}")


def write_supplies(source, target, edit, added=()):
    """Supplies of the edited netlist beside it, from a netlist with supply pins or a supply table"""
    # Edit a netlist with supply pins alike, and give a table a line for each added instance
    if source.endswith(".supplies"):
        path = target[:-2] + ".supplies"
        text = netlist.read_text(source) + "".join(f"{name} {master} {power}\n" for name, master, power in added)
    else:
        path = target[:-2] + ".pg.v"
        text = edit(netlist.read_text(source), {name: f", .VDD({power}), .VSS(VSS)" for name, _, power in added})
    with open(path, "w") as handle:
        handle.write(text)
    print(f"wrote {path}")
