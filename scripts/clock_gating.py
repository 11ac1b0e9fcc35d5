#!/usr/bin/env python3
"""Clock gates, their enable duty and the registers behind them, from a flat netlist and the sign-off's activity."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
REGISTER = re.compile(r"^(SDFH|DFF|ASYNC_DFF|DHL|DLL)")
CLOCK_PATH = re.compile(r"^(BUF|INV|CKINV|HB)")
GATE = re.compile(r"^ICG")
MEMORY = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
# spare cells of metal-only changes: their gates are held off, and nothing reads their flops
SPARE = re.compile(r"^spare_\d+_")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d*'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class InputError(Exception):
    pass


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)


def tokens(statement):
    found = []
    for match in TOKEN.finditer(statement):
        escaped, word, number, other = match.groups()
        if escaped is not None:
            found.append(("name", escaped))
        elif word is not None:
            found.append(("name", word))
        elif number is not None:
            found.append(("number", number))
        else:
            found.append(("symbol", other))
    return found


def bits(name, ranges):
    if name not in ranges:
        return [name]
    high, low = ranges[name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if len(re.findall(r"\bmodule\b", text)) != 1:
        raise InputError(f"{path} must hold exactly one module, a flat netlist")
    netlist = Netlist()
    ranges = {}
    statements = text.split(";")
    for statement in statements:
        statement = " ".join(statement.split())
        if not statement or statement == "endmodule":
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            continue
        if keyword in ("input", "output", "inout", "wire"):
            match = re.fullmatch(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            if not match:
                raise InputError(f"unparsed declaration: {statement[:80]}")
            names = [name.strip().lstrip("\\") for name in match[4].split(",")]
            for name in names:
                if match[2] is not None:
                    ranges[name] = (int(match[2]), int(match[3]))
                if keyword == "input":
                    netlist.inputs += bits(name, ranges)
                elif keyword == "output":
                    netlist.outputs += bits(name, ranges)
                elif keyword == "inout":
                    raise InputError(f"inout port {name} is not handled")
            continue
        words = tokens(statement)
        if (len(words) < 4 or words[0][0] != "name" or words[1][0] != "name" or words[2] != ("symbol", "(")
                or words[-1] != ("symbol", ")")):
            raise InputError(f"unparsed statement: {statement[:80]}")
        master, name = words[0][1], words[1][1]
        if name in netlist.cells:
            raise InputError(f"instance {name} appears twice")
        pins = {}
        index = 3
        while index < len(words) - 1:
            if words[index] == ("symbol", ","):
                index += 1
                continue
            if words[index] != ("symbol", ".") or words[index + 1][0] != "name" or words[index + 2] != ("symbol", "("):
                raise InputError(f"unparsed connection of {name}: {statement[:80]}")
            pin = words[index + 1][1]
            index += 3
            nets = []
            while index < len(words) - 1 and words[index] != ("symbol", ")"):
                kind, value = words[index]
                if kind == "name":
                    nets += bits(value, ranges)
                elif kind == "symbol" and value not in "{},":
                    raise InputError(f"unparsed connection {pin} of {name}")
                index += 1
            if index >= len(words) - 1:
                raise InputError(f"unclosed connection {pin} of {name}")
            index += 1
            pins[pin] = nets
        netlist.cells[name] = (master, pins)
    for port in netlist.inputs:
        netlist.driver[port] = ("port", port)
    for name, (master, pins) in netlist.cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    if net in netlist.driver:
                        raise InputError(f"net {net} has two drivers, {netlist.driver[net][0]} and {name}")
                    netlist.driver[net] = (name, pin)
                else:
                    netlist.loads[net].append((name, pin))
    for port in netlist.outputs:
        netlist.loads[port].append(("port", port))
    undriven = sorted(net for net in netlist.loads if net not in netlist.driver)
    if undriven:
        raise InputError(f"{len(undriven)} nets have loads and no driver, such as {undriven[0]}")
    if not netlist.cells:
        raise InputError(f"no instances in {path}")
    return netlist


def read_activity(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    activity = {}
    number = 0
    for number, line in enumerate(lines, 1):
        match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
        if not match:
            break
        name = re.sub(r"\\(.)", r"\1", match[1])
        try:
            value = (float(match[2]), float(match[3]))
        except ValueError:
            raise InputError(f"{path} line {number}: unparsed figures: {line[:80]}")
        if name in activity and activity[name] != value:
            raise InputError(f"{path} line {number}: {name} is given twice, with other figures")
        activity[name] = value
    else:
        number = len(lines) + 1

    # the block that applies the figures closes the file
    rest = lines[number - 1:]
    if rest and (not rest[0].startswith("foreach ") or "\n".join(rest).count("{") != "\n".join(rest).count("}")
                 or rest[-1] != "}"):
        raise InputError(f"{path} line {number}: unparsed line: {lines[number - 1][:80]}")
    if not activity:
        raise InputError(f"no activity in {path}")
    return activity


def toggles(activity, name):
    if name not in activity:
        raise InputError(f"no activity for {name}")
    return activity[name][0]


def register_group(name):
    return re.sub(r"(\[\d+\])+$", "", re.sub(r"\$_\w+$", "", name))


def read_power(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise InputError(f"{path} line 1: the header must read {header!r}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError(f"{path} line {number}: {len(fields)} fields, not 6: {line[:80]}")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise InputError(f"{path} line {number}: unparsed figures: {line[:80]}")
        if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
            raise InputError(f"{path} line {number}: internal, switching and leakage do not add up to the total")
        if fields[0] in rows:
            raise InputError(f"{path} line {number}: {fields[0]} appears twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise InputError(f"no instances in {path}")
    return rows


def trace_clock(netlist, name, pin):
    """The clock gate nearest to the pin (or None) and the clock port at the root."""
    net = netlist.cells[name][1].get(pin, [None])[0]
    gate = None
    for _ in range(200):
        if net is None:
            raise InputError(f"{name}/{pin} has no clock net")
        source, source_pin = netlist.driver[net]
        if source == "port":
            return gate, source_pin
        master = netlist.cells[source][0]
        if GATE.match(master):
            gate = gate or source
            net = netlist.cells[source][1].get("CLK", [None])[0]
        elif CLOCK_PATH.match(master):
            net = netlist.cells[source][1].get("A", [None])[0]
        else:
            raise InputError(f"the clock of {name}/{pin} comes from {source} ({master}), not a buffer or clock gate")
    raise InputError(f"the clock of {name}/{pin} does not reach a port")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("activity")
    parser.add_argument("--power", help="the sign-off's instances.tsv, for the power of each register group")
    parser.add_argument("--out", required=True, help="folder for the tables")
    parser.add_argument("--top", type=int, default=30, help="ungated register groups in the summary")
    options = parser.parse_args()

    try:
        netlist = read_netlist(options.netlist)
        activity = read_activity(options.activity)
        power = read_power(options.power) if options.power else None
        if power:
            missing = [name for name in netlist.cells if name not in power]
            if missing:
                raise InputError(f"{len(missing)} instances of the netlist have no power, such as {missing[0]}")

        # gates, registers and memories by clock
        gates = {}
        registers = {}
        memories = {}
        spares = 0
        for name, (master, pins) in sorted(netlist.cells.items()):
            if SPARE.match(name):
                spares += 1
                continue
            if GATE.match(master):
                parent, root = trace_clock(netlist, name, "CLK")
                clock = toggles(activity, f"{name}.CLK")
                gated = toggles(activity, f"{name}.GCLK")
                if clock <= 0:
                    raise InputError(f"{name}.CLK does not toggle")
                gates[name] = {"master": master, "root": root, "parent": parent, "registers": 0,
                               "clock": clock, "gated": gated, "enable": toggles(activity, f"{name}.ENA")}
            elif REGISTER.match(master):
                gate, root = trace_clock(netlist, name, "CLK")
                clock = toggles(activity, f"{name}.CLK")
                output = "QN" if "QN" in pins else "Q"
                registers[name] = {"gate": gate, "root": root, "clock": clock,
                                   "d": toggles(activity, f"{name}.D"), "q": toggles(activity, f"{name}.{output}")}
            elif MEMORY.match(master):
                gate, root = trace_clock(netlist, name, "clk")
                if f"{name}.ce_in" not in activity:
                    raise InputError(f"no activity for {name}.ce_in")
                memories[name] = {"master": master, "gate": gate, "root": root,
                                  "clock": toggles(activity, f"{name}.clk"), "ce": activity[f"{name}.ce_in"]}
        if not registers:
            raise InputError(f"no registers in {options.netlist}")
        for clocked in list(registers.values()) + list(memories.values()):
            if clocked["gate"]:
                gates[clocked["gate"]]["registers"] += 1
        parents = {gate["parent"] for gate in gates.values() if gate["parent"]}
        empty = sorted(name for name, gate in gates.items() if gate["registers"] == 0 and name not in parents)
        if empty:
            raise InputError(f"{len(empty)} of the {len(gates)} clock gates clock no register or memory, such as {empty[0]}")
        roots = sorted({register["root"] for register in registers.values()})
        root_toggles = {root: toggles(activity, root) for root in roots}
    except InputError as error:
        print(f"clock-gating: FAIL, {error}")
        return 1

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    def register_power(name):
        return power[name][4] * 1e3 if power else 0.0

    # gates
    with open(out / "clock_gates.tsv", "w") as handle:
        handle.write("gate\tmaster\tclock\tregisters\tclk_toggles_per_s\tgclk_toggles_per_s\tenable_duty"
                     + ("\tgate_mw\tregisters_mw\n" if power else "\n"))
        behind = defaultdict(float)
        for register, found in registers.items():
            if found["gate"]:
                behind[found["gate"]] += register_power(register)
        for name, gate in gates.items():
            handle.write(f"{name}\t{gate['master']}\t{gate['root']}\t{gate['registers']}\t{gate['clock']:.6g}\t"
                         f"{gate['gated']:.6g}\t{gate['gated'] / gate['clock']:.4f}"
                         + (f"\t{register_power(name):.5f}\t{behind[name]:.5f}\n" if power else "\n"))

    # coverage by clock
    coverage = []
    for root in roots:
        on_root = [register for register in registers.values() if register["root"] == root]
        gated = sum(1 for register in on_root if register["gate"])
        coverage.append((root, len(on_root), gated))
    coverage.append(("total", len(registers), sum(1 for register in registers.values() if register["gate"])))
    with open(out / "coverage.tsv", "w") as handle:
        handle.write("clock\tregisters\tgated\tcoverage_pct\n")
        for root, count, gated in coverage:
            handle.write(f"{root}\t{count}\t{gated}\t{100.0 * gated / count:.2f}\n")

    # ungated registers by RTL name; one toggle of Q a cycle is the most a register can do
    groups = defaultdict(list)
    for name, register in registers.items():
        if not register["gate"]:
            groups[(register_group(name), register["root"])].append(name)
    rows = []
    for (group, root), names in groups.items():
        cycles = [registers[name]["clock"] / 2 for name in names]
        q_rate = sum(registers[name]["q"] / cycle for name, cycle in zip(names, cycles)) / len(names)
        d_rate = sum(registers[name]["d"] / cycle for name, cycle in zip(names, cycles)) / len(names)
        group_power = sum(register_power(name) for name in names)
        group_internal = sum(power[name][1] * 1e3 for name in names) if power else 0.0
        rows.append((group, root, len(names), d_rate, q_rate, group_power, group_internal))
    rows.sort(key=lambda row: (-row[2], row[0]))
    with open(out / "ungated_registers.tsv", "w") as handle:
        handle.write("register\tclock\tflops\td_toggles_per_cycle\tq_toggles_per_cycle"
                     + ("\tpower_mw\tinternal_mw\n" if power else "\n"))
        for group, root, count, d_rate, q_rate, group_power, group_internal in rows:
            handle.write(f"{group}\t{root}\t{count}\t{d_rate:.5f}\t{q_rate:.5f}"
                         + (f"\t{group_power:.5f}\t{group_internal:.5f}\n" if power else "\n"))

    with open(out / "memories.tsv", "w") as handle:
        handle.write("memory\tmaster\tclock\tgate\tclk_toggles_per_s\tce_toggles_per_s\tce_duty\n")
        for name, memory in memories.items():
            handle.write(f"{name}\t{memory['master']}\t{memory['root']}\t{memory['gate'] or 'none'}\t"
                         f"{memory['clock']:.6g}\t{memory['ce'][0]:.6g}\t{memory['ce'][1]:.6f}\n")

    # summary
    lines = [f"netlist {options.netlist}, activity {options.activity}"]
    for root, count, gated in coverage:
        lines.append(f"{root}: {gated} of {count} registers behind a clock gate ({100.0 * gated / count:.2f}%)"
                     + (f", clock {root_toggles[root]:.4g} toggles/s" if root in root_toggles else ""))
    nested = [name for name, gate in gates.items() if gate["parent"]]
    lines.append(f"clock gates {len(gates)}, each clocks a register or memory, {len(nested)} sit behind another gate")
    duties = sorted(gate["gated"] / gate["clock"] for gate in gates.values())
    if duties:
        lines.append(f"enable duty (GCLK toggles over CLK toggles): lowest {duties[0]:.4f}, median "
                     f"{duties[len(duties) // 2]:.4f}, highest {duties[-1]:.4f}")
    for name, memory in memories.items():
        lines.append(f"memory {name}: clock {memory['root']}, gate {memory['gate'] or 'none'}, "
                     f"ce_in duty {memory['ce'][1]:.4f}")
    lines.append(f"largest ungated register groups (of {len(rows)}), Q toggles per clock cycle:")
    for group, root, count, d_rate, q_rate, group_power, group_internal in rows[:options.top]:
        lines.append(f"  {group:60s} {root:9s} {count:5d} flops  D {d_rate:.4f}  Q {q_rate:.4f}"
                     + (f"  {group_power:.4f} mW" if power else ""))
    text = "\n".join(lines) + "\n"
    (out / "clock_gating.txt").write_text(text)
    print(text, end="")
    total = coverage[-1]
    print(f"clock-gating: PASS, {len(gates)} clock gates, {total[2]} of {total[1]} registers gated "
          f"({100.0 * total[2] / total[1]:.2f}%), {spares} spare cells left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
