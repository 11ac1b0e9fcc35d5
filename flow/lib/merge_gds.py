#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layout merged in."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="the cells' layout")
    parser.add_argument("--empty", nargs="*", default=[], help="cells that have no layout, such as the memories")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    # the technology names its LEF relative to where the DEF lies, so every LEF is given by its full path
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge: no cell {arguments.top} in {arguments.def_file}")

    # abstracts from LEF give way to the cells' layout, vias stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(arguments.top).copy_tree(layout.cell(arguments.top))

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty() and cell.name != arguments.top:
            if cell.name in arguments.empty:
                print(f"merge: {cell.name} has no layout and stays a black box")
            else:
                print(f"merge: {cell.name} has no layout in the given files")
                errors += 1
    vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
    if vias == 0:
        print("merge: the DEF gave no vias")
        errors += 1
    if errors:
        sys.exit(f"merge: {errors} errors")

    merged.write(arguments.out)
    print(f"merge: wrote {arguments.out}, {merged.cells()} cells, {vias} via cells")


if __name__ == "__main__":
    main()
