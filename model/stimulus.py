# Lane waveform generator

import random

from .lane import SAMPLES, word_of


def nrz_level(bits, time, period, phase, low, high, rise):
    position = (time - phase) / period
    index = int(position // 1)
    if index >= len(bits):
        return None
    if index < 0:
        return low
    level = high if bits[index] else low
    since = (position - index) * period
    until = period - since

    # blend linearly across each boundary, over rise samples centered on it
    if since < rise / 2 and index > 0:
        before = high if bits[index - 1] else low
        return before + (level - before) * (0.5 + since / rise)
    if until < rise / 2 and index + 1 < len(bits):
        after = high if bits[index + 1] else low
        return level + (after - level) * (0.5 - until / rise)
    return level


def nrz_words(bits, period, phase=0.0, low=48, high=208, rise=1.0, noise=0.0, seed=1):
    """Words of 32 samples of an NRZ stream, one bit per period samples, bit 0
    starting at sample phase. Stops at the last whole word within the bits."""
    generator = random.Random(seed)
    words = []
    sample = 0
    while True:
        values = []
        for i in range(SAMPLES):
            level = nrz_level(bits, sample + i, period, phase, low, high, rise)
            if level is None:
                return words
            if noise:
                level += generator.gauss(0.0, noise)
            values.append(max(0, min(255, int(round(level)))))
        words.append(values)
        sample += SAMPLES


def random_bits(count, seed=1):
    generator = random.Random(seed)
    return [generator.getrandbits(1) for _ in range(count)]


def pack_words(words):
    return [word_of(samples) for samples in words]
