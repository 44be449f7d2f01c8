==========================================
M3: partition testbench and its mutant run
==========================================

The partition had been tested only through the top testbench, where the group's inputs come
from the distributor, the settings bridge and the servo, so no case could place a word, an
access or a reset in a chosen cycle of the group. Six survivors of run M1 needed exactly
that. ``stream_group_tb`` now drives the group's own ports from a stimulus list with exact
cycles, and checks video, settings answers and credits against the reference model
(testbench notes, Partition testbench). It is the partition's ``[[extra_bench]]``, so the
top testbench stays the partition's own bench, which alone binds at a release.

The RTL under test is ``542b073`` of the RTL work, merged at ``c142ecb``, which holds the
mended mid-line catch-up (``c5d691c``).

Runs
====

Run FG1 is ``signoff run signoff/stream_group.toml --only lock,design,bench,coverage,mutants
-j 4 --out build/signoff/fn_group`` at ``bf54951``, on the draw of the earlier runs.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 97 s
   PASS  mutants      2 of 2 items passed, 686 s
     96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
     90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)
     note: all: 86.7% by the design's own bench alone, which is what binds at a release
     note: control: 90.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (partition)
     - Top testbench alone
     - With the partition testbench
   * - Mutants caught, all
     - 86.7% (26 of 30)
     - 96.7% (29 of 30)
   * - Mutants caught, control
     - 90.0% (18 of 20)
     - 90.0% (18 of 20)
   * - Line coverage
     - 98.4%
     - 99.1% (676 of 682)
   * - Branch coverage
     - 97.2%
     - 97.9% (281 of 287)

The release bars (85% and 70%) are met by the top testbench alone, as before. The five
runs of the partition testbench take 2.1 s together on this machine, and the longest
(``long_line``, 149,151 cycles) takes 1.35 s.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - Case
     - Cycles
     - Words checked
     - Settings reads
     - Result
   * - ``traffic``
     - 8,418
     - 1,426
     - 48
     - pass
   * - ``group_reset``
     - 4,831
     - 52
     - 156
     - pass
   * - ``long_line``
     - 149,151
     - 106,464
     - 324
     - pass
   * - ``flush_credits``
     - 22,988
     - 0 (stream 1 not compared)
     - 0
     - pass, 1,560 credits counted
   * - ``line_end_read``
     - 21,496
     - 12,760
     - 48
     - pass
   * - ``burst_margin``
     - 11,877
     - 8,187
     - 36
     - fail, 6 faults
   * - ``restart_strobe``
     - 8,150
     - 110
     - 72
     - fail, 21 faults
   * - ``late_header``
     - 4,531
     - 812
     - 48
     - fail, 275 faults
   * - ``stale_header``
     - 4,531
     - 1,047
     - 48
     - fail, 10 faults

Survivors
=========

The numbers of run FG1 differ from those of run M1 after the RTL changes. Top mutants are
checked by hand: the same change is made in a copy of the RTL outside the repository, which
is built with the partition testbench and run on every case. There the change applies to
all instances of the module, or to the same stream index, as noted.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Mutant
     - Outcome
   * - partition all 4 (FG1 4), ``ingress_assembler.sv:75`` ``line_word`` stuck at 1 in
       the burst end
     - Caught by ``traffic`` in FG1. A gap before word 63 of a line burst ends the burst at
       word 62, and the word goes to the wrong segment (stream 2, cycle 1123). By hand,
       ``long_line`` catches it too.
   * - partition all 23 (FG1 22), ``group_csr.sv:181`` ``underrun_q`` keeps its value in
       reset
     - Caught by ``group_reset`` in FG1. A one-cycle reset in the cycle of a fill line's
       underrun leaves UNDERRUNS at 1 after the reset (cycle 760, byte 01 for 00).
   * - partition all 25 (FG1 24), ``pixel_formatter.sv:157`` ``word_index[9]`` stuck at 0
     - Caught by ``long_line`` in FG1. When the 16th segment of a 4,095-word line ends
       about 30 cycles before word 4,092, a word read before the formatter reaches word 512
       returns after it, is no longer seen as stale, and is played in the line's last slots
       (stream 3, cycle 74379, word 8aec for fill e11e).
   * - partition control 91, ``release_timer.sv:180`` flush sets ``dropping``
     - Not caught, in FG1 and by hand. The change matters only when a flush meets a strobe
       at the release timer. ``restart_strobe`` writes a restart of stream 2 in each of the
       six cycles before a strobe, and the strobe must discard the start times ahead of the
       next flagged one. The RTL fails it with the select one cycle before the strobe, where
       its flush clears the strobe's ``dropping``, and plays the first of them as line 0.
       The mutated RTL passes every case, that one included. An error flush in the strobe
       cycle puts the stream in error, where ``dropping`` has no effect until the restart
       clears it.
   * - top all 6, ``start_time_store.sv:131`` ``inflight[1]`` stuck at 0 (u_group3)
     - Caught by hand by ``flush_credits``, with ``inflight[s]`` replaced by 0 for s = 1.
       A restart or error of stream 1 in the cycles of a pair read loses one start-time
       credit (cycle 4704: 127 of 128 held after the flush).
   * - top control 99, ``buffer_manager.sv:316`` ``inflight & !inflight_header`` stuck at
       0 (u_group3)
     - Not caught by hand, on all four streams, in any case. The term drops the last body
       word of a record that is ended or discarded while the word is in flight. That word
       is stale unless the formatter's word index is at most 1, and otherwise it only
       reaches the FIFO head for a cycle in which nothing plays. A difference at the ports
       needs a release in that cycle, whose header would have entered the group within the
       64 cycles that the interface specification leaves free, or the back-to-back late
       copy of ``late_header``, which the RTL already fails (275 faults with and without
       the change). Neither a proof nor a port assertion was made.

The remaining survivors of FG1, all 15 (``buffer_manager.sv:290``, bank enable on every
write) and control 101 (``buffer_manager.sv:339``, ``offset[5]`` of stream 3 in the stale
skip), were not in this run's scope and were not worked on.

Findings
========

Four cases fail on the RTL. They stay in ``tests/cases/group`` and are listed in the
testbench notes, outside the sign-off runs, whose coverage and mutant checks need every run
to pass.

* ``burst_margin``: the interface specification plays a record word that entered the group
  at least 64 cycles before its slot. Words 4,092 to 4,094, whose word entered 66 cycles
  before its slot as the first of a burst, are sent as fill (6 faults), because a segment is
  chained only when its burst's last word has entered, 63 cycles later. The other cases
  therefore count a line word as entered with its burst's last word. Either the margin in
  the specification or the RTL must change.
* ``restart_strobe``: a restart whose ``cfg_select`` is one cycle before the strobe leaves
  the new frame playing the start times ahead of the flagged one (stream 2, cycle 7735 on,
  21 faults). Two to six cycles before, the case passes.
* ``late_header``: a copy of a line's record right behind it, with the next line's record
  after the copy. The next line goes out as fill although its header entered long before its
  release (stream 0, cycle 2165, and later lines of all streams, 275 faults).
* ``stale_header``: as ``late_header`` with the copy one line behind. Two lines that follow a
  copy of five or six words one cycle after the previous line are sent as fill (streams 3
  and 1, cycles 3548 and 3729), and UNDERRUNS and LATES differ by one.

Checks seen to fail
===================

Each check of the testbench failed on a changed copy of the RTL: video words and flags
(partition mutants 4 and 25), settings read data (mutant 23), credits held at a credit check
(top mutant 6), outputs in reset (``port_reset_n`` without the pin's ``rst_n``, cycle 718),
the ``cfg_ack`` cycle (no acknowledge for writes, cycle 2) and flags without ``vid_valid``
(``vid_eol`` not gated, cycle 849). The bound on returned credits was not seen to fail.

Not checked
===========

``flush_credits`` does not compare stream 1's video, because the interface specification
leaves the split between record words and fill free when a restart or error cuts a line,
and the reference model does not place an error or restart inside a frame. The sign-off
bench check runs only the top testbench, and gate-level simulation was not run (``--only``
leaves out gatesim).
