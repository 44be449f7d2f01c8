==========================================
M1: mutant check of both levels on the RTL
==========================================

``signoff run signoff/iquitos_cri.toml --only mutants -j 4`` and the same with
``signoff/stream_group.toml`` were run at commit ``4ff73e5`` on the frozen RTL of ``ad8a958``.
Both levels are checked with the top testbench, and the draw and seed are those of the
earlier runs. The previous check had left eight survivors at the top and six in the partition
(run S5 records 86.7% and 90.0% for the partition).

.. code-block:: text

   iquitos_cri
   PASS  mutants      2 of 2 items passed, 976 s
     90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
     80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

   stream_group
   PASS  mutants      2 of 2 items passed, 700 s
     86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
     90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)

Cause and fix
=============

Top mutant 26 keeps the buffer manager's drop mark on a word read for a late record for one
cycle only. The late_record case met its late record while the record ahead of it was
playing, so the word read for it was dropped anyway as stale. Stream 14 now plays the same
pattern with a four-word line 2 whose line burst is made available after line 1 ends, so
the late record is read while line 2 waits for release. With the mutant, a word of the late
record reaches the FIFO ahead of line 3, which follows line 2 back to back, and line 3 goes
out as fill (stream 14, cycle 6608 of the late_record run).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Caught, all (control)
     - Before
     - After
   * - Top
     - 86.7% (80.0%)
     - 90.0% (80.0%)
   * - Partition
     - 86.7% (90.0%)
     - 86.7% (90.0%)

Survivors
=========

A probe on a copy of the RTL, over all twelve runs, saw none of the conditions that top
mutants 6, 99 and 104 and partition mutants 4 and 91 need, except in the random start state
of reset_both before its reset has acted.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mutant
     - Outcome
   * - top all 6
     - Alive. The lost credit needs a flush of stream 13 in the two cycles in which a
       start-time pair read is under way. Errors and restarts reach the group at times that
       a case cannot place to the cycle. One lost start-time credit would also only show as
       one timestamp burst fewer fetched ahead.
   * - top all 14
     - Equivalent at the specified ports. ``reg_rdata`` then follows the bridge's answer in
       every ``reg_clk`` cycle and keeps its value in register reset, but the answer does not
       change between its load and the fall of ``reg_ack``, so the value differs only while
       ``reg_ack`` is low, where the Interface leaves ``reg_rdata`` undefined.
   * - top all 27
     - Equivalent at the specified ports. It changes only which stream's segment is freed
       first after an idle cycle, so credits come back in another order, which the Interface
       leaves free.
   * - top control 90
     - Equivalent at the specified ports. The answer register is loaded again while the
       acknowledge is still seen outside the request state, with a value that has not
       changed, or after a register reset while ``reg_ack`` is low.
   * - top control 99
     - Alive. The term drops a word read for a record that is ended or discarded after the
       reader has moved on to the next header. Such a word is either behind the formatter and
       dropped as stale, or it reaches an idle formatter and is purged. Only a line starting
       in that cycle would show it, and no case can place a release that close.
   * - top control 104
     - Equivalent. In a played line's first slot its header is still counted as queued, and
       the abandon input acts only where no header is queued, so this term never acts.
   * - top control 106
     - Alive. It needs a stale segment skipped in mid-line in group 1, which only a record
       whose middle arrives while its line plays can give. The case built for it found the
       fault below and is not committed.
   * - partition all 4
     - Equivalent at the top. Words 62 and 63 of a line burst are the last two words of one
       beat, which the distributor sends in consecutive cycles, so the assembler's word count
       is 63 without a word present only in reset. A partition testbench could show it.
   * - partition all 16
     - Equivalent. A bank without a write or a read grant is read again at the address it
       holds, and the crossbar captures a bank only in the cycle after a granted read.
   * - partition all 23
     - Equivalent at the top. The missed reset lets the underrun flag of the first reset
       cycle through, but that flag is 0 from the second reset cycle on, and the top holds a
       group's ``rst_n`` low for much longer. A one-cycle group reset would show it.
   * - partition all 25
     - Alive. Bit 9 of the formatter's word index is set only in the last three cycles of a
       line of 4,092 words or more, and it matters only if a record word enters the group in
       those cycles.
   * - partition control 91
     - Alive. Every strobe sets the drop flag again, and it acts only inside a frame, which a
       flush ends. A flush in the strobe cycle from an error gives an error frame, where the
       flag has no effect, and one from a restart needs a register write that lands in one
       given cycle.
   * - partition control 101
     - Alive, as top control 106, on stream 3.

Fault found
===========

A case was built for the stale-segment mutants from the underrun case. Line 0 of streams 3
and 5 is 1,400 RAW16 words long, only its first line burst is available at release, and
LN_PROD is written 300 cycles after the frame counter reaches 0 (70 cycles later on stream
5). The testbench accepted either the record word or fill for a word whose arrival window
overlaps its cycle, and the model marked such words. On the frozen RTL stream 3 then fails:

.. code-block:: text

   stream 3 cycle 8047: word 9b97, expected 8a63 or fill a5a5
   stream 3 cycle 8048: word 66ac, expected dd08 or fill a5a5
   stream 3: 32 mismatches

``9b97`` is the record word of cycle 8039, word 476 of the line, which leaves one 128-bit word
(eight cycles) late, against the Interface rule that later record words keep their
positions. The reader catches up word by word with the formatter, reads the 128-bit word
that the formatter is already playing, and that word enters the FIFO in the cycle in which
the formatter moves to the next one, so it is played there. Stream 5 passed in the same run.
The case and the testbench change are not committed, because every run must pass on the
frozen RTL, and the mutants 101 and 106 stay alive until the fault is decided.

Not checked
===========

No partition-level testbench exists, so partition mutants that only a gap inside a beat or a
one-cycle group reset can show are judged against the top alone. The mid-line arrival
pattern above is the only route found to the stale-skip logic, and it is not in the bench.

The case was later committed as ``midline``, with the testbench's record-or-fill words, and
runs outside the sign-off bench in ``make check-midline``, where it fails on the frozen RTL as
above. The bench's ``underrun`` run keeps its earlier case.
