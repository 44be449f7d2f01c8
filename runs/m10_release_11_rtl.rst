=====================================
M10: release 1.1 RTL, function checks
=====================================

Release 1.1's RTL is release 1.0's with the patches ``eco/stream_group_chaining.patch`` and
``eco/reg_bridge_reset.patch`` applied by ``make rtl-r11`` to a copy in ``build/r11/rtl``.
The runs below were made at commit ``7a4e97d`` on that copy, with the configurations
``signoff/stream_group_r11.toml`` and ``signoff/iquitos_cri_r11.toml``. The chaining patch
changed three times after them for the functional ECO's timing (run FE2), each time to the
same function or, for the registered count of words written, to reads one cycle later. The
test command on a clean clone of ``7a78191``, from an empty environment, ran the same bench,
coverage and mutant checks on the final patch in 25 min 23 s with the same figures and the
same survivors (partition lines 99.2%, branches 98.4%, top lines 98.8%, branches 98.1%).

Bench, coverage and mutants
===========================

``signoff run CONFIG --only lock,design,bench,coverage,mutants -j 4``, in
``build/signoff/function_stream_group_r11`` and ``build/signoff/function_iquitos_cri_r11``.

.. code-block:: text

   stream_group_r11
   PASS  bench        15 of 15 items passed, 95 s
   PASS  coverage     3 of 3 items passed, 129 s
   PASS  mutants      2 of 2 items passed, 502 s
   iquitos_cri_r11
   PASS  bench        16 of 16 items passed, 191 s
   PASS  coverage     3 of 3 items passed, 201 s
   PASS  mutants      2 of 2 items passed, 1313 s

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure
     - Partition
     - Top
     - Release 1.0 (S9, S12)
   * - Lines covered
     - 99.2% (98.5% by the top testbench alone)
     - 98.8%
     - 99.1% (98.4%), 98.7%
   * - Branches covered
     - 98.3% (97.4%)
     - 98.1%
     - 98.0% (97.3%), 98.1%
   * - Mutants, all
     - 93.3%, 28 of 30 (86.7% by the top testbench alone)
     - 93.3%, 28 of 30
     - 96.7% (86.7%), 90.0%
   * - Mutants, control
     - 100%, 20 of 20 (100%)
     - 85.0%, 17 of 20
     - 100% (100%), 85.0%

The partition's own testbench ran the 19 cases of ``tests/cases/group_r11`` that its
configuration lists, ``burst_margin`` among them, and the top's the twelve runs of the design
file and the six reset-cut runs of run M6 as an extra bench. Every run passed. The partition
cases ``short_lines`` (run M7) and, on release 1.0's RTL, ``burst_margin`` and
``line_end_read`` under the pair rule fail and are not in the lists.

The mutant draw follows the RTL, so its numbers do not name the same mutations as in release
1.0. The top's survivors are all 6 and 27 and control 90, 99 and 104. All 6 is caught by the
partition testbench on a mutated copy (run M3), all 27 is held by the partition testbench's
credit checks where the Interface leaves the order free (run M7), control 90 is proved
equivalent below, and control 99 and 104 stay unproved (run M7). Release 1.1's top mutant 14
changes the new ``dropped`` flag of the bridge and is caught by ``late_record``. Release
1.0's mutant 14, the answer gate's enable inverted, is proved equivalent on the patched bridge
below. The partition's own survivors by the top testbench alone are all 15 and 24, both
caught by the partition testbench.

Proofs of the register bridge
=============================

``make proofs-r11`` runs the proofs of run M5 on the patched bridge. Times are for one thread.

.. code-block:: text

   PASS  proof_14: proved in 15 s
   PASS  proof_90: proved in 11 s
   PASS  proof_14_unrestricted: counterexample in frame 27 after 2 s, as expected
   PASS  proof_answer_stuck: counterexample in frame 31 after 2 s, as expected
   PASS  proof_14_resets_ratio: proved in 120 s
   PASS  proof_90_resets_ratio: proved in 104 s
   PASS  proof_14_ratio_unrestricted: counterexample in frame 149 after 409 s, as expected

With resets in operation at the specified clock ratio (8 to 12 ``clk`` edges a ``reg_clk``
period, both resets at their minimum lengths), release 1.0's mutants 14 and 90 are equal to
the patched bridge at the register port, 14 with ``reg_rdata`` compared while ``reg_ack`` is
high, as the Interface specification gives it. On release 1.0's bridge the same two proofs
had no answer after 601 s (run M5). With freely interleaved clocks both still have
counterexamples (frame 41), which the specified clocks rule out. That these proofs hold is
not shown for clocks outside that ratio.

Placement and equivalence of the patched partition
==================================================

``make early-r11`` (3 min 40 s, ``THREADS=4``) synthesized and placed the patched partition
from scratch in ``build/flow/stream_group_r11_fresh``, and the equivalence checker found the
placed netlist equivalent to the patched RTL (``tools/logs/m10_equivalence.txt``). The early checks of both release 1.1
configurations passed, the top's against release 1.0's partition views. This placement is
the one the test command makes, not release 1.1's layout, which is a functional ECO on release
1.0's routed partition.
