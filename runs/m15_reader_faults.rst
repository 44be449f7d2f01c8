==============================================================
M15: records sent as fill behind the reader, and a restart race
==============================================================

Two faults of the RTL of ``6a34fa1`` break rules of the Interface. The group's four readers
shared one line-buffer read a cycle and judged a header only when it returned, so records
that had been in the line buffer for thousands of cycles were sent as fill behind many dropped
or late records and behind short lines (Record words). The fetch scheduler committed a choice
made before a restart's clear with the old slot and index, so a restarted stream went on from
its old ring position (Errors and restart).

Cases
=====

``model/make_reader_cases.py`` (commits ``0b6f088``, ``9fdacb2``) writes four partition cases
and one top case from the reference model, which plays every record on time in each. ``make
cases`` regenerates the whole tree byte for byte. On the RTL of ``6a34fa1`` each fails, for the
reason that it was written for, at 1.0 ns and at 0.833 ns:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Case
     - Faults
     - Before the mends
   * - ``dropped_backlog``
     - 228
     - 150 and 240 dropped 4-word records of one stream, and 100 on each of four streams at
       once: the next frame's line 0 is a 3-word fill line (cycle S + 260) in every run
   * - ``late_backlog``
     - 72
     - twelve late records of 1 to 4 words between a 29-word and a 16-word line that follows
       at once: line 1 is fill, UNDERRUNS 1 and LATES 13 where 0 and 12 are right
   * - ``group_short_lines``
     - 300
     - four streams in step with 5-word, then 6-word lines: the third line is fill on streams
       2 and 3, the fourth on streams 0 and 1
   * - ``mixed_short_lines``
     - 182
     - one stream, FILL length 2, 48 lines of 1 or 2 words back to back: line 3 is a 2-word
       fill line in S + 264
   * - ``restart_race`` (top)
     - video and counters
     - a restart written in one-cycle steps over 29 cycles around the moment a stream becomes
       eligible for timestamp burst 4 (four streams, one step a round): the streams that meet
       the race read bursts 4 and 5 from the old ring position, UNDERRUNS 15 and DROPS 562
       where 10 and 567 are right

Each partition run takes 0.05 to 0.14 s and the top run about 4 s. The cases are in the bench
lists of ``stream_group``, ``stream_group_1200mhz``, ``iquitos_cri``, ``iquitos_cri_eco`` and
``iquitos_cri_1200mhz`` (the top's at ``+period_ns=0.833`` in the grade).

Mends
=====

Fetch scheduler (``e272cb9``). A choice read in the cycle of a restart's clear is dropped and
made again from the cleared positions, so the restart is either taken first and followed by
burst 0 of each ring from its BASE, or held behind a burst already issued. A unit bench of the
scheduler outside the project (a restart sweep over 31 one-cycle offsets for each ring, then
300,000 cycles of random traffic on 16 streams, eight seeds) found 4 to 14 wrong addresses a
seed on the old RTL, each one cycle after a restart's clear, and none on the mend. The other
writers of the same registers (issue, SIZE write, resize, error, disable) were read for the same
race and need no change. ``restart_race`` passes on ``e8f67fb`` at 1.0 ns and 0.833 ns.

Partition reader (``638e1d3``, ``d448b7e``, ``9677186``, described in ``1e6d091``):

* each stream owns line-buffer banks 2s and 2s + 1, so no two streams meet in a bank, and
  reads one word a cycle through its own crossbar output and capture register, which stands in
  its bank pair's pin channel (512 flops fewer than one register a bank);
* up to three reads are out, and while records are of one length a header one record on is
  read every cycle, so runs of late, dropped or one-word records are judged at one a cycle;
* the reader reads a window of two segments and goes on across a segment end;
* ``STAGING_DEPTH`` is 4, and a header finds room in a cycle in which the formatter pops.

A first step with the banks shared and arbitrated per bank met ``group_short_lines`` but not
four streams of 180 dropped records each, because streams whose segments lay in one bank read
at half speed; each stream may hold only its 16 segments, which two banks hold exactly.

After the mends every partition case (32) and every top run pass at 1.0 ns and 0.833 ns, and
the partition's coverage runs of sign-off run S32 pass all 32 cases. At ``STAGING_DEPTH`` 3 the
mended RTL fails ``late_backlog`` (72 faults) and ``mixed_short_lines`` (39), and passes
``dropped_backlog``, ``group_short_lines`` and ``traffic``, so the depth is 4.

Placement of the partition (flow's placement stage, worst setup with ideal clocks):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - RTL
     - 1.0 GHz
     - 1.2 GHz
   * - ``6a34fa1``
     - -31.3 ps, 31,080 cells, 55.2%
     - -106.7 ps, 31,721 cells, 56.0%
   * - ``ee69050``
     - -28.2 ps, 31,753 cells, 56.3%
     - -33.0 ps, 32,236 cells, 56.7%

What is still open
==================

Random trials outside the project's cases (a seeded generator of back-to-back lines of 1 to 60
words in RAW16 and RAW8 on one, two or four streams, every record in the line buffer long
before its line, 16 seeds a set) on ``ee69050``:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Set
     - Runs that fail
     - Faults
   * - lines alone
     - 0 of 16
     - 0
   * - 0 to 3 late records of 1 to 20 words before each line
     - 15 of 16
     - 844
   * - half the lengths short
     - 2 of 16
     - 46
   * - short lengths with late records
     - 16 of 16
     - 6,613

A record with body words costs about five cycles from its header to the next, and a change of
record length three. A further step, which reads a two-word record's body word and the next
header in turn and looks for a header at every second word behind short records, brought these
sets to 0, 1, 0 and 14 of 16 failing runs, but cost timing after placement (worst setup -89.7 ps
at 1.0 GHz and -93.5 ps at 1.2 GHz, against -28.2 and -33.0 ps), and late records of mixed
lengths between very short lines still failed with a staging depth of 6 or 7. It was not
merged. The Interface's Record words section states the rate that remains.

The review of the parallel reads (Design review, D1 to D5) found by reading two more cases
where a line can be sent as fill: a held copy of the last pushed record right before a short
line, and lines of one or two words while a line burst of the same stream is written into the
bank being read. Neither is a project case yet.
