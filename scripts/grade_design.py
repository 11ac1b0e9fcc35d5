#!/usr/bin/env python3
"""Write the design description of a speed grade: design.json with every clock's period and target scaled."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("--core-period-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as source:
        design = json.load(source)
    scale = arguments.core_period_ns / design["clocks"][0]["period_ns"]
    for clock in design["clocks"]:
        for key in ("period_ns", "target_ns"):
            clock[key] = round(clock[key] * scale, 6)
    design["generated"] = f"by scripts/grade_design.py from {arguments.design}, do not edit"

    with open(arguments.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
