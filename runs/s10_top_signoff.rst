===================================
S10: whole sign-off of the top level
===================================

``signoff run signoff/iquitos_cri.toml -j 8 --record`` was run at commit ``3d70c02`` on the
top of run R13, with the partition's run S9 beside it. It took 82 minutes. Every check passed
but faults, and the figures below are this run's.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 643 s
     setup/func/SS: 0.041726 ns, u_timestamp_rescaler.delta_rate[18] to product_part[92]
     hold/func/FF: 0.017676 ns, u_reorder_buffer.write_data[78] to u_rob_bank0.u_mem/wd_in[78]
     setup/shift/SS: 0.17872 ns, ecu_fsync[0] to u_drift_servo.u_fsync_sync.stage1[0]
   PASS  ir           2 of 2 items passed, 2414 s
     drop/VDD: 1.04 % (at most 2.5), 7.28 mV at u_group1 (322.38, 58.464)
     drop/VSS: 1.2987 % (at most 2.5), 9.09 mV at u_group0 (105.516, 58.08)
     note: static, with ideal supplies: VDD over its 273 pin shapes on M9; VSS over its 252
     note: each stream_group counts with the 33.56 mW of its own run
   PASS  mutants      2 of 2 items passed, 4506 s
     all: 90 % (at least 85), 27 of 30 caught
     control: 85 % (at least 70), 17 of 20 caught
   PASS  drc          3 of 3 items passed, 4911 s
   PASS  levels       1 of 1 items passed (build/signoff/stream_group/report.json says PASS)
   PASS  goals        5 of 5 items passed
   ERROR faults       1 of 2 items passed, 12 s
     error floorplan_mirrored_reorder_bank: the command fails without the fault:
       make: *** [scripts/checks.mk:57: check-floorplan] Error 1
   SIGNOFF FAIL iquitos_cri (not signed off): 29 passed; failed: faults; not applicable: frozen,
     antenna, rebuilt, record

Cause and fix
=============

The faults check runs each own check on a clean copy of the project first, and the top's
placed floorplan check failed there on ``layers/pins``: ``port pins on M4, M5, M9; above M7:
M9``. Since run R12 the bump pads on M9 are the top's supply pins, and the check counted
them with the signal pins, which must stay at or below M7. The check now judges the signal
pins against the routing limit and the supply pins apart, on M9 at the top and M6 in a
partition (commit ``169ea78``). A copy of the placed top with its pads moved to M8 fails the
new item (``FAIL  layers/supply_pins  supply pins on M8, expected M9``), and
``signoff run signoff/iquitos_cri.toml --only faults`` then caught both planted faults (2 of
2). No layout input changed, so the whole run was made again on the same layout as run
S10b.

S10b
====

``signoff run signoff/iquitos_cri.toml -j 8 --record`` was run again at commit ``169ea78``
on the same layout, with the partition's run S9 beside it, and passed in 79 minutes. Its
figures equal those of run S10, and ``runs/signoff.csv`` did not change.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed, 2206 s
   PASS  mutants      2 of 2 items passed, 4281 s
   PASS  drc          3 of 3 items passed, 4680 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 24 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iquitos_cri: 30 passed; not applicable: frozen, antenna, rebuilt, record

``make own-checks`` on the layouts of runs S9 and S10b then passed in full (``PASS  own
checks``, 2 min 55 s), with the figures listed below for run S10 and the SRAM power check
passing on the top.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (``iquitos_cri``)
     - S8 (layout R10)
     - S10 (layout R13)
   * - Setup, func, SS
     - +102.2 ps
     - +41.7 ps
   * - Hold, func, FF
     - +12.4 ps
     - +17.7 ps
   * - Setup, shift, SS
     - +157.8 ps
     - +178.7 ps
   * - Static drop VDD / VSS (limit then 2%, now 2.5%)
     - 5.54% / 3.91%
     - 1.04% / 1.30%
   * - Power (TT, workload, groups at their runs' power)
     - 212.2 mW
     - 157.1 mW
   * - Cell area
     - 7,457 um²
     - 7,020 um²
   * - Mutants caught, all (control)
     - 90.0% (80.0%)
     - 90.0% (85.0%)
   * - Line and branch coverage
     - 98.2% and 97.6%
     - 98.7% and 98.1%

The top's setup margin at SS fell from +102.2 ps to +41.7 ps. Its worst paths are the
multiplies of the timestamp rescaler and the drift servo inside the top region, whose slack
moves with the placement that each grid and each partition view give: the same logic read
+106.2 ps at sign-off with the new grid alone (run R12) and +69.4 ps with the new chains alone
(run R11). The repair stops at its 10 ps setup margin, so nothing in the flow holds the
larger figure, and it was not recovered here. Hold at FF gained 5.3 ps.

Own checks
==========

``make own-checks`` on the layouts that runs S9 and S10 exported (a copy of S10's folder
beside S9's, 3 min 47 s):

.. code-block:: text

   PASS  floorplan stream_group: 0 misses
   PASS  floorplan iquitos_cri: 0 misses
   PASS  flat_timing/func/SS/setup          wns 37.0 ps, tns 0.0 ps
   PASS  flat_timing/func/FF/hold           wns 9.9 ps, tns 0.0 ps
   PASS  flat_timing/shift/SS/setup         wns 178.7 ps, tns 0.0 ps
   PASS  clocks/clk/SS/skew                 56.8 ps over 37434 sinks (42 SRAMs), limit 100 ps
   PASS  clocks/clk/SS/insertion            520.2 ps at the latest sink, 463.4 ps at the earliest
   PASS  clocks/clk/FF/skew                 36.2 ps over 37434 sinks (42 SRAMs), limit 100 ps
   PASS  clocks/clk/FF/insertion            343.1 ps at the latest sink, 306.8 ps at the earliest
   PASS  vt/chip                            SLVT 8.5% of 137543 cells, limit 28%
   PASS  xprop/control_outputs              control outputs known in 1634 core cycles after reset
   PASS  bench/midline                      BENCH PASS on the RTL
   FAIL  sram_power/iquitos_cri/fakeram7_256x256 no figure for 256x256 in section 'Power' of
         doc/integration.rst

Every partition region lies between 44.6% and 54.3% of its rows, every scan chain flushed
(24 of 24), and the SRAM power check passed on the partition. It failed on the top because the
rewrite of the integration notes' Power section for the bump pads had given the 256x256
figure as "3 mW added to each 256x256", which the check does not read. The sentence now
gives the specification's 3 mW per 256x256 (commit ``48d3e29``), and the check then passed
on the same run (``lowest 5.833 mW (model plus 3 mW added), at least 3 mW``). The flat figures
match those of run S8 (+37.4 ps and +10.0 ps) within half a picosecond.
