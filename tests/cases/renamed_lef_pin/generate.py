#!/usr/bin/env python3
"""Copy a views folder with one pin of the LEF renamed, the other views linked unchanged."""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for entry in sorted(os.listdir(args.views)):
        source = os.path.join(args.views, entry)
        target = os.path.join(args.out, entry)
        if not os.path.isfile(source) or entry.endswith(".lef"):
            continue
        if os.path.lexists(target):
            os.remove(target)
        os.symlink(os.path.abspath(source), target)

    with open(os.path.join(args.views, "lmus.lef")) as lef:
        text = lef.read()
    pattern = re.compile(rf"^(\s*(?:PIN|END)\s+){re.escape(args.pin)}\s*$", re.M)
    renamed, count = pattern.subn(lambda match: match.group(1) + args.name, text)
    if count != 2:
        sys.exit(f"generate: {count} lines name pin {args.pin}, expected its PIN and END")
    with open(os.path.join(args.out, "lmus.lef"), "w") as lef:
        lef.write(renamed)


if __name__ == "__main__":
    main()
