=========================================
S20 to S22: release runs of release 1.1
=========================================

Release 1.1's three configurations passed ``signoff run --release`` one after the other, on
the layouts that ``make release-r11`` builds (run FE3). Before the runs, ``make release-r11``
at ``27b5db7`` ran no synthesis, layout or GDS step (it reran the top's equivalence step,
which found the netlist equivalent again, and the change pictures). Each run took 12 threads, and no other sign-off run went
on beside them.

.. list-table::
   :header-rows: 1
   :widths: 10 26 12 14 38

   * - Run
     - Configuration
     - Commit
     - Time
     - Verdict
   * - S20
     - ``stream_group_r11``
     - ``27b5db7``
     - 19 min 28 s
     - SIGNOFF PASS, 31 passed, record 28 of 28
   * - S21
     - ``iquitos_cri_r11``
     - ``a2af931``
     - 45 min 31 s
     - SIGNOFF PASS, 32 passed, record 29 of 29, faults 2 of 2
   * - S22
     - ``iquitos_cri_eco_r11``
     - ``a2af931``
     - 42 min 58 s
     - SIGNOFF PASS, 32 passed, record 29 of 29, faults 1 of 1

The two commits differ in the hand-off scripts alone (``Makefile``, ``flow/flow.mk``,
``flow/handoff.py``), which no sign-off run reads. The three reports list the hashes of the
files that they judged: the 36 inputs that all three list, and the 44 that both tops list,
have the same hash in each, among them the partition's GDS, RTL copies and views. So the three
runs judged the layouts of one build. Antenna is not applicable (the kit has no antenna
rules), and so are rebuilt (no rebuilt view is listed) and, for the partition, levels.

S20: partition
==============

.. code-block:: text

   PASS  slack        36 of 36 items passed, 228 s
     setup/func/SS 0.021074 ns, u_buffer_manager.chain_mem[76] to u_buffer_manager.body_left[39]
     hold/func/FF 0.010067 ns, g_stream[1].u_pixel_formatter.word_index[7] to u_buffer_manager.inflight_header[1]/SI
   PASS  frozen       clock_tree 0 changes, outline 0 changes, pins 0 changes
   PASS  goals        eco_added_pct 1.0343, removed 0.46943, resized 0.37395, moved 0.091499,
                      eco_changed_pct 1.9692 (at most 2 each)
   PASS  ir           drop/VDD 0.22143 %, drop/VSS 0.26057 % (at most 0.5)
   PASS  power        total 33.58 mW, mode func, corner TT
   PASS  record       28 of 28 items passed
   SIGNOFF PASS stream_group_r11: 31 passed; not applicable: antenna, rebuilt, levels

S21: base top
=============

.. code-block:: text

   PASS  slack        42 of 42 items passed, 378 s
     setup/func/SS 0.041726 ns, u_timestamp_rescaler.delta_rate[18] to u_timestamp_rescaler.product_part[92]
     output_setup/func/SS 0.16648 ns, u_axi_read_master.address_burst[7] to axi_araddr[16]
     hold/func/FF 0.017674 ns, u_reorder_buffer.write_data[78] to u_rob_bank0.u_mem/wd_in[78]
   PASS  frozen       clock_tree, outline, pins, pin_order 0 changes
   PASS  goals        eco_changed_pct 0.11353 of 36,995 base cells (each class at most 8)
   PASS  levels       stream_group: build/signoff/stream_group_r11/report.json says PASS
   PASS  ir           drop/VDD 1.0409 %, drop/VSS 1.2997 % (at most 2.5)
   PASS  power        total 157.2 mW
   PASS  faults       2 of 2 items passed
   PASS  record       29 of 29 items passed
   SIGNOFF PASS iquitos_cri_r11: 32 passed; not applicable: antenna, rebuilt

S22: I/O ECO top
================

.. code-block:: text

   PASS  slack        42 of 42 items passed, 344 s
     setup/func/SS 0.041726 ns, u_timestamp_rescaler.delta_rate[18] to u_timestamp_rescaler.product_part[92]
     output_setup/func/SS 0.081459 ns, u_axi_read_master.address_id[0] to axi_arid[0]
     hold/func/FF 0.017883 ns, u_reorder_buffer.write_data[239] to u_rob_bank0.u_mem/wd_in[239]
   PASS  frozen       clock_tree, outline, pins, pin_order 0 changes
   PASS  goals        eco_changed_pct 0.097014 of 37,108 base cells (each class at most 8)
   PASS  levels       stream_group: build/signoff/stream_group_r11/report.json says PASS
   PASS  ir           drop/VDD 1.0409 %, drop/VSS 1.2997 % (at most 2.5)
   PASS  power        total 157.1 mW
   PASS  faults       1 of 1 items passed
   PASS  record       29 of 29 items passed
   SIGNOFF PASS iquitos_cri_eco_r11: 32 passed; not applicable: antenna, rebuilt

Worst paths against release 1.0
===============================

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - Level
     - Check
     - Release 1.0 (S11, S12, S14b)
     - Release 1.1 (S20, S21, S22)
   * - partition
     - setup SS
     - +52.7 ps, ``dist_data[30]`` to ``u_ingress_assembler.data_q[30]``
     - +21.1 ps, ``u_buffer_manager.chain_mem[76]`` to ``body_left[39]``
   * - partition
     - hold FF
     - +9.3 ps (S9)
     - +10.1 ps, ``word_index[7]`` of stream 1's formatter to ``inflight_header[1]/SI``
   * - base top
     - setup SS
     - +41.7 ps, ``delta_rate[18]`` to ``product_part[92]``
     - +41.7 ps, the same path
   * - base top
     - hold FF
     - +17.7 ps, ``write_data[78]`` to ``u_rob_bank0.u_mem/wd_in[78]``
     - +17.7 ps, the same path
   * - I/O ECO top
     - setup SS
     - +41.7 ps, the same path as the base
     - +41.7 ps, the same path
   * - I/O ECO top
     - hold FF
     - +17.9 ps, ``write_data[239]`` to ``u_rob_bank0.u_mem/wd_in[239]``
     - +17.9 ps, the same path
   * - I/O ECO top
     - AXI output setup SS
     - +86.0 ps, ``address_id[0]`` to ``axi_arid[0]``
     - +81.5 ps, the same path

The changed regions are those of run FE3: the partition's buffer manager and read arbiter,
and at the top the register bridge by the east edge.

.. image:: images/fe3_stream_group_change.png

.. image:: images/fe3_iquitos_cri_change.png

Own checks
==========

``make own-checks-r11`` (3 min 11 s) on the folders of S20 and S21, and
``make own-checks-eco-r11`` (2 min 6 s) on those of S20 and S22, at ``a2af931``, passed every
check:

.. code-block:: text

   base     PASS  flat_timing/func/SS/setup          wns 19.2 ps, tns 0.0 ps
            PASS  flat_timing/func/FF/hold           wns 10.0 ps, tns 0.0 ps
            PASS  clocks/clk/SS/skew                 56.7 ps over 37467 sinks (42 SRAMs), limit 100 ps
            PASS  clocks/clk/SS/insertion            520.3 ps at the latest sink, limit 595 ps
            PASS  vt/chip                            SLVT 9.0% of 138135 cells, limit 28%
            PASS  scan_flush/iquitos_cri/chain_5     1646 flops, 2482 bits came out true after 1646 shifts
            PASS  scan_flush/iquitos_cri/chain_18    3727 flops, 401 bits came out inverted after 3727 shifts
            PASS  own checks
   I/O ECO  PASS  flat_timing/func/SS/setup          wns 19.2 ps, tns 0.0 ps
            PASS  flat_timing/func/FF/hold           wns 10.0 ps, tns 0.0 ps
            PASS  clocks/clk/SS/skew                 56.6 ps over 37467 sinks (42 SRAMs), limit 100 ps
            PASS  clocks/clk/SS/insertion            520.6 ps at the latest sink, limit 595 ps
            PASS  vt/chip                            SLVT 8.9% of 138246 cells, limit 28%
            PASS  own checks

H2: hand-off of release 1.1
===========================

``make handoff`` at ``a2af931`` (3 min 52 s, a clean checkout) wrote release 1.0's hand-off
into ``build/handoff/1.0`` and then release 1.1's into ``build/handoff/1.1``, 15 files for
each level of each revision, each manifest naming its release run (S20, S21, S22, "with the
release bars"). Each 1.1 file was compared with release 1.0's file of the same revision and
level:

.. code-block:: text

   INFO  handoff/1.1/base/stream_group against build/handoff/1.0/base/stream_group: 7 same, 9 changed, 0 new, 0 dropped
   INFO  handoff/1.1/base/iquitos_cri against build/handoff/1.0/base/iquitos_cri: 7 same, 9 changed, 0 new, 0 dropped
   INFO  handoff/1.1/eco/stream_group against build/handoff/1.0/eco/stream_group: 7 same, 9 changed, 0 new, 0 dropped
   INFO  handoff/1.1/eco/iquitos_cri against build/handoff/1.0/eco/iquitos_cri: 7 same, 9 changed, 0 new, 0 dropped

At both levels the abstract (LEF), the pin table, and the constraint files with their
layout-resolved copies are the same byte for byte. GDS, DEF, netlist, the three timing models
and the three SPEF files changed. The step that compares the files refused a release 1.0
folder without its checksums, as it must (``/tmp/ho_prev_bad/SHA256SUMS is missing``), and
listed a planted checksum change, a dropped and a new file as such on a copy.

Release 1.0's hand-off of this run names commit ``a2af931``. Its files are made from the same
layouts and runs as at ``b9d10ec``; the partition's base files were compared with the earlier
hand-off folder before it was rewritten (16 of 16 the same), the others were not.

Release 1.0 stays buildable: at ``c1413dc``, ``make layout eco`` ran no synthesis, layout or
GDS step (33 s).

Not done
========

``make signoff`` was not run as one command from a clean checkout: its steps were run one by
one on the existing build (``make release-r11``, the three runs above without ``--release``
before, S16 to S18, and now with it, and both own-check sets). Release 1.0 was not rebuilt from
an empty build folder.
