#!/usr/bin/env python3
"""Share of SLVT cells in each level's final netlist and over the whole chip."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CELL = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(", re.M)
GROUP = re.compile(r"^\s*stream_group\s+\S+\s*\(", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count(path):
    text = Path(path).read_text()
    counts = Counter()
    for master, vt in CELL.findall(text):
        if master.startswith(PHYSICAL):
            continue
        counts[vt] += 1
    return counts, len(GROUP.findall(text))


def line(passed, item, counts, limit):
    total = sum(counts.values())
    share = 100.0 * counts["SL"] / total if total else float("nan")
    ok = passed and total > 0 and share <= limit
    detail = (f"SLVT {share:.1f}% of {total} cells (RVT {counts['R']}, LVT {counts['L']}, "
              f"SLVT {counts['SL']}), limit {limit:g}%") if total else "no standard cells found"
    print(f"{'PASS' if ok else 'FAIL'}  {item:34s} {detail}", flush=True)
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--group", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=float, default=28.0)
    args = parser.parse_args()

    try:
        group, _ = count(args.group)
        top, instances = count(args.top)
    except OSError as error:
        print(f"FAIL  {'vt/inputs':34s} {error}")
        return 1

    results = [
        line(True, "vt/stream_group", group, args.limit),
        line(True, "vt/iquitos_cri", top, args.limit),
    ]
    chip = Counter(top)
    for vt, number in group.items():
        chip[vt] += instances * number
    results.append(line(instances == 4, "vt/chip", chip, args.limit))
    if instances != 4:
        print(f"FAIL  {'vt/groups':34s} {instances} stream_group instances in the top netlist, expected 4")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
