#!/usr/bin/env python3
# ============================================================================
# stamp.py  Content-hash stamp of a stage's inputs
# ============================================================================
"""Rewrite STAMP only when the SHA-256 of the named files differs from the
one it holds, so that make redoes a stage on a change of content and never
on a date alone."""

import argparse
import hashlib
import pathlib
import sys


def digest(paths):
    total = hashlib.sha256()
    for path in paths:
        total.update(path.encode())
        total.update(b"\0")
        try:
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    total.update(block)
        except FileNotFoundError:
            total.update(b"<missing>")
        total.update(b"\0")
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--list", action="append", default=[],
                        help="a file list whose entries are inputs too")
    args = parser.parse_intermixed_args()

    inputs = list(args.inputs)
    for listing in args.list:
        for line in pathlib.Path(listing).read_text().splitlines():
            line = line.strip()
            if line and not line.startswith(("#", "//")):
                inputs.append(line)

    stamp = pathlib.Path(args.stamp)
    new = digest(inputs) + "\n"
    if stamp.exists() and stamp.read_text() == new:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(new)
    print(f"stamp: {stamp.name} changed", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
