# ============================================================================
# test_model.py  Properties of the bit-exact model
# ============================================================================

import math
import pathlib
import random
import subprocess
import sys

import numpy as np
import pytest

import channel
import check_banks
import framing
import schedule
import srspm_model as model

HERE = pathlib.Path(__file__).resolve().parent

# Rounding of 10 passes (0.71 LSB each) and twiddle error (gain 2047/2048 and
# half a table step per pass, relative to the largest output)
IFFT_ABSOLUTE = 8.0
IFFT_RELATIVE = 0.007

# 16 ATAN entries rounded to half a step each, plus the residual angle
CORDIC_STEPS_TOLERANCE = 9

# Half a 1/1024 step of quantisation, plus the 20687/256 phase constant
SEQUENCE_TOLERANCE = 0.55


def random_elements(rng, amplitude, count=model.ELEMENTS):
    return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
            for _ in range(count)]


def as_complex(values):
    return np.array([complex(*v) for v in values])


def phase_difference(a, b):
    return (a - b + 32768) % 65536 - 32768


# ----------------------------------------------------------------------------
# Tables and sequence
# ----------------------------------------------------------------------------

def test_table_magnitude_and_symmetry():
    for i in range(1024):
        c, s = model.sincos(i)
        assert abs(math.hypot(c, s) - 2047) < 1.5
        assert abs(c - 2047 * math.cos(2 * math.pi * i / 1024)) <= 0.5
        assert abs(s - 2047 * math.sin(2 * math.pi * i / 1024)) <= 0.5


def test_root_matches_float_formula():
    for group in range(30):
        for base in range(2):
            qbar = 811 * (group + 1) / 31
            expected = math.floor(qbar + 0.5) + base * (-1) ** math.floor(2 * qbar)
            assert model.zc_root(group, base) == expected


@pytest.mark.parametrize("group, base, shift", [(0, 0, 0), (5, 1, 7), (17, 0, 11),
                                                (29, 1, 11), (29, 0, 4)])
def test_sequence_matches_nr_formula(group, base, shift):
    root = model.zc_root(group, base)
    for n, index in enumerate(model.sequence_indices(group, base, shift)):
        m = n % 811
        phase = -math.pi * root * m * (m + 1) / 811 + 2 * math.pi * shift * n / 12
        steps = phase / (2 * math.pi) * 1024
        error = (steps - index + 512) % 1024 - 512
        assert abs(error) <= SEQUENCE_TOLERANCE, (n, error)


def test_seq_cfg_decoding_limits():
    assert model.decode_seq_cfg(0x1F | (1 << 5) | (15 << 8)) == (29, 1, 3)
    assert model.decode_seq_cfg(model.encode_seq_cfg(12, 0, 5)) == (12, 0, 5)


# ----------------------------------------------------------------------------
# Correlator and IFFT
# ----------------------------------------------------------------------------

def test_correlator_rounds_and_saturates():
    assert model.correlate_element((1024, 0), (2047, 0)) == (1024, 0)
    assert model.correlate_element((32767, 32767), (2047, 2047)) == (32767, 0)
    assert model.correlate_element((-32768, 32767), (2047, -2047)) == (-32768, -1)
    assert model.correlate_element((1, 0), (1024, 0)) == (1, 0)
    assert model.correlate_element((1, 0), (1023, 0)) == (0, 0)


# Inputs up to 16,000 keep every pass below saturation
@pytest.mark.parametrize("amplitude, seed", [(300, 1), (8000, 2), (12000, 3), (16000, 4)])
def test_ifft_matches_numpy(amplitude, seed):
    values = random_elements(random.Random(seed), amplitude)
    result = as_complex(model.natural_order(model.ifft(values)))
    reference = np.fft.ifft(np.concatenate([as_complex(values), np.zeros(208)]))
    tolerance = IFFT_ABSOLUTE + IFFT_RELATIVE * np.abs(reference).max()
    assert np.abs(result - reference).max() <= tolerance


def test_ifft_of_a_tone_matches_numpy():
    values = [(round(20000 * math.cos(2 * math.pi * k * 100.5 / 1024)),
               round(-20000 * math.sin(2 * math.pi * k * 100.5 / 1024))) for k in range(816)]
    result = as_complex(model.natural_order(model.ifft(values)))
    reference = np.fft.ifft(np.concatenate([as_complex(values), np.zeros(208)]))
    tolerance = IFFT_ABSOLUTE + IFFT_RELATIVE * np.abs(reference).max()
    assert np.abs(result - reference).max() <= tolerance
    assert np.argmax(np.abs(result)) in (100, 101)


def test_butterfly_rounds_and_saturates():
    assert model.butterfly((3, -3), (0, 0), 0) == ((2, -1), (1, -1))
    upper, lower = model.butterfly((32767, 32767), (-32768, -32768), 128)
    assert upper == (0, 0)
    assert lower == (0, 32767)


def test_ifft_history_ends_in_result():
    values = random_elements(random.Random(7), 5000)
    history = model.ifft(values, every_pass=True)
    assert len(history) == model.PASSES
    assert history[-1] == model.ifft(values)


def test_bit_reverse_is_an_involution():
    assert model.bit_reverse(1) == 512
    assert all(model.bit_reverse(model.bit_reverse(n)) == n for n in range(1024))


# ----------------------------------------------------------------------------
# Bank mapping and schedule
# ----------------------------------------------------------------------------

def test_bank_check_passes_on_design_mapping():
    assert all(not faults for _, faults in check_banks.check_mapping(model.bank_of))


def test_bank_check_fails_on_low_bits_mapping():
    results = dict(check_banks.check_mapping(check_banks.low_bits_bank))
    assert results["pass 7"] and results["natural read"]


def test_bank_check_script_exit_codes():
    good = subprocess.run([sys.executable, str(HERE / "check_banks.py")], capture_output=True)
    bad = subprocess.run([sys.executable, str(HERE / "check_banks.py"), "--mapping",
                          "low-bits"], capture_output=True)
    assert good.returncode == 0 and bad.returncode == 1


def test_schedule_meets_limit_from_four_lanes():
    assert schedule.measurement_cycles(6) < 47000
    assert schedule.measurement_cycles(4) < 47000
    assert schedule.measurement_cycles(3) > 47000
    assert schedule.refinement_cycles(6) == 20400


# ----------------------------------------------------------------------------
# Power, detector and zoom
# ----------------------------------------------------------------------------

def test_power_saturates_at_32_bits():
    bins = [(32767, 32767)] * 4
    profile = model.accumulate_power(None, bins)
    for _ in range(3):
        profile = model.accumulate_power(profile, bins)
    assert profile == [model.POWER_MAX] * 4


def test_detector_first_bin_and_peak():
    profile = [10] * 1024
    profile[200] = 41
    profile[202] = 90
    profile[203] = 90
    profile[205] = 500
    assert model.detect(profile, 500, 3, 64) == model.Detection(True, 200, 202, 10, 40)
    profile[1021] = 41
    profile[1023] = 45
    profile[200:206] = [10] * 6
    assert model.detect(profile, 500, 3, 64) == model.Detection(True, 1021, 1023, 10, 40)
    assert not model.detect([10] * 1024, 100, 3, 64).found


def test_detector_window_wraps():
    profile = [0] * 1024
    profile[1020:1024] = [8, 8, 8, 8]
    assert model.noise_floor(profile, 1020, 1) == 4


def test_zoom_at_whole_bins_matches_ifft():
    values = random_elements(random.Random(11), 12000)
    result = as_complex(model.natural_order(model.ifft(values)))
    reference = np.fft.ifft(np.concatenate([as_complex(values), np.zeros(208)]))
    tolerance = IFFT_ABSOLUTE + IFFT_RELATIVE * np.abs(reference).max()
    for n in (0, 1, 5, 300, 513, 1023):
        z = complex(*model.zoom_value(values, 8 * n)) / (2047 * 1024)
        assert abs(z - result[n]) <= 2 * tolerance, n


def test_zoom_value_is_exact():
    values = random_elements(random.Random(12), 32767)
    for delay in (0, 3, 4095, 8191):
        exact = 0
        for k, (y_i, y_q) in enumerate(values):
            index = ((k * delay % 8192 + 4) >> 3) % 1024
            exact += complex(y_i, y_q) * complex(model.COS_TABLE[index], model.SIN_TABLE[index])
        z = model.zoom_value(values, delay)
        assert complex(*z) == exact
        assert max(abs(z[0]), abs(z[1])) < 1 << 39


def test_zoom_result_does_not_depend_on_lanes():
    rng = random.Random(13)
    antennas = [random_elements(rng, 2000) for _ in range(4)]
    results = [model.zoom(antennas, 77, lanes) for lanes in range(2, 9)]
    assert all(r == results[0] for r in results)


def test_zoom_ties_take_lowest_index():
    silent = [[(0, 0)] * model.ELEMENTS for _ in range(4)]
    result = model.zoom(silent, 1)
    assert result.best_index == 0 and result.best_delay == 8184


# ----------------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------------

def test_cordic_matches_atan2():
    rng = random.Random(21)
    for _ in range(2000):
        x = rng.randint(-(1 << 34) + 1, (1 << 34) - 1)
        y = rng.randint(-(1 << 34) + 1, (1 << 34) - 1)
        if math.hypot(x, y) < 1 << 20:
            continue
        expected = math.atan2(y, x) * 65536 / (2 * math.pi)
        error = (model.cordic_vector(x, y) - expected + 32768) % 65536 - 32768
        assert abs(error) <= CORDIC_STEPS_TOLERANCE, (x, y, error)


def test_normalisation_keeps_sixteen_bits():
    rng = random.Random(22)
    for bits in (10, 16, 17, 30, 39):
        values = [(rng.randint(-(1 << bits), 1 << bits), rng.randint(-(1 << bits), 1 << bits))
                  for _ in range(4)]
        scaled = model.normalise(values)
        largest = max(max(abs(re), abs(im)) for re, im in scaled)
        assert largest <= 1 << 16
        if bits > 16:
            assert largest >= 1 << 15


def test_antenna_phases_match_float():
    rng = random.Random(23)
    for _ in range(200):
        magnitude = 10 ** rng.uniform(6, 11)
        angles = [rng.uniform(-math.pi, math.pi) for _ in range(4)]
        values = [(round(magnitude * math.cos(a)), round(magnitude * math.sin(a)))
                  for a in angles]
        phases = model.antenna_phases(values)
        for a in range(1, 4):
            expected = (angles[a] - angles[0]) * 65536 / (2 * math.pi)
            assert abs(phase_difference(phases[a - 1], expected)) <= 2 * CORDIC_STEPS_TOLERANCE


# ----------------------------------------------------------------------------
# Measurement, framing and vectors
# ----------------------------------------------------------------------------

def clean_symbol(config, delay, phases, snr_db, seed):
    group, base, shift = model.decode_seq_cfg(config.seq_cfg)
    reference = channel.reference_symbols(group, base, shift)
    paths = [channel.Path(delay, 1000, phases)]
    return channel.received(reference, paths, channel.noise_sigma(1000, snr_db),
                            channel.make_rng(seed))


def test_measurement_finds_delay_and_phases():
    config = model.Config(seq_cfg=model.encode_seq_cfg(9, 1, 4), factor=128)
    phases = [0.2, 1.0, -2.0, 3.0]
    word, status = model.measure(clean_symbol(config, 321.3, phases, -6, 31), config)
    assert word & model.VALID_BIT
    assert abs(channel.delay_error(word & 0x1FFF, 321.3)) <= 8
    for a in range(1, 4):
        expected = (phases[a] - phases[0]) * 65536 / (2 * math.pi)
        assert abs(phase_difference((word >> (16 * a)) & 0xFFFF, expected)) < 65536 / 72
    assert status[0] == word & 0xFFFF and status[10:] == [(word >> s) & 0xFFFF
                                                          for s in (16, 32, 48)]


def test_framing_counts_reports():
    config = model.Config()
    elements = clean_symbol(config, 50.0, [0, 0, 0, 0], -6, 41)
    beats = framing.symbol_beats(elements)
    assert [e.kind for e in framing.frame(beats)] == ["measure"]
    assert framing.frame(beats)[0].elements == elements
    wrong_antenna = list(beats)
    wrong_antenna[900] = wrong_antenna[900]._replace(user=3)
    early_last = list(beats)
    early_last[5] = early_last[5]._replace(last=True)
    no_last = list(beats)
    no_last[-1] = no_last[-1]._replace(last=False)
    for stream in (wrong_antenna, early_last, no_last):
        assert [e.kind for e in framing.frame(stream + beats)] == ["error", "measure"]
    early_start = beats[:2000] + beats
    assert [e.kind for e in framing.frame(early_start)] == ["error", "measure"]
    assert framing.frame(beats[1:]) == []


def test_vectors_are_up_to_date():
    result = subprocess.run([sys.executable, str(HERE / "gen_vectors.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout


def test_vector_check_detects_an_edited_file(tmp_path):
    cases = HERE.parent / "tests" / "cases"
    for path in cases.glob("nodetect.*.hex"):
        (tmp_path / path.name).write_bytes(path.read_bytes())
    expect = tmp_path / "nodetect.expect.hex"
    expect.write_text("0000000000008000\n")
    result = subprocess.run([sys.executable, str(HERE / "gen_vectors.py"), "--check",
                             "--case", "nodetect", "--output", str(tmp_path)],
                            capture_output=True, text=True)
    assert result.returncode == 1 and "differs nodetect.expect.hex" in result.stdout
