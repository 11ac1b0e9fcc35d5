import argparse
import math
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

WORK_MIN = -(1 << 17)
WORK_MAX = (1 << 17) - 1
RATE_CAP = 640
START_CODE = 0xC35A
SUBBANDS = 8
POOL_SIZE = 16
MAX_USERS = 8
ENTRIES = 136
DATA_BEATS = 34
SLOT_MASK = 0xFFFF


def rhe(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        return quotient + 1
    return quotient


def sat18(value):
    return max(WORK_MIN, min(WORK_MAX, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def newer(a, b):
    return 1 <= ((a - b) & SLOT_MASK) <= 32767


def pool_entry(i, j):
    return 16 * i - i * (i - 1) // 2 + (j - i)


# tables

def recip_seed(k):
    divisor = 257 + 2 * k
    return ((1 << 26) + divisor) // (2 * divisor)


def log_frac_exact(k):
    return 256 * math.log2(1 + (2 * k + 1) / 512)


def log_frac(k):
    return math.floor(log_frac_exact(k) + 0.5)


RECIP_SEED = [recip_seed(k) for k in range(128)]
LOG_FRAC = [log_frac(k) for k in range(256)]


# arithmetic

def recip_mantissa(x):
    y0 = RECIP_SEED[(x >> 10) & 0x7F]
    t = rhe(x * y0, 17)
    u = (1 << 18) - t
    return min(rhe(y0 * u, 17), 1 << 17)


def reciprocal(d):
    if d <= 0:
        return 0, 0
    s = d.bit_length() - 1
    return recip_mantissa(d << (17 - s)), s


def log2_fixed(x):
    e = x.bit_length() - 1
    z = x << (17 - e)
    return 256 * e + LOG_FRAC[(z >> 9) & 0xFF]


def rate(d, s2):
    if d <= 0:
        return 0
    return min(max(rhe(log2_fixed(d) - log2_fixed(s2), 2), 0), RATE_CAP)


def note(events, name, raw, kept):
    if events is not None and raw != kept:
        events[name + ("_high" if raw > kept else "_low")] += 1


def product(a, b, events=None):
    raw = rhe(a * b, 17)
    kept = sat18(raw)
    note(events, "product_sat", raw, kept)
    return kept


def negate(value, events=None):
    kept = sat18(-value)
    note(events, "negate_sat", -value, kept)
    return kept


def scale(c, m, s, events=None):
    raw = rhe(c * m, s)
    kept = sat18(raw)
    note(events, "column_sat", raw, kept)
    return kept


# loading and elimination

def load_group(entries, sigma2, indices, events=None):
    s2 = 2 * sigma2
    diag = [2 * entries[pool_entry(x, x)][0] + s2 for x in indices]
    off = {}
    for k, xk in enumerate(indices):
        for m in range(k + 1, len(indices)):
            xm = indices[m]
            if xk < xm:
                re, im = entries[pool_entry(xk, xm)]
            else:
                re, im = entries[pool_entry(xm, xk)]
                im = -im
                if events is not None and im == 1 << 15:
                    events["load_conjugate_min"] += 1
            off[(k, m)] = (2 * re, 2 * im)
    return diag, off, s2


@dataclass
class Subband:
    order: list
    pivots: list
    rates: list
    decode: list


def eliminate(diag, off, events=None):
    diag = list(diag)
    off = dict(off)
    remaining = list(range(len(diag)))
    order = []
    pivots = []
    while remaining:
        p = max(remaining, key=lambda i: (diag[i], -i))
        remaining.remove(p)
        d_p = diag[p]
        order.append(p)
        pivots.append(d_p)
        if events is not None:
            if d_p == 0:
                events["pivot_zero"] += 1
            elif d_p < 0:
                events["pivot_negative"] += 1
        m, s = reciprocal(d_p)

        # pivot column and its scaled copy
        column = {}
        scaled = {}
        for i in remaining:
            if i < p:
                column[i] = off[(i, p)]
            else:
                # the conjugate saturates as in the loader, so an imaginary part of -131072 reads as 131071
                re, im = off[(p, i)]
                column[i] = (re, negate(im, events))
            scaled[i] = tuple(scale(part, m, s, events) for part in column[i])

        # diagonals
        for i in remaining:
            (l_re, l_im), (c_re, c_im) = scaled[i], column[i]
            raw = diag[i] - product(l_re, c_re, events) - product(l_im, c_im, events)
            diag[i] = sat18(raw)
            note(events, "diag_sat", raw, diag[i])

        # off-diagonal entries
        for a, i in enumerate(remaining):
            l_re, l_im = scaled[i]
            for j in remaining[a + 1:]:
                c_re, c_im = column[j]
                a_re, a_im = off[(i, j)]
                raw_re = a_re - product(l_re, c_re, events) - product(l_im, c_im, events)
                raw_im = a_im - product(l_im, c_re, events) + product(l_re, c_im, events)
                kept = (sat18(raw_re), sat18(raw_im))
                note(events, "entry_sat", raw_re, kept[0])
                note(events, "entry_sat", raw_im, kept[1])
                off[(i, j)] = kept
    return order, pivots


def subband(entries, sigma2, indices, events=None):
    diag, off, s2 = load_group(entries, sigma2, indices, events)
    order, pivots = eliminate(diag, off, events)
    rates = [0] * len(indices)
    for p, d in zip(order, pivots):
        rates[p] = rate(d, s2)
        if events is not None and d > 0:
            if rates[p] == RATE_CAP:
                events["rate_cap"] += 1
            elif rates[p] == 0:
                events["rate_floor"] += 1
    return Subband(order, pivots, rates, order[::-1])


def metric(sums, weights):
    return sum(rhe(total * (weight & 0xFFFF), 12) for total, weight in zip(sums, weights))


# commands and result packets

@dataclass
class Command:
    word: int

    @property
    def indices(self):
        return [(self.word >> (4 * k)) & 0xF for k in range(MAX_USERS)]

    @property
    def n(self):
        return (self.word >> 32) & 0xF

    @property
    def reserved(self):
        return (self.word >> 36) & 0xF

    @property
    def tag(self):
        return (self.word >> 40) & 0xFF

    @property
    def slot(self):
        return (self.word >> 48) & SLOT_MASK

    @property
    def malformed(self):
        if self.n > MAX_USERS or self.reserved:
            return True
        used = self.indices[: self.n]
        return len(set(used)) != len(used)


def command_word(slot, indices, tag=0, n=None, reserved=0):
    n = len(indices) if n is None else n
    word = 0
    for k, index in enumerate(indices):
        word |= (index & 0xF) << (4 * k)
    return word | (n & 0xF) << 32 | (reserved & 0xF) << 36 | (tag & 0xFF) << 40 | (slot & SLOT_MASK) << 48


@dataclass
class Outcome:
    index: int
    command: Command
    malformed: bool = False
    old: bool = False
    missing: bool = False
    slot: int = 0
    ids: list = field(default_factory=list)
    subbands: list = field(default_factory=list)
    sums: list = field(default_factory=list)
    metric: int = 0

    @property
    def kind(self):
        if self.malformed or self.old or self.missing:
            return "error"
        return "marker" if self.command.n == 0 else "group"

    def packet(self):
        command = self.command
        beats = [0] * 6
        beats[0] = command.slot | command.tag << 16 | command.n << 24
        beats[0] |= self.malformed << 28 | self.old << 29 | self.missing << 30
        if self.kind != "group":
            return beats
        beats[0] |= self.metric << 32
        for k, total in enumerate(self.sums):
            beats[1 + k // 4] |= total << (16 * (k % 4))
        vector = 0
        for b, result in enumerate(self.subbands):
            for j, position in enumerate(result.decode):
                vector |= position << (24 * b + 3 * j)
        for i in range(3):
            beats[3 + i] = (vector >> (64 * i)) & ((1 << 64) - 1)
        return beats


# gram stream

@dataclass
class Block:
    first: int
    beats: int
    code: int
    subband: int
    exponent: int
    sigma2: int
    slot: int
    entries: list = None

    @property
    def well_formed(self):
        return self.code == START_CODE and self.sigma2 > 0


def header_word(subband_index, slot, sigma2, exponent=0, code=START_CODE):
    return (code & 0xFFFF) | (subband_index & 7) << 16 | (exponent & 0x1F) << 19 \
        | (sigma2 & 0xFFFF) << 24 | (slot & SLOT_MASK) << 40


def block_beats(subband_index, slot, sigma2, entries, exponent=0, code=START_CODE):
    beats = [(0, header_word(subband_index, slot, sigma2, exponent, code))]
    for t in range(DATA_BEATS):
        data = 0
        for e in range(4):
            re, im = entries[4 * t + e]
            data |= ((im & 0xFFFF) << 16 | (re & 0xFFFF)) << (32 * e)
        beats.append((int(t == DATA_BEATS - 1), data))
    return beats


def split_stream(beats):
    blocks = []
    i = 0
    while i < len(beats):
        head = beats[i][1]
        block = Block(i, 0, head & 0xFFFF, (head >> 16) & 7, (head >> 19) & 0x1F,
                      to_signed(head >> 24, 16), (head >> 40) & SLOT_MASK)
        if block.well_formed and beats[i][0]:
            block.beats = 1
        elif not block.well_formed:
            end = i
            while not beats[end][0]:
                end += 1
                if end == len(beats):
                    raise ValueError(f"gram beat {i}: dropped block has no gram_last")
            block.beats = end + 1 - i
        else:
            data = beats[i + 1:i + 1 + DATA_BEATS]
            lasts = [last for last, _ in data]
            if beats[i][0] or len(data) != DATA_BEATS or lasts != [0] * (DATA_BEATS - 1) + [1]:
                raise ValueError(f"gram beat {i}: block is not one header and 34 data beats")
            block.beats = 1 + DATA_BEATS
            block.entries = []
            for _, word in data:
                for e in range(4):
                    part = word >> (32 * e)
                    block.entries.append((to_signed(part, 16), to_signed(part >> 16, 16)))
        blocks.append(block)
        i += block.beats
    return blocks


# block-level model

class Deadlock(Exception):
    pass


@dataclass
class Half:
    tag: int = 0
    valid: bool = False
    complete: bool = False
    block: Block = None
    entries: list = None


def pool_ids(words, table, indices):
    return [(words[4 * table + index // 4] >> (8 * (index % 4))) & 0xFF for index in indices]


class BlockModel:
    """Slot counts are kept unwrapped. Each count received is placed within 32767 slots of the newest count received
    so far, commands and headers together, and a stored count is retired once that newest count is 32768 or more
    slots past it."""

    def __init__(self, blocks, commands, pool, tput, pool2=None, switch_at=None, depth=4, events=None):
        self.blocks = blocks
        self.commands = commands
        self.pool = pool
        self.pool2 = pool2
        self.switch_at = switch_at
        self.tput = tput
        self.depth = depth
        self.events = events
        self.halves = [[Half(), Half()] for _ in range(SUBBANDS)]
        self.current = None
        self.newest = None
        self.last_accepted = None
        self.queue = []
        self.gram_next = 0
        self.gram_slot = None
        self.cmd_next = 0
        self.done = []
        self.used_blocks = set()

    def unwrap(self, slot, what):
        if self.current is None:
            return slot
        distance = to_signed(slot - self.current, 16)
        if distance == -32768:
            raise ValueError(f"{what}: slot {slot:#06x} is 32768 slots from the newest slot count received")
        return self.current + distance

    def receive(self, count):
        if self.current is None or count > self.current:
            self.current = count

    def retired(self, count):
        return self.current - count >= 32768

    def closed(self, slot):
        return self.retired(slot) or (self.last_accepted is not None and self.last_accepted > slot)

    def release_ok(self, slot):
        busy = any(item.kind == "group" and item.slot == slot and not self.retired(slot) for item in self.queue)
        return self.closed(slot) and not busy

    def step_gram(self):
        if self.gram_next == len(self.blocks):
            return False
        block = self.blocks[self.gram_next]
        progress = False
        if self.gram_slot is None:
            self.gram_slot = self.unwrap(block.slot, f"gram beat {block.first}") if block.code == START_CODE else 0
            if block.code == START_CODE:
                self.receive(self.gram_slot)
                if self.newest is None or self.gram_slot > self.newest:
                    self.newest = self.gram_slot
                progress = True
        slot = self.gram_slot
        half = self.halves[block.subband][block.slot & 1]
        stale = half.valid and slot <= half.tag
        if block.well_formed and not stale:
            if half.valid and not self.release_ok(half.tag):
                return progress
            half.tag = slot
            half.valid = True
            half.complete = True
            half.block = block
            if block.entries is not None:
                half.entries = block.entries
        self.gram_next += 1
        self.gram_slot = None
        return True

    def step_command(self):
        if self.cmd_next == len(self.commands) or len(self.queue) >= self.depth:
            return False
        index = self.cmd_next
        command = self.commands[index]
        item = Outcome(index, command)
        item.slot = self.unwrap(command.slot, f"command {index}")
        item.malformed = command.malformed
        item.old = self.last_accepted is not None and self.last_accepted > item.slot
        if not item.malformed and not item.old:
            self.last_accepted = item.slot
            self.receive(item.slot)
            words = self.pool2 if self.switch_at is not None and index >= self.switch_at else self.pool
            item.ids = pool_ids(words, command.slot & 3, command.indices[:command.n])
        self.queue.append(item)
        self.cmd_next += 1
        return True

    def step_head(self):
        if not self.queue:
            return False
        item = self.queue[0]
        progress = False
        if item.kind == "group":
            command = item.command
            while len(item.subbands) < SUBBANDS:
                b = len(item.subbands)
                half = self.halves[b][command.slot & 1]
                if half.valid and half.complete and half.tag == item.slot and not self.retired(item.slot):
                    block = half.block
                    if half.entries is None:
                        raise ValueError(f"block ({b}, {command.slot:#06x}) has no data beats and its half "
                                         "holds no earlier entries")
                    self.used_blocks.add(block.first)
                    item.subbands.append(subband(half.entries, block.sigma2,
                                                 command.indices[:command.n], self.events))
                    progress = True
                elif self.retired(item.slot) or (self.newest is not None and self.newest > item.slot):
                    item.missing = True
                    item.subbands = []
                    self.check_missing(b, command.slot)
                    break
                else:
                    return progress
            if not item.missing:
                item.sums = [sum(result.rates[k] for result in item.subbands) for k in range(command.n)]
                item.metric = metric(item.sums, [self.tput[user] for user in item.ids])
        self.queue.pop(0)
        self.done.append(item)
        return True

    def check_missing(self, subband_index, slot):
        for block in self.blocks[self.gram_next:]:
            if block.well_formed and block.subband == subband_index and block.slot == slot:
                raise ValueError(f"block ({subband_index}, {slot:#06x}) arrives after a newer header, "
                                 "so the group's outcome depends on timing")

    def run(self, priority=("gram", "command", "head"), seed=None):
        steps = {"gram": self.step_gram, "command": self.step_command, "head": self.step_head}
        chooser = random.Random(seed) if seed is not None else None
        while True:
            names = list(priority)
            if chooser is not None:
                chooser.shuffle(names)
            if not any(steps[name]() for name in names):
                break
        if self.gram_next < len(self.blocks) or self.cmd_next < len(self.commands) or self.queue:
            where = self.blocks[self.gram_next].first if self.gram_next < len(self.blocks) else None
            raise Deadlock(f"stuck at gram beat {where}, command {self.cmd_next}, "
                           f"{len(self.queue)} queued, last accepted slot {self.last_accepted}")
        return self.done


def run_case(beats, commands, pool, tput, pool2=None, switch_at=None, events=None, sweep=True):
    blocks = split_stream(beats)
    commands = [Command(word) for word in commands]
    model = BlockModel(blocks, commands, pool, tput, pool2, switch_at, events=events)
    outcomes = model.run()
    packets = [item.packet() for item in outcomes]
    if sweep:
        orders = [("gram", "command", "head"), ("command", "gram", "head"), ("head", "command", "gram"),
                  ("head", "gram", "command"), ("command", "head", "gram"), ("gram", "head", "command")]
        trials = [(order, None, 4) for order in orders]
        trials += [(("gram", "command", "head"), seed, 4) for seed in range(6)]
        trials += [(("gram", "command", "head"), None, 1), (("command", "gram", "head"), 3, 2)]
        for order, seed, depth in trials:
            other = BlockModel(blocks, commands, pool, tput, pool2, switch_at, depth=depth).run(order, seed)
            if [item.packet() for item in other] != packets:
                raise ValueError(f"results differ with the steps taken as {order}, seed {seed}, depth {depth}")
    return outcomes, packets


# case files

def read_hex(path):
    return [line.strip() for line in Path(path).read_text().split("\n") if line.strip()]


def read_case(folder):
    folder = Path(folder)
    counts = [int(line, 16) for line in read_hex(folder / "counts.hex")]
    beats = [(int(line[0], 16), int(line[1:], 16)) for line in read_hex(folder / "gram.hex")]
    commands = [int(line, 16) for line in read_hex(folder / "cmd.hex")]
    results = [(int(line[0], 16), int(line[1:], 16)) for line in read_hex(folder / "res.hex")]
    pool = [int(line, 16) for line in read_hex(folder / "pool.hex")]
    pool2 = [int(line, 16) for line in read_hex(folder / "pool2.hex")]
    tput = [int(line, 16) for line in read_hex(folder / "tput.hex")]
    if counts[:3] != [len(beats), len(commands), len(results)]:
        raise ValueError(f"{folder}: counts.hex does not match the files")
    switch_at = None if counts[3] == 0xFFFFFFFF else counts[3]
    return dict(beats=beats, commands=commands, results=results, pool=pool, pool2=pool2, tput=tput,
                switch_at=switch_at, groups=counts[4])


def trace(folder, only=None):
    case = read_case(folder)
    outcomes, packets = run_case(case["beats"], case["commands"], case["pool"], case["tput"],
                                 case["pool2"], case["switch_at"], sweep=False)
    expected = [data for _, data in case["results"]]
    for item, packet in zip(outcomes, packets):
        if only is not None and item.index != only:
            continue
        command = item.command
        flags = [name for name in ("malformed", "old", "missing") if getattr(item, name)]
        print(f"command {item.index}: slot {command.slot:#06x} tag {command.tag:#04x} n {command.n} "
              f"{item.kind} {' '.join(flags)}".rstrip())
        if item.kind == "group":
            print(f"  ids {item.ids} sums {item.sums} metric {item.metric}")
            for b, result in enumerate(item.subbands):
                print(f"  subband {b}: order {result.order} pivots {result.pivots} rates {result.rates}")
        if packet != expected[6 * item.index:6 * item.index + 6]:
            print("  res.hex differs from the model")


def main():
    parser = argparse.ArgumentParser(description="trace the model's results for one vector case")
    parser.add_argument("case", help="case folder, such as tests/cases/random")
    parser.add_argument("--command", type=int, help="trace this command only")
    arguments = parser.parse_args()
    trace(arguments.case, arguments.command)


if __name__ == "__main__":
    sys.exit(main())
