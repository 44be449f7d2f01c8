=====================================================================
M16: records of other sizes sent as fill, and start times a cycle late
=====================================================================

Two faults of the RTL of ``2e7a021`` break rules of the Interface although the line buffer
could give every word in time. The reader took a word read behind a returning header as the
next header only when that header was late or a one-word record of the stride's size, and
otherwise went through its body and skip states before the next header read, so a record with
body words or a late record of another size cost four to five cycles where three suffice. A
copy of the last pushed record held the reader until its line was due. The start-time store
read a pair word only with at most five start times held or in flight, so after two write
cycles in a row a stream taking one start time a cycle found none (Release).

Cases
=====

``model/make_reader_cases.py`` (commits ``b5b4c37``, ``eacd13c``) writes seven partition cases
from the reference model, which plays every record on time in each and counts the copies and
late records. On the RTL of ``2e7a021`` six fail for the reason they were written for, with
the same first mismatch at 1.0 ns and at 0.833 ns:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Case
     - Faults
     - Before the mends
   * - ``body_short_lines``
     - 131
     - a line of 5 to 8 words, then two of 1 or 2, FILL length 2: line 8 (S + 284) is a
       2-word fill line, and later lines are fill or shifted
   * - ``body_mid_lines``
     - 150
     - lines of 5 to 8 and 3 or 4 words in turn: word 4 of line 16 (S + 347) is fill, whole
       fill lines from cycle 889
   * - ``late_two_sizes``
     - 291
     - two late records of 1 to 4 and 13 to 20 words ahead of each 16-word line: word 4 of
       line 5 (S + 344) is fill, LATES 0x40 where 0x2e is right
   * - ``record_copies``
     - 150
     - each record followed by a copy of its line: line 5 (S + 297) is a fill line of the
       default length
   * - ``dropped_sizes_60``
     - 38
     - 60 dropped lines of 4 and 16 words: the next frame's line 0 is a 3-word fill line in
       S + 260 of the second strobe
   * - ``dropped_sizes_50``
     - 0
     - the same with 50 dropped lines, which passes before and after, as the neighbour of
       ``dropped_sizes_60``
   * - ``start_writes``
     - 186
     - 256 one-word lines while the next frame's start times are written: line 84's word comes
       at S + 345, a cycle late, and lines slip a cycle every 5 to 25 lines

The cases take 0.08 to 0.10 s each and are in the bench lists of ``stream_group`` and
``stream_group_1200mhz``. The first failures lie earlier in the frame than in the report that
asked for the cases (line 8 against 5, 16 against 26, 5 against 3, 84 against 110), with the
same cause. Trial variants that were not committed show that ``record_copies`` fails because of
the copies (the same lines without them pass) and ``start_writes`` because of the writes (it
passes with the bursts held until the lines have ended).

Mends
=====

Start-time store (``037f04f``). Three pair-word slots a stream in place of two and a set-aside
half, and a read while the stream holds or awaits five start times or fewer after the cycle's
pop: 31 flops a stream. A unit bench of the store outside the project (five seeds, 1,000
episodes each) counted cycles without a start time on a stream that pops every cycle while its
bank takes two writes in a row every 4 to 7 cycles: 33,004 before and 0 after, with the other
stream of the bank idle. With that stream popping at random, never twice in a row, 2 remain,
where both streams start in one cycle and the alternation gives the read to the other stream.
With both streams popping every cycle the bank gives them 2.02 start times a free cycle, the
rate that the Interface states for two streams. Credits returned equal the words written and
discarded, after every drain and after 643 flushes.

Reader (``134ab6c``). Header reads and body reads are apart:

* headers are read one a cycle at the stride of the last header judged, and a header whose
  record differs in size sends the next read out in the same cycle from the record's end (the
  crossbar's capture register now also holds each word's padded size);
* body words of up to two pushed records are read before further headers into a body FIFO of
  their own (``BODY_DEPTH`` 2), each tagged with its record number and index, and the formatter
  takes each later word of the live record from that FIFO;
* a header not ahead of the one before it is passed at once and counted late once that
  record's line is due;
* a header that finds no room waits, by its place, in a list of eight and is read again in
  order, one a cycle, while the reader passes the late records behind it;
* places are counted along the chain, so a free moves the window alone.

After the mends every partition case passes at 1.0 and 0.833 ns (39 of 39 in each list), and
both top lists pass (23 of 23 at 1.0 ns and at 0.833 ns, main and extra runs), on the RTL of
``134ab6c``. At ``STAGING_DEPTH`` 3 ``mixed_short_lines`` and ``start_writes`` fail.

Random trials
=============

Scratch generators outside the project, built on the case generators' helpers and the
reference model, wrote runs of one to four streams with lines of 1 to 60 words in RAW16 and
RAW8, late records of 1 to 30 words ahead of lines, and copies. Sets ``none``, ``near`` and
``far`` are the trials of run M15 (no late records, late records just behind the line, and far
behind). Sets ``s0``, ``s2`` and ``s4`` move each line's start time so that the reads since the
line before fit its time at one read a cycle and three cycles a change of size, with 0, 2 or 4
cycles to spare. Sets ``a``, ``b`` and ``c`` keep back-to-back start times with up to four late
records and copies a line. They go past that rate: in every run of set ``c``, the one measured,
a line wants 9 to 13 cycles more than the line before it lasts. Set ``a`` has the same mix
with other seeds, and set ``b`` more late records and copies.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Set
     - Runs
     - ``2e7a021``
     - ``134ab6c``
   * - ``none``
     - 16
     - 12 pass
     - 16 pass
   * - ``near``
     - 64
     - 0 pass
     - 64 pass
   * - ``far``
     - 40
     - 0 pass
     - 40 pass
   * - ``s0``, ``s2``, ``s4`` (within the rate)
     - 3 x 24
     - 0 pass
     - 72 pass
   * - ``a``, ``b``, ``c`` (past the rate)
     - 3 x 32
     - 0 pass
     - 46 pass

A list of four waiting headers in place of eight passed 62 of ``near`` and 39 of ``far`` and
every run within the rate; eight were kept. These trials are not project cases and were run at
1.0 ns only.

Open
====

* Runs past the line buffer's rate can still send a line as fill, as sets ``a`` to ``c``
  show. The reader can run ahead of the lines by the four first words of its FIFO and eight
  waiting headers.
* The reader's logic grows the partition: 38,261 cells and 70.4% of the rows after placement
  at 1.0 GHz against 31,753 and 56.3% on R19's RTL (layouts R20).
* The slice proofs of ``tests/proofs`` are written for release 1.1's reader and were not run.
