====================================
M6: register transfers cut by resets
====================================

The top testbench gained six runs that cut register transfers with a core reset, a register
reset and both, each at its minimum length (40 ns and 30 ns), with ``clk`` at 1.0 GHz and
``reg_clk`` at 100 MHz. The bench and its checks are described in the testbench notes
(Transfers cut by resets). The runs were made on the RTL of release 1.0, which commit
``0a62ab5`` leaves unchanged, through ``signoff run`` with a copy of the configuration whose
design file lists the six runs instead of the sign-off list. Four runs pass. Two fail,
because a write cut by both resets is performed after them when the register reset falls in
the last 6 ns of the core reset. No request was answered with an earlier access's data, and
top mutants 14 and 90 are not caught.

Runs
====

Commit ``0a62ab5``, ``signoff run`` with ``--only lock,design,bench -j 4``, in
``build/signoff/trial``. The sign-off list itself (``build/signoff/bench``, same commit)
passed all twelve runs in 51 s, so the changed bench keeps the existing runs. The four-state
simulator, run by hand as the own check ``check-midline`` runs the bench, gave the same
verdicts and the same failing cuts, in 2 to 3 s a run (its random draw for ``cut_random``
differs).

.. list-table::
   :header-rows: 1
   :widths: 36 10 14 12 14 8 8

   * - Plusargs
     - Cuts
     - Acknowledged before the reset ended
     - After it
     - Not acknowledged
     - Time
     - Verdict
   * - ``+test=cut_core +case=reset``
     - 382
     - 122
     - 260
     - 0
     - 13.5 s
     - PASS
   * - ``+test=cut_reg +case=reset``
     - 382
     - 102
     - 0
     - 280
     - 12.2 s
     - PASS
   * - ``+test=cut_both +case=reset``
     - 382
     - 102
     - 0
     - 280
     - 11.8 s
     - PASS
   * - ``+test=cut_skew +case=reset``
     - 420
     - 89
     - 0
     - 331
     - 15.7 s
     - FAIL (3)
   * - ``+test=cut_random +case=reset +reg_phase_ns=7.85``
     - 400
     - 110
     - 99
     - 191
     - 11.0 s
     - PASS
   * - ``+test=cut_replay +case=reset``
     - 12
     - 0
     - 0
     - 12
     - 1.6 s
     - FAIL (6)

The transfers take 90 ns (top read), 80 ns (top write), 110 ns (forwarded read) and 90 ns
(forwarded write) from ``reg_req`` to ``reg_ack`` low, so each sweep run cuts them in 93,
83, 113 and 93 cycles. Sign-off noted that the six runs took 66 s in all, against 40 s for its
whole list before gate simulation and mutants grow slow. The sign-off list already holds
the twelve runs that sign-off allows, so these runs need a list of their own (an extra
bench) or a merge with existing runs before they can join it.

Failing case
============

A write cut by both resets lands after them. The lines below are from ``cut_skew``:

.. code-block:: text

   both resets (skew 35.000 ns) in cycle 20 + 0.250 ns of a top write: register 01c reads 0a0001a2, expected 00000000
   both resets (skew 37.000 ns) in cycle 20 + 0.250 ns of a top write: register 01c reads 0a0001a5, expected 00000000
   both resets (skew 39.000 ns) in cycle 20 + 0.250 ns of a top write: register 01c reads 0a0001a8, expected 00000000

``cut_replay`` fails in the same way on all six of its writes (top and forwarded, three
phases each), and its six reads pass. A hand run of ``cut_skew`` at commit ``8a63a29`` with
``+skew_step_ns=1 +skew_offsets=39`` (10,764 cuts in about every second cycle, 275 s) failed
in 47 cuts, all writes. In each the register reset falls 1 to 6 ns before the core reset
ends (skews 34 to 39 ns), and the core reset falls in cycles 16 to 30 of the top write or 18
to 40 of the forwarded write, while the port holds the request level and before the core's
acknowledge has reached the register half. Reads cut in the same way pass, because a read
performed after the reset changes nothing that the host sees.

The sequence below is the top write of ``cut_replay`` at phase 0.25 ns, from a build of the
bench at commit ``0a62ab5`` that also dumps the bridge's signals (the dump wrapper is not
committed). Times are in ns after ``reg_req`` rises at 2253.3 ns, and cycles count from the
rise of ``rst_n`` as in the Interface specification.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Time
     - Event
   * - 0
     - The host raises a write of 0x0A000010 to FRAME_LEN[3]
   * - 15.0
     - The port takes the request (``PORT_HOLD``)
   * - 21.45
     - ``rst_n`` falls, and the core reset status (``core_ready``) falls with it
   * - 25.0
     - The port raises the request level (``PORT_REQUEST``). The core is in reset and takes
       nothing.
   * - 57.45
     - ``reg_rst_n`` falls, 36 ns after ``rst_n``. The host drops ``reg_req`` at 60.0.
   * - 61.45
     - ``rst_n`` rises
   * - 65.0
     - The register half's first edge in reset drops the request level, 0.2 ns before the
       edge of cycle 3
   * - 66.2
     - Cycle 4, the core's first. The request synchronizer still holds the level that it
       sampled in cycle 2, and the core half takes it as a new request.
   * - 67.2
     - The register block performs the write
   * - 68.2
     - The acknowledge level is high for one cycle, which no ``reg_clk`` edge samples, and
       the register half is in reset
   * - 87.45
     - ``reg_rst_n`` rises. The host reads BLANK[3] in the next ``reg_clk`` cycle and gets 0.
   * - 190.0
     - The host reads FRAME_LEN[3] and gets 0x0A000010, where the state of a core reset is 0

The core half of the bridge takes any high level from ``u_port_to_core`` as a request. That
synchronizer has no reset, and the core half has no view of the register half's reset. The
Interface specification (Resets) sizes ``reg_rst_n`` to cover the 3 ``clk`` cycles that the
core half needs to see the request level fall, but it does not cover a core half that leaves
its own reset inside those cycles. The core then performs a transfer that the host dropped,
while the port in front of it is in reset. The counterexample of run M5 starts in the same
way. The write breaks the Interface specification (Both resets), under which the block must
end in the state of a core reset with the bridge idle.

The RTL was not changed. Either the core half must not take a level that its synchronizer
sampled before the core left reset, for example by taking a request only once the level
has been seen low after a core reset, or the Interface specification must allow the write.
Both runs stay in as listed misses.

Earlier answers
===============

No run answered a request with an earlier access's data. For that, the acknowledge of a
transfer whose request level the register half has dropped, in its reset, must reach it in
the ``reg_clk`` cycle in which it raises the next request level. That level rises at least
six ``reg_clk`` edges after the edge that dropped the old one (the register reset's 30 ns,
its two synchronizer stages, then ``PORT_HOLD`` and ``PORT_REQUEST``), about 60 ``clk``
cycles after the core took the old level. In the traced build the core's accesses take 1 to 3 cycles from
``host_request`` to ``host_done`` for top registers, 8 to 10 for forwarded writes and 32 to
35 for forwarded reads. The counterexample of run M5 needed 47 cycles with ``reg_clk`` at
about 8.3 ``clk`` cycles, from a register block that answers after any delay. This is an
estimate from these figures, not a proof, and traffic that holds the settings bus for more
than about 25 cycles was not tried.

Mutants 14 and 90
=================

Each mutant was made on a copy of the RTL in the build folder, and the six runs were run
on it with the bench of commit ``0a62ab5``, built and run as sign-off does.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Outcome
   * - top all 14 (``reg_bridge.sv:115``, ``u_answer_gate.enable`` inverted)
     - Not caught. The four passing runs pass, and ``cut_skew`` and ``cut_replay`` fail with
       the same faults as the RTL (3 and 6).
   * - top control 90 (``reg_bridge.sv:66``, ``port_state == PORT_REQUEST`` stuck at 1 in
       ``answer_load``)
     - Not caught, with the same outcome as 14

Both mutants change ``reg_rdata`` only where the answer register changes in the last
``reg_clk`` cycle before ``reg_ack`` rises or while it is high, which needs the earlier answer
above. Their reasons of runs M2 and M5 stand.

Checks seen to fail
===================

Each new check failed on the bad input below, a one-line change in a copy of
``reg_bridge.sv`` unless the RTL itself is named.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Check
     - Bad input
     - First line, run
   * - Answer of a cut read
     - Line 172, answer register loaded on ``host_request`` instead of ``host_done``
     - ``core reset in cycle 0 + 0.250 ns of a top read: answered 1c0c0100, expected
       00000000 from the top read performed after the reset`` (``cut_core``)
   * - Every later access
     - The same
     - ``core reset in cycle 55 + 0.250 ns of a top read, first access after the reset:
       register 02c reads 0a0000aa, expected 00000000`` (``cut_core``)
   * - Outcome of a cut write
     - The RTL
     - The failing case above (``cut_skew``, ``cut_replay``)
   * - ``reg_ack`` never rises with ``reg_rst_n`` low
     - Line 69, the register half's reset skipped while ``acknowledge_seen`` is high
     - ``reg_ack rose with reg_rst_n low`` (``cut_reg``)
   * - ``reg_ack`` never rises with the core in reset
     - Line 86, ``reg_ack <= 1'b1`` instead of ``core_ready``
     - ``reg_ack rose with the core in reset`` (``cut_core``)
   * - Transfer cut by a core reset is acknowledged
     - Line 140, ``core_busy`` kept through a core reset
     - ``core reset in cycle 25 + 0.250 ns of a top read: the transfer was not
       acknowledged, though the register port was not reset`` (``cut_core``)

Not done
========

The counterexample was made again with ``PROOF_TIME_LIMIT=1300 tests/proofs/prove.sh
14_resets_ratio_long`` as run M5 gives it (frame 338 after 492 s), and ``make
proofs-resets`` was not run. The new runs play no video while they cut transfers, so the
settings bus carries no trim or restart then. A rule that ``reg_ack`` stays low in the two
``reg_clk`` edges after ``reg_rst_n`` rises was written, but no bad input made it fail, and
it was taken out. The runs were not added to the sign-off list, and coverage and mutants
were not run with them.
