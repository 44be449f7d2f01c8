================
I/O ECO revision
================

The ECO revision of ``iquitos_cri`` serves a host fabric whose bridge sits at the middle of
the chip. It moves the AXI4 read port from the west quarter of the north edge to the middle
of that edge, and it raises the AXI4 and video output budgets. The RTL, the partitions and
the clock tree are those of the base revision. The ECO is a script on the base revision's
routed top, so it follows whatever layout the base flow gives.

Changes
=======

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Base revision
     - ECO revision
   * - ``axi_*`` pins (326, on M5 at the north edge)
     - 120 to 250 um, placed by the pin placer
     - 434.8 to 575.2 um, 0.432 um apart, in the base's order
   * - AXI4 input and output delay
     - 400 ps
     - 500 ps
   * - ``vid_*`` output delay
     - 380 ps
     - 480 ps
   * - Register port delays, other ports
     - as in the constraints document
     - unchanged
   * - ``stream_group``
     - hardened block
     - unchanged, the same views and GDS

The pins keep their west-to-east order, and every pin keeps its layer and shape. They are
spread evenly over the span that the floorplan reserved for the ECO, so each pin stands over
the AXI registers, which the base floorplan already holds in the band above the top region
between 420 and 590 um.

The video budget rises because the PHY adapters add a retiming mux. The partitions need no
change for it. A group's own budget leaves 530 ps outside its ``vid_*`` pins, and the top's
part of each video path is one port buffer and the short wire to the south edge under the
group. On the base layout the video outputs already meet the 480 ps budget (the first
report of stage ``1_pins``, ``reports/0_base_ports.rpt``), and the ECO does not touch them.

Constraints
===========

The ECO revision has its own SDC for each mode. ``eco/constraints.patch`` changes the three
budget lines of ``constraints/iquitos_cri.common.sdc``, and make applies it to a copy of the
top's constraints in ``build/eco/constraints``. The func and shift files of that copy source
the patched common file, so both modes get the new budgets. The patch is applied without
fuzz, and a change of the base's lines around the budgets stops the build.

Flow
====

``make eco`` builds the ECO revision after the base top (``flow/eco.mk``). Its outputs have
the base's file names in ``build/flow/iquitos_cri_eco``.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Stage
     - Script
     - Work
   * - ``1_pins``
     - ``flow/eco_pins.tcl``
     - Places the AXI pins in the new span. Takes out the buffers that carried the port nets
       to the old pins, and moves the port buffers, the inverters and the tie cells left on
       those paths under their new pins. Legalizes the moved cells, routes the changed nets
       again and extracts them.
   * - ``2_repair``
     - ``flow/eco_repair.tcl``
     - Repairs setup, hold, slew and capacitance on the extracted wires against the ECO
       constraints at SS and FF, legalizes the new and resized cells, routes their nets and
       extracts them. Then gives each AXI input end under the hold floor at FF a delay cell
       in front of its register, and routes and extracts again (``final.def``, ``final.v``,
       ``final.spef``).
   * - GDS and pictures
     - ``flow/gds.py``, ``flow/eco_picture.tcl``
     - ``final.gds`` with the base's group GDS merged in, the whole die, and the north band
       of both revisions from 100 to 620 um.

A buffer next to a held register cannot be taken out without changing that register's
connection, so the repair keeps it, and it moves under its pin with the port buffers. Hold
on the AXI inputs then needs new delay cells near the registers, because the shortened
paths arrive early at FF.

The AXI ports are also the ends that the flat timing check reads lowest. Their budgets count
from the register at the mean clock arrival, which flat, with the groups' registers counted, is
a group's register, while the AXI registers sit behind clock gates at the end of the top's tree.
On the layouts of run R18 the outputs read 77 ps less setup at SS and the inputs 37 ps less hold
at FF flat than in this stage (``axi_arid[0]`` -30.0 ps, ``axi_rdata[244]`` -11.3 ps). The
repair stage therefore runs on flow-only constraints
(``flow/settings/iquitos_cri/eco_margin.sdc``): the revision's own with 35 ps more hold margin
on the AXI inputs and 60 ps more setup margin on the AXI outputs, and its reports are made
against the revision's own constraints again. Raising the repair's margins for the whole top
would pad thousands of other ends. After the repair, each AXI input end under a floor of its own
(``AXI_HOLD_FLOOR``, 25 ps at FF under the margin constraints) gets one delay cell
(``AXI_HOLD_CELL``) on the extracted wires, and the step runs again until none is left, three
times at most, after which the stage stops with an error. The ECO starts from the base's final
database, after the base's own last repair stage (Timing constraints, Flow-only port margins).

Frozen clock tree
=================

The statement of work freezes the clock tree in the ECO revision: no clock cell is added,
moved or resized, and no flop is added. The ECO needs no flop to move either, because the
AXI registers already sit under the new pin span. Both stages hold every clock net, every
cell on one (buffers, clock gates, registers, SRAM and group clock pins) and every other
sequential cell as dont_touch. The repair runs with its cell moves, register copies and its
own changes to the clock tree switched off, and legalization locks every cell that the
stage did not add, resize or move on purpose. Sign-off's ``frozen`` check then compares the
final layout with the base's ``final.def`` for logic, clock tree, outline, pins (the
``axi_*`` pins excepted) and pin order.

Change count
============

The counts come from the ``frozen`` check of the ECO's sign-off configuration
(``signoff/iquitos_cri_eco.toml``), which compares every instance of the final layout with
the base layout: added and removed by name, resized by master and moved by location. Taps,
fill and decap cells are not counted. The base's own instances are the final placed cells
less the added ones plus the removed ones, so the same formula holds for any base layout.
The configuration's goals hold each class, the added and moved cells together (the
specification's measure) and all changes together to 8% of that count. The partition is not
changed, so its 2% limit is not used.

Results
=======

Run E2 built the ECO on the base layouts of runs R11 and R12, which ``make layout`` rebuilt
as run R13, and signed it off without the DRC, LVS, antenna, power and simulation checks. The
release run S14b then signed off the ECO revision in full on the same layout (SIGNOFF PASS,
with the release bars). Figures are those of run S14b, and the flat figures are from
``make own-checks-eco`` on its folder.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - ECO revision
     - Limit
   * - Setup, worst of modes and corners (SS)
     - +41.7 ps
     - 0 ps or more
   * - Hold, worst of modes and corners (FF)
     - +17.9 ps
     - 0 ps or more
   * - Hold in flat timing (FF), all ends, and the AXI inputs by hand in run E2
     - +9.9 ps and +13.1 ps
     - 0 ps or more
   * - Cells added, removed, resized, moved
     - 242, 129, 108, 631
     - 2,959 each (8%)
   * - Cells added and moved
     - 873 (2.36%)
     - 8%
   * - Flat skew and insertion delay of ``clk`` (SS)
     - 56.7 ps and 520.5 ps
     - 100 ps and 595 ps
   * - SLVT share, both levels
     - 8.4% of 137,656 cells
     - 28%
   * - AXI4 outputs at the 500 ps budget, setup (SS) and hold (FF)
     - +86.0 ps and +62.4 ps
     - 0 ps or more
   * - Static drop, VDD and VSS
     - 1.04% and 1.30%
     - 2.5% each
   * - Power (TT, workload, groups at their run's power)
     - 157.0 mW
     -

Checks
======

The ECO revision has its own sign-off configuration, with the top's locked limits and the
ECO's port budgets. ``make signoff`` runs it after both base levels, and then
``make own-checks-eco``, which runs the flat timing, flat clock tree, threshold-voltage mix
and scan flush checks on the ECO's sign-off layouts in ``build/signoff/iquitos_cri_eco``
with the ECO constraints. ``ECO_SIGNOFF`` names another sign-off folder under
``build/signoff`` for them. The ``ir`` check counts each group with the power of a group
sign-off run that included the ``lvs`` check, so it needs that run first. The final floorplan check is not run on the ECO revision, because
it holds the AXI pins to the base's west span. The RTL checks (four-state reset and the
``midline`` case) do not depend on the revision.
