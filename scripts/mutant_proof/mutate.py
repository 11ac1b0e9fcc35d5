#!/usr/bin/env python3
"""Write a copy of the sequencer, renamed lmus_seq_mutant, with one mutant of the sign-off's mutant check.

With --armed the copy gets two more ports: the input armed, which turns the mutant on (held low, the copy acts as
the sequencer as written), and the output differs, high in each cycle in which the mutated value differs from the
value as written.
"""
import argparse
import pathlib
import sys

# text to find in the sequencer, and its replacement without and with the armed input
MUTANTS = {
    # valid of the second pick in class 0 ignores pair 1 after the first pick has cleared its bit
    "slot-valid": [(
        "        if (slot_valid[g*LANES+k])\n          left[slot_pair[g*LANES+k]] = 1'b0;\n",
        "        if (g == 0 && k == 1)\n          slot_valid[g*LANES+k] = |(left & ~28'd2);\n"
        "        if (slot_valid[g*LANES+k])\n          left[slot_pair[g*LANES+k]] = 1'b0;\n",
        "        if (g == 0 && k == 1) begin\n"
        "          differs = |(left & ~28'd2) != slot_valid[g*LANES+k];\n"
        "          if (armed)\n            slot_valid[g*LANES+k] = |(left & ~28'd2);\n"
        "        end\n"
        "        if (slot_valid[g*LANES+k])\n          left[slot_pair[g*LANES+k]] = 1'b0;\n",
    ), (
        "  always_comb begin\n    for (int g = 0; g < 4; g++) begin\n",
        None,
        "  always_comb begin\n    differs = 1'b0;\n    for (int g = 0; g < 4; g++) begin\n",
    )],
    # pair (0, 5) of context 0's first column inverted
    "first-column": [(
        "    assign todo[c]    = todo_q[c] | (first_step ? pairs_with(pivot[c], remain_q[c]) : 28'd0);\n",
        "    assign todo[c]    = todo_q[c] | (first_step ? pairs_with(pivot[c], remain_q[c])\n"
        "                                                ^ (c == 0 ? 28'd16 : 28'd0) : 28'd0);\n",
        "    assign todo[c]    = todo_q[c] | (first_step ? pairs_with(pivot[c], remain_q[c])\n"
        "                                                ^ (c == 0 && armed ? 28'd16 : 28'd0) : 28'd0);\n"
        "    if (c == 0) begin : g_differs\n      assign differs = first_step;\n    end\n",
    )],
    # pair (0, 2) of context 0's first column inverted: the entry that the issue-pick mutant delays, left out
    "first-column-pair-1": [(
        "    assign todo[c]    = todo_q[c] | (first_step ? pairs_with(pivot[c], remain_q[c]) : 28'd0);\n",
        "    assign todo[c]    = todo_q[c] | (first_step ? pairs_with(pivot[c], remain_q[c])\n"
        "                                                ^ (c == 0 ? 28'd2 : 28'd0) : 28'd0);\n",
        "    assign todo[c]    = todo_q[c] | (first_step ? pairs_with(pivot[c], remain_q[c])\n"
        "                                                ^ (c == 0 && armed ? 28'd2 : 28'd0) : 28'd0);\n"
        "    if (c == 0) begin : g_differs\n      assign differs = first_step;\n    end\n",
    )],
}
HEADER = "module lmus_seq #(\n"
CLOCK = "  input  logic                   clk,\n"

parser = argparse.ArgumentParser()
parser.add_argument("mutant", choices=sorted(MUTANTS))
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--armed", action="store_true", help="add the armed input and the differs output")
args = parser.parse_args()

text = pathlib.Path(args.source).read_text()
edits = [(old, armed if args.armed else plain) for old, plain, armed in MUTANTS[args.mutant]]
edits = [(old, new) for old, new in edits if new is not None]
edits += [(HEADER, "module lmus_seq_mutant #(\n")]
if args.armed:
    edits += [(CLOCK, CLOCK + "  input  logic                   armed,\n  output logic                   differs,\n")]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"mutate: {old.strip()!r} occurs {text.count(old)} times in {args.source}, not once")
    text = text.replace(old, new)
pathlib.Path(args.output).write_text(text)
