#!/usr/bin/env python3
"""Write three broken copies of the functional constraints for the flow's own checks to catch."""

import argparse
import pathlib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    arguments = parser.parse_args()
    text = arguments.sdc.read_text()
    arguments.out.mkdir(parents=True, exist_ok=True)

    # a port name with a typing error matches nothing
    unmatched = text + "set_input_delay -clock clk_core 100 [get_ports gram_dataa]\n"
    (arguments.out / "unmatched.sdc").write_text(unmatched)

    # the Gram inputs lose their input delays, so their paths are unconstrained
    lines = [line for line in text.splitlines(keepends=True)
             if not (line.startswith("set_input_delay") and line.rstrip().endswith("$gram_inputs"))]
    if len(lines) != len(text.splitlines()) - 2:
        raise SystemExit("bad_constraints: the two Gram input delays were not found")
    (arguments.out / "unconstrained.sdc").write_text("".join(lines))

    # a functional register's clock held constant, so it is unclocked beside the spare flops, which are let through
    unclocked = text + "set_case_analysis 0 [get_pins {u_cfg_reset.sync_q$_DFF_P_/CLK}]\n"
    (arguments.out / "unclocked.sdc").write_text(unclocked)


if __name__ == "__main__":
    main()
