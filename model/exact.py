# Open-loop lane sequences

import random
from dataclasses import dataclass
from typing import NamedTuple

from .lane import Lane, DECISION_SLOTS, ONE, grid
from .top import Crossbar, Decision

MASK32 = 0xFFFF_FFFF
LANES = 4
STYLES = 5
IDLE_EDGES = 20
SPARSE_EDGES = 16


@dataclass(frozen=True)
class Segment:
    period: int
    words: int
    gap: int
    kp: tuple
    threshold: tuple
    eye_window: tuple
    restart: int = 0
    idle: int = 0
    boundaries: bool = False


def next_random(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


class WordSource:
    """Sample words drawn from a xorshift32 stream, which the bench repeats."""

    def __init__(self, seed):
        self.state = seed

    def draw(self):
        self.state = next_random(self.state)
        return self.state

    def word(self, threshold):
        r = self.draw()
        style = r % STYLES
        level = (r >> 8) & 1
        samples = []
        for _ in range(32):
            r = self.draw()
            if style == 0:
                sample = r & 0xFF
            elif style == 1:
                sample = threshold + (r & 0xF) - 8
            elif style == 2:
                if (r >> 12) % 3 == 0:
                    level ^= 1
                distance = 1 + ((r >> 4) & 0x3F)
                sample = threshold + distance - 1 if level else threshold - distance
            elif style == 3:
                sample = 255 - (r & 7) if (r >> 8) & 1 else r & 7
            else:
                sample = threshold + ((r >> 4) & 0x7F) - 64
            samples.append(max(0, min(255, sample)))
        return samples


def fixed_period(samples):
    return int(round(samples * ONE))


def plan_segments(count=84, seed=7):
    """Segments that sweep the period, gains, thresholds and eye windows.
    Streaming segments keep kp at 0 so that the result does not depend on
    idle cycles; sparse segments leave room for each correction."""
    generator = random.Random(seed)
    fixed = [fixed_period(4.5), fixed_period(2.75), 0x0334_8348, fixed_period(2.7),
             fixed_period(4.0), 0x0456_B3A7, 0x02D1_E4C5, 0x03F7_0F2B]
    segments = []
    for s in range(count):
        period = fixed[s] if s < len(fixed) else generator.randrange(fixed_period(2.68), fixed_period(4.6))
        sparse = s % 2 == 1
        if sparse:
            kp = tuple(generator.choice([0, 32, 128, 200, 255, 255]) for _ in range(LANES))
            words = generator.randrange(14, 34)
        else:
            kp = (0, 0, 0, 0)
            words = generator.randrange(16, 56)
        threshold = tuple(generator.randrange(30, 226) for _ in range(LANES))
        eye_window = tuple(generator.randrange(0, 5) for _ in range(LANES))
        restart = generator.randrange(1, 16) if s % 7 == 5 else 0
        segments.append(Segment(period, words, 12 if sparse else 1, kp, threshold, eye_window,
                                restart))

        # A period below 32 / (DECISION_SLOTS + 2) pulls A under -4, where
        # centers take sample -4 alone; a long period brings it back
        if s % 8 == 6:
            segments.append(Segment(fixed_period(2.6), 30, 1, (0, 0, 0, 0), threshold,
                                    eye_window))
            segments.append(Segment(fixed_period(4.5), 6, 1, (0, 0, 0, 0), threshold,
                                    eye_window))

    # Long periods, with the integrator held, put the first grid point after
    # a boundary more than 47/16 sample beyond its edge
    for period in (6.3, 7.0, 7.4):
        threshold = tuple(generator.randrange(30, 226) for _ in range(LANES))
        eye_window = tuple(generator.randrange(0, 5) for _ in range(LANES))
        segments.append(Segment(fixed_period(period), 30, 12, (255, 200, 128, 255), threshold,
                                eye_window))

    # Periods above 8 samples put the next grid point more than 64/16 sample
    # beyond a boundary, past the range of the detector's 7-bit base
    for period in (9.0, 9.6):
        threshold = tuple(generator.randrange(30, 226) for _ in range(LANES))
        segments.append(Segment(fixed_period(period), 30, 12, (255, 200, 128, 255), threshold,
                                (2, 2, 2, 2)))

    # Four words at 2.2 samples from a restart take A to -22. At 32/12 samples
    # A then moves only by its corrections, and for words with A + 11 P below
    # 10 samples the last grid point is the first above the boundary at
    # sample 10, with an error that the gains make visible
    threshold = tuple(generator.randrange(30, 226) for _ in range(LANES))
    segments.append(Segment(fixed_period(2.2), 4, 1, (0, 0, 0, 0), threshold, (2, 2, 2, 2),
                            restart=0xF))
    segments.append(Segment(fixed_period(32 / 12), 40, 12, (16, 16, 16, 16), threshold,
                            (2, 2, 2, 2)))
    segments.append(Segment(fixed_period(4.5), 6, 1, (0, 0, 0, 0), threshold, (2, 2, 2, 2)))

    # A word with three centers steps A by 3 P - 32, which lies below -8 samples
    # only for a period under 8 samples. Such a word needs A of 31 - 3 P or more,
    # and one word at 9.8 samples from a restart leaves A at 7.2
    threshold = tuple(generator.randrange(30, 226) for _ in range(LANES))
    segments.append(Segment(fixed_period(9.8), 1, 1, (0, 0, 0, 0), threshold, (2, 2, 2, 2),
                            restart=0xF))
    segments.append(Segment(fixed_period(7.95), 6, 1, (0, 0, 0, 0), threshold, (2, 2, 2, 2)))

    # One word at 30/11 samples from a restart leaves A 7/2^24 sample below -2.
    # At 3 samples every third word then has S(10) that far below -4, and slips
    below = (30 * ONE - 1) // 11
    segments.append(Segment(below, 1, 1, (0, 0, 0, 0), threshold, (2, 2, 2, 2), restart=0xF))
    segments.append(Segment(3 * ONE, 9, 1, (0, 0, 0, 0), threshold, (2, 2, 2, 2)))

    # One word at about 2 samples from a restart takes A to 8 1/32 - 6 P for
    # P = 8/3, which the small gain then moves only slowly. Every third grid
    # point lies 1/32 sample past a sample boundary, so its G equals the
    # boundary, and a crossing in the interval after it must take the next point
    third = fixed_period(8 / 3)
    kick = (8 * ONE + ONE // 32 - 6 * third + 32 * ONE) // 12
    segments.append(Segment(kick, 1, 1, (0, 0, 0, 0), (128,) * 4, (2, 2, 2, 2), restart=0xF))
    segments.append(Segment(third, 24, 12, (1, 1, 1, 1), (128,) * 4, (2, 2, 2, 2),
                            boundaries=True))
    return segments


def plan_solo_segments(lane=2, periods=(3.63, 3.26, 3.98, 3.41), words=44):
    """Segments run after the pattern captures, two for each period. In the
    first every lane restarts and takes a few words, so that all four are
    included and empty. In the second one lane, restarted so that it joins on
    its first word, receives words alone while the others starve, and its fill
    passes 104 once, which leaves the idle lanes out. These periods pass 104 at
    106, 108, 105 and 112."""
    threshold = (128, 128, 128, 128)
    eye_window = (2, 2, 2, 2)
    others = 0xF & ~(1 << lane)
    segments = []
    for period in periods:
        # With the gains at 0 and a common restart every lane decides as many
        # bits in each word, so the lanes run empty together
        segments.append(Segment(fixed_period(period), 8, 12, (0, 0, 0, 0), threshold, eye_window,
                                restart=0xF))

        segments.append(Segment(fixed_period(period), words, 12, (0, 0, 0, 0), threshold,
                                eye_window, restart=1 << lane, idle=others))
    return segments


class SoloRun(NamedTuple):
    landed: int
    fill: int
    dropped: int
    stays: bool


def solo_run(decisions, lane, spacing=13):
    """Run a lane's decisions through the crossbar model, one every spacing
    cycles, with the other lanes included and empty. Once the lane's fill
    passes 104 the starving idle lanes are left out. Returns the words that
    landed in the lane from its join to that entry, its fill there, the bits
    that its join dropped, and whether it then stays included to the end with
    the idle lanes out. Returns None when the idle lanes are never left out."""
    crossbar = Crossbar()
    idle = [index for index in range(LANES) if index != lane]
    for index in idle:
        crossbar.buffers[index].included = True
    buffer = crossbar.buffers[lane]
    quiet = Decision(dec_valid=0)
    landed = 0
    dropped = 0
    found = None
    stays = True
    for decision in decisions:
        for cycle in range(spacing):
            inputs = [quiet] * LANES
            if cycle == 0:
                inputs[lane] = Decision(1, *decision)
            included = buffer.included
            fill = buffer.fill
            base = buffer.base
            entry = crossbar.clock(inputs)

            # note the join and the entry that leaves the idle lanes out
            if not included and buffer.included:
                landed = 0
                dropped = buffer.base - base - entry.count
            if found is None and not any(crossbar.buffers[index].included for index in idle):
                found = (landed, fill, dropped)

            # check that the lone lane stays and the idle lanes stay out
            if found is not None:
                if not buffer.included or any(crossbar.buffers[index].included for index in idle):
                    stays = False
            if cycle == 0 and buffer.included:
                landed += 1
    if found is None:
        return None
    return SoloRun(*found, stays)


def watch_eye(lane):
    lane.eye.closed = False
    original = lane.eye.add

    def add(margins):
        original(margins)
        if lane.eye.words == 0:
            lane.eye.closed = True

    lane.eye.add = add


def watch_steps(lane):
    lane.stepped = []
    original = lane.clock

    def clock(word=None, freq_word=None, halted=False):
        due = [record for record in lane.in_flight if record.edge + lane.STEP == lane.edge]
        output = original(word, freq_word, halted)
        lane.stepped.extend(due)
        return output

    lane.clock = clock


def boundary_crossings(lane, records):
    """Crossings in an interval whose start is a grid point G(j) itself."""
    count = 0
    for record in records:
        edges = grid(record.A, record.P, lane.decision_slots)
        count += sum(1 for i, _ in record.crossings if 16 * (i - 1) in edges)
    return count


def run_segments(segments, seeds, decision_slots=DECISION_SLOTS):
    """Model every lane word by word. Returns per lane the decided words
    (count, bits, phase, slip), per segment the registers read once the
    lanes stop: WORD_COUNT, PHASE, SLIP_COUNT, EYE_MARGIN (None before the
    first window closes) and the segment's crossings on a grid point's
    interval, and per segment and lane the index of its first decided
    word."""
    sources = [WordSource(seed) for seed in seeds]
    lanes = []
    for _ in range(LANES):
        lane = Lane(decision_slots=decision_slots, freq_word=segments[0].period, kp=0)
        watch_eye(lane)
        watch_steps(lane)
        lanes.append(lane)
    decided = [[] for _ in range(LANES)]
    words = [[] for _ in range(LANES)]
    results = []
    first_decision = []

    def clock(index, word, period, halted=False):
        output = lanes[index].clock(word, period, halted)
        if output.dec_valid:
            decided[index].append((output.dec_count, output.dec_bits, output.dec_phase,
                                   output.dec_slip))

    for segment in segments:
        first_decision.append(tuple(len(decided[index]) for index in range(LANES)))
        stepped = [len(lane.stepped) for lane in lanes]
        for index, lane in enumerate(lanes):
            for _ in range(4):
                clock(index, None, segment.period, halted=bool(segment.restart >> index & 1))
            lane.threshold = segment.threshold[index]
            lane.kp = segment.kp[index]
            lane.set_eye_window(segment.eye_window[index])
            for _ in range(4):
                clock(index, None, segment.period)
            words_sent = 0 if segment.idle >> index & 1 else segment.words
            for _ in range(words_sent):
                samples = sources[index].word(segment.threshold[index])
                words[index].append(samples)
                clock(index, samples, segment.period)
                if segment.gap > 1:
                    for _ in range(SPARSE_EDGES):
                        clock(index, None, segment.period)
            for _ in range(IDLE_EDGES):
                clock(index, None, segment.period)
        results.append(tuple((lane.word_count, lane.A & MASK32, lane.slip_count,
                              lane.eye.margin if lane.eye.closed else None,
                              boundary_crossings(lane, lane.stepped[first:]))
                             for lane, first in zip(lanes, stepped)))
    return decided, words, results, first_decision


def packed(decision):
    count, bits, phase, slip = decision
    return bits | count << 16 | (phase & 0x3FF) << 20 | slip << 32

