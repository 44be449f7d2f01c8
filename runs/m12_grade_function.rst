==================================
M12: function of the 1.2 GHz grade
==================================

The 1.2 GHz grade's RTL is the copy that ``make rtl-1200mhz`` writes to ``build/g12/rtl``:
release 1.1's two patches on ``rtl/``, with no patch of the grade's own (``GRADE_PATCHES`` is
empty). ``diff -r build/r11/rtl build/g12/rtl`` finds no difference. Its configurations
``signoff/stream_group_1200mhz.toml`` and ``signoff/iquitos_cri_1200mhz.toml`` run release
1.1's bench lists with ``+period_ns=0.833``. The runs were made at commit ``bedf2aa`` and the
commits after it on this record's branch, which add the case ``workload_1200mhz`` and change no
RTL, testbench or configuration.

Bench
=====

``signoff run CONFIG --only lock,design,bench -j 2``, in ``build/signoff/bench_sg12`` and
``build/signoff/bench_cri12``:

.. code-block:: text

   stream_group_1200mhz
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        15 of 15 items passed, 86 s
   iquitos_cri_1200mhz
   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        16 of 16 items passed, 82 s
   figures: bench_axi_beat_acceptance_pct=100 bench_line_rate_pct=100 bench_underrun_lines=0
            bench_release_latency_cycles=4 bench_release_latency_spread_cycles=0

The lock check had no locked copy to compare with in this checkout and gave N/A. Both
configurations run the same twelve runs of the top testbench, and every run passed in both. The
bench check measured ``clk`` at 0.834 ns against the 0.833 ns of the design files, within its
1%, because the testbench's half period is rounded to whole picoseconds.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - Release 1.1 at 1.0 ns (S21): line rate, underrun lines, latency, spread
     - Grade at 0.833 ns (M12): the same figures
   * - ``workload``
     - 100%, 0, 4, 0
     - 100%, 0, 4, 0
   * - ``formats``
     - 100%, 0, 4, 0
     - 100%, 0, 4, 0
   * - ``underrun``, case ``midline``
     - 77%, 6, 4, 0
     - 74%, 6, 4, 0
   * - ``late_record``
     - 100%, 0, 4, 0
     - 100%, 0, 4, 0
   * - ``errors``
     - 76%, 15, 4, 0
     - 76%, 15, 4, 0
   * - ``fsync``
     - 99%, 2, 4, 0
     - 99%, 2, 4, 0
   * - ``settings``
     - 0%, 17, 4, 0
     - 0%, 17, 4, 0
   * - ``servo``, ``reset_core``, ``reset_reg``, ``reset_both``, ``bypass``
     - 100%, 0, 4, 0
     - 100%, 0, 4, 0

Only the workload's figures are judged against the specification's limits. The other runs
print the same figures for cases that are not held to them, some of which underrun on purpose.
The one figure that moved is the line
rate of the ``midline`` case, 74% against 77%, with the same 6 underrun lines. The RTL is the
same, and the only input of the testbench whose timing in ``clk`` cycles depends on the period
is the register port, whose ``reg_clk`` stays at 10 ns. A ``reg_clk`` cycle is therefore 12
core cycles instead of 10, and the writes of ``LN_PROD`` that release the held-back bursts of
this case take effect later in core cycles. More words of the mid-line bursts then come after
their cycles and are sent as fill, which the case allows for those words (the model's window
for a write's effect), so the run passes. A wrapper around
``iquitos_tb`` (in ``build/midline_probe``, not part of the project) printed the cycle in which
the core takes each register write. The five ``LN_PROD`` writes that release held-back bursts
during traffic (streams 3, 6, 0, 1 and 3 again) are taken 8, 7, 5, 11 and 9 cycles later at
0.833 ns than at 1.0 ns. Which words turned to fill was not traced.

The partition's 19 cases of ``tests/cases/group_r11`` and the top's six reset-cut runs stand
in the configurations as extra benches, which sign-off runs in its coverage and mutant checks
only. Before those checks they were run in the simulator with the configurations' plusargs
(``+period_ns=0.833``), one at a time on two threads, from ``build/g3_group`` and
``build/g3_cuts``. All 25 passed:

.. code-block:: text

   traffic group_reset long_line flush_credits line_end_read restart_strobe late_header
   stale_header burst_margin error_reading append_flush filling_end written_records
   reset_filling start_between paced_words flush_at_free free_order strobe_cut   BENCH PASS
   cut_core cut_reg cut_both cut_skew cut_random cut_replay                     BENCH PASS

Case ``short_lines``, which is in neither list, fails as on release 1.1 (run M7), with the
same 120 faults at 1.0 ns and at 0.833 ns. Its cause is the start-time store's one pair per
stream and does not depend on the period. No locked bench of the grade's lists misses, so
``tb/pending`` is not needed.

Release cycle numbers
=====================

The grade adds no stage on the release path. Both testbenches compare every video word and
its flags with the cycle that the reference model gives from the Interface specification,
whose line k has its first word in cycle r_k + 4 and whose strobe in cycle S ends a line with
the word of cycle S + 2. On the grade's RTL at 0.833 ns every run of the top testbench passed
with a release latency of 4 cycles and a spread of 0 (bench runs above), and the partition's
19 cases passed, ``strobe_cut`` (cuts 258 to 275 cycles after the frame's strobe) and
``restart_strobe`` (a restart one to six cycles before the strobe cycle) among them. The ports
therefore keep the Interface's cycle numbers on this RTL. A stage added later by a grade patch
needs these runs again.

Timestamp exclusion
===================

A timestamp beat picked by the reorder buffer's read port in cycle T leaves the bank in cycle
T + 2 and enters the rescaler (``in_valid``). The rescaler takes its four entries in cycles
T + 2 to T + 5, and each passes four registers (entry, delta, product, scaled), so the
start-time pair reaches the distributor in cycle T + 9 (``out_valid`` is ``scaled_valid`` with
entry index 3). A line beat picked in cycle L reaches the distributor in cycle L + 2. The two
meet when L = T + 7, and the read port holds back every line beat in that cycle with
``start_history[6]``, a seven-bit shift register of ``start_pick`` in
``rtl/top/reorder_buffer.sv``.

The exclusion and the rescaler's depth do not come from one constant. The 7 appears only in
``reorder_buffer.sv``, in the width, reset value, shift and tap of ``start_history``, and in
the specification's text (Reorder buffer). The rescaler's depth is the count of its
hand-written stages. ``iquitos_pkg`` holds neither. The read port's two cycles from pick to
output are common to both paths and cancel, so the exclusion equals the rescaler's latency
from its input to its output, 3 entry cycles plus 4 registers. A patch that deepens the
rescaler would have to change the following.

* ``rtl/common/iquitos_pkg.sv``: a constant for the rescaler's latency in cycles from a
  timestamp beat at its input to its start-time pair at its output, now 7.
* ``rtl/top/timestamp_rescaler.sv``: the added multiply stage, with every tag of the product
  stage (valid, flag, index, group, stream, error, last, entry) carried one stage further, and
  an assertion that ``out_valid`` follows ``in_valid`` by exactly the constant, so that a
  stage added without the constant fails every bench run.
* ``rtl/top/reorder_buffer.sv``: ``start_history`` declared with the constant's width, its
  shift and the candidate term taking the bit of the constant less one, and the comment's
  "nine cycles" given as two cycles plus the constant.
* The specification's Reorder buffer section, which gives the seven cycles.

The rescaler's ``ready``, low for three cycles after a timestamp pick, follows the four
entries of a beat and not the depth, and stays. The distributor's reserved entries (``room``) are taken at the pick and
hold a deeper rescaler's output as they hold this one's.

The assertion ``fill_apart`` in ``rtl/top/distributor.sv`` is active in every bench run. It
stands in the RTL with no define around it, and no file of ``tb/`` or ``rtl/`` turns
assertions off. The simulator command of sign-off (``bench/build.log.cmd`` of both runs) has
no option that removes assertions, the model that it builds holds the check (``fill_apart``
in ``obj/Vbench___024root__2.cpp`` of both folders), and no configuration gives a plusarg
that turns it off. It is disabled only while the ``rst_n`` pin or the core reset is low or unknown. Two copies of
the grade's RTL with the exclusion broken were built with sign-off's own simulator command
and run on the workload with its plusargs:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Copy of ``reorder_buffer.sv``
     - Workload at 0.833 ns
   * - ``&& !(start_history[6] && !head_kind[group])`` removed
     - ``fill_apart`` fails at 639 ns, and the traffic stops after 33 bursts (48 of 768 lines
       sent, all with fill), BENCH FAIL
   * - ``start_history[5]`` in place of ``[6]``
     - the same, at 639 ns

The second copy has the mismatch of the review's finding, an exclusion one cycle off the cycle
in which the two words meet. A rescaler one stage deeper with the exclusion unchanged is the
same mismatch in the other direction.

The workload interleaves timestamp and line beats. A wrapper around ``iquitos_tb`` (in
``build/g4_probe``, not part of the project) counted at each falling ``clk`` edge out of core
reset, on the grade's RTL at 0.833 ns with the workload passing:

.. code-block:: text

   timestamp beats picked                                     256
   line beats picked                                       12,288
   cycles in which the exclusion held back a ready line beat   53
   start-time pairs between line beats in the cycles before and after   6
   cycles with a start-time pair and a line beat at the distributor      0

Host read latency
=================

Case ``workload_1200mhz`` is the workload with its memory latency of 24 cycles scaled by 1.2
to 29, written by ``model/make_cases.py`` (its other files are byte for byte those of the
workload). ``make workload-1200mhz`` plays it on the grade's RTL at 0.833 ns (5.6 s):

.. code-block:: text

   INFO  bench/workload_1200mhz/line_rate_pct 100
   INFO  bench/workload_1200mhz/underrun_lines 0
   INFO  bench/workload_1200mhz/release_latency_cycles 4
   INFO  bench/workload_1200mhz/release_latency_spread_cycles 0
   PASS  bench/workload_1200mhz             BENCH PASS at 0.833 ns on the grade's RTL

Sign-off's build of the top testbench (``build/signoff/bench_cri12``) gave the same figures
on the case. The target fails on a missing case (every figure "not printed") and on a bench
failure. The scaled latency stays far below the limit of about 500 cycles that 32 bursts of 16
beats set, 417 ns at 833 ps, so the workload was also written with ``--latency-scale`` into
``build/latency_N`` and played the same way
(``make workload-1200mhz GRADE_WORKLOAD_CASE=workload GRADE_WORKLOAD_CASE_DIR=build/latency_N``):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Memory latency (cycles)
     - At 833 ps
     - Line rate
     - Underrun lines
     - Verdict
   * - 29
     - 24 ns
     - 100%
     - 0
     - BENCH PASS
   * - 500
     - 417 ns
     - 100%
     - 0
     - BENCH PASS
   * - 540
     - 450 ns
     - 100%
     - 0
     - BENCH PASS
   * - 600
     - 500 ns
     - 100%
     - 0
     - BENCH PASS
   * - 1,001
     - 834 ns
     - 99%
     - 312
     - BENCH FAIL, 121 errors

The workload cannot show the limit. At 600 cycles the fetch rate is at most 512 / 616, or 0.83
beats a cycle, below the workload's 12,544 beats over the 14,388 cycles from its first video
word to its last (0.87 a cycle), and the run still passes. The bursts that the line buffers hold
ahead therefore carry its three frames. How full they were was not traced. The Integration
document gives the grade's limit in nanoseconds from the count of bursts outstanding.

Coverage and mutants
====================

``signoff run CONFIG --only lock,design,bench,coverage,mutants -j 4``, in
``build/signoff/function_sg12`` (10:45 to 10:56 UTC) and ``build/signoff/function_cri12``
(10:56 to 11:29 UTC):

.. code-block:: text

   stream_group_1200mhz
   PASS  coverage     3 of 3 items passed, 161 s
           note: lines: 98.5% by the design's own bench alone, which is what binds at a release
           note: branches: 97.4% by the design's own bench alone, which is what binds at a release
   PASS  bench        15 of 15 items passed, 162 s
   PASS  mutants      2 of 2 items passed, 657 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 100.0% by the design's own bench alone, which is what binds at a release

The coverage check ran the partition's 19 cases in sign-off's simulator with the top
testbench's twelve runs, and all passed (``BENCH PASS`` in each log of ``coverage/line1``),
``strobe_cut`` and ``restart_strobe`` among them.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Partition, grade (M12)
     - Partition, release 1.1 (M10)
   * - Lines covered
     - 99.2%, 715 of 721 (98.5% by the top testbench alone)
     - 99.2% (98.5%)
   * - Branches covered
     - 98.4%, 300 of 305 (97.4%)
     - 98.3% (97.4%)
   * - Mutants, all
     - 93.3%, 28 of 30, 2 proved equivalent (86.7%)
     - 93.3% (86.7%)
   * - Mutants, control
     - 100%, 20 of 20, 1 proved equivalent (100%)
     - 100% (100%)
   * - Survivors
     - all 15 (``bank_ce`` of the buffer manager, ``write_bank == b`` stuck at 1) and all
       24 (``word_index[9]`` of stream 3's formatter stuck at 0)
     - the same two

The top's coverage check passed with 98.8% of lines (1,522 of 1,541) and 98.1% of branches
(681 of 694), 402 s, with the six reset-cut runs as its extra bench, and its bench check passed
again (16 of 16 items, 407 s). Its mutant check passed in 2,010 s with 93.3% of all mutants
(28 of 30) and 85.0% of control mutants (17 of 20), as release 1.1's top in runs M10 and S21.
Its 50 mutations and every verdict are those of S21 on the same RTL. The survivors are all 6
and 27 and control 90, 99 and 104, answered as run M10 and run M11 give (6 caught by the
partition testbench, 27 held by its credit checks, 90 proved equivalent, 104 proved
equivalent on one stream's slice, 99 held by case ``header_margin``).

The draw holds the same 53 mutations, number for number, as that of the partition's release
run S20 on the same RTL, where only the top testbench counts. Its survivors 4 and 22 are caught
here by the partition's cases, and survivors 15 and 24 are those of run M10, which stay as
listed there.

Not run or not finished
=======================

* The top's six reset-cut runs and the partition's 19 cases ran in sign-off's simulator only
  inside the coverage and mutant checks, where all passed (``coverage/line1`` of both folders).
* Sign-off draws mutants from the RTL as read without assertions. Whether ``fill_apart`` acts
  in the mutant runs was not checked.
