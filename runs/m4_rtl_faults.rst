=====================================================
M4: partition faults found by the partition testbench
=====================================================

Run M3 left four partition cases that fail on the RTL. Two faults of the RTL were found
behind three of them and mended in separate commits. The fourth case asks for more than the
group's chaining of segments gives, and the RTL was left as it is. The cases, the testbench
and their generator were not changed.

Restart in the cycle before a strobe
====================================

A settings write reaches the group's CTRL one cycle after its ``cfg_select``, and the flush
that a restart starts follows the restart by one more cycle. With the select one cycle before
the strobe cycle, the restart lands in the cycle before the release timer sees the strobe and
the flush in the same cycle as the strobe. The flush cleared ``dropping``, which the strobe
had just set, so the new frame played the start times that come ahead of the flagged one
(stream 2 from cycle 7735, against Release and Errors and restart in the interface
specification). With the select two or more cycles before the strobe, the flush comes first
and the strobe sets ``dropping`` after it.

The restart itself clears ``dropping``, and every way back into a frame passes a strobe that
sets it again, so the flush's clear served only to lose the strobe's. It was removed
(``4270b73``). The change removes logic from the release timer and adds none.

Copy of a record behind its line
================================

A header that enters the staging FIFO behind the expected line is taken back out of the FIFO
tail in the next cycle, so that it never reaches the head in front of a line released back
to back. A copy of line k's record, pushed right behind it before line k is released, still
matched the expected line at the push and stayed in the FIFO. It reached the head only when
line k ended, and a line k + 1 released back to back found the copy there and went out as
fill, and its own header was then discarded as late (stream 0 from cycle 2165 of
``late_header``). ``stale_header`` failed the same way where the copy of line k - 1 was
pushed before line k - 1's release (stream 3 from cycle 3548).

Every header that leaves the head does so only once the expected line is past it, so a
header whose number is not ahead of the stream's previous header is late by the time it
reaches the head. The buffer manager now keeps the number of each stream's last returned
header and takes back a header that is not ahead of it, by the same retraction and LATES
count as a late one (``0da0ba6``). The number is cleared with the stream's flush and the
group reset. The new compare runs from registers (the pushed header's number and the
previous number, muxed by the registered word stream one cycle earlier), in parallel with
the existing compare against the expected line, and adds one OR gate to the retraction
term. A header alone in the FIFO is still left to the formatter, as before.

Record word margin
==================

``burst_margin`` plays words 4,092 to 4,094 of a 4,095-word line whose word entered 66
cycles before its slot as the first word of the 17th burst. The interface specification's
Record words rule plays such a word, but the group chains a segment only when the last word
of its burst has entered, 63 cycles later, so the words go out as fill (stream 3, cycles 5596 to 5598), and three
counter reads differ (6 faults).

Using a segment's words as they enter is not free, and the RTL was not changed.

* The readers would need the written word count of the segment under write, and a compare
  of it against the read offset in the read request, which feeds the bank arbitration and
  the registered bank addresses. The same guard would be needed in the stale-word skip and
  the skip of a discarded record, which today jump a whole segment and free it.
* A burst whose last word is bad (an error beat, or a stream error raised inside the burst)
  is freed by the ingress without being chained. Chained at its first word, it would have to
  be taken out of a chain whose reader may already hold its words, and a flush would count
  a segment that the ingress still writes and frees again at the burst end.
* A segment freed by a reader before its burst ends would return its credit early.

The other partition cases count a line word as entered with the last word of its burst and
pass. The choice between this rule and the RTL change stays open, and ``burst_margin``
stays in the case list as a miss.

Results
=======

Each case was run with the partition testbench as the testbench notes describe, with
``+test=NAME +case_dir=tests/cases/group``. On ``0da0ba6`` the simulator's command line of
the make include's ``run_bench_sim`` gave the same results for the last four cases.

.. list-table::
   :header-rows: 1
   :widths: 24 24 26 26

   * - Case
     - Run M3 RTL
     - ``4270b73``
     - ``0da0ba6``
   * - traffic, group_reset, long_line, flush_credits, line_end_read
     - pass
     - pass
     - pass
   * - ``restart_strobe``
     - fail, 21 faults
     - pass
     - pass
   * - ``late_header``
     - fail, 275 faults
     - fail, 275 faults
     - pass
   * - ``stale_header``
     - fail, 10 faults
     - fail, 10 faults
     - pass
   * - ``burst_margin``
     - fail, 6 faults
     - fail, 6 faults
     - fail, 6 faults

At both commits ``signoff run signoff/iquitos_cri.toml --only lock,design,bench`` passed
(bench 16 of 16 items, all twelve runs, line rate 100%, no underrun line, latency 4 cycles
with no spread) and ``make check-midline`` passed. The three mended cases joined the
partition's extra bench, which now has eight runs. The three take 0.15 s together.

Run FG2 is ``signoff run signoff/stream_group.toml --only lock,design,bench,coverage,mutants
-j 4 --out build/signoff/fn_group`` on ``0da0ba6`` with the eight extra runs.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 98 s
   PASS  mutants      2 of 2 items passed, 658 s
     96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
     95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
     note: all: 86.7% by the design's own bench alone, which is what binds at a release
     note: control: 95.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (partition)
     - FG1 (run M3)
     - FG2
   * - Mutants caught, all
     - 96.7% (29 of 30)
     - 96.7% (29 of 30)
   * - Mutants caught, control
     - 90.0% (18 of 20)
     - 95.0% (19 of 20)
   * - Mutants caught by the top testbench alone, all (control)
     - 86.7% (90.0%)
     - 86.7% (95.0%)
   * - Line coverage
     - 99.1% (676 of 682)
     - 99.1% (691 of 697)
   * - Branch coverage
     - 97.9% (281 of 287)
     - 98.0% (288 of 294)

The draw follows the source, so the changed files give a partly new set of mutants. FG1's
survivor control 91 (the flush setting ``dropping``) has no line left to mutate. Control 95
of FG2 inverts the new header number's enable and is caught by the top testbench (settings
run). The two survivors are those of FG1 that run M3 left out of its scope, the bank enable
on every write (all 15, ``buffer_manager.sv:295``) and ``offset[5]`` of stream 3 in the
stale skip (control 101, ``buffer_manager.sv:344``). They were not worked on here.

Timing
======

Synthesis of the group (``make -f flow/flow.mk LEVEL=stream_group synth THREADS=4``) was run
on ``0da0ba6`` and on ``d2ef85b``, the commit before both fixes, with extra path reports
from the late-header compare's registers. The slacks are synthesis estimates before any
repair, by ideal clocks and wires by fan-out.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Paths (worst of each)
     - ``d2ef85b`` (ps)
     - ``0da0ba6`` (ps)
   * - ``header_number`` to the buffer manager's ``body_left``
     - 35.3
     - 41.8
   * - ``header_number`` to the buffer manager's ``mode``
     - 108.0
     - 45.0
   * - ``header_number`` to the staging FIFO counts
     - 134.2
     - 116.5
   * - ``previous_number`` to any of these
     - none
     - 99.5
   * - Release timer ``dropping``
     - 213.7
     - 151.1
   * - Worst of the group
     - -78.3 (``segment_pending``)
     - -98.1 (``underruns`` of the settings block)

The worst paths of both runs lie in logic that neither fix touches (the counters of the
settings block, the credit counts and the buffer manager's ``queued``, whose worst path runs
from ``record_index`` through the FIFO push), and they move between runs with the synthesis
result. The retraction paths keep at least 41.8 ps. Placement and routing of the changed RTL
were not run, so the closure at 1 GHz is not shown by this run.

Not checked
===========

The top's own mutant check and gate-level simulation were not run. ``burst_margin`` still
fails as described above.

