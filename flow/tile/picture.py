# Tile placement picture by function
# Run as: klayout -zz -r flow/tile/picture.py -rd design=DEF -rd lefs="A.lef B.lef" -rd out=PNG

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


# Classes in legend order, each with its fill colour
CLASSES = [
    ("bus registers", 0x1f77b4),
    ("offset lines", 0x2ca02c),
    ("receive crossbar", 0xff7f0e),
    ("port registers", 0x9467bd),
    ("hold buffers and delay cells", 0xd62728),
    ("port buffers", 0x8c564b),
    ("clock tree", 0xe6c000),
    ("other logic", 0x9a9a9a),
    ("taps and fill", 0xececec),
]

# Name rules: (rule, class, instance name pattern, master pattern, bus input)
# Names are matched with the DEF escapes removed. Every rule must match at
# least one placed cell of a finished tile. The bus input buffers that the
# tree stage turns into delay cells are told from the other input buffers by
# their master and by the bus input port ahead of them.
BUS_PORT = re.compile(r"(up|down)_in_(data|valid)(\[\d+\])?$")
HOLD_CELL = re.compile(r"^hold\d+$")
INDEX = r"(\[\d+\])*"
NAME_RULES = [
    ("tap cells", "taps and fill", None, r"TAPCELL_", None),
    ("fill cells", "taps and fill", None, r"FILLER", None),
    ("clock buffers", "clock tree", r"^clkbuf_", None, None),
    ("clock dummy loads", "clock tree", r"^clkload\d+$", None, None),
    ("clock delay buffers", "clock tree", r"^delaybuf_", None, None),
    ("hold repair cells", "hold buffers and delay cells", HOLD_CELL.pattern, None, None),
    ("bus input delay cells", "hold buffers and delay cells", r"^input\d+$", r"HB4xp67_", True),
    ("input port buffers", "port buffers", r"^input\d+$", None, False),
    ("output port buffers", "port buffers", r"^output\d+$", None, None),
    ("up bus flops", "bus registers", rf"^up_(out_data|out_valid|data_q|valid_q){INDEX}_reg$", None, None),
    ("down bus flops", "bus registers", rf"^down_(out_data|out_valid|data_q|valid_q){INDEX}_reg$", None, None),
    ("send line flops", "offset lines", rf"\.u_send_line\.g_entry\[\d+\]\.stored{INDEX}_reg$", None, None),
    ("select line flops", "offset lines", rf"\.u_select_line\.g_entry\[\d+\]\.stored{INDEX}_reg$", None, None),
    ("receive line flops", "offset lines", rf"\.u_receive_line\.g_entry\[\d+\]\.stored{INDEX}_reg$", None, None),
    ("barrier line flops", "offset lines", rf"(^|\.)u_sync_line\.g_entry\[\d+\]\.stored{INDEX}_reg$", None, None),
    ("offset line clock gates", "offset lines", r"_line\.g_entry\[\d+\]\.u_clock_gate\.", None, None),
    ("crossbar flops", "receive crossbar",
     rf"\.u_port\.(crossbar_(data|valid)|u_crossbar\.\w+){INDEX}_reg$", None, None),
    ("processor input flops", "port registers",
     rf"\.u_port\.(tx_data_q|tx_valid_q|select_q|select_valid_q|sync_req_q){INDEX}_reg$", None, None),
    ("processor output flops", "port registers",
     rf"(^proc_(rx_data|rx_valid|sync_done)|\.u_port\.(rx_data|rx_valid)){INDEX}_reg$", None, None),
]
# The tree stage builds no dummy loads; the rule stays to class any that appear
OPTIONAL_RULES = {"clock delay buffers", "clock dummy loads"}

# Unnamed logic is told by the nets it drives and by the flops around it
LINE_NET = re.compile(r"(^|\.)u_(send|select|receive|sync)_line\.")
CROSSBAR_NET = re.compile(r"\.u_crossbar\.")
LINE_FLOPS = {"send line flops", "select line flops", "receive line flops", "barrier line flops"}
CROSSBAR_SOURCES = {"down bus flops", "crossbar flops"}
CROSSBAR_TARGETS = {"crossbar flops"}
OPAQUE_CLASSES = {"clock tree", "port buffers", "taps and fill"}


def main():
    # Read the final tile with its cell outlines
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    lef_files = [os.path.abspath(path) for path in lefs.split()]
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_routing = False
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_fills = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config

    source = pya.Layout()
    source.read(design, options)
    top = source.top_cell()
    dbu = source.dbu
    print("read", design)

    outline_layer = None
    for index in source.layer_indexes():
        if source.get_info(index).name == "OUTLINE":
            outline_layer = index
    if outline_layer is None:
        fail(f"{design} gives no OUTLINE layer")
    die = pya.Region(top.shapes(outline_layer)).bbox()
    if die.empty():
        fail("no die area")

    # Size every macro and site, and note each macro's outputs and clock pins
    sizes = {}
    sites = {}
    outputs = {}
    clocked = set()
    for path in lef_files:
        block = None
        pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    block = ("macro", words[1])
                    outputs[words[1]] = set()
                elif words[:1] == ["SITE"] and len(words) == 2:
                    block = ("site", words[1])
                elif words[:1] == ["PIN"] and block and block[0] == "macro":
                    pin = words[1]
                elif words[:1] == ["SIZE"] and block is not None:
                    size = (float(words[1]), float(words[3]))
                    (sizes if block[0] == "macro" else sites)[block[1]] = size
                elif words[:2] == ["DIRECTION", "OUTPUT"] and pin is not None:
                    outputs[block[1]].add(pin)
                elif words[:2] == ["USE", "CLOCK"] and pin is not None:
                    clocked.add(block[1])
                elif words[:1] == ["END"] and len(words) == 2:
                    if pin == words[1]:
                        pin = None
                    elif block and block[1] == words[1]:
                        block = None
    if not sizes:
        fail(f"no macros in {lefs}")

    # Scan the rows, components and nets
    # KLayout keeps no instance names or connectivity from DEF, so both are read
    # from the DEF text here.
    components = {}
    core = pya.Box()
    nets = {}
    with open(design) as text:
        section = None
        net = None
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and int(words[3]) != round(1 / dbu):
                fail(f"DEF units of {words[3]} per micron differ from the layout's")
            if words[:1] == ["ROW"]:
                site, x, y = words[2], int(words[3]), int(words[4])
                if site not in sites:
                    fail(f"no LEF gives the size of site {site}")
                columns, rows, step_x, step_y = (int(words[index]) for index in (7, 9, 11, 12))
                width, height = (int(round(size / dbu)) for size in sites[site])
                core += pya.Box(x, y, x + max(columns - 1, 0) * step_x + width,
                                y + max(rows - 1, 0) * step_y + height)
                continue
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
                continue
            if words[:1] == ["END"]:
                section = None
                continue

            # Place each component as its LEF outline
            if section == "COMPONENTS" and words[:1] == ["-"]:
                name, master = words[1].replace("\\", ""), words[2]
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
                components[name] = (master, pya.Box(x, y, x + width, y + height))

            # Collect the pins on each net
            if section == "NETS":
                if words[:1] == ["-"]:
                    net = words[1].replace("\\", "")
                    nets[net] = []
                    words = words[2:]
                elif not line.lstrip().startswith("("):
                    net = None
                if net is not None:
                    nets[net].extend((instance.replace("\\", ""), pin) for instance, pin
                                     in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words)))
                    if "+" in words:
                        net = None

    if not components:
        fail(f"{design} has no components")
    if core.empty():
        fail(f"{design} has no rows")
    print(f"{len(components)} components, {len(nets)} nets, die {die.width() * dbu:.3f} x "
          f"{die.height() * dbu:.3f} um, core {core.width() * dbu:.3f} x {core.height() * dbu:.3f} um")

    # Link the cells through their nets
    drives = {name: [] for name in components}
    loads = {name: [] for name in components}
    bus_port_loads = set()
    bus_port_nets = []
    for net, pins in nets.items():
        driver = [instance for instance, pin in pins
                  if instance in components and pin in outputs.get(components[instance][0], ())]
        sinks = [(instance, pin) for instance, pin in pins
                 if instance in components and pin not in outputs.get(components[instance][0], ())]
        for instance in driver:
            drives[instance].append((net, sinks))
        for instance, pin in sinks:
            loads[instance].append((pin, driver))
        if any(instance == "PIN" and BUS_PORT.match(pin) for instance, pin in pins):
            bus_port_nets.append(sinks)

    # Follow each bus input through the hold cells that repair put ahead of
    # its port buffer
    queue = [instance for sinks in bus_port_nets for instance, pin in sinks]
    while queue:
        instance = queue.pop()
        if instance in bus_port_loads:
            continue
        bus_port_loads.add(instance)
        if HOLD_CELL.match(instance):
            queue.extend(sink for net, sinks in drives[instance] for sink, pin in sinks)

    # Sort the cells by name and master
    rule_of = {}
    matches = {rule: 0 for rule, *_ in NAME_RULES}
    overlaps = []
    for name, (master, box) in components.items():
        found = [rule for rule, group, name_pattern, master_pattern, bus_input in NAME_RULES
                 if (name_pattern is None or re.search(name_pattern, name))
                 and (master_pattern is None or re.match(master_pattern, master))
                 and (bus_input is None or bus_input == (name in bus_port_loads
                                                         and master.startswith("HB4xp67_")))]
        if len(found) > 1:
            overlaps.append((name, found))
        elif found:
            rule_of[name] = found[0]
            matches[found[0]] += 1
    if overlaps:
        name, found = overlaps[0]
        fail(f"{len(overlaps)} cells match more than one rule, for example {name}: {', '.join(found)}")
    group_of = {rule: group for rule, group, *_ in NAME_RULES}

    # Find the unnamed logic fed by the offset line entries, and the crossbar
    # logic between the down bus or crossbar flops and the crossbar flops
    # The search passes through combinational cells and repair buffers and
    # stops at flops, clock gates, port buffers and the clock tree. The select
    # decode is fed by the select line's entries, so it counts with the lines.
    def transparent(name):
        master = components[name][0]
        rule = rule_of.get(name)
        return master not in clocked and (rule is None or group_of[rule] not in OPAQUE_CLASSES)

    def forward(rules):
        reached = set()
        queue = [name for name, rule in rule_of.items() if rule in rules]
        while queue:
            for net, sinks in drives[queue.pop()]:
                for instance, pin in sinks:
                    if instance not in reached and transparent(instance):
                        reached.add(instance)
                        queue.append(instance)
        return reached

    def backward(rules):
        reached = set()
        queue = []
        for name, rule in rule_of.items():
            if rule in rules:
                queue.extend(driver for pin, drivers in loads[name] if pin == "D" for driver in drivers)
        while queue:
            instance = queue.pop()
            if instance not in reached and transparent(instance):
                reached.add(instance)
                queue.extend(driver for pin, drivers in loads[instance] for driver in drivers)
        return reached

    line_cone = forward(LINE_FLOPS)
    crossbar_cone = forward(CROSSBAR_SOURCES) & backward(CROSSBAR_TARGETS)
    driven_nets = {name: [net for net, sinks in drives[name]] for name in components}
    logic_rules = {"offset line logic": 0, "crossbar logic": 0}
    for name, (master, box) in components.items():
        if name in rule_of or master in clocked:
            continue
        if name in line_cone or any(LINE_NET.search(net) for net in driven_nets[name]):
            rule_of[name] = "offset line logic"
        elif name in crossbar_cone or any(CROSSBAR_NET.search(net) for net in driven_nets[name]):
            rule_of[name] = "crossbar logic"
        else:
            continue
        logic_rules[rule_of[name]] += 1
    group_of["offset line logic"] = "offset lines"
    group_of["crossbar logic"] = "receive crossbar"
    matches.update(logic_rules)

    missing = [rule for rule, count in matches.items() if count == 0 and rule not in OPTIONAL_RULES]
    if missing:
        fail(f"no cell matches the rules for {', '.join(missing)}")
    for rule, count in matches.items():
        print(f"  {rule:28s} {count:7d}  ({group_of[rule]})")

    # Count each class, the rest being other logic
    boxes = {group: [] for group, colour in CLASSES}
    for name, (master, box) in components.items():
        rule = rule_of.get(name)
        boxes[group_of[rule] if rule else "other logic"].append(box)
    counts = {group: len(cells) for group, cells in boxes.items()}
    if sum(counts.values()) != len(components):
        fail(f"{sum(counts.values())} cells in the classes, {len(components)} in the DEF")
    if counts["other logic"] == 0:
        fail("no cell is left as other logic")
    others = {"flops": 0, "unnamed logic": 0, "repair buffers": 0, "other names": 0}
    for name, (master, box) in components.items():
        if name not in rule_of:
            kind = "flops" if master in clocked else "unnamed logic" if re.match(r"_\d+_$", name) \
                else "repair buffers" if re.match(r"[a-z_]+\d+$", name) else "other names"
            others[kind] += 1
    print("other logic: " + ", ".join(f"{kind} {count}" for kind, count in others.items()))
    print("classes: " + ", ".join(f"{group} {count}" for group, count in counts.items()))

    # Build the picture layout, one layer per class and outline
    picture = pya.Layout()
    picture.dbu = dbu
    canvas = picture.create_cell("function")
    layers = {}
    styles = {}

    def draw(name, shapes, fill, frame=None, dither=0):
        layers[name] = picture.layer(len(layers) + 1, 0)
        canvas.shapes(layers[name]).insert(shapes)
        styles[name] = dict(fill=fill, frame=fill if frame is None else frame, dither=dither)

    draw("die", pya.Region(die), 0xffffff, 0x303030)
    for group, colour in reversed(CLASSES):
        draw(group, pya.Region(boxes[group]).merged(), colour)
    draw("core", pya.Region(core) - pya.Region(core).sized(-int(0.1 / dbu)), 0x303030)

    # Write the legend below the die, three rows of swatches and labels
    # Each column is as wide as its longest label.
    text_height = die.width() / 70
    generator = pya.TextGenerator.default_generator()
    magnification = text_height * 0.8 / generator.text("X", dbu).bbox().height()
    swatch = int(text_height)
    gap = int(text_height * 0.6)
    columns = 3
    texts = [generator.text(f"{group} {counts[group]}", dbu, magnification) for group, colour in CLASSES]
    column_widths = [max(text.bbox().width() for text in texts[column::columns]) + swatch + 3 * gap
                     for column in range(columns)]
    legend_top = die.bottom - int(text_height * 1.2)
    labels = pya.Region()
    swatches = {group: pya.Region() for group, colour in CLASSES}
    for index, (group, colour) in enumerate(CLASSES):
        x = die.left + sum(column_widths[:index % columns])
        y = legend_top - (index // columns) * int(text_height * 1.8) - swatch
        swatches[group].insert(pya.Box(x, y, x + swatch, y + swatch))
        labels += texts[index].moved(x + swatch + gap // 2, y + int(swatch * 0.1))
    title = generator.text(f"{top.name} placement by function, {len(components) - counts['taps and fill']} "
                           f"cells, die {die.width() * dbu:.1f} x {die.height() * dbu:.1f} um",
                           dbu, magnification)
    title.move(die.left, die.top + int(text_height * 0.5))
    labels += title
    for group, colour in CLASSES:
        draw("swatch " + group, swatches[group], colour, 0x303030)
    draw("labels", labels, 0x101010)

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.create_layout(True)
    view.active_cellview().layout().assign(picture)
    view.active_cellview().cell_name = "function"
    for name, layer in layers.items():
        style = styles[name]
        node = pya.LayerPropertiesNode()
        node.source = f"{picture.get_info(layer).layer}/0@1"
        node.fill_color = style["fill"]
        node.frame_color = style["frame"]
        node.dither_pattern = style["dither"]
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    # Render 2400 pixels wide with the title above and the legend below
    width = 2400
    margin = int(text_height * 0.6)
    frame = die + labels.bbox()
    for region in swatches.values():
        frame += region.bbox()
    frame = frame.enlarged(margin)
    height = int(round(width * frame.height() / frame.width()))
    if os.path.exists(out):
        os.remove(out)
    view.save_image_with_options(out, width, height, 0, 3, 0, frame.to_dtype(dbu), False)

    # Name the generator and the source in a text chunk after the header
    note = (f"Comment\0Generated by flow/tile/picture.py from {os.path.basename(design)}").encode("latin-1")
    chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
    if not os.path.isfile(out):
        fail(f"{out} was not written")
    with open(out, "rb") as image:
        data = image.read()
    if data[12:16] != b"IHDR":
        fail(f"{out} does not start with a PNG header")
    header_end = 8 + 8 + 13 + 4
    with open(out, "wb") as image:
        image.write(data[:header_end] + chunk + data[header_end:])
    print("wrote", out, f"{width} x {height}")
    print("tile picture: " + ", ".join(f"{group} {count}" for group, count in counts.items()))


# KLayout ends with status 0 after an uncaught Python error, so every error
# is caught here and turned into a failing exit status.
try:
    main()
except Exception as error:
    message = str(error) if isinstance(error, PictureError) else f"{type(error).__name__}: {error}"
    message = " ".join(message.split())
    print("tile picture: FAIL,", message)
    sys.exit(1)
