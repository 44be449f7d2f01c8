=========================================================================
S24, S25 and S25b: release runs of the 1.2 GHz grade and its own checks
=========================================================================

The grade's layouts are those of runs R14 (partition) and R15 build 14 (top). Their figures were
recorded first by partial runs with ``--record``: the partition's bench, size, placement,
slack, constrained, exceptions and power, and later its routing; the top's bench, size,
placement, slack, electrical, constrained, exceptions and routing, and then its power.

Partition
=========

S24 (``signoff run signoff/stream_group_1200mhz.toml --release`` at ``1abc4b2``) passed 30
checks and failed only ``record``:

.. code-block:: text

   FAIL  record       19 of 20 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): wire_length_um

The wire length comes from the routing check, which the first partial run had left out. After
a partial run with ``--record`` on routing, S24b at ``1f1c522`` passed:

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 204 s
   PASS  slack        36 of 36 items passed, 251 s
   PASS  drc          3 of 3 items passed, 1179 s
   PASS  ir           2 of 2 items passed, 1316 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS stream_group_1200mhz: 31 passed; not applicable: antenna, rebuilt, levels

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (S24b)
     - Grade
     - Release 1.1 (S20)
   * - Setup at SS
     - +42.6 ps
     - +21.1 ps
   * - Hold at FF
     - +9.3 ps
     - +10.1 ps
   * - Outline and pins against release 1.1's layout (frozen check)
     - 0 changes
     - 0 changes
   * - Static drop, VDD and VSS
     - 0.33% and 0.35%
     - 0.22% and 0.26%
   * - Power on the workload
     - 40.07 mW
     - 33.58 mW
   * - Lines and branches, sign-off's count
     - 98.5% and 97.4%
     - 98.5% and 97.4%
   * - Mutants, all and control, sign-off's count
     - 86.7% and 100%
     - 86.7% and 100%

Top
===

S25 (``signoff run signoff/iquitos_cri_1200mhz.toml --release`` at ``b7505ed``; the later
commit ``2dbad50`` recorded the top's power, which its partial run wrote while S25 ran) passed 31
checks and failed one:

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  slack        42 of 42 items passed, 351 s
   PASS  ir           2 of 2 items passed, 1442 s
   PASS  drc          3 of 3 items passed, 2283 s
   FAIL  sdc          19 of 21 items passed, 2829 s
           fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 16 more: [0, 0] ns against the mean clock arrival at SS (max above 0)
           fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 16 more: [0, 0] ns against the mean clock arrival at SS (max above 0)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       2 of 2 items passed, 15 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL iquitos_cri_1200mhz (not signed off): 31 passed; failed: sdc; not applicable: antenna, rebuilt

Sign-off asks every port budget for some time outside. The grade's constraints give the scan
ports of chains 0 to 18 none in ``func`` (a choice of run R15, build 1, when these paths missed
with a tenth of the cycle). In this layout they meet setup with +186.7 ps and more at SS, so the
tenth of the cycle, 83 ps, would fit. The constraints are also the flow's, so the change needs
the top laid out again and another release run. The grade's top is not signed off.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (S25)
     - Grade
     - Release 1.1 base (S21)
   * - Setup at SS
     - +26.0 ps
     - +41.7 ps
   * - Hold at FF
     - +4.3 ps
     - +17.7 ps
   * - AXI inputs and outputs, setup at SS (400 ps budgets)
     - +78.8 ps and +94.5 ps
     - as release 1.0
   * - Video outputs, setup at SS
     - +63.5 ps
     -
   * - Outline, pins and pin order against release 1.1 (frozen check)
     - 0 changes
     - 0 changes
   * - Static drop, VDD and VSS
     - 1.24% and 1.56%
     - 1.04% and 1.30%
   * - Power on the workload
     - 186.12 mW
     - 157.24 mW
   * - DRC, routing
     - 0 violations, 0 opens, 0 shorts
     - pass

Top again: S25b
===============

Run R16 laid the top out again with a tenth of the cycle (83 ps) outside on the ``func`` scan
ports and a last repair stage with more margin on the AXI ports. A partial run with
``--record`` on lock, design, bench, size, placement, routing, slack, electrical, constrained,
exceptions and power recorded its figures (``cb836ad``). S25b (``signoff run
signoff/iquitos_cri_1200mhz.toml --release`` at ``cb836ad``, 72 min 41 s on 8 cores) passed:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 270 s
   PASS  slack        42 of 42 items passed, 612 s
   PASS  routing      6 of 6 items passed, 1236 s
   PASS  ir           2 of 2 items passed, 1807 s
   PASS  sdc          21 of 21 items passed, 3397 s
   PASS  mutants      2 of 2 items passed, 3990 s
   PASS  drc          3 of 3 items passed, 4328 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       2 of 2 items passed, 20 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS iquitos_cri_1200mhz: 32 passed; not applicable: antenna, rebuilt

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - S25b
     - S25
     - Release 1.1 base (S21)
   * - Setup at SS
     - +25.8 ps
     - +26.0 ps
     - +41.7 ps
   * - Hold at FF
     - +16.8 ps
     - +4.3 ps
     - +17.7 ps
   * - AXI inputs, setup at SS and hold at FF
     - +45.6 ps, +26.0 ps
     - +78.8 ps, +4.3 ps
     -
   * - AXI outputs, setup at SS
     - +70.1 ps
     - +94.5 ps
     -
   * - Video outputs, setup at SS
     - +80.6 ps
     - +63.5 ps
     -
   * - Scan ports in ``func``, setup at SS (83 ps outside)
     - +159.6 ps
     - no time outside
     -
   * - Outline, pins and pin order against release 1.1 (frozen check)
     - 0 changes
     - 0 changes
     - 0 changes
   * - Static drop, VDD and VSS
     - 1.24% and 1.56%
     - 1.24% and 1.56%
     - 1.04% and 1.30%
   * - Power on the workload
     - 187.29 mW
     - 186.12 mW
     - 157.24 mW
   * - Wire length
     - 577,917 um
     - 575,507 um
     -
   * - DRC, routing
     - 0 violations, 0 opens, 0 shorts
     - the same
     - pass

Own checks
==========

``make own-checks-1200mhz`` ran on the layouts that S24b and S25 exported, at ``2dbad50``,
while S25 was still running its later checks. Two checks failed, and one failed on a file that
S25 was writing at the time and passed when run again after S25's power check:

.. code-block:: text

   FAIL  utilization/north                  56.7% (789 of 1390 um2), limit 55%
   PASS  flat_timing/func/SS/setup          wns 16.8 ps, tns 0.0 ps
   FAIL  flat_timing/func/FF/hold           wns -2.0 ps, tns -3.5 ps
   FAIL  flat_timing/shift/FF/hold          wns -2.0 ps, tns -3.5 ps
   PASS  clocks/clk/SS/skew                 50.6 ps over 37467 sinks (42 SRAMs), limit 100 ps
   PASS  clocks/clk/SS/insertion            522.5 ps at the latest sink, 471.9 ps at the earliest, limit 595 ps
   PASS  vt/chip                            SLVT 13.5% of 145820 cells (RVT 101777, LVT 24313, SLVT 19730), limit 28%
   PASS  sram_power/iquitos_cri/fakeram7_256x256 2 instances, lowest 6.369 mW (model plus 3 mW added), at least 3 mW
   PASS  xprop/control_outputs              control outputs known in 1634 core cycles after reset, read bursts answered: 1
   PASS  bench/midline                      BENCH PASS on the RTL
   PASS  scan_flush/iquitos_cri/chain_18    3727 flops, 401 bits came out inverted after 3727 shifts

Every other item passed: the top's final floorplan check with 0 misses (band 28.01 um, the
video ports under their groups, the AXI ports within 120 to 250 um), the flat clock tree at FF
(skew 42.4 ps, insertion 353.9 ps), the partition's SRAM powers, and the flush of every chain
of both levels (partition chains of 1,640 flops, top chains 16 to 19 of 3,728, 3,728, 3,727
and 125).

The two misses stay listed:

- The partition's north strip holds 56.7% of its rows in the final layout, against the 55% to
  which the floorplan document holds every region after placement (53.9% over all rows). The
  strip holds the band inputs' registers, port buffers and their 65 delay cells, which the
  repair at 833 ps sized up. A new placement of the partition with a lower density in that
  strip would need new views and a new top.
- Flat hold at FF misses on five AXI input registers, by 2.0 ps on ``axi_rresp[1]`` into
  ``u_axi_read_master.read_error``, 1.4 ps on ``axi_rdata[252]`` and 0.1 ps or less on three
  more; the worst paths that the check reports end at AXI input registers only. The flat check counts the AXI ports' minimum input delay
  from the mean clock arrival over the registers of both levels (289.4 ps at FF), while the
  top's own timing counts it from the top's registers; the read master's registers are clocked
  at about 350 ps. The top's own sign-off meets hold on these ports. A hold buffer on each of
  these nets, as an ECO of the routed top, would mend it, and needs another release run.

Both at one commit: S24c and S25c
=================================

Both configurations were run again with ``--release`` at ``f17c684``, one after the other
(``signoff run signoff/stream_group_1200mhz.toml --release``, 20 min 41 s, then
``signoff run signoff/iquitos_cri_1200mhz.toml --release``, 70 min 30 s, 8 cores each), so that
both judge the layouts that one commit builds. Both pass with the figures of S24b and S25b:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS stream_group_1200mhz: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS iquitos_cri_1200mhz: 32 passed; not applicable: antenna, rebuilt

Partition: setup +42.6 ps SS, hold +9.3 ps FF, 40.07 mW. Top: setup +25.8 ps SS, hold
+16.8 ps FF, 187.29 mW. The own checks ran again on their layouts at ``f17c684`` with the same
results as below (the north strip the one miss), and ``make handoff-1200mhz`` wrote both levels
from them (run H5).

Own checks on S25b
==================

``make own-checks-1200mhz`` ran again at ``cb836ad`` after S25b, on the layouts that S24b and
S25b exported. One check failed, the partition's final floorplan, on the same north strip as
before (the partition is unchanged):

.. code-block:: text

   FAIL  utilization/north                  56.7% (789 of 1390 um2), limit 55%
   PASS  floorplan iquitos_cri: 0 misses
   PASS  flat_timing/func/SS/setup          wns 16.0 ps, tns 0.0 ps
   PASS  flat_timing/func/FF/hold           wns 9.4 ps, tns 0.0 ps
   PASS  flat_timing/shift/SS/setup         wns 67.8 ps, tns 0.0 ps
   PASS  flat_timing/shift/FF/hold          wns 9.4 ps, tns 0.0 ps
   PASS  clocks/clk/SS/skew                 68.5 ps over 37467 sinks (42 SRAMs), limit 100 ps
   PASS  clocks/clk/SS/insertion            513.7 ps at the latest sink, 445.2 ps at the earliest, limit 595 ps
   PASS  vt/chip                            SLVT 13.3% of 147031 cells (RVT 103256, LVT 24253, SLVT 19522), limit 28%
   PASS  xprop/control_outputs              control outputs known in 1634 core cycles after reset, read bursts answered: 1
   PASS  bench/midline                      BENCH PASS on the RTL
   PASS  scan_flush/iquitos_cri/chain_18    3727 flops, 401 bits came out inverted after 3727 shifts

Every other item passed: the flat clock tree at FF (skew 54.9 ps, insertion 339.9 ps), the SRAM
powers of both levels, the flush of every chain of both levels, and the top's final floorplan
(band 28.01 um, channels 11.864 um, AXI ports within 120 to 250 um). The flat hold miss of S25
is gone (+9.4 ps at FF); flat setup is +16.0 ps at SS, on a path between registers. The flat
skew at SS rose from 50.6 ps to 68.5 ps with the new tree, within its 100 ps.

The partition's north strip stays a listed miss: it holds 56.7% of its rows in the final
layout, against the 55% to which the floorplan check holds every region. After placement the
strip holds 53.8% (the same check on run R14's placed layout, ``4_place.def``, run at
``cb836ad``); the miss comes from the repair's growth of the band inputs' registers, port
buffers and delay cells. A new placement of the partition
with a lower density there would need new views, a new top and both release runs again; it was
not made.
