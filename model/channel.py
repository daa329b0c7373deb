# ============================================================================
# channel.py  Synthetic received symbols for tests and sweeps
# ============================================================================

import cmath
import math
import random
from collections import namedtuple

from srspm_model import ANTENNAS, COS_TABLE, ELEMENTS, SIN_TABLE, sequence_indices

Path = namedtuple("Path", "delay amplitude phases")


def clip16(value):
    return max(-32768, min(32767, value))


def round_half_up(value):
    return math.floor(value + 0.5)


def reference_symbols(group, base, shift):
    return [complex(COS_TABLE[i], SIN_TABLE[i]) / 2047
            for i in sequence_indices(group, base, shift)]


def noise_sigma(amplitude, snr_db):
    # Per-element SNR, signal power A^2 against complex noise power 2 sigma^2
    return amplitude / math.sqrt(2 * 10 ** (snr_db / 10))


def received(reference, paths, sigma, rng):
    elements = []
    for a in range(ANTENNAS):
        row = []
        for k in range(ELEMENTS):
            value = 0j
            for path in paths:
                rotation = cmath.exp(1j * path.phases[a]
                                     - 2j * math.pi * k * path.delay / 1024)
                value += path.amplitude * reference[k] * rotation
            noise_i = round_half_up(rng.gauss(0, sigma)) if sigma else 0
            noise_q = round_half_up(rng.gauss(0, sigma)) if sigma else 0
            row.append((clip16(round_half_up(value.real) + noise_i),
                        clip16(round_half_up(value.imag) + noise_q)))
        elements.append(row)
    return elements


def random_phases(rng):
    return [rng.uniform(0, 2 * math.pi) for _ in range(ANTENNAS)]


def delay_code(delay):
    return round_half_up(8 * delay) % 8192


def delay_error(reported, delay):
    difference = (reported - 8 * delay) % 8192
    return difference - 8192 if difference >= 4096 else difference


def make_rng(seed):
    return random.Random(seed)
