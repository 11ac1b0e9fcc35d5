import math
from pathlib import Path

import numpy as np
import pytest

import gen_tables
import gen_vectors
from lmus_model import (LOG_FRAC, RECIP_SEED, BlockModel, Command, Deadlock, block_beats, command_word, eliminate, load_group,
                        log2_fixed, newer, pool_entry, product, rate, read_case, recip_mantissa, reciprocal, rhe,
                        run_case, scale, split_stream, subband)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def pool_matrix(values):
    entries = [(0, 0)] * 136
    for (i, j), value in values.items():
        entries[pool_entry(i, j)] = value
    return entries


def test_rhe_negative_ties():
    assert rhe(-3, 1) == -2
    assert rhe(-5, 1) == -2
    assert rhe(-1, 1) == 0
    assert rhe(-6, 2) == -2
    assert rhe(-10, 2) == -2
    assert rhe(-14, 2) == -4
    assert rhe(3, 1) == 2
    assert rhe(5, 1) == 2
    assert rhe(-7, 2) == -2
    assert rhe(-5, 2) == -1
    assert rhe(-12345, 0) == -12345


def test_reciprocal_every_mantissa():
    worst = 0.0
    above_two = 0
    for x in range(1 << 17, 1 << 18):
        m = recip_mantissa(x)
        assert 1 << 16 <= m <= 1 << 17
        error = m - (1 << 34) / x
        worst = max(worst, abs(error))
        above_two += abs(error) > 2
    print(f"reciprocal: worst error {worst:.3f} LSB, {above_two} of 131072 mantissas beyond 2 LSB")
    assert worst < 2.75
    assert above_two < 512
    assert reciprocal(0) == (0, 0)
    assert reciprocal(-5) == (0, 0)
    assert reciprocal(1) == (131070, 0)
    assert reciprocal(1 << 16) == (131070, 16)


def test_log_table_error():
    gen_tables.check_ties()
    assert min(LOG_FRAC) >= 0 and max(LOG_FRAC) <= 256
    assert max(RECIP_SEED) < 1 << 17
    worst = max(abs(log2_fixed(x) / 256 - math.log2(x)) for x in range(1, 1 << 18))
    print(f"log table: worst error {worst:.5f} against log2 over every 18-bit x")
    assert worst < 0.0045


def test_rate_limits():
    assert rate(0, 64) == 0
    assert rate(-100, 64) == 0
    assert rate(32, 64) == 0
    assert rate(64, 64) == 0
    assert rate(128, 64) == 64
    assert rate(131071, 2) == 640


def test_weak_pair():
    entries = pool_matrix({(0, 0): (32736, 0), (1, 1): (80, 0), (2, 2): (80, 0), (1, 2): (80, 0)})
    diag, off, s2 = load_group(entries, 32, [0, 1, 2])
    assert (diag, off[(1, 2)], s2) == ([65536, 224, 224], (160, 0), 64)
    result = subband(entries, 32, [0, 1, 2])
    exact = 224 - 160 * 160 / 224
    print(f"weak pair: pivots {result.pivots}, last pivot exactly {exact:.2f}")
    assert result.order == [0, 1, 2]
    assert result.pivots == [65536, 224, 110]
    assert abs(result.pivots[2] - exact) < 0.5
    assert result.rates == [640, 116, 50]

    # a squared column entry rounded like a product would lose the whole term
    assert rhe(160 * 160, 17) == 0


def test_bound_groups():
    entries = gen_vectors.bound_entries([(0, 0)] * 136, 0)
    sigma2 = gen_vectors.BOUND_SIGMA2

    # the tie pivot sits in the first seed interval, and a mantissa one higher breaks the tie
    m, s = reciprocal(65856)
    assert ((65856 << (17 - s)) >> 10) & 0x7F == 0
    tie = subband(entries, sigma2, gen_vectors.TIE_USERS)
    column = 2 * 14466
    shifted = 2 * 20000 + 2 * sigma2 - product(scale(column, m + 1, s), column)
    assert shifted != tie.pivots[1] == tie.pivots[2]

    # scaled entries just past 2^19 saturate, and the other user keeps its diagonal
    m, s = reciprocal(16000)
    raw = rhe(2 * 32010 * m, s)
    assert 1 << 19 <= raw < (1 << 19) + (1 << 17)
    assert scale(2 * 32010, m, s) == 131071
    for turn in (0, 1):
        entries = gen_vectors.bound_entries([(0, 0)] * 136, turn)
        result = subband(entries, sigma2, gen_vectors.BOUND_USERS[:2])
        assert result.order == [0, 1] and result.pivots[1] < 0 and result.rates[1] == 0


def test_hand_two_by_two():
    entries = pool_matrix({(4, 4): (1000, 0), (9, 9): (600, 0), (4, 9): (300, 200)})
    diag, off, s2 = load_group(entries, 10, [4, 9])
    assert (diag, off, s2) == ([2020, 1220], {(0, 1): (600, 400)}, 20)
    assert reciprocal(2020) == (66445, 10)
    assert RECIP_SEED[124] == 66444

    # column read conjugated, l = c m / 2^10
    assert (rhe(600 * 66445, 10), rhe(-400 * 66445, 10)) == (38933, -25955)
    assert (rhe(38933 * 600, 17), rhe(-25955 * -400, 17)) == (178, 79)

    result = subband(entries, 10, [4, 9])
    assert result.order == [0, 1]
    assert result.pivots == [2020, 963]
    assert result.rates == [426, 358]
    assert result.decode == [1, 0]

    # swapped indices read the stored entry conjugated
    swapped = subband(entries, 10, [9, 4])
    assert load_group(entries, 10, [9, 4])[1] == {(0, 1): (600, -400)}
    assert swapped.pivots == [2020, 963] and swapped.order == [1, 0]


def test_hand_three_by_three():
    diag = [1016, 2016, 2016]
    off = {(0, 1): (200, 100), (0, 2): (-300, 50), (1, 2): (400, -250)}
    order, pivots = eliminate(diag, off)

    # step 1 takes position 1 on the tie, reciprocal of 2016 is 66576 at s = 10
    # l0 = (13003, 6502), l2 = (26006, 16254) from c2 = conj(A12) = (400, 250)
    # d0 = 1016 - 20 - 5, d2 = 2016 - 79 - 31, A02 = (-300 - 40 - 12, 50 - 20 + 25)
    # step 2 takes position 2 (1906), reciprocal 70419, l0 = (-24207, 3782), d0 = 991 - 65 - 2
    assert reciprocal(2016) == (66576, 10)
    assert reciprocal(1906) == (70419, 10)
    assert order == [1, 2, 0]
    assert pivots == [2016, 1906, 924]

    exact = np.array([[1016, 200 + 100j, -300 + 50j], [200 - 100j, 2016, 400 - 250j], [-300 - 50j, 400 + 250j, 2016]])
    assert abs(np.linalg.det(exact).real - 2016 * 1905.633 * 924.563) < 1e-3 * abs(np.linalg.det(exact))
    assert [rate(d, 16) for d in pivots] == [446, 441, 374]


def test_loader_conjugates_minimum():
    entries = pool_matrix({(1, 1): (100, 7777), (2, 2): (100, -5), (1, 2): (5, -32768)})
    diag, off, _ = load_group(entries, 1, [2, 1])
    assert diag == [202, 202]
    assert off[(0, 1)] == (10, 65536)


def test_slot_compare_wrap():
    assert newer(0x0000, 0xFFFF)
    assert not newer(0xFFFF, 0x0000)
    assert newer(0x0003, 0xFFFE)
    assert newer(0x7FFF, 0x0000)
    assert not newer(0x8000, 0x0000)
    assert newer(0x0000, 0x8001)
    assert not newer(0x1234, 0x1234)


def test_width_noise():
    rng = np.random.default_rng(7)
    squares = np.zeros(8)
    trials = 400
    for _ in range(trials):
        channel = (rng.standard_normal((64, 8)) + 1j * rng.standard_normal((64, 8))) / np.sqrt(2)
        channel *= np.sqrt(10 ** (-rng.uniform(0, 6, 8) / 10))
        gram = channel.conj().T @ channel
        gram *= rng.uniform(0.5, 0.95) * 32767 / np.max(gram.real.diagonal())
        values = {}
        for i in range(8):
            for j in range(i, 8):
                values[(i, j)] = (int(round(gram[i, j].real)), 0 if i == j else int(round(gram[i, j].imag)))
        diag, off, _ = load_group(pool_matrix(values), int(rng.integers(16, 2000)), list(range(8)))
        order, pivots = eliminate(diag, off)

        # double precision in the model's pivot order, from the same loaded integers
        matrix = np.diag(np.array(diag, dtype=complex))
        for (i, j), (re, im) in off.items():
            matrix[i, j] = complex(re, im)
            matrix[j, i] = complex(re, -im)
        for step, p in enumerate(order):
            exact = matrix[p, p].real
            squares[step] += ((pivots[step] - exact) / 2) ** 2
            matrix = matrix - np.outer(matrix[:, p], matrix[p, :]) / exact
    mse = squares / trials
    estimate = 28 * 0.25 / 12
    print("width noise: mean square error of the pivots in Gram LSB^2, by step")
    print("  " + " ".join(f"{value:.3f}" for value in mse))
    print(f"  last pivot {mse[7]:.3f} against the estimate {estimate:.3f} for 28 sources at q = 1/2 Gram LSB")
    assert mse[0] == 0
    assert np.all(np.diff(mse[1:]) > 0)
    assert 0.25 * estimate < mse[7] <= estimate


def simple_stream(slots, sigma2=100):
    beats = []
    for slot in slots:
        for b in range(8):
            entries = pool_matrix({(i, i): (1000 + 100 * i + b, 0) for i in range(16)})
            beats += block_beats(b, slot, sigma2, entries)
    return beats


POOL = [0x03020100 + 0x04040404 * q for q in range(4)] * 4
TPUT = [0x1000] * 256


def test_command_checks():
    commands = [command_word(0, [1, 2]), command_word(0, [3, 3]), command_word(0, [1, 2], n=9),
                command_word(0, [1, 2], reserved=2), command_word(0, [5, 6, 5], n=2), command_word(0, [], n=0)]
    assert [Command(word).malformed for word in commands] == [False, True, True, True, False, False]
    outcomes, packets = run_case(simple_stream([0]), commands, POOL, TPUT)
    assert [item.kind for item in outcomes] == ["group", "error", "error", "error", "group", "marker"]
    assert packets[1][0] == 0x1000_0000 | 2 << 24
    assert packets[5] == [0] * 6


def test_old_slot_and_marker():
    commands = [command_word(1, [0]), command_word(0, [0]), command_word(2, [], n=0), command_word(1, [], n=0)]
    outcomes, packets = run_case(simple_stream([0, 1, 2]), commands, POOL, TPUT)
    assert [(item.kind, item.old) for item in outcomes] == [("group", False), ("error", True), ("marker", False),
                                                           ("error", True)]
    assert packets[1][0] >> 29 & 1 and packets[3][0] >> 29 & 1


def test_missing_block_after_newer_header():
    beats = simple_stream([0])
    beats = beats[:35 * 3] + beats[35 * 4:] + simple_stream([1])
    commands = [command_word(0, [2, 3]), command_word(1, [4])]
    outcomes, packets = run_case(beats, commands, POOL, TPUT)
    assert outcomes[0].missing and packets[0][0] >> 30 & 1 and packets[0][1:] == [0] * 5
    assert outcomes[1].kind == "group"


def run_steps(beats, commands, steps, order=("head", "gram", "command")):
    # the given steps first (g a Gram block, c a command, h the queue's head), then the model's own order
    model = BlockModel(split_stream(beats), [Command(word) for word in commands], POOL, TPUT)
    actions = {"g": model.step_gram, "c": model.step_command, "h": model.step_head}
    for step in steps.replace(" ", ""):
        assert actions[step]()
    return model.run(order)


def test_held_header_after_commands_pass_32768():
    # slot 2 is closed by the command of slot 20002 and retired by the marker of slot 32770
    beats = simple_stream([2, 20002])
    commands = [command_word(2, [1, 2, 3, 4]), command_word(20002, [1, 2, 3, 4]), command_word(32770, [], n=0)]
    outcomes = run_steps(beats, commands, "gggggggg ch cc")
    assert [item.kind for item in outcomes] == ["group", "group", "marker"]


def test_markers_ahead_of_the_stream():
    beats = simple_stream([2, 32767, 32768])
    commands = [command_word(2, [1]), command_word(32767, [1])]
    commands += [command_word(slot, [], n=0) for slot in (32768, 32769, 32770)] + [command_word(32768, [1])]
    outcomes = run_steps(beats, commands, "gggggggg ch gggggggg ch ccc hhh")
    assert [item.kind for item in outcomes] == ["group", "group", "marker", "marker", "marker", "error"]
    assert outcomes[5].old


def test_skip_of_32766_slots():
    beats = simple_stream([10, 11, 32778, 32779])
    commands = [command_word(10, [1]), command_word(11, [1]), command_word(32778, list(range(8))),
                command_word(32779, [], n=0)]
    outcomes = run_steps(beats, commands, "gggggggg ch gggggggg ch")
    assert [item.kind for item in outcomes] == ["group", "group", "group", "marker"]


def test_half_left_alone_for_65536_slots():
    old = simple_stream([0], sigma2=100)
    new = simple_stream([0], sigma2=300)
    beats = old + simple_stream([1, 21845, 43691, 65535]) + new
    commands = [command_word(0, list(range(8)))] + [command_word(slot, [1]) for slot in (1, 21845, 43691, 65535)]
    commands.append(command_word(0, list(range(8))))
    outcomes = run_steps(beats, commands, "gggggggg ch" + " cggggggggh" * 4 + " gggggggg ch")
    assert all(item.kind == "group" for item in outcomes)
    assert outcomes[0].sums != outcomes[5].sums
    fresh, _ = run_case(new, [command_word(0, list(range(8)))], POOL, TPUT)
    assert outcomes[5].sums == fresh[0].sums


def test_count_outside_window():
    with pytest.raises(ValueError, match="32768 slots"):
        run_case(simple_stream([0, 32768]), [command_word(0, [1])], POOL, TPUT, sweep=False)


def test_header_with_last_keeps_entries():
    # subband 3 of slot 22 has no data beats, so it keeps the entries of slot 20; the full block after it is repeated
    def slot_22(third):
        beats = []
        for b in range(8):
            beats += third if b == 3 else simple_stream([22])[35 * b:35 * b + 35]
        return beats

    kept = pool_matrix({(i, i): (1000 + 100 * i + 3, 0) for i in range(16)})
    other = pool_matrix({(i, i): (3000 + 50 * i, 0) for i in range(16)})
    header = block_beats(3, 22, 200, other)[0][1]
    beats = simple_stream([20]) + slot_22([(1, header)] + block_beats(3, 22, 200, other))
    commands = [command_word(20, [1, 2]), command_word(22, [1, 2])]
    outcomes = run_steps(beats, commands, "gggggggg ch")
    reference = run_steps(simple_stream([20]) + slot_22(block_beats(3, 22, 200, kept)), commands, "")
    assert [item.kind for item in outcomes] == ["group", "group"]
    assert outcomes[1].sums == reference[1].sums


def test_deadlock_is_found():
    # the stream reaches slot 2 with no command newer than slot 0
    with pytest.raises(Deadlock):
        run_case(simple_stream([0, 1, 2]), [command_word(0, [1])], POOL, TPUT)


def test_timing_dependence_is_found():
    # a sigma^2 = 0 header of slot 1 ahead of the last block of slot 0
    beats = simple_stream([0])
    bad = block_beats(7, 1, 0, pool_matrix({}))
    beats = beats[:35 * 7] + bad + beats[35 * 7:] + simple_stream([1])
    with pytest.raises(ValueError, match="timing"):
        run_case(beats, [command_word(0, [1]), command_word(1, [1])], POOL, TPUT)


def test_pool_switch():
    commands = [command_word(0, [1, 2]), command_word(0, [1, 2])]
    pool2 = [word ^ 0x80808080 for word in POOL]
    outcomes, _ = run_case(simple_stream([0]), commands, POOL, TPUT, pool2, 1)
    assert outcomes[0].ids == [1, 2] and outcomes[1].ids == [0x81, 0x82]


@pytest.mark.parametrize("name", ["workload", "random", "slots", "pool", "errors", "reset"])
def test_vectors_reproduce(name):
    case = read_case(CASES / name)
    _, packets = run_case(case["beats"], case["commands"], case["pool"], case["tput"], case["pool2"],
                          case["switch_at"], sweep=False)
    assert [beat for packet in packets for beat in packet] == [data for _, data in case["results"]]
    assert [last for last, _ in case["results"]] == [int(i % 6 == 5) for i in range(len(case["results"]))]
