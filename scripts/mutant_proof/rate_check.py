#!/usr/bin/env python3
"""Check that the rate unit ignores the pivot event's fields in cycles in which the event's valid bit is low.

Two copies of lmus_rate share every input but the pivot event's fields, which are equal while piv_valid is high and
free in each copy otherwise (rate_check.v); the core reset is asserted in the first cycle and free from the second on,
scan_en is held low, and registers without a reset, the throughput table's words among them, start at zero in both
copies. Their outputs must be equal in every cycle. Yosys writes one AIGER model (rate_check.ys). Then:
1. An induction step with an invariant written here from the register names: every register of one copy equals its
   twin in the other, except the pivot, log, table and rate stages' data registers, which equal their twins only
   while their stage's valid bit is high. The initial state (every register zero in both copies) keeps it. One cycle
   of the model, with the second copy's registers given their twins' values where the invariant makes them equal,
   becomes one combinational AIG whose output is high where the check's output is high in that cycle or the next
   state breaks the invariant; ABC's iprove decides whether that output can be high. If not, no reachable state
   breaks the check: the property holds without bound. If it can, the check fails, and ABC's bmc3 searches the first
   SEARCH cycles after reset for a difference, to give its cycle.
With --depth the proof is replaced by ABC's bmc3 to that many cycles.

With --bad, the copy of the rate unit sets the log stage's valid bit in reset instead of clearing it, so that a pivot
field loaded during reset reaches the rate sums: the check must then find a difference.
"""
import argparse
import pathlib
import time
import re
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
SOURCES = [
    "sim/ICGx1_ASAP7_75t_R.v",
    "sim/fakeram7_256x32.v",
    "rtl/lmus_tables_pkg.sv",
    "rtl/lmus_clock_gate.sv",
    "rtl/lmus_sram_256x32.sv",
    "rtl/lmus_rate.sv",
]
CLEARED = "      log_valid_q   <= 1'b0;\n"
SEARCH = 20
# data registers of each pipeline stage, which equal their twins only while the stage's valid bit is high
STAGES = {
    "piv_valid_q": r"piv_(set|sub|step|pos|d|s2)_q",
    "log_valid_q": r"log_(set|sub|rank|pos|positive|d_exponent|s2_exponent|d_index|s2_index)_q",
    "table_valid_q": r"table_(set|sub|rank|pos|positive|d_exponent|s2_exponent|d_fraction|s2_fraction)_q",
    "rate_valid_q": r"rate_(set|sub|rank|pos)_q|rate_q",
}

parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True)
parser.add_argument("--seconds", type=int, required=True, help="budget of the proof")
parser.add_argument("--bad", action="store_true", help="the log stage's valid bit set in reset")
parser.add_argument("--depth", type=int, help="a bounded search to this many cycles from reset instead of the proof")
args = parser.parse_args()
name = ("rate-check-bad" if args.bad else "rate-check") + (f"-{args.depth}" if args.depth else "")


def fail(message):
    print(f"rate-check: FAIL, {name}: {message}")
    sys.exit(1)


work = pathlib.Path(args.work).resolve() / name
shutil.rmtree(work, ignore_errors=True)
work.mkdir(parents=True)
for source in SOURCES:
    shutil.copy(ROOT / source, work)
for script in ("rate_check.v", "rate_check.ys"):
    shutil.copy(HERE / script, work)
if args.bad:
    rate = (work / "lmus_rate.sv").read_text()
    if rate.count(CLEARED) != 1:
        fail("the log stage's valid bit is not cleared in reset exactly once in lmus_rate.sv")
    (work / "lmus_rate.sv").write_text(rate.replace(CLEARED, CLEARED.replace("1'b0", "1'b1")))

if subprocess.run(["yosys", "-q", "-l", "rate_check.log", "rate_check.ys"], cwd=work,
                  capture_output=True).returncode != 0:
    fail(f"no model, see {work / 'rate_check.log'}")

def abc(engine, log):
    script = f"read_aiger rate_check.aig; strash; print_stats; scorr; dc2; print_stats; {engine}"
    try:
        run = subprocess.run(["yosys-abc", "-c", script], cwd=work, capture_output=True, text=True,
                             timeout=args.seconds + 1800)
    except subprocess.TimeoutExpired:
        fail(f"no answer within {args.seconds + 1800} s")
    (work / log).write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        fail(f"ABC stopped with code {run.returncode}, see {work / log}")
    failed = re.search(r"asserted in frame (\d+)", run.stdout)
    if failed:
        fail(f"an output of the rate unit depends on a pivot field without its valid bit, in cycle "
             f"{failed.group(1)} after reset")
    reached = re.search(r"No output (?:failed|asserted) in (\d+) frames", run.stdout)
    return int(reached.group(1)) if reached else 0


if args.depth:
    if abc(f"bmc3 -F {args.depth} -T {args.seconds}", "bmc.log") < args.depth:
        fail(f"the search did not reach {args.depth} cycles, see {work / 'bmc.log'}")
    print(f"rate-check: PASS, {name}: the rate unit's outputs do not depend on the pivot event's fields in cycles "
          f"with the event's valid bit low, in the first {args.depth} cycles after reset")
    sys.exit(0)


# the model as written by Yosys, with the names of its registers
data = (work / "rate_check.aig").read_bytes()
header, rest = data.split(b"\n", 1)
fields = header.split()
counts = [int(field) for field in fields[1:]]
if fields[0] != b"aig" or len(counts) not in (5, 9) or any(counts[6:]):
    fail(f"not a binary AIGER file without constraints or fairness: {header.decode(errors='replace')}")
m, i, l, o, a = counts[:5]
# the check is the one output, or the one bad-state property of AIGER 1.9
o += counts[5] if len(counts) > 5 else 0
lines = rest.split(b"\n", l + o)
latch_next = []
for line in lines[:l]:
    words = line.split()
    if len(words) > 1 and words[1] != b"0":
        fail("a register does not start at zero")
    latch_next.append(int(words[0]))
if o != 1:
    fail(f"the model has {o} outputs and properties, not one")
bad = int(lines[l])
binary = lines[l + o]
names = {}
for line in (work / "rate_check.aim").read_text().splitlines():
    kind, number, bit, label = line.split(" ", 3)
    if kind == "latch":
        names.setdefault(f"{label}[{bit}]", int(number))
pairs = {}
for label, first in names.items():
    twin = None
    if label.startswith("u_a."):
        twin = "u_b." + label[4:]
    else:
        base, _, bit = label.rpartition("[")
        if base.endswith("_a") and "." not in base:
            twin = base[:-2] + "_b[" + bit
    if twin is None:
        continue
    if twin not in names:
        fail(f"register {label} has no twin {twin}")
    if pairs.setdefault(first, names[twin]) != names[twin]:
        fail(f"register {label} has two twins")
paired = set(pairs) | set(pairs.values())
unpaired = [label for label, number in names.items() if number not in paired]
if unpaired != ["started[0]"]:
    fail(f"registers without a twin: {unpaired[:5]}")


aliases = {}
for label, number_ in names.items():
    aliases.setdefault(number_, []).append(label)


def stage_of(register):
    """The valid register's name of the stage whose data register this is, under any of its names, or None."""
    found = set()
    for label in aliases[register]:
        plain = re.sub(r"^u_a\.", "", label).rsplit("[", 1)[0]
        for valid, pattern in STAGES.items():
            if re.fullmatch(pattern, plain):
                found.add(valid)
    if len(found) > 1:
        fail(f"register {aliases[register][0]} belongs to two stages")
    return found.pop() if found else None


# one cycle of the model as a combinational AIG: the inputs, every register of the first copy and of neither copy,
# and the second copy's stage data registers as free values, are inputs. A register of the second copy is its twin's
# value, and a stage data register its twin's value while the twin's stage valid bit is high, so that every state
# that keeps the invariant, and only those, is an assignment. The one output is high where the check's output is high
# in that cycle or the next state breaks the invariant.
label_of = {}
for label, number_ in names.items():
    label_of.setdefault(number_, label)
valid_state = {}
for first, second in pairs.items():
    plain = re.sub(r"^u_a\.", "", label_of[first]).rsplit("[", 1)[0]
    if plain in STAGES:
        valid_state[plain] = first
if sorted(valid_state) != sorted(STAGES):
    fail(f"valid registers not found: {sorted(set(STAGES) - set(valid_state))}")
second_of = {second: first for first, second in pairs.items() if second != first}
guard_of = {}
for first, second in pairs.items():
    valid = stage_of(first)
    if valid is not None and second != first:
        guard_of[second] = valid_state[valid]

ands = []
new_inputs = i
mapping = [0] * (m + 1)
for k in range(1, i + 1):
    mapping[k] = 2 * k
free_inputs = []
for n in range(l):
    if n in second_of and n not in guard_of:
        continue
    new_inputs += 1
    mapping[i + 1 + n] = 2 * new_inputs
    if n in guard_of:
        free_inputs.append(n)
next_variable = new_inputs


def remap(value):
    return mapping[value >> 1] ^ (value & 1)


def gate(x, y):
    global next_variable
    if x == 0 or y == 0:
        return 0
    if x == 1:
        return y
    if y == 1:
        return x
    next_variable += 1
    ands.append((2 * next_variable, x, y))
    return 2 * next_variable


def either(x, y):
    return gate(x ^ 1, y ^ 1) ^ 1


def choose(select, when_high, when_low):
    return either(gate(select, when_high), gate(select ^ 1, when_low))


def differ(x, y):
    return either(gate(x, y ^ 1), gate(x ^ 1, y))


for n in range(l):
    if n in second_of:
        twin = mapping[i + 1 + second_of[n]]
        if n in guard_of:
            mapping[i + 1 + n] = choose(mapping[i + 1 + guard_of[n]], twin, mapping[i + 1 + n])
        else:
            mapping[i + 1 + n] = twin
position = 0


def number():
    """The next number of the binary AND section."""
    global position
    result, shift = 0, 0
    while True:
        byte = binary[position]
        position += 1
        result |= (byte & 0x7F) << shift
        if not byte & 0x80:
            return result
        shift += 7


for k in range(a):
    lhs = 2 * (i + l + 1 + k)
    rhs0 = lhs - number()
    rhs1 = rhs0 - number()
    mapping[lhs >> 1] = gate(remap(rhs0), remap(rhs1))
broken_outputs = [remap(bad)]
broken_names = ["the check's output"]
conditional = 0
for first, second in sorted(pairs.items()):
    if first == second:
        continue
    valid = stage_of(first)
    difference = differ(remap(latch_next[first]), remap(latch_next[second]))
    if valid is not None:
        conditional += 1
        difference = gate(remap(latch_next[valid_state[valid]]), difference)
    broken_outputs.append(difference)
    broken_names.append(label_of[first])
output = 0
for value in broken_outputs:
    output = either(output, value)
encoded = bytearray(f"aig {next_variable} {new_inputs} 0 1 {len(ands)}\n{output}\n".encode())
for lhs, x, y in ands:
    x, y = max(x, y), min(x, y)
    for delta in (lhs - x, x - y):
        while delta >= 0x80:
            encoded.append(delta & 0x7F | 0x80)
            delta >>= 7
        encoded.append(delta)
(work / "step.aig").write_bytes(bytes(encoded))
# the same cycle with one output for each way to break it, so that a failed step can name where
encoded = bytearray(f"aig {next_variable} {new_inputs} 0 {len(broken_outputs)} {len(ands)}\n".encode())
encoded += "".join(f"{value}\n" for value in broken_outputs).encode()
for lhs, x, y in ands:
    x, y = max(x, y), min(x, y)
    for delta in (lhs - x, x - y):
        while delta >= 0x80:
            encoded.append(delta & 0x7F | 0x80)
            delta >>= 7
        encoded.append(delta)
(work / "step_each.aig").write_bytes(bytes(encoded))
(work / "step_each.txt").write_text("\n".join(broken_names) + "\n")
print(f"rate-check: {name}: {len(pairs)} register pairs, {conditional} of them equal only while their stage is valid")

started = time.time()
try:
    step = subprocess.run(["yosys-abc", "-c", f"read_aiger step.aig; strash; print_stats; dc2; print_stats; "
                           f"iprove -v; print_stats"], cwd=work, capture_output=True, text=True,
                          timeout=args.seconds)
except subprocess.TimeoutExpired:
    fail(f"the induction step took more than {args.seconds} s")
(work / "step.log").write_text(step.stdout + step.stderr)
if step.returncode == 0 and re.search(r"^UNSATISFIABLE", step.stdout, re.MULTILINE):
    print(f"rate-check: PASS, {name}: the rate unit's outputs do not depend on the pivot event's fields in cycles "
          f"with the event's valid bit low, without bound (induction step {time.time() - started:.0f} s)")
    sys.exit(0)
if step.returncode == 0 and re.search(r"^SATISFIABLE", step.stdout, re.MULTILINE):
    # a search from reset places a real difference in its cycle, if there is one within SEARCH cycles
    abc(f"bmc3 -F {SEARCH} -T {args.seconds}", "bmc.log")
    fail(f"the invariant is not inductive: a state that keeps it breaks the check or the invariant in the next "
         f"cycle, see {work / 'step.log'}")
fail(f"the induction step gave no answer, see {work / 'step.log'}")
