#!/usr/bin/env python3
"""Judge a scan flush simulation of a final netlist against the traced chain lengths.

A chain with an odd number of flops returns its stream inverted, because ASAP7's
scan flops have only an inverted output.
"""

import argparse
import json
import sys
from pathlib import Path


def report(passed, item, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {item:34s} {detail}", flush=True)
    return passed


def read_trace(path):
    cycles = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or len(fields[1]) != len(fields[2]):
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        cycles.append((fields[1], fields[2]))
    if not cycles:
        raise ValueError(f"{path}: no cycles")
    return cycles


def shifted_match(driven, seen, delay):
    """Polarity if scan_out repeats scan_in after delay cycles, else None."""
    pairs = [(driven[t], seen[t + delay]) for t in range(len(driven) - delay)]
    if not pairs or any(out not in "01" for _, out in pairs):
        return None
    for inverted in (False, True):
        if all((out != bit) == inverted for bit, out in pairs):
            return "inverted" if inverted else "true"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--trace", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--group-chains", default=None)
    parser.add_argument("--pattern", type=int, default=256)
    args = parser.parse_args()

    try:
        cycles = read_trace(args.trace)
        lengths = {int(chain): length for chain, length in json.loads(Path(args.chains).read_text()).items()}
        if args.group_chains:
            group = json.loads(Path(args.group_chains).read_text())
            for number in range(4):
                for lane in range(4):
                    lengths[4 * number + lane] = group[str(lane)]
    except (OSError, ValueError, KeyError) as error:
        report(False, f"scan_flush/{args.level}/inputs", str(error))
        return 1

    width = len(cycles[0][0])
    passed = True
    if sorted(lengths) != list(range(width)):
        passed = report(False, f"scan_flush/{args.level}/chains",
                        f"the trace has {width} chains, the layout lists {sorted(lengths)}")
    for chain in range(width):
        if chain not in lengths:
            continue
        column = width - 1 - chain
        driven = "".join(entry[0][column] for entry in cycles)
        seen = "".join(entry[1][column] for entry in cycles)
        length = lengths[chain]
        checked = len(cycles) - length
        if checked < args.pattern:
            passed = report(False, f"scan_flush/{args.level}/chain_{chain}",
                            f"trace of {len(cycles)} cycles leaves {checked} bits after {length} flops, "
                            f"{args.pattern} needed") and passed
            continue
        polarity = shifted_match(driven, seen, length)
        if polarity:
            report(True, f"scan_flush/{args.level}/chain_{chain}",
                   f"{length} flops, {checked} bits came out {polarity} after {length} shifts")
            continue
        found = [delay for delay in range(1, len(cycles) - args.pattern) if shifted_match(driven, seen, delay)]
        unknown = sum(1 for bit in seen[length:] if bit not in "01")
        detail = f"no match after {length} shifts"
        if found:
            detail += f"; the stream comes out after {found[0]} shifts"
        if unknown:
            detail += f"; {unknown} unknown bits on scan_out after {length} shifts"
        passed = report(False, f"scan_flush/{args.level}/chain_{chain}", detail) and passed
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
