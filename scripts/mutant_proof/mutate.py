#!/usr/bin/env python3
"""Write a copy of the sequencer, renamed lmus_seq_mutant, with one mutant of the sign-off's mutant check."""
import argparse
import pathlib
import sys

# text to find in the sequencer, and its replacement
MUTANTS = {
    # valid of the second pick in class 0 ignores pair 1 after the first pick has cleared its bit
    "slot-valid": (
        "        if (slot_valid[g*LANES+k])\n          left[slot_pair[g*LANES+k]] = 1'b0;\n",
        "        if (g == 0 && k == 1)\n          slot_valid[g*LANES+k] = |(left & ~28'd2);\n"
        "        if (slot_valid[g*LANES+k])\n          left[slot_pair[g*LANES+k]] = 1'b0;\n",
    ),
    # pair (0, 5) of context 0's first column inverted
    "first-column": (
        "    assign todo[c]    = todo_q[c] | (first_step ? pairs_with(pivot[c], remain_q[c]) : 28'd0);\n",
        "    assign todo[c]    = todo_q[c] | (first_step ? pairs_with(pivot[c], remain_q[c])\n"
        "                                                ^ (c == 0 ? 28'd16 : 28'd0) : 28'd0);\n",
    ),
}

parser = argparse.ArgumentParser()
parser.add_argument("mutant", choices=sorted(MUTANTS))
parser.add_argument("source")
parser.add_argument("output")
args = parser.parse_args()

text = pathlib.Path(args.source).read_text()
old, new = MUTANTS[args.mutant]
for found, count in ((old, text.count(old)), ("module lmus_seq #(", text.count("module lmus_seq #("))):
    if count != 1:
        sys.exit(f"mutate: {found.strip()!r} occurs {count} times in {args.source}, not once")
text = text.replace(old, new).replace("module lmus_seq #(", "module lmus_seq_mutant #(")
pathlib.Path(args.output).write_text(text)
