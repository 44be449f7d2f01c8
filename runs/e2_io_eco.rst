=============================================
E2: I/O ECO revision on the rebuilt base
=============================================

``make eco THREADS=4`` was run at commit ``edaf637`` on the base of runs R11 and R12 (new RTL
freeze, scan chains reordered by clock leaf, fewer hold cells, the top's grid with M8 2 um
straps and M9 bump pads). The base's stages were taken over as built and not run again. A rebuild at commit
``9266a1f`` gave the same ``final.def``, ``final.v``, ``final.spef`` and ``final.gds``,
byte for byte. The
ECO moves the 326 ``axi_*`` pins on M5 from the west of the north edge to 434.8 to 575.2 um,
0.432 um apart, in their order, and raises the AXI4 budgets to 500 ps and the video output
budget to 480 ps in both modes. Its sign-off ran as ``signoff run
signoff/iquitos_cri_eco.toml --only frozen,electrical,slack,parasitics,corners,equiv,rtl,
structure,crossings,routing,placement,grid,macros,goals -j 4 --out build/signoff/eco_6``.
Every check that ran passed but goals, which missed only the four bench figures that a run
without the bench does not measure.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 350 s
           note: pins: frozen.except allows 326 changes
   PASS  equiv        6 of 6 items passed, 583 s
   PASS  electrical   13 of 13 items passed, 795 s
   PASS  slack        42 of 42 items passed, 802 s
   PASS  routing      6 of 6 items passed, 1132 s
   PASS  rtl          7 of 7 items passed, 1402 s
   figures: setup_slack_ns=0.041726 hold_slack_ns=0.017886 base_cells=36995

Cause and fix
=============

The scripts of run E1 ran on the new base without a change. The stage logs read:

.. code-block:: text

   1_pins    eco: 129 repeaters on AXI port paths taken out, 272 kept
             eco: 628 cells moved under their pins
             worst slack max -157.0, worst slack min -29.9
   2_repair  eco: round 1: setup 0, hold 0, slew or capacitance on 0 nets
             eco: pass 1: 36 AXI input ends under 25 ps at FF, one HB1xp67_ASAP7_75t_R each

After the pins moved, setup at SS missed by 157 ps and the AXI outputs by 93.7 ps, where the
kept port buffers drive their new, longer output wires. The repair's setup pass closed it by
resizing 8 cells (3 up, 5 to a faster threshold voltage). Hold at FF missed by 29.9 ps on the
shortened AXI inputs, and the hold pass inserted 191 delay cells and resized 100.

In run E1 the AXI inputs kept +5.0 ps of hold at FF in the stage's timing and +0.2 ps in the
flat check, and raising the hold margin of the whole repair put 5,498 delay cells over the
top. The repair stage now mends those ends alone. After the repair and the extraction, every
AXI input end under 25 ps of hold at FF gets one delay cell in front of its register, on the
extracted wires, and the stage repeats this until none is left. On the new base the flat
check reads the AXI inputs about 11 ps lower than the stage's timing (about 6 ps from
sign-off's extraction and 5 ps from the flat clock arrival), so the floor leaves them more
than 10 ps in the flat check. The scripts of run E1 gave the new base +19.8 ps in the stage,
and its sign-off (``eco_5``) and a flat report on that layout read the AXI inputs at
+14.2 ps and +8.7 ps. With the 25 ps floor, 36 ends were padded in one pass:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - AXI inputs, hold at FF
     - Stage
     - Sign-off
     - Flat
   * - Scripts of run E1 (``eco_5``)
     - +19.8 ps
     - +14.2 ps
     - +8.7 ps
   * - 25 ps floor, 36 cells (``eco_6``)
     - +25.0 ps
     - +17.9 ps or more
     - +13.1 ps

The flat figures are the worst of ``find_timing_paths`` from the ``axi_*`` inputs in the
flat check's own session (``scripts/flat_load.tcl``, func mode at FF), run by hand on each
sign-off folder. The worst AXI end is now ``axi_rdata[232]``. Setup on the AXI inputs at SS
fell from +164.2 to +147.9 ps in the stage.

The M9 bump pads are supply pins, and they covered the north band in the pictures, so the
picture script now leaves them out with the supply mesh. The ECO's sign-off configuration
takes the base's new power feed (each rail over its pads) and the scan reorder by clock leaf.

Changes against the limits
==========================

Counts are the ``frozen`` check's figures (run ``eco_6``) against the base's 36,995 own cells
(placed cells less added plus removed). Taps, fill and decap cells are not counted. The limit
of each class is 8% of the base's cells, 2,959.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Cells
     - Share
     - Limit
   * - Added (delay cells and buffers)
     - 242
     - 0.65%
     - 8%
   * - Removed (buffers)
     - 129
     - 0.35%
     - 8%
   * - Resized
     - 108
     - 0.29%
     - 8%
   * - Moved
     - 631
     - 1.71%
     - 8%
   * - Added and moved (the specification's measure)
     - 873
     - 2.36%
     - 8%
   * - All changes
     - 1,110
     - 3.00%
     - 8%

The added cells are the hold repair's 191 delay cells, the slew repair's 15 buffers and the
36 delay cells of the thin AXI input ends. The removed ones are the repeaters of the old
port paths. No clock cell and no flop changed (``frozen`` clock_tree and logic items, 0 changes each), so
no flop left its leaf. The partition is unchanged, so its 2% limit is not used.

Worst paths
===========

Port paths are from the flow's timer on the extracted wires in ``func`` mode (stage reports
``0_base_ports.rpt``, ``1_pins_ports.rpt`` and ``2_repair_ports.rpt``). With the base's
budgets, setup is 100 ps higher on every AXI and video path, and hold is the same.
Whole-design figures are sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Base, ECO budgets
     - Pins moved
     - ECO
   * - AXI inputs, setup at SS
     - +51.4 ps
     - +172.0 ps
     - +147.9 ps
   * - AXI inputs, hold at FF
     - +24.1 ps
     - -27.5 ps
     - +25.0 ps
   * - AXI outputs, setup at SS
     - +20.5 ps
     - -93.7 ps
     - +48.5 ps
   * - Video outputs, setup at SS
     - +75.1 ps
     - +74.8 ps
     - +74.7 ps
   * - Video outputs, hold at FF
     - +53.1 ps
     - +53.2 ps
     - +53.2 ps
   * - Whole top, setup at SS (stage)
     - +20.5 ps
     - -157.0 ps
     - +27.3 ps
   * - Whole top, hold at FF (stage)
     - +20.1 ps
     - -29.9 ps
     - +20.1 ps
   * - Sign-off setup, worst of modes and corners (SS)
     -
     -
     - +41.7 ps
   * - Sign-off hold, worst of modes and corners (FF)
     -
     -
     - +17.9 ps

The worst setup path at sign-off is ``u_timestamp_rescaler.delta_rate[18]`` to ``product_part[92]``, inside the top's own logic and not on a port
path. The worst hold path is ``u_reorder_buffer.write_data[239]`` into the write data of reorder bank 0, and no AXI input is among the worst.

Own checks
==========

The checks were run with ``make own-checks-eco ECO_SIGNOFF=eco_6``, on this run's sign-off
folder and the group's sign-off folder of its full run on the new base. Each passed:

.. code-block:: text

   PASS  flat_timing/func/SS/setup          wns 37.0 ps, tns 0.0 ps
   PASS  flat_timing/func/FF/hold           wns 9.9 ps, tns 0.0 ps
   PASS  flat_timing/shift/FF/hold          wns 9.9 ps, tns 0.0 ps
   PASS  clocks/clk/SS/skew                 56.7 ps over 37434 sinks (42 SRAMs), limit 100 ps
   PASS  clocks/clk/SS/insertion            520.5 ps at the latest sink, 463.7 ps at the earliest, limit 595 ps
   PASS  vt/iquitos_cri                     SLVT 11.0% of 37108 cells (RVT 28158, LVT 4860, SLVT 4090), limit 28%
   PASS  own checks of the ECO revision

The flat worst hold at FF, +9.9 ps, is inside each group (``pack_low[4]`` of the ingress
assembler into line bank 3), which the ECO does not touch. The scan flush passed on all 4
chains of the group and all 20 of the top.

Static drop
===========

The ``ir`` check ran on its own, after the group's full sign-off run on the new base, whose
power it counts (``signoff run signoff/iquitos_cri_eco.toml --only ir -j 4 --out
build/signoff/eco_6_ir``):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1438 s
     pass drop/VDD: 1.04 % (at most 2.5), 7.28 mV at u_group1 (322.38, 58.464)
     pass drop/VSS: 1.2987 % (at most 2.5), 9.09 mV at u_group0 (105.516, 58.08)

Pictures
========

.. image:: images/e2_iquitos_cri_base_north_band.png

.. image:: images/e2_iquitos_cri_eco_north_band.png

The north band from 100 to 620 um in the base revision (top) and the ECO revision (bottom),
without the supply mesh and pads. The AXI wiring that ran along the band from the west pins to
the top region is gone, and the pins stand over the AXI registers.

Not run
=======

The drc, lvs, antenna and power checks, the bench, coverage, mutant and gate-level
simulation checks, and the clocks, sdc, constrained, exceptions, levels and record checks were
not run on this layout, so neither DRC, LVS nor the bench on the ECO netlist is known. The
record check has no rows for ``iquitos_cri_eco`` in ``runs/signoff.csv``.
