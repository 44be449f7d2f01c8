=================================================
S37 to S41: sign-off of the split reader's layouts
=================================================

Whole runs with ``--record`` of every configuration on the layouts of run R20, one at a time at
12 jobs, on the RTL and configurations of ``2c4bef4``, then the own checks of each set. None
ends in SIGNOFF PASS.

.. list-table::
   :header-rows: 1
   :widths: 22 10 20 48

   * - Configuration
     - Run
     - Setup / hold
     - Verdict and what failed
   * - ``stream_group``
     - S37
     - +51.5 / +11.1 ps
     - SIGNOFF FAIL, 28 passed, 824 s: mutants, all 83.3% (25 of 30, bar 26), control 85.0%;
       34.83 mW, drop 0.36%
   * - ``iquitos_cri``
     - S38
     - +42.6 / +13.1 ps
     - SIGNOFF FAIL, 28 passed, 1,919 s: mutants, control 60% (12 of 20, bar 14), all 90.0%;
       levels, since S37 says FAIL; 162.91 mW, drop 1.35%
   * - ``iquitos_cri_eco``
     - S39
     - +49.2 / +13.7 ps
     - SIGNOFF FAIL, 29 passed, 1,935 s: mutants (as S38) and levels; 4.93% changed
   * - ``stream_group_1200mhz``
     - S40
     - +45.4 / +9.6 ps
     - SIGNOFF FAIL, 29 passed, 762 s: mutants, all 83.3% (the draw and survivors of S37);
       41.50 mW, drop 0.40%
   * - ``iquitos_cri_1200mhz``
     - S41
     - -23.4 / +13.7 ps
     - SIGNOFF FAIL, 28 passed, 1,928 s: slack (shift mode), mutants (as S38) and levels;
       192.46 mW, drop 1.62%

Every other check passed in every run: bench (the 39 partition cases and the top's lists, at
both clocks), coverage (partition lines 97.8% and branches 96.6% by its own bench alone, top
98.5% of lines by its main list), equivalence, routing, DRC, LVS, power and IR drop, the
functional timing at every corner, the clocks and the faults.

Mutants
=======

The partition's draw has five survivors, and the bar allows four:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 810 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
         note: survivor 8 (all): ... test_enable stuck at 0 at pin SE of ...u_next_gate.u_icg
         note: survivor 16 (all): buffer_manager.sv:708: '!redirect[s]' stuck at 1 ...
         note: survivor 18 (all): buffer_manager.sv:533: 'write_bank == 3'(b)' stuck at 1 ...
         note: survivor 20 (all): pixel_formatter.sv:132: body_lag[3] stuck at 0 ...
         note: survivor 27 (all): buffer_manager.sv:327: appending[3] stuck at 1 ...

None of the five changes an output that the design can reach, by reading of the RTL:

* 16 sets the judged place in a cycle of a redirect without a header read; with no header read
  live, that place is read again only after the next header read sets it.
* 20 takes a body word eight words off the word in play as the word in play. A body word is
  read only for a word not yet passed and waits behind words of its own record, so it reaches
  the head at most a word behind.
* 27 takes the segment being written as the next chained one when one segment is chained and
  none appended; the next segment comes from that register only when two are chained.
* 8 holds a clock gate's test pin at 0, and 18 enables a line bank for a read in a cycle whose
  read no capture register takes. The check sets these kinds aside, but its analysis did not
  finish on the partition, as its help says can happen on a large design.

No test can therefore reach the bar on this draw. ``signoff/pending`` lists the item for both
partitions, and the tops' levels check that follows from it. The runs were made before the
list existed, so their verdict is FAIL; with it, the partitions' only failure is listed.

The tops' control draw had eight survivors in group logic and the top's own. The new top case
``top_short_lines`` (``3eadfca``) catches 101 (the stride kept at a header's return) and 106 (a
header read in a cycle in which its bank is written), checked by running the case on the bench
that S38 built with each mutant switched on: 12 of 20 become 14, the bar. 95, 103, 107 and 108
still pass that case. A whole run of the tops with the case was not made. CI trial C8 ran the
top's function checks with it on a clean clone of ``c06c968``: all 93.3% and control 70.0%
(14 of 20), both bars met, and the partition's mutants OPEN on their listed row.

Grade top timing
================

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 189 s
         fail setup/shift/SS: -0.023429 ns (at least 0), reg_rst_n to u_reg_bridge.port_state[1]$_DFFE_PP_/D

In shift mode the register port's reset bypasses its synchronizer, and its path to the
register bridge has a bound of 833 ps from the port. The layout's repair stages time the
functional mode alone, so this path was never repaired; the flow's own report showed the
grade top at +15.1 ps in the functional mode. The own flat timing check gives the same path
-28.4 ps. ``signoff/pending`` lists it. A repair in shift mode, as a scripted stage on the
routed database, is the next step.

Own checks
==========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Set
     - Result
   * - base (``make own-checks``)
     - pass, with the partition's nine listed utilization misses (72.6% of the rows in the
       final layout); flat +42.3 ps setup and +11.1 ps hold, skew 62.4 ps, insertion 524.6 ps,
       SLVT 7.7% of the chip, every chain flushed
   * - I/O ECO (``make own-checks-eco``)
     - pass; flat +48.7 ps and +11.1 ps, skew 62.1 ps, SLVT 7.8%
   * - grade (``make own-checks-1200mhz``)
     - fail on flat timing in shift mode at SS (-28.4 ps, the path above); functional
       +16.7 ps and +10.3 ps, skew 57.0 ps, insertion 500.3 ps, SLVT 13.2%, final utilization
       73.9%
