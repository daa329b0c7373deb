#!/usr/bin/env python3
# ============================================================================
# zoom_vectors.py  Vectors for the zoom, detector and CORDIC testbenches
# ============================================================================

import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import srspm_model as model

ELEMENTS = model.ELEMENTS
ANTENNAS = model.ANTENNAS


def u(value, width):
    return model.to_unsigned(value, width)


def write_lines(path, values, digits):
    path.write_text("".join(f"{v:0{digits}x}\n" for v in values))


# ----------------------------------------------------------------------------
#  Correlated elements
# ----------------------------------------------------------------------------

def random_antenna(rng, amplitude):
    values = []
    for _ in range(ELEMENTS):
        if rng.random() < 0.03:
            values.append((rng.choice([-32768, 32767]), rng.choice([-32768, 32767])))
        else:
            values.append((rng.randint(-amplitude, amplitude),
                           rng.randint(-amplitude, amplitude)))
    return values


def tone_antenna(rng, delay, phase, amplitude, noise):
    # Y(k) follows exp(-j 2 pi k delay / 8192), which the lane at that delay undoes
    values = []
    for k in range(ELEMENTS):
        angle = -2 * math.pi * k * delay / 8192 + phase
        y_i = round(amplitude * math.cos(angle)) + rng.randint(-noise, noise)
        y_q = round(amplitude * math.sin(angle)) + rng.randint(-noise, noise)
        values.append((model.sat16(y_i), model.sat16(y_q)))
    return values


def pack(value):
    return (u(value[1], 16) << 16) | u(value[0], 16)


# ----------------------------------------------------------------------------
#  Lane
# ----------------------------------------------------------------------------

def lane_cases(rng):
    cases = []
    extreme = [(-32768, -32768)] * ELEMENTS
    cases.append((0, [extreme] * ANTENNAS))
    cases.append((8191, [random_antenna(rng, 32767) for _ in range(ANTENNAS)]))
    cases.append((4096, [random_antenna(rng, 32767) for _ in range(ANTENNAS)]))
    for _ in range(5):
        delay = rng.randrange(8192)
        amplitude = rng.choice([5, 900, 32767])
        cases.append((delay, [random_antenna(rng, amplitude) for _ in range(ANTENNAS)]))
    delay = rng.randrange(8192)
    cases.append((delay, [tone_antenna(rng, delay, rng.random() * 6.28, 30000, 50)
                          for _ in range(ANTENNAS)]))
    return cases


def write_lane(out, rng):
    elements = []
    delays = []
    z_values = []
    powers = []
    for delay, antennas in lane_cases(rng):
        delays.append(delay)
        z_case = []
        for data in antennas:
            elements += [pack(v) for v in data]
            z_case.append(model.zoom_value(data, delay))
        for z_re, z_im in z_case:
            z_values += [u(z_re, 40), u(z_im, 40)]
        powers.append(model.combined_power(z_case))
    write_lines(out / "lane_count.hex", [len(delays)], 4)
    write_lines(out / "lane_elements.hex", elements, 8)
    write_lines(out / "lane_delays.hex", delays, 4)
    write_lines(out / "lane_z.hex", z_values, 10)
    write_lines(out / "lane_power.hex", powers, 21)


# ----------------------------------------------------------------------------
#  Zoom control
# ----------------------------------------------------------------------------

def control_cases(rng):
    cases = []
    # lowest index on ties: zero input, then one element alone
    zero = [(0, 0)] * ELEMENTS
    cases.append((100, [zero] * ANTENNAS))
    single = [(12000, -7000)] + [(0, 0)] * (ELEMENTS - 1)
    cases.append((517, [single] * ANTENNAS))
    # tones at a fine delay near both ends of the profile and inside
    for peak, offset in ((0, -5), (1023, 9), (345, 3), (1, -13)):
        delay = (8 * peak + offset) % 8192
        antennas = [tone_antenna(rng, delay, rng.random() * 6.28, 20000, 300)
                    for _ in range(ANTENNAS)]
        cases.append((peak, antennas))
    cases.append((rng.randrange(1024), [random_antenna(rng, 32767) for _ in range(ANTENNAS)]))
    return cases


def write_control(out, rng):
    buffers = []
    peaks = []
    best = []
    powers = []
    z_values = []
    for peak, antennas in control_cases(rng):
        peaks.append(peak)
        for data in antennas:
            words = model.antenna_words(data)
            # words 204 to 255 are never read, so they hold junk
            words += [rng.getrandbits(128) for _ in range(256 - len(words))]
            buffers += words
        result = model.zoom(antennas, peak, lanes=6)
        best.append(result.best_delay)
        powers.append(result.best_power)
        for z_re, z_im in result.final_z:
            z_values += [u(z_re, 40), u(z_im, 40)]
    write_lines(out / "ctrl_count.hex", [len(peaks)], 4)
    write_lines(out / "ctrl_buffers.hex", buffers, 32)
    write_lines(out / "ctrl_peak.hex", peaks, 4)
    write_lines(out / "ctrl_delay.hex", best, 4)
    write_lines(out / "ctrl_power.hex", powers, 21)
    write_lines(out / "ctrl_z.hex", z_values, 10)


# ----------------------------------------------------------------------------
#  Detector
# ----------------------------------------------------------------------------

def noise_profile(rng, level):
    return [rng.randint(0, level) for _ in range(1024)]


def detector_cases(rng):
    cases = []
    profile = noise_profile(rng, 5000)
    profile[300] = 400000
    profile[302] = 900000
    cases.append((profile, 640, 5, 64))
    # window wrapping past bin 1023, first crossing with its peak past bin 0
    profile = noise_profile(rng, 1000)
    profile[1021] = 60000
    profile[0] = 90000
    cases.append((profile, 1000, 7, 40))
    profile = noise_profile(rng, 1000)
    profile[1022] = 70000
    profile[1] = 70000
    profile[1023] = 70000
    cases.append((profile, 1022, 0, 16))
    # no crossing: a flat profile and a factor of at least one
    cases.append(([77777] * 1024, 5, 3, 16))
    # full-scale bins in the window and the widest window
    profile = [0xFFFFFFFF] * 1024
    profile[17] = 0xFFFFFFFF
    cases.append((profile, 3, 7, 0))
    profile = noise_profile(rng, 1 << 31)
    cases.append((profile, 511, 7, 255))
    # equal candidates after the first crossing
    profile = noise_profile(rng, 100)
    for n in range(600, 605):
        profile[n] = 5000
    cases.append((profile, 0, 4, 100))
    for code in range(8):
        profile = noise_profile(rng, rng.choice([50, 70000, 1 << 30]))
        for _ in range(rng.randrange(4)):
            profile[rng.randrange(1024)] = rng.getrandbits(32)
        cases.append((profile, rng.randrange(1024), code, rng.randrange(256)))
    return cases


def write_detector(out, rng):
    words = []
    configs = []
    expect = []
    for profile, win_start, code, factor in detector_cases(rng):
        words += model.power_words(profile)
        configs.append((win_start << 16) | (code << 8) | factor)
        result = model.detect(profile, win_start, code, factor)
        expect.append((int(result.found) << 48) | (result.peak << 32) | result.floor)
    write_lines(out / "det_count.hex", [len(configs)], 4)
    write_lines(out / "det_profile.hex", words, 32)
    write_lines(out / "det_config.hex", configs, 8)
    write_lines(out / "det_expect.hex", expect, 13)


# ----------------------------------------------------------------------------
#  CORDIC
# ----------------------------------------------------------------------------

def random_z(rng, bits):
    if bits == 0:
        return 0
    return rng.randint(-(1 << bits), (1 << bits) - 1)


def cordic_cases(rng):
    cases = []
    cases.append([(0, 0)] * 4)
    cases.append([(-(1 << 39), (1 << 39) - 1), (-(1 << 39), -(1 << 39)),
                  ((1 << 39) - 1, 0), (0, -(1 << 39))])
    cases.append([(5, -3), (-7, 2), (0, 1), (-1, -1)])
    cases.append([(1 << 15, 0), (0, 1 << 15), (-(1 << 15), 0), (0, -(1 << 15))])
    cases.append([(1 << 16, 0), (0, (1 << 16) - 1), (-(1 << 16), 3), (9, -(1 << 16))])
    for bits in (3, 12, 15, 16, 17, 20, 25, 30, 37, 39):
        for _ in range(3):
            cases.append([(random_z(rng, bits), random_z(rng, bits)) for _ in range(4)])
    for _ in range(20):
        cases.append([(random_z(rng, rng.randrange(40)), random_z(rng, rng.randrange(40)))
                      for _ in range(4)])
    return cases


def write_cordic(out, rng):
    z_values = []
    phases = []
    for final_z in cordic_cases(rng):
        for z_re, z_im in final_z:
            z_values += [u(z_re, 40), u(z_im, 40)]
        phases += model.antenna_phases(final_z)
    write_lines(out / "cordic_count.hex", [len(phases) // 3], 4)
    write_lines(out / "cordic_z.hex", z_values, 10)
    write_lines(out / "cordic_phase.hex", phases, 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)
    write_lane(args.out, rng)
    write_control(args.out, rng)
    write_detector(args.out, rng)
    write_cordic(args.out, rng)


if __name__ == "__main__":
    main()
