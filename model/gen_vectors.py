# generates every test vector case under tests/cases and their README.rst, seeded and deterministic
import sys
from collections import Counter
from pathlib import Path

import numpy as np

from lmus_model import (POOL_SIZE, START_CODE, SUBBANDS, block_beats, command_word, pool_entry,
                        read_case, run_case, subband)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
NONE = 0xFFFFFFFF
WORK_LIMIT = 30
EXTREME_EVENTS = ["column_sat_high", "column_sat_low", "product_sat_high", "diag_sat_low", "entry_sat_high",
                  "entry_sat_low", "negate_sat_high", "load_conjugate_min", "pivot_zero", "pivot_negative",
                  "rate_cap", "rate_floor"]


def group_cost(n):
    return n * (n + 1) // 2 + 2 + 11 + 15 * (n - 1)


def pack_pool(tables):
    words = []
    for table in tables:
        for q in range(4):
            words.append(sum(int(table[4 * q + i]) << (8 * i) for i in range(4)))
    return words


class Case:
    def __init__(self, name, seed, purpose):
        self.name = name
        self.purpose = purpose
        self.rng = np.random.default_rng(seed)
        self.beats = []
        self.commands = []
        self.pool = self.random_pool()
        self.pool2 = None
        self.switch_at = None
        self.tput = [int(w) for w in self.rng.integers(205, 16384, 256)]
        self.tput = [w | int(self.rng.integers(0, 1 << 16)) << 16 for w in self.tput]
        self.workload_groups = 0
        self.gains = 10 ** (-self.rng.uniform(0, 6, POOL_SIZE) / 10)
        weak = self.rng.choice(POOL_SIZE, 6, replace=False)
        self.gains[weak] = 10 ** (-self.rng.uniform(30, 40, 6) / 10)
        self.cluster = self.rng.integers(0, 4, POOL_SIZE)
        self.correlation = self.rng.uniform(0, 0.6, POOL_SIZE)
        self.tag = 0
        self.outcomes = None
        self.events = Counter()

    def random_pool(self):
        return pack_pool([self.rng.choice(256, POOL_SIZE, replace=False) for _ in range(4)])

    # gram data

    def realistic(self, antennas=64):
        common = (self.rng.standard_normal((antennas, 4)) + 1j * self.rng.standard_normal((antennas, 4)))
        own = (self.rng.standard_normal((antennas, POOL_SIZE)) + 1j * self.rng.standard_normal((antennas, POOL_SIZE)))
        rho = self.correlation
        channel = (np.sqrt(1 - rho) * own + np.sqrt(rho) * common[:, self.cluster]) / np.sqrt(2)
        channel *= np.sqrt(self.gains)
        gram = channel.conj().T @ channel
        gram *= self.rng.uniform(0.75, 0.95) * 32767 / np.max(gram.real.diagonal())
        snr_db = self.rng.uniform(20, 35)
        sigma2 = max(1, int(round(np.max(gram.real.diagonal()) / 10 ** (snr_db / 10))))
        entries = []
        for i in range(POOL_SIZE):
            for j in range(i, POOL_SIZE):
                value = gram[i, j]
                entries.append((int(np.clip(np.round(value.real), -32768, 32767)),
                                0 if i == j else int(np.clip(np.round(value.imag), -32768, 32767))))
        return entries, sigma2

    def block(self, subband_index, slot, sigma2, entries, code=START_CODE):
        exponent = int(self.rng.integers(0, 32))
        self.beats += block_beats(subband_index, slot, sigma2, entries, exponent, code)

    def slot(self, slot, skip=()):
        for b in range(SUBBANDS):
            entries, sigma2 = self.realistic()
            if b not in skip:
                self.block(b, slot, sigma2, entries)

    # commands

    def command(self, slot, indices, n=None, reserved=0):
        self.commands.append(command_word(slot, indices, self.tag, n, reserved))
        self.tag = (self.tag + 1) & 0xFF

    def group(self, slot, n=None):
        n = int(self.rng.integers(1, 9)) if n is None else n
        self.command(slot, [int(x) for x in self.rng.choice(POOL_SIZE, n, replace=False)])

    def marker(self, slot):
        self.command(slot, [], n=0)

    # output

    def solve(self):
        self.outcomes, self.packets = run_case(self.beats, self.commands, self.pool, self.tput,
                                               self.pool2 or self.pool, self.switch_at, self.events)
        return self.outcomes

    def work(self):
        groups = [item for item in self.outcomes if item.kind == "group"]
        return sum(group_cost(item.command.n) for item in groups) / group_cost(8)

    def write(self):
        if self.outcomes is None:
            self.solve()
        if self.work() > WORK_LIMIT:
            raise ValueError(f"{self.name}: {self.work():.1f} eight-user groups of work")
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        results = [(int(i == 5), beat) for packet in self.packets for i, beat in enumerate(packet)]
        switch = NONE if self.switch_at is None else self.switch_at
        counts = [len(self.beats), len(self.commands), len(results), switch, self.workload_groups, 0, 0, 0]
        files = {
            "counts.hex": [f"{value:08x}" for value in counts],
            "gram.hex": [f"{last:01x}{data:032x}" for last, data in self.beats],
            "cmd.hex": [f"{word:016x}" for word in self.commands],
            "res.hex": [f"{last:01x}{beat:016x}" for last, beat in results],
            "pool.hex": [f"{word:08x}" for word in self.pool],
            "pool2.hex": [f"{word:08x}" for word in (self.pool2 or self.pool)],
            "tput.hex": [f"{word:08x}" for word in self.tput],
        }
        for name, lines in files.items():
            (folder / name).write_text("\n".join(lines) + "\n")

        # read back and run again
        case = read_case(folder)
        _, packets = run_case(case["beats"], case["commands"], case["pool"], case["tput"], case["pool2"],
                              case["switch_at"], sweep=False)
        if [beat for packet in packets for beat in packet] != [data for _, data in case["results"]]:
            raise ValueError(f"{self.name}: files do not reproduce the results")

    def summary(self):
        kinds = Counter(item.kind for item in self.outcomes)
        flags = Counter(name for item in self.outcomes for name in ("malformed", "old", "missing")
                        if getattr(item, name))
        return dict(beats=len(self.beats), commands=len(self.commands), groups=kinds["group"],
                    markers=kinds["marker"], errors=kinds["error"], work=self.work(), flags=flags)


# cases

def workload():
    case = Case("workload", 101, "sustained eight-user groups on two slots of Gram data, for the throughput figure "
                                 "and the power activity")
    case.slot(0)
    case.slot(1)
    for slot in (0, 1):
        for _ in range(12):
            case.group(slot, 8)
    case.workload_groups = 24
    return case


def random_case(name, seed, purpose, plan):
    case = Case(name, seed, purpose)
    for slot, groups in plan:
        case.slot(slot)
    for slot, groups in plan:
        if groups == 0:
            case.marker(slot)
        for _ in range(groups):
            case.group(slot)
    return case


def slots():
    case = Case("slots", 303, "slot changes under traffic: early commands, held and late blocks, a slot gap, "
                              "old commands, markers and the wrap of the slot count")
    a, b, c, d, e = 0xFFFE, 0xFFFF, 0x0000, 0x0003, 0x0004
    for slot in (a, b, c, d, e):
        case.slot(slot)
    for _ in range(3):
        case.group(a)
    case.group(b, 8)
    case.group(b)
    case.group(a)
    case.marker(b)
    case.group(b)
    case.marker(c)
    case.group(c, 8)
    case.group(c)
    case.group(b)
    case.group(c)
    case.group(d)
    case.group(c)
    case.marker(c)
    case.group(d, 8)
    case.marker(e)
    case.group(e)
    case.group(d)
    case.group(e, 8)
    return case


def pool():
    case = Case("pool", 404, "a pool-table switch between queued groups, with groups on all four table slots")
    for slot in range(4):
        case.slot(slot)
    for slot in range(4):
        for _ in range(4):
            if slot == 1 and case.switch_at is None and len(case.commands) == 6:
                case.switch_at = len(case.commands)
            case.group(slot)
    case.pool2 = case.random_pool()
    return case


def extreme_entries(rng, sigma2):
    corners = np.array([-32768, 32767, -32767, 0, 1, -1])
    entries = []
    for i in range(POOL_SIZE):
        for j in range(i, POOL_SIZE):
            parts = []
            for _ in range(2):
                if rng.random() < 0.5:
                    parts.append(int(rng.choice(corners)))
                else:
                    parts.append(int(rng.integers(-32768, 32768)))
            entries.append(tuple(parts))
    return entries, sigma2


def zero_pivot(entries, sigma2):
    # the second pivot of a pair does not depend on the second diagonal, so it is set to cancel exactly
    entries = list(entries)
    entries[pool_entry(0, 0)] = (30000, 0)
    entries[pool_entry(1, 1)] = (0, 0)
    for im in range(-9000, -8000):
        entries[pool_entry(0, 1)] = (20000, im)
        second = subband(entries, sigma2, [0, 1]).pivots[1]
        if second % 2 == 0:
            entries[pool_entry(1, 1)] = (-second // 2, 0)
            if subband(entries, sigma2, [0, 1]).pivots[1] == 0:
                return entries
    raise ValueError("no singular pair found")


BOUND_SIGMA2 = 200
TIE_USERS = [3, 7, 12]
BOUND_USERS = [0, 1, 2]


def bound_entries(entries, turn):
    entries = list(entries)

    # The pivot 65856 normalizes to x = 0x20280, in the first seed interval. B's coupling is one at which the last
    # bit of the mantissa moves B's remaining diagonal, and C is set to tie with it, so the order hangs on that bit.
    a, b, c = TIE_USERS
    entries[pool_entry(a, a)] = (65856 // 2 - BOUND_SIGMA2, 0)
    entries[pool_entry(b, b)] = (20000, 0)
    entries[pool_entry(a, b)] = (14466, 0)
    entries[pool_entry(a, c)] = (0, 0)
    entries[pool_entry(b, c)] = (0, 0)
    entries[pool_entry(c, c)] = (0, 0)
    remaining = subband(entries, BOUND_SIGMA2, [a, b]).pivots[1]
    if remaining % 2:
        raise ValueError("the tie needs an even remaining diagonal")
    entries[pool_entry(c, c)] = (remaining // 2 - BOUND_SIGMA2, 0)
    tie = subband(entries, BOUND_SIGMA2, TIE_USERS)
    if (tie.order, tie.pivots[1], tie.pivots[2]) != ([0, 1, 2], remaining, remaining):
        raise ValueError("no tie after the first pivot")

    # The pivot 16000 gives scaled entries of 524445, just past 2^19, which saturate to 131071. The column goes on
    # the real part of one user and the imaginary part of the other, swapped in every other subband.
    p, q, r = BOUND_USERS
    column = [(32010, 0), (0, -32010)]
    entries[pool_entry(p, p)] = (16000 // 2 - BOUND_SIGMA2, 0)
    entries[pool_entry(q, q)] = (6000, 0)
    entries[pool_entry(r, r)] = (6000, 0)
    entries[pool_entry(p, q)] = column[turn]
    entries[pool_entry(p, r)] = column[1 - turn]
    entries[pool_entry(q, r)] = (0, 0)
    return entries


def errors():
    case = Case("errors", 505, "malformed commands, bad headers, a dropped block, order of results around errors, "
                               "extreme values, the weak pair, a pivot tie that hangs on the reciprocal's last bit "
                               "and scaled columns just past their bound")
    rng = case.rng

    # slot 0 with bad and repeated headers
    for b in range(SUBBANDS):
        entries, sigma2 = case.realistic()
        if b == 2:
            case.block(b, 0, sigma2, entries, code=0x1234)
        if b == 4:
            case.block(b, 0, 0, entries)
        if b == 6:
            case.block(b, 0, -32768, entries)
        if b == 7:
            case.block(b, 5, sigma2, entries, code=0x35AC)
        case.block(b, 0, sigma2, entries)
        if b == 3:
            repeat, _ = case.realistic()
            case.block(b, 0, sigma2 // 2 + 1, repeat)

    # slot 1 with subband 5 dropped
    case.slot(1, skip=(5,))

    # slot 2 with extreme values
    extreme_groups = [[0, 1], [3, 9, 12], [15, 2, 7, 4, 11], [8, 6, 14, 10, 5, 13, 1, 0], [5, 2]]
    for attempt in range(200):
        blocks = []
        events = Counter()
        for b in range(SUBBANDS):
            sigma2 = [1, 1, 1, 32767, 1, int(rng.integers(1, 32768)), 1, 2][b]
            entries, sigma2 = extreme_entries(rng, sigma2)
            entries = zero_pivot(entries, sigma2) if b == 0 else entries
            blocks.append((entries, sigma2))
            for indices in extreme_groups:
                subband(entries, sigma2, indices, events)
        if all(events[name] for name in EXTREME_EVENTS):
            break
    else:
        raise ValueError("extreme values do not cover every saturation")
    for b, (entries, sigma2) in enumerate(blocks):
        case.block(b, 2, sigma2, entries)

    # slot 3 with the weak pair beside a strong user
    for b in range(SUBBANDS):
        entries, _ = case.realistic()
        entries[pool_entry(13, 13)] = (32736, 0)
        entries[pool_entry(14, 14)] = (80, 0)
        entries[pool_entry(15, 15)] = (80, 0)
        entries[pool_entry(14, 15)] = (80, 0)
        entries[pool_entry(13, 14)] = (0, 0)
        entries[pool_entry(13, 15)] = (0, 0)
        case.block(b, 3, 32, entries)

    # slot 0 commands
    case.group(0, 8)
    case.command(0, [1, 2, 3, 4, 5, 6, 7, 8], n=9)
    case.group(0, 1)
    case.command(0, [3, 4], reserved=1)
    case.command(0, [5, 9, 5])
    case.command(0, [4, 7, 1, 4, 4], n=3)
    case.command(0, [0] * 8, n=15)
    case.command(0, [], n=0, reserved=8)
    case.group(0, 5)

    # slot 1 groups end with missing_block
    case.group(1, 4)
    case.group(1, 8)
    case.marker(1)

    # slot 2 extremes, then old commands
    for indices in extreme_groups:
        case.command(2, indices)
    case.group(1)
    case.command(0, [1, 2, 3, 4, 5, 6, 7, 8], n=9)
    case.marker(1)

    # slot 3 weak pair
    case.command(3, [13, 14, 15])
    case.command(3, [14, 15, 13])
    case.command(3, [15, 14])
    case.command(3, [2, 14, 9, 15, 13, 0, 7, 11])
    # slot 4 at the reciprocal's last bit and the scaled column's bound
    for b in range(SUBBANDS):
        entries, _ = case.realistic()
        case.block(b, 4, BOUND_SIGMA2, bound_entries(entries, b % 2))
    case.command(4, TIE_USERS)
    case.command(4, BOUND_USERS[:2])
    case.command(4, BOUND_USERS)

    case.events = Counter()
    case.solve()
    missing = [item.command.slot for item in case.outcomes if item.missing]
    if missing != [1, 1]:
        raise ValueError("errors: the slot-1 groups do not end with missing_block")
    return case


def cases():
    return [
        workload(),
        random_case("random", 202, "random group sizes and indices on realistic Gram matrices over five slots, "
                                   "one of them with a marker only",
                    [(0, 7), (1, 7), (2, 0), (3, 8), (4, 7)]),
        slots(),
        pool(),
        errors(),
        random_case("reset", 606, "random groups for the reset runs",
                    [(0, 6), (1, 6), (2, 6), (3, 6)]),
    ]


README = """\
.. generated by model/gen_vectors.py, do not edit

Test vectors
============

The folders listed below hold the testbench's cases. The others hold the bad inputs that the project's own checks must
catch (``turned_macro``, ``xcheck_no_reset``, ``step_long``, ``slvt_heavy``, ``slice_moved``, ``clock_skewed``,
``memory_clock_late``, ``memory_gate_late``, ``scan_gated``, ``pin_table``, ``renamed_lef_pin``, ``breakdown``,
``gate_no_register``, ``spare_taken`` and ``spare_missing``), each made by the generator or the files in its folder and
run by the Makefile's ``test-*`` targets. The two spare cases are written from the placed layout of the build.

Each testbench folder holds one case, written by ``model/gen_vectors.py`` from the reference model
(``model/lmus_model.py``) with a fixed seed. All files hold hexadecimal numbers, one per line, for ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - file
     - lines
     - content
   * - ``counts.hex``
     - 8
     - Gram beats, commands, result beats, index of the command before which the pool table is switched
       (``ffffffff`` for none), eight-user groups counted by the workload figure, three reserved zeros
   * - ``gram.hex``
     - one per beat
     - ``gram_last`` (1 digit) then ``gram_data[127:0]`` (32 digits)
   * - ``cmd.hex``
     - one per command
     - ``cmd_data[63:0]``
   * - ``res.hex``
     - one per result beat
     - ``res_last`` (1 digit) then ``res_data[63:0]`` (16 digits), six beats per command in command order
   * - ``pool.hex``, ``pool2.hex``
     - 16
     - pool-table words at 0x100 + 4 i
   * - ``tput.hex``
     - 256
     - throughput-table words at 0x400 + 4 u

The testbench writes ``pool.hex`` and ``tput.hex`` before it starts the streams, and then drives ``gram.hex`` and
``cmd.hex`` on independent processes, each with its own gaps. Where ``counts.hex`` names a command for the pool-table
switch, the command process waits until the command before it has been accepted, writes ``pool2.hex`` and waits for
every write response before it offers that command. A case without a switch carries a copy of ``pool.hex`` as
``pool2.hex``.

The expected results do not depend on the timing of the two streams. The generator checks this by running the model with
the streams and the queue advanced in different orders, and it rejects a case that could deadlock when the streams
advance independently or that exceeds the work of {limit} eight-user groups.

Cases
-----

.. list-table::
   :header-rows: 1

   * - case
     - content
     - Gram beats
     - commands
     - groups
     - markers
     - errors
     - eight-user groups of work
{rows}
"""


def main():
    rows = []
    for case in cases():
        case.write()
        figures = case.summary()
        rows.append(f"   * - ``{case.name}``\n     - {case.purpose}\n     - {figures['beats']}\n"
                    f"     - {figures['commands']}\n     - {figures['groups']}\n     - {figures['markers']}\n"
                    f"     - {figures['errors']}\n     - {figures['work']:.1f}")
        flags = ", ".join(f"{name} {count}" for name, count in sorted(figures["flags"].items()))
        print(f"{case.name}: {figures['beats']} beats, {figures['commands']} commands, {figures['groups']} groups, "
              f"{figures['work']:.1f} eight-user groups of work{', ' + flags if flags else ''}")
        if case.name == "errors":
            print("  events: " + ", ".join(f"{name} {count}" for name, count in sorted(case.events.items())))
    (CASES / "README.rst").write_text(README.format(limit=WORK_LIMIT, rows="\n".join(rows)))


if __name__ == "__main__":
    sys.exit(main())
