#!/usr/bin/env python3
"""Compare the outputs of one mutant of the sequencer with those of the design as written, cycle by cycle, to a depth.

The model is the loader, both lanes, the register file, the pivot unit and the sequencer, wired as in the block's
top (core_model.py), with the rest of the block as free inputs and scan_en held low. All steps start from reset:
1. first_action: on one copy with the mutant on, the first cycle ARM in which the mutated value can differ from
   the value as written. Before ARM the mutant acts as the design as written.
2. equivalence: two copies of one netlist, the mutant off in the first and on from ARM in the second. In cycle ARM
   the data registers of both take one shared free value each, which only adds behaviour.
3. the first cycle in which an output can depend on the mutant, from the miter unrolled and structurally hashed.
4. SAT sweeping of the miter unrolled to the depth: no output may differ in any cycle.
A step that does not finish within its budget fails the check.
"""
import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

# registers that hold data rather than control: the register file's words, the lanes' operands, products and results,
# the pivot unit's column buffers, scaling, update and reciprocal pipelines, and the loader's data
DATA = [
    r"\\u_regfile\..*\.word_q",
    r"\\g_lane\[\d\]\.u_lane\.((entry|scale|column|product_entry|result)_(re|im)|quotient|carry)_q",
    r"\\u_pivot\.g_buffer_context.*\.(scale|column)_q",
    r"\\u_pivot\.g_pipe\[\d\]\.(pick_column|product_column|product_re|product_im|scaled_column|scaled_value|update_re"
    r"|update_im|update_diagonal|update_carry|pick_shift|product_shift)_q",
    r"\\u_pivot\.(half_value|pivot_value|mantissa|reciprocal_x|reciprocal_shift|seed|seed_x|seed_shift|first_quotient"
    r"|first_seed|first_carry|first_shift|second_quotient|second_carry|second_shift|error|error_seed|error_shift|shift)_q",
    r"\\u_loader\.(data|s2)_q",
]

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
SOURCES = [
    "sim/ICGx1_ASAP7_75t_R.v",
    "rtl/lmus_tables_pkg.sv",
    "rtl/lmus_clock_gate.sv",
    "rtl/lmus_lane.sv",
    "rtl/lmus_pivot.sv",
    "rtl/lmus_regfile.sv",
    "rtl/lmus_loader.sv",
]

parser = argparse.ArgumentParser()
parser.add_argument("mutant")
parser.add_argument("--work", required=True)
parser.add_argument("--depth", type=int, required=True, help="cycles from reset, at most 255")
parser.add_argument("--seconds", type=int, required=True, help="budget of each step")
args = parser.parse_args()
started = time.time()


def fail(message):
    print(f"mutant-equivalence: FAIL, {args.mutant}: {message}")
    sys.exit(1)


def run(command, log, timeout):
    """Run a command in the run folder, its output to a log; a time-out or a failed run fails the check."""
    try:
        done = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{log} took more than {timeout} s")
    (work / log).write_text(done.stdout + done.stderr)
    if done.returncode != 0:
        fail(f"{command[0]} stopped with code {done.returncode}, see {work / log}")
    return done.stdout


if not 1 <= args.depth <= 255:
    fail("the depth must lie between 1 and 255 cycles")

# run folder
work = pathlib.Path(args.work).resolve() / f"{args.mutant}-equivalence"
shutil.rmtree(work, ignore_errors=True)
work.mkdir(parents=True)
for source in SOURCES:
    shutil.copy(ROOT / source, work)
for name in ("core.ys", "wrap.ys", "first_action.v", "equivalence.v"):
    shutil.copy(HERE / name, work)
width = run([sys.executable, str(HERE / "core_model.py"), str(ROOT / "rtl/lmus.sv"), "core.sv"], "core_model.log",
            60).strip()
if not width.isdigit():
    fail(f"no output width from core_model.py: {width!r}")
run([sys.executable, str(HERE / "mutate.py"), "--armed", args.mutant, str(ROOT / "rtl/lmus_seq.sv"), "seq_mutant.sv"],
    "mutate.log", 60)

# one netlist of the core, read by both checks
run(["yosys", "-q", "-l", "core.yosys.log", "core.ys"], "core.out", 1200)
for wrapper in ("first_action", "equivalence"):
    script = (work / "wrap.ys").read_text().replace("WRAPPER", wrapper)
    (work / f"{wrapper}.ys").write_text(script)

# 1. the first cycle in which the mutant can act
run(["yosys", "-q", "-l", "first_action.yosys.log", "first_action.ys"], "first_action.out", 1200)
found = run(["yosys-abc", "-c", f"read_aiger first_action.aig; strash; dc2; bmc3 -F {args.depth} -T {args.seconds}"],
            "first_action.abc.log", args.seconds + 300)
acts = re.search(r"asserted in frame (\d+)", found)
if not acts:
    if re.search(rf"No output asserted in {args.depth} frames", found):
        print(f"mutant-equivalence: PASS, {args.mutant}: the mutated value equals the value as written in the first "
              f"{args.depth} cycles after reset, so no output can differ")
        sys.exit(0)
    fail(f"no first cycle found and the search did not reach {args.depth} cycles, see first_action.abc.log")
arm = int(acts.group(1))

def cut_data(source, target):
    """Give every data register a multiplexer that loads a value from the input cut_value while cut is high."""
    pattern = re.compile("^(" + "|".join(DATA) + r")( \[\d+\])?$")
    d_connect, q_connect = "    connect \\D ", "    connect \\Q "
    lines = source.read_text().split("\n")
    kept, wires, cells, count, i = [], [], [], 0, 0
    while i < len(lines):
        if lines[i].startswith("  cell $_FF_ "):
            d, q = lines[i + 1], lines[i + 2]
            if not (d.startswith(d_connect) and q.startswith(q_connect)):
                fail(f"unexpected flip-flop in the core's netlist: {lines[i:i + 3]}")
            if pattern.match(q[len(q_connect):]):
                kept += [lines[i], f"    connect \\D $cut_d{count}", q]
                wires.append(f"  wire $cut_d{count}")
                cells += [f"  cell $_MUX_ $cut_mux{count}", "    connect \\A " + d[len(d_connect):],
                          f"    connect \\B \\cut_value [{count}]", "    connect \\S \\cut",
                          f"    connect \\Y $cut_d{count}", "  end"]
                count += 1
                i += 3
                continue
        kept.append(lines[i])
        i += 1
    text = "\n".join(kept)
    last = list(re.finditer(r"^  wire .*(?:input|output) (\d+) .*$", text, re.MULTILINE))[-1]
    ports = [f"  wire input {int(last.group(1)) + 1} \\cut",
             f"  wire width {count} input {int(last.group(1)) + 2} \\cut_value"]
    anchor = last.end() + 1
    text = text[:anchor] + "\n".join(ports + wires) + "\n" + text[anchor:]
    end = text.rindex("\nend")
    target.write_text(text[:end] + "\n" + "\n".join(cells) + text[end:])
    return count


def unrolled(depth):
    """The miter unrolled from reset to the depth, structurally hashed; its size in AND nodes."""
    found = run(["yosys-abc", "-c", f"read_aiger equivalence.aig; strash; frames -F {depth} -i; strash; orpos; "
                 f"print_stats; write_aiger unrolled_{depth}.aig"], f"unrolled_{depth}.log", 1800)
    size = re.search(r"and =\s*(\d+)", found)
    if not size:
        fail(f"no size of the miter unrolled to {depth} cycles, see unrolled_{depth}.log")
    return int(size.group(1))


# 2. both copies with their data cut to shared free values in cycle ARM
registers = cut_data(work / "core.il", work / "core_cut.il")
if registers == 0:
    fail("no data register found in the core's netlist")
text = (work / "equivalence.ys").read_text()
text = text.replace("read_rtlil core.il", "read_rtlil core_cut.il")
text = text.replace("read_verilog -formal equivalence.v",
                    f"read_verilog -formal -DWIDTH={width} -DARM={arm} -DDATA={registers} equivalence.v")
(work / "equivalence.ys").write_text(text)
run(["yosys", "-q", "-l", "equivalence.yosys.log", "equivalence.ys"], "equivalence.out", 1200)

# 3. the first cycle in which an output can depend on the mutant at all: before it, the unrolled miter hashes to a
# constant
low, high = arm, args.depth
if unrolled(high) == 0:
    print(f"mutant-equivalence: PASS, {args.mutant}: the mutant first acts in cycle {arm} after reset, and no output "
          f"depends on it in the first {args.depth} cycles")
    sys.exit(0)
while high - low > 1:
    middle = (low + high) // 2
    if unrolled(middle) == 0:
        low = middle
    else:
        high = middle
print(f"mutant-equivalence: {args.mutant}: the mutant first acts in cycle {arm} after reset, and an output can "
      f"depend on it from cycle {high - 1} on; {registers} data registers cut in cycle {arm}")

# 4. SAT sweeping of the miter unrolled to the depth
proved = run(["yosys-abc", "-c", f"read_aiger unrolled_{args.depth}.aig; dc2; print_stats; iprove -v"],
             "equivalence.abc.log", args.seconds)
minutes = (time.time() - started) / 60
if re.search(r"^UNSATISFIABLE", proved, re.MULTILINE):
    print(f"mutant-equivalence: PASS, {args.mutant}: no output differs from the design as written in any of the first "
          f"{args.depth} cycles ({minutes:.0f} min)")
    sys.exit(0)
if re.search(r"^SATISFIABLE", proved, re.MULTILINE):
    fail(f"an output differs from the design as written within the first {args.depth} cycles ({minutes:.0f} min)")
fail(f"undecided within {args.seconds} s, see {work / 'equivalence.abc.log'}")
