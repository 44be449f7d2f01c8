===============================================
M2: mid-line arrival fault mended, bench widened
===============================================

The ``midline`` case of run M1 failed on the RTL frozen at ``ad8a958``: a record word that
reached the group while its line played was sent one 128-bit word (eight cycles) late, and the
rest of the line with it. Commit ``c5d691c`` mends the RTL, commit ``b0a98f8`` plays the case
in the bench's underrun run of both levels, and commit ``4679ef4`` reworks the case so that it
also reaches the stale-segment skip. The function checks of both levels were then run with
``signoff run signoff/iquitos_cri.toml --only lock,design,bench,coverage,mutants -j 4`` and
the same with ``signoff/stream_group.toml``, at commit ``4679ef4``.

Cause
=====

The buffer manager reads the words of the playing record one at a time behind the pixel
formatter. A word that returns from the line buffer is dropped as stale when its index is
below the index of the word that the formatter plays in that cycle (``play_index``), and is
otherwise pushed into the staging FIFO. A pushed word reaches the FIFO head in the next cycle
only. When the formatter plays the last slot of word k in the cycle in which word k returns,
word k was pushed, the formatter moved on to word k + 1 with an empty FIFO, and in the next
cycle it found word k at the head and played it in the slots of word k + 1. Every later word
then followed one word late, against the rule of the Interface (Underrun) that later record
words keep their positions. On the frozen RTL this showed as 32 mismatches on stream 3 from
cycle 8047 with the case of run M1.

Fix
===

The formatter now gives ``word_step``, which is high in a slot that ends its 128-bit word
outside a line's first slot. It is the formatter's ``word_end`` taken from registers alone
(``active``, ``first_slot``, ``last``, ``byte_pos`` and ``raw8``), so it does not follow the
FIFO head through the first-slot decision. The buffer manager also drops a returning word
whose index equals ``play_index`` while ``word_step`` is high. In a line's first slot the
record's header is still counted as queued, and the stale test does not act there, so the
first slot needs no term. The change adds one 10-bit equality compare and two gates per stream
beside the existing magnitude compare, in parallel with it.

Synthesis of the group with the flow's settings gave 21,134 cells against 21,304 for the frozen
RTL, and an estimated worst slack of -78.3 ps against -80.6 ps (ideal clocks, wires by fan-out,
before repair), with a total negative slack of -14,869 ps against -7,082 ps. The endpoints that
make up the total moved between unrelated counters (``underruns`` and ``drops`` of the settings
block, ``segment_pending``), which shows how far synthesis varies from one run to the next. A timing run on both synthesized netlists without wires put the worst path
into the staging FIFO's entry clock gates at +266.5 ps (+272.4 ps before), into the queued
counters at +131.2 ps (+173.7 ps) and into the FIFO pointers at +156.7 ps (+205.7 ps), all
well above the worst path of either netlist (+74.5 ps and +89.2 ps, both in logic that the
change does not touch).

The group was then placed, routed and repaired from the mended RTL with the flow
(``make -f flow/flow.mk LEVEL=stream_group THREADS=4 eco``), without GDS, views or sign-off.
The flow's reports compare with run R9, which built the frozen RTL with the same scripts:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure (``stream_group``, after the repair stage)
     - R9 (``ad8a958``)
     - M2 (``c5d691c``)
   * - Setup at SS, worst
     - +33.5 ps (``queued``)
     - +30.7 ps (``drops``)
   * - Hold at FF, worst
     - +9.4 ps
     - +8.3 ps
   * - Setup into the FIFO entry clock gates
     - +50.1 ps
     - +56.8 ps
   * - Setup into the ``queued`` counters
     - +33.5 ps
     - +56.8 ps
   * - Setup into the FIFO pointers
     - +73.8 ps
     - +77.1 ps
   * - Setup into the formatter's word index
     - +77.9 ps
     - +66.9 ps
   * - Router violations
     - 0
     - 0

The endpoint rows come from a timing session on both routed databases with their extracted
wires at SS. The paths that the change reaches kept or gained slack, and the worst path moved
to the DROPS counters of the settings block, whose logic the change does not touch. The
difference of 2.8 ps in the worst setup slack is within what placement varies from one netlist
to the next.

Case
====

The first ``midline`` case caught the fault, but with the fix the function checks still left
partition control mutant 101 (``offset[23]`` stuck at 0 in ``!offset[s][5]`` of
``stale_skip``) and top control mutant 106 (``record_index`` bit 7 stuck at 1 after
``stale_skip[s] && stale_far[s]``) alive. Both need a segment skipped whole, which only
happens when a line's later bursts arrive while the reader is more than a segment behind.
Mutant 106 sits on stream 6 (``u_group1``, reader 2), which the case did not use.

The case now holds 1,400-word lines on stream 3 in both frames and on stream 6 in the first.
In the first frame the later bursts of both come when the reader is more than a segment
behind the formatter, so whole segments are skipped. The second line of stream 3 is caught up
word by word. Its producer-index write was placed by simulating the frozen RTL on a draft of
the case with write cycles 250 to 400 after the second frame's start, in steps of 10, and 300
returned the caught-up word in the last slot of its own word. The committed case was run on
the frozen RTL again and fails:

.. code-block:: text

   stream 3 cycle 15787: word 603c, expected 2039 or fill a5a5
   stream 3 cycle 15788: word d30a, expected 6bac or fill a5a5
   stream 3: 876 mismatches

``603c`` is the expected word of cycle 15779. The mended RTL passes, with 6 lines of 40
holding fill. The stream 5 line of run M1 is left out. With it, the placements tried left
stream 6's next header too close to its release in the model's late timing, and the generator
refused the case. The case keeps every event of the ``underrun`` case (a header after its
release on stream 0, a half record held back on stream 1, a record missing from the ring on
stream 3), and its counters show them (UNDERRUNS 1, 1 and 3, LATES 1 on stream 0).

The bench holds twelve runs, so the underrun run plays ``+case=midline``. All twelve runs
took 22.2 s of simulator time together (48.8 s of wall time on the shared machine), and the
underrun run 1.9 s. ``make check-midline`` runs the same case alone and passes.

Results
=======

.. code-block:: text

   iquitos_cri
   PASS  bench        16 of 16 items passed, 78 s
   PASS  coverage     3 of 3 items passed, 82 s
     lines 98.728 % (at least 90), 1475 of 1494 covered
     branches 98.065 % (at least 90), 659 of 672 covered
   PASS  mutants      2 of 2 items passed, 946 s
     90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
     85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

   stream_group
   PASS  bench        15 of 15 items passed, 83 s
   PASS  coverage     3 of 3 items passed, 79 s
     lines 98.387 % (at least 90), 671 of 682 covered
     branches 97.213 % (at least 90), 279 of 287 covered
   PASS  mutants      2 of 2 items passed, 692 s
     86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
     95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Frozen RTL (S7, S8, M1)
     - Fix, first case (``b0a98f8``)
     - Fix, new case (``4679ef4``)
   * - Top mutants caught, all (control)
     - 90.0% (80.0%)
     - 90.0% (80.0%)
     - 90.0% (85.0%)
   * - Partition mutants caught, all (control)
     - 86.7% (90.0%)
     - 86.7% (90.0%)
     - 86.7% (95.0%)
   * - Top line and branch coverage
     - 98.2%, 97.6%
     - 98.7%, 98.1%
     - 98.7%, 98.1%
   * - Partition line and branch coverage
     - 97.2%, 96.2%
     - 98.4%, 97.2%
     - 98.4%, 97.2%
   * - ``midline`` case
     - fails (32 mismatches)
     - passes
     - passes, and fails on the frozen RTL (876)

Top control mutant 106 and partition control mutant 101 now fail the underrun run. A rerun of
each mutant's run shows stream 6 from cycle 8337 (696 mismatches) and stream 3 from cycle 9363
(2,040 mismatches). No other verdict changed against the first case.

The stale-skip branches of the buffer manager (the whole-segment and the one-word skip) were
the only buffer manager lines that the frozen RTL's bench left uncovered, and both are covered
now. The columns of the frozen RTL come from the sign-off runs S7 and S8 and from run M1.

Survivors
=========

The numbers are those of this run. Where a mutant's number differs from run M1, M1's number
follows in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mutant
     - Outcome
   * - top all 6
     - Alive, as in run M1. The lost start-time credit needs a flush of stream 13 in the two
       cycles in which a start-time pair read is under way, which a case cannot place.
   * - top all 14
     - Equivalent at the specified ports, as in run M1. ``reg_rdata`` differs only while
       ``reg_ack`` is low, where the Interface leaves it undefined.
   * - top all 27
     - Equivalent at the specified ports, as in run M1. It changes only the order in which
       freed segments return their credits, which the Interface leaves free.
   * - top control 90
     - Equivalent at the specified ports, as in run M1. The answer register is loaded again
       with an unchanged value, or while ``reg_ack`` is low.
   * - top control 99
     - Alive, as in run M1. Only a line starting in the cycle in which a word is read for an
       ended record would show it.
   * - top control 104
     - Equivalent, as in run M1. In a line's first slot its header is still counted as
       queued, and the abandon input acts only where no header is queued.
   * - partition all 4
     - Equivalent at the top, as in run M1. Words 62 and 63 of a line burst come in
       consecutive cycles from the distributor, so the assembler's word count is 63 without a
       word present only in reset. A partition testbench could show it.
   * - partition all 15 (16)
     - Equivalent, as in run M1. A bank without a write or a read grant is read again at the
       address it holds, and the crossbar captures a bank only in the cycle after a granted
       read.
   * - partition all 22 (23)
     - Equivalent at the top, as in run M1. The missed reset lets the underrun flag of the
       first reset cycle through, and the top holds a group's ``rst_n`` low far longer. A
       one-cycle group reset would show it.
   * - partition all 24 (25)
     - Alive, as in run M1. Bit 9 of the formatter's word index is set only in the last three
       cycles of a line of 4,092 words or more, and it matters only if a record word enters
       the group in those cycles.
   * - partition control 91
     - Alive, as in run M1. The drop flag acts only inside a frame, and a flush in the
       strobe cycle that would show it needs a register write that lands in one given cycle.

Not run
=======

The layouts of runs R9 and R10 and the sign-off runs S7 and S8 belong to the RTL of
``ad8a958``. Only the group was routed from ``c5d691c`` here, through the repair stage. Its
GDS and timing views, the top's layout, equivalence of the new netlists with the RTL,
gate-level simulation and the whole sign-off of both levels were not run, so the sign-off
figures of the README still rest on the frozen RTL. No partition-level testbench exists, so
partition mutants are judged with the top testbench, as in run M1.
