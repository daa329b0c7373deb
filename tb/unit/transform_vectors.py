#!/usr/bin/env python3
# ==============================================================================
#  transform_vectors.py  IFFT and power unit vectors from the model
# ==============================================================================

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import channel
import srspm_model as model

IFFT_CASES = ("measured", "full_scale", "extreme")
POWER_CASES = ("measured", "full_scale")
SEQ_CFG = model.encode_seq_cfg(7, 1, 5)


# ------------------------------------------------------------------------------
#  Input data
# ------------------------------------------------------------------------------

def measured_antennas(seed):
    rng = channel.make_rng(seed)
    group, base, shift = model.decode_seq_cfg(SEQ_CFG)
    reference = channel.reference_symbols(group, base, shift)
    paths = [channel.Path(93.4, 9000.0, channel.random_phases(rng)),
             channel.Path(101.9, 4000.0, channel.random_phases(rng))]
    sigma = channel.noise_sigma(9000.0, 10.0)
    elements = channel.received(reference, paths, sigma, rng)
    config = model.Config(seq_cfg=SEQ_CFG)
    return model.correlate_antennas(elements, config)


def random_elements(rng, count=model.ELEMENTS):
    return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767))
            for _ in range(count)]


def extreme_elements(rng):
    # Opposite full-scale values drive every difference to +-65535 and hit
    # the saturation of the rotated output.
    levels = (-32768, 32767)
    return [(rng.choice(levels), rng.choice(levels)) for _ in range(model.ELEMENTS)]


def ifft_inputs():
    rng = random.Random(11)
    return {
        "measured": measured_antennas(3)[2],
        "full_scale": random_elements(rng),
        "extreme": extreme_elements(rng),
    }


# ------------------------------------------------------------------------------
#  File formats
# ------------------------------------------------------------------------------

def pack(value):
    return (model.to_unsigned(value[1], 16) << 16) | model.to_unsigned(value[0], 16)


def bank_image(positions):
    # Line 256 * bank + address holds the word of that bank.
    image = [0] * model.POINTS
    for n, value in enumerate(positions):
        image[256 * model.bank_of(n) + model.address_of(n)] = pack(value)
    return image


def antenna_image(correlated, rng):
    words = model.antenna_words(correlated)
    # Words 204 to 255 are never written by the correlator. They get random
    # contents, so a read of them shows up as a mismatch.
    words += [rng.getrandbits(128) for _ in range(256 - len(words))]
    return words


def write_hex(path, values, digits):
    path.write_text("".join(f"{v:0{digits}x}\n" for v in values))


def corrupt(values, index, bit):
    values = list(values)
    values[index] ^= 1 << bit
    return values


# ------------------------------------------------------------------------------
#  Writers
# ------------------------------------------------------------------------------

def write_ifft(out, wrong):
    rng = random.Random(5)
    for number, (name, correlated) in enumerate(ifft_inputs().items()):
        history = model.ifft(correlated, every_pass=True)
        passes = []
        for positions in history:
            passes += bank_image(positions)
        if wrong and number == 0:
            passes = corrupt(passes, 9 * 1024 + 517, 3)
        write_hex(out / f"ifft_{number}.antenna.hex", antenna_image(correlated, rng), 32)
        write_hex(out / f"ifft_{number}.passes.hex", passes, 8)
        print(f"ifft_{number}: {name}")


def write_power(out, wrong):
    rng = random.Random(9)
    sources = {
        "measured": [model.natural_order(model.ifft(c)) for c in measured_antennas(4)],
        "full_scale": [random_elements(rng, model.POINTS) for _ in range(model.ANTENNAS)],
    }
    for number, (name, profiles) in enumerate(sources.items()):
        power = None
        start = [rng.getrandbits(128) for _ in range(256)]
        write_hex(out / f"power_{number}.initial.hex", start, 32)
        for a, natural in enumerate(profiles):
            positions = [natural[model.bit_reverse(n)] for n in range(model.POINTS)]
            power = model.accumulate_power(power, natural)
            words = model.power_words(power)
            if wrong and number == 0 and a == 3:
                words = corrupt(words, 100, 70)
            write_hex(out / f"power_{number}.bank{a}.hex", bank_image(positions), 8)
            write_hex(out / f"power_{number}.expect{a}.hex", words, 32)
        saturated = sum(1 for p in power if p == model.POWER_MAX)
        print(f"power_{number}: {name}, {saturated} saturated bins")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "unit"))
    parser.add_argument("--wrong", choices=("ifft", "power"),
                        help="flip one expected bit to see the bench fail")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_ifft(out, args.wrong == "ifft")
    write_power(out, args.wrong == "power")


if __name__ == "__main__":
    main()
