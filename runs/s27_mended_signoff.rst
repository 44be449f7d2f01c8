=====================================================
S27: sign-off of the mended partition at 1.0 GHz
=====================================================

``signoff run signoff/stream_group.toml --record -j 10`` on run R18's partition, the RTL of
``f554d5b`` with the bench lists of ``118918d`` (28 partition cases), 1,157 s:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 92 s
   PASS  slack        36 of 36 items passed, 151 s
   PASS  coverage     3 of 3 items passed, 352 s
           note: lines: 97.6% by the design's own bench alone, which is what binds at a release
           note: branches: 96.1% by the design's own bench alone, which is what binds at a release
   PASS  bench        15 of 15 items passed, 352 s
   PASS  gatesim      24 of 24 items passed, 821 s
   PASS  ir           2 of 2 items passed, 933 s
   PASS  mutants      2 of 2 items passed, 1137 s
           note: all: 73.3% by the design's own bench alone, which is what binds at a release
   PASS  faults       1 of 1 items passed, 12 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS stream_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - S27 (mended RTL, R18)
     - S20 (release 1.1)
   * - Setup, SS
     - +59.2 ps
     - +21.1 ps
   * - Hold, FF
     - +5.8 ps
     - +10.1 ps
   * - Cells placed, final
     - 28,420
     - release 1.0's with 472 changes
   * - Cell area
     - 4,706 um²
     -
   * - Power
     - 33.62 mW
     - 33.58 mW
   * - Static drop, worst rail
     - 0.27%
     - 0.26%
   * - Mutants, all and control
     - 86.7% and 85.0% (26 of 30, 17 of 20)
     - 93.3% and 100%

The mutant check passes by one mutant: survivors 8 (a clock gate's test enable, which the
partition testbench holds at 0), 15 (the guessed next-header read), 17 (a bank enable on idle
banks during a write) and 28 (bit 9 of stream 3's word index), and in the control draw 92,
100 and 106 (run M14). By the top testbench alone, which is what binds at a release, it is
73.3%, so a release run of this configuration would fail mutants.

The first whole run on R18's layouts (at ``f554d5b``, before ``line_end_header`` and the
floorplan check's list of open misses) failed on two checks: mutants, 25 of 30, and faults,
because the own floorplan check failed on the layout without a fault (the utilization miss
of run R18), so it could not show that it catches the planted mirrored bank. Its figures,
written by ``--record``, were not kept.

The floorplan check on the same placement, with ``scripts/floorplan.pending``:

.. code-block:: text

   OPEN  utilization/all                    55.2% (4642 of 8412 um2 of rows), limit 55%
   OPEN  utilization/north                  57.9% (805 of 1390 um2), limit 55%
   OPEN  utilization/south                  56.3% (2193 of 3896 um2), limit 55%
   OPEN  utilization/beside_start           57.0% (920 of 1613 um2), limit 55%
   OPEN  floorplan stream_group: 0 misses, 4 pending

The list was seen to fail with a planted row for an item that passes (``utilization/channel_0
... it passes, so its pending row must go``), with a row taken out (``utilization/beside_start``
FAIL) and with a row that names no item. The own checks of ``make own-checks`` were not run on
this layout, since they need the top's sign-off too.

S28: the base top
=================

``signoff run signoff/iquitos_cri.toml --record -j 10`` on R18's base top, with S27's
partition for the levels check, at ``76582a2`` (the RTL of ``f554d5b``), 2,806 s beside a CI
trial and a function run:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 203 s
           note: lines: 98.3% by the design's own bench alone, which is what binds at a release
           note: branches: 97.6% by the design's own bench alone, which is what binds at a release
   PASS  slack        42 of 42 items passed, 323 s
   PASS  power        4 of 4 items passed, 777 s
           note: each stream_group counts with the 33.62 mW of its own run
   PASS  ir           2 of 2 items passed, 1148 s
   PASS  mutants      2 of 2 items passed, 2791 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       2 of 2 items passed, 8 s
   SIGNOFF PASS iquitos_cri: 30 passed; not applicable: frozen, antenna, rebuilt, record

Setup +30.4 ps at SS and hold +6.3 ps at FF (release 1.1's S21: +41.7 and +17.7 ps), 156.62 mW
(157.24), worst rail drop 1.30% (1.30%), 37,790 cells placed, wire length 644,531 um. Mutants
93.3% of all and 75.0% of control (15 of 20; survivors 90, 92, 93, 95, 105), where the
control draw needs the top's extra runs: by the main list alone it is 60%, below the bar
that binds at a release.

Own checks on S27 and S28
=========================

``make own-checks`` on the layouts that S27 and S28 exported (at ``146df0d``): every check
passes but one, and the floorplan check's listed misses are open.

.. code-block:: text

   OPEN  utilization/all                    57.3% (4819 of 8412 um2 of rows), limit 55%
   OPEN  utilization/north                  60.3% (838 of 1390 um2), limit 55%
   OPEN  utilization/south                  58.1% (2263 of 3896 um2), limit 55%
   OPEN  utilization/beside_start           59.1% (954 of 1613 um2), limit 55%
   PASS  flat_timing/func/SS/setup          wns 30.5 ps, tns 0.0 ps
   PASS  flat_timing/func/SS/hold           wns 34.1 ps, tns 0.0 ps
   FAIL  flat_timing/func/FF/hold           wns -9.7 ps, tns -9.7 ps
   FAIL  flat_timing/shift/FF/hold          wns -9.7 ps, tns -9.7 ps
   PASS  clocks/clk/SS/skew                 76.8 ps over 39311 sinks (42 SRAMs), limit 100 ps
   PASS  clocks/clk/SS/insertion            532.2 ps at the latest sink, 455.4 ps at the earliest, limit 595 ps
   PASS  vt/chip                            SLVT 11.0% of 151470 cells (RVT 112847, LVT 21962, SLVT 16661), limit 28%
   FAIL  own checks: check-flat-timing

The final partition holds 57.3% of its rows (60.3% in the north strip), more than after
placement, from the tree, repair and hold cells. The flat hold miss is one path, from port
``scan_in[18]`` through two hold buffers to the scan input of
``u_timestamp_rescaler.g_rate[5].rate_value[17]``, whose input delay the flat check counts from
a clock reference that reaches 280.7 ps through group 0's tree; sign-off's hold of the top is
+6.3 ps. Every chain flushes (20 top chains, 4 partition chains), x-propagation, ``midline``
and the SRAM powers pass. Not yet mended: a hold buffer on that port by ECO needs a new top and
another S28.

S29: the grade's partition
==========================

``signoff run signoff/stream_group_1200mhz.toml --record -j 12`` on R18's grade partition at
``834bb37`` (the RTL of ``f554d5b`` in the grade's copy), 951 s: SIGNOFF PASS, 30 checks.
Setup +43.2 ps at SS and hold +9.7 ps at FF (release 1.2's S24b: +42.6 and +9.3 ps),
40.16 mW (40.07), worst rail drop 0.37% (0.35%), 30,796 cells placed, mutants 86.7% and 85.0%
(73.3% by the top testbench alone). The frozen check keeps the outline and every pin of the
base partition of R18, which took its pins from release 1.1's layout:

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 117 s
   PASS  mutants      2 of 2 items passed, 937 s
   SIGNOFF PASS stream_group_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, record

S30: the grade's top
====================

``signoff run signoff/iquitos_cri_1200mhz.toml --record -j 12`` on R18's grade top, with S29's
partition, at ``aa35a28`` (the RTL of ``f554d5b``), 2,470 s: SIGNOFF PASS, 31 checks. Setup
+24.7 ps at SS and hold +13.0 ps at FF (release 1.2's S25b: +25.8 and +16.8 ps), 187.23 mW
(187.29), worst rail drop 1.57% (1.56%), 40,005 cells placed, mutants 93.3% and 75.0%. The
frozen check keeps the outline, pins and pin order of R18's base top:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 192 s
   PASS  slack        42 of 42 items passed, 360 s
   PASS  mutants      2 of 2 items passed, 2451 s
   SIGNOFF PASS iquitos_cri_1200mhz: 31 passed; not applicable: antenna, rebuilt, record

Own checks on S29 and S30
=========================

``make own-checks-1200mhz`` on the layouts of S29 and S30 (at ``ed484da``): PASS, with the
floorplan check's four listed misses open. The grade's final partition holds 59.8% of its
rows, with the south strip at 61.8%:

.. code-block:: text

   OPEN  utilization/all                    59.8% (5035 of 8412 um2 of rows), limit 55%
   OPEN  utilization/south                  61.8% (2408 of 3896 um2), limit 55%
   PASS  flat_timing/func/SS/setup          wns 6.0 ps, tns 0.0 ps
   PASS  flat_timing/func/FF/hold           wns 9.7 ps, tns 0.0 ps
   PASS  clocks/clk/SS/skew                 47.7 ps over 39311 sinks (42 SRAMs), limit 100 ps
   PASS  clocks/clk/SS/insertion            521.5 ps at the latest sink, 473.9 ps at the earliest, limit 595 ps
   PASS  vt/chip                            SLVT 19.3% of 163189 cells (RVT 110256, LVT 21403, SLVT 31530), limit 28%
   PASS  own checks

S31: the I/O ECO revision's top
===============================

``signoff run signoff/iquitos_cri_eco.toml --record -j 12`` on R18's I/O ECO top (the I/O ECO
script on R18's base top), with S27's partition, at ``39d8862``, 2,382 s: SIGNOFF PASS, 31
checks. Setup +30.3 ps at SS and hold +3.5 ps at FF, 156.42 mW, drop 1.30%, 37,712 cells
placed, mutants 93.3% and 75.0%, ECO changes 2.50% of the base's instances (limit 8%).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2366 s
   PASS  faults       1 of 1 items passed, 5 s
   SIGNOFF PASS iquitos_cri_eco: 31 passed; not applicable: antenna, rebuilt, record

``make own-checks-eco`` on S31 and S27 fails on flat timing, not analysed in this session:

.. code-block:: text

   FAIL  flat_timing/func/SS/setup          wns -20.4 ps, tns -20.4 ps
   FAIL  flat_timing/func/FF/hold           wns -12.0 ps, tns -822.8 ps
   FAIL  own checks of the ECO revision: check-flat-timing
