#!/usr/bin/env python3
import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SRAM = re.compile(r"^fakeram7?_(\d+x\d+)$")
FIGURE = re.compile(r"([0-9]+(?:\.[0-9]+)?)\s*mW\s+per\s+(\d+x\d+)")


class Miss(Exception):
    pass


def report(passed, item, text):
    print(f"{'PASS' if passed else 'FAIL'}  {item:34s} {text}", flush=True)
    return passed


# figures of a document section
# The section runs from its title to the next title of any level.
def section_figures(path, title):
    lines = Path(path).read_text().splitlines()
    underline = re.compile(r"^([=\-~^\"'`#*+])\1{2,}$")
    starts = [index for index in range(len(lines) - 1)
              if lines[index].strip() and underline.match(lines[index + 1].strip())
              and len(lines[index + 1].strip()) >= len(lines[index].strip())]
    found = [index for index in starts if lines[index].strip() == title]
    if len(found) != 1:
        raise Miss(f"{path} has {len(found)} sections titled {title!r}, expected one")
    later = [index for index in starts if index > found[0]]
    body = " ".join(lines[found[0] + 2:later[0] if later else len(lines)])
    figures = {}
    for milliwatts, organization in FIGURE.findall(body):
        if organization in figures and figures[organization] != float(milliwatts):
            raise Miss(f"section {title!r} of {path} gives two figures for {organization}")
        figures[organization] = float(milliwatts)
    if not figures:
        raise Miss(f"section {title!r} of {path} gives no 'N mW per ORGANIZATION' figure")
    return figures


# power that sign-off adds to each macro
# The configuration and every file that it includes may hold power.macro_mw.
def added_power(path, seen=()):
    path = Path(path)
    if path in seen:
        raise Miss(f"{path} includes itself")
    try:
        config = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Miss(f"{path}: {error}")
    added = {}
    includes = config.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        for master, milliwatts in added_power(name, (*seen, path)).items():
            if master in added:
                raise Miss(f"power.macro_mw of {master} is given twice")
            added[master] = milliwatts
    for master, milliwatts in config.get("power", {}).get("macro_mw", {}).items():
        if master in added or not isinstance(milliwatts, (int, float)):
            raise Miss(f"power.macro_mw of {master} in {path} is given twice or is not a number")
        added[master] = float(milliwatts)
    return added


def read_instances(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Miss(str(error))
    if not lines or lines[0].split("\t") != HEADER:
        raise Miss(f"{path}: the first line is not the header {' '.join(HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER):
                raise ValueError
            watts = [float(field) for field in fields[2:]]
            if not all(math.isfinite(value) for value in watts):
                raise ValueError
        except ValueError:
            raise Miss(f"{path} line {number} is not an instance row: {line[:80]!r}")
        rows.append((fields[0], fields[1], watts[3]))
    if not rows:
        raise Miss(f"{path} lists no instance")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--section", required=True)
    parser.add_argument("--expect", action="append", default=[], metavar="MACRO=COUNT")
    args = parser.parse_args()
    prefix = f"sram_power/{args.level}"

    try:
        figures = section_figures(args.doc, args.section)
        added = added_power(args.config)
        rows = read_instances(args.instances)
        expected = {}
        for text in args.expect:
            master, _, count = text.partition("=")
            if not SRAM.match(master) or not count.isdigit():
                raise Miss(f"--expect {text!r} is not MACRO=COUNT")
            expected[master] = int(count)
    except Miss as error:
        report(False, f"{prefix}/inputs", str(error))
        return 1

    by_master = {}
    for instance, master, watts in rows:
        if SRAM.match(master):
            by_master.setdefault(master, []).append((instance, watts * 1e3 + added.get(master, 0.0)))

    results = []
    for master in sorted(set(by_master) | set(expected)):
        item = f"{prefix}/{master}"
        organization = SRAM.match(master)[1]
        copies = by_master.get(master, [])
        if organization not in figures:
            results.append(report(False, item, f"no figure for {organization} in section {args.section!r} of {args.doc}"))
            continue
        floor = figures[organization]
        if not copies:
            results.append(report(False, item, f"no instance in {args.instances}, expected {expected[master]}"))
            continue
        low = [f"{instance} {milliwatts:.3f} mW" for instance, milliwatts in copies if milliwatts < floor]
        lowest = min(milliwatts for _, milliwatts in copies)
        text = (f"{len(copies)} instances, lowest {lowest:.3f} mW (model plus {added.get(master, 0.0):g} mW added), "
                f"at least {floor:g} mW")
        if master in expected and len(copies) != expected[master]:
            results.append(report(False, item, f"{text}; expected {expected[master]} instances"))
        elif low:
            results.append(report(False, item, f"{text}; below: {', '.join(low[:4])}" + (f" and {len(low) - 4} more" if len(low) > 4 else "")))
        else:
            results.append(report(True, item, text))
    if not results:
        results.append(report(False, f"{prefix}/inputs", f"no SRAM instance in {args.instances} and none expected"))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
