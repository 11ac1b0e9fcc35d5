#!/usr/bin/env python3
"""Compare the outputs of one mutant of the sequencer with those of the design as written, cycle by cycle, to a depth.

The model is the loader, both lanes, the register file, the pivot unit and the sequencer, wired as in the block's
top (core_model.py), with the rest of the block as free inputs and scan_en held low. The lanes' and the pivot unit's
multipliers, and with the options three more pure functions of the data path, are cut out (free_products.py): each
value is a free one tied only by the rules that a function keeps (consistency.py). All steps start from reset:
1. first_action: on one copy with the mutant on and the products free, the first cycle ARM in which the mutated
   value can differ from the value as written. Before ARM the mutant acts as the design as written.
2. equivalence: two copies of one netlist, the mutant off in the first and on from ARM in the second, the core reset
   asserted in the first cycle only (with --reset-free, free after it, alike in both copies). In cycle ARM the data
   registers of both take one shared free value each, which only adds behaviour. With --qualified the pivot event's
   fields are compared only in cycles in which the original's pivot event is valid (make rate-check shows that its one
   reader ignores them otherwise).
3. the miter unrolled to the depth and structurally hashed: if no output is left, none can depend on the mutant.
4. a SAT solver on the unrolled miter (Kissat with three settings side by side, or MiniSat inside ABC): no output
   may differ in any cycle. A difference is replayed on the unrolled miter and placed in its first cycle.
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

# the pivot event's fields, which the rate unit loads only with the event's valid bit or the core reset
QUALIFIED = ["piv_set", "piv_sub", "piv_step", "piv_pos", "piv_d", "piv_s2"]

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
parser.add_argument("--window", type=int, default=2, help="cycles back in which a product is looked up")
parser.add_argument("--lane-results", action="store_true",
                    help="cut each lane's result computation out too, as a function of its product stage")
parser.add_argument("--solver", choices=("kissat", "minisat"), default="kissat",
                    help="Kissat (three settings side by side) on a CNF that this script writes, or MiniSat inside "
                         "ABC (dsat)")
parser.add_argument("--pivot-functions", action="store_true",
                    help="cut each pivot pipe's scaled value and diagonal update out too, as functions of its registers")
parser.add_argument("--reset-free", action="store_true",
                    help="the core reset free after the first cycle, in both copies alike")
parser.add_argument("--qualified", action="store_true",
                    help="compare the pivot event's fields only in cycles with the original's pivot event valid, "
                         "since the rate unit, which alone reads them, ignores them otherwise (make rate-check)")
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
for name in ("word.ys", "core.ys", "wrap.ys", "first_action.v"):
    shutil.copy(HERE / name, work)
width = run([sys.executable, str(HERE / "core_model.py"), str(ROOT / "rtl/lmus.sv"), "core.sv"], "core_model.log",
            60).strip()
if not width.isdigit():
    fail(f"no output width from core_model.py: {width!r}")
run([sys.executable, str(HERE / "mutate.py"), "--armed", args.mutant, str(ROOT / "rtl/lmus_seq.sv"), "seq_mutant.sv"],
    "mutate.log", 60)

# one netlist of the core with its multipliers cut out, read by both checks
cut = []
if args.lane_results:
    # keep the saturation out of the result registers' synchronous reset, so that their next value is one signal
    word = (work / "word.ys").read_text()
    if word.count("\nopt -fast\n") != 1:
        fail("word.ys has not one 'opt -fast' line")
    (work / "word.ys").write_text(word.replace("\nopt -fast\n", "\nopt -fast -nosdff\n"))
    cut = ["--lane-results"]
if args.pivot_functions:
    cut.append("--pivot-functions")
run(["yosys", "-q", "-l", "word.yosys.log", "word.ys"], "word.out", 1200)
run([sys.executable, str(HERE / "free_products.py"), "word.il", "word_free.il", "products.json"] + cut,
    "free_products.log", 60)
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


# 2. both copies with their data cut to shared free values in cycle ARM, and their products tied by consistency
registers = cut_data(work / "core.il", work / "core_cut.il")
if registers == 0:
    fail("no data register found in the core's netlist")
options = ["--reset-free"] if args.reset_free else []
if args.qualified:
    sys.path.insert(0, str(HERE))
    import core_model  # noqa: E402
    fields = core_model.offsets()
    valid = fields["piv_valid"][0]
    for name in QUALIFIED:
        low, field_width = fields[name]
        options += ["--qualified", f"{valid}:{low}:{field_width}"]
run([sys.executable, str(HERE / "consistency.py"), "products.json", "equivalence.v", "--window", str(args.window)]
    + options, "consistency.log", 60)
text = (work / "equivalence.ys").read_text()
text = text.replace("read_rtlil core.il", "read_rtlil core_cut.il")
text = text.replace("read_verilog -formal equivalence.v",
                    f"read_verilog -formal -DWIDTH={width} -DARM={arm} -DDATA={registers} equivalence.v")
(work / "equivalence.ys").write_text(text)
run(["yosys", "-q", "-l", "equivalence.yosys.log", "equivalence.ys"], "equivalence.out", 1200)
print(f"mutant-equivalence: {args.mutant}: the mutant first acts in cycle {arm} after reset; {registers} data "
      f"registers cut in cycle {arm}; products looked up {args.window} cycles back")

# 3. the miter unrolled from reset to the depth, one output per cycle, structurally hashed
found = run(["yosys-abc", "-c", f"read_aiger equivalence.aig; strash; frames -F {args.depth} -i; strash; "
             f"print_stats; write_aiger cycles.aig; orpos; strash; print_stats; write_aiger unrolled.aig"],
            "unrolled.log", 1800)
sizes = re.findall(r"and =\s*(\d+)", found)
if len(sizes) != 2:
    fail(f"no size of the miter unrolled to {args.depth} cycles, see {work / 'unrolled.log'}")
header, first = (work / "unrolled.aig").read_bytes().split(b"\n")[:2]
if header.split()[3:5] != [b"0", b"1"]:
    fail(f"the unrolled miter has not one output and no registers: {header.decode(errors='replace')}")
if int(sizes[1]) == 0 and first.strip() == b"0":
    print(f"mutant-equivalence: PASS, {args.mutant}: no output depends on the mutant in the first {args.depth} "
          f"cycles after reset (the unrolled miter hashes to a constant 0)")
    sys.exit(0)
print(f"mutant-equivalence: {args.mutant}: the miter unrolled to {args.depth} cycles holds {sizes[1]} AND nodes")


def evaluate(aiger, values):
    """The outputs of a binary AIGER file without latches for one assignment of its inputs."""
    data = aiger.read_bytes()
    header, rest = data.split(b"\n", 1)
    m, i, l, o, a = (int(field) for field in header.split()[1:6])
    if l != 0 or len(values) != i:
        fail(f"{aiger.name}: {l} latches and {i} inputs, {len(values)} values")
    lines = rest.split(b"\n", o)
    outputs, binary = [int(line) for line in lines[:o]], lines[o]
    value = bytearray(2 * (m + 1))
    for k in range(i):
        value[2 * (k + 1)] = values[k]
        value[2 * (k + 1) + 1] = 1 - values[k]
    value[1] = 1
    position = 0

    def number():
        nonlocal position
        result, shift = 0, 0
        while True:
            byte = binary[position]
            position += 1
            result |= (byte & 0x7F) << shift
            if not byte & 0x80:
                return result
            shift += 7

    for k in range(a):
        lhs = 2 * (i + 1 + k)
        rhs0 = lhs - number()
        rhs1 = rhs0 - number()
        value[lhs] = value[rhs0] & value[rhs1]
        value[lhs + 1] = 1 - value[lhs]
    return [value[literal] for literal in outputs]


# 4. a SAT solver on the unrolled miter
def write_cnf(aiger, target):
    """Tseitin clauses of a binary AIGER file without latches, its one output asserted. AIGER variable v is CNF
    variable v, so the inputs are variables 1 to I; variable M + 1 stands for the constant and is held false."""
    data = aiger.read_bytes()
    header, rest = data.split(b"\n", 1)
    m, i, l, o, a = (int(field) for field in header.split()[1:6])
    if l != 0 or o != 1:
        fail(f"{aiger.name}: {l} latches and {o} outputs, not none and one")
    output_line, binary = rest.split(b"\n", 1)
    constant = m + 1

    def literal(value):
        variable = value >> 1
        if variable == 0:
            variable = constant
        return -variable if value & 1 else variable

    position = 0

    def number():
        nonlocal position
        result, shift = 0, 0
        while True:
            byte = binary[position]
            position += 1
            result |= (byte & 0x7F) << shift
            if not byte & 0x80:
                return result
            shift += 7

    clauses = [f"{-constant} 0", f"{literal(int(output_line))} 0"]
    for k in range(a):
        lhs = 2 * (i + 1 + k)
        rhs0 = lhs - number()
        rhs1 = rhs0 - number()
        y, x0, x1 = lhs >> 1, literal(rhs0), literal(rhs1)
        clauses += [f"{-y} {x0} 0", f"{-y} {x1} 0", f"{y} {-x0} {-x1} 0"]
    target.write_text(f"p cnf {constant} {len(clauses)}\n" + "\n".join(clauses) + "\n")
    return i


if args.solver == "kissat":
    inputs = write_cnf(work / "unrolled.aig", work / "unrolled.cnf")
    # three runs side by side, with the solver's default settings, those tuned to find a difference and those tuned
    # to rule it out; the first answer counts
    runs = {}
    for preset in ("default", "sat", "unsat"):
        log = (work / f"equivalence.kissat_{preset}.log").open("w")
        options = [] if preset == "default" else [f"--{preset}"]
        try:
            runs[preset] = subprocess.Popen(["kissat", "-q"] + options + [f"--time={args.seconds}", "unrolled.cnf"],
                                            cwd=work, stdout=log, stderr=subprocess.STDOUT, text=True)
        except FileNotFoundError:
            fail("kissat is not installed")
    answer, solving = None, time.time()
    while answer is None and time.time() - solving < args.seconds + 120:
        time.sleep(5)
        for preset, process in runs.items():
            if process.poll() in (10, 20):
                answer = preset
                break
        if answer is None and all(process.poll() is not None for process in runs.values()):
            break
    for process in runs.values():
        if process.poll() is None:
            process.kill()
        process.wait()
    if answer is None:
        codes = ", ".join(f"{preset} {process.returncode}" for preset, process in runs.items())
        fail(f"undecided within {args.seconds} s (codes {codes}), see {work}/equivalence.kissat_*.log")
    code = runs[answer].returncode
    output = (work / f"equivalence.kissat_{answer}.log").read_text()
    status = re.findall(r"^s (\S+)", output, re.MULTILINE)
    minutes = (time.time() - started) / 60
    if status == ["UNSATISFIABLE"] and code == 20:
        print(f"mutant-equivalence: PASS, {args.mutant}: no output differs from the design as written in any of the "
              f"first {args.depth} cycles ({minutes:.0f} min, Kissat)")
        sys.exit(0)
    if status == ["SATISFIABLE"] and code == 10:
        model = set()
        for line in output.splitlines():
            if line.startswith("v "):
                model.update(int(word) for word in line.split()[1:] if word != "0")
        bits = [1 if k in model else 0 for k in range(1, inputs + 1)]
        if any(k not in model and -k not in model for k in range(1, inputs + 1)):
            fail("the solver's model leaves an input without a value")
        (work / "difference.cex").write_text("".join(map(str, bits)) + "\n")
        differs = [cycle for cycle, bit in enumerate(evaluate(work / "cycles.aig", bits)) if bit]
        if not differs:
            fail(f"the solver's difference does not replay on the unrolled miter, see {work / 'difference.cex'}")
        fail(f"an output differs from the design as written in cycle {differs[0]} after reset ({minutes:.0f} min, "
             f"Kissat), see {work / 'difference.cex'}")
    fail(f"the solver's answer is not read (code {code}), see {work}/equivalence.kissat_{answer}.log")

# MiniSat inside ABC
proved = run(["yosys-abc", "-c", "read_aiger unrolled.aig; dsat -v; write_cex -n difference.cex"],
             "equivalence.abc.log", args.seconds)
minutes = (time.time() - started) / 60
if re.search(r"^UNSATISFIABLE", proved, re.MULTILINE):
    print(f"mutant-equivalence: PASS, {args.mutant}: no output differs from the design as written in any of the first "
          f"{args.depth} cycles ({minutes:.0f} min)")
    sys.exit(0)
if re.search(r"^SATISFIABLE", proved, re.MULTILINE):
    bits = [int(word.split("=")[-1]) for word in (work / "difference.cex").read_text().split() if "=" in word]
    differs = [cycle for cycle, bit in enumerate(evaluate(work / "cycles.aig", bits)) if bit]
    if not differs:
        fail(f"the solver's difference does not replay on the unrolled miter, see {work / 'difference.cex'}")
    fail(f"an output differs from the design as written in cycle {differs[0]} after reset ({minutes:.0f} min), "
         f"see {work / 'difference.cex'}")
fail(f"undecided within {args.seconds} s, see {work / 'equivalence.abc.log'}")
