#!/usr/bin/env python3
"""Instances added, removed, resized and moved between two DEF files of one block."""
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def components(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    cells = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:SOURCE\s+\S+\s+\+\s+)?(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             text[start:end]):
        if PHYSICAL.match(match.group(2)):
            continue
        cells[match.group(1).replace("\\", "")] = (match.group(2), match.group(4), match.group(5), match.group(6))
    if not cells:
        sys.exit(f"eco_count: no components read from {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--limit", type=float, required=True, help="share of the start's instances, in percent")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    start = components(arguments.start)
    final = components(arguments.final)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    resized = sorted(name for name in set(start) & set(final) if start[name][0] != final[name][0])
    moved = sorted(name for name in set(start) & set(final)
                   if start[name][0] == final[name][0] and start[name][1:] != final[name][1:])
    limit = arguments.limit / 100.0 * len(start)
    total = len(added) + len(removed) + len(resized) + len(moved)
    lines = [f"instances {len(start)} at the start, {len(final)} at the end (taps, fill and decap left out)"]
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        lines.append(f"{label:8} {len(names):6}  {100.0 * len(names) / len(start):5.2f}%")
    lines.append(f"{'all':8} {total:6}  {100.0 * total / len(start):5.2f}%  limit {arguments.limit}% ({limit:.0f})")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names:
            before = start.get(name, ("",))[0]
            after = final.get(name, ("",))[0]
            lines.append(f"{label} {name} {before} {after}".rstrip())
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:6]))
    if total > limit:
        sys.exit(f"eco_count: {total} changed instances, over {limit:.0f}")


if __name__ == "__main__":
    main()
