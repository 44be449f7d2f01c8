==========================================
M5: proofs for the top's surviving mutants
==========================================

The top's mutant check of run S10 left six survivors. For the two in the register bridge
(all 14 and control 90), a miter of ``reg_bridge`` and a mutated copy of it was built with
Yosys and checked from the all-zero state with ABC's property directed reachability
(``pdr``), which ends either with an inductive invariant or with a counterexample. Both
proofs hold when the resets are asserted at start-up only, and neither holds with a reset
in operation. Control 104 is not equivalent at the formatter's ports, and all 27 and
control 99 were not attempted.

The mutations are made by ``tests/proofs/prove.sh`` on a copy of the RTL in the build
folder, one source line each, as the sign-off table describes them. They were not compared
with the mutated netlist of sign-off's own mutant check.

Model
=====

``tests/proofs/reg_bridge_miter.sv`` holds both copies, with every input shared. The
following is compared at every time step of the solver.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Output
     - Compared
   * - ``reg_ack``, ``host_request``, ``host_write``, ``host_address``, ``host_wdata``
     - Always
   * - ``reg_rdata``
     - While the reference's ``reg_ack`` is high, because the Interface specification
       (Top-level ports) gives it as valid only while ``reg_ack`` is high after a read

The environment is the top's, as far as the bridge sees it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Model
   * - ``reg_clk``, ``clk``
     - Free, each flop and clock gate latch on the solver's own steps (``clk2fflogic``), so
       any phase and ratio is covered
   * - ``reg_rst_n``, ``core_ready``, ``rst_n``
     - Made from the two reset pins by the top's own ``reset_sync`` instances and its two
       further core stages
   * - Reset pins
     - Low at start for at least 4 ``clk`` and 2 ``reg_clk`` edges (core) and 3 and 2
       (port), then high for good (``reg_bridge_proof.v``)
   * - ``test_enable``
     - 0, as in functional mode (Interface specification, Test mode)
   * - ``host_done``, ``host_rdata``
     - Exactly one done pulse for each ``host_request``, one or more cycles later, and none
       pending after a core reset, as the register block's host state machine gives them.
       ``host_rdata`` is free
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - Free, without the handshake rules of the Interface specification (Register port)

Results
=======

``make proofs`` runs the two proofs and the two checks that must fail. Times are those of
``make proofs`` at ``build/proofs`` on this machine, each on one thread.

.. code-block:: text

   PASS  proof_14: proved in 18 s
   PASS  proof_90: proved in 12 s
   PASS  proof_14_unrestricted: counterexample in frame 26 after 2 s, as expected
   PASS  proof_answer_stuck: counterexample in frame 30 after 2 s, as expected

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Mutant
     - Restriction
     - Outcome
   * - top all 14 (``reg_bridge.sv:115``, ``u_answer_gate.enable`` inverted)
     - ``reg_rdata`` compared while ``reg_ack`` is high, resets at start-up only
     - Proved equivalent, 18 s. With ``reg_rdata`` compared always, a counterexample in
       frame 26 (``proof_14_unrestricted``)
   * - top control 90 (``reg_bridge.sv:66``, ``port_state == PORT_REQUEST`` stuck at 1 in
       ``answer_load``)
     - Resets at start-up only
     - Proved equivalent, 12 s. It also holds with ``reg_rdata`` compared always
       (``prove.sh 90_unrestricted`` with ``COMPARE_ALWAYS``, proved in 19 s), so the
       Interface's freedom is not needed
   * - Lost answer (``answer_load`` stuck at 0), not a drawn mutant
     - As for 14
     - Counterexample in frame 30, as it must

The same miter checked with ``sat -tempinduct -prove-asserts -set-assumes -set-init-zero
-maxsteps 25`` (on ``build/proofs/14/model.il``) did not complete. Every base case up to
length 25 holds and every induction step fails, after 239 s. Plain k-induction cannot close
here, because with free clocks any state may repeat for as many steps as the induction is
long, so the proofs above rest on ``pdr``.

Resets in operation
===================

``make proofs-resets`` lets either reset pin fall again after start-up, for the minimum
lengths above. It fails, and stays in as a listed miss.

.. code-block:: text

   FAIL  proof_14_resets: counterexample in frame 55
   FAIL  proof_90_resets: counterexample in frame 40
   FAIL  proof_14_resets_ratio: no answer after 601 s (exit status 124)
   FAIL  proof_90_resets_ratio: no answer after 601 s (exit status 124)

Each counterexample has a reset of one half during an access. The interrupted access
completes in the core after the reset, and its acknowledge is a pulse of two ``clk`` cycles,
because the core lowers it as soon as it sees no request. ``reg_clk``'s synchronizer catches
the pulse and the bridge takes it as the acknowledge of the next request, which the core
then performs once more. The answer register of the core changes while ``reg_ack`` is
high. The reference keeps the first answer and the mutant shows the second, so 14 and 90
differ while ``reg_ack`` is high.

These traces use free clocks. The ``_ratio`` runs add ``clk`` at 1.0 GHz and ``reg_clk`` at
100 MHz as 8 to 12 ``clk`` edges between ``reg_clk`` edges (``clock_rule.v``), and the
minimum low times of the Interface specification (Resets) as 40 and 30 ``clk`` edges.
Neither ended within its 600 s limit. A run of 14 with a limit of 1,300 s
(``PROOF_TIME_LIMIT=1300 prove.sh 14_resets_ratio_long ... RESETS_IN_OPERATION
CLOCK_RATIO``) found a counterexample in frame 338 after 683 s, so mutant 14 differs while
``reg_ack`` is high at the specified clocks and reset lengths as well. In that trace both
resets overlap (core pin low in frames 113 to 193, port pin in 184 to 244), the core then
performs two requests (done pulses in frames 302 and 320) and ``reg_ack`` rises in frame
338. The trace was not analysed further. Whether the reference there acknowledges a request
with the answer of an earlier access, which the Interface specification (Register port and
Both resets) does not allow, is open. Mutant 90 was not run with the longer limit.
Earlier versions of the ratio runs, with the reset pins counted as 4 and 3 ``clk`` edges,
gave counterexamples in frames 255 and 251.

Other survivors
===============

Control 104 (``pixel_formatter.sv:122``, the first-slot term of ``abandon`` stuck at 0) was
checked at the formatter alone with ``miter -equiv`` and ``sat -verify -prove trigger 0
-set-init-zero -seq 3`` (``build/proofs/104/miter.ys``, not committed). The outputs differ
in step 2. After a release, with a header at the FIFO head whose number matches and a
one-word line, the reference raises ``abandon`` and the mutant does not. The plain
equivalence therefore fails at the formatter. The record's reason rests on the buffer
manager, which takes ``abandon`` only while its ``queued`` count is 0, and on the header
at the head still being counted in that cycle. A proof of that needs the staging FIFO and
the buffer manager with their SRAMs, and was not made.

All 27 (``buffer_manager.sv:188``, ``free_any`` stuck at 1 as the free pointer's advance
condition) changes the order in which credits return. A port-level proof would need the
credit returns compared as a multiset over a line, and the buffer manager with its SRAMs in
both copies. It was judged not possible in the time, and its reason in run M2 stands
unproved.

Control 99 (``buffer_manager.sv:324``) was not attempted, and no partition case was added.

Not done
========

The proofs cover ``reg_bridge`` alone. The register block behind it is modelled by the
done rule above, and the host's handshake rules are not assumed. The mutant 14 and 90
proofs do not hold with resets in operation at free clocks. At the specified clocks, 14
has a counterexample and 90 is undecided after 600 s. Top all 6, all 27, control 99 and control 104 keep the reasons of run M2.
