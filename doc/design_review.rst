=============
Design review
=============

The plan was reviewed before design work by working concrete cases through it and
recomputing its budgets. Each row gives the case that failed, its severity, the fix that the
design now carries, and the test or run that covers it. A run marked planned does not exist
yet.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one global release order, a 16-beat burst for one group holds the reorder
       buffer's head for 64 cycles on that group's 64-bit bus. The other three buses idle and
       delivery falls to about a quarter of the 256 bits a cycle that sixteen RAW16 streams
       need.
     - serious
     - Order is kept per group. Each cycle the read port takes the oldest complete beat of
       any group with room in its distributor buffer.
     - Bench run workload, message model
   * - R2
     - With banks chosen by slot parity, a whole burst sits in one single-port bank. With
       in-order returns and cut-through reads, the write and the read meet in that bank every
       cycle and the rate halves.
     - serious
     - Banks interleave by beat parity, and the read port never reads the bank that a
       returning beat writes in the same cycle.
     - Bench runs workload (in-order returns) and formats (interleaved returns), pipeline
       model
   * - R3
     - The throughput and latency figures counted fill words, so a design that underran on
       most lines still reported 100%, 4 cycles and a spread of 0.
     - serious
     - The line rate counts record words only, underrun lines must be 0, and latency is
       measured to the first record word.
     - Bench runs workload and underrun. The underrun run must report underrun lines above
       0.
   * - R4
     - The rescaler could not tell where a frame starts, so start times were not relative to
       the frame and every frame after the first left at the wrong time.
     - serious
     - Each timestamp entry carries a frame-start flag, and the rescaler keeps a frame base
       per stream.
     - Bench runs formats and workload, several frames a stream
   * - R5
     - With the SRAM row centred in the group, the south strip (205 x 15 um) had to hold about
       60% of the cells at about 112% utilization.
     - serious
     - The row moves north, the buffer manager sits beside the start banks, and every region
       is checked against 53%.
     - Utilization per region in the placement reports and the CI check of the floorplan,
       runs P3, R7 and R8
   * - R6
     - Every SRAM input is about 23 ps short of hold at the fast corner, and the 1,252 inputs
       of a group and 532 of the top had no hold-cell budget.
     - serious
     - One HB delay cell per input is budgeted (1,300 a group, 1,000 at the top with tree and
       repair), and the flow frees the HB cells.
     - Hold at the fast corner on extracted wires after routing, runs R5, R7 and R8
   * - R7
     - A core reset in mid-traffic dropped the AXI address and forgot 32 outstanding bursts.
       After reset, a new ID 0 received the old ID 0 data and sent it to the wrong stream.
     - serious
     - ``rst_n`` also resets the AXI port, so the host fabric is reset with the core, and the
       bench's memory model drops its queue on ``rst_n``.
     - Bench runs reset_core and reset_both, core reset in mid-traffic and an access in the
       first cycle after it.
   * - R8
     - A line whose header had not arrived at release could not be filled to the right
       length, and its record was later played at the next line's time, so the stream stayed
       one line late.
     - serious
     - The line is filled to the programmed default length. A late record is recognized by
       its line number and discarded, and its segments and credits are returned.
     - Bench run underrun, a header that arrives after its release
   * - R9
     - An AXI error response was dropped at the reorder buffer, so a corrupt header length or
       start time stopped or desynchronized the stream until reset.
     - serious
     - Each beat carries its error bit to the group, and the stream stops fetching. The group
       flushes the stream, returns its credits, sends timed fill and flags the error until
       the host restarts it.
     - Bench run errors on a header, a payload and a timestamp beat, message model
   * - R10
     - A frame sync arriving before the last line of a frame was released left the stream one
       frame late for good.
     - serious
     - Each frame starts only at its strobe. Lines not released by the next strobe are
       dropped and counted, and a stream that has released its last line waits.
     - Bench run fsync with an early, a late and a missing frame sync
   * - R11
     - With the AXI registers beside the base pins, the ECO would have lengthened about 320
       AXI nets by 265 um in the fullest part of the band, since frozen flops cannot follow the
       pins.
     - serious
     - The AXI registers sit in the top region under the ECO's pins. The band height comes
       from a track count, and the four groups share one settings write bus.
     - Global route of the band and placement of the AXI registers, runs P3, R6 and R8; ECO
       timing at 500 ps, runs E1 and E2

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The reorder buffer cannot read one beat and write one beat every cycle. When each
       group's one-beat register needs a refill every 4 cycles, reads fall on the bank being
       written, and only 8 reads are made in 9 cycles.
     - serious
     - Each group's distributor buffer holds two beats, so a refill can come at any time in
       the four cycles of the beat being sent, and the read port chooses between ready groups
       by bank. The holding register per bank that this review proposed was not needed,
       because a read never takes the bank being written.
     - Bench run workload, pipeline model
   * - S2
     - One line-period trim per group is wrong when the group's streams have different line
       counts, because the trim per line depends on the lines per frame.
     - serious
     - The trim is computed per stream from each stream's own reciprocal line count.
     - Bench run servo, three line counts in one group
   * - S3
     - After an error restart, read data of a burst issued before the restart can enter the
       stream as new data.
     - serious
     - The top counts outstanding bursts per stream and holds the restart until they have
       returned and been discarded.
     - Message model, bench run errors with two group-3 streams restarted while a line
       burst is outstanding
   * - S4
     - An early frame strobe has no defined result while a line is being sent.
     - moderate
     - The frame counter starts 256 cycles after the strobe. The running line is cut with
       ``vid_eol`` in the second cycle after the strobe (the first that the registered strobe
       can mark), its remaining data is discarded, and line 0 of the new frame is loaded in
       the meantime.
     - Bench run fsync, strobes during lines
   * - S5
     - Fill lines sent after a read error have no start times, so their timing is undefined.
     - moderate
     - In error, fill lines are timed from a programmed line period and line count.
     - Bench runs errors and settings, fill frames in error

Findings after the freeze
=========================

Later cases and runs found these faults in the frozen design. Each fix went through the same
review and is covered as shown.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A record word that arrives while its line plays is sent one 128-bit word late, and the
       rest of the line with it, because a word returned in the last slot of the word being
       played reaches the FIFO head one cycle later.
     - serious
     - Such a word is dropped as stale and replaced by fill in its own position, as the
       Interface specification allows for a word that arrives after its cycle.
     - Case ``midline`` in the bench's underrun run of both levels and in
       ``make check-midline`` (run M2)
   * - L2
     - A restart selected one cycle before a frame strobe flushes in the strobe's cycle and
       clears the strobe's start-time discard, so the new frame plays the start times ahead of
       the flagged one.
     - serious
     - The flush no longer clears the discard flag, which the restart already clears.
     - Partition case ``restart_strobe`` (run M4)
   * - L3
     - A copy of a line's record that is pushed before its line is released stays in the
       stream's FIFO, and the next line goes out as fill.
     - moderate
     - A header that is not ahead of the stream's previous header is taken back as a late
       record and counted in LATES.
     - Partition cases ``late_header`` and ``stale_header`` (run M4)
   * - L4
     - A record word that enters at least 64 cycles before its slot as the first word of its
       line burst is sent as fill, because a segment is chained only when the burst's last
       word has entered, 63 cycles later.
     - moderate
     - Release 1.1: a reader takes the segment being written as its head and reads each word
       once written (Review of release 1.1). Release 1.0 keeps the fault.
     - Partition case ``burst_margin``, failing on release 1.0 (run M4) and passing on
       release 1.1 (run M10) and in the coverage runs of the partition's release 1.1
       sign-off on its ECO layout (runs S16 and S20)
   * - L5
     - Scan links between flops on different clock leaves needed most of the delay cells,
       and the hold repair padded every end near its margin, so the group's pin channels
       reached 58.7% of their rows.
     - moderate
     - The chains are reordered by clock leaf after the tree, and hold repair mends only the
       ends under its margin.
     - Final floorplan check and delay cell count (run R11)
   * - L6
     - The top's static drop reached 5.54% because each bump fed a single point of a 1.6 um M9
       strap.
     - serious
     - Bumps are 20 um slotted M9 pads on a 40 um array, M8 straps are 2 um wide, and the M7
       joins are aligned to each group.
     - Static drop of the top (run R12)
   * - L7
     - With the clocks freely interleaved, a reset during a register access leaves the core's
       acknowledge as a two-cycle pulse, which the register side takes as the acknowledge of
       the next request, so that request could be answered with an earlier access's data. At
       the specified clocks, a write cut by both resets is performed after them when the
       register reset falls in the last 6 ns of the core reset (run M6).
     - serious
     - Release 1.1: the request level is held only while the core reset status is high, and
       an access whose request fell gets no acknowledge (Review of the release 1.1 register
       bridge). Release 1.0 keeps the fault.
     - Reset-cut runs ``cut_skew`` and ``cut_replay``, failing on release 1.0 and passing on
       release 1.1 (run M6) and in the extra bench of both tops' release 1.1 sign-off (runs
       M10, S21 and S22), proofs of the register bridge (runs M5 and M10)

Review of release 1.1
=====================

The word-level reading of the segment being written (Design review L4) was reviewed before
its patch was written. Two reviews with no part in the change were given the statement of
work, the changed Specification and the Interface specification, which the Specification
cites for the record-word rule, and worked concrete cases through them: a word at each
position of its burst, flushes, errors, restarts and group resets around the append, and a
segment freed while a word enters. They reported the faults below, and the Specification
and the Interface specification were changed before the patch. Each finding is covered by
partition cases that pass on the patched RTL (run M8), and the mutation named in the last
column, made on a copy of the patched RTL, is caught by them.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A word of the segment being written, or word 31 just after the segment is chained,
       is read before its write reaches the bank, so the segment's old contents are played.
     - serious
     - A word counts as written from the second cycle after its write is issued, through a
       registered count. A write and a later read pass the same bank register, so the write
       reaches the bank first.
     - ``paced_words``, ``written_records``, ``long_line``; read allowed at the written
       count itself is caught
   * - V2
     - The two 64-bit words of a 128-bit pair may arrive far apart, so a first word that
       entered 64 cycles before its slot cannot be written in time.
     - moderate
     - The Interface specification counts a record word as entered with the later word of
       its pair.
     - Cases generated with the pair rule (``tests/cases/group_r11``), ``paced_words``
       with 120 cycles inside a pair
   * - V3
     - A flush that walks the reader's head frees the segment being written, which is freed
       again at the burst's end, so the free list holds it twice.
     - serious
     - A flush frees chained segments only. The segment being written is freed once, at the
       burst's last word.
     - ``error_reading``, ``flush_at_free``; the bench's credit checks
   * - V4
     - The segment is chained and freed in the same cycle, so the free reads a stale chain
       entry.
     - serious
     - A segment is freed from the cycle after it is appended.
     - ``filling_end`` (a reader waits 242 cycles at the end of the segment being written);
       free without the chain count is caught
   * - V5
     - "The reader's chain is empty" read as excluding the segment being read lets the
       reader leave a segment half read.
     - moderate
     - The chain holds every chained segment that has not been freed, the one being read
       included.
     - ``written_records``, ``long_line``; a head that never takes the segment being written
       is caught
   * - V6
     - A flush and an append in the same cycle, in either order, leak a segment or leave a
       flushed stream's segment chained.
     - moderate
     - The append takes effect first, and the flush frees the segment appended in its cycle.
     - ``append_flush`` (error and restart flushes one to three cycles after a last word);
       a flush count without the cycle's append is caught. The same cycle cannot be reached
       at the partition's ports (run M8)
   * - V7
     - A read issued before an error returns after the flush and is played after fill.
     - moderate
     - A read issued before the flush is dropped when its word returns, and the flush
       clears the staging FIFO.
     - ``error_reading`` (errors on words 0, 1, 32 and 61 to 63); a FIFO kept through the
       flush is caught
   * - V8
     - A start-time burst taken as a burst being written makes a freed segment the reader's
       head.
     - minor
     - Only a line burst and the segment allocated to it count.
     - ``start_between``; a stream compare left out is caught
   * - V9
     - The new state is not named as reset, so a reader could read a freed segment after a
       group reset.
     - minor
     - The state is cleared by the group reset.
     - ``reset_filling``; a copy without that reset is not caught and is argued equivalent
       at the ports (run M8)

The reviews also noted that the message model's ownership property does not describe a
segment read before it is chained (run M9).

Review of the release 1.1 register bridge
=========================================

The reset sweep of run M6 found a write that the host had dropped performed after both
resets, when the register reset fell in the last 6 ns of the core reset (Design review L7).
The fix was reviewed before its patch by a review with no part in it, given the statement of
work, the changed Specification and the Interface specification, which worked each reset
alone and both, in every phase of a read and a write, at the specified clocks and minimum
lengths.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Read as "the port returns to idle" in every state, a core reset after ``reg_ack`` has
       risen would lower ``reg_ack`` under a high ``reg_req`` and repeat the answered
       transfer, so a slow host's next request is acknowledged but not performed.
     - serious
     - A transfer whose ``reg_ack`` has risen holds no request level and ends as usual. Only
       a level that is high or about to be raised is lowered.
     - Reset-cut runs ``cut_core`` and ``cut_both``, which cut every ``clk`` cycle of the
       answer-held phase (run M6 on the patched copy)
   * - W2
     - A forwarded access can outlast the register reset, and its late acknowledge answers
       the first request after the reset with the dropped access's data.
     - moderate
     - The core half raises no acknowledge for an access whose request level fell before it
       ended, and captures the next request after it.
     - Argued from the Interface's settings-bus rules. No run has made an access outlast the
       register reset (run M6)

Review of the 1.2 GHz speed grade
=================================

The plan's section on the 1.2 GHz speed grade was reviewed by reading alone, against the
statement of work and the released design's documents and run records, for budgets and limits
at an 833 ps period. Its five findings were fixed in the plan before the grade's layouts, and
each has the run or test named below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 20 44

   * - Id
     - Finding and fix
     - Covered by
     - Result
   * - G1
     - The AXI registers under the I/O ECO's pins lie 310 um and more from the west-most base
       pin, too far inside 833 - 400 - 30 ps. The grade has no ECO region for them: the timed
       placement puts them where their port paths and their paths into the core both fit.
     - Port timing of the grade's top at SS after placement and in sign-off (runs R15, S25, R16,
       S25b)
     - After placement, with ideal clocks and before repair, the AXI inputs kept +88.9 ps and
       the outputs missed by 78.9 ps. Routed, the flow's timing gives +72.5 ps and +41.1 ps
       (run R15, build 14). In sign-off they kept +78.8 ps and +94.5 ps at SS (run S25, which
       failed on the scan ports' budgets alone). Laid out again (run R16), with more margin on
       the AXI ports in a last repair stage, the released top keeps +45.6 ps and +70.1 ps at
       SS and +26.0 ps of hold at FF on the inputs (run S25b, SIGNOFF PASS).
   * - G2
     - The partition boundary did not fit 833 ps. The band inputs and ``rst_n`` get a
       minimum input delay of 25 ps, the top's fastest launch; each group's reset leaves the
       top from a register held over its ``rst_n`` pin, with a budget of 200 ps.
     - Flat timing across both levels at SS and FF on the grade's layouts (own checks on S25
       and S25b); delay cells of the partition against release 1.1 (run R14)
     - Delay cells behind the band inputs fell from 121 to 65, none behind ``rst_n``. The
       partition keeps 522 delay cells in all against 360, because its video outputs took
       147 to hold their words for the top, which has no cell on those nets (run R14). Flat
       timing across both levels on the released layouts: setup +16.0 ps at SS, hold +9.4 ps at
       FF (own checks on S24b and S25b). On the first top layout hold at FF had missed by up to
       2.0 ps on five AXI input registers, counted from the mean clock of both levels'
       registers, and no partition pin was among the worst paths reported (own checks on S24b
       and S25).
   * - G3
     - Added release stages would move the ports' cycle numbers. The grade has no RTL change,
       so no stage is added.
     - The locked top and partition benches on the grade's RTL, ``strobe_cut`` and
       ``restart_strobe`` among them (run M12)
     - Every run of both benches passes at 0.833 ns, the partition's 19 cases among them, with
       a release latency of 4 cycles and a spread of 0; both benches check every word's cycle
       (run M12).
   * - G4
     - A deeper rescaler would move the cycle in which its output meets a line beat. The
       grade keeps the rescaler's depth, so the exclusion stays in place. The exclusion
       (``start_history`` in the reorder buffer) and the rescaler's depth do not come from one
       constant, and a later change of the depth must move the exclusion with it; run M12
       lists what such a patch changes. This stays a weakness.
     - The distributor's assertion ``fill_apart`` in every bench run; the sustained workload
       (run M12)
     - The assertion is compiled into every bench run, and it fails on two deliberately broken
       copies (exclusion removed, exclusion one cycle early). Over the workload 256 timestamp
       beats and 12,288 line beats were picked, the exclusion held back a ready line beat in 53
       cycles, and no cycle had both at the distributor (run M12).
   * - G5
     - 32 outstanding bursts keep one beat a cycle up to about 350 cycles of host read latency,
       which is 350 ns at 1.0 GHz but only 292 ns at 1.2 GHz. The Integration document gives
       the grade's limit in ns.
     - One workload run with the memory latency scaled by 1.2 (``make workload-1200mhz``,
       run M12)
     - The scaled workload (24 to 29 cycles) keeps 100% line rate and no underrun. It does not
       reach the limit, since the same workload passes at 500, 540 and 600 cycles and
       underruns at 1,001 (run M12). The 292 ns of the Integration document is derived from
       the reorder slots and the groups' buses (Specification, Throughput and latency), not
       measured.

Review of the reader's parallel reads
=====================================

The reader's mend of run M15 gives each stream its own two line-buffer banks, a crossbar
output and a capture register a stream, a header judged every cycle while records are alike,
and a staging FIFO four words deep. Its RTL was written first, and the changed Specification was
then reviewed by reading alone, against the statement of work and the Interface, by working
cases through it. The review read the limits table that the mend later removed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 20 44

   * - Id
     - Finding and fix
     - Covered by
     - Result
   * - D1
     - A full-length record whose header and first words wait in the FIFO when a strobe drops
       its line was not said to be left: read on word by word, it would keep the next frame's
       line 0 from the FIFO. The RTL already abandons such a record when the formatter pops
       it, and the Specification (Reader) now says so.
     - Partition cases ``strobe_cut``, ``dropped_records`` and ``dropped_backlog`` (run M15)
     - They pass. No case holds a 1,920-word record at the FIFO head when its line is dropped,
       so the reviewer's exact case is not run. Open.
   * - D2
     - A restart of a stream that is not in error, in the cycle in which the reader frees a
       segment, could free it twice. The RTL frees nothing in a flush's own cycle, and the
       Specification (Segment being written) now says so.
     - Partition cases ``flush_at_free`` and ``flush_credits``, whose credits are counted
       back to 16 (run M15)
     - They pass. A restart without an error in the free's cycle is argued from the RTL, not
       run.
   * - D3
     - The statement of work allows a staging depth of 2 to 6 without an effect on throughput,
       while the mended reader needs 4: a header that finds the FIFO full is read again, three
       cycles later.
     - Partition cases at depth 3 (runs M15, M16)
     - At depth 3 ``late_backlog`` and ``mixed_short_lines`` fail (M15), and on the split
       reader ``mixed_short_lines`` and ``start_writes`` (M16), so the first-word FIFO is 4
       deep and the Specification gives the reason. The freedom of 2 to 6 no longer holds for
       this design.
   * - D4
     - A copy of the last pushed record is held until that record's line is due, which can
       delay the next header past a short line's release. The Interface allows counting it
       late at once.
     - Partition case ``record_copies`` (run M16)
     - Since the split reader (M16) such a copy is passed at once and counted late once that
       record's line is due, and the case passes. Closed.
   * - D5
     - A stream's segments lie in alternate banks only while its free list is full, so a
       burst written into the bank that the reader reads takes every other read for 64
       cycles.
     - None
     - Not mended. Such a bank gives one read in two, which the Interface now states as part
       of the line buffer's rate (Record words). No case places a burst in the bank being
       read on purpose.

Results of the covering runs
============================

The runs are recorded in ``runs/``, each with its commit.

.. list-table::
   :header-rows: 1
   :widths: 6 14 80

   * - Id
     - Runs
     - Result
   * - R5
     - P3, R7, R8
     - At depth 3 every region of the placed group lay between 37.9% and 53.9% (run P3), and
       the south strip held 50.4%. A later placement with port buffers put pin channel 3 at
       56.0%, and the group's target density was lowered to 0.52 (run R7). On the final RTL
       the regions lie between 44.8% and 53.5% (run R8), and the floorplan check passes.
   * - R6
     - R5, R8, R11
     - On extracted wires every SRAM input meets hold at FF: the group's 1,252 inputs by at
       least +14.1 ps and the top's 532 by at least +24.1 ps (run R8). Only about 170 delay
       cells in a group and 210 at the top serve SRAM inputs, because the bank registers'
       paths are long enough (run R7). The delay cells exceed their budget, 2,277 in a group
       and 5,693 at the top (run R8), because the scan chains' direct links between flops
       need most of them for hold in shift mode, which the budget did not count, and because
       the top's last repair mends every end within 10 ps of hold. With the chains reordered
       by clock leaf and the hold repair held to its margin, they fell to 346 in a group and
       773 at the top (run R11), within the budget.
   * - R11
     - P3, R6, R8
     - The placed band exceeded the router's adjusted capacity by 58 tracks (run P3), and
       the routed top by 274 (run R8), all on gcell edges that still had free tracks. The
       router left no violation. The placer had drawn the AXI registers toward the base pins
       (median 331 um, run R5), so the floorplan stage now holds them in the band between 430
       and 580 um, under the ECO's pin span (run R6), where the base revision still meets
       setup by +28.4 ps (run R8).
