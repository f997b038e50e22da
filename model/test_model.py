# Reference model tests

import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

import random

import pytest

from model.lane import (ONE, Lane, amplitude, center_count, correction, crossings, decide,
                        dec_phase, decided_count, edge_point, fixed, grid, half_period, mean_error,
                        normalizer, pack_bits, phase_error, phase_errors, step, wrap)
from model.entry import (Entry, LaneField, decode_command, design_id, is_reply, pack_entry,
                         pack_reply, read_lane, read_top, unpack_entry, unpack_reply, write_lane)
from model.stimulus import nrz_words, random_bits
from model.top import (ARMED, F_MAX, F_MIN, IDLE, READOUT, CaptureRing, Crossbar, Decision,
                       FrequencyIntegrator, PatternTrigger, System, Top)
from model.exact import Segment, SoloRun, fixed_period, run_segments, solo_run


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


def test_slip_just_below_window_edge():
    P = fixed(3.0)
    assert step(fixed(-2.0), P, 0)[:3] == (10, 10, 0)

    # S(10) 7/2^24 sample below -4 takes the next center too
    n, k_star, slips, A_next = step(fixed(-2.0) - 7, P, 0)
    assert (n, k_star, slips) == (10, 11, 1)
    assert A_next == fixed(-1.0) - 7


def test_three_centers_step():
    n, k_star, slips, A = step(0, fixed(9.8), 0)
    assert (n, k_star, slips) == (4, 4, 0)
    assert abs(A / ONE - 7.2) < 1e-6

    # 3 P - 32 is -8.15 samples
    P = fixed(7.95)
    n, k_star, slips, A_next = step(A, P, 0)
    assert (n, k_star, slips) == (3, 3, 0)
    assert A_next == A + 3 * P - 32 * ONE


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
    assert center_count(fixed(-1.0), fixed(2.0)) == 16
    assert center_count(fixed(2.6), fixed(3.2085)) == 9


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


def test_phase_error_grid_point_on_boundary():
    P = fixed(8 / 3)
    A = fixed(8 + 1 / 32) - 6 * P
    edges = grid(A, P)
    H = half_period(P)
    assert edges[7:9] == [128, 171]
    assert H == 21

    # G(6) is not above a crossing at 128, so the crossing is measured from G(7)
    assert phase_error(128, edges, H) == 128 - 171 + 21
    assert phase_error(127, edges, H) == 127 - 128 + 21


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


# Periods outside the integrator's limits

def test_wrapped_sums_start_several_runs():
    # k P - 31 wraps at 100 samples, so points 1, 3, 6 and 8 each start a run
    P = fixed(100)
    n, k_star, slips, A_next = step(0, P, 0)
    assert (n, slips) == (1, 0)
    assert A_next == (68 | 12 | 56 | 0) * ONE


def test_carried_step_signs_in_33_bits():
    # t(0) is -257 samples and reads as +255, so the word has no slip
    P = fixed(15.6)
    A = -(1 << 31)
    n, k_star, slips, A_next = step(A, P, -ONE)
    assert (n, k_star, slips) == (10, 10, 0)
    assert A_next == wrap(A + 10 * P - 33 * ONE, 32)


def test_center_index_wraps_at_64():
    samples = list(range(100, 132))
    held = [0, 0, 0, 0]
    assert amplitude(fixed(70), samples, held) == 16 * samples[6]
    assert amplitude(fixed(40), samples, held) == 0


def test_wrapped_grid_ors_edge_points():
    P = fixed(11)
    edges = grid(fixed(9), P)
    H = half_period(P)
    assert (edges[2], edges[-2], edges[-1]) == (320, 2080 - 4096, 2256 - 4096)

    # G(11) wraps, so the boundary at 240 chooses G(1) and G(12)
    assert edge_point(edges, 240) == wrap(320 | 2256, 12)
    assert phase_error(250, edges, H) == 31
    assert 250 - 320 + H == 18


def exact_step(A, P, corr, slots):
    n = next((k for k in range(slots) if A + k * P >= 31 * ONE), slots)
    k_star = next((k for k in range(n, slots + 3) if A + k * P - 28 * ONE + corr >= 0), slots + 2)
    return n, k_star, k_star - n, wrap(A + k_star * P - 32 * ONE + corr, 32)


def exact_phase_error(T, edges, H, slots):
    m = next((j for j, G in enumerate(edges, start=-1) if G > T), slots + 2)
    return max(-32, min(31, T - edges[m + 1] + H))


def exact_amplitude(x, samples, held):
    extended = held + samples
    index = max(-4, x >> 24)
    fraction = min(15, max(0, (x - index * ONE) >> 20))
    return 16 * extended[index + 4] + fraction * (extended[index + 5] - extended[index + 4])


def test_lane_rules_exact_inside_the_range():
    generator = random.Random(3)
    for slots in (9, 10, 11, 12):
        top = fixed(96 / (slots + 2))
        for _ in range(3000):
            P = generator.randrange(ONE, top)
            A = generator.choice([generator.randrange(-(1 << 31), 1 << 31),
                                  generator.randrange(-5 * ONE, P + ONE)])
            corr = generator.randrange(-130560, 126481) << 8
            samples = [generator.randrange(256) for _ in range(32)]
            held = [generator.randrange(256) for _ in range(4)]
            stepped = step(A, P, corr, slots)
            assert stepped == exact_step(A, P, corr, slots)
            for j in range(stepped[0]):
                x = A + j * P
                assert amplitude(x, samples, held) == exact_amplitude(x, samples, held)
            edges = grid(A, P, slots)
            H = half_period(P)
            for T in generator.sample(range(-16, 496), 8):
                assert phase_error(T, edges, H, slots) == exact_phase_error(T, edges, H, slots)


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


def test_lane_halt_clears_phase_and_held_samples():
    P = fixed(3.2)
    lane = Lane(freq_word=P, kp=32)
    word = [220] * 32
    for _ in range(12):
        lane.clock(word)
    for _ in range(9):
        lane.clock()
    assert lane.A != 0 and lane.held == [220] * 4
    lane.clock(halted=True)
    assert lane.A == 0 and lane.held == [0] * 4

    # after the halt the first word sees a rising crossing from the zero samples
    outputs = [lane.clock(word)] + [lane.clock() for _ in range(8)]
    first = [o for o in outputs if o.dec_valid][0]
    expected = phase_errors(0, P, [(0, 16 * -1 + min(15, 16 * 128 // 220))])[2]
    assert first.perr_value == expected
    assert first.dec_phase == 0


def test_eye_monitor_window():
    P = fixed(3.25)
    lane = Lane(freq_word=P, kp=0, eye_window=1)
    margins = []
    for word in ([200] * 32, [150] * 32, [60] * 32, [60] * 32):
        lane.clock(word)
    for _ in range(10):
        lane.clock()
        margins.append(lane.read(0x3))

    # windows of two words: margins 72 and 22, then 68 and 68, in 1/16 sample step
    assert margins[2] == 0 and margins[3] == 22 * 16
    assert margins[-1] == 68 * 16
    assert lane.read(0x4) == 4
    lane.set_eye_window(25)
    assert lane.read(0xA) == 25


def test_lane_slip_count_and_clear():
    lane = Lane(freq_word=fixed(2.9), kp=0)
    for _ in range(6):
        lane.clock([0] * 32)
    assert lane.read(0x1) == lane.slip_count > 0
    assert lane.read(0x0) & 0x4
    lane.clear_slips()
    assert lane.read(0x1) == 0 and not lane.read(0x0) & 0x4

# Frequency integrator

def test_integrator_latency_and_gain():
    integrator = FrequencyIntegrator(freq_init=0x0334_8348, ki=16)
    F0 = 0x0334_8348 << 4
    words = []
    for edge in range(10):
        lanes = [Decision(dec_running=1) for _ in range(4)]
        if edge == 0:
            lanes[0].perr_valid, lanes[0].perr_value = 1, 100
            lanes[3].perr_valid, lanes[3].perr_value = 1, -30
            lanes[2].perr_value = 500
        words.append(integrator.clock(lanes))

    # perr at the port before edge 0: top register 0, register beside the integrator 1,
    # sum 2, product 3 and 4, F 5, freq_word 6
    assert integrator.F == F0 + 16 * 70
    assert words[:6] == [F0 >> 4] * 6
    assert words[6:] == [(F0 + 16 * 70) >> 4] * 4


def test_integrator_limits_hold_and_load():
    integrator = FrequencyIntegrator(freq_init=fixed(3.999), ki=255)
    push = [Decision(1, 0, 0, 0, 0, 1, 1, 512) for _ in range(4)]
    for _ in range(20):
        integrator.clock(push)
    assert integrator.F == F_MAX
    assert integrator.clock(push) == fixed(4.0)

    # a lane that is not running is left out of the sum
    integrator = FrequencyIntegrator(freq_init=fixed(3.2), ki=1)
    quiet = [Decision(1, 0, 0, 0, 0, 0, 1, 512)] + [Decision(dec_running=1)] * 3
    for _ in range(10):
        integrator.clock(quiet)
    assert integrator.F == fixed(3.2) << 4

    # hold, then load FREQ_INIT
    integrator = FrequencyIntegrator(freq_init=fixed(3.2), ki=1)
    integrator.hold = True
    for _ in range(10):
        integrator.clock(push)
    assert integrator.F == fixed(3.2) << 4
    integrator.write_freq_init(fixed(2.5) - 1)
    integrator.clock(push)
    assert integrator.F == (fixed(2.5) - 1) << 4

    # a load below the limit is taken as written, and the next sum brings it back
    integrator = FrequencyIntegrator(freq_init=fixed(2.5) - 1, ki=1)
    assert integrator.clock([Decision(dec_running=1)] * 4) == fixed(2.5) - 1
    integrator.clock([Decision(dec_running=1)] * 4)
    assert integrator.F == F_MIN


def test_integrator_load_outside_limits():
    quiet = [Decision(dec_running=1)] * 4

    # held, the written P stays
    integrator = FrequencyIntegrator(freq_init=fixed(3.2), ki=16)
    integrator.hold = True
    integrator.write_freq_init(fixed(12.5))
    words = [integrator.clock(quiet) for _ in range(5)]
    assert words[1:] == [fixed(12.5)] * 4

    # free, it reaches freq_word for one cycle before the limit
    integrator.hold = False
    integrator.write_freq_init(0xFFFF_FFFF)
    words = [integrator.clock(quiet) for _ in range(4)]
    assert words == [fixed(12.5), 0xFFFF_FFFF, fixed(4.0), fixed(4.0)]


# Lane crossbar

def lane_stream(bits, start, idle_phase, cycles, slots=10, stop=None):
    """Decisions of one lane for each cycle, ten bits a word, idle one cycle in 16."""
    decisions = []
    position = start
    for cycle in range(cycles):
        if cycle % 16 == idle_phase or (stop and stop[0] <= cycle < stop[1]):
            decisions.append(Decision(dec_running=1))
            continue
        chunk = bits[position:position + slots]
        decisions.append(Decision(1, slots, pack_bits(chunk), position & 0x1FF, 0, 1))
        position += slots
    return decisions


# the first word of every lane is discarded when the lanes join with none included
WORD = 10


def entry_bits(entries, lane):
    result = []
    for item in entries:
        if item.lanes[lane].included:
            result += item.lane_bits(lane)
    return result


def test_crossbar_aligns_lanes_idling_on_different_cycles():
    bits = random_bits(12000, seed=11)
    cycles = 1000
    streams = [lane_stream(bits, 0, phase, cycles) for phase in (3, 11, 7, 5)]
    crossbar = Crossbar()
    entries = [crossbar.clock([s[cycle] for s in streams]) for cycle in range(cycles)]

    # every lane joined once its first word was written, and never left
    assert not any(entries[0].lanes[lane].included for lane in range(4))
    entries = entries[1:]
    assert all(item.lanes[lane].included for item in entries for lane in range(4))
    assert [entries[0].lanes[lane].joined for lane in range(4)] == [1, 1, 1, 1]
    assert crossbar.realign == 0xF
    assert crossbar.overwrites == 0

    # all four lanes carry the same bit index in every entry
    for item in entries:
        assert item.lanes[0].bits == item.lanes[1].bits == item.lanes[2].bits == item.lanes[3].bits
    decided = entry_bits(entries, 0)
    assert decided == bits[WORD:WORD + len(decided)]
    assert len(decided) > 0.9 * 10 * cycles * 15 / 16

    # the phase travels with the first bit of its word
    for item in entries:
        for lane in range(4):
            content = item.lanes[lane]
            if content.started:
                index = sum(e.count for e in entries[:entries.index(item)]) + content.offset
                assert index % 10 == 0 and content.phase == (index + WORD) & 0x1FF


@pytest.mark.xfail(strict=True, reason="lane 3 joins against the reference lane, lane 1, a word below it: "
                   "lanes 0 and 3 had their idle cycle and lanes 1 and 2 not; the specification "
                   "aligns a join only to within one word")
def test_crossbar_deskew():
    bits = random_bits(6000, seed=12)
    cycles = 400
    late = [1] * 40 + bits
    streams = [lane_stream(bits, 0, 5, cycles), lane_stream(late, 0, 13, cycles),
               lane_stream(bits, 0, 9, cycles), lane_stream(bits, 0, 1, cycles)]
    crossbar = Crossbar(deskew=(40, 0, 40, 40))
    entries = [crossbar.clock([s[cycle] for s in streams]) for cycle in range(cycles)]
    steady = entries[40:]
    assert all(item.lanes[lane].included for item in steady for lane in range(4))
    for item in steady:
        assert item.lanes[0].bits == item.lanes[1].bits == item.lanes[2].bits == item.lanes[3].bits
    assert crossbar.overwrites == 0


def test_crossbar_leaves_out_stopped_lane_before_overflow():
    bits = random_bits(8000, seed=13)
    cycles = 500
    streams = [lane_stream(bits, 0, phase, cycles) for phase in (2, 6, 10, 14)]
    streams[2] = lane_stream(bits, 0, 10, cycles, stop=(100, 200))
    crossbar = Crossbar()
    entries = []
    fills = []
    for cycle in range(cycles):
        entries.append(crossbar.clock([s[cycle] for s in streams]))
        fills.append([buffer.fill for buffer in crossbar.buffers])

    # the stalled lane holds the others back until the fill passes 104
    stalled = [cycle for cycle in range(100, 200) if not entries[cycle].lanes[2].included]
    out = stalled[0]
    assert all(entries[cycle].count == 0 for cycle in range(102, out))
    assert max(fills[out - 1][lane] for lane in (0, 1, 3)) > 104
    assert max(max(f) for f in fills) <= 116
    assert crossbar.overwrites == 0

    # the others go on aligned, and the lane rejoins after it restarts
    for item in entries[out:]:
        assert item.lanes[0].bits == item.lanes[1].bits == item.lanes[3].bits
        assert item.lanes[0].included and item.lanes[1].included and item.lanes[3].included
    rejoined = [cycle for cycle in range(200, cycles) if entries[cycle].lanes[2].joined]
    assert len(rejoined) == 1
    assert all(entries[cycle].lanes[2].included for cycle in range(rejoined[0], cycles))
    assert crossbar.realign & 0x4
    decided = entry_bits(entries, 0)
    assert decided == bits[WORD:WORD + len(decided)]


def test_crossbar_leaves_out_lane_that_runs_ahead():
    bits = random_bits(8000, seed=14)
    cycles = 300
    # lanes 0 to 2 idle together, and lane 3 never idles, so it gains ten bits every 16 cycles
    streams = [lane_stream(bits, 0, 5, cycles) for _ in range(3)]
    streams.append(lane_stream(bits, 0, -1, cycles))
    crossbar = Crossbar()
    entries = []
    fills = []
    for cycle in range(cycles):
        entries.append(crossbar.clock([s[cycle] for s in streams]))
        fills.append(crossbar.buffers[3].fill)
        assert max(buffer.fill for buffer in crossbar.buffers) <= 116
    left = [cycle for cycle in range(1, cycles)
            if entries[cycle - 1].lanes[3].included and not entries[cycle].lanes[3].included]
    assert left
    assert fills[left[0] - 1] > 104
    assert all(item.lanes[lane].included for item in entries[1:] for lane in range(3))
    assert crossbar.overwrites == 0
    for item in entries:
        assert item.lanes[0].bits == item.lanes[1].bits == item.lanes[2].bits


def test_crossbar_joins_do_not_add():
    """Lanes in step carry the same bits; lanes 0 to 2 in turn have their deskew raised and
    lowered, so each leaves and joins again 120 times, while lane 3 is never written. Every
    lane stays within one word of lane 3, and lane 3 never leaves."""
    bits = random_bits(140000, seed=21)
    rounds = 180
    cycles = 200 + rounds * 600
    streams = [lane_stream(bits, 0, phase, cycles) for phase in (3, 11, 7, 5)]
    draw = random.Random(22)
    crossbar = Crossbar()
    cycle = 0
    worst = 0

    def run(count):
        nonlocal cycle, worst
        for _ in range(count):
            item = crossbar.clock([s[cycle] for s in streams])
            cycle += 1
            assert cycle < 150 or item.lanes[3].included
            content = item.lanes[3]
            if not content.started:
                continue
            key = (content.phase - content.offset) & 0x1FF
            for lane in range(3):
                other = item.lanes[lane]
                if other.included and other.started:
                    shift = ((other.phase - other.offset + crossbar.deskew[lane] - key + 256) & 0x1FF) - 256
                    worst = max(worst, abs(shift))

    run(200)
    for turn in range(rounds):
        crossbar.set_deskew(turn % 3, draw.randint(20, 63))
        run(300)
        crossbar.set_deskew(turn % 3, 0)
        run(300)
    assert worst <= 10
    assert crossbar.overwrites == 0


def filled_crossbar(deskew, counts, fed=(1, 1, 1, 1), fed_before=(1, 1, 1, 1)):
    """A crossbar with every lane included and holding its deskew plus count bits, and with
    the lanes that got bits in the last cycle and the one before."""
    crossbar = Crossbar(deskew=deskew)
    for lane, count in enumerate(counts):
        buffer = crossbar.buffers[lane]
        buffer.write(deskew[lane] + count, 0, 0, 0)
        buffer.included = True
    crossbar.fed = [bool(value) for value in fed]
    crossbar.fed_before = [bool(value) for value in fed_before]
    return crossbar


def test_crossbar_judges_counts_against_smallest_count():
    word = Decision(1, 10, 0x155, 0, 0, 1)

    # lanes in step with a fill of 106 at deskew 64, 12 to 3 bits ahead of the others
    crossbar = filled_crossbar((0, 0, 0, 64), (30, 35, 39, 42))
    crossbar.clock([word] * 4)
    assert crossbar.included == 0xF

    # a lead of 40 bits over the smallest count stays, one bit more is ahead and outnumbered
    crossbar = filled_crossbar((0, 0, 0, 64), (6, 8, 9, 46))
    crossbar.clock([word] * 4)
    assert crossbar.included == 0xF
    crossbar = filled_crossbar((0, 0, 0, 64), (6, 8, 9, 47))
    crossbar.clock([word] * 4)
    assert crossbar.included == 0x7


def test_crossbar_outnumbered_lane_leaves():
    word = Decision(1, 10, 0x155, 0, 0, 1)

    # three supplied lanes ahead of a fourth that gets too few bits: the fourth leaves
    crossbar = filled_crossbar((0, 0, 0, 0), (2, 108, 110, 112))
    crossbar.clock([word] * 4)
    assert crossbar.included == 0b1110

    # one lane ahead of three leaves
    crossbar = filled_crossbar((0, 0, 0, 0), (2, 4, 6, 112))
    crossbar.clock([word] * 4)
    assert crossbar.included == 0b0111


def test_crossbar_leaves_out_starving_lanes_first():
    word = Decision(1, 10, 0x155, 0, 0, 1)
    quiet = Decision(dec_running=1)

    # lanes 0 and 2 got no bits in this cycle or the last; lane 1 is near an overflow
    crossbar = filled_crossbar((30, 63, 10, 50), (0, 45, 0, 35), fed=(0, 1, 0, 1))
    crossbar.clock([quiet, word, quiet, word])
    assert crossbar.included == 0b1010

    # a lane idle in this cycle only is supplied
    crossbar = filled_crossbar((30, 63, 10, 50), (10, 45, 0, 35), fed=(1, 1, 0, 1))
    crossbar.clock([quiet, word, quiet, word])
    assert crossbar.included == 0b1011

    # a lane whose first word after two empty cycles lands now still starves
    crossbar = filled_crossbar((0, 0, 0, 0), (0, 110, 110, 110), fed=(0, 1, 1, 1), fed_before=(0, 1, 1, 1))
    crossbar.clock([word] * 4)
    assert crossbar.included == 0b1110

    # three starving lanes leave and the lane that still gets words stays
    crossbar = filled_crossbar((0, 0, 0, 64), (0, 0, 0, 45), fed=(0, 0, 0, 1))
    crossbar.clock([quiet, quiet, quiet, word])
    assert crossbar.included == 0b1000


def test_crossbar_runs_on_with_two_starved_lanes():
    bits = random_bits(12000, seed=16)
    cycles = 1000
    stop = (300, cycles)

    # lanes 0 and 2 starve while lanes 1 and 3 run on, at idle phases where one of them
    # passes a fill of 104 a few bits ahead of the other
    for phase_1, phase_3 in ((0, 4), (2, 5), (11, 13)):
        streams = [lane_stream(bits, 0, 3, cycles, stop=stop), lane_stream(bits, 0, phase_1, cycles),
                   lane_stream(bits, 0, 7, cycles, stop=stop), lane_stream(bits, 0, phase_3, cycles)]
        crossbar = Crossbar(deskew=(30, 63, 10, 50))
        entries = [crossbar.clock([s[cycle] for s in streams]) for cycle in range(cycles)]
        assert all(entries[cycle].lanes[lane].included for cycle in range(100, cycles) for lane in (1, 3))
        assert all(item.lanes[1].joined == 0 and item.lanes[3].joined == 0 for item in entries[100:])
        out = [cycle for cycle in range(stop[0], cycles)
               if not entries[cycle].lanes[0].included and not entries[cycle].lanes[2].included]
        assert out and out[0] < stop[0] + 20
        decided = sum(item.count for item in entries[out[0] + 20:])
        assert decided > 0.9 * 10 * (cycles - out[0] - 20) * 15 / 16
        assert crossbar.overwrites == 0


def test_lone_lane_stays():
    # the join drops the first word, eleven words of ten bits pass 104 at 110, and then the
    # idle lanes leave while the lone lane stays to the end
    words = [(10, 0x2AA, 0, 0)] * 30
    assert solo_run(words, 2) == SoloRun(landed=11, fill=110, dropped=10, stays=True)
    assert solo_run(words, 2, spacing=30) == solo_run(words, 2)

    # nine-bit words reach 108 after twelve
    assert solo_run([(9, 0x155, 0, 0)] * 14, 1) == SoloRun(landed=12, fill=108, dropped=9, stays=True)

    # eleven words of nine bits stay below the limit, so the idle lanes stay included
    assert solo_run([(9, 0x155, 0, 0)] * 12, 1) is None


def test_idle_lanes_take_no_words():
    segment = Segment(fixed_period(3.2), 6, 12, (0, 0, 0, 0), (128,) * 4, (2,) * 4, idle=0b1011)
    decided, words, results, first = run_segments([segment, segment], [1, 2, 3, 4])
    assert [len(lane) for lane in words] == [0, 0, 12, 0]
    assert [len(lane) for lane in decided] == [0, 0, 12, 0]
    assert first == [(0, 0, 0, 0), (0, 0, 6, 0)]
    assert [result[2][0] for result in results] == [6, 12]


def test_crossbar_not_running_and_map():
    bits = random_bits(3000, seed=15)
    streams = [lane_stream(bits, 0, phase, 60) for phase in (1, 4, 8, 12)]
    crossbar = Crossbar()
    for cycle in range(30):
        crossbar.clock([s[cycle] for s in streams])
    assert crossbar.included == 0xF

    # physical lane 1 stops running, and logical lane 1 is emptied at once
    inputs = [s[30] for s in streams]
    inputs[1] = Decision(dec_running=0)
    item = crossbar.clock(inputs)
    assert not item.lanes[1].included and item.lanes[1].bits == 0
    assert crossbar.buffers[1].fill == 0
    assert crossbar.running == 0b1101

    # a new map empties only the logical lanes it changes
    crossbar.realign = 0
    crossbar.set_lane_map(0b11100001)
    assert crossbar.buffers[0].fill == 0 and crossbar.buffers[1].fill == 0
    assert crossbar.buffers[2].included and crossbar.buffers[3].included


# Pattern trigger and capture ring

def test_pattern_trigger():
    item = Entry(4, [LaneField(bits=0b0101, included=1)] + [LaneField() for _ in range(3)])
    # windows 0x8000, 0x4000, 0xA000 and 0x5000 after each new bit, newest in bit 15
    assert PatternTrigger(pattern=0x3000, mask=0xF000).clock(item) is False
    assert PatternTrigger(pattern=0xA000, mask=0xF000).clock(item) is True
    assert PatternTrigger(pattern=0x5000, mask=0xF000).clock(item) is True
    trigger = PatternTrigger(pattern=0x5000, mask=0xF000)

    # a masked lane must match too, and a left-out lane gives zeros
    trigger = PatternTrigger(pattern=0x5000 | 0x8000 << 16, mask=0xF000 | 0x8000 << 16)
    assert trigger.clock(item) is False
    assert PatternTrigger(mask=0).clock(Entry(0)) is False
    assert PatternTrigger(mask=0).clock(Entry(1)) is True


def test_capture_ring_force_held_and_readout():
    ring = CaptureRing(pre_trigger=5)
    ring.arm()
    ring.force()
    taken = [ring.clock(index, False) for index in range(1024)]
    assert taken.index(True) == 5
    assert ring.trigger_address == 5
    assert ring.state == READOUT
    assert ring.readout() == list(range(1024))

    # a pattern before the pre-trigger count is not held
    ring = CaptureRing(pre_trigger=3)
    ring.arm()
    taken = [ring.clock(index, index in (1, 7)) for index in range(1030)]
    assert taken.index(True) == 7 and sum(taken) == 1
    assert ring.readout() == list(range(4, 1028))

    # arm during readout is ignored, abort ends it
    ring.arm()
    assert ring.state == READOUT
    ring.abort()
    assert ring.state == IDLE


# Packing

def test_entry_packing():
    item = Entry(10)
    item.lanes[0] = LaneField(bits=0x3FF, phase=-9, offset=3, started=1, slip=1, joined=0,
                              included=1)
    item.lanes[3] = LaneField(bits=0x001, phase=100, offset=0, started=1, included=1, joined=1)
    value = item.pack()
    assert value >> 127 == 0
    assert (value >> 120) & 0xF == 10
    assert value & 0xFFF == 0x3FF
    assert (value >> 12) & 0x3FF == 0x3F7
    assert (value >> 22) & 0xF == 3
    assert (value >> 26) & 0xF == 0b1011
    assert (value >> 90) & ((1 << 30) - 1) == 1 | 100 << 12 | 1 << 26 | 1 << 28 | 1 << 29
    assert Entry.unpack(value) == item
    assert unpack_entry(pack_entry(item)) == item
    assert not is_reply(value)


def test_reply_and_commands():
    word = write_lane(2, 0x2, 64, tag=0x1234)
    assert word == 0x2202_1234_0000_0040
    assert read_top(0x1F, tag=7) == 0x301F_0007_0000_0000
    assert decode_command(word)["lane"] == 2
    reply = pack_reply(read_lane(3, 0x5, tag=0xBEEF), 0x1234_5678)
    assert reply == (1 << 127) | (0x4305_BEEF << 64) | 0x1234_5678
    assert unpack_reply(reply)["value"] == 0x1234_5678
    assert design_id(10) == 0x4344_520A


def test_top_registers():
    top = Top()
    assert top.read(0x1F) == 0x4344_520A
    assert top.read(0x01) == 0x0334_8348
    top.write(0x07, 100)
    assert top.read(0x07) == 64
    top.write(0x0D, 0)
    assert top.read(0x10) & 3 == ARMED
    assert top.read(0x40) == 0


def test_top_capture_with_force():
    top = Top()
    top.write(0x0C, 3)
    top.write(0x0D, 0)
    top.write(0x0D, 1)
    quiet = [Decision(dec_running=1)] * 4
    for _ in range(1030):
        top.clock(quiet)
    assert top.triggers == [3]
    assert top.read(0x10) & 3 == READOUT
    assert top.read(0x12) == 3
    readout = top.capture.readout()
    assert len(readout) == 1024
    # lanes that send no word hold no bit, so none joins
    assert [Entry.unpack(readout[i]).lanes[0].included for i in range(3)] == [0, 0, 0]
    assert top.read(0x10) >> 8 & 0xF == 0

def test_system_frequency_path_latency():
    system = System()
    start = system.lanes[1].freq_multiples
    word = [200] * 3 + [50] * 29
    multiples = []
    for edge in range(22):
        system.clock([word if edge == 0 else None, None, None, None])
        multiples.append(system.lanes[1].freq_multiples)

    # perr leaves lane 0 at edge 8, and the step at edge 19 is the first with the new P
    assert multiples[17] == start
    assert multiples[18] != start
    changed = system.top.integrator.F >> 4
    assert multiples[18] == changed

def test_system_closed_loop():
    period = 32 * 0.9375 / 9.36 * (1 + 200e-6)
    bits = random_bits(16000, seed=21)
    system = System()
    streams = [nrz_words(bits, period, phase=0.5 + lane * 0.7, seed=lane) for lane in range(4)]
    for lane in system.lanes:
        lane.kp = 32
    entries = []
    positions = [0] * 4
    for cycle in range(len(streams[0])):
        words = []
        for lane in range(4):
            if cycle % 16 == 4 * lane + 1:
                words.append(None)
            else:
                words.append(streams[lane][positions[lane]])
                positions[lane] += 1
        entries.append(system.clock(words))
    for lane in system.lanes:
        assert lane.slip_count == 0
    P = system.top.integrator.freq_word / ONE
    assert abs(P / period - 1) < 100e-6
    decided = entry_bits(entries[-600:], 0)
    assert contains(bits, decided)
    for item in entries[-600:]:
        assert item.lanes[0].bits == item.lanes[1].bits == item.lanes[2].bits == item.lanes[3].bits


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
