#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py  Writes the top-level test cases
# ============================================================================

import argparse
import math
import pathlib
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import channel
import framing
import srspm_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
TARGET = ROOT / "tests" / "cases"


# ----------------------------------------------------------------------------
# Symbols
# ----------------------------------------------------------------------------

class Symbol:
    def __init__(self, config, delay, amplitude, snr_db, seed, phases=None, checked=True,
                 echoes=()):
        self.config = config
        self.delay = delay
        self.amplitude = amplitude
        self.snr_db = snr_db
        self.seed = seed
        self.phases = phases
        self.checked = checked
        self.echoes = echoes

    def elements(self):
        rng = channel.make_rng(self.seed)
        group, base, shift = model.decode_seq_cfg(self.config.seq_cfg)
        reference = channel.reference_symbols(group, base, shift)
        paths = []
        if self.delay is not None:
            phases = self.phases or channel.random_phases(rng)
            paths.append(channel.Path(self.delay, self.amplitude, phases))
        paths += [channel.Path(*echo) for echo in self.echoes]
        sigma = channel.noise_sigma(self.amplitude, self.snr_db)
        return channel.received(reference, paths, sigma, rng)

    def truth(self):
        return channel.delay_code(self.delay) if self.checked and self.delay else 0


def noise_symbol(config, sigma, seed):
    # Noise only, given as amplitude sigma * sqrt(2) at 0 dB with no path
    return Symbol(config, None, sigma * math.sqrt(2), 0.0, seed, checked=False)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def seq(group, base, shift):
    return model.encode_seq_cfg(group, base, shift)


WORKLOAD = model.Config(seq_cfg=seq(7, 0, 3), win_start=640, win_len=5, factor=128)


def clean_case(symbols):
    beats = []
    for symbol in symbols:
        beats += framing.symbol_beats(symbol.elements())
    return beats, [s.truth() for s in symbols]


def case_workload():
    symbols = [Symbol(WORKLOAD, 37.4, 1000, -8, 101, [0.3, 1.1, 2.0, -2.5]),
               Symbol(WORKLOAD, 211.75, 1000, -10, 102, [-1.2, 0.4, 2.9, 1.7]),
               Symbol(WORKLOAD, 505.1, 1000, -6, 103, [2.2, -0.6, 0.9, -1.9])]
    return WORKLOAD, clean_case(symbols)


def case_edges():
    symbols = [Symbol(WORKLOAD, 1.3, 1000, -8, 201, [0.0, 0.8, 1.6, 2.4]),
               Symbol(WORKLOAD, 1021.6, 1000, -8, 202, [1.0, -0.2, -1.4, 2.6])]
    return WORKLOAD, clean_case(symbols)


def case_nodetect():
    config = model.Config(seq_cfg=seq(3, 1, 0), win_start=640, win_len=5, factor=255)
    return config, clean_case([noise_symbol(config, 1000, 301)])


def case_weak():
    config = model.Config(seq_cfg=seq(12, 0, 6), win_start=640, win_len=5, factor=128)
    symbols = [Symbol(config, 300.4, 48, -6, 401, [0.5, 1.5, 2.5, -2.8]),
               Symbol(config, 300.4, 12, -8, 402, [0.5, 1.5, 2.5, -2.8], checked=False)]
    return config, clean_case(symbols)


def case_fullscale():
    config = model.Config(seq_cfg=seq(29, 1, 11), win_start=640, win_len=5, factor=128)
    symbol = Symbol(config, 120.6, 45000, -3, 501, [0.7, -0.7, 2.2, -2.2], checked=False)
    return config, clean_case([symbol])


def case_cfgchange_a():
    config = model.Config(seq_cfg=seq(0, 0, 0), win_start=512, win_len=6, factor=96)
    return config, clean_case([Symbol(config, 88.2, 1000, -8, 601, [0.1, 0.2, 0.3, 0.4])])


def case_cfgchange_b():
    config = model.Config(seq_cfg=seq(21, 1, 9), win_start=768, win_len=4, factor=160)
    return config, clean_case([Symbol(config, 377.9, 1000, -6, 602, [-0.4, -0.3, 2.1, 3.0])])


def case_malformed():
    good = [Symbol(WORKLOAD, delay, 1000, -8, seed)
            for delay, seed in ((150.3, 701), (260.6, 702), (410.2, 703), (55.5, 704),
                                (333.3, 705))]
    beats = []
    truths = []

    # wrong antenna mark on element 100 of antenna 1
    bad = framing.symbol_beats(good[0].elements())
    bad[816 + 100] = bad[816 + 100]._replace(user=2)
    beats += bad
    truths.append(0)

    beats += framing.symbol_beats(good[1].elements())
    truths.append(good[1].truth())

    # early start mark: the next symbol begins at element 1500
    beats += framing.symbol_beats(good[2].elements())[:1500]
    truths.append(0)
    beats += framing.symbol_beats(good[3].elements())
    truths.append(good[3].truth())

    # missing tlast, then stray elements before the next start mark
    bad = framing.symbol_beats(good[4].elements())
    bad[-1] = bad[-1]._replace(last=False)
    beats += bad
    truths.append(0)
    beats += [framing.Beat(0x00010001 * k, 1, False) for k in range(16)]

    beats += framing.symbol_beats(good[0].elements())
    truths.append(good[0].truth())
    return WORKLOAD, (beats, truths)


def case_truth():
    config = model.Config(seq_cfg=seq(16, 1, 5), win_start=640, win_len=5, factor=128)
    symbols = [Symbol(config, 12.9, 1000, -12, 801),
               Symbol(config, 250.45, 1000, -8, 802),
               Symbol(config, 598.2, 1000, -4, 803)]
    return config, clean_case(symbols)


# Weak early path whose peak lies between the thresholds of factors 8.0 and
# 9.0, so that FACTOR alone decides which path is reported
ECHO = (140.6, 240, (0.4, -1.0, 2.2, 1.3))


def case_echo():
    config = model.Config(seq_cfg=seq(18, 0, 4), win_start=640, win_len=5, factor=144)
    symbol = Symbol(config, 151.3, 1000, -6, 911, [1.9, 0.2, -2.6, -0.8], echoes=[ECHO])
    return config, clean_case([symbol])


def check_echo(name, config, beats, results):
    lower = config._replace(factor=config.factor - 16)
    for (word, _), (lower_word, _) in zip(results, expected(lower, beats)):
        if word == lower_word or abs(channel.delay_error(lower_word & 0x1FFF, ECHO[0])) > 8:
            raise SystemExit(f"{name}: a factor of {lower.factor / 16} does not report the echo")


# Detector window of eight bins over a strong path near bin 0, wrapping
# through bin 1023, so that the floor reaches its top byte
def case_window():
    config = model.Config(seq_cfg=seq(25, 1, 2), win_start=1022, win_len=1, factor=48)
    symbol = Symbol(config, 2.7, 8000, 3, 921, [2.8, -1.7, 0.6, -0.3], checked=False)
    return config, clean_case([symbol])


def check_window(name, config, beats, results):
    for _, status in results:
        floor = (status[3] << 16) | status[2]
        if floor < 1 << 24:
            raise SystemExit(f"{name}: noise floor {floor:#x} is below 2^24")


CASES = {"workload": case_workload,
         "edges": case_edges,
         "nodetect": case_nodetect,
         "weak": case_weak,
         "fullscale": case_fullscale,
         "cfgchange_a": case_cfgchange_a,
         "cfgchange_b": case_cfgchange_b,
         "malformed": case_malformed,
         "truth": case_truth,
         "echo": case_echo,
         "window": case_window}

CHECKS = {"echo": check_echo,
          "window": check_window}


# ----------------------------------------------------------------------------
# Expected results
# ----------------------------------------------------------------------------

def expected(config, beats):
    results = []
    for event in framing.frame(beats):
        if event.kind == "error":
            results.append((model.input_error_word(), model.input_error_status()))
        else:
            results.append(model.measure(event.elements, config))
    return results


def check_truth(name, results, truths):
    if len(results) != len(truths):
        raise SystemExit(f"{name}: {len(results)} reports for {len(truths)} symbols")
    for (word, _), truth in zip(results, truths):
        if not truth:
            continue
        if not word & model.VALID_BIT:
            raise SystemExit(f"{name}: no valid report for true delay {truth / 8}")
        error = channel.delay_error(word & 0x1FFF, truth / 8)
        if abs(error) > 8:
            raise SystemExit(f"{name}: reported {(word & 0x1FFF) / 8} for true {truth / 8}")


def config_lines(config):
    return [f"{config.seq_cfg:04x}", f"{config.win_start:04x}",
            f"{config.win_len:04x}", f"{config.factor:04x}"]


def write_case(folder, name, build):
    config, (beats, truths) = build()
    results = expected(config, beats)
    check_truth(name, results, truths)
    if name in CHECKS:
        CHECKS[name](name, config, beats, results)
    files = {
        "stream": [f"{framing.beat_word(b):010x}" for b in beats],
        "config": config_lines(config),
        "expect": [f"{word:016x}" for word, _ in results],
        "status": [f"{value:04x}" for _, status in results for value in status],
        "truth": [f"{t:04x}" for t in truths],
    }
    for kind, lines in files.items():
        (folder / f"{name}.{kind}.hex").write_text("\n".join(lines) + "\n")
    return results


def generate(folder, names, verbose):
    folder.mkdir(parents=True, exist_ok=True)
    for name in names:
        results = write_case(folder, name, CASES[name])
        if verbose:
            print(f"{name:<12} " + " ".join(f"{word:016x}" for word, _ in results))


def compare(reference, fresh, whole):
    faults = []
    new = {p.name for p in fresh.glob("*.hex")}
    old = {p.name for p in reference.glob("*.hex")} if whole else set()
    for name in sorted(new):
        if not (reference / name).exists():
            faults.append(f"missing {name}")
        elif (reference / name).read_bytes() != (fresh / name).read_bytes():
            faults.append(f"differs {name}")
    faults += [f"not generated {name}" for name in sorted(old - new)]
    return faults


def main():
    parser = argparse.ArgumentParser(description="Write the test cases")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare")
    parser.add_argument("--output", type=pathlib.Path, default=TARGET)
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    args = parser.parse_args()
    names = args.case or list(CASES)
    if not args.check:
        generate(args.output, names, True)
        return 0
    with tempfile.TemporaryDirectory() as scratch:
        fresh = pathlib.Path(scratch)
        generate(fresh, names, False)
        faults = compare(args.output, fresh, not args.case)
    for fault in faults:
        print(fault)
    print("test cases up to date" if not faults else f"{len(faults)} files out of date")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
