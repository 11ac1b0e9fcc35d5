#!/usr/bin/env python3
"""Write a copy of a placed DEF in which a functional net has taken one input of a spare NAND gate, as a repair that
took the spare over would leave it, for the spare check."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("layout", help="placed DEF with its spares")
parser.add_argument("out", help="DEF to write")
parser.add_argument("--spare", default="spare_00_nand2_0")
arguments = parser.parse_args()

text = open(arguments.layout).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = text[start:end]

# the input leaves its site's tie net for the first net that a functional gate drives
pin = f"( {arguments.spare} A )"
if pin not in nets:
    raise SystemExit(f"no {pin} in {arguments.layout}")
nets = nets.replace(pin + " ", "", 1) if pin + " " in nets else nets.replace(pin, "", 1)
target = None
for match in re.finditer(r"\n\s*- (\S+) (\( .*?);", nets, re.S):
    name, body = match.group(1), match.group(2)
    if name.startswith("spare_") or "+ USE POWER" in body or "+ USE GROUND" in body or "+ USE CLOCK" in body:
        continue
    if re.search(r"\( _\d+_ Y \)", body):
        target = match
        break
if target is None:
    raise SystemExit("no functional net found")
insert = target.start(2)
nets = nets[:insert] + pin + " " + nets[insert:]
print(f"{arguments.spare} A moved onto {target.group(1)}")
open(arguments.out, "w").write(text[:start] + nets + text[end:])
