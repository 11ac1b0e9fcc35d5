#!/usr/bin/env python3
"""Write a copy of a placed DEF and of its spare site list without the XNOR spares of the sites nearest the AXI port,
so that one kind is missing from that region, for the spare check."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("layout", help="placed DEF with its spares")
parser.add_argument("sites", help="the spare step's site list")
parser.add_argument("out_layout")
parser.add_argument("out_sites")
parser.add_argument("--sites", dest="count", type=int, default=30, help="sites nearest the AXI registers")
arguments = parser.parse_args()

text = open(arguments.layout).read()
units = int(re.search(r"\nUNITS DISTANCE MICRONS (\d+) ;", text).group(1))

# the AXI registers' median, and the sites by their distance from it
axi = [(int(x), int(y)) for x, y in re.findall(r"\n\s*- u_axil\.\S+ SDFH\S+ .*?\( (-?\d+) (-?\d+) \)", text)]
if not axi:
    raise SystemExit("no AXI register found")
median = (sorted(x for x, _ in axi)[len(axi) // 2], sorted(y for _, y in axi)[len(axi) // 2])
ties = {name: (int(x), int(y)) for name, x, y in re.findall(r"\n\s*- (spare_\d+)_tie \S+ .*?\( (-?\d+) (-?\d+) \)", text)}
nearest = sorted(ties, key=lambda site: abs(ties[site][0] - median[0]) + abs(ties[site][1] - median[1]))
removed = {f"{site}_xnor2_0" for site in nearest[:arguments.count]}

# the cells, their pins on the tie nets and their site lines go
lines = text.split("\n")
kept = [line for line in lines if not any(re.match(rf"\s*- {re.escape(name)} ", line) for name in removed)]
text = "\n".join(kept)
declared = int(re.search(r"\nCOMPONENTS (\d+) ;", text).group(1))
text = text.replace(f"\nCOMPONENTS {declared} ;", f"\nCOMPONENTS {declared - len(removed)} ;", 1)
for name in removed:
    text = re.sub(rf"\( {re.escape(name)} \w+ \) ?", "", text)
open(arguments.out_layout, "w").write(text)

site_lines = open(arguments.sites).read().splitlines()
open(arguments.out_sites, "w").write("\n".join(line for line in site_lines if line.split("\t")[0] not in removed) + "\n")
print(f"removed {len(removed)} XNOR spares within {max(abs(ties[s][0] - median[0]) + abs(ties[s][1] - median[1]) for s in nearest[:arguments.count]) / units:.1f} um of the AXI registers' median")
