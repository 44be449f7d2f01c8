=============================================
S11 to S14: release runs of both revisions
=============================================

The release runs were made at commits ``93815a4`` (S11, S12), ``a95d7cf`` (S14) and
``dec320a`` (S14b) on the layouts of run R13 and on the ECO revision of run E2. The commits
between them changed only ``runs/signoff.csv``, the hand-off step's manifest and the ECO
configuration's fault list. ``make layout`` and ``make eco`` found every stage up to date at
``93815a4``, so these are the layouts that the committed files build.

``signoff run --release`` applies the release bars: no item may be open, the partition's own
testbench does not count for the partition's mutants and coverage, and the main figures must
lie within 2% of ``runs/signoff.csv``. A release run can't record, so the ECO revision's
figures were written first by partial runs (S13). One whole run went at a time. The partial
runs of S13 ran beside runs S11 and S12 on the remaining cores, the power run only after the
partition's run had ended, since the top counts each group with that run's power.

S11: partition
==============

``signoff run signoff/stream_group.toml -j 8 --release`` passed in 25 minutes.

.. code-block:: text

   PASS  slack        36 of 36 items passed
     setup/func/SS: 0.052724 ns, dist_data[30] to u_ingress_assembler.data_q[30]
   PASS  ir           2 of 2 items passed, 1145 s
     drop/VDD: 0.22914 % (at most 0.5), 1.6 mV at clkbuf_leaf_2_clk (103.734, 80.19)
     drop/VSS: 0.26086 % (at most 0.5), 1.83 mV at clkbuf_leaf_3_clk (143.694, 104.76)
   PASS  coverage     3 of 3 items passed, 295 s
     lines: 98.422 % (at least 90), 686 of 697 covered
     branches: 97.279 % (at least 90), 286 of 294 covered
   PASS  bench        15 of 15 items passed, 693 s
   PASS  mutants      2 of 2 items passed, 1477 s
     all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
     control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 19 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS stream_group: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Without the partition testbench, coverage and mutants are those of the top's testbench alone.
The four mutants that survive it (4, 15, 22 and 24, in the ingress assembler, the buffer
manager, the settings block and a pixel formatter) are the ones that the partition testbench
caught in run S9 (96.7%). Every figure equals that of run S9.

S12: top
========

``signoff run signoff/iquitos_cri.toml -j 8 --release`` passed in 62 minutes, with run S11
beside it.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 583 s
     setup/func/SS: 0.041726 ns, u_timestamp_rescaler.delta_rate[18] to product_part[92]
     hold/func/FF: 0.017676 ns, u_reorder_buffer.write_data[78] to u_rob_bank0.u_mem/wd_in[78]
     setup/shift/SS: 0.17872 ns, ecu_fsync[0] to u_drift_servo.u_fsync_sync.stage1[0]
   PASS  ir           2 of 2 items passed, 1398 s
     drop/VDD: 1.04 % (at most 2.5), 7.28 mV at u_group1 (322.38, 58.464)
     drop/VSS: 1.2987 % (at most 2.5), 9.09 mV at u_group0 (105.516, 58.08)
   PASS  mutants      2 of 2 items passed, 3440 s
     all: 90 % (at least 85), 27 of 30 caught
     control: 85 % (at least 70), 17 of 20 caught
   PASS  drc          3 of 3 items passed, 3665 s
   PASS  levels       1 of 1 items passed (build/signoff/stream_group/report.json says PASS)
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 20 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS iquitos_cri: 31 passed; not applicable: frozen, antenna, rebuilt

Every figure equals that of run S10b (coverage 98.7% of lines and 98.1% of branches, power
157.1 mW). ``make own-checks`` on the folders of runs S11 and S12 then passed in full in
2 min 33 s, with the figures of run S10 (flat setup +37.0 ps at SS and hold +9.9 ps at FF,
skew 56.8 ps and insertion 520.2 ps at SS, SLVT 8.5% of 137,543 cells, 24 of 24 chains
flushed). ``make handoff-base`` at commit ``a95d7cf`` then collected 15 files a level, each
naming its release run.

S13: figures of the ECO revision
================================

Two partial runs wrote the ECO revision's figures into ``runs/signoff.csv``, each in a folder
of its own: ``--record --only bench,size,placement,routing,slack,constrained,exceptions``
(38 minutes, 7 checks passed, 19 figures) and ``--record --only power`` (8 minutes, 157.0 mW).
The change counts were left out, which run S14 showed, and were written by a third run,
``--record --only placement,frozen,goals`` (7 figures; its goals item failed only on the
bench figures that it does not measure).

.. code-block:: text

   PASS  slack        42 of 42 items passed, 345 s
     setup/func/SS: 0.041726 ns, u_timestamp_rescaler.delta_rate[18] to product_part[92]
     output_setup/func/SS: 0.086021 ns, u_axi_read_master.address_id[0] to axi_arid[0]
   PASS  bench        16 of 16 items passed, 390 s
   PASS  routing      6 of 6 items passed, 907 s
   PASS  exceptions   3 of 3 items passed, 2293 s
   PASS  constrained  19 of 19 items passed, 2293 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=30051 cell_area_um2=7028.4 wire_length_um=5.9965e+05
     setup_slack_ns=0.041726 hold_slack_ns=0.017886 timed_endpoints=49102

S14: ECO revision
=================

``signoff run signoff/iquitos_cri_eco.toml -j 8 --release`` at commit ``a95d7cf``, with run
S11 beside it, took 63 minutes. Every check passed but record, which found the seven change
count figures of the goals missing from ``runs/signoff.csv``. Faults was N/A, because the ECO
configuration declared no fault.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 255 s
     logic, clock_tree, outline, pins, pin_order: 0 changes
     figures: cells_added=242 cells_removed=129 cells_resized=108 cells_moved=631
   PASS  equiv        6 of 6 items passed, 279 s
     registers: 11313 of 11313 registers' next states proved equal to the synthesised netlist
   PASS  slack        42 of 42 items passed, 348 s
     setup/func/SS: 0.041726 ns, u_timestamp_rescaler.delta_rate[18] to product_part[92]
     hold/func/FF: 0.017886 ns, u_reorder_buffer.write_data[239] to u_rob_bank0.u_mem/wd_in[239]
     output_setup/func/SS: 0.086021 ns, u_axi_read_master.address_id[0] to axi_arid[0]
     output_hold/func/FF: 0.062409 ns, u_axi_read_master.address_burst[10] to axi_araddr[19]
   PASS  ir           2 of 2 items passed, 2100 s
     drop/VDD: 1.04 % (at most 2.5), 7.28 mV at u_group1 (322.38, 58.464)
     drop/VSS: 1.2987 % (at most 2.5), 9.09 mV at u_group0 (105.516, 58.08)
   PASS  mutants      2 of 2 items passed, 3300 s
     all: 90 % (at least 85), 27 of 30 caught
   PASS  drc          3 of 3 items passed, 3777 s
   PASS  goals        11 of 11 items passed, 0 s
     eco_added_pct 0.65414, eco_removed_pct 0.3487, eco_resized_pct 0.29193,
     eco_moved_pct 1.7056, eco_added_moved_pct 2.3598, eco_changed_pct 3.0004 (at most 8)
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       21 of 22 items passed, 0 s
     fail listed: 7 figures are not in runs/signoff.csv (--record writes them): base_cells,
     eco_added_moved_pct, eco_added_pct, eco_changed_pct, eco_moved_pct and 2 more
   SIGNOFF FAIL iquitos_cri_eco (not signed off): 30 passed; failed: record

The figures were recorded (S13), and the ECO configuration now declares the four-state reset
check with its planted fault, which applies to the RTL that both revisions share (commit
``dec320a``; ``--only faults`` caught it, 1 of 1). The checks that the project runs on the
ECO's layout read sign-off's exports, which the faults check does not copy, so they are not
declared.

S14b
----

``signoff run signoff/iquitos_cri_eco.toml -j 8 --release`` at commit ``dec320a`` on the same
layout passed in 60 minutes, with run S11 beside it.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 429 s
   PASS  slack        42 of 42 items passed, 497 s
   PASS  mutants      2 of 2 items passed, 3213 s
   PASS  drc          3 of 3 items passed, 3586 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       1 of 1 items passed, 7 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS iquitos_cri_eco: 32 passed; not applicable: antenna, rebuilt

Its figures equal those of run S14: setup +41.7 ps at SS and hold +17.9 ps at FF, the AXI4
outputs +86.0 ps (setup, SS) and +62.4 ps (hold, FF) at their 500 ps budget, drop 1.04% and
1.30%, power 157.0 mW, 90% (85%) of mutants caught. ``make own-checks-eco`` on its folder
passed in 1 min 30 s:

.. code-block:: text

   PASS  flat_timing/func/SS/setup          wns 37.0 ps, tns 0.0 ps
   PASS  flat_timing/func/FF/hold           wns 9.9 ps, tns 0.0 ps
   PASS  flat_timing/shift/SS/setup         wns 178.7 ps, tns 0.0 ps
   PASS  clocks/clk/SS/skew                 56.7 ps over 37434 sinks (42 SRAMs), limit 100 ps
   PASS  clocks/clk/SS/insertion            520.5 ps at the latest sink, 463.7 ps at the earliest
   PASS  vt/chip                            SLVT 8.4% of 137656 cells, limit 28%
   PASS  own checks of the ECO revision

Every one of the 24 chains flushed.

.. image:: images/s14_iquitos_cri_eco_final.png

The picture shows the routed ECO revision, with the ``axi_*`` pins at the middle of the north
edge, above the two reorder-buffer SRAMs of the top region.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``stream_group`` (S11)
     - ``iquitos_cri`` (S12)
     - ``iquitos_cri_eco`` (S14b)
   * - Setup, func, SS
     - +52.7 ps
     - +41.7 ps
     - +41.7 ps
   * - Hold, func, FF
     - +9.3 ps
     - +17.7 ps
     - +17.9 ps
   * - Static drop VDD / VSS
     - 0.23% / 0.26%
     - 1.04% / 1.30%
     - 1.04% / 1.30%
   * - Power (TT, workload)
     - 33.6 mW
     - 157.1 mW
     - 157.0 mW
   * - Wire length
     - 345,482 um
     - 645,312 um
     - 599,650 um
   * - Mutants caught, all (control)
     - 86.7% (100%)
     - 90.0% (85.0%)
     - 90.0% (85.0%)
   * - Checks passed
     - 30
     - 31
     - 32

Nothing was left unchecked by these runs but antenna, which the kit has no rules for, and
rebuilt, since no committed view is listed. The partition's run does not judge levels, and
the base top's has no frozen section.
