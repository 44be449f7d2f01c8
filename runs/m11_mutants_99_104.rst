==================================================
M11: release 1.1's top mutants, control 99 and 104
==================================================

Sign-off's mutant check on release 1.1's top (``signoff/iquitos_cri_r11.toml``) leaves
control 99 and control 104 without an outcome. Both sit in stream 3 of a partition. Control
104 is now proved equivalent on release 1.1's RTL by a proof of the stream's header count.
Control 99 changes the partition's video, but only when a header enters the group inside the
window in which the Interface specification (Record words) allows either outcome. It is held
by a testbench check where the Interface leaves the outcome free. In a partition case each
such line must be exactly its record or the fill line, and the RTL and the mutant both pass
with different outcomes. The RTL, its patches, the existing cases and the reference model's
behaviour for them were not changed.

Mutations
=========

The places and changes are those of ``mutants/mutants.csv`` in sign-off's report of
release 1.1's top. Its mutated netlist gates bit 3 of the reader registers for 99.

.. list-table::
   :header-rows: 1
   :widths: 14 32 54

   * - Mutant
     - Place
     - Change
   * - control 99
     - ``buffer_manager.sv:376``, ``u_group3``, stream 3
     - ``inflight[s] & !inflight_header[s]`` stuck at 0 in the reader-mode term of
       ``abandon_now``, so a record is not abandoned while the read of its last body word
       is in flight after the reader has turned to the next header
   * - control 104
     - ``pixel_formatter.sv:122``, ``u_group2.g_stream[3]``
     - ``play_first & current_last & !frame_strobe`` stuck at 0, so a one-word line played
       from its record does not raise ``abandon`` in its first slot

Both conditions were counted in the 20 partition cases of ``tests/cases/group_r11`` by a
copy of the patched RTL with a probe in the buffer manager (not committed). Every case but
``short_lines`` passed on it, as on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Condition
     - Cycles in the 20 partition cases
   * - 99: ``abandon_now``'s trigger with the reader in ``READ_HEADER`` and a body word in
       flight
     - 3, all in ``strobe_cut`` on stream 0, one of them with the word returning in the
       same cycle. Never on stream 3, where sign-off draws the mutant.
   * - 104: the first-slot term high, that is ``abandon`` and ``take_first`` together
     - 82 (``late_header`` 32, ``stale_header`` 32, ``traffic`` 18), 23 on stream 3.
       ``queued`` of the stream was 1 to 3 in each, never 0.

A copy of the patched RTL with mutant 99 on stream 3 alone passes the same 19 cases, and
fails ``short_lines`` as the RTL does.

Control 104: proof of the header count
======================================

The term that 104 removes is high only in a first slot that plays a record, and there
``take_first`` is high as well. ``abandon`` of the formatter goes to the buffer manager alone,
which reads it only in ``abandon_now``, and only while ``queued`` of the stream is 0. The
mutant therefore changes nothing as long as ``queued`` is above 0 whenever the formatter takes
a header. During a group reset it can change only whether an invalid FIFO entry is loaded,
which no output reads. The proof shows that property for stream 3 of release 1.1's RTL.

``tests/proofs/stream_slice.sv`` holds the whole buffer manager, the staging FIFO and the
pixel formatter of stream 3, and the read crossbar for its tags, all from ``build/r11/rtl``
as they are. ``tests/proofs/header_count_proof.sv`` drives it and holds the property. The
model is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input or signal
     - Model
   * - Read data, ingress writes, flushes, stream errors, line numbers, release number,
       settings
     - Free in every cycle
   * - Read readiness of the chains (``chained_ready``, ``partial_ready``, ``present``) and
       the segment frees (``free_grant``)
     - Cut points, free in every cycle
   * - Line-number compares (``header_number`` and ``not_ahead`` in the buffer manager,
       ``head_number`` and ``behind`` in the formatter)
     - Cut points, free in every cycle
   * - Streams 0 to 2
     - Never request a read. Stream 3's readiness is free, so a grant that another stream
       would delay is covered by one that comes later, and their words never reach stream
       3's FIFO. Their formatter outputs are free.
   * - ``release_line``
     - Only while the formatter is ready and no strobe comes, as the release timer gates it
   * - Group reset
     - Low in the first cycle, free afterwards. Registers without a reset start from any
       value.
   * - Clock gates of the FIFO entries
     - Taken as enables of their flops (Yosys ``formalff -declockgate``)

The property alone is not inductive, because from an unreachable state in which a playing
line has used up its record's words, the line takes the next header as a data word and
``queued`` stays one too high. Ghost registers in the proof record each
FIFO entry's word index in its record and whether it belongs to the record the reader is on.
The invariants proved with the property tie ``queued`` to the untaken headers in the FIFO,
the reads in flight to the crossbar's tags, the word at the FIFO head to the formatter's word
index, the last word of a playing line to the reader's count of its record, and the words
behind each untaken header to that header's length. With them the property is proved by
k-induction of depth 4.

``make proofs-slice-r11`` runs the proof and its check that must fail, in which the
formatter's ``head_record`` leaves out ``!head_taken`` so that a header can be taken twice.
Times are on one thread with the SMT solver Yices, beside the sign-off run of the machine.
Z3 gave no answer to the induction step within the limit of 1,800 s. The model has no sum
wider than 16 bits, so the caution about Yices and 64-bit sums does not apply.

.. code-block:: text

   PASS  header_count: proved in 416 s
   PASS  header_count_retaken: counterexample after 11 s, as expected, trace build/proofs_slice/header_count_retaken/proof/engine_0/trace.vcd

The counterexample breaks the property itself in step 7. A line takes its header in step 5,
a strobe cuts the line in step 6 and leaves the taken header at the FIFO head, and in step 7
the formatter purges it as a record start and takes it a second time, with ``queued``
already at 0.

Control 99: held where the Interface leaves the outcome free
============================================================

With 99 a body word whose read is in flight when its line ends, or when its record is
discarded, is not abandoned. The reader stays in ``READ_HEADER`` instead of passing through
``READ_SKIP``. Two effects follow. Where the word returns in the cycle of the line's last
slot, the reader asks for the next header one cycle earlier than the RTL does. Where it
returns later, the word is pushed into the FIFO behind the line and is purged in the first
cycle in which nothing consumes the FIFO head.

``tests/proofs/margin_trace.py`` writes the partition case ``header_margin`` for stream 3.
Line 0 is a 12-word RAW16 record whose second 128-bit word enters the group late, line 1 has
start time 16, and its header follows line 0's words at once. Each of 38 runs moves that
entry by one cycle, so that line 1's header counts as entered from 37 cycles to 0 cycles
before line 1's release, always inside the window of the Interface specification (Record
words). Each run ends with a restart, a credit check and a group reset.

The reference model refuses a header inside that window. The script therefore plays the
stimulus twice through the group playback of ``model/make_group_cases.py``, with release
1.1's pair rule. In one playback every such header is taken as entered in time, and in the
other as late. Words on which the two agree go to ``expect.hex``, and the bench checks them
as in every partition case. A record word inside its own margin keeps the fill word as
alternate, as the model marks it. The 38 lines on which the playbacks differ are masked for
the bench and written to ``free_lines.json`` with both outcomes.
``tests/proofs/check_free_lines.py`` reads every word sent from the bench's ``+video_log``.
Each free line must be exactly one outcome, each word in its cycle with its flags and no
other word in the line's cycles. The outcomes are the record, whose words may be fill only
where the model gives the alternate, and the fill line of 4 words. UNDERRUNS and LATES
depend on these outcomes, so the case reads no counters.

``make mutant-99-trace``, which ``make proofs-slice-r11`` runs, prepares the case and three
copies of the partition with ``tests/proofs/mutant_99_prepare.sh``. It runs the partition
bench on each through the simulator call of the make include, then the check. The copies are
release 1.1's RTL, the RTL with 99 on stream 3 alone, and a copy for the check that must
fail, whose formatter inverts bit 0 of the first word of every line without ``vid_sof``. In
this case those are the free lines alone.

.. code-block:: text

   PASS  header_margin/rtl: bench passed, 38 free lines: 29 record, 9 fill (0 played records with fill words)
   PASS  header_margin/mutant: bench passed, 38 free lines: 30 record, 8 fill (0 played records with fill words)
   PASS  header_margin/wrong_first: 38 of 38 free lines match no outcome, as expected, first stream 3, line from cycle 336: as record word bab0 flags 010 in cycle 336, expected 3c00 or bab1 flags 010; as fill word bab0 flags 010 in cycle 336, expected 3c00 flags 010
   PASS  header_margin/rtl_mutant: outcomes differ in 1 of 38 free lines, first stream 3 from cycle 18519: fill on the RTL, record on the mutant

The bench passed on all three copies (``case header_margin: 23846 cycles, 456 words and 76
lines checked``). Read against the stimulus, the RTL plays line 1's record when its header
counts as entered 9 or more cycles before the release, and sends the fill line from 8 cycles
on. In the run of cycle
18519 the header counts as entered 8 cycles before the release in cycle 18515. The RTL sends
the fill line there, because the header reaches the FIFO head one cycle after the first
slot, and the mutant plays the record.

.. code-block:: text

   RTL (cycle, stream, sof, sol, eol, data)   mutant 99
   18519 3 0 1 0 3c00                         18519 3 0 1 0 bfa0
   18520 3 0 0 0 3c00                         18520 3 0 0 0 9f4c
   18521 3 0 0 0 3c00                         18521 3 0 0 0 e663
   18522 3 0 0 1 3c00                         18522 3 0 0 0 0683
                                              18523 to 18530: words 4 to 11 of the record

A count over the two video logs, outside the check, found that line 0 sent some of its late
words as fill in 16 runs, 79 words on each copy, as the alternates of its record margin
allow. The mutant is therefore not equivalent, and no proof
of equivalence can exist, but in this case its change lies where the Interface leaves the
outcome free, and the check accepts both outcomes there and nothing else.

By reading of the RTL this holds for the first effect in general. The next header follows
the late word in the line ring. A late word that the reader is still reading at the line's
last slot must have entered less than 64 cycles before the line's last word, or the RTL
would already break the record word rule, and the next line must be released right after
the last slot for the earlier read to show. The next header then enters less than 64 cycles
before that release. The second effect changes the outputs only if first slots consume the
FIFO head in at least four cycles in a row, which keeps the pushed word from being purged,
and the start-time store releases no more than two short lines in five cycles (case
``short_lines``, run M7). No case checked against the model alone can catch 99.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Before (M7, M10)
     - After
   * - Control 104
     - Survivor, ``pdr`` undecided after 900 s and 500 s on release 1.0
     - Proved equivalent on release 1.1's RTL in 416 s
   * - Control 99
     - Survivor, ``pdr`` undecided after 900 s on release 1.0
     - Held by a testbench check where the Interface leaves the outcome free, differs
       from the RTL in 1 of 38 free lines of ``header_margin``
   * - Sign-off's top mutants, control
     - 85.0%, 17 of 20
     - Unchanged, sign-off's mutant check was not run again

``make proofs-slice-r11`` ran at commit ``ca02479`` in 8 min 47 s on one thread: the proof
(416 s), its check that must fail (11 s) and the first trace of 99, which had no expected
video. At commit ``bd24f2d`` it ran in 6 min 41 s with the checked case of 99: the proof in
394 s, its check that must fail in 5 s, and the case on the three copies with the lines
quoted above. The partition's bench gained ``+video_log`` and passes as before, since no RTL,
patch or case was changed. ``signoff run signoff/stream_group_r11.toml --only
lock,design,bench -j 1`` gave ``PASS bench 15 of 15 items passed, 121 s`` at ``ca02479`` and
``PASS bench 15 of 15 items passed, 109 s`` at ``bd24f2d``.

Proofs that did not finish
==========================

Before the invariants were written, ABC's ``pdr`` ran on the property alone. On the slice with
the chains' state it reached frame 21 in 13 minutes, and with the other streams idle and the
cut points above frame 23 in 14 minutes, with its clause sets still growing, and both were
stopped. A bounded check of depth 16 found no counterexample. With the invariants, Z3 gave
no answer to the induction step in 1,800 s, and ``pdr`` proved 12 of the properties and had
not finished the others after 18 minutes, when it was stopped. Yices' proof is the one the
make target runs.

Not done
========

Sign-off was not run again, and its mutant figure still counts 99 and 104 as survivors,
because its own proofs do not reach this depth. The proof of 104 covers stream 3. The other
streams are the same logic, and sign-off draws 104 on stream 3. The proof rests on the
release timer's gate of ``release_line`` and on the loads of ``abandon``, both read from the
RTL and not proved. The case of 99 reads no counters, because UNDERRUNS and LATES
follow the free outcomes, and it is not in sign-off's bench list, which can only accept or
fail a whole case and would pass the mutant. That no case checked against the model alone
can catch 99 rests on the reasoning above, not on a proof. The probe copies that counted the two conditions in the
partition cases stayed in the build folder.

On ``main`` after the merge (``950b757``), ``make proofs-slice-r11`` passed again in 8 min 1 s
beside a CI trial: ``header_count`` proved in 469 s, ``header_count_retaken`` gave its
counterexample after 8 s, and the four ``header_margin`` results were those above.
