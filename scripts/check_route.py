#!/usr/bin/env python3
# ============================================================================
# check_route.py  Router markers, unrouted nets and routed slack
# ============================================================================
"""Fail a routed layout with a router marker, an unrouted signal net or a
negative slack in the functional or the scan shift mode, unless
signoff/pending lists that item."""

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Pending list
# ----------------------------------------------------------------------------

def pending_keys(path):
    keys = []
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.append(words[0])
    except FileNotFoundError:
        pass
    return keys


def listed(keys, check, item):
    for key in keys:
        parts = key.split(":")
        if len(parts) < 2 or parts[1] != check:
            continue
        if len(parts) == 2:
            return True
        pattern = "^" + re.escape(parts[2]).replace(r"\*", ".*") + "$"
        if re.match(pattern, item):
            return True
    return False


# ----------------------------------------------------------------------------
# Router markers
# ----------------------------------------------------------------------------

# The report holds one block per marker, each opened by a violation line.
def marker_count(path):
    count = 0
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.lower().startswith("violation type"):
                count += 1
    return count


# ----------------------------------------------------------------------------
# Unrouted nets
# ----------------------------------------------------------------------------

def unrouted_nets(def_path):
    connection = re.compile(r"\(\s*\S+\s+\S+\s*\)")
    unrouted = []
    in_nets = False
    name = None
    with open(def_path, errors="replace") as handle:
        for line in handle:
            stripped = line.strip()
            if not in_nets:
                in_nets = stripped.startswith("NETS ")
                continue
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- "):
                name = stripped.split()[1]
                terminals, routed, supply, listing = 0, False, False, True
            if name is None:
                continue
            if listing:
                head = stripped.split("+", 1)[0]
                terminals += len(connection.findall(head))
                listing = "+" not in stripped
            routed |= any(word in stripped for word in ("+ ROUTED", "+ FIXED", "+ COVER"))
            supply |= "+ USE POWER" in stripped or "+ USE GROUND" in stripped
            if stripped.endswith(";"):
                if terminals >= 2 and not routed and not supply:
                    unrouted.append(name)
                name = None
    return unrouted


# ----------------------------------------------------------------------------
# Routed slack
# ----------------------------------------------------------------------------

# The summary holds blocks of two group tables, setup then hold. The last
# block is the routed, extracted one.
def routed_slack(path, heading):
    blocks = []
    current = None
    tables = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            if re.match(r"^[a-z][a-z ,]+$", text) and "Group" not in text:
                current = text
                tables = []
                blocks.append((current, tables))
                continue
            if text.startswith("Group"):
                tables.append({})
                continue
            if text.startswith("---") or current is None or not tables:
                continue
            words = text.rsplit(None, 1)
            if len(words) == 2:
                try:
                    tables[-1][words[0]] = float(words[1])
                except ValueError:
                    pass
    chosen = [tables for title, tables in blocks if title == heading]
    if not chosen or len(chosen[-1]) < 2:
        raise SystemExit(f"check_route: no '{heading}' block with setup and hold in {path}")
    return chosen[-1][0], chosen[-1][1]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--summary", required=True, help="functional mode")
    parser.add_argument("--shift-summary", required=True, help="scan shift mode")
    parser.add_argument("--heading", default="routed and extracted, one corner a session")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--name", default="srspm")
    args = parser.parse_args()

    keys = [key for key in pending_keys(args.pending) if key.split(":")[0] in (args.name, "*")]
    faults = []

    markers = marker_count(args.drc)
    print(f"router markers   {markers}")
    if markers and not listed(keys, "routing", "rules"):
        faults.append(f"{markers} router markers")

    unrouted = unrouted_nets(args.def_path)
    print(f"unrouted nets    {len(unrouted)}")
    if unrouted:
        faults.append(f"{len(unrouted)} unrouted nets, first {unrouted[0]}")

    # Setup is judged at SS and hold at FF, as the summaries give them.
    for mode, summary in (("func", args.summary), ("shift", args.shift_summary)):
        setup, hold = routed_slack(summary, args.heading)
        for kind, corner, table in (("setup", "SS", setup), ("hold", "FF", hold)):
            for group, slack in table.items():
                print(f"{mode:<6} {kind:<6} {group:<14} {slack:10.1f} ps")
                if slack < 0 and not listed(keys, "slack", f"{kind}/{mode}/{corner}"):
                    faults.append(f"{mode} {kind} slack {slack} ps in {group}")

    for fault in faults:
        print(f"FAIL  {fault}")
    print("check_route: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
