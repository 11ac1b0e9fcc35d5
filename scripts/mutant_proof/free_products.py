#!/usr/bin/env python3
"""Cut the multipliers of the lanes and the pivot unit out of the five units' word-level netlist.

Each multiplier cell ($mul) whose operands come from a lane or the pivot unit is removed. Its product becomes an
input of the module (free_y<N>) and its two operands become outputs (free_a<N>, free_b<N>), so that the check around
the netlist decides what each product may be (consistency.py). The multipliers of the loader's address arithmetic
stay, since they only ever see small constants and counters.

Writes the netlist and a JSON list of the cut multipliers: index, cell name, family, and the widths of the operands
and the product. Multipliers of one family compute one function: the same source expression in each lane or in each
pipe of the pivot unit, with the same widths and signedness.
"""
import argparse
import json
import pathlib
import re
import sys

# the operands' instance names that differ between members of one family
MEMBER = re.compile(r"g_lane\[\d+\]|g_pipe\[\d+\]")
CUT = re.compile(r"g_lane\[\d+\]|u_pivot\.")
PARAMETERS = ("A_SIGNED", "A_WIDTH", "B_SIGNED", "B_WIDTH", "Y_WIDTH")

parser = argparse.ArgumentParser()
parser.add_argument("source", help="word-level RTLIL of the five units, one module")
parser.add_argument("output", help="the same netlist with the multipliers cut out")
parser.add_argument("products", help="JSON list of the cut multipliers")
parser.add_argument("--lane-results", action="store_true",
                    help="also cut each lane's result registers' next value, a function of its product stage")
parser.add_argument("--pivot-functions", action="store_true",
                    help="also cut each pivot pipe's scaled value and diagonal update, functions of its registers")
args = parser.parse_args()


def fail(message):
    sys.exit(f"free_products: {message}")


text = pathlib.Path(args.source).read_text()
if len(re.findall(r"(?m)^module ", text)) != 1:
    fail(f"{args.source} does not hold exactly one module")
cells = []


def cut(match):
    """Remove one multiplier of a lane or the pivot unit and note its operands and product."""
    name, body = match.group(1), match.group(2)
    parameters = dict(re.findall(r"parameter \\(\w+) (\S+)", body))
    connections = dict(re.findall(r"connect \\([ABY]) (.*)", body))
    if set(connections) != {"A", "B", "Y"} or any(p not in parameters for p in PARAMETERS):
        fail(f"multiplier {name} has an unexpected form")
    if not CUT.search(connections["A"] + connections["B"]):
        return match.group(0)
    family = MEMBER.sub("*", connections["A"] + " * " + connections["B"])
    family += " / " + ",".join(parameters[p] for p in PARAMETERS)
    cells.append({"index": len(cells), "cell": name, "family": family, "kind": "multiplier",
                  "a": int(parameters["A_WIDTH"]),
                  "b": int(parameters["B_WIDTH"]), "y": int(parameters["Y_WIDTH"]), "A": connections["A"],
                  "B": connections["B"], "Y": connections["Y"]})
    return ""


text = re.sub(r"(?ms)^  cell \$mul (\S+)\n(.*?)^  end\n", cut, text)
if not cells:
    fail("no multiplier of a lane or the pivot unit found")

# each lane's result registers load saturate(product entry - quotients - carries): a function of the lane's product
# stage registers, the same in both lanes, so their next value can be cut out like a product
LANE_OPERANDS = ["quotient_q[3]", "quotient_q[2]", "quotient_q[1]", "quotient_q[0]", "carry_q", "product_entry_im_q",
                 "product_entry_re_q"]
if args.lane_results:
    lanes = sorted(set(re.findall(r"\\g_lane\[(\d+)\]\.u_lane\.result_re_q\n", text)))
    if not lanes:
        fail("no lane result register found")
    for lane in lanes:
        index = len(cells)
        prefix = f"\\g_lane[{lane}].u_lane."
        slices = {"re": f"\\free_y{index} [17:0]", "im": f"\\free_y{index} [35:18]"}
        for part, target in slices.items():
            pattern = re.compile(r"(?m)^  cell \$dffe (\S+)\n((?:    .*\n)*?)    connect \\D (.*)\n    connect \\Q "
                                 + re.escape(prefix + f"result_{part}_q") + r"\n  end\n")
            found = pattern.findall(text)
            if len(found) != 1:
                fail(f"lane {lane}: result_{part}_q is not one enabled register ({len(found)} found)")
            text = pattern.sub(lambda m: m.group(0).replace(f"    connect \\D {m.group(3)}\n",
                                                           f"    connect \\D {target}\n"), text)
        widths = {}
        for operand in LANE_OPERANDS:
            declared = re.search(r"(?m)^  wire (?:width (\d+) )?" + re.escape(prefix + operand) + "$", text)
            if not declared:
                fail(f"lane {lane}: no wire {operand}")
            widths[operand] = int(declared.group(1) or 1)
        cells.append({"index": index, "cell": f"lane {lane} result", "family": "lane result", "kind": "function",
                      "a": sum(widths.values()), "b": 0, "y": 36,
                      "A": "{ " + " ".join(prefix + operand for operand in LANE_OPERANDS) + " }", "B": "", "Y": ""})



def aliases(name):
    """The names of one net: the wire and every wire connected to it as a whole."""
    found, grown = {name}, True
    pairs = re.findall(r"(?m)^  connect (\\\S+) (\\\S+)$", text)
    while grown:
        grown = False
        for left, right in pairs:
            if (left in found) != (right in found):
                found |= {left, right}
                grown = True
    return found


def cut_driver(name, high, low, target):
    """Drive bits high:low of a named net from target instead of the cell output that drives them."""
    global text
    names = aliases(name)
    pattern = re.compile(r"(?m)^    connect \\Y (\\\S+) \[" + f"{high}:{low}" + r"\]$")
    found = [m for m in pattern.finditer(text) if m.group(1) in names]
    if len(found) != 1:
        fail(f"bits {high}:{low} of {name} are not driven by one cell output ({len(found)} found)")
    dummy = f"$function_cut_{len(cuts)}"
    cuts.append(f"  wire width {high - low + 1} {dummy}")
    text = text[:found[0].start()] + f"    connect \\Y {dummy}" + text[found[0].end():]
    cut_connections.append(f"  connect {found[0].group(1)} [{high}:{low}] {target}")


cuts, cut_connections = [], []
PIVOT = [("pivot scaled", 36, lambda k: [(f"\\u_pivot.g_pipe[{k}].scaled", 17, 0, "[17:0]"),
                                          (f"\\u_pivot.g_pipe[{k}].scaled", 35, 18, "[35:18]")],
          ["product_shift_q", "product_im_q", "product_re_q"]),
         ("pivot diagonal", 18, lambda k: [("\\u_pivot.diag_data", 18 * k + 17, 18 * k, "")],
          ["update_carry_q", "update_im_q", "update_re_q", "update_diagonal_q"])]
if args.pivot_functions:
    for family, width, drivers, operands in PIVOT:
        for k in range(2):
            index = len(cells)
            for name, high, low, part in drivers(k):
                cut_driver(name, high, low, f"\\free_y{index}" + (f" {part}" if part else ""))
            prefix = f"\\u_pivot.g_pipe[{k}]."
            total = 0
            for operand in operands:
                declared = re.search(r"(?m)^  wire (?:width (\d+) )?" + re.escape(prefix + operand) + "$", text)
                if not declared:
                    fail(f"pipe {k}: no wire {operand}")
                total += int(declared.group(1) or 1)
            cells.append({"index": index, "cell": f"pipe {k} {family}", "family": family, "kind": "function",
                          "a": total, "b": 0, "y": width,
                          "A": "{ " + " ".join(prefix + operand for operand in operands) + " }", "B": "", "Y": ""})

# new ports after the last port, numbered on from it; connections before the module's end
declarations = list(re.finditer(r"(?m)^  wire .*(?:input|output) (\d+) .*$", text))
number = max(int(d.group(1)) for d in declarations)
ports, connections = [], []
for cell in cells:
    i = cell["index"]
    for name, direction, width in ((f"free_y{i}", "input", cell["y"]), (f"free_a{i}", "output", cell["a"]),
                                   (f"free_b{i}", "output", cell["b"])):
        if width:
            number += 1
            ports.append(f"  wire width {width} {direction} {number} \\{name}")
    connections.append(f"  connect \\free_a{i} {cell['A']}")
    if cell["kind"] == "multiplier":
        connections += [f"  connect {cell['Y']} \\free_y{i}", f"  connect \\free_b{i} {cell['B']}"]
anchor = declarations[-1].end() + 1
text = text[:anchor] + "\n".join(ports + cuts) + "\n" + text[anchor:]
end = text.rindex("\nend")
text = text[:end] + "\n" + "\n".join(connections + cut_connections) + text[end:]
pathlib.Path(args.output).write_text(text)
pathlib.Path(args.products).write_text(json.dumps(cells, indent=1) + "\n")
families = {cell["family"] for cell in cells}
print(f"free_products: {len(cells)} functions in {len(families)} families cut out")
