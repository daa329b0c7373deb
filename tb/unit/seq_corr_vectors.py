#!/usr/bin/env python3
# ============================================================================
# seq_corr_vectors.py  Vectors for the sequence and correlator testbench
# ============================================================================

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import srspm_model as model


def random_element(rng, amplitude):
    if rng.random() < 0.02:
        return rng.choice([-32768, 32767]), rng.choice([-32768, 32767])
    return rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # every group and base once, each with a random shift, then shift 11
    configs = [model.encode_seq_cfg(u, v, rng.randrange(12))
               for u in range(30) for v in range(2)]
    configs += [model.encode_seq_cfg(29, 1, 11), model.encode_seq_cfg(0, 0, 11),
                model.encode_seq_cfg(rng.randrange(30), 1, 11)]

    elements = []
    words = []
    for seq_cfg in configs:
        reference = model.sequence(*model.decode_seq_cfg(seq_cfg))
        amplitude = rng.choice([300, 4000, 32767])
        for antenna in range(model.ANTENNAS):
            received = [random_element(rng, amplitude) for _ in range(model.ELEMENTS)]
            for k, (r_i, r_q) in enumerate(received):
                data = (model.to_unsigned(r_q, 16) << 16) | model.to_unsigned(r_i, 16)
                elements.append(f"{seq_cfg:04x}{antenna:01x}{k:03x}{data:08x}")
            correlated = model.correlate(received, reference)
            for address, word in enumerate(model.antenna_words(correlated)):
                words.append(f"{antenna:02x}{address:02x}{word:032x}")

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "seq_corr_in.hex").write_text("\n".join(elements) + "\n")
    (args.out / "seq_corr_expect.hex").write_text("\n".join(words) + "\n")
    print(f"{len(configs)} symbols, {len(elements)} elements, {len(words)} words")


if __name__ == "__main__":
    main()
