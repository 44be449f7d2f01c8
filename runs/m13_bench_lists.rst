=========================================
M13: failing cases back in the bench lists
=========================================

Partition case ``short_lines`` fails on release 1.1's RTL, which release 1.2 uses unchanged,
and the partition configurations ``stream_group_r11`` and ``stream_group_1200mhz`` had left it
out of their bench lists, so that their sign-off passed. The case is now in both lists, with a
pending row for each check that runs it. Release 1.0's configurations keep their lists, since
release 1.0 is not rebuilt for this; the README and the release notes say that it is not signed
off, because ``burst_margin``, ``cut_skew`` and ``cut_replay`` fail on its RTL.

The partition's bench check runs the top testbench, through the level above; the partition
testbench's runs are the configuration's extra bench, which coverage and mutants run. Both
configurations were run with ``--only design,bench`` (``stream_group_r11``) and ``--only
design,coverage,mutants`` (both, 3 jobs each) on the RTL copies of ``make rtl-r11`` and ``make
rtl-1200mhz``:

.. code-block:: text

   OPEN  coverage     1 of 2 items passed, 133 s
           error run: run test=short_lines,case_dir=group_r11,verilator+error+limit+10000 of
           stream_group_tb does not pass: BENCH FAIL: 120 faults, ... cycle 349: stream 0: no
           word, expected 2dd2
   OPEN  mutants      0 of 1 items passed, 152 s
   SIGNOFF PARTIAL stream_group_r11 (not signed off): 1 passed; open: coverage, mutants

``stream_group_1200mhz`` gives the same items at 0.833 ns (coverage 90 s, mutants 148 s).
Without the pending rows the same run of ``stream_group_r11`` ends in SIGNOFF FAIL (coverage
ERROR, then mutants ERROR with "with no mutant on, run test=short_lines ... does not pass").

Because a run of the bench fails, neither check computes its figure: the partition's line and
branch coverage and its mutant score are not measured while the case fails. The bench check
(15 of 15 runs of the top testbench) passes. The gate-level simulation was not run, since it
needs the layouts; whether it runs the extra bench was not seen. A whole run of either
configuration, and of the tops whose levels check reads these partition runs, was not made.
