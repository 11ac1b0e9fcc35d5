#!/usr/bin/env python3
"""Sign-off power at the workload by cell group and by top-level unit."""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

from clock_gating import GATE, MEMORY, OUTPUT_PINS, PHYSICAL, REGISTER, InputError, read_netlist, read_power

GROUPS = ("memories", "clock tree and clock gates", "sequential", "combinational", "hold buffers", "port buffers",
          "taps and fill")
UNITS = ("u_ingest", "u_loader", "u_regfile", "g_lane[0]", "g_lane[1]", "u_pivot", "u_seq", "u_rate", "u_axil",
         "g_bank[*]", "u_core_reset", "u_cfg_reset")
TOP_PARTS = ("top: several units", "top: output ports", "top: no load")
TOLERANCE = 1e-3


def group_of(name, master):
    if MEMORY.match(master):
        return "memories"
    # a spare clock gate is held off, so its output carries no clock and the sign-off counts it as logic
    if GATE.match(master) and re.match(r"spare_\d+_", name):
        return "combinational"
    if GATE.match(master) or re.match(r"(clkbuf_|clkload\d|clk_cfg_delay\d)", name):
        return "clock tree and clock gates"
    if REGISTER.match(master):
        return "sequential"
    if PHYSICAL.match(master):
        return "taps and fill"
    if re.fullmatch(r"hold\d+", name):
        return "hold buffers"
    if re.fullmatch(r"(input|output)\d+", name):
        return "port buffers"
    return "combinational"


def named_unit(name):
    if "." not in name:
        return None
    unit = name.split(".", 1)[0]
    return "g_bank[*]" if re.fullmatch(r"g_bank\[\d+\]", unit) else unit


def reached_units(netlist):
    """For each flat cell, the units of the registers, gates and memories that its outputs reach."""
    reached = {}
    for start in netlist.cells:
        if named_unit(start) is not None or start in reached:
            continue
        stack = [start]
        busy = set()
        while stack:
            name = stack[-1]
            if name in reached:
                stack.pop()
                continue
            units = set()
            pending = []
            for pin, nets in netlist.cells[name][1].items():
                if pin not in OUTPUT_PINS:
                    continue
                for net in nets:
                    for load, _ in netlist.loads.get(net, []):
                        if load == "port":
                            units.add("ports")
                        elif named_unit(load) is not None:
                            units.add(named_unit(load))
                        elif load in reached:
                            units |= reached[load]
                        elif load not in busy:
                            pending.append(load)
            if pending and name not in busy:
                busy.add(name)
                stack += pending
            else:
                reached[name] = frozenset(units)
                stack.pop()
    return reached


def unit_of(name, reached):
    unit = named_unit(name)
    if unit is not None:
        return unit
    units = reached[name]
    if not units:
        return "top: no load"
    if len(units) > 1:
        return "top: several units"
    return "top: output ports" if units == {"ports"} else next(iter(units))


def read_causes(path, rows):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t")[:2] != ["instance", "cause"]:
        raise InputError(f"{path} line 1: the header must begin with instance and cause")
    causes = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) < 2 or not fields[1]:
            raise InputError(f"{path} line {number}: unparsed line: {line[:80]}")
        causes[fields[0]] = fields[1]
    hold = [name for name in rows if re.fullmatch(r"hold\d+", name)]
    if sorted(hold) != sorted(causes):
        raise InputError(f"{path} lists {len(causes)} hold buffers, the power table {len(hold)}")
    return causes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power", help="the sign-off's instances.tsv")
    parser.add_argument("report", help="the sign-off's report.json")
    parser.add_argument("limits", help="the limits file that states each memory's power (power.macro_mw)")
    parser.add_argument("netlist", help="the final netlist, for the unit of cells without hierarchy")
    parser.add_argument("--hold-causes", help="the breakdown's hold_buffer_cells.tsv, for the hold buffers by cause")
    parser.add_argument("--out", required=True, help="folder for the tables")
    options = parser.parse_args()

    try:
        rows = read_power(options.power)
        try:
            figures = json.loads(Path(options.report).read_text())["figures"]
            signed_off = {name: float(figures[name]) for name in ("power_mw", "clock_power_mw", "sequential_power_mw",
                                                                  "combinational_power_mw", "macro_power_mw")}
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise InputError(f"cannot take the power figures from {options.report}: {error!r}")
        try:
            stated = tomllib.loads(Path(options.limits).read_text())["power"]["macro_mw"]
        except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
            raise InputError(f"cannot take power.macro_mw from {options.limits}: {error!r}")
        netlist = read_netlist(options.netlist)
        causes = read_causes(options.hold_causes, rows) if options.hold_causes else {}

        # the netlist and the power table must name the same cells, taps and fill aside
        missing = [name for name in netlist.cells if name not in rows]
        if missing:
            raise InputError(f"{len(missing)} instances of the netlist are not in {options.power}, "
                             f"such as {missing[0]}")
        extra = [name for name, row in rows.items() if name not in netlist.cells and not PHYSICAL.match(row[0])]
        if extra:
            raise InputError(f"{len(extra)} instances of {options.power} are not in the netlist, such as {extra[0]}")
        for name, (master, _) in netlist.cells.items():
            if rows[name][0] != master:
                raise InputError(f"{name} is {master} in the netlist and {rows[name][0]} in {options.power}")
        for master, milliwatts in stated.items():
            if not any(row[0] == master for row in rows.values()):
                raise InputError(f"power.macro_mw names {master}, which is not in {options.power}")
            if not isinstance(milliwatts, (int, float)) or milliwatts <= 0:
                raise InputError(f"power.macro_mw.{master} must be a power above zero")
    except InputError as error:
        print(f"power-by-unit: FAIL, {error}")
        return 1

    reached = reached_units(netlist)
    by_group = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (master, internal, switching, leakage, total) in rows.items():
        # the sign-off adds each memory's stated power to what Liberty gives
        added = stated.get(master, 0.0) / 1e3
        group = group_of(name, master)
        unit = unit_of(name, reached) if name in netlist.cells else "top: taps and fill"
        for table, key in ((by_group, group), (by_unit, unit)):
            entry = table[key]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            entry[4] += added

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    header = "cells\tinternal_mw\tswitching_mw\tleakage_mw\tstated_mw\ttotal_mw\tshare_pct\n"
    total = sum(sum(entry[1:]) for entry in by_group.values()) * 1e3

    def write(path, first, keys, table):
        with open(path, "w") as handle:
            handle.write(f"{first}\t{header}")
            for key in keys:
                if key not in table:
                    continue
                count, internal, switching, leakage, added = table[key]
                row_total = (internal + switching + leakage + added) * 1e3
                handle.write(f"{key}\t{count}\t{internal * 1e3:.5f}\t{switching * 1e3:.5f}\t{leakage * 1e3:.5f}\t"
                             f"{added * 1e3:.5f}\t{row_total:.5f}\t{100 * row_total / total:.2f}\n")

    write(out / "power_by_group.tsv", "group", GROUPS, by_group)
    if causes:
        by_cause = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for name, cause in causes.items():
            entry = by_cause[cause]
            entry[0] += 1
            for index in range(1, 4):
                entry[index] += rows[name][index]
        write(out / "power_hold_buffers.tsv", "cause", sorted(by_cause), by_cause)
    unit_keys = list(UNITS) + sorted(key for key in by_unit if key not in UNITS and not key.startswith("top:"))
    unit_keys += list(TOP_PARTS) + ["top: taps and fill"]
    write(out / "power_by_unit.tsv", "unit", unit_keys, by_unit)

    def milliwatts(*groups):
        return sum(sum(by_group[group][1:]) for group in groups if group in by_group) * 1e3

    compared = [("total", total, signed_off["power_mw"]),
                ("memories", milliwatts("memories"), signed_off["macro_power_mw"]),
                ("clock tree and clock gates", milliwatts("clock tree and clock gates"), signed_off["clock_power_mw"]),
                ("sequential", milliwatts("sequential"), signed_off["sequential_power_mw"]),
                ("combinational, hold and port buffers, taps and fill",
                 milliwatts("combinational", "hold buffers", "port buffers", "taps and fill"),
                 signed_off["combinational_power_mw"])]
    lines = [f"power table {options.power}, {len(rows)} instances; memory powers stated in {options.limits}"]
    for group in GROUPS:
        if group in by_group:
            lines.append(f"{group:28s} {sum(by_group[group][1:]) * 1e3:9.4f} mW")
    if causes:
        for cause in sorted(by_cause):
            lines.append(f"  hold buffers, {cause:16s} {sum(by_cause[cause][1:]) * 1e3:9.4f} mW  "
                         f"{by_cause[cause][0]:5d} cells")
    lines.append("by unit, cells without hierarchy by the units of the registers, gates and memories they drive:")
    for key in unit_keys:
        if key in by_unit:
            lines.append(f"{key:28s} {sum(by_unit[key][1:]) * 1e3:9.4f} mW  {by_unit[key][0]:7d} cells")
    misses = []
    for name, found, reported in compared:
        difference = (found - reported) / reported if reported else float("inf")
        lines.append(f"{name}: {found:.4f} mW here, {reported:.4f} mW in {options.report} ({100 * difference:+.4f}%)")
        if abs(difference) > TOLERANCE:
            misses.append(name)
    text = "\n".join(lines) + "\n"
    (out / "power_by_unit.txt").write_text(text)
    print(text, end="")
    if misses:
        print(f"power-by-unit: FAIL, {', '.join(misses)} differ from the sign-off report by more than "
              f"{100 * TOLERANCE:g}%")
        return 1
    print(f"power-by-unit: PASS, {total:.4f} mW in {len(rows)} instances, within {100 * TOLERANCE:g}% of the sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
