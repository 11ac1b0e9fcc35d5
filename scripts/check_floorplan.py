#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets of the specification."""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

SETTINGS = """
source {setup}
set names {{design_top platform_dir cell_lefs macro_lefs start_utilization die_aspect macro_halo east_strip
           bank_cell bank_name_pattern table_cell tap_cell signal_layers pin_corner_reach core_chains cfg_chains
           synchronizer_first_stage scan_out_buffer spare_prefix}}
puts [join [lmap name $names {{ list $name [set $name] }}] "\\n"]
"""

SUPPLY_LAYERS = {"M1", "M2", "M8", "M9"}
STRAP_LAYERS = {"M8", "M9"}
MIN_TAPPED_ROW = 14.0
TOLERANCE = 0.01


def read_settings(setup):
    text = subprocess.run(["tclsh"], input=SETTINGS.format(setup=setup), capture_output=True, text=True,
                          check=True).stdout
    settings = {}
    for line in text.splitlines():
        name, _, value = line.partition(" ")
        settings[name] = value.strip("{}")
    for name in ("cell_lefs", "macro_lefs"):
        settings[name] = settings[name].split()
    return settings


def read_lef(paths):
    masters = {}
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "block": False, "pins": {}, "pin_x": []}
                    pin = None
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and words[1] == "BLOCK":
                    masters[name]["block"] = True
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    masters[name]["pins"].pop(pin, None)
                    pin = None
                elif words[0] == "RECT" and pin and pin in masters[name]["pins"]:
                    masters[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "supply_layers": set(), "supply_pin_layers": set()}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, rows, step_x, step_y = (int(v) for v in match.groups())
        design["rows"].append((x / units, y / units, (x + count * step_x) / units, rows))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = (master, status, int(x) / units, int(y) / units, orient)
        elif re.search(r"- (\S+) (\S+)", entry):
            name, master = re.search(r"- (\S+) (\S+)", entry).groups()
            design["components"][name] = (master, "UNPLACED", 0.0, 0.0, "N")
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not match:
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        design["pins"][match.group(1)] = {
            "net": match.group(2),
            "at": (int(placed.group(1)) / units, int(placed.group(2)) / units) if placed else None,
            "layer": layer.group(1) if layer else None,
            "use": use.group(1) if use else "SIGNAL"}
        if use and use.group(1) in ("POWER", "GROUND"):
            design["supply_pin_layers"].update(re.findall(r"\+ LAYER (\S+)", entry))
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        pattern = r"(?:ROUTED|NEW) (M\d+) \d+ \+ SHAPE (?:STRIPE|FOLLOWPIN|RING) \( \S+ \S+ \) \("
        for match in re.finditer(pattern, special.group(1)):
            design["supply_layers"].add(match.group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"- (\S+)", entry)
        if match:
            design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry)
    return design


def plain(name):
    return name.replace("\\", "")


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        self.failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def check_utilization(report, design, masters, settings):
    core = core_box(design)
    area = 0.0
    for master, *_ in design["components"].values():
        if master == settings["tap_cell"]:
            continue
        width, height = masters[master]["size"]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    target = float(settings["start_utilization"])
    report.item("utilization", abs(utilization - target) <= TOLERANCE,
                f"{100 * utilization:.1f}% of {core_area:.0f} um2, target {100 * target:.0f}%")


def core_box(design):
    rows = design["rows"]
    height = min(rows[i + 1][1] - rows[i][1] for i in range(len(rows) - 1) if rows[i + 1][1] > rows[i][1])
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + height)


def check_outline(report, design, settings):
    die = design["die"]
    core = core_box(design)
    insets = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    report.item("core_inset", max(insets) - min(insets) <= TOLERANCE,
                "west, south, east, north " + ", ".join(f"{inset:.3f}" for inset in insets) + " um")
    aspect = (die[3] - die[1]) / (die[2] - die[0])
    target = float(settings["die_aspect"])
    report.item("die_aspect", abs(aspect - target) <= 0.01 * target,
                f"{die[3] - die[1]:.3f} high by {die[2] - die[0]:.3f} wide, {aspect:.4f}")


def macros_of(design, masters):
    return {name: c for name, c in design["components"].items() if masters[c[0]]["block"]}


def macro_box(component, masters):
    master, _, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_halos(report, design, masters, settings):
    halo = float(settings["macro_halo"])
    row_height = core_box(design)[3] - max(r[1] for r in design["rows"])
    close = []
    for name, component in macros_of(design, masters).items():
        box = macro_box(component, masters)
        for x0, y0, x1, _ in design["rows"]:
            if x0 < box[2] + halo - TOLERANCE and x1 > box[0] - halo + TOLERANCE and \
                    y0 < box[3] + halo - TOLERANCE and y0 + row_height > box[1] - halo + TOLERANCE:
                close.append(plain(name))
    report.item("macro_halos", not close and bool(macros_of(design, masters)),
                f"rows keep {halo} um from every macro" if not close else f"rows inside the halo of {sorted(set(close))[:4]}")


def check_taps(report, design, settings):
    taps = defaultdict(list)
    for master, _, x, y, _ in design["components"].values():
        if master == settings["tap_cell"]:
            taps[round(y, 3)].append(x)
    bare = [(x0, y0, x1) for x0, y0, x1, _ in design["rows"]
            if not any(x0 - TOLERANCE <= x < x1 for x in taps[round(y0, 3)])]
    short = [x1 - x0 for x0, _, x1, _ in design["rows"] if x1 - x0 < MIN_TAPPED_ROW]
    report.item("tap_rows", not bare and bool(design["rows"]),
                f"{len(design['rows'])} rows, each with a tap, shortest {min(x1 - x0 for x0, _, x1, _ in design['rows']):.2f} um"
                if not bare else f"{len(bare)} rows without a tap, such as {bare[0][2] - bare[0][0]:.2f} um at y {bare[0][1]:.3f}"
                + (f", {len(short)} under {MIN_TAPPED_ROW} um" if short else ""))


def check_pins(report, design, settings):
    die = design["die"]
    middle = (die[0] + die[2]) / 2
    edge = 0.1
    reach = float(settings["pin_corner_reach"])
    sides = [
        ("gram_", lambda x, y: abs(x - die[2]) < edge, "east edge"),
        ("cmd_", lambda x, y: abs(y - die[3]) < edge and x < middle, "north edge, west half"),
        ("res_", lambda x, y: abs(y - die[3]) < edge and x > middle, "north edge, east half"),
        ("axi_", lambda x, y: abs(y - die[1]) < edge, "south edge"),
    ]
    corner = lambda x, y: (abs(y - die[1]) < edge and x - die[0] <= reach) or \
        (abs(x - die[0]) < edge and y - die[1] <= reach)
    for prefix in ("clk_", "rst_", "scan_"):
        sides.append((prefix, corner, f"southwest corner within {reach} um"))
    for prefix, rule, where in sides:
        pins = {n: p for n, p in design["pins"].items() if n.startswith(prefix) and p["use"] == "SIGNAL"}
        wrong = [n for n, p in pins.items() if p["at"] is None or not rule(*p["at"])]
        report.item(f"pins_{prefix.rstrip('_')}", bool(pins) and not wrong,
                    f"{len(pins)} on the {where}" if pins and not wrong
                    else f"{len(wrong)} of {len(pins)} off the {where}, such as {wrong[:3]}")


def facing(component, masters):
    master, _, _, _, orient = component
    width = masters[master]["size"][0]
    pins = masters[master]["pin_x"]
    west = sum(pins) / len(pins) < width / 2
    flipped = orient in ("FN", "S")
    return "west" if west != flipped else "east"


def check_macros(report, design, masters, settings):
    die = design["die"]
    core = core_box(design)
    banks = {}
    for name, component in design["components"].items():
        if component[0] == settings["bank_cell"]:
            pattern = settings["bank_name_pattern"]
            match = re.search(rf"{pattern}\D*?(\d+)|(\d+)\D*{pattern}", plain(name))
            banks[int(next(g for g in match.groups() if g)) if match else -1] = component
    problems = []
    if sorted(banks) != list(range(8)):
        problems.append(f"subbands found {sorted(banks)}")
    else:
        inner_x = {round(banks[i][2], 3) for i in range(4)}
        outer_x = {round(banks[i][2], 3) for i in range(4, 8)}
        for index, component in banks.items():
            want = ("N", "west") if index < 4 else ("FN", "east")
            if (component[4], facing(component, masters)) != want:
                problems.append(f"bank {index} {component[4]} facing {facing(component, masters)}")
        if len(inner_x) != 1 or len(outer_x) != 1 or min(outer_x) <= max(inner_x):
            problems.append("banks not in an inner and an outer column")
        else:
            strip = core[2] - macro_box(banks[4], masters)[2]
            if abs(strip - float(settings["east_strip"])) > 0.2:
                problems.append(f"east strip {strip:.2f} um")
    tables = [c for c in design["components"].values() if c[0] == settings["table_cell"]]
    if len(tables) != 1:
        problems.append(f"{len(tables)} throughput tables")
    elif facing(tables[0], masters) != "east" or abs(tables[0][2] - core[0]) > TOLERANCE:
        problems.append(f"table {tables[0][4]} facing {facing(tables[0], masters)} at x {tables[0][2]:.3f}")
    report.item("macro_orientation", not problems,
                "inner column R0 facing west, outer column MY facing east, table on the west edge facing east"
                if not problems else "; ".join(problems))


def check_chains(report, design, masters, settings):
    components = design["components"]
    pins_of = defaultdict(dict)
    nets_of = defaultdict(list)
    for net, members in design["nets"].items():
        for instance, pin in members:
            pins_of[instance][pin] = net
            nets_of[net].append((instance, pin))
    port_nets = {p["net"]: n for n, p in design["pins"].items()}

    def driver(net):
        for instance, pin in nets_of[net]:
            if instance != "PIN" and masters[components[instance][0]]["pins"].get(pin) == "OUTPUT":
                return instance
        return None

    def clock_root(net):
        for _ in range(64):
            if net in port_nets:
                return port_nets[net]
            instance = driver(net)
            if instance is None:
                return None
            pins = pins_of[instance]
            net = pins.get("CLK", pins.get("A"))
        return None

    def through_buffers(net, port):
        # repair may put buffers or inverters between the flops of a chain, as on the reset's tree
        frontier = [net]
        visited = {net}
        while frontier:
            for candidate in frontier:
                if any(p == "SI" for _, p in nets_of[candidate]) or port_nets.get(candidate) == port:
                    return candidate
            following = []
            for candidate in frontier:
                for instance, pin in nets_of[candidate]:
                    if pin == "A" and instance in components and re.match(r"(BUF|HB|INV)", components[instance][0]):
                        output = pins_of[instance].get("Y")
                        if output and output not in visited:
                            visited.add(output)
                            following.append(output)
            frontier = following
        return net

    chains = int(settings["core_chains"]) + int(settings["cfg_chains"])
    flops = {n for n, c in components.items() if c[0].startswith("SDFH")}

    # an unused spare flop stays out of the chains, its scan input still on its site's tie cell
    def unused_spare(name):
        net = pins_of[name].get("SI")
        return plain(name).startswith(settings["spare_prefix"] + "_") and net is not None and any(
            pin == "L" and components.get(instance, ("",))[0].startswith("TIELO") for instance, pin in nets_of[net])
    spares = {n for n in flops if unused_spare(n)}
    flops -= spares
    seen = set()
    problems = []
    for chain in range(chains):
        port = f"scan_in[{chain}]"
        if port not in design["pins"]:
            problems.append(f"no port {port}")
            continue
        net = design["pins"][port]["net"]
        want = "clk_core" if chain < int(settings["core_chains"]) else "clk_cfg"
        count = 0
        last = None
        while True:
            net = through_buffers(net, f"scan_out[{chain}]")
            following = [i for i, p in nets_of[net] if p == "SI" and i in flops and i not in seen]
            if not following:
                break
            last = following[0]
            seen.add(last)
            count += 1
            root = clock_root(pins_of[last].get("CLK"))
            if root != want:
                problems.append(f"chain {chain} flop {plain(last)} on {root}")
                break
            net = pins_of[last].get("QN")
        if port_nets.get(net) != f"scan_out[{chain}]" or count == 0:
            problems.append(f"chain {chain} ends after {count} flops away from scan_out[{chain}]")
        elif re.fullmatch(settings["synchronizer_first_stage"].replace(".", r"\.").replace("*", ".*"), plain(last)):
            problems.append(f"chain {chain} ends on the synchronizer stage {plain(last)}")
    missing = len(flops - seen)
    if missing:
        problems.append(f"{missing} of {len(flops)} scan flops in no chain")
    report.item("scan_chains", not problems,
                f"{chains} chains through {len(seen)} flops, 0 to {int(settings['core_chains']) - 1} on clk_core, "
                f"the rest on clk_cfg, {len(spares)} unused spare flops out of them" if not problems else "; ".join(problems[:4]))


def check_layers(report, design, settings):
    problems = []
    if settings["signal_layers"] != "M2-M7":
        problems.append(f"signal layers {settings['signal_layers']}")
    low, high = (int(layer[1:]) for layer in settings["signal_layers"].split("-"))
    off = [n for n, p in design["pins"].items() if p["use"] == "SIGNAL" and
           (p["layer"] is None or not low <= int(p["layer"][1:]) <= high)]
    if off:
        problems.append(f"{len(off)} signal pins off {settings['signal_layers']}")
    if not design["supply_layers"] or not design["supply_layers"] <= SUPPLY_LAYERS or \
            not {"M1", "M2"} <= design["supply_layers"] or not STRAP_LAYERS <= design["supply_layers"]:
        problems.append(f"supply wires on {sorted(design['supply_layers'])}")
    if design["supply_pin_layers"] != STRAP_LAYERS:
        problems.append(f"supply pins on {sorted(design['supply_pin_layers'])}")
    report.item("routing_layers", not problems,
                f"signal {settings['signal_layers']}, supply wires {sorted(design['supply_layers'])}, "
                f"supply pins {sorted(design['supply_pin_layers'])}" if not problems else "; ".join(problems))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--start-def", help="the floorplan before placement, for the starting utilization")
    arguments = parser.parse_args()

    report = Report()
    checks = [
        ("utilization", lambda: check_utilization(report, start, masters, settings)),
        ("core_inset", lambda: check_outline(report, design, settings)),
        ("macro_halos", lambda: check_halos(report, design, masters, settings)),
        ("tap_rows", lambda: check_taps(report, design, settings)),
        ("pins", lambda: check_pins(report, design, settings)),
        ("macro_orientation", lambda: check_macros(report, design, masters, settings)),
        ("scan_chains", lambda: check_chains(report, design, masters, settings)),
        ("routing_layers", lambda: check_layers(report, design, settings)),
    ]
    try:
        settings = read_settings(arguments.setup)
        masters = read_lef(settings["cell_lefs"] + settings["macro_lefs"])
        design = read_def(arguments.def_file)
        start = read_def(arguments.start_def) if arguments.start_def else design
    except (OSError, subprocess.CalledProcessError, AttributeError, KeyError, ValueError) as error:
        report.item("inputs", False, f"cannot read {arguments.def_file} or {arguments.setup}: {error}")
        return 1
    for name, check in checks:
        try:
            check()
        except (KeyError, ValueError, IndexError, ZeroDivisionError, TypeError, AttributeError) as error:
            report.item(name, False, f"could not be read: {error!r}")
    print(f"{report.failed} of the floorplan items failed" if report.failed else "every floorplan item passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
