#!/usr/bin/env python3
# Bench case generator

import argparse
import sys
from dataclasses import dataclass, replace
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.lane import Lane, word_of
from model.exact import plan_segments, plan_solo_segments, run_segments, solo_run, packed

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

MAGIC = 0x4344_5243_4153_4501
PRBS_PERIOD = 32767
MODE_PRBS = 0
MODE_RUNS = 1
MODE_ALTERNATING = 2
START_BIT = 1000
HASH_WORDS = 64
COUNT_WORDS = 10000
FNV_BASIS = 0x811C_9DC5
FNV_PRIME = 0x0100_0193
LANE_BASE = 32
LANE_STRIDE = 32
EYE_WINDOW = 8
EXACT_FLAG = 7
EXACT_SEGMENT_COUNT = 256
EXACT_SEGMENT_BASE = 264
EXACT_SEGMENT_STRIDE = 32
EXACT_DECISION_BASE = 4608
EXACT_DECISION_STRIDE = 3200
EXACT_LATE_FIRST = 4576
EXACT_STAY_COUNT = 4577
EXACT_STAY_BASE = 4578
SOLO_SPACINGS = (12, 13, 14)
FIELD_EXACT_SEED = 20
FIELD_EXACT_DECISIONS = 21
FIELD_EXACT_CAPTURED = 22
CHECKED = 1 << 32


@dataclass(frozen=True)
class LaneSource:
    mode: int = MODE_PRBS
    rate_kbps: int = 9_360_000
    ppm: int = 0
    skew: int = 0
    rise: int = 1 << 30
    jitter: int = 0
    jitter_period: int = 0
    clock_start_ps: int = 0


@dataclass(frozen=True)
class Run:
    lanes: tuple
    ssc_ppm: int = 0
    ssc_period: int = 0
    high: int = 208
    low: int = 48
    phase_check: bool = True
    slip_lanes: int = 0
    deskew: tuple = (0, 0, 0, 0)
    note: str = ""


def lanes(*ppm, **fields):
    return tuple(replace(LaneSource(**fields), ppm=value, clock_start_ps=53 * index)
                 for index, value in enumerate(ppm))


def with_lane(run_lanes, index, **fields):
    return tuple(replace(lane, **fields) if i == index else lane
                 for i, lane in enumerate(run_lanes))


# Runs and their lane sources
RUNS = {
    "workload": Run(lanes(300, -300, 100, -100), note="constant 9.36 Gb/s"),
    "reset": Run(lanes(200, -100, 300, -300), note="core and lane resets"),
    "disable": Run(lanes(-200, 200, -300, 300), note="lane disable, reset while disabled, overflow"),
    "stop": Run(tuple(replace(lane, skew=64 * (i % 2))
                      for i, lane in enumerate(lanes(300, 0, -300, 150))),
                deskew=(0, 64, 0, 64), note="lane clock and valid stop"),
    "ppm": Run(tuple(replace(lane, skew=64 * (i % 2))
                     for i, lane in enumerate(lanes(300, -300, 300, -300))),
               deskew=(0, 64, 0, 64), note="+300 and -300 ppm with deskew 0 and 64"),
    "readout": Run(lanes(100, -200, 250, -50), note="status reads, re-arm and abort"),
    "ssc": Run(lanes(-300, 300, 0, -300, rate_kbps=9_372_000), ssc_ppm=5000, ssc_period=4096,
               phase_check=False, note="down-spread 5000 ppm from the rating"),
    "overrate": Run(lanes(300, 300, 300, -300, rate_kbps=9_376_500), slip_lanes=0x8,
                    note="lane 3 above its rating"),
    "jitter": Run(with_lane(lanes(-300, 300, 300, 300, rate_kbps=9_372_000), 0,
                            jitter=int(0.6 * (1 << 32)), jitter_period=6400),
                  phase_check=False, note="rated speed with jitter across the word boundary"),
    "static": Run(lanes(-300, 300, 300, 300, mode=MODE_RUNS), note="runs of ten and alternating bits"),
    "eye": Run(lanes(300, -300, 100, -100), note="lane 0 alone with an eye window of 2^19 words"),
    "exact": None,
}


def prbs15():
    state = 0x7FFF
    bits = []
    for _ in range(PRBS_PERIOD):
        new = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | new) & 0x7FFF
        bits.append(new)
    return bits


PRBS = prbs15()


def pattern_bit(mode, k):
    if mode == MODE_RUNS:
        return (k // 10) & 1
    if mode == MODE_ALTERNATING:
        return k & 1
    return PRBS[k % PRBS_PERIOD]


def sequence_offset(index):
    return 7919 * index


def start_fraction(index):
    return (0x2B00_0000 * (index + 1)) & 0xFFFF_FFFF


def ui_step(lane):
    return (lane.rate_kbps << 32) // (30 * (1_000_000 + lane.ppm))


def triangle(position, period):
    half = period // 2
    return position if position <= half else period - position


class Source:
    """Twin of the bench's lane source: same integer phase accumulator."""

    def __init__(self, run, index):
        self.run = run
        self.index = index
        self.lane = run.lanes[index]
        self.step = ui_step(self.lane)
        self.ssc_amplitude = self.step * run.ssc_ppm // 1_000_000
        self.phase = ((START_BIT + self.lane.skew) << 32) + start_fraction(index)
        self.word_index = 0

    def tx_bit(self, b):
        return pattern_bit(self.lane.mode, b + sequence_offset(self.index))

    def word_step(self, w):
        if not self.run.ssc_period:
            return self.step
        position = w % self.run.ssc_period
        return self.step - self.ssc_amplitude * triangle(position, self.run.ssc_period) \
            // (self.run.ssc_period // 2)

    def jitter(self, sample):
        period = self.lane.jitter_period
        if not period:
            return 0
        return self.lane.jitter * triangle(sample % period, period) // (period // 2)

    def next_word(self):
        run = self.run
        lane = self.lane
        step = self.word_step(self.word_index)
        samples = []
        for i in range(32):
            sample = 32 * self.word_index + i
            phase = self.phase + i * step + self.jitter(sample)
            b = phase >> 32
            fraction = phase & 0xFFFF_FFFF
            current = self.tx_bit(b)
            previous = self.tx_bit(b - 1)
            if current != previous and fraction < lane.rise:
                delta = (run.high - run.low) * (fraction >> 12) // (lane.rise >> 12)
                samples.append(run.low + delta if current else run.high - delta)
            else:
                samples.append(run.high if current else run.low)
        self.phase += 32 * step
        self.word_index += 1
        return samples


def fnv(value, samples):
    for sample in samples:
        value = ((value ^ sample) * FNV_PRIME) & 0xFFFF_FFFF
    return value


def lane_period_ps(lane):
    return 16e9 / (15 * (1_000_000 + lane.ppm))


# Reference model over one lane

def model_lane(run, index, words):
    """Decisions of one lane, with words read as a nearly empty buffer delivers
    them and the frequency word that the shared integrator settles to."""
    source = Source(run, index)
    lane = Lane(freq_word=mean_period(run), eye_window=EYE_WINDOW)
    period = lane_period_ps(run.lanes[index])
    arrivals = [int((run.lanes[index].clock_start_ps + (v + 3) * period) / 1000) + 4
                for v in range(words)]
    decided = []
    queue = []
    edge = 0
    produced = 0
    while produced < words or queue or len(decided) < words:
        while produced < words and arrivals[produced] <= edge:
            queue.append(source.next_word())
            produced += 1
        word = word_of(queue.pop(0)) if queue else None
        output = lane.clock(word, mean_period(run, produced))
        if output.dec_valid:
            decided.append(output)
        edge += 1
    return decided, lane.eye.margin


def center_error(run, index, settle, decided):
    """Mean distance in UI of each word's first center from the eye center."""
    source = Source(run, index)
    rise = run.lanes[index].rise
    errors = []
    for w, output in enumerate(decided):
        if w < settle or not output.dec_count:
            continue
        center = 32 * w + (output.dec_phase + 0.5) / 16
        k = round((center * source.step + source.phase - rise / 2) / (1 << 32) - 0.5)
        true = ((k + 0.5) * (1 << 32) + rise / 2 - source.phase) / source.step
        errors.append((center - true) * source.step / (1 << 32))
    return sum(errors) / len(errors) if errors else 0.0


def bit_errors(run, index, settle, decided):
    """Decided bits after settle against the transmitted bits at the best offset."""
    source = Source(run, index)
    bits = []
    for output in decided[settle:]:
        bits.extend((output.dec_bits >> j) & 1 for j in range(output.dec_count))
    first = START_BIT + run.lanes[index].skew + 32 * settle * source.step // (1 << 32)
    best = None
    for offset in range(first - 200, first + 200):
        errors = sum(bit != source.tx_bit(offset + j) for j, bit in enumerate(bits[:200]))
        if best is None or errors < best[0]:
            best = (errors, offset)
    offset = best[1]
    return sum(bit != source.tx_bit(offset + j) for j, bit in enumerate(bits))


def model_expectations(run, index):
    words = 3000
    settle = 600
    decided, eye_margin = model_lane(run, index, words)
    slips = sum(output.dec_slip for output in decided[settle:])
    if not run.slip_lanes >> index & 1:
        errors = bit_errors(run, index, settle, decided)
        if slips or errors:
            raise SystemExit(f"lane {index}: the model decides {errors} bit errors and "
                             f"{slips} slips on this source")
    slip_rate = slips * 1_000_000 // max(1, len(decided) - settle)
    error = center_error(run, index, settle, decided) if run.phase_check else 0.0
    carried = sum(1 for output in decided[settle:] if output.dec_count and
                  output.dec_phase < -16)
    carried_rate = carried * 1_000_000 // max(1, len(decided) - settle)
    alternating = 0.0
    if run.phase_check and run.lanes[index].mode != MODE_PRBS:
        other = replace(run, lanes=tuple(replace(lane, mode=MODE_ALTERNATING)
                                         for lane in run.lanes))
        decided, _ = model_lane(other, index, words)
        alternating = center_error(other, index, settle, decided)
    return (slip_rate, round(error * (1 << 16)), carried_rate, round(alternating * (1 << 16)),
            eye_margin)


def mean_period(run, word_index=0):
    periods = [(1 << 56) // Source(run, index).word_step(word_index)
               for index in range(len(run.lanes))]
    return sum(periods) // len(periods)


def case_words(name, run):
    words = {0: MAGIC, 1: run.high, 2: run.low, 3: run.ssc_ppm, 4: run.ssc_period,
             5: int(run.phase_check), 6: run.slip_lanes}
    words[8] = mean_period(run)
    for logical, deskew in enumerate(run.deskew):
        words[9 + logical] = deskew
    for index, lane in enumerate(run.lanes):
        base = LANE_BASE + LANE_STRIDE * index
        source = Source(run, index)
        value = FNV_BASIS
        for _ in range(HASH_WORDS):
            value = fnv(value, source.next_word())
        count_source = Source(run, index)
        ui_count = sum(32 * count_source.word_step(w) for w in range(COUNT_WORDS)) >> 32
        slip_rate, static_error, carried_rate, alternating, eye_margin = \
            model_expectations(run, index)
        fields = [lane.mode, lane.rate_kbps, lane.ppm, lane.skew, sequence_offset(index),
                  start_fraction(index), lane.rise, lane.jitter, lane.jitter_period,
                  lane.clock_start_ps, source.step, value, ui_count, slip_rate, static_error,
                  carried_rate, alternating, eye_margin]
        for j, field_value in enumerate(fields):
            words[base + j] = field_value
        print(f"{name}: lane {index} step {source.step:#x} hash {value:#010x} "
              f"UI in {COUNT_WORDS} words {ui_count}, model slips per 1e6 words {slip_rate}, "
              f"static error {static_error / (1 << 16):+.4f} UI, "
              f"carried centers per 1e6 words {carried_rate}, eye margin {eye_margin}")
    return words


def exact_seed(index):
    return (0x1234_5678 + 0x9E37_79B9 * index) & 0xFFFF_FFFF


def exact_case_words(name):
    """Open-loop run: the header of a quiet 9.36 Gb/s run for the bench's
    source checks, then the segments with the registers expected after each,
    and every decided word of every lane."""
    run = Run(lanes(0, 0, 0, 0), note="open loop, word by word")
    segments = plan_segments()
    late_first = len(segments)
    segments += plan_solo_segments()
    if EXACT_SEGMENT_BASE + EXACT_SEGMENT_STRIDE * len(segments) > EXACT_LATE_FIRST:
        raise SystemExit(f"{name}: {len(segments)} segments do not fit in the case")
    seeds = [exact_seed(index) for index in range(len(run.lanes))]
    decided, sample_words, results, first_decision = run_segments(segments, seeds)
    words = {0: MAGIC, 1: run.high, 2: run.low, 5: 0, 6: 0, EXACT_FLAG: 1}
    words[EXACT_LATE_FIRST] = late_first
    words.update(solo_case_words(name, segments, decided, first_decision))
    words[8] = mean_period(run)
    for index, lane in enumerate(run.lanes):
        base = LANE_BASE + LANE_STRIDE * index
        source = Source(run, index)
        count_source = Source(run, index)
        ui_count = sum(32 * count_source.word_step(w) for w in range(COUNT_WORDS)) >> 32
        value = FNV_BASIS
        for samples in sample_words[index][:HASH_WORDS]:
            value = fnv(value, samples)
        fields = [lane.mode, lane.rate_kbps, lane.ppm, lane.skew, sequence_offset(index),
                  start_fraction(index), lane.rise, lane.jitter, lane.jitter_period,
                  lane.clock_start_ps, source.step, value, ui_count]
        for j, field_value in enumerate(fields):
            words[base + j] = field_value
        words[base + FIELD_EXACT_SEED] = seeds[index]
        words[base + FIELD_EXACT_DECISIONS] = len(decided[index])
        words[base + FIELD_EXACT_CAPTURED] = first_decision[late_first][index]
        if len(decided[index]) > EXACT_DECISION_STRIDE:
            raise SystemExit(f"{name}: lane {index} decides {len(decided[index])} words, "
                             f"more than the case holds")
        for w, decision in enumerate(decided[index]):
            words[EXACT_DECISION_BASE + EXACT_DECISION_STRIDE * index + w] = packed(decision)
        print(f"{name}: lane {index} {len(sample_words[index])} words, "
              f"{sum(d[0] for d in decided[index])} bits, {sum(d[3] for d in decided[index])} "
              f"words with slips")
    words[EXACT_SEGMENT_COUNT] = len(segments)
    for s, (segment, result) in enumerate(zip(segments, results)):
        base = EXACT_SEGMENT_BASE + EXACT_SEGMENT_STRIDE * s
        words[base] = segment.period
        words[base + 1] = segment.words
        words[base + 2] = segment.gap
        words[base + 3] = segment.restart | segment.idle << 4
        for index in range(len(run.lanes)):
            word_count, phase, slip_count, eye_margin, boundary = result[index]
            if segment.boundaries:
                if not boundary:
                    raise SystemExit(f"{name}: segment {s} has no crossing on a grid point's "
                                     f"interval in lane {index}")
                print(f"{name}: segment {s}, lane {index}: {boundary} crossings in an "
                      f"interval that starts on a grid point")
            words[base + 4 + index] = segment.kp[index]
            words[base + 8 + index] = segment.threshold[index]
            words[base + 12 + index] = segment.eye_window[index]
            words[base + 16 + index] = word_count
            words[base + 20 + index] = phase
            words[base + 24 + index] = slip_count
            words[base + 28 + index] = 0 if eye_margin is None else CHECKED | eye_margin
    print(f"{name}: {len(segments)} segments")
    return words, run


def solo_case_words(name, segments, decided, first_decision):
    """For each segment in which a lane receives words alone: the words that
    land in it from its join to the entry that leaves the idle lanes out, its
    fill there, the bits that its join drops and its first decided word. The
    outcome must not depend on the word spacing, and the fills must pass the
    limit of 104 at 105, 106, 108 and 112 or more, so that each bit of the
    fill decides at least one of them."""
    runs = []
    for s, segment in enumerate(segments):
        if not segment.idle:
            continue
        lane = (~segment.idle & 0xF).bit_length() - 1
        first = first_decision[s][lane]
        end = first_decision[s + 1][lane] if s + 1 < len(segments) else len(decided[lane])
        stream = decided[lane][first:end]
        found = [solo_run(stream, lane, spacing) for spacing in SOLO_SPACINGS]
        if any(other != found[0] for other in found[1:]):
            raise SystemExit(f"{name}: segment {s} depends on the word spacing: {found}")
        run = found[0]
        if run is None or not run.stays:
            raise SystemExit(f"{name}: segment {s}, lane {lane} alone: the idle lanes are not "
                             f"left out for good ({run})")
        runs.append((s, lane, run, first))
        print(f"{name}: segment {s}, lane {lane} alone, idle lanes left out after {run.landed} "
              f"words at fill {run.fill}, {run.dropped} bits dropped at the join")
    fills = {run.fill for _, _, run, _ in runs}
    if not {105, 106, 108} <= fills or max(fills, default=0) < 112:
        raise SystemExit(f"{name}: the lone lane passes 104 at fills {sorted(fills)} only")
    if EXACT_STAY_BASE + len(runs) > EXACT_DECISION_BASE:
        raise SystemExit(f"{name}: {len(runs)} lone lane runs do not fit in the case")
    words = {EXACT_STAY_COUNT: len(runs)}
    for index, (s, lane, run, first) in enumerate(runs):
        words[EXACT_STAY_BASE + index] = (s | lane << 8 | run.landed << 16 | run.fill << 24
                                          | run.dropped << 32 | first << 40)
    return words


def write_case(name, run):
    if name == "exact":
        words, run = exact_case_words(name)
    else:
        words = case_words(name, run)
    lines = [f"// Generated by model/make_cases.py for run {name}: {run.note}"]
    for address in sorted(words):
        lines.append(f"@{address:03x} {words[address] & 0xFFFF_FFFF_FFFF_FFFF:016x}")
    path = CASES / f"{name}.hex"
    path.write_text("\n".join(lines) + "\n")
    print(f"wrote {path.relative_to(ROOT)}")


def main():
    parser = argparse.ArgumentParser(description="write the bench's case files")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    args = parser.parse_args()
    CASES.mkdir(parents=True, exist_ok=True)
    for name in args.runs or RUNS:
        write_case(name, RUNS[name])


if __name__ == "__main__":
    main()
