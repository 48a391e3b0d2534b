# Column floorplan picture
# Run as: klayout -zz -r flow/column/picture.py -rd design=DEF -rd lefs="A.lef B.lef"
#   -rd bumps=bumps.txt -rd out=PNG

import os
import re
import struct
import sys
import zlib

import pya


class PictureError(Exception):
    pass


def fail(message):
    raise PictureError(message)


def main():
    # Read the final column with its placement, regions and signal routing
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    lef_files = [os.path.abspath(path) for path in lefs.split()]
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_regions = True
    config.region_layer = "REGIONS"
    config.net_property_name = "net"
    config.produce_routing = True
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_fills = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    options.lefdef_config = config

    source = pya.Layout()
    source.read(design, options)
    top = source.top_cell()
    dbu = source.dbu
    print("read", design)

    def layer_index(name):
        for index in source.layer_indexes():
            if source.get_info(index).name == name:
                return index
        fail(f"{design} gives no {name} layer")

    outline_layer = layer_index("OUTLINE")
    region_layer = layer_index("REGIONS")

    # Find the die, the head region and the instances
    die = pya.Region(top.shapes(outline_layer)).bbox()
    if die.empty():
        fail("no die area")

    head = pya.Region(top.shapes(region_layer))
    if head.is_empty():
        fail("no head region")

    # Size every macro from the LEFs
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))

    # Scan the components and nets
    # KLayout keeps no instance names or connectivity from DEF, so both are read
    # from the DEF text here.
    gate_name = "u_head.u_column_clock_gate.u_icg"
    tiles = {}
    cells = pya.Region()
    trunk_cells = {}
    branch_cells = {}
    gate = None
    net_members = {}
    with open(design) as text:
        section = None
        net = None
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and int(words[3]) != round(1 / dbu):
                fail(f"DEF units of {words[3]} per micron differ from the layout's")
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
                continue
            if words[:1] == ["END"]:
                section = None
                continue

            # Place each component as its LEF outline
            if section == "COMPONENTS" and words[:1] == ["-"]:
                name, master = words[1], words[2]
                status = [word for word in ("PLACED", "FIXED") if word in words]
                if not status:
                    fail(f"component {name} is not placed")
                at = words.index(status[0])
                x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                if master not in sizes:
                    fail(f"no LEF gives the size of {master}")
                width, height = (int(round(size / dbu)) for size in sizes[master])
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                box = pya.Box(x, y, x + width, y + height)
                if master == "xeq_tile":
                    tiles[name] = box
                elif name.startswith("clock_trunk_"):
                    trunk_cells[name] = box
                elif name.startswith("clock_head_"):
                    branch_cells[name] = box
                elif name == gate_name:
                    gate = box
                elif not (name.startswith("FILLER_") or master.startswith("TAPCELL")):
                    cells.insert(box)

            # Collect the instances on each net
            if section == "NETS":
                if words[:1] == ["-"]:
                    net = words[1]
                    net_members[net] = set()
                    words = words[2:]
                elif not line.lstrip().startswith("("):
                    net = None
                if net is not None:
                    net_members[net].update(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words)))
                    if "+" in words:
                        net = None

    if sorted(tiles) != [f"u_tile_{tile}" for tile in range(8)]:
        fail(f"tiles found: {sorted(tiles)}")
    if not trunk_cells or not branch_cells or gate is None:
        fail(f"{len(trunk_cells)} trunk cells, {len(branch_cells)} head branch cells, "
             f"column clock gate found: {gate is not None}")
    print(f"{len(tiles)} tiles, {cells.count()} standard cells, {len(trunk_cells)} trunk cells, "
          f"{len(branch_cells)} head branch cells")

    # Pick the nets of the trunk and of the head branch, with the gate's clock pins
    trunk_nets = set()
    branch_nets = set()
    for net, members in net_members.items():
        for instance, pin in members:
            if instance in trunk_cells or (instance == gate_name and pin in ("CLK", "GCLK")):
                trunk_nets.add(net)
            elif instance in branch_cells:
                branch_nets.add(net)
    branch_nets -= trunk_nets
    if not trunk_nets or not branch_nets:
        fail(f"{len(trunk_nets)} trunk nets and {len(branch_nets)} head branch nets")

    trunk_wires = pya.Region()
    branch_wires = pya.Region()
    for metal in ("M5", "M6", "M7"):
        for shape in top.shapes(layer_index(metal)).each():
            net = shape.property("net")
            if net in trunk_nets:
                trunk_wires.insert(shape.polygon)
            elif net in branch_nets:
                branch_wires.insert(shape.polygon)
    print(f"M5 to M7 wires: {trunk_wires.count()} on {len(trunk_nets)} trunk nets, "
          f"{branch_wires.count()} on {len(branch_nets)} head branch nets")

    # Read the bump grid from the finish stage's map
    bump_sites = []
    with open(bumps) as text:
        header = text.readline().split()
        if header != ["rail", "x", "y", "points"]:
            fail(f"{bumps} has an unknown header: {header}")
        for line in text:
            words = line.split()
            if len(words) != 4:
                fail(f"{bumps}: unparsed line: {line.strip()}")
            bump_sites.append((words[0], float(words[1]), float(words[2])))
    if not bump_sites:
        fail(f"{bumps} lists no bumps")
    print(f"{len(bump_sites)} bumps")

    # Build the picture layout, one layer per legend entry
    picture = pya.Layout()
    picture.dbu = dbu
    canvas = picture.create_cell("floorplan")
    layers = {}

    def draw(name, shapes):
        layers[name] = picture.layer(len(layers) + 1, 0)
        canvas.shapes(layers[name]).insert(shapes)

    def marker(box, size):
        half = int(size / dbu / 2)
        centre = box.center()
        return pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)

    draw("die", pya.Region(die))
    draw("head", head)
    draw("tiles", pya.Region(list(tiles.values())))
    head_cells = cells & head
    draw("head cells", head_cells.merged())
    draw("cells", (cells - head_cells).merged())

    bump_rings = {"VDD": pya.Region(), "VDD_COL": pya.Region(), "VSS": pya.Region()}
    pad = 16.0
    for rail, x, y in bump_sites:
        if rail not in bump_rings:
            fail(f"bump on an unknown rail {rail}")
        centre = pya.Point(int(x / dbu), int(y / dbu))
        disc = pya.Region(pya.Polygon.ellipse(pya.Box(centre, centre).enlarged(int(pad / 2 / dbu)), 48))
        bump_rings[rail].insert(disc - disc.sized(int(-1.0 / dbu)))
    for rail, rings in bump_rings.items():
        draw("bumps " + rail, rings)

    # Label each tile clear of the bump rows and left of the trunk
    bump_rows = sorted({int(y / dbu) for rail, x, y in bump_sites})
    texts = pya.Shapes()

    def label(text, x, y, align=pya.HAlign.HAlignLeft):
        shape = pya.Text(text, pya.Trans(pya.Point(x, y)))
        shape.halign = align
        shape.valign = pya.VAlign.VAlignCenter
        texts.insert(shape)

    for name, box in tiles.items():
        band = range(box.bottom + int(8.0 / dbu), box.top - int(8.0 / dbu), int(1.0 / dbu))
        y = max(band, key=lambda y: (min(abs(y - row) for row in bump_rows), -abs(y - box.center().y)))
        label(name, box.left + int(4.0 / dbu), y)
    head_box = head.bbox()
    head_bumps = sorted(int(x / dbu) for rail, x, y in bump_sites
                        if head_box.contains(pya.Point(int(x / dbu), int(y / dbu))))
    if len(head_bumps) < 2:
        fail("fewer than two bumps over the head")
    label("head", (head_bumps[0] + head_bumps[1]) // 2, head_box.center().y, pya.HAlign.HAlignCenter)
    draw("labels", texts)

    draw("trunk wires", trunk_wires.sized(int(0.5 / dbu)))
    draw("branch wires", branch_wires.sized(int(0.5 / dbu)))
    draw("branch cells", pya.Region([marker(box, 6.0) for box in branch_cells.values()]))
    draw("trunk cells", pya.Region([marker(box, 6.0) for box in trunk_cells.values()]))
    draw("gate", pya.Region(marker(gate, 7.0)))

    # Style each layer
    styles = {
        "die": dict(fill=0xffffff, frame=0x303030),
        "head": dict(fill=0xf6d68a, frame=0xa07010),
        "tiles": dict(fill=0x9dbbe0, frame=0x2f5c8f),
        "head cells": dict(fill=0xe6b34a, frame=0xe6b34a),
        "cells": dict(fill=0xb0b0b0, frame=0xb0b0b0),
        "bumps VDD": dict(fill=0x8c4a00, frame=0x8c4a00),
        "bumps VDD_COL": dict(fill=0x6a3d9a, frame=0x6a3d9a),
        "bumps VSS": dict(fill=0x404040, frame=0x404040),
        "labels": dict(fill=0x102030, frame=0x102030),
        "trunk wires": dict(fill=0xd62728, frame=0xd62728),
        "branch wires": dict(fill=0xb0007f, frame=0xb0007f),
        "trunk cells": dict(fill=0xd62728, frame=0x500000),
        "branch cells": dict(fill=0xb0007f, frame=0x400030),
        "gate": dict(fill=0x20a020, frame=0x003000),
    }

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "1")
    view.create_layout(True)
    view.active_cellview().layout().assign(picture)
    view.active_cellview().cell_name = "floorplan"
    for name, layer in layers.items():
        style = styles[name]
        node = pya.LayerPropertiesNode()
        node.source = f"{picture.get_info(layer).layer}/0@1"
        node.fill_color = style["fill"]
        node.frame_color = style["frame"]
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    # Render about 600 pixels high with a small margin
    height = 600
    margin = int(4.0 / dbu)
    frame = pya.Box(die.left - margin, die.bottom - margin, die.right + margin, die.top + margin)
    width = int(round(height * frame.width() / frame.height()))
    view.save_image_with_options(out, width, height, 0, 3, 0, frame.to_dtype(dbu), False)

    # Name the generator and the source in a text chunk after the header
    note = (f"Comment\0Generated by flow/column/picture.py from {os.path.basename(design)} "
            f"and {os.path.basename(bumps)}").encode("latin-1")
    chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
    with open(out, "rb") as image:
        data = image.read()
    if data[12:16] != b"IHDR":
        fail(f"{out} does not start with a PNG header")
    header_end = 8 + 8 + 13 + 4
    with open(out, "wb") as image:
        image.write(data[:header_end] + chunk + data[header_end:])
    print("wrote", out, f"{width} x {height}")


# KLayout ends with status 0 after an uncaught Python error, so every error
# is caught here and turned into a failing exit status.
try:
    main()
except Exception as error:
    message = str(error) if isinstance(error, PictureError) else f"{type(error).__name__}: {error}"
    print("column picture: FAIL,", message)
    sys.exit(1)
