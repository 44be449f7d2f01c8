=====================================
S8: whole sign-off of the top, FAIL
=====================================

``signoff run signoff/iquitos_cri.toml --record -j 8`` was run at commit ``2a57b58`` on the top
of run R10 (layout of commit ``d75d687``) with the group of run R9 as its partition, whose own
run S7 had passed on the same GDS. It ran all checks in 73 minutes. Only the static drop
failed:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 2068 s
     fail drop/VDD: 5.5389 % (at most 2), 38.8 mV at u_group2 (687.42, 58.464)
     fail drop/VSS: 3.9147 % (at most 2), 27.4 mV at u_group1 (322.38, 58.08)
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL iquitos_cri (not signed off): 28 passed; failed: ir; not applicable: frozen,
     antenna, rebuilt, faults, record

The late_record case and the run record of run M1 were committed while the run's mutant
check was under way, so that check may have read the new case for some mutants. Its result
equals that of run S6 (26 of 30 and 16 of 20 caught), and the mutant figures in the README are
those of run M1.

The drop
========

With the partition's run S7 passing on this GDS, the top now counts each group with that
run's power, 47.4 mW, where run S6 had counted the groups with none. The top's analysis then
carries 212.2 mW, and the drop is largest at the groups. Of the power lost in the VDD grid,
M9 took 4.2 mW, M8 3.1 mW, M6 2.2 mW and M7 0.8 mW. Each bump feeds up to 21 mA into its
1.6 um M9 strap.

Of each group's 47.4 mW, 41.8 mW is SRAM power: each SRAM model's own 2.7 to 2.8 mW, plus the
1.5 mW (256x128) or 0.8 mW (256x64) that the limits' ``power.macro_mw`` adds to each. The
statement of work analyzes the drop with 1.5, 0.8 and 3 mW per SRAM alone. A hand run of the
same analysis, with the instance powers of this run but the SRAMs at those powers alone (groups
at 19.2 mW, reorder SRAMs at 3 mW), gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Static drop, top
     - VDD
     - VSS
   * - This run
     - 5.54%
     - 3.91%
   * - SRAM powers of the statement of work
     - 2.34%
     - 1.61%
   * - Same, each bump fed over 16 um of its strap
     - 1.43%
     - 1.27%

The last row is not a sign-off figure. It shows how much of the drop lies at the bumps, where
the analysis takes each bump as a point on a 1.6 um strap. The item is open in
``signoff/pending``.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +102.2
     - +202.4
     - +224.7
     - +31.6
     - +19.0
     - +12.4
   * - ``shift``
     - +157.8
     - +202.4
     - +224.7
     - +31.6
     - +19.0
     - +12.4

Slack is in ps with the group timed by its views, and total negative slack is 0 everywhere.
The project's own checks on this run's layouts and extraction (``make own-checks``) gave:

.. code-block:: text

   PASS  flat_timing/func/SS/setup          wns 37.4 ps, tns 0.0 ps
   PASS  flat_timing/func/FF/hold           wns 10.0 ps, tns 0.0 ps
   PASS  flat_timing/shift/SS/setup         wns 157.8 ps, tns 0.0 ps
   PASS  clocks/clk/SS/skew                 54.4 ps over 37094 sinks (42 SRAMs), limit 100 ps
   PASS  clocks/clk/SS/insertion            496.8 ps at the latest sink, limit 595 ps
   PASS  clocks/clk/FF/skew                 38.1 ps over 37094 sinks (42 SRAMs), limit 100 ps
   PASS  vt/chip                            SLVT 9.4% of 147871 cells, limit 28%
   PASS  xprop/control_outputs              control outputs known in 1634 core cycles after reset
   PASS  scan_flush/iquitos_cri/chain_19    125 flops, 4003 bits came out inverted after 125 shifts
   FAIL  utilization/channel_1              55.1% (183 of 331 um2), limit 55%
   FAIL  utilization/channel_2              58.7% (97 of 166 um2), limit 55%
   PASS  floorplan iquitos_cri: 0 misses

Every scan chain of both levels flushed. The flat setup at SS (+37.4 ps) lies under the top's
own +102.2 ps, because it includes the paths inside the groups. The group's floorplan check
fails on the final layout: its pin channels 1 and 2 held 50.6% and 53.5% after placement, and
the clock tree and hold repair brought them to 54.6% and 57.2%, then routing repair to 55.1%
and 58.7%. The routed group has no router or DRC violation.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Result
     - Limit
   * - Worst setup path, SS
     - ``u_timestamp_rescaler.delta_rate[18]`` to ``product_part[84]``
     -
   * - Port register skew, SS
     - 15.3 ps
     - 50 ps
   * - Clock slew at clock pins
     - 32.9 ps
     - 60 ps
   * - Power at TT on the workload
     - 212.2 mW, the groups included
     -
   * - Router violations, DRC beyond the stock markers
     - 0, 0
     - 0, 0
   * - Placed cells, cell area
     - 42,639, 7,457 um²
     -
   * - Line and branch coverage
     - 98.2%, 97.6%
     - 90%, 90%
