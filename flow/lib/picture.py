#!/usr/bin/env python3
"""Draw the floorplan of a placed DEF as a small PNG: macros, standard cells by unit, pins by group."""

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("regfile", "register file", ("u_regfile.",), 0x4e79a7),
    ("lane", "lanes", ("g_lane[",), 0x76b7b2),
    ("pivot", "pivot", ("u_pivot.",), 0xe15759),
    ("seq", "sequencer", ("u_seq.",), 0xf28e2b),
    ("loader", "loader", ("u_loader.",), 0xb07aa1),
    ("ingest", "ingest", ("u_ingest.",), 0x59a14f),
    ("rate", "rate", ("u_rate.",), 0xedc948),
    ("axil", "AXI", ("u_axil.",), 0x9c755f),
    ("spare", "spare cells", ("spare_",), 0x101010),
]
REST_COLOUR = 0xd4d4d4
REST_TEXT = "clock tree, buffers, rest"

PIN_GROUPS = [
    ("gram", "gram", ("gram_",), 0x00703c),
    ("command", "cmd / res", ("cmd_", "res_"), 0x1f3fbf),
    ("axi", "axi", ("axi_",), 0xd05000),
    ("control", "clocks, resets, scan", ("clk_", "rst_", "scan_"), 0xc0007f),
]

MACRO_FILL = 0xf4f4f4
INK = 0x202020

# synthesis leaves most gates unnamed, and timing repair adds remapped gates, so both take a unit from their nets
LOGIC_NAME = re.compile(r"_\d+_$|remap\d+$")
LEFT_OUT = ("FILLER", "TAPCELL", "DECAP")
# scan, clock and wide control nets would join every unit to every other
IGNORED_PINS = {"SI", "SE", "CLK", "GCLK"}
MAX_NET_PINS = 40

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN = re.compile(r"-\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_lef(paths):
    sizes = {}
    blocks = set()
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and not line[0].isspace():
                    name = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(name)
    return sizes, blocks


def statements(handle, section):
    """Yield the statements of one DEF section, each joined to one line, from the line after its header."""
    text = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END "):
            if text:
                yield " ".join(text)
            return
        if stripped.startswith("-") and text:
            yield " ".join(text)
            text = []
        if stripped:
            text.append(stripped)
    raise SystemExit(f"picture: the {section} section has no end")


def read_def(path):
    design = {"components": [], "pins": [], "nets": []}
    sections = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(word) for word in words[2:4] + words[6:8]]
            elif words[0] == "COMPONENTS":
                sections.add("COMPONENTS")
                for statement in statements(handle, "COMPONENTS"):
                    if statement.split()[2].startswith(LEFT_OUT):
                        continue
                    match = COMPONENT.match(statement)
                    if not match:
                        raise SystemExit(f"picture: unplaced or unread component: {statement[:120]}")
                    name, master, x, y, orient = match.groups()
                    design["components"].append((name.replace("\\", ""), master, int(x), int(y), orient))
            elif words[0] == "PINS":
                sections.add("PINS")
                for statement in statements(handle, "PINS"):
                    if "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement:
                        continue
                    match = PIN.match(statement)
                    if not match:
                        raise SystemExit(f"picture: unplaced or unread pin: {statement[:120]}")
                    name, x, y = match.groups()
                    design["pins"].append((name, int(x), int(y)))
            elif words[0] == "NETS":
                sections.add("NETS")
                read_nets(handle, design["nets"])
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in sections:
            raise SystemExit(f"picture: {path} has no {section} section")
    for key in ("name", "units", "die"):
        if key not in design:
            raise SystemExit(f"picture: {path} gives no {key}")
    return design


def read_nets(handle, nets):
    connections = None
    for line in handle:
        stripped = line.lstrip()
        if stripped.startswith("END NETS"):
            break
        if stripped.startswith("- "):
            connections = []
            nets.append(connections)
        elif connections is None or not stripped.startswith("("):
            continue
        head = stripped.split(" + ", 1)
        connections.extend((instance.replace("\\", ""), pin) for instance, pin in CONNECTION.findall(head[0])
                           if instance != "PIN")
        if len(head) > 1 or stripped.rstrip().endswith(";"):
            connections = None


def classify(name):
    for key, _, prefixes, _ in UNITS:
        if name.startswith(prefixes):
            return key
    if LOGIC_NAME.search(name):
        return "logic"
    return "rest"


def attribute_logic(classes, nets):
    """Give each unnamed gate the unit most common among its neighbours, spreading out from the named cells."""
    member_nets = defaultdict(list)
    net_members = []
    for connections in nets:
        members = {instance for instance, pin in connections
                   if pin not in IGNORED_PINS and classes.get(instance, "rest") != "rest"}
        if len(members) < 2 or len(connections) > MAX_NET_PINS:
            continue
        net_members.append(members)
        for instance in members:
            if classes[instance] == "logic":
                member_nets[instance].append(len(net_members) - 1)

    labels = {name: key for name, key in classes.items() if key not in ("logic", "rest")}
    order = {key: index for index, (key, _, _, _) in enumerate(UNITS)}
    pending = set(member_nets)
    rounds = 0
    while pending:
        votes = {}
        for instance in pending:
            tally = Counter()
            for net in member_nets[instance]:
                for member in net_members[net]:
                    if member in labels:
                        tally[labels[member]] += 1
            if tally:
                votes[instance] = min(tally, key=lambda key: (-tally[key], order[key]))
        if not votes:
            break
        labels.update(votes)
        pending -= set(votes)
        rounds += 1
    return labels, rounds


def cell_box(master_size, x, y, orient, units):
    width, height = master_size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x * 1000 // units, y * 1000 // units,
                  x * 1000 // units + round(width * 1000), y * 1000 // units + round(height * 1000))


def darker(colour, factor=0.72):
    return sum(round(((colour >> shift) & 0xff) * factor) << shift for shift in (16, 8, 0))


def macro_label(name):
    bank = re.search(r"g_bank\[(\d+)\]", name)
    if bank:
        return f"bank {bank.group(1)}"
    if "u_table" in name:
        return "table"
    return name


def write_text(region, text, x, y, height, rotate=False):
    generator = db.TextGenerator.default_generator()
    shapes = generator.text(text, 0.001, height / generator.dheight())
    if rotate:
        shapes.transform(db.Trans(db.Trans.R90))
    shapes.move(round(x * 1000) - shapes.bbox().left, round(y * 1000) - shapes.bbox().bottom)
    region.insert(shapes)


def text_width(text, height):
    generator = db.TextGenerator.default_generator()
    return generator.text(text, 0.001, height / generator.dheight()).bbox().width() / 1000


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF")
    parser.add_argument("--width", type=int, default=700)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes, blocks = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    units = design["units"]
    die = db.Box(*[value * 1000 // units for value in design["die"]])
    die_width, die_height = die.width() / 1000, die.height() / 1000

    # cells by unit
    missing = sorted({master for _, master, _, _, _ in design["components"] if master not in sizes})
    if missing:
        sys.exit(f"picture: no LEF size for {', '.join(missing[:10])}")
    macros = [(name, master, x, y, orient) for name, master, x, y, orient in design["components"] if master in blocks]
    cells = [(name, master, x, y, orient) for name, master, x, y, orient in design["components"]
             if master not in blocks]
    classes = {name: classify(name) for name, _, _, _, _ in cells}
    labels, rounds = attribute_logic(classes, design["nets"])

    regions = defaultdict(db.Region)
    named = Counter(key for key in classes.values())
    drawn = Counter()
    for name, master, x, y, orient in cells:
        key = labels.get(name, "rest")
        shade = "logic" if classes[name] == "logic" else "named"
        regions[key, shade].insert(cell_box(sizes[master], x, y, orient, units))
        drawn[key] += 1

    attributed = sum(1 for name, key in classes.items() if key == "logic" and name in labels)
    print(f"picture: {len(cells)} standard cells, {len(macros)} macros, {len(design['pins'])} pins")
    print(f"picture: {named['logic']} unnamed gates, {attributed} given a unit from their nets in {rounds} rounds")
    print(f"{'class':<28}{'named':>8}{'drawn':>8}")
    for key, text, _, _ in UNITS:
        print(f"{text:<28}{named[key]:>8}{drawn[key]:>8}")
    print(f"{REST_TEXT:<28}{named['rest']:>8}{drawn['rest']:>8}")

    errors = [text for key, text, _, _ in UNITS if named[key] == 0]
    if errors:
        sys.exit(f"picture: no cell is named for {', '.join(errors)}")
    if named["logic"] and not attributed:
        sys.exit("picture: the nets gave no unnamed gate a unit")

    # macros
    macro_frames = db.Region()
    macro_text = db.Region()
    banks = 0
    tables = 0
    for name, master, x, y, orient in macros:
        box = cell_box(sizes[master], x, y, orient, units)
        macro_frames.insert(box)
        label = macro_label(name)
        banks += label.startswith("bank ")
        tables += label == "table"
        width, height = box.width() / 1000, box.height() / 1000
        size = min(3.2, 0.85 * width / text_width(label, 1.0))
        rotate = size < 2.5 and height > width
        if rotate:
            size = min(3.2, 0.85 * height / text_width(label, 1.0), 0.6 * width)
        extent = (size, text_width(label, size)) if rotate else (text_width(label, size), size)
        write_text(macro_text, label, box.center().x / 1000 - extent[0] / 2, box.center().y / 1000 - extent[1] / 2,
                   size, rotate)
    if banks == 0 or tables == 0:
        sys.exit(f"picture: found {banks} banks and {tables} throughput tables among the macros")

    # pins on the die edge
    pin_regions = {key: db.Region() for key, _, _, _ in PIN_GROUPS}
    pin_counts = Counter()
    reach, depth, half = 2000, 1200, 300
    for name, x, y in design["pins"]:
        group = next((key for key, _, prefixes, _ in PIN_GROUPS if name.startswith(prefixes)), None)
        if group is None:
            sys.exit(f"picture: pin {name} is in no group")
        x, y = x * 1000 // units, y * 1000 // units
        edges = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
        edge = min(edges, key=edges.get)
        if edge == "west":
            mark = db.Box(die.left - reach, y - half, die.left + depth, y + half)
        elif edge == "east":
            mark = db.Box(die.right - depth, y - half, die.right + reach, y + half)
        elif edge == "south":
            mark = db.Box(x - half, die.bottom - reach, x + half, die.bottom + depth)
        else:
            mark = db.Box(x - half, die.top - depth, x + half, die.top + reach)
        pin_regions[group].insert(mark)
        pin_counts[group] += 1
    errors = [text for key, text, _, _ in PIN_GROUPS if pin_counts[key] == 0]
    if errors:
        sys.exit(f"picture: no pin in {', '.join(errors)}")

    # title and legend beside the die
    text = db.Region()
    swatches = defaultdict(db.Region)
    size = 3.4
    line = size * 1.6
    write_text(text, f"{design['name']} final layout, {die_width:.3f} x {die_height:.3f} um",
               0, die_height + 4.5, size + 0.6)

    left = die_width + 6

    def entry(label, y, *boxes):
        for region, bottom, top, start, end in boxes:
            region.insert(db.Box(round((left + start * size) * 1000), round((y + bottom * size) * 1000),
                                 round((left + end * size) * 1000), round((y + top * size) * 1000)))
        write_text(text, label, left + size * 1.6, y, size)

    y = die_height - size
    write_text(text, "cells", left, y, size)
    for key, label, _, colour in UNITS:
        y -= line
        entry(f"{label}  {drawn[key]:,}", y, (swatches[darker(colour)], 0, 1, 0, 0.5), (swatches[colour], 0, 1, 0.5, 1))
    y -= line
    entry(f"{REST_TEXT}  {drawn['rest']:,}", y, (swatches[REST_COLOUR], 0, 1, 0, 1))
    y -= line * 1.6
    write_text(text, "macros", left, y, size)
    y -= line
    entry(f"SRAM  {len(macros)}", y, (macro_frames, 0, 1, 0, 1))
    y -= line * 1.6
    write_text(text, "pins", left, y, size)
    for key, label, _, colour in PIN_GROUPS:
        y -= line
        entry(f"{label}  {pin_counts[key]}", y, (swatches[colour], 0.35, 0.65, 0, 1))
    y -= line * 1.6
    for note in ("dark: registers and clock", "gates, by their names", "light: gates, by their nets",
                 "fill, taps, straps left out"):
        write_text(text, note, left, y, size * 0.85)
        y -= size * 1.3

    # drawing
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(design["name"])
    layers = []

    def add(region, fill, frame=None, dither=0, merge=True):
        index = layout.layer(len(layers) + 1, 0)
        top.shapes(index).insert(region.merged() if merge else region)
        layers.append((index, fill, fill if frame is None else frame, dither))

    add(db.Region(die), 0xffffff, 0x000000, 1)
    add(regions["rest", "named"] + regions["rest", "logic"], REST_COLOUR)
    for key, _, _, colour in UNITS:
        add(regions[key, "logic"], colour)
        add(regions[key, "named"], darker(colour))
    add(macro_frames, MACRO_FILL, INK, merge=False)
    add(macro_text, INK)
    for key, _, _, colour in PIN_GROUPS:
        add(pin_regions[key], colour)
    for colour, region in swatches.items():
        add(region, colour)
    add(text, INK)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("no-stipple", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, fill, frame, dither in layers:
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(index)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    frame = top.dbbox().enlarged(3.0, 3.0)
    height = round(arguments.width * frame.height() / frame.width())
    view.zoom_box(frame)
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 2, 0, frame, False)
    print(f"picture: {arguments.out}, {arguments.width} x {height} px")


if __name__ == "__main__":
    main()
