==========================================
E1: I/O ECO revision on the top of run R10
==========================================

``make eco`` was run at commit ``ad32a48`` on the routed top of run R10 with the group of run
R9, the layouts that runs S7 and S8 signed off. The ECO moves the 326 ``axi_*`` pins from
120 to 250 um of the north edge to 434.8 to 575.2 um, in their order, and raises the AXI4
budgets to 500 ps and the video output budget to 480 ps in both modes. Its sign-off ran as
``signoff run signoff/iquitos_cri_eco.toml --only frozen,electrical,slack,parasitics,corners,
equiv,rtl,structure,crossings,routing,placement,grid,macros,levels,goals -j 4 --out
build/signoff/eco_4``, and every
check that ran passed but goals, which missed only the four bench figures that a run without
the bench does not measure.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 193 s
   PASS  frozen       6 of 6 items passed, 240 s
           note: pins: frozen.except allows 326 changes
   PASS  electrical   13 of 13 items passed, 629 s
   PASS  slack        42 of 42 items passed, 637 s
   PASS  routing      6 of 6 items passed, 832 s
   PASS  rtl          7 of 7 items passed

Cause and fix
=============

In the base revision the AXI registers already sit in the band over the top region, under
the ECO's span, and the port nets reach the west pins through about 270 um of buffered wire.
With the ECO's budgets on the base layout, the AXI inputs kept only +10.6 ps of setup at SS.
The first stage places the pins, takes out the buffers of those long paths and moves the
port buffers, inverters and tie cells that stay under their new pins. The shortened inputs
then missed hold at FF by 28.8 ps, which the second stage repairs with delay cells beside the
registers.

A first trial took out every buffer that the repair allowed, which left ``axi_arready``
with no port buffer, and sign-off's electrical check failed on it (``fail port_buffers: 1
ports meet logic with no buffer or pad between: axi_arready``). Each port now keeps the
buffer next to its pin. A second trial judged slew at the limit, and a hold cell on a long
read-data wire read 308 ps of slew at sign-off against 320 ps, so the repair now judges slew
against the limit less the base's 15% margin. That raised setup at SS at sign-off from
+35.8 to +76.1 ps, and hold at FF went from +8.5 to +4.7 ps.

Changes against the limits
==========================

Counts are the ``frozen`` check's figures against the base's 42,639 own cells (placed cells
less added plus removed). Taps, fill and decap cells are not counted.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Cells
     - Share
     - Limit
   * - Added (delay cells and buffers)
     - 445
     - 1.04%
     - 8%
   * - Removed (buffers)
     - 164
     - 0.38%
     - 8%
   * - Resized
     - 306
     - 0.72%
     - 8%
   * - Moved
     - 632
     - 1.48%
     - 8%
   * - Added and moved (the specification's measure)
     - 1,077
     - 2.53%
     - 8%
   * - All changes
     - 1,547
     - 3.63%
     - 8%

No clock cell and no flop changed (``frozen`` clock_tree and logic items). The partition is
unchanged, so its 2% limit is not used.

Worst paths
===========

Port paths are from the flow's timer on the extracted wires in ``func`` mode (the stage
reports ``0_base_ports.rpt`` and ``2_repair_ports.rpt``, and the same report with the base's
constraints). Whole-design figures are sign-off's, runs S8 and E1.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Base, base budgets
     - Base, ECO budgets
     - ECO
   * - AXI inputs, setup at SS
     - +110.6 ps
     - +10.6 ps
     - +64.9 ps
   * - AXI inputs, hold at FF
     - +25.7 ps
     - +25.7 ps
     - +5.0 ps
   * - AXI outputs, setup at SS
     - +165.2 ps
     - +65.2 ps
     - +117.4 ps
   * - Video outputs, setup at SS
     - +175.2 ps
     - +75.2 ps
     - +74.6 ps
   * - Video outputs, hold at FF
     - +62.2 ps
     - +62.2 ps
     - +62.4 ps
   * - Sign-off setup, worst of modes and corners (SS)
     - +102.2 ps (S8)
     -
     - +76.1 ps (E1)
   * - Sign-off hold, worst of modes and corners (FF)
     - +12.4 ps (S8)
     -
     - +4.7 ps (E1)

The worst setup path of the ECO at sign-off is ``axi_rdata`` into ``u_axi_read_master``.

Own checks
==========

The checks of ``make own-checks-eco`` were run with ``TOP_SIGNOFF=eco_4``, this run's sign-off
folder:

.. code-block:: text

   PASS  flat_timing/func/SS/setup          wns 37.4 ps, tns 0.0 ps
   PASS  flat_timing/func/FF/hold           wns 0.2 ps, tns 0.0 ps
   PASS  clocks/clk/SS/skew                 55.0 ps over 37094 sinks (42 SRAMs), limit 100 ps
   PASS  clocks/clk/SS/insertion            497.2 ps at the latest sink, 442.2 ps at the earliest, limit 595 ps
   PASS  vt/iquitos_cri                     SLVT 12.0% of 42920 cells (RVT 33905, LVT 3874, SLVT 5141), limit 28%

The scan flush passed on every chain of both netlists. Flat hold at FF is +0.2 ps on
``axi_rdata[193]`` and +1.7 ps on the next AXI input, where sign-off, which times the groups
by their views, gives +4.7 ps. The flat budgets count from a mean clock
arrival that includes the groups' registers, which is earlier than the top's own. The ECO's
hold repair aims at 10 ps in the top's own timing, and a 20 ps aim was tried and put 5,498
delay cells across the whole top, far over the limit. A delay cell on those few AXI inputs
alone would give the flat check margin, and is not done yet.

Pictures
========

.. image:: images/e1_iquitos_cri_base_north_band.png

.. image:: images/e1_iquitos_cri_eco_north_band.png

The north band from 100 to 620 um in the base revision (top) and the ECO revision (bottom).
The AXI wiring that ran along the band from the west pins to the top region is gone, and the
pins stand over the AXI registers.

Not run
=======

The drc, lvs, power and ir checks, the bench, coverage, mutant and gate-level simulation
checks, and the clocks, sdc, constrained and exceptions checks were not run on this layout.
The last four passed in the sign-off of the second trial (layout before the slew margin,
same constraints and clock tree). The base's own static drop (run S8) is not changed by the ECO,
so the ECO revision cannot pass the ir check until the base's grid does. The record check
has no rows for ``iquitos_cri_eco`` in ``runs/signoff.csv``.
