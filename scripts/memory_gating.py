"""Judge the memory clock-gating runs: every bench run passed and every memory matched its twin."""

import re
import sys

PROBE = re.compile(r"^memory-gating: (\S+) (\d+) cycles, (\d+) accesses, (\d+) gated clock edges, (\d+) mismatches$")
MEMORIES = 9


def main(paths):
    problems = []
    accesses = 0
    cycles = 0
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            problems.append(f"cannot read {path}: {error}")
            continue
        if "BENCH PASS" not in lines:
            problems.append(f"{path}: no BENCH PASS")
        probes = [PROBE.match(line) for line in lines if line.startswith("memory-gating: ")]
        if any(line.startswith("memory-gating: FAIL") for line in lines):
            problems.append(f"{path}: a memory failed")
        found = [match for match in probes if match]
        if len(found) != MEMORIES:
            problems.append(f"{path}: {len(found)} memory summaries, not {MEMORIES}")
        for match in found:
            name, run_cycles, run_accesses, edges, mismatches = match.groups()
            if int(mismatches) or int(edges) != int(run_accesses):
                problems.append(f"{path}: {name} {mismatches} mismatches, {edges} edges for {run_accesses} accesses")
            accesses += int(run_accesses)
            cycles += int(run_cycles)
    if not paths:
        problems.append("no run logs")
    for problem in problems:
        print(f"memory-gating: {problem}")
    if problems:
        print(f"memory-gating: FAIL, {len(problems)} problems in {len(paths)} runs")
        return 1
    print(f"memory-gating: PASS, {len(paths)} runs, {MEMORIES} memories each, read data equal to the free-running "
          f"twin in every cycle, the gate open in exactly the {accesses} access cycles of {cycles} memory cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
