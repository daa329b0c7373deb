#!/usr/bin/env python3
# ============================================================================
# ingest_vectors.py  Beat stream and framing events for the ingest testbench
# ============================================================================

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import framing
from srspm_model import ANTENNAS, ELEMENTS

SYMBOL_BEATS = ANTENNAS * ELEMENTS

# stream line flags above the 36-bit beat, with the number of input errors
# that the beat raises in bits 39 and 38 (a start mark can end an open
# symbol and then fail as a first element)
GOOD_START = 1 << 36
GOOD_END = 1 << 37
ERROR_SHIFT = 38


def good_symbol(rng):
    beats = []
    for n in range(SYMBOL_BEATS):
        user = (n // ELEMENTS) | (4 if n == 0 else 0)
        beats.append(framing.Beat(rng.getrandbits(32), user, n == SYMBOL_BEATS - 1))
    return beats


def junk(rng, count):
    return [framing.Beat(rng.getrandbits(32), rng.randrange(4), rng.random() < 0.2)
            for _ in range(count)]


def with_fault(rng, kind):
    beats = good_symbol(rng)
    n = rng.randrange(1, SYMBOL_BEATS - 1)
    beat = beats[n]
    if kind == "antenna":
        beats[n] = beat._replace(user=(beat.user + rng.randrange(1, 4)) & 3)
    elif kind == "early_last":
        beats[n] = beat._replace(last=True)
    elif kind == "no_last":
        beats[-1] = beats[-1]._replace(last=False)
    elif kind == "truncated":
        beats = beats[:n]
    return beats


def error_positions(beats):
    # The model reports errors without positions. The error count of a
    # prefix only grows with its length, so each error's beat is found by
    # bisection on the prefix length.
    def errors_in(length):
        return sum(1 for e in framing.frame(beats[:length]) if e.kind == "error")

    positions = []
    for count in range(1, errors_in(len(beats)) + 1):
        low, high = 1, len(beats)
        while low < high:
            middle = (low + high) // 2
            if errors_in(middle) >= count:
                high = middle
            else:
                low = middle + 1
        positions.append(low - 1)
    return positions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--symbols", type=int, default=24)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # Each piece is a list of beats, and good ones are flagged so the
    # testbench can check tready around them.
    pieces = [("junk", junk(rng, 20)), ("good", good_symbol(rng)), ("good", good_symbol(rng))]
    kinds = ["good", "good", "good", "good", "antenna", "early_last", "no_last", "truncated", "junk",
             "bad_first_antenna", "bad_first_last", "double_start"]
    for _ in range(args.symbols):
        kind = rng.choice(kinds)
        if kind == "good":
            pieces.append(("good", good_symbol(rng)))
        elif kind == "junk":
            pieces.append(("junk", junk(rng, rng.randrange(1, 40))))
        elif kind == "bad_first_antenna":
            pieces.append(("bad", [framing.Beat(rng.getrandbits(32), 4 | rng.randrange(1, 4), False)]))
        elif kind == "bad_first_last":
            pieces.append(("bad", [framing.Beat(rng.getrandbits(32), 4, True)]))
        elif kind == "double_start":
            pieces.append(("bad", [framing.Beat(rng.getrandbits(32), 4, False)]))
        else:
            pieces.append(("bad", with_fault(rng, kind)))
    pieces.append(("good", good_symbol(rng)))

    # Only a good symbol that follows a good one meets an idle input and
    # free buffers when its start is accepted, so only that one is timed.
    beats = []
    flags = []
    previous = None
    for label, piece in pieces:
        for n, beat in enumerate(piece):
            flag = 0
            if label == "good" and previous == "good" and n == 0:
                flag |= GOOD_START
            if label == "good" and n == len(piece) - 1:
                flag |= GOOD_END
            flags.append(flag)
            beats.append(beat)
        previous = label
    for position in error_positions(beats):
        flags[position] += 1 << ERROR_SHIFT
    lines = [f"{flag | framing.beat_word(beat):010x}" for flag, beat in zip(flags, beats)]

    events = []
    for event in framing.frame(beats):
        if event.kind == "error":
            events.append(f"{2 << 44:012x}")
            continue
        for a in range(ANTENNAS):
            for k, element in enumerate(event.elements[a]):
                data = framing.pack_element(element)
                events.append(f"{(1 << 44) | (a << 42) | (k << 32) | data:012x}")

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "ingest_stream.hex").write_text("\n".join(lines) + "\n")
    (args.out / "ingest_events.hex").write_text("\n".join(events) + "\n")
    measured = sum(1 for e in events if e.startswith("1")) // SYMBOL_BEATS
    errors = sum(1 for e in events if e.startswith("2"))
    print(f"{len(lines)} beats, {measured} good symbols, {errors} errors, {len(events)} event lines")


if __name__ == "__main__":
    main()
