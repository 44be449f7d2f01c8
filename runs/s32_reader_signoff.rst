=====================================================
S32 to S36: sign-off of the mended reader's layouts
=====================================================

Whole ``signoff run --record`` runs of every configuration on the layouts of run R19 (RTL of
``ee69050``), one at a time: S32 and S33 at ``5d14ca1``, S34 and S35 at ``afe8574``, S36 at
``1394190``, S32 with ``-j 8`` and the others with ``-j 12``. The commits after ``ee69050``
change documents, records and the floorplan check's pending list only. Each run
passes, so each level of both revisions and of the grade is signed off on the mended RTL, with
the five new cases of run M15 in its bench lists.

.. list-table::
   :header-rows: 1
   :widths: 8 22 14 14 14 28

   * - Run
     - Configuration
     - Setup (SS)
     - Hold (FF)
     - Power
     - Other figures
   * - S32
     - ``stream_group``
     - +51.7 ps
     - +9.7 ps
     - 33.66 mW
     - drop 0.34%, 28,995 cells, 1,080 s
   * - S33
     - ``iquitos_cri``
     - +101.9 ps
     - +16.5 ps
     - 157.20 mW
     - drop 1.30%, 37,886 cells, 2,138 s
   * - S34
     - ``iquitos_cri_eco``
     - +89.1 ps
     - +17.1 ps
     - 157.05 mW
     - drop 1.30%, 3.34% of the base's instances changed (limit 8%), 2,162 s
   * - S35
     - ``stream_group_1200mhz``
     - +41.7 ps
     - +10.4 ps
     - 40.08 mW
     - drop 0.42%, 30,233 cells, frozen outline and pins, 866 s
   * - S36
     - ``iquitos_cri_1200mhz``
     - +41.6 ps
     - +12.3 ps
     - 187.12 mW
     - drop 1.56%, 40,882 cells, frozen outline, pins and pin order, 2,192 s

Against R18's sign-off (S27 to S31: +59.2, +30.4, +30.3 and +43.2 ps of setup) the base top
and the ECO top gained 71.5 and 58.8 ps, the 1.0 GHz partition lost 7.5 ps and the 1.2 GHz
partition kept its slack (+41.7 ps); the grade's top gained 16.9 ps (+24.7 ps then). The top's worst paths were not compared path by path with R18's.

.. code-block:: text

   SIGNOFF PASS stream_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS iquitos_cri: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS iquitos_cri_eco: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS stream_group_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS iquitos_cri_1200mhz: 31 passed; not applicable: antenna, rebuilt, record

Coverage and mutants
====================

The partition's coverage runs pass all 32 of its cases. Coverage and mutant scores:

.. code-block:: text

   S32  PASS  coverage   lines 99.3%, branches 98.6%; by the top testbench alone 97.4% and 96.0%
   S32  PASS  mutants    86.7% and control 95.0%; by the top testbench alone 63.3% and 85.0%
   S33  PASS  coverage   lines 98.8%, branches 98.3%; by the main list alone 98.2% and 97.5%
   S33  PASS  mutants    96.7% and control 70.0%; by the main list alone 93.3% and 60.0%

Survivors of the partition by its whole bench: 8 (a clock gate's test enable), 18 (a bank enable
of the write held high), 30 (the append bypass into the registered next segment, new logic of
the reader), 31 (a formatter word index bit) and control 106 (the start-time store's flag).
Survivors of the top: 29 (reorder buffer) and control 90 (register bridge), 92 (release timer),
94 and 96 (buffer manager), 107 (formatter). None has a test of its own yet. Because only the
design's own testbench counts at a release, the partition's 63.3% and the top's control 60.0%
miss the release bars (85% and 70%), so no release run was made.

Own checks
==========

``make own-checks``, ``make own-checks-eco`` and ``make own-checks-1200mhz`` on the layouts that
S32 to S36 exported, run after S36: all pass, with the floorplan check's four listed
utilization misses open. Flat timing across both levels now passes in every revision; its worst
paths lie inside the groups.

.. code-block:: text

   base   OPEN  utilization/all                    58.1% (4890 of 8412 um2 of rows), limit 55%
   base   PASS  flat_timing/func/SS/setup          wns 46.9 ps, tns 0.0 ps
   base   PASS  flat_timing/func/FF/hold           wns 10.0 ps, tns 0.0 ps
   base   PASS  clocks/clk/SS/skew                 48.2 ps over 39331 sinks (42 SRAMs), limit 100 ps
   base   PASS  clocks/clk/SS/insertion            502.8 ps at the latest sink, 454.6 ps at the earliest
   base   PASS  vt/chip                            SLVT 9.0% of 153866 cells, limit 28%
   base   PASS  own checks
   ECO    PASS  flat_timing/func/SS/setup          wns 46.9 ps, tns 0.0 ps
   ECO    PASS  flat_timing/func/FF/hold           wns 10.0 ps, tns 0.0 ps
   ECO    PASS  own checks of the ECO revision
   grade  OPEN  utilization/all                    59.4% (4994 of 8412 um2 of rows), limit 55%
   grade  PASS  flat_timing/func/SS/setup          wns 41.1 ps, tns 0.0 ps
   grade  PASS  flat_timing/func/FF/hold           wns 10.5 ps, tns 0.0 ps
   grade  PASS  vt/chip                            SLVT 12.9% of 161814 cells, limit 28%
   grade  PASS  own checks

Against S27 to S31, the base top's flat hold miss on ``scan_in[18]`` (-9.7 ps) and the I/O ECO
revision's flat misses (-20.4 ps of setup, -12.0 ps of hold) are gone, answered by the flow-only
port margins of run R19. Every chain flushes, x-propagation, ``midline`` and the SRAM powers
pass. The partition's final utilization (58.1% and 59.4%, north strip 59.7% and 61.6%) stays a
listed miss.

Not run in this session: ``make signoff`` as one command from a clean checkout and ``make
handoff``. CI trial C7: ``make ci`` on a clean clone of ``2ba1980`` with an empty HOME, rc 0 in
1,008 s (function runs of both levels, placement and its equivalence, the floorplan check OPEN
on its four listed misses, the early runs of both levels).
