#!/usr/bin/env python3
# Stimulus for stream 3 of the partition testbench in which line 1's header enters a few
# cycles before line 1's release, inside the window where the Interface specification
# leaves its record played or sent as fill. The entry of line 0's second word, and the
# header behind it, move one cycle a run. The reference model refuses such a case, so the
# file holds no expected video, and the bench reports every word as unexpected.

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from make_group_cases import (LINE, OP_END, RAW16, Stimulus, close_run, entry, filler, open_run,
                              record, ring_words, write_case)

STREAM = 3
OFFSETS = range(-24, 14)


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
    st.add(base + 20, OP_END)
    st.events.sort(key=lambda e: (e["cycle"], e["op"]))
    return st


if __name__ == "__main__":
    write_case(header_margin(), [], sys.argv[1])
