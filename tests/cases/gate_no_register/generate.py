#!/usr/bin/env python3
"""Copy a flat netlist and its activity with one clock gate more, a twin of a lane's operand gate that clocks nothing."""

import argparse
import pathlib
import re

GATE = "g_lane[0].u_lane.u_operand_gate.u_cell"
SPARE = "spare_gate"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("activity", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    # the twin takes the gate's clock and enable, and drives a net of its own that nothing reads
    netlist = arguments.netlist.read_text()
    match = re.search(r"\n(\s*ICG\w+\s+)\\" + re.escape(GATE) + r"\s+\((.*?)\);", netlist, re.S)
    if not match:
        raise SystemExit(f"gate_no_register: no clock gate {GATE} in {arguments.netlist}")
    pins = re.sub(r"\.GCLK\([^)]*\)", f".GCLK({SPARE}_clock)", match[2])
    if pins == match[2]:
        raise SystemExit(f"gate_no_register: {GATE} has no GCLK connection")
    twin = f"\n{match[1]}\\{SPARE} ({pins});\n wire {SPARE}_clock;"
    end = netlist.rindex("endmodule")
    (arguments.out / "lmus.v").write_text(netlist[:end] + twin + "\n" + netlist[end:])

    # the twin toggles as the gate does
    activity = arguments.activity.read_text()
    escaped = GATE.replace("[", "\\[").replace("]", "\\]")
    lines = [line for line in activity.splitlines() if f"({escaped}." in line]
    if not lines:
        raise SystemExit(f"gate_no_register: no activity of {GATE} in {arguments.activity}")
    twins = [line.replace(f"({escaped}.", f"({SPARE}.") for line in lines]
    at = activity.index("\n", activity.index(lines[-1])) + 1
    (arguments.out / "activity.tcl").write_text(activity[:at] + "\n".join(twins) + "\n" + activity[at:])


if __name__ == "__main__":
    main()
