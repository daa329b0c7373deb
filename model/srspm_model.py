# ============================================================================
# srspm_model.py  Bit-exact reference model of srspm
# ============================================================================

import math
from collections import namedtuple

ELEMENTS = 816
ANTENNAS = 4
POINTS = 1024
PASSES = 10
ZC_LENGTH = 811
DELAYS = 32
DELAY_MODULUS = 8192
CORDIC_STEPS = 16
POWER_MAX = (1 << 32) - 1

Config = namedtuple("Config", "seq_cfg win_start win_len factor",
                    defaults=(0, 640, 5, 128))
Detection = namedtuple("Detection", "found first peak floor threshold")
ZoomResult = namedtuple("ZoomResult",
                        "delays z power best_index best_delay best_power final_z")


# ----------------------------------------------------------------------------
#  Integer arithmetic
# ----------------------------------------------------------------------------

def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def bit_reverse(value, width=10):
    result = 0
    for bit in range(width):
        result = (result << 1) | ((value >> bit) & 1)
    return result


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


# ----------------------------------------------------------------------------
#  Sine and cosine table
# ----------------------------------------------------------------------------

def quarter_table():
    table = [math.floor(2047 * math.cos(2 * math.pi * j / 1024) + 0.5)
             for j in range(256)]
    return table + [0]


QUARTER = quarter_table()


def sincos(index):
    quadrant = (index >> 8) & 3
    offset = index & 255
    near = QUARTER[offset]
    far = QUARTER[256 - offset]
    if quadrant == 0:
        return near, far
    if quadrant == 1:
        return -far, near
    if quadrant == 2:
        return -near, -far
    return far, -near


COS_TABLE = [sincos(i)[0] for i in range(1024)]
SIN_TABLE = [sincos(i)[1] for i in range(1024)]


# ----------------------------------------------------------------------------
#  Sequence generator
# ----------------------------------------------------------------------------

def decode_seq_cfg(register):
    group = min(register & 0x1F, 29)
    base = (register >> 5) & 1
    shift = ((register >> 8) & 0xF) % 12
    return group, base, shift


def encode_seq_cfg(group, base, shift):
    return (group & 0x1F) | ((base & 1) << 5) | ((shift & 0xF) << 8)


def zc_root(group, base):
    # qbar = 811 (u + 1) / 31, kept as the exact fraction numerator / 31
    numerator = ZC_LENGTH * (group + 1)
    rounded = (2 * numerator + 31) // 62
    sign = -1 if ((2 * numerator) // 31) & 1 else 1
    return rounded + base * sign


def zc_residues(root):
    residues = []
    residue = 0
    step = root % ZC_LENGTH
    for n in range(ELEMENTS):
        if n % ZC_LENGTH == 0:
            residue = 0
            step = root % ZC_LENGTH
        residues.append(residue)
        residue = (residue + step) % ZC_LENGTH
        step = (step + root) % ZC_LENGTH
    return residues


CYCLIC_PHASE = [(c * 65536 + 6) // 12 for c in range(12)]


def sequence_indices(group, base, shift):
    indices = []
    for n, residue in enumerate(zc_residues(zc_root(group, base))):
        zc_phase = (residue * 20687 + 128) >> 8
        cs_phase = CYCLIC_PHASE[(shift * n) % 12]
        phase16 = (cs_phase - zc_phase) % 65536
        indices.append(((phase16 + 32) >> 6) % 1024)
    return indices


def sequence(group, base, shift):
    return [(COS_TABLE[i], SIN_TABLE[i])
            for i in sequence_indices(group, base, shift)]


# ----------------------------------------------------------------------------
#  Correlator
# ----------------------------------------------------------------------------

def correlate_element(received, reference):
    r_i, r_q = received
    x_i, x_q = reference
    y_i = sat16(round_shift(r_i * x_i + r_q * x_q, 11))
    y_q = sat16(round_shift(r_q * x_i - r_i * x_q, 11))
    return y_i, y_q


def correlate(received, reference):
    return [correlate_element(r, x) for r, x in zip(received, reference)]


def antenna_words(correlated):
    words = []
    for w in range(ELEMENTS // 4):
        word = 0
        for lane in range(4):
            y_i, y_q = correlated[4 * w + lane]
            packed = (to_unsigned(y_q, 16) << 16) | to_unsigned(y_i, 16)
            word |= packed << (32 * lane)
        words.append(word)
    return words


# ----------------------------------------------------------------------------
#  IFFT
# ----------------------------------------------------------------------------

def bank_of(n):
    bit = [(n >> k) & 1 for k in range(10)]
    odd = bit[3] ^ bit[5] ^ bit[7] ^ bit[9]
    bank0 = bit[0] ^ odd
    bank1 = bit[1] ^ bit[2] ^ bit[4] ^ bit[6] ^ bit[8] ^ odd
    return (bank1 << 1) | bank0


def address_of(n):
    return n >> 2


def pass_span(pass_index):
    return 1 << (9 - pass_index)


def twiddle_index(n, pass_index):
    return (n & (pass_span(pass_index) - 1)) << pass_index


def butterfly(a, b, twiddle):
    cos_value = COS_TABLE[twiddle]
    sin_value = SIN_TABLE[twiddle]
    sum_re = sat16((a[0] + b[0] + 1) >> 1)
    sum_im = sat16((a[1] + b[1] + 1) >> 1)
    diff_re = a[0] - b[0]
    diff_im = a[1] - b[1]
    rot_re = sat16((diff_re * cos_value - diff_im * sin_value + 2048) >> 12)
    rot_im = sat16((diff_re * sin_value + diff_im * cos_value + 2048) >> 12)
    return (sum_re, sum_im), (rot_re, rot_im)


def ifft_pass(data, pass_index):
    span = pass_span(pass_index)
    result = list(data)
    for n in range(POINTS):
        if n & span:
            continue
        upper, lower = butterfly(data[n], data[n + span], twiddle_index(n, pass_index))
        result[n] = upper
        result[n + span] = lower
    return result


def ifft(correlated, every_pass=False):
    data = list(correlated) + [(0, 0)] * (POINTS - len(correlated))
    history = []
    for pass_index in range(PASSES):
        data = ifft_pass(data, pass_index)
        history.append(data)
    return history if every_pass else data


def natural_order(positions):
    return [positions[bit_reverse(m)] for m in range(POINTS)]


# ----------------------------------------------------------------------------
#  Power accumulation
# ----------------------------------------------------------------------------

def bin_power(value):
    return value[0] * value[0] + value[1] * value[1]


def accumulate_power(previous, bins):
    powers = [bin_power(x) for x in bins]
    if previous is None:
        return powers
    return [min(POWER_MAX, p + q) for p, q in zip(previous, powers)]


def power_words(profile):
    words = []
    for w in range(POINTS // 4):
        word = 0
        for lane in range(4):
            word |= profile[4 * w + lane] << (32 * lane)
        words.append(word)
    return words


# ----------------------------------------------------------------------------
#  Detector
# ----------------------------------------------------------------------------

def noise_floor(profile, win_start, win_len_code):
    length = 1 << (win_len_code + 2)
    total = sum(profile[(win_start + j) % POINTS] for j in range(length))
    return total >> (win_len_code + 2)


def detect(profile, win_start, win_len_code, factor):
    floor = noise_floor(profile, win_start, win_len_code)
    threshold = (floor * factor) >> 4
    first = next((n for n in range(POINTS) if profile[n] > threshold), None)
    if first is None:
        return Detection(False, 0, 0, floor, threshold)
    peak = first
    for step in range(1, 5):
        candidate = (first + step) % POINTS
        if profile[candidate] > profile[peak]:
            peak = candidate
    return Detection(True, first, peak, floor, threshold)


# ----------------------------------------------------------------------------
#  Zoom DFT
# ----------------------------------------------------------------------------

def zoom_delays(peak):
    return [(8 * peak + i - 16) % DELAY_MODULUS for i in range(DELAYS)]


def zoom_phase_index(k, delay):
    theta = (k * delay) % DELAY_MODULUS
    return ((theta + 4) >> 3) % 1024


def zoom_value(correlated, delay):
    z_re = 0
    z_im = 0
    for k, (y_i, y_q) in enumerate(correlated):
        index = zoom_phase_index(k, delay)
        cos_value = COS_TABLE[index]
        sin_value = SIN_TABLE[index]
        z_re += y_i * cos_value - y_q * sin_value
        z_im += y_i * sin_value + y_q * cos_value
    return z_re, z_im


def combined_power(values):
    return sum(bin_power(z) for z in values)


def zoom_rounds(lanes):
    rounds = []
    for start in range(0, DELAYS, lanes):
        rounds.append([i for i in range(start, start + lanes) if i < DELAYS])
    return rounds


def zoom(antennas, peak, lanes=6):
    delays = zoom_delays(peak)
    z = [None] * DELAYS
    power = [None] * DELAYS
    best_index = None
    for active in zoom_rounds(lanes):
        for i in active:
            z[i] = [zoom_value(antennas[a], delays[i]) for a in range(ANTENNAS)]
            power[i] = combined_power(z[i])
            if best_index is None or power[i] > power[best_index]:
                best_index = i
    best_delay = delays[best_index]
    final_z = [zoom_value(antennas[a], best_delay) for a in range(ANTENNAS)]
    return ZoomResult(delays, z, power, best_index, best_delay,
                      power[best_index], final_z)


# ----------------------------------------------------------------------------
#  CORDIC
# ----------------------------------------------------------------------------

ATAN_TABLE = [math.floor(math.atan(2.0 ** -i) * 65536 / (2 * math.pi) + 0.5)
              for i in range(CORDIC_STEPS)]


def normalise_shift(values):
    largest = max(max(abs(re), abs(im)) for re, im in values)
    return max(0, largest.bit_length() - 16)


def normalise(values):
    shift = normalise_shift(values)
    if shift == 0:
        return [tuple(v) for v in values]
    half = 1 << (shift - 1)
    return [((re + half) >> shift, (im + half) >> shift) for re, im in values]


def cross_product(value, reference):
    x = value[0] * reference[0] + value[1] * reference[1]
    y = value[1] * reference[0] - value[0] * reference[1]
    return x, y


def cordic_vector(x, y):
    angle = 0
    if x < 0:
        x, y = -x, -y
        angle = 32768
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            angle += ATAN_TABLE[i]
        else:
            x, y = x - (y >> i), y + (x >> i)
            angle -= ATAN_TABLE[i]
    return angle % 65536


def antenna_phases(final_z):
    scaled = normalise(final_z)
    return [cordic_vector(*cross_product(scaled[a], scaled[0]))
            for a in range(1, ANTENNAS)]


# ----------------------------------------------------------------------------
#  Report word and status registers
# ----------------------------------------------------------------------------

VALID_BIT = 1 << 13
NO_DETECTION_BIT = 1 << 14
INPUT_ERROR_BIT = 1 << 15


def report_word(delay, phases):
    word = (delay & 0x1FFF) | VALID_BIT
    for a, phase in enumerate(phases):
        word |= (phase & 0xFFFF) << (16 * (a + 1))
    return word


def no_detection_word():
    return NO_DETECTION_BIT


def input_error_word():
    return INPUT_ERROR_BIT


def status_values(word, peak_bin=0, floor=0, best_power=0):
    values = [word & 0xFFFF, peak_bin & 0x3FF, floor & 0xFFFF, (floor >> 16) & 0xFFFF]
    values += [(best_power >> (16 * k)) & 0xFFFF for k in range(6)]
    values += [(word >> (16 * a)) & 0xFFFF for a in range(1, ANTENNAS)]
    return values


def input_error_status():
    return status_values(input_error_word())


# ----------------------------------------------------------------------------
#  Measurement
# ----------------------------------------------------------------------------

def correlate_antennas(elements, config):
    reference = sequence(*decode_seq_cfg(config.seq_cfg))
    return [correlate(elements[a], reference) for a in range(ANTENNAS)]


def power_profile(correlated):
    profile = None
    for a in range(ANTENNAS):
        profile = accumulate_power(profile, natural_order(ifft(correlated[a])))
    return profile


def measure_detail(elements, config, lanes=6):
    correlated = correlate_antennas(elements, config)
    profile = power_profile(correlated)
    detection = detect(profile, config.win_start & 0x3FF, config.win_len & 7,
                       config.factor & 0xFF)
    detail = {"correlated": correlated, "profile": profile, "detection": detection,
              "zoom": None, "phases": None}
    if not detection.found:
        word = no_detection_word()
        detail["word"] = word
        detail["status"] = status_values(word, floor=detection.floor)
        return detail
    result = zoom(correlated, detection.peak, lanes)
    phases = antenna_phases(result.final_z)
    word = report_word(result.best_delay, phases)
    detail.update(zoom=result, phases=phases, word=word)
    detail["status"] = status_values(word, detection.peak, detection.floor,
                                     result.best_power)
    return detail


def measure(elements, config, lanes=6):
    detail = measure_detail(elements, config, lanes)
    return detail["word"], detail["status"]
