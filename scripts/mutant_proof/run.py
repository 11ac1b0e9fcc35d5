#!/usr/bin/env python3
"""Check one mutant of the sequencer against the original in the schedule model, to a depth or without bound."""
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
SOURCES = [
    "sim/ICGx1_ASAP7_75t_R.v",
    "rtl/lmus_tables_pkg.sv",
    "rtl/lmus_clock_gate.sv",
    "rtl/lmus_lane.sv",
    "rtl/lmus_pivot.sv",
    "rtl/lmus_seq.sv",
]

parser = argparse.ArgumentParser()
parser.add_argument("mutant")
parser.add_argument("--work", required=True)
parser.add_argument("--depth", type=int, required=True)
parser.add_argument("--seconds", type=int, required=True)
parser.add_argument("--unbounded", action="store_true")
args = parser.parse_args()


def fail(message):
    print(f"mutant-proof: FAIL, {args.mutant}: {message}")
    sys.exit(1)


# run folder
work = pathlib.Path(args.work).resolve() / args.mutant
shutil.rmtree(work, ignore_errors=True)
work.mkdir(parents=True)
for source in SOURCES:
    shutil.copy(ROOT / source, work)
for name in ("schedule.sv", "check.v"):
    shutil.copy(HERE / name, work)
subprocess.run([sys.executable, HERE / "mutate.py", args.mutant, work / "lmus_seq.sv", work / "seq_mutant.sv"],
               check=True)

# model
if subprocess.run(["yosys", "-q", "-l", "model.log", HERE / "model.ys"], cwd=work,
                  capture_output=True).returncode != 0:
    fail(f"no model, see {work / 'model.log'}")

# a search to the bound, or the unbounded proof
engine = f"bmc3 -F {args.depth} -T {args.seconds}"
if args.unbounded:
    engine = f"pdr -T {args.seconds}"
script = f"read_aiger model.aig; fold; strash; scorr; dc2; print_stats; {engine}"
try:
    run = subprocess.run(["yosys-abc", "-c", script], cwd=work, capture_output=True, text=True,
                         timeout=args.seconds + 120)
except subprocess.TimeoutExpired:
    fail(f"no answer within {args.seconds} s")
(work / "abc.log").write_text(run.stdout + run.stderr)

failed = re.search(r"asserted in frame (\d+)", run.stdout)
if failed:
    fail(f"the mutant breaks a step rule that the original keeps, in cycle {failed.group(1)} after reset")
if args.unbounded and re.search(r"Property proved", run.stdout):
    print(f"mutant-proof: PASS, {args.mutant}: the mutant keeps every step rule that the original keeps, "
          "without bound")
    sys.exit(0)
reached = re.search(r"No output (?:failed|asserted) in (\d+) frames", run.stdout)
if not args.unbounded and reached and int(reached.group(1)) >= args.depth:
    print(f"mutant-proof: PASS, {args.mutant}: the mutant keeps every step rule that the original keeps, "
          f"in the first {args.depth} cycles after reset")
    sys.exit(0)
fail(f"undecided, see {work / 'abc.log'}")
