#!/usr/bin/env python3
# ============================================================================
# detector_sweep.py  Reported delay against true delay over SNR
# ============================================================================

import argparse
import math
import multiprocessing
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import channel
import srspm_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
SNR_DB = list(range(-20, 13, 2))
FACTORS = [32, 48, 64, 96, 128, 160, 192, 255]
AMPLITUDE = 1000
WINDOW = (640, 5)
DELAY_RANGE = (-100.0, 600.0)
SECOND_PATH_GAP = 6.0
SECOND_PATH_GAIN = 2.0


# ----------------------------------------------------------------------------
# One channel at every factor
# ----------------------------------------------------------------------------

def draw_channel(seed, snr_db, two_path):
    rng = channel.make_rng(seed)
    group, base, shift = rng.randrange(30), rng.randrange(2), rng.randrange(12)
    delay = rng.uniform(*DELAY_RANGE) % 1024
    paths = [channel.Path(delay, AMPLITUDE, channel.random_phases(rng))]
    if two_path:
        paths.append(channel.Path(delay + SECOND_PATH_GAP, SECOND_PATH_GAIN * AMPLITUDE,
                                  channel.random_phases(rng)))
    reference = channel.reference_symbols(group, base, shift)
    elements = channel.received(reference, paths, channel.noise_sigma(AMPLITUDE, snr_db), rng)
    config = model.Config(seq_cfg=model.encode_seq_cfg(group, base, shift),
                          win_start=WINDOW[0], win_len=WINDOW[1])
    return elements, config, delay


def classify(detection, zoom_result, delay):
    if not detection.found:
        return "none"
    error = channel.delay_error(zoom_result.best_delay, delay)
    if abs(error) <= 8:
        return "hit"
    return "early" if error < 0 else "late"


def run_channel(job):
    seed, snr_db, two_path = job
    elements, config, delay = draw_channel(seed, snr_db, two_path)
    correlated = model.correlate_antennas(elements, config)
    profile = model.power_profile(correlated)
    zooms = {}
    outcome = {}
    for factor in FACTORS:
        detection = model.detect(profile, config.win_start, config.win_len, factor)
        result = None
        if detection.found:
            if detection.peak not in zooms:
                zooms[detection.peak] = model.zoom(correlated, detection.peak)
            result = zooms[detection.peak]
        outcome[factor] = classify(detection, result, delay)
    return snr_db, outcome


# ----------------------------------------------------------------------------
# Sweep and tables
# ----------------------------------------------------------------------------

def sweep(channels, two_path, workers, seed_base):
    jobs = [(seed_base + 1000 * s + c, snr, two_path)
            for s, snr in enumerate(SNR_DB) for c in range(channels)]
    with multiprocessing.Pool(workers) as pool:
        results = pool.map(run_channel, jobs, chunksize=1)
    counts = {(snr, f): {"hit": 0, "none": 0, "early": 0, "late": 0}
              for snr in SNR_DB for f in FACTORS}
    for snr, outcome in results:
        for factor, kind in outcome.items():
            counts[(snr, factor)][kind] += 1
    return counts


def grid(title, counts, kind, channels):
    lines = [title, "factor " + "".join(f"{snr:>5d}" for snr in SNR_DB) + "  (SNR dB)"]
    for factor in FACTORS:
        cells = "".join(f"{100 * counts[(snr, factor)][kind] // channels:>5d}"
                        for snr in SNR_DB)
        lines.append(f"{factor / 16:>6.2f} {cells}")
    return lines


def good_span(counts, factor, channels):
    good = [snr for snr in SNR_DB if counts[(snr, factor)]["hit"] == channels]
    if not good:
        return None
    start = end = good[0]
    best = (start, end)
    for snr in good[1:]:
        if snr == SNR_DB[SNR_DB.index(end) + 1]:
            end = snr
        else:
            start = end = snr
        if SNR_DB.index(end) - SNR_DB.index(start) > SNR_DB.index(best[1]) - SNR_DB.index(best[0]):
            best = (start, end)
    return best


def range_lines(title, counts, channels):
    lines = [title]
    for factor in FACTORS:
        span = good_span(counts, factor, channels)
        text = "none" if span is None else f"{span[0]} dB to {span[1]} dB"
        lines.append(f"  factor {factor / 16:>5.2f}: {text}")
    return lines


def report(single, double, channels, double_channels):
    lines = [f"Detector sweep: {channels} channels per SNR, amplitude {AMPLITUDE}, "
             f"delays {DELAY_RANGE[0]:.0f} to {DELAY_RANGE[1]:.0f} bins modulo 1024,",
             f"window start {WINDOW[0]}, length {1 << (WINDOW[1] + 2)} bins, "
             "SNR per element.", ""]
    lines += grid("Reported delay within one bin of the true delay (%)", single, "hit", channels)
    lines.append("")
    lines += grid("Reported delay more than one bin early (%)", single, "early", channels)
    lines.append("")
    lines += grid("No detection (%)", single, "none", channels)
    lines.append("")
    lines += range_lines("SNR span with every channel within one bin, per factor",
                         single, channels)
    lines.append("")
    lines += grid(f"Two paths, later path {20 * math.log10(SECOND_PATH_GAIN):.0f} dB "
                  f"stronger and {SECOND_PATH_GAP:.0f} bins late: "
                  "within one bin of the earlier path (%)", double, "hit", double_channels)
    lines.append("")
    lines += grid("Two paths: more than one bin late (%)",
                  double, "late", double_channels)
    lines.append("")
    lines += range_lines("Two paths: SNR span with every channel within one bin of the "
                         "earlier path", double, double_channels)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Sweep the detector over SNR and factor")
    parser.add_argument("--channels", type=int, default=40)
    parser.add_argument("--two-path-channels", type=int, default=20)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--output", type=pathlib.Path,
                        default=ROOT / "build" / "model" / "sweep.txt")
    args = parser.parse_args()
    single = sweep(args.channels, False, args.workers, 1)
    double = sweep(args.two_path_channels, True, args.workers, 500001)
    text = report(single, double, args.channels, args.two_path_channels)
    print(text)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
