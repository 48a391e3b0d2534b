"""Structural Verilog netlists for the project checks"""

import gzip
import json
import os
import re
import subprocess
import sys

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENTIFIER + r")\s*;", re.M)
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", re.M | re.S)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def render(net, escaped):
    """Verilog spelling of a net, for hierarchical references"""
    return f"\\{net} " if net in escaped else net


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.escaped = set()
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first"""
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        found = []
        for name, port_direction in self.ports.items():
            if direction is None or port_direction == direction:
                found += self.bits(name)
        return found


def expand(module, text):
    """Bits of a connection expression, most significant first"""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        items = []
        for term in split_terms(text[1:-1]):
            items += expand(module, term)
        return items
    match = re.fullmatch(r"(\d+)'[bB]([01xXzZ]+)", text)
    if match:
        width = int(match.group(1))
        return [f"1'b{bit}" for bit in match.group(2).rjust(width, "0")[-width:]]
    if text.startswith("\\"):
        return [clean(text)]
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]", text)
    if match:
        name, high, low = match.group(1), int(match.group(2)), match.group(3)
        if low is None:
            return [f"{name}[{high}]"]
        low = int(low)
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return module.bits(text)


def split_terms(text):
    terms = []
    depth = 0
    current = ""
    position = 0
    while position < len(text):
        character = text[position]
        if character == "\\":
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            current += text[position:end + 1]
            position = end + 1
            continue
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            terms.append(current)
            current = ""
        else:
            current += character
        position += 1
    if current.strip():
        terms.append(current)
    return terms


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def parse(path):
    """Modules of a structural netlist by name"""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"^\s*module\s+(" + IDENTIFIER + r")\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.M | re.S):
        module = Module(clean(match.group(1)))
        body = match.group(3)
        for declaration in DECLARATION.finditer(body):
            kind, msb, lsb, name = declaration.groups()
            if name.startswith("\\"):
                module.escaped.add(clean(name))
            name = clean(name)
            if msb is not None:
                module.widths[name] = (int(msb), int(lsb))
            if kind != "wire":
                module.ports[name] = kind
        for assign in ASSIGN.finditer(body):
            module.assigns.append((expand(module, assign.group(1)), expand(module, assign.group(2))))
        body = ASSIGN.sub("", body)
        body = DECLARATION.sub("", body)
        for instance in INSTANCE.finditer(body):
            cell, name, connections = instance.groups()
            if name.startswith("\\"):
                module.escaped.add(clean(name))
            pins = {}
            for connection in CONNECTION.finditer(connections.strip()):
                pins[connection.group(1)] = expand(module, connection.group(2))
            module.instances[clean(name)] = (clean(cell), pins)
        modules[module.name] = module
    if not modules:
        raise ValueError(f"{path}: no module found")
    return modules


def load_cells(path):
    with open(path) as handle:
        return json.load(handle)


class Graph:
    """Net connectivity of one module, with bus pins of blocks split into bits"""

    def __init__(self, module, cells, blocks=None):
        self.module = module
        self.cells = cells
        self.blocks = blocks or {}
        self.drivers = {}
        self.loads = {}
        self.pin_net = {}
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                names = self.pin_names(cell, pin, len(bits))
                for pin_name, net in zip(names, bits):
                    self.pin_net[(name, pin_name)] = net
                    direction = self.direction(cell, pin)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((name, pin_name))
                    else:
                        self.loads.setdefault(net, []).append((name, pin_name))
        for bit in module.port_bits("input"):
            self.drivers.setdefault(bit, []).append(("", bit))
        for bit in module.port_bits("output"):
            self.loads.setdefault(bit, []).append(("", bit))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.loads.setdefault(source, []).append(("=", target))
                self.drivers.setdefault(target, []).append(("=", source))

    def pin_names(self, cell, pin, width):
        if cell in self.blocks:
            block = self.blocks[cell]
            if pin in block.widths:
                return block.bits(pin)
        if width == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    def direction(self, cell, pin):
        if cell in self.blocks:
            return self.blocks[cell].ports.get(pin, "input")
        entry = self.cells.get(cell)
        if entry is None:
            raise KeyError(f"cell {cell} has no model")
        return "output" if pin in entry["outputs"] else "input"

    def cell(self, instance):
        return self.module.instances[instance][0]

    def net(self, instance, pin):
        return self.pin_net.get((instance, pin))

    def kind(self, instance):
        cell = self.cell(instance)
        if cell in self.blocks:
            return "block"
        return self.cells[cell]["kind"]

    def follower(self, instance):
        """Input pin and polarity of a buffer or inverter, else None"""
        cell = self.cell(instance)
        entry = self.cells.get(cell)
        if entry is None or entry["kind"] != "combinational" or len(entry["inputs"]) != 1 or len(entry["outputs"]) != 1:
            return None
        pin = entry["inputs"][0]
        function = entry["function"][entry["outputs"][0]].replace(" ", "").strip("()")
        if function == pin:
            return pin, entry["outputs"][0], False
        if function in (f"!{pin}", f"{pin}'"):
            return pin, entry["outputs"][0], True
        return None

    def source(self, net, limit=64):
        """Driver of a net through buffers and inverters: (instance, pin, inverted)"""
        inverted = False
        for _ in range(limit):
            found = [driver for driver in self.drivers.get(net, []) if driver[0] != "="]
            assigned = [driver for driver in self.drivers.get(net, []) if driver[0] == "="]
            if not found and assigned:
                net = assigned[0][1]
                continue
            if len(found) != 1:
                return None, net, inverted
            instance, pin = found[0]
            if instance == "":
                return "", pin, inverted
            step = self.follower(instance)
            if step is None:
                return instance, pin, inverted
            net = self.net(instance, step[0])
            inverted ^= step[2]
        return None, net, inverted


def die(tool, message):
    print(f"{tool}: FAIL, {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def netlist_path(database, root):
    """Netlist written from a database: ROOT/STAGE/DESIGN.v, the stage named by the database's folder"""
    stage = os.path.basename(os.path.dirname(os.path.abspath(database)))
    return os.path.join(root, stage, os.path.basename(database)[:-4] + ".v")


def from_database(tool, database, root, threads=4):
    """Netlist and supply table of a database, written when stale, or a netlist as it is"""
    if not os.path.exists(database):
        die(tool, f"{database} not found")
    if not database.endswith(".odb"):
        supplies = database[:-2] + ".supplies" if database.endswith(".v") else None
        return database, supplies if supplies and os.path.exists(supplies) else None
    netlist = netlist_path(database, root)
    supplies = netlist[:-2] + ".supplies"
    if all(os.path.exists(path) and os.path.getmtime(path) >= os.path.getmtime(database) for path in (netlist, supplies)):
        return netlist, supplies
    os.makedirs(os.path.dirname(netlist), exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "write_netlist.tcl")
    environment = dict(os.environ, CHECK_DB=database, CHECK_NETLIST=netlist, CHECK_SUPPLIES=supplies)
    print(f"{tool}: writing {netlist} from {database}", file=sys.stderr, flush=True)
    result = subprocess.run(["openroad", "-threads", str(threads), "-no_init", "-no_splash", "-exit", script],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(netlist):
        print(result.stdout[-2000:], result.stderr[-2000:])
        die(tool, f"openroad could not write a netlist from {database}")
    return netlist, supplies


def read_supplies(path):
    """Power net and master of each instance, as the database has them"""
    table = {}
    if path is None:
        return None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3:
                name = fields[0].replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")
                table[name] = {"master": fields[1], "power": fields[2]}
    return table


if __name__ == "__main__":
    # Print the netlist of a database or netlist, writing it when stale
    if len(sys.argv) != 3:
        sys.exit("usage: netlist.py DATABASE_OR_NETLIST ROOT")
    print(from_database("netlist", sys.argv[1], sys.argv[2])[0])
