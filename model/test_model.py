# Reference model tests

import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.lane import (ONE, Lane, amplitude, correction, crossings, decide, dec_phase,
                        decided_count, fixed, grid, half_period, mean_error, normalizer,
                        pack_bits, phase_error, phase_errors, step)
from model.stimulus import nrz_words, random_bits


def contains(sequence, part):
    text = "".join(map(str, sequence))
    return "".join(map(str, part)) in text


# Crossing detection

def test_crossings_hand_worked():
    held = [200, 200, 200, 100]
    samples = [180] * 5 + [50] * 5 + [128] * 22
    # 16 x 28 / 80 = 5.6, 16 x 52 / 130 = 6.4, and a sample at the threshold counts as high
    assert crossings(samples, held, 128) == [(0, -11), (5, 70), (10, 159)]


def test_crossing_quotient_limit():
    # a rising step that ends on the threshold gives 16 and is held at 15
    assert crossings([128] * 32, [0, 0, 0, 127], 128) == [(0, -1)]
    assert crossings([0] * 32, [0, 0, 0, 0], 128) == []


# Centers and the accumulator

def test_specification_example_word_edge():
    P = fixed(3.2085)
    A = fixed(2.6)

    # the tenth center at 31.48 is carried into the next word
    n, k_star, slips, A_next = step(A, P, 0)
    assert (n, k_star, slips) == (9, 9, 0)
    assert A_next == A + 9 * P - 32 * ONE
    assert abs(A_next / ONE + 0.5235) < 1e-6

    # the carried center is decided from held sample 31 of the last word
    n, k_star, slips, A_after = step(A_next, P, 0)
    assert (n, k_star, slips) == (10, 10, 0)
    held = [0, 0, 0, 40]
    samples = [200] + [0] * 31
    assert amplitude(A_next, samples, held) == 16 * 40 + 7 * (200 - 40)
    assert dec_phase(A_next) == -9

    # a center just below sample 0 after a small correction
    x = fixed(-0.01)
    assert amplitude(x, samples, held) == 16 * 40 + 15 * (200 - 40)


def test_specification_example_sweep():
    P = fixed(3.2085)
    A = fixed(0.01)
    counts = set()
    for _ in range(3000):
        n, k_star, slips, A = step(A, P, 0)
        counts.add(n)
        assert slips == 0
        assert -ONE <= A < P - ONE
    assert counts == {9, 10}


def test_carried_center_window_low_edge():
    held = [10, 250, 30, 40]
    samples = [0] * 32
    # center at -3.5 sits between held samples 28 and 29
    assert amplitude(fixed(-3.5), samples, held) == 16 * 10 + 8 * 240
    assert amplitude(fixed(-4.0), samples, held) == 16 * 10


def test_more_centers_than_slots_carry_one():
    P = fixed(3.0)
    A = 0
    n, k_star, slips, A_next = step(A, P, 0)
    assert (n, k_star, slips) == (10, 10, 0)
    assert A_next == fixed(-2.0)

    # the eleventh center, at sample 30, is decided in the next word from the held sample
    first = [50] * 32
    first[30] = 200
    second = [50] * 32
    lane = Lane(freq_word=P, kp=0)
    outputs = [lane.clock(first), lane.clock(second)] + [lane.clock() for _ in range(10)]
    decisions = [o for o in outputs if o.dec_valid]
    assert decisions[0].dec_count == 10
    assert decisions[0].dec_bits == 0
    assert decisions[1].dec_bits & 1 == 1
    assert decisions[1].dec_phase == -32
    assert decisions[0].dec_slip == 0 and decisions[1].dec_slip == 0


def test_slip_hand_worked():
    P = fixed(2.9)
    assert step(0, P, 0)[:3] == (10, 10, 0)
    n, k_star, slips, A_next = step(fixed(-3.0), P, 0)
    assert (n, k_star, slips) == (10, 11, 1)
    assert A_next == fixed(-3.0) + 11 * P - 32 * ONE

    # no S(k) reaches -4, so the last one is taken
    n, k_star, slips, A_next = step(fixed(-4.0), fixed(2.5), 0)
    assert (n, k_star, slips, A_next) == (10, 12, 2, fixed(-6.0))


def test_correction_enters_step():
    P = fixed(3.2)
    A = fixed(0.5)
    corr = -fixed(1.2)
    n, k_star, slips, A_next = step(A, P, corr)
    # S(10) = 0.5 + 32 - 32 - 1.2 = -0.7
    assert (n, k_star, slips) == (10, 10, 0)
    assert A_next == A + 10 * P - 32 * ONE + corr


def test_decided_count_limits():
    assert decided_count(fixed(31.0), fixed(3.0)) == 0
    assert decided_count(fixed(30.99), fixed(3.0)) == 1
    assert decided_count(fixed(-1.0), fixed(2.0)) == 10


# Decisions

def test_decide_bits_and_amplitudes():
    samples = [0, 160, 160, 160, 0, 0, 0, 0] + [0] * 24
    held = [0, 0, 0, 0]
    bits, amps = decide(fixed(0.5), fixed(2.0), 3, samples, held, 100)
    # centers 0.5, 2.5, 4.5
    assert amps == [16 * 0 + 8 * 160, 16 * 160, 0]
    assert bits == [0, 1, 0]
    assert pack_bits(bits) == 0b010


# Phase error

def test_phase_error_hand_worked():
    A = fixed(1.5)
    P = fixed(3.25)
    edges = grid(A, P)
    H = half_period(P)
    assert edges[:4] == [-28, 24, 76, 128]
    assert H == 26

    # the edge between centers 0 and 1 is at 3.125 samples, T = 50
    assert phase_error(50, edges, H) == 0
    assert phase_error(60, edges, H) == 10
    assert phase_error(-16, edges, H) == -14

    # far outside the grid the error is limited
    assert phase_error(-300, edges, H) == -32
    assert phase_error(10000, edges, H) == 31


def test_mean_error_normalization():
    assert normalizer(0) == 0
    assert normalizer(3) == 341
    assert normalizer(32) == 32
    # 3,410 / 64 = 53.3, and the arithmetic shift rounds down
    assert mean_error(10, 3) == 53
    assert mean_error(-10, 3) == -54
    assert mean_error(992, 32) == 496
    assert mean_error(7, 0) == 0
    assert mean_error(-32, 1) == -512

    # the same mean from dense and sparse transitions
    assert mean_error(4 * 10, 10) == mean_error(4, 1) - 1
    assert correction(32, 53) == 53 * 32 * 256


def test_phase_errors_word():
    A = fixed(1.5)
    P = fixed(3.25)
    E, C, M = phase_errors(A, P, [(3, 50), (3, 60), (0, -16)])
    assert (E, C) == (-4, 3)
    assert M == (-4 * 341) >> 6


# Pipelined lane

def test_lane_latencies():
    P = fixed(3.25)
    lane = Lane(freq_word=P, kp=32)
    word = [200] * 3 + [50] * 29
    history = []
    outputs = []
    for edge in range(12):
        outputs.append(lane.clock(word if edge == 0 else None))
        history.append(lane.A)

    # the step at edge 2 and the correction at edge 9
    n, k_star, slips, stepped = step(0, P, 0)
    held = [0, 0, 0, 0]
    E, C, M = phase_errors(0, P, crossings(word, held, 128))
    assert C == 2 and M != 0
    assert history[:2] == [0, 0]
    assert history[2:9] == [stepped] * 7
    assert history[9:] == [stepped + correction(32, M)] * 3
    valid = [edge for edge, o in enumerate(outputs) if o.dec_valid]
    assert valid == [8]
    assert outputs[8].perr_value == M and outputs[8].perr_valid == 1
    assert outputs[8].dec_count == n


def test_lane_correction_meets_step():
    P = fixed(3.2)
    lane = Lane(freq_word=P, kp=64)
    word = [200] * 5 + [50] * 10 + [200] * 17
    A = 0
    held = [0, 0, 0, 0]
    expected = []
    corrections = {}
    for index in range(10):
        corr = corrections.get(index + 2, 0)
        E, C, M = phase_errors(A, P, crossings(word, held, 128))
        n, k_star, slips, A = step(A, P, corr)
        held = word[28:]
        corrections[index + 9] = correction(64, M)
        expected.append(A)

    # word 7 steps at edge 9, when the correction of word 0 arrives
    actual = []
    for edge in range(12):
        lane.clock(word if edge < 10 else None)
        if 2 <= edge < 12:
            actual.append(lane.A)
    assert actual == expected


def test_lane_idle_cycles_keep_decisions():
    P = fixed(3.2)
    bits = random_bits(400, seed=5)
    words = nrz_words(bits, 3.2, phase=0.4)
    steady = Lane(freq_word=P, kp=0)
    idle = Lane(freq_word=P, kp=0)
    first = [steady.clock(w) for w in words] + [steady.clock() for _ in range(9)]
    second = []
    for index, w in enumerate(words):
        second.append(idle.clock(w))
        if index % 16 == 5:
            second.append(idle.clock())
    second += [idle.clock() for _ in range(9)]
    decided = lambda outs: [(o.dec_count, o.dec_bits, o.dec_phase) for o in outs if o.dec_valid]
    assert decided(first) == decided(second)


def decided_bits(outputs):
    result = []
    for output in outputs:
        if output.dec_valid:
            result += [(output.dec_bits >> j) & 1 for j in range(output.dec_count)]
    return result


def test_lane_locks_without_errors():
    period = 32 * 0.9375 / 9.36
    bits = random_bits(6000, seed=7)
    words = nrz_words(bits, period, phase=1.7, noise=2.0)
    lane = Lane(freq_word=fixed(period), kp=32)
    outputs = []
    for index, w in enumerate(words):
        outputs.append(lane.clock(w))
        if index % 16 == 9:
            outputs.append(lane.clock())
    outputs += [lane.clock() for _ in range(9)]
    decided = decided_bits(outputs[200:])
    assert len(decided) > 3500
    assert contains(bits, decided)
    assert lane.slip_count == 0


def test_over_rate_stream_slips():
    period = 2.9
    bits = random_bits(3000, seed=3)
    words = nrz_words(bits, period, phase=0.3)
    lane = Lane(freq_word=fixed(period), kp=32)
    outputs = [lane.clock(w) for w in words] + [lane.clock() for _ in range(9)]
    slips = sum(1 for o in outputs if o.dec_slip)
    assert lane.slip_count > 0.9 * len(words)
    assert slips > 0.9 * len(words)
    assert lane.slip_sticky == 1

    # every word decides all ten slots, and the rest are counted as slips
    counts = {o.dec_count for o in outputs if o.dec_valid}
    assert counts == {10}
    decided = 10 * len(words)
    assert abs(decided + lane.slip_count - len(words) * 32 / period) < 15


def run_all():
    passed = 0
    failed = 0
    tests = [(name, item) for name, item in globals().items()
             if name.startswith("test_") and callable(item)]
    for name, item in tests:
        try:
            item()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            passed += 1
            print(f"pass {name}")
    print(f"{passed} passed, {failed} failed")
    return failed == 0


if __name__ == "__main__":
    sys.exit(0 if run_all() else 1)
