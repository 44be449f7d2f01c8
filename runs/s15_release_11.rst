===================================
S15 onwards: sign-off of release 1.1
===================================

Release 1.1's configurations (``signoff/*_r11.toml``) carry the locked limits, a frozen table
whose start is release 1.0's database of the same level and revision (clock tree, outline and
pins kept; the new flops of the fixes listed as exceptions) and the change-count goals of 2%
(partition) and 8% (top) in each class and in all. The layouts are run FE3's.

S15: partition, release run
===========================

``signoff run signoff/stream_group_r11.toml -j 8 --release`` at commit ``1bd3976`` took 26
minutes. Every check passed but record: no figures of ``stream_group_r11`` were in
``runs/signoff.csv``, and a release run can't record them.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 190 s
     clock_tree: 0 changes; outline: 0 changes; pins: 0 changes
   PASS  equiv        6 of 6 items passed, 210 s
     6560 of 6560 registers' next states proved equal to the synthesised netlist
   PASS  slack        36 of 36 items passed, 228 s
     setup/func/SS: 0.021074 ns, u_buffer_manager.chain_mem[76] to u_buffer_manager.body_left[39]
     hold/func/FF: 0.010067 ns, g_stream[1].u_pixel_formatter.word_index[7] to u_buffer_manager.inflight_header[1]/SI
     setup/shift/SS: 5.7095 ns
   PASS  bench        15 of 15 items passed, 408 s
   PASS  coverage     3 of 3 items passed, 655 s
   PASS  drc          3 of 3 items passed, 1228 s
   PASS  power        3 of 3 items passed, 1499 s
     total: 33.58 mW (TT, test=workload)
   PASS  mutants      2 of 2 items passed, 1512 s
     survivors 4, 15, 22, 24 (all)
   PASS  ir           2 of 2 items passed, 1563 s
     drop/VDD 0.22143 %, drop/VSS 0.26057 % (at most 0.5)
   PASS  goals        7 of 7 items passed, 0 s
     eco_added_pct 1.0343, eco_removed_pct 0.46943, eco_resized_pct 0.37395,
     eco_moved_pct 0.091499, eco_changed_pct 1.9692 (each at most 2)
   ERROR record       0 of 1 items passed, 0 s
     error run: runs/signoff.csv has no row for stream_group_r11: run once with --record, and commit it
   SIGNOFF FAIL stream_group_r11 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

Sign-off counts 1.97% of the partition's 25,137 base cells changed, a little more than the
flow's 1.88% (its moved class counts 23 cells, where the flow's count, which leaves out taps,
fill and decap, finds none). Against release 1.0 (run S11): setup +52.7 to +21.1 ps, hold +9.3
to +10.1 ps, power 33.56 to 33.58 mW, drop 0.23% and 0.26% as before.

S16: partition, figures recorded
================================

``signoff run signoff/stream_group_r11.toml -j 12 --record`` at commit ``cd5b3d6`` on the same
layout took 25 minutes and wrote 26 figures to ``runs/signoff.csv``:

.. code-block:: text

   N/A   record       26 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=21847 cell_area_um2=4306.7 wire_length_um=3.4988e+05 power_mw=33.583
     setup_slack_ns=0.021074 hold_slack_ns=0.010067 timed_endpoints=29484 base_cells=25137
     eco_added_pct=1.0343 eco_removed_pct=0.46943 eco_resized_pct=0.37395 eco_moved_pct=0.091499
     eco_changed_pct=1.9692
   SIGNOFF PASS stream_group_r11: 30 passed; not applicable: antenna, rebuilt, levels, record

It is the sign-off of the partition that the tops' configurations name as their block's run.
A release run of the partition with the recorded figures is still to be made.

S17: base top, figures recorded
===============================

``signoff run signoff/iquitos_cri_r11.toml -j 12 --record`` at commit ``7b9f110`` on FE3's
base top, with run S16 as the partition's run, took 50 minutes and wrote 27 figures:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 365 s
     clock_tree, outline, pins, pin_order: 0 changes
   PASS  equiv        6 of 6 items passed, 382 s
   PASS  slack        42 of 42 items passed, 387 s
     setup/func/SS: 0.041726 ns, u_timestamp_rescaler.delta_rate[18] to u_timestamp_rescaler.product_part[92]
     hold/func/FF: 0.017674 ns, u_reorder_buffer.write_data[78] to u_rob_bank0.u_mem/wd_in[78]
     setup/shift/SS: 0.14731 ns, rst_n to u_reg_bridge.port_state[1]
   PASS  bench        16 of 16 items passed, 176 s
   PASS  power        4 of 4 items passed, 1351 s
     total: 157.2 mW (TT, test=workload)
   PASS  ir           2 of 2 items passed, 1847 s
     drop/VDD 1.0409 %, drop/VSS 1.2997 % (at most 2.5)
   PASS  mutants      2 of 2 items passed, 2649 s
     all 93.333 % (28 of 30), control 85 % (17 of 20)
   PASS  drc          3 of 3 items passed, 2830 s
   PASS  levels       1 of 1 items passed, 0 s
     stream_group: build/signoff/stream_group_r11/report.json says PASS
   PASS  goals        11 of 11 items passed, 0 s
     eco_added_pct 0.081092, eco_removed_pct 0.016218, eco_resized_pct 0.013515,
     eco_moved_pct 0.0027031, eco_changed_pct 0.11353 (each at most 8)
   N/A   record       27 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iquitos_cri_r11: 31 passed; not applicable: antenna, rebuilt, record

The worst paths are release 1.0's (run S12): setup +41.7 ps in the timestamp rescaler, hold
+17.7 ps at the reorder buffer's SRAM; the bridge's change is not on them. The picture shows the
box around the top's new cells (x 495 to 1,010 um of the 1,010 x 146 um die; the bridge's
cells lie by its registers and ports).

.. image:: images/fe3_iquitos_cri_change.png

Own checks of the base revision on S16 and S17
==============================================

``make own-checks-r11`` at commit ``50ccc1a`` (3 minutes) passed every own check on the
sign-off folders of S16 and S17, with the patched RTL:

.. code-block:: text

   PASS  flat_timing/func/SS/setup          wns 19.2 ps, tns 0.0 ps
   PASS  flat_timing/func/FF/hold           wns 10.0 ps, tns 0.0 ps
   PASS  flat_timing/shift/SS/setup         wns 147.4 ps, tns 0.0 ps
   PASS  clocks/clk/SS/skew                 56.7 ps over 37467 sinks (42 SRAMs), limit 100 ps
   PASS  clocks/clk/SS/insertion            520.3 ps at the latest sink, 463.7 ps at the earliest, limit 595 ps
   PASS  vt/chip                            SLVT 9.0% of 138135 cells, limit 28%
   PASS  scan/chain_1                       1646 flops on clk, ends at u_buffer_manager.chain_mem\[187\]$_DFFE_PP_
   PASS  scan_flush/iquitos_cri/chain_5     1646 flops, 2482 bits came out true after 1646 shifts
   PASS  xprop/control_outputs              control outputs known in 1634 core cycles after reset
   PASS  own checks

Flat setup at SS fell from +37.0 ps (release 1.0, own checks on S12) to +19.2 ps, on the
partition's rebuilt read arbiter; flat hold at FF is +10.0 ps (release 1.0: +9.9 ps).

S18: I/O ECO revision's top, figures recorded
=============================================

``signoff run signoff/iquitos_cri_eco_r11.toml -j 10 --record`` at commit ``50ccc1a`` on FE3's
I/O ECO top (made on run E2's top), with S16 as the partition's run, took 50 minutes and wrote
27 figures:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 325 s
     clock_tree, outline, pins, pin_order: 0 changes against E2
   PASS  slack        42 of 42 items passed
     setup/func/SS: 0.041726 ns, u_timestamp_rescaler.delta_rate[18] to u_timestamp_rescaler.product_part[92]
     output_setup/func/SS: 0.081459 ns, u_axi_read_master.address_id[0] to axi_arid[0]
     hold/func/FF: 0.017883 ns, u_reorder_buffer.write_data[239] to u_rob_bank0.u_mem/wd_in[239]
   PASS  power        total 157.1 mW;  PASS  ir  drop/VDD 1.0409 %, drop/VSS 1.2997 %
   PASS  mutants      all 93.333 % (28 of 30), control 85 % (17 of 20)
   PASS  drc          3 of 3 items passed, 2962 s
   PASS  levels       stream_group: build/signoff/stream_group_r11/report.json says PASS
   PASS  goals        eco_changed_pct 0.097014 of 37,108 base cells (each class at most 8)
   N/A   record       27 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iquitos_cri_eco_r11: 31 passed; not applicable: antenna, rebuilt, record

Against E2's release run S14b: setup +41.7 ps and AXI output setup +81.5 ps (+86.0 ps), hold
+17.9 ps, power 157.1 mW (157.0 mW).

The own checks of this revision (``make own-checks-eco-r11``) were first started while run S19
was emptying the partition's sign-off folder, and failed on its missing files
(``layout/final.v``, ``power/instances.tsv``), not on the design. They were run again after
S19 (below).

S19: partition, release run
===========================

``signoff run signoff/stream_group_r11.toml -j 12 --release`` at commit ``90b6189`` on the same
partition layout, with S16's figures in ``runs/signoff.csv``, took 18 minutes:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
     setup/func/SS: 0.021074 ns;  hold/func/FF: 0.010067 ns
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS stream_group_r11: 31 passed; not applicable: antenna, rebuilt, levels

Release 1.1's partition is signed off by a release run. The tops' release runs are still to be
made.

Own checks of the I/O ECO revision on S18 and S19
=================================================

``make own-checks-eco-r11`` at commit ``90b6189`` (2 minutes), every check of the base but the
final floorplan check, passed:

.. code-block:: text

   PASS  flat_timing/func/SS/setup          wns 19.2 ps, tns 0.0 ps
   PASS  flat_timing/func/FF/hold           wns 10.0 ps, tns 0.0 ps
   PASS  flat_timing/shift/SS/setup         wns 167.1 ps, tns 0.0 ps
   PASS  clocks/clk/SS/skew                 56.6 ps over 37467 sinks (42 SRAMs), limit 100 ps
   PASS  clocks/clk/SS/insertion            520.6 ps at the latest sink, 464.0 ps at the earliest, limit 595 ps
   PASS  vt/chip                            SLVT 8.9% of 138246 cells, limit 28%
   PASS  scan_flush/iquitos_cri/chain_5     1646 flops, 2482 bits came out true after 1646 shifts
   PASS  own checks

Release 1.0 stays buildable: at commit ``90b6189``, ``make layout`` and ``make eco`` ran no
synthesis, layout or GDS step, and release 1.0's GDS, DEF and netlists of both revisions and
levels are byte-identical to its hand-off copies (cmp).
