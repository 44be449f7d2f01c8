==============================================================
M17: lines sent as fill behind late records and copies, mended
==============================================================

The reader of ``9dd8344`` read headers only in the head segment of its stream's chain and the
segment after it, and the window of those two segments moved on only once the head segment
held no place still to read. The body reads of the line in play advance at the pace of its
slots, because the body FIFO is two words deep, so no header more than about a segment past
the line's next body word could be read. A line's header behind a late record of a segment or
more, or behind a segment of late records or copies, was read only as the line before it
ended, returned behind the expected line and was passed as late, and the line went out as
fill. This breaks Record words and Late records within the line buffer's rate.

Cases
=====

``model/make_rate_cases.py`` (``1c646cf``, ``1e6315a``, ``2ca220a``) writes five partition
cases and a top case from the reference model, which plays every line's record, keeps
UNDERRUNS at 0 and counts the late records and copies in LATES. Before writing a case it checks
that the reads before each line fit the cycles of the line before it. On the RTL of
``9dd8344`` each fails on stream 1 with the same figures at 1.0 ns and at 0.833 ns (the
expected value in brackets):

.. list-table::
   :header-rows: 1
   :widths: 22 38 12 12 16

   * - Case
     - Lines
     - UNDERRUNS
     - LATES
     - Random run, stream 3
   * - ``late_camera_records``
     - lines 1 to 3 sent as 8-word fill lines from S + 2177
     - 3 (0)
     - 6 (3)
     - line 5 fill
   * - ``late_sizes_10``
     - lines 1 to 3 fill from S + 380
     - 3 (0)
     - 33 (30)
     - lines 1 to 3 fill
   * - ``late_sizes_20``
     - lines 1 to 3 fill from S + 460
     - 3 (0)
     - 63 (60)
     - lines 1 to 3 fill
   * - ``record_copies_24``
     - line 1 fill at S + 324
     - 1 (0)
     - 49 (48)
     - line 1 fill
   * - ``record_copies_48``
     - line 1 fill at S + 324
     - 1 (0)
     - 97 (96)
     - line 1 fill
   * - ``top_late_records``
     - line 1 of each of five streams fill, 11 of 16 lines with fill
     - 3, 3, 3, 1, 1 (0)
     - 63, 6, 33, 97, 49 (60, 3, 30, 96, 48)
     - –

The partition cases are in the bench lists of ``stream_group`` and ``stream_group_1200mhz``
and the top case in those of ``iquitos_cri``, ``iquitos_cri_eco`` and ``iquitos_cri_1200mhz``.

Mend
====

In ``be1695f`` the chain is kept as a list of segments in order from its head, with the
segment being written after it, and header, body and waiting reads find their segment by place
anywhere along the chain. A line's header is thus read as soon as the reads before it allow,
whatever the line in play's body reads. The places are counted modulo 2048, so the place after
a record of the longest length from the chain's last segment never wraps into the chain, and
the count of copies held until their line is due grows from 4 bits to 10, since at a cap of 15
a block of copies of a line not yet due stops the header reads behind it (read from the RTL,
not run as a case).

After the mend, in sign-off's coverage check (``--only coverage``, which runs the extra bench
lists), all 56 runs of each partition configuration pass (44 partition cases and the top's 12
main runs), and ``top_late_records`` passes at 1.0 ns and 0.833 ns in a bench built from
``design.json``.

Random trials
=============

A scratch wrapper outside the project drew trials with the generator's own functions and other
seeds, one random run a case, each kept only when the generator's rate check passes: camera
lines of 1,805 to 1,917 words behind a late record of 1,800 to 1,920 words, 6 to 24 late
records of 40 to 60 words (RAW16 or RAW8) before each line, and 16 to 60 copies after each
record. A tight set keeps only trials in which some line has 12 cycles or fewer to spare.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Set
     - ``9dd8344``, 1.0 ns
     - ``be1695f``, 1.0 ns
     - ``be1695f``, 0.833 ns
   * - camera lines behind a late record
     - 3 of 24
     - 24 of 24
     - 24 of 24
   * - late records before each line
     - 1 of 24
     - 24 of 24
     - 24 of 24
   * - copies after each record
     - 0 of 24
     - 24 of 24
     - 24 of 24
   * - late records, 8 to 12 cycles to spare
     - 0 of 24
     - 24 of 24
     - 24 of 24
   * - copies, 8 to 12 cycles to spare
     - 0 of 24
     - 24 of 24
     - 24 of 24

Every failure on ``9dd8344`` sends lines from line 1 on as 8-word fill lines with LATES one
higher for each. The camera trials left at least 1,570 cycles to spare, so they do not test the
rate's edge. The copies of line 0 reach at most 49 under the rate check, and 60 copies were
reached only after line 1 (58 at most).
