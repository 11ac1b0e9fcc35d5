#!/usr/bin/env python3
"""Read the hand-off views as an integrator would, and hold them to the RTL, to each other and to the final layout."""

import argparse
import gzip
import os
import re
import shlex
import subprocess
import sys

GROUPS = (("gram", ("gram_",)), ("command and result", ("cmd_", "res_")), ("axi", ("axi_",)), ("scan", ("scan_",)))
RESET_PREFIX = "rst_"
SUPPLY_LAYERS = {"M8", "M9"}
UNTIMED = 1e29
SESSION_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "integration_trial.tcl")
UNMATCHED = re.compile(r"not found|matches nothing|does nothing")

SETTINGS = """
source {setup}
foreach name {{design_top slow_libs fast_libs}} {{ puts "$name [set $name]" }}
"""


class SessionError(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, passed, name, detail, lines=()):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        for line in lines:
            print(f"    {line}")
        if not passed:
            self.failed += 1

    def note(self, name, detail):
        print(f"NOTE {name}: {detail}")


def read_settings(setup):
    text = subprocess.run(["tclsh"], input=SETTINGS.format(setup=setup), capture_output=True, text=True,
                          check=True).stdout
    settings = {}
    for line in text.splitlines():
        name, _, value = line.partition(" ")
        settings[name] = value.split()
    return settings


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


def rtl_ports(path, top):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    match = re.search(rf"\bmodule\s+{top}\s*(?:#\s*\([^()]*\))?\s*\((.*?)\);", text, re.S)
    if not match:
        raise ValueError(f"no port list of module {top} in {path}")
    ports = {}
    for entry in match.group(1).split(","):
        declaration = re.fullmatch(r"\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*",
                                   entry)
        if not declaration:
            raise ValueError(f"unparsed port declaration '{entry.strip()}' in {path}")
        direction, msb, lsb, name = declaration.groups()
        for bit in bits(name, msb, lsb):
            ports[bit] = direction
    return ports


def write_top(ports, top, path):
    buses = {}
    for bit, direction in ports.items():
        name, _, index = bit.partition("[")
        entry = buses.setdefault(name, [direction, []])
        if index:
            entry[1].append(int(index.rstrip("]")))
    lines = [f"module {top}_top ({', '.join(buses)});"]
    for name, (direction, indices) in buses.items():
        width = f"[{max(indices)}:{min(indices)}] " if indices else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  {top} u_block ({', '.join(f'.{name}({name})' for name in buses)});")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def summarize(names, limit=12):
    names = sorted(names)
    shown = ", ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


def compare_pins(reference, found):
    missing = [name for name in reference if name not in found]
    extra = [name for name in found if name not in reference]
    turned = [name for name in reference if name in found and found[name] != reference[name]]
    lines = []
    if missing:
        lines.append(f"missing: {summarize(missing)}")
    if extra:
        lines.append(f"not in the RTL: {summarize(extra)}")
    if turned:
        lines.append(f"other direction: {summarize(turned)}")
    return not lines, lines


def run_session(name, command, env, work, timeout):
    log = os.path.join(work, f"{name}.log")
    result = os.path.join(work, f"{name}.tsv")
    if os.path.exists(result):
        os.remove(result)
    session_env = dict(os.environ, WORK=work, RESULT=f"{name}.tsv", **env)
    try:
        with open(log, "w") as out:
            code = subprocess.run(command + [SESSION_SCRIPT], env=session_env, stdout=out, stderr=subprocess.STDOUT,
                                  stdin=subprocess.DEVNULL, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise SessionError(f"ran out of its {timeout} s, see {log}")
    except OSError as error:
        raise SessionError(f"did not start: {error}")
    rows = []
    if os.path.exists(result):
        with open(result) as table:
            rows = [line.rstrip("\n").split("\t") for line in table]
    if code or not rows or rows[-1] != ["end"]:
        raise SessionError(f"stopped (exit {code}), see {log}")
    with open(log) as text:
        unmatched = [line.strip() for line in text if UNMATCHED.search(line)]
    return rows[:-1], unmatched


def value(text):
    try:
        number = float(text)
    except ValueError:
        return None
    return None if abs(number) >= UNTIMED else number


def port_table(rows):
    table = {}
    for row in rows:
        if row[0] == "port":
            name, direction, *numbers = row[1:]
            if len(numbers) != 4:
                raise SessionError(f"unparsed port line {' '.join(row)}")
            table[name] = (direction, *numbers)
    return table


def read_liberty_header(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as lib:
        text = lib.read()
    header = {}
    match = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M)
    header["name"] = match.group(1) if match else None
    for key in ("process", "temperature", "voltage"):
        match = re.search(rf"\bnom_{key}\s*:\s*([-0-9.]+)", text)
        header[key] = float(match.group(1)) if match else None
    match = re.search(r"\bdefault_operating_conditions\s*:\s*\"?([\w.]+)", text)
    header["conditions"] = match.group(1) if match else None
    header["supplies"] = sorted(re.findall(r"\bpg_pin\s*\(\s*\"?(\w+)\"?\s*\)", text))
    return header


def read_die(path):
    with open(path) as layout:
        text = layout.read(1 << 20)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise ValueError(f"no UNITS or DIEAREA in {path}")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(number) / scale for number in die.groups())
    return x1 - x0, y1 - y0


def check_layout(report, rows, rtl, die):
    size = [row for row in rows if row[0] == "size"]
    width, height = float(size[0][1]), float(size[0][2])
    matched = die is not None and abs(width - die[0]) < 0.001 and abs(height - die[1]) < 0.001
    report.item(matched, "lef size", f"{width:g} x {height:g} um against the final die "
                + (f"{die[0]:g} x {die[1]:g} um" if die else "(not read)"))

    pins = {row[1]: row[2] for row in rows if row[0] == "pin" and row[3] not in ("power", "ground")}
    passed, lines = compare_pins(rtl, pins)
    report.item(passed, "pins lef", f"{len(pins)} signal pins against {len(rtl)} RTL port bits", lines)

    supplies = {row[1]: set(filter(None, row[4].split(","))) for row in rows
                if row[0] == "pin" and row[3] in ("power", "ground")}
    wrong = [f"{name} on {','.join(sorted(layers)) or 'no layer'}" for name, layers in sorted(supplies.items())
             if not layers or layers - SUPPLY_LAYERS or SUPPLY_LAYERS - layers]
    report.item(bool(supplies) and not wrong, "supply pins lef",
                ", ".join(f"{name} on {','.join(sorted(layers))}" for name, layers in sorted(supplies.items()))
                or "none", wrong)
    return sorted(supplies)


def check_timing(report, label, block, model, rtl, tolerance):
    checks = (("setup", "input", 1, None, min), ("hold", "input", 2, None, min),
              ("clock-to-output late", "output", 3, 1, max), ("clock-to-output early", "output", 4, 2, min))
    for group, prefixes in GROUPS:
        for check, direction, index, guard, worst in checks:
            names = [name for name, kind in rtl.items() if kind == direction and name.startswith(prefixes)]
            if not names:
                continue
            gaps = []
            disagreements = []
            pairs = []
            untimed = []
            for name in names:
                if name not in block or name not in model:
                    disagreements.append(f"{name}: not timed in the {'block' if name not in block else 'model'}")
                    continue
                ours, theirs = value(block[name][index]), value(model[name][index])
                if guard is not None:
                    ours = ours if value(block[name][guard]) is not None else None
                    theirs = theirs if value(model[name][guard]) is not None else None
                if ours is None and theirs is None:
                    untimed.append(name)
                    continue
                if ours is None or theirs is None:
                    disagreements.append(f"{name}: timed only in the {'block' if theirs is None else 'model'}")
                    continue
                pairs.append((ours, theirs))
                gaps.append((abs(theirs - ours), name, theirs - ours))
                if abs(theirs - ours) > tolerance:
                    disagreements.append(f"{name}: block {ours:+.1f} ps, model {theirs:+.1f} ps")
            kind = "slack" if check in ("setup", "hold") else "arrival"
            if pairs:
                _, name, signed = max(gaps)
                plural = "s" if len(pairs) > 1 else ""
                detail = (f"{len(pairs)} {direction}{plural}, worst {kind} block {worst(p[0] for p in pairs):+.1f} ps, "
                          f"model {worst(p[1] for p in pairs):+.1f} ps, largest gap {signed:+.1f} ps ({name})")
            else:
                detail = f"no timed {direction}"
            if untimed:
                detail += f", untimed in both: {summarize(untimed)}"
            report.item(not disagreements and bool(pairs), f"timing {label} {group} {check}", detail, disagreements)

    for name in sorted(name for name in rtl if name.startswith(RESET_PREFIX)):
        ours = value(block.get(name, ("",) * 5)[1])
        theirs = value(model.get(name, ("",) * 5)[1])
        if ours is not None and theirs is not None:
            report.note(f"timing {label} reset", f"{name} setup slack block {ours:+.1f} ps, model {theirs:+.1f} ps: "
                        "the block bounds it by a maximum delay without clock latency, which the model can only "
                        "hold as a setup check from its clock pin")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--final-db", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--router", required=True, help="command that runs a Tcl script in the router")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timing tool")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow:ss", "fast:ff"], help="flow corner:view suffix")
    parser.add_argument("--tolerance", type=float, default=5.0,
                        help="largest gap in ps between the model and the block, below the hold uncertainty")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    report = Report()
    router, timer = shlex.split(args.router), shlex.split(args.timer)
    settings = read_settings(args.setup)
    top = settings["design_top"][0]
    corners = [corner.split(":") for corner in args.corners]
    env = {"DESIGN_SETUP": args.setup, "VIEWS": args.views, "THREADS": args.threads, "FINAL_DB": args.final_db}

    # views
    libs = {(mode, suffix): os.path.join(args.views, f"{top}_{mode}_{suffix}.lib")
            for mode in args.modes for _, suffix in corners}
    sdcs = {(mode, suffix): os.path.join(args.views, f"{top}_{mode}_{suffix}.sdc")
            for mode in args.modes for _, suffix in corners}
    expected = [os.path.join(args.views, f"{top}.{kind}") for kind in ("lef", "gds", "v", "spef")]
    expected += list(sdcs.values()) + list(libs.values())
    missing = [path for path in expected if not os.path.isfile(path) or not os.path.getsize(path)]
    report.item(not missing, "views", f"{len(expected) - len(missing)} of {len(expected)} present in {args.views}",
                [f"missing or empty: {path}" for path in missing])

    try:
        rtl = rtl_ports(args.rtl, top)
        report.item(True, "rtl ports", f"{len(rtl)} bits from {args.rtl}")
    except (OSError, ValueError) as error:
        report.item(False, "rtl ports", str(error))
        rtl = None
    try:
        die = read_die(args.final_def)
    except (OSError, ValueError) as error:
        report.item(False, "final die", str(error))
        die = None

    def session(name, command, present, **extra):
        if not all(os.path.isfile(path) for path in present):
            report.item(False, f"session {name}", "not run, a view it reads is missing")
            return None, []
        try:
            return run_session(name, command, {**env, **extra}, args.work, args.timeout)
        except SessionError as error:
            report.item(False, f"session {name}", str(error))
            return None, []

    # abstract
    rows, _ = session("layout", router, [os.path.join(args.views, f"{top}.lef")], STEP="layout")
    lef_supplies = []
    if rows is not None and rtl is not None:
        lef_supplies = check_layout(report, rows, rtl, die)

    # netlist and parasitics
    netlist = os.path.join(args.views, f"{top}.v")
    rows, _ = session("netlist", router, [netlist, os.path.join(args.views, f"{top}.spef")], STEP="netlist")
    netlist_unannotated = None
    if rows is not None and rtl is not None:
        count, left = next(row[1:] for row in rows if row[0] == "instances")
        report.item(left == "0", "netlist", f"{count} instances linked against the kit's cells, "
                    f"{left} fill or tap cells")
        ports = {row[1]: row[2] for row in rows if row[0] == "port"}
        passed, lines = compare_pins(rtl, ports)
        report.item(passed, "pins netlist", f"{len(ports)} port bits against {len(rtl)} RTL port bits", lines)
        netlist_unannotated = next(row[1] for row in rows if row[0] == "unannotated")

    # gds
    gds = os.path.join(args.views, f"{top}.gds")
    if os.path.isfile(gds):
        try:
            import klayout.db
            layout = klayout.db.Layout()
            layout.read(gds)
            tops = layout.top_cells()
            box = tops[0].dbbox() if len(tops) == 1 else None
            matched = (len(tops) == 1 and tops[0].name == top and die is not None
                       and abs(box.width() - die[0]) < 0.001 and abs(box.height() - die[1]) < 0.001)
            report.item(matched, "gds", f"top cells {', '.join(cell.name for cell in tops)}"
                        + (f", {box.width():g} x {box.height():g} um" if box else ""))
        except Exception as error:
            report.item(False, "gds", f"not read: {error}")

    # constraints travel alone
    for (mode, suffix), path in sdcs.items():
        if not os.path.isfile(path):
            continue
        with open(path) as sdc:
            text = sdc.read()
        outside = [line.strip() for line in text.splitlines()
                   if re.match(r"\s*source\b", line) or re.search(r"(^|\s)/\w", line.split("#")[0])
                   or "at_mean_arrival" in line or "mean_clock_arrival" in line]
        report.item(not outside, f"sdc {mode} {suffix}", "self-contained" if not outside else "reaches outside the view",
                    outside)

    # timing of each mode and corner: the Liberty in a top, against the final database
    for mode in args.modes:
        for corner, suffix in corners:
            label = f"{mode} {suffix}"
            lib = libs[(mode, suffix)]
            header = read_liberty_header(lib) if os.path.isfile(lib) else None
            if header is not None:
                kit = read_liberty_header(settings[f"{corner}_libs"][0])
                stated = all(header[key] is not None and header[key] == kit[key]
                             for key in ("process", "temperature", "voltage")) and header["conditions"]
                report.item(bool(stated) and header["name"] == os.path.basename(lib)[:-4], f"liberty {label}",
                            f"library {header['name']}, {header['voltage']} V {header['temperature']} C, "
                            f"conditions {header['conditions']} (kit {kit['voltage']} V {kit['temperature']} C)")
                report.item(header["supplies"] == lef_supplies, f"supply pins liberty {label}",
                            f"{', '.join(header['supplies']) or 'none'} against the LEF's "
                            f"{', '.join(lef_supplies) or 'none'}")
            if rtl is None:
                continue
            write_top(rtl, top, os.path.join(args.work, "top.v"))
            model_rows, model_unmatched = session(f"model_{mode}_{suffix}", timer, [lib, sdcs[(mode, suffix)]],
                                                  STEP="model", CORNER=corner, LIBERTY=lib, SDC=sdcs[(mode, suffix)])
            block_rows, block_unmatched = session(f"block_{mode}_{suffix}", router, [sdcs[(mode, suffix)]],
                                                  STEP="block", MODE=mode, CORNER=corner, SDC=sdcs[(mode, suffix)])
            if model_rows is not None:
                pins = {row[1]: row[2] for row in model_rows if row[0] == "pin"}
                passed, lines = compare_pins(rtl, pins)
                report.item(passed, f"pins liberty {label}", f"{len(pins)} pins of the instance against "
                            f"{len(rtl)} RTL port bits", lines)
            if model_rows is None or block_rows is None:
                continue
            unmatched = model_unmatched + block_unmatched
            report.item(not unmatched, f"sdc {label} read", "every name matched in the top and on the database"
                        if not unmatched else "names that match nothing", unmatched)
            block_unannotated = next(row[1] for row in block_rows if row[0] == "unannotated")
            if netlist_unannotated is not None:
                report.item(block_unannotated == netlist_unannotated, "spef",
                            f"{netlist_unannotated} drivers unannotated on the netlist with the SPEF, "
                            f"{block_unannotated} on the final database")
                netlist_unannotated = None
            check_timing(report, label, port_table(block_rows), port_table(model_rows), rtl, args.tolerance)

    if report.failed:
        print(f"integration-trial: FAIL, {report.failed} item{'s' if report.failed > 1 else ''} failed")
    else:
        print(f"integration-trial: PASS, every gap within {args.tolerance:g} ps")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL trial: stopped on {type(error).__name__}: {error}")
        print("integration-trial: FAIL")
        sys.exit(1)
