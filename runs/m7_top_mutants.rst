==============================
M7: top mutants 27, 99 and 104
==============================

The top's mutant check (runs M2 and S12) leaves top all 27, control 99 and control 104
alive. Each was simulated with the top testbench on a mutated copy of the RTL and on
sign-off's own mutated netlist. Two partition cases were added that reach the conditions of
27 and 99, and a third that the RTL fails. All 27 is now held by the partition testbench's credit checks, where the
Interface specification (Credit return) leaves the order of credits free. Control 99 and
control 104 stay survivors. Neither changes a port in any run of either testbench, and
neither proof attempted here finished. The RTL was not changed.

Mutations
=========

The places and changes are those of ``mutants/mutants.csv`` of sign-off's check. A top
mutant acts in one instance of the flattened top, so the copies of this run mutate that
instance alone, through a second copy of the group and of the mutated module.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Mutant
     - Place
     - Change
   * - all 27
     - ``buffer_manager.sv:188``, ``u_group2``
     - ``free_any`` stuck at 1 as the condition of the free pointer's advance, so the pointer
       moves to stream 1 after every cycle without a free
   * - control 99
     - ``buffer_manager.sv:324``, ``u_group3``, stream 3
     - ``inflight[s] & !inflight_header[s]`` stuck at 0 in the reader-mode term of
       ``abandon_now``, so a record is not abandoned while the read of its last body word is
       in flight after the reader has turned to the next header
   * - control 104
     - ``pixel_formatter.sv:122``, ``u_group2.g_stream[3]``
     - The first-slot term of ``abandon`` stuck at 0, so a one-word line played from its
       record does not raise ``abandon``

Stream 3 of 99 was read from sign-off's mutated netlist, where the mutant gates an AND of
bit 3 of two four-bit reader registers.

Top testbench
=============

Each of the twelve runs of the top testbench was run with the RTL, with each mutated copy,
and with sign-off's mutated netlist (``mutated.v`` of the top's check, selected with
``+signoff_mutant``), with the plusargs of sign-off. A monitor bound to the bench printed
every address handshake, read beat, video word and ``reg_ack`` edge, 438,540 lines for the
RTL, and a second one printed the mutants' conditions inside the copy of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Mutant
     - Runs whose ports differ
     - Condition reached in the runs
   * - all 27
     - 0 of 12
     - Never. The frees of ``u_group2`` come in the same order as with the RTL in every run.
   * - control 99
     - 0 of 12
     - Never in any stream of any group.
   * - control 104
     - 0 of 12
     - 76 cycles on all sixteen streams (74 in ``formats``, 2 in ``fsync``), 7 of them on
       stream 11. ``queued`` of the stream was 2 or 3 in each.

The traces differ only before the first reset, where the copies' random start state differs
from the RTL's in ``reset_both``, and the bench judges no output there.

Partition cases
===============

Two cases were added to the partition testbench (testbench notes, Partition testbench), and
the partition's sign-off runs them with the other eight. All twelve cases were run on the
RTL and on a copy with each mutant, and the copies mutate the one ``buffer_manager`` or all
four formatters of the partition.

``free_order`` frees the segments of two streams from the same cycle on. An error word on
one stream and a restart of the other are placed so that both flushes reach the buffer
manager together, and a restart of a third stream just before sets the round-robin pointer.
In four of the five rounds the two orders differ, and the RTL and the mutant return the pair's
credits in opposite orders:

.. code-block:: text

   cycle   RTL        mutant 27
   508     stream 0   stream 1
   509     stream 1   stream 0
   510     stream 0   stream 1
   511     stream 1   stream 0

``strobe_cut`` cuts a 21-word line of four 128-bit words with a strobe 258 to 275 cycles
after its frame's strobe. Three of the cuts meet the read of the line's last word in flight
after the reader has turned to the next header, which is the condition of 99.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Case
     - RTL
     - Mutant copy
     - Video of the copy
   * - ``free_order``, mutant 27
     - pass
     - pass
     - equal, 16 credits in another order
   * - ``strobe_cut``, mutant 99
     - pass
     - pass
     - equal
   * - The other cases, and these two with the other mutants
     - 8 pass, ``burst_margin`` and ``short_lines`` fail
     - as the RTL
     - equal, credits in the same order

No other case reaches the condition of 99, and no other case returns credits in another
order with 27.

Checks that must fail
=====================

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Copy of the RTL
     - Result
   * - A freed segment returns no credit while another stream's free waits
     - ``free_order`` fails: ``stream 1 holds 13 segment and 128 start-time credits, expected
       16 and 128``, and streams 2 and 3 alike. ``late_header`` and ``stale_header`` fail too,
       and the other six cases pass.
   * - The formatter drops ``vid_eol`` of a line cut by a strobe
     - ``strobe_cut`` fails: ``cycle 383: stream 0: word 1e57 flags 110, expected 1e57 flags
       111``, and in the later cuts

Outcomes
========

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Mutant
     - Outcome
   * - all 27
     - Held by a testbench assertion at the ports where the Interface leaves the value free.
       It changes only which of two waiting streams frees a segment first, and so the order of
       credits at ``cred_*`` and which free segment the next burst takes. In ``free_order`` the partition testbench sees that order change
       and checks, at every credit, that no stream rises above 16 segment or 128 start-time
       credits, and that every count is back at its start once the streams are flushed. Both
       hold on the mutant. At the top the order reaches only the fetch scheduler's counts,
       and no top run showed a different order.
   * - control 99
     - Survivor. The condition now occurs three times in ``strobe_cut``. The read of the
       line's last word is granted one cycle before the cut and returns three cycles after
       the grant, and the mutant pushes the word where the RTL drops it. The formatter idles
       for 256 cycles after a strobe and purges the word in the next cycle, so the video is
       unchanged. By reading of the RTL, a line that ends in that window sees the word return
       after its last slot, where it is dropped as stale unless the next line starts back to
       back. It is then pushed behind a fill line, which consumes the FIFO head in its first
       slot only, and no more than two short lines follow each other (case ``short_lines``),
       so the word is purged before the next header can reach the head. No case reaches the
       discard of a late header in that window, and no proof finished.
   * - control 104
     - Survivor. In each of the 76 cycles in which the term acts in the top runs, the
       one-word line's header is the FIFO head and is still counted in ``queued``, and
       ``abandon`` acts in the buffer manager only with ``queued`` at 0. Every header that
       enters the FIFO is counted, and each leaves the count once, when it is taken or taken
       back from the tail, so ``queued`` can fall below the untaken headers only by wrapping
       past 7. That needs five headers to leave the FIFO as data words of a playing line
       between flushes, which the reader's stale checks (run M2) are there to prevent. No
       proof of it finished.

Proof attempts
==============

Both survivors were put to ABC's ``pdr`` on one ``stream_group``, in the way of ``make
proofs``. Every flop and clock-gate latch ran on the solver's steps, registers without a
reset started from any value, and ``rst_n`` was low for the first two edges and free
afterwards. The SRAM macros and the outputs of the release timers and of the settings block
were cut free, which leaves 5,965 flops. The property was that ``abandon_now`` of stream 3
equals what the mutant would compute, since ``abandon_now`` is the only reader of both terms.

.. code-block:: text

   FAIL  group_104: no answer after 900 s (exit status 124)
   FAIL  group_99: no answer after 900 s (exit status 124)

The check that compares 104 at the formatter's output, where it differs, found no
counterexample either, in 120 s of ``pdr`` and 45 frames of ``bmc3``, because a header
reaches the formatter only after a whole 64-word burst. A second model took each clock gate
as the enable of its flops and ran every flop on one clock (Yosys ``formalff -declockgate``
and ``-clk2ff``), which leaves 1,698 flops. After 500 s ``pdr`` had reached frame 53 on 104
and frame 37 on the formatter check, with its clause sets still growing, and both were
stopped. The models and their script were kept out of the repository, since their check that
must fail never failed.

Partition case found failing
============================

A first version of a case for 99 followed a line with 70 one-word fill lines, and the RTL
failed it. ``short_lines`` shows the cause alone. One hundred one-word fill lines whose start
times have passed leave two every five cycles, where the Interface specification (Release)
gives one every cycle:

.. code-block:: text

   cycle 349: stream 0: no word, expected 2dd2
   cycle 350: stream 0: no word, expected 2dd2
   cycle 351: stream 0: no word, expected 2dd2
   BENCH FAIL: 120 faults

The start-time store holds one pair of start times per stream and reads the next pair from
its bank only once both are used. Two-word lines fail alike, and lines of three words or more
are released back to back. The RTL was not changed, and the case stays listed as a miss in
the testbench notes, outside the sign-off runs.

Sign-off
========

``signoff run signoff/iquitos_cri.toml --only lock,design,bench,coverage,mutants -j 4 --out
build/signoff/function`` at ``61212e5``. The top's bench, RTL and cases are those of the
earlier runs, so its figures are unchanged.

.. code-block:: text

   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        16 of 16 items passed, 105 s
   PASS  coverage     3 of 3 items passed, 108 s
     lines 98.741 %, branches 98.085 %
   PASS  mutants      2 of 2 items passed, 940 s
     90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
     85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

``signoff run signoff/stream_group.toml --only lock,design,bench,coverage,mutants -j 4
--out build/signoff/function_group`` at ``246e979`` runs the ten partition cases as the
extra bench, and all ten pass in the coverage and mutant runs.

.. code-block:: text

   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        15 of 15 items passed, 110 s
   PASS  coverage     3 of 3 items passed, 129 s
     lines 99.139 % (at least 90), 691 of 697 covered
     branches 98.299 % (at least 90), 289 of 294 covered
   PASS  mutants      2 of 2 items passed, 606 s
     96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
     100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

The partition's figures are those of run S9, but for one more branch covered (288 of 294 in
run S9).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Before (M2, S12)
     - After
   * - Top mutants caught, all (control)
     - 90.0% (85.0%)
     - 90.0% (85.0%)
   * - Top survivors with an outcome
     - none of 27, 99, 104
     - 27 held, 99 and 104 survivors
   * - Partition cases in the partition's sign-off
     - 8
     - 10
   * - Partition branch coverage with its extra bench
     - 98.0% (288 of 294, S9)
     - 98.3% (289 of 294)
   * - Partition cases listed as misses
     - 1 (``burst_margin``)
     - 2 (``burst_margin``, ``short_lines``)

Not done
========

The top testbench was not changed, and it has no check of the credit order at the AXI port.
The partition copies mutate every instance of the mutated module in the group, not only the
drawn stream. The copies, the monitors and the scripts that ran them stayed in the build
folder and are not committed. No case reaches 99 through the discard of a late header, and
neither 99 nor 104 has a finished proof. Top all 6, 14 and 90 keep the outcomes of run M5.
