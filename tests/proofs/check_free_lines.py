#!/usr/bin/env python3
# Verdicts of the header margin case on the three partition copies. The bench checks every
# word outside the free lines itself. Here each free line, as the bench's video log holds
# it, must be exactly its record (a word inside its own record margin may be fill) or
# exactly the fill line.

import argparse
import json
import os
import sys

COPIES = ("rtl", "mutant", "wrong_first")


def read_video(path):
    words = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
            cycle, stream = int(fields[0]), int(fields[1])
            words[(stream, cycle)] = tuple(int(f, 2) for f in fields[2:5]) + (int(fields[5], 16),)
    return words


def describe(expected, seen, cycle):
    if seen is None:
        return f"no word in cycle {cycle}"
    return f"word {seen[3]:04x} flags {seen[0]}{seen[1]}{seen[2]} in cycle {cycle}, {expected}"


# the first fault of the sent words against one outcome, or None where they match it
def fault(line, outcome, video):
    cycles = set(range(line["first_cycle"], line["end_cycle"]))
    for word in line[outcome]:
        cycles.discard(word["cycle"])
        seen = video.get((line["stream"], word["cycle"]))
        flags = (word["sof"], word["sol"], word["eol"])
        data = {word["data"]} | ({word["fill"]} if word["fill"] is not None else set())
        if seen is None or seen[:3] != flags or seen[3] not in data:
            values = " or ".join(f"{value:04x}" for value in sorted(data))
            return describe(f"expected {values} flags {flags[0]}{flags[1]}{flags[2]}", seen, word["cycle"])
    for cycle in sorted(cycles):
        seen = video.get((line["stream"], cycle))
        if seen is not None:
            return describe("expected none", seen, cycle)
    return None


def outcomes(lines, video):
    result = []
    for line in lines:
        faults = {outcome: fault(line, outcome, video) for outcome in ("record", "fill")}
        if faults["record"] is None:
            result.append(("record", None))
        elif faults["fill"] is None:
            result.append(("fill", None))
        else:
            result.append((None, f"stream {line['stream']}, line from cycle {line['first_cycle']}: "
                                 f"as record {faults['record']}; as fill {faults['fill']}"))
    return result


def bench_verdict(build, copy):
    status_path = os.path.join(build, f"{copy}.status")
    log_path = os.path.join(build, f"{copy}.log")
    if not os.path.exists(status_path) or not os.path.exists(log_path):
        return f"no status or log of the {copy} run"
    status = open(status_path).read().strip()
    log = open(log_path).read()
    if status != "0" or "BENCH PASS" not in log or "BENCH FAIL" in log:
        return f"the bench failed, exit status {status}, log {log_path}"
    return None


def main():
    parser = argparse.ArgumentParser(description="check the free lines of the header margin case")
    parser.add_argument("--build", required=True)
    parser.add_argument("--case", required=True)
    arguments = parser.parse_args()
    lines = json.load(open(os.path.join(arguments.case, "free_lines.json")))["lines"]
    if not lines:
        print("FAIL  header_margin: the case has no free lines")
        return 1

    failed = False
    seen = {}
    for copy in COPIES:
        problem = bench_verdict(arguments.build, copy)
        try:
            video = read_video(os.path.join(arguments.build, f"{copy}.video"))
        except (OSError, ValueError) as error:
            problem = problem or str(error)
            video = {}
        result = outcomes(lines, video)
        seen[copy] = result
        faults = [text for outcome, text in result if outcome is None]
        counts = ", ".join(f"{sum(1 for o, _ in result if o == kind)} {kind}" for kind in ("record", "fill"))
        if copy == "wrong_first":
            if problem:
                print(f"FAIL  header_margin/{copy}: {problem}")
                failed = True
            elif not faults:
                print(f"FAIL  header_margin/{copy}: every free line matches an outcome, the check missed the wrong word")
                failed = True
            else:
                print(f"PASS  header_margin/{copy}: {len(faults)} of {len(lines)} free lines match no outcome, "
                      f"as expected, first {faults[0]}")
            continue
        if problem:
            print(f"FAIL  header_margin/{copy}: {problem}")
            failed = True
        elif faults:
            print(f"FAIL  header_margin/{copy}: {len(faults)} of {len(lines)} free lines match no outcome, "
                  f"first {faults[0]}")
            failed = True
        else:
            played = sum(1 for line, (o, _) in zip(lines, result) if o == "record"
                         and any(video.get((line["stream"], w["cycle"]), (0,) * 4)[3] != w["data"]
                                 for w in line["record"]))
            print(f"PASS  header_margin/{copy}: bench passed, {len(lines)} free lines: {counts}"
                  f" ({played} played records with fill words)")

    differ = [(line, a, b) for line, (a, _), (b, _) in zip(lines, seen["rtl"], seen["mutant"]) if a != b]
    if not differ:
        print("FAIL  header_margin/rtl_mutant: the mutant's free lines equal the RTL's")
        failed = True
    else:
        line, a, b = differ[0]
        print(f"PASS  header_margin/rtl_mutant: outcomes differ in {len(differ)} of {len(lines)} free lines, "
              f"first stream {line['stream']} from cycle {line['first_cycle']}: {a} on the RTL, {b} on the mutant")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
