#!/usr/bin/env python3
# ============================================================================
# sdc_without_drivers.py  Copy of an SDC without its driving cells
# ============================================================================

import argparse
import pathlib
import sys


def commands(lines):
    """Group physical lines into commands, following backslash continuations."""
    group = []
    for line in lines:
        group.append(line)
        if not line.rstrip("\n").endswith("\\"):
            yield group
            group = []
    if group:
        yield group


def main():
    parser = argparse.ArgumentParser(description="Copy an SDC without its set_driving_cell commands.")
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    kept = []
    dropped = 0
    for group in commands(args.source.read_text().splitlines(keepends=True)):
        words = group[0].split()
        if words and words[0] == "set_driving_cell":
            dropped += 1
            continue
        kept.extend(group)

    # A source without driving cells means the constraints changed shape,
    # and the timing views would silently differ from what was intended.
    if dropped == 0:
        sys.exit(f"{args.source}: no set_driving_cell command found")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    header = f"# Generated from {args.source} without its set_driving_cell commands\n"
    args.output.write_text(header + "".join(kept))
    print(f"{args.output}: {dropped} set_driving_cell command(s) dropped")


if __name__ == "__main__":
    main()
