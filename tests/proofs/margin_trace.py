#!/usr/bin/env python3
# Partition case for stream 3 in which line 1's header enters a few cycles before line 1's
# release, inside the window where the Interface specification (Record words) leaves the
# record played or the line sent as fill. The entry of line 0's second word, and the header
# behind it, move one cycle a run.

import argparse
import copy
import json
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import cri_model as model
import make_group_cases as cases
from make_group_cases import (LINE, OP_END, RAW16, Stimulus, entry, filler, open_run,
                              record, ring_words, write_case)

STREAM = 3
OFFSETS = range(-24, 14)


class WindowModel(cases.GroupModel):
    outcome = "record"
    windows = 0

    def record_words(self, s, epoch, release, settings):
        self.discard_late(s, epoch, release - model.RECORD_MARGIN)
        if epoch.record_index >= len(epoch.records):
            return super().record_words(s, epoch, release, settings)
        head = epoch.records[epoch.record_index]
        entered = head.header_arrival
        if not release - model.RECORD_MARGIN < entered <= release:
            return super().record_words(s, epoch, release, settings)

        # the header's cycle is moved out of the window to the chosen side, for this line only
        WindowModel.windows += 1
        head.header_arrival = release - model.RECORD_MARGIN if self.outcome == "record" else release + 1
        try:
            return super().record_words(s, epoch, release, settings)
        finally:
            head.header_arrival = entered

    # no counters are read, and a line with a word inside its record margin leaves UNDERRUNS open
    def send(self, s, release, words, first_of_frame, next_strobe, counts_underrun):
        return super().send(s, release, words, first_of_frame, next_strobe, False)


# close_run without the counter reads
def close_run(st, s, cycle):
    restart = st.write(cycle, s, cases.CTRL, cases.ENABLE | cases.RESTART)
    st.credits(restart + 100)
    st.reset(restart + 110)
    return restart + 111


def header_margin():
    st = Stimulus("header_margin", seed=31)
    rng = st.rng
    base = 0
    for offset in OFFSETS:
        frame = open_run(st, base, STREAM, 0x3C00, [entry(0, 1), entry(16)])
        data = record(0, 12, RAW16, rng) + record(1, 12, RAW16, rng)
        words = ring_words([data + filler(2, 512 - len(data), rng)])
        st.dist(base + 40, STREAM, LINE, words[0])
        st.dist(base + 41, STREAM, LINE, words[1])
        for index, word in enumerate(words[2:]):
            st.dist(frame + offset + index, STREAM, LINE, word)
        base = close_run(st, STREAM, frame + 200)
    return st, base + 20


def lines_of(words):
    result = []
    for word in words:
        if word[3]:
            result.append([])
        result[-1].append(word)
    return result


def as_json(line):
    return [{"cycle": w[1], "sof": int(w[2]), "sol": int(w[3]), "eol": int(w[4]), "data": w[6],
             "fill": w[7]} for w in line]


def main():
    parser = argparse.ArgumentParser(description="write the header margin case and its free lines")
    parser.add_argument("folder")
    arguments = parser.parse_args()
    cases.PAIR_ARRIVAL = True
    cases.GroupModel = WindowModel

    # The reference model refuses a header inside its window, so the case is played twice,
    # with every such header taken as entered in time and as late. Lines on which the two
    # differ are masked for the bench and checked by check_free_lines.py. UNDERRUNS and
    # LATES follow those outcomes, so the case reads no counters.
    stimulus, end = header_margin()
    stimulus.add(end, OP_END)
    results = {}
    for outcome in ("record", "fill"):
        WindowModel.outcome = outcome
        WindowModel.windows = 0
        copied = copy.deepcopy(stimulus)
        copied.events = [e for e in copied.events if e["op"] != OP_END]
        results[outcome] = (copied, copied.finish(end), WindowModel.windows)
    stimulus, record_words, windows = results["record"]
    fill_words = results["fill"][1]

    # pair the lines of both outcomes on each stream and keep those that differ
    free = []
    for s in range(4):
        played = lines_of([w for w in record_words if w[0] == s])
        filled = lines_of([w for w in fill_words if w[0] == s])
        if len(played) != len(filled):
            print(f"margin_trace: stream {s} has {len(played)} and {len(filled)} lines", file=sys.stderr)
            return 1
        for first, second in zip(played, filled):
            if first == second:
                continue
            if first[0][1] != second[0][1]:
                print(f"margin_trace: stream {s}: lines start in cycles {first[0][1]} and {second[0][1]}",
                      file=sys.stderr)
                return 1
            start = first[0][1]
            stop = max(first[-1][1], second[-1][1]) + 1
            free.append({"stream": s, "first_cycle": start, "end_cycle": stop,
                         "record": as_json(first), "fill": as_json(second)})
            stimulus.masks.append((s, start, stop))
    if len(free) != windows:
        print(f"margin_trace: {windows} headers inside their window, {len(free)} lines differ", file=sys.stderr)
        return 1

    masked = [w for w in record_words
              if not any(w[0] == f["stream"] and f["first_cycle"] <= w[1] < f["end_cycle"] for f in free)]
    write_case(stimulus, masked, arguments.folder)
    with open(os.path.join(arguments.folder, "free_lines.json"), "w") as handle:
        json.dump({"generator": "tests/proofs/margin_trace.py", "lines": free}, handle, indent=1)
        handle.write("\n")
    print(f"header_margin: {end} cycles, {len(masked)} words checked by the bench, "
          f"{len(free)} free lines of {len(OFFSETS)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
