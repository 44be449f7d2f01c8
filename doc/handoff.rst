========
Hand-off
========

iquitos-cri is handed to chip integration as one hardened top, ``iquitos_cri``, that contains
four instances of the hardened partition ``stream_group``. Two revisions are delivered. The
base revision keeps the AXI pins in the west quarter of the north edge, and the ECO revision
moves them to the middle of the edge with wider AXI and video budgets, as the Integration
document describes under ECO revision. Release 1.0 (commit ``7922fe6``) delivered both
revisions. Release 1.1 replaces the partition and both tops by a functional ECO of their routed
databases, with the same outline, pins, power grid and clock tree (Release 1.1 below).

Files
=====

``make handoff`` writes every view of both revisions of release 1.1 from one commit into
``build/handoff/1.1/REVISION/LEVEL/``, where REVISION is ``base`` or ``eco``, and release
1.0's into ``build/handoff/1.0/`` first, because each file of release 1.1 is compared with
release 1.0's file of the same revision and level. ``make handoff-r10`` writes release 1.0
alone, and ``make handoff-base`` and ``make handoff-eco`` one of its revisions.

Release 1.0's ECO revision is taken from the outputs of ``make eco``
(``build/flow/iquitos_cri_eco/`` and its sign-off run ``build/signoff/iquitos_cri_eco/``). A
partition that the ECO leaves as it is has no ``stream_group_eco`` folder and is handed off
from its base layout and run. Release 1.1 is taken from the outputs of ``make release-r11``
(``build/flow/stream_group_r11/``, ``iquitos_cri_r11/`` and ``iquitos_cri_eco_r11/``) and
their sign-off runs of the same names. Its one partition serves both revisions.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - File
     - View
     - Source
   * - ``LEVEL.gds``
     - Layout, with the cells' layouts merged
     - The flow's GDS of the final layout
   * - ``LEVEL.def``
     - Placed and routed database
     - The flow's final DEF
   * - ``LEVEL.v``
     - Final netlist
     - The flow's netlist of the final layout
   * - ``LEVEL.lef``
     - Abstract with pins and blockages
     - The flow's views for the partition, the hand-off step for the top
   * - ``lib/LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model at each corner
     - As for the abstract
   * - ``spef/LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics of each corner
     - The sign-off run's extraction
   * - ``sdc/LEVEL.func.sdc``, ``LEVEL.shift.sdc``, ``LEVEL.common.sdc``
     - Constraints of each mode, with the file that both modes source
     - The modes of the level's sign-off configuration
   * - ``sdc/layout/LEVEL.MODE.sdc``
     - Constraints of each mode as the timer holds them on the final layout at SS, with every
       port budget tied to a named reference pin
     - ``flow/handoff_sdc.tcl``
   * - ``pins.tsv``
     - Signal pins in order along each edge, with layer and position
     - The final DEF
   * - ``MANIFEST``, ``SHA256SUMS``
     - Release, commit, sign-off run and verdict, the source of every file, and checksums.
       Release 1.1's manifest also lists each file as ``same`` or ``changed`` against release
       1.0's checksums
     -

The step refuses a checkout with uncommitted changes, a sign-off run whose report lists an
input (RTL, constraints, layout, views or configuration) that has changed since, and, for
release 1.1, a release 1.0 folder without its checksums. Testbench files
changed since the run do not change a view, so they are listed in the manifest as changed and
the step goes on.

The flow extracts one SPEF (``final.spef``), which the repair stage and the partition's timing
views use. The per-corner SPEF of the hand-off is the sign-off run's own extraction of the final
layout (``parasitics/CORNER.spef``), which is what the layout was signed off with. The kit has
one set of RC rules, so the three corners' files are identical.

The flow writes an abstract and timing views for the partition only, because the top uses them.
An integration team places and times the block as a black box, so it expects the same views of
the top. ``flow/handoff_views.tcl`` writes them from the top's final DEF and the flow's SPEF in
the same way as the partition's, one corner per session.

Release 1.1
===========

Release 1.1 fixes the partition's segment chaining and the register bridge's reset as a
functional ECO of release 1.0's routed partition and tops (``doc/eco_release_11.rst``). Chip
integration swaps in the new GDS, DEF, netlists, timing models and SPEF of both levels, and
keeps its floorplan, pin plan, power connection and constraints. The hand-off of run H2
compared every file with release 1.0's of the same revision and level:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Files of each level and revision
     - Against release 1.0
     - Reason
   * - ``LEVEL.lef``, ``pins.tsv``
     - same, byte for byte
     - Outline, pins, blockages and bump pads are frozen, and sign-off's frozen check finds
       no change (runs S20 to S22)
   * - ``sdc/`` and ``sdc/layout/``
     - same, byte for byte
     - The fix changes no port, clock or budget
   * - ``LEVEL.gds``, ``LEVEL.def``, ``LEVEL.v``
     - changed
     - The partition's 260 added, 118 removed and 94 resized cells, the base top's 41 and the
       I/O ECO top's 35 changes (run FE3)
   * - ``lib/LEVEL_*.lib``
     - changed
     - Written again from the changed layouts, one corner a session
   * - ``spef/LEVEL_*.spef``
     - changed
     - The release runs' own extraction of the changed layouts

The clock tree stays as release 1.0 built it, because an ECO on a routed block that moved or
added clock cells would change the insertion delay that the top's tree balances against, and
sign-off's frozen check finds no clock cell added, moved or resized. The new flops hang on
existing clock leaves and are stitched into the chain of that leaf, so the partition's chain 1
and the top's chain 18 are longer (Scan chains). One partition serves all four instances of
both revisions. Release 1.1 moves no pin and changes no budget, so the pin plan and budgets
below hold for both releases.

Release 1.2
===========

Release 1.2 is the 1.2 GHz grade of the base revision, laid out afresh (runs R14 and R16).
Chip integration swaps in its GDS, DEF, netlists, timing models, SPEF and constraints, and keeps
its floorplan, pin plan and power connection. The limit on the host fabric's read latency is
set in ``clk`` cycles, so the grade's is lower in nanoseconds (Integration document, 1.2 GHz
grade). ``make handoff-1200mhz`` writes both levels into
``build/handoff/1.2/base`` and compares each file with release 1.1's base hand-off. It refuses
the hand-off unless every pin shape of the abstract and the pin table are the same as release
1.1's (seen to refuse a copy of release 1.1's partition abstract with one pin moved by one
track). Run H3 at ``deae1e4`` wrote the views of runs R14 and R15; run H4 at ``33c9c3b`` those of
R14 and R16, and run H5 at ``f17c684`` the same after the release runs S24c and S25c, with the
same result:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Files of each level
     - Against release 1.1
     - Reason
   * - ``LEVEL.lef``, ``pins.tsv``
     - same, byte for byte
     - Pins and outline are release 1.1's (sign-off's frozen check, runs S24b and S25b)
   * - ``LEVEL.gds``, ``LEVEL.def``, ``LEVEL.v``, ``lib/``, ``spef/``, ``sdc/layout/``
     - changed
     - A new layout at 833 ps
   * - ``sdc/LEVEL_1200mhz.*.sdc``
     - new, in place of ``sdc/LEVEL.*.sdc``
     - The grade's constraints at 833 ps, with the partition's budgets derived again (Timing
       constraints, The 1.2 GHz grade)

In H5 the manifests name the release runs S24c and S25c, in H4 S24b and S25b, all SIGNOFF
PASS with the release bars (in H3 the top's named S25, which failed on its scan port
budgets).

Pin plan
========

The top's pins lie on three edges, on M5 on the north and south edges and on M4 on the east
edge. Within each region the order of the pins is the pin placer's. ``pins.tsv`` of each
revision lists every signal pin in that order, west to east on the north and south edges and
south to north on the east edge. The base revision's positions below were read from the final
DEF of run R13. The ECO revision moves only the AXI pins.

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 26 26

   * - Pins
     - Edge
     - Layer
     - Base revision (um from the west or south corner)
     - ECO revision
   * - ``axi_*`` (326)
     - north
     - M5
     - x 120.2 to 249.9
     - x 434.8 to 575.2, 0.432 um apart, in the base's order
   * - ``vid_*`` of group 0 to 3 (80 each)
     - south
     - M5
     - x 42.6 to 168.5, 259.4 to 385.3, 624.3 to 750.5, 841.3 to 967.3
     - As base
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - x 428.9 to 580.8, under the top region (``clk`` at 489.0)
     - As base
   * - ``reg_*``, ``reg_clk``, ``reg_rst_n``, ``ecu_fsync``
     - east
     - M4
     - y 0.7 to 134.9 (``ecu_fsync`` at the north end, 128.4 to 134.9)
     - As base

Each stream's 20 video pins lie under that stream's quarter of its group, stream 4g at the west
end. The partition's pins are all on M5: ``vid_*`` on the south edge (x 40.1 to 164.9, each
stream under its quarter) and every other port on the north edge (x 60.3 to 119.0, within the
50 to 155 um that the Floorplan document gives under Pins).

Port budgets
============

Budgets count from the mean clock arrival at the level's registers, as the Timing constraints
document defines under Port budgets. Every minimum is 0.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Top ports
     - Clock
     - Base revision (ps, input and output)
     - ECO revision (ps)
   * - ``axi_*``
     - ``clk``
     - 400 and 400
     - 500 and 500
   * - ``vid_*``
     - ``clk``
     - output 380
     - output 480
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 4500 and 4500
     - As base
   * - ``scan_in[18:0]``, ``scan_out[18:0]`` in ``func``
     - ``clk``
     - 100 and 100
     - As base
   * - ``scan_in[19]``, ``scan_out[19]`` in ``func``
     - ``reg_clk``
     - 1000 and 1000
     - As base
   * - ``scan_in``, ``scan_out`` in ``shift``
     - both
     - 3000 and 3000
     - As base

The partition's budgets (650 ps on the band inputs, 350 ps on ``rst_n``, 550 ps on the band
outputs and 530 ps on ``vid_*``) are derived in the same section. They hold for the base
revision. The ECO revision leaves the partition as it is, so its budgets stand in both
revisions.

Clocks and resets
=================

``clk`` runs at 1.0 GHz and ``reg_clk`` at 100 MHz, asynchronous to each other, and both at
100 MHz in scan shift. The clock tree is rooted in the top and built through each group's
``clk`` pin. The insertion delay is bounded by 595 ps and the skew by 100 ps over every sink of
both levels. The project's flat clock check on the layouts of runs S9 and S10 measured a skew
of 56.8 ps and an insertion delay of 520.2 ps at SS, and 36.2 ps and 343.1 ps at FF, for
``clk``.

``rst_n`` and ``reg_rst_n`` are active low, asserted asynchronously and released through
synchronizers, with minimum low times of 40 ns and 30 ns (Interface document, Resets).
``rst_n`` is also the reset of the AXI port, so the host fabric must be reset with it. Each
``ecu_fsync`` input is asynchronous and must stay high and low for at least 3 ``clk`` cycles
(Integration document, Clocks and resets).

Scan chains and test controls
=============================

In ``func`` both ``scan_en`` and ``test_mode`` must be tied to 0. In ``shift`` both are 1 and
both clocks run at 100 MHz. ``test_mode`` passes each reset straight from its pin and enables
every clock gate (Specification, Test). The twenty chains are independent. Their lengths were
traced by the project's scan check on the layouts of runs S9 and S10.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Chains
     - Clock
     - Flops
     - Path
   * - ``scan_in[4g+c]`` to ``scan_out[4g+c]``, c = 0 to 3
     - ``clk``
     - 1638 each (release 1.1: 1646 for c = 1)
     - Chain c of group g
   * - 16, 17, 18
     - ``clk``
     - 3728, 3728, 3726 (release 1.1: 3727 for 18)
     - The top's own
   * - 19
     - ``reg_clk``
     - 125
     - The register bridge's front half

ASAP7's scan flops have only an inverted output, so a chain of an odd number of flops returns
its stream inverted (chain 19 alone in run S10, and chain 18 too in release 1.1). The lengths
are those of the base revision. The I/O ECO adds no flops, and its chain lengths stand in its
scan report. Release 1.1 adds eight flops to chain 1 of each group and one, the register
bridge's ``dropped``, to chain 18 (run FE3); the own scan check of release 1.1 flushed every
chain (run S20 record).

Power
=====

Each partition's supply pins are its horizontal M6 straps, a VDD and VSS pair every 5.4 um.
The top's supply pins are its bump pads on M9, which the Integration document's Power section
places: an array of 40 um pitch with 25 columns and 3 rows (33, 73 and 113 um from the south
edge), each column of one rail, VDD at x = 25 + 80 k um (13 columns) and VSS at
x = 65 + 80 k um (12 columns). Each pad is 20 x 20 um, five 2 um M9 fingers joined by a 2 um
bar along its north and south edges, and the fingers run on as the column's M9 straps over the
whole die. The top's abstract lists the pads as the VDD and VSS pins. The drop analysis feeds
each rail over all of its pad metal, so the chip's micro-bumps must land on these pads, or the
drop must be analyzed again. The analysis draws at most 19.0 mA through one bump (run R12).

The specification bounds the static drop at 3% per rail, shared as 0.5% inside a partition and
2.5% at the top, and analyzes it with at least 1.5 mW per 256x128, 0.8 mW per 256x64 and
3 mW per 256x256 SRAM. The partition's SRAMs count with their models' own power on the
workload, 2.8 mW each, and each 256x256 with its model's power plus 3 mW. Runs S7 and S8 were
judged against the earlier split of 1% and 2%, with added SRAM power in the partition and
single-point bumps at the top.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Revision
     - Level
     - VDD drop
     - VSS drop
     - Power
     - Run
   * - base
     - partition
     - 0.23%
     - 0.26%
     - 33.6 mW
     - S9
   * - base
     - top
     - 1.04%
     - 1.30%
     - 157.1 mW
     - S10
   * - ECO
     - top
     - 1.04%
     - 1.30%
     - 157.0 mW
     - S14b
   * - base, release 1.1
     - partition
     - 0.22%
     - 0.26%
     - 33.6 mW
     - S20
   * - base, release 1.1
     - top
     - 1.04%
     - 1.30%
     - 157.2 mW
     - S21
   * - ECO, release 1.1
     - top
     - 1.04%
     - 1.30%
     - 157.1 mW
     - S22
   * - base
     - partition
     - 0.36%
     - 0.34%
     - 47.4 mW
     - S7, earlier limits
   * - base
     - top
     - 5.54%
     - 3.91%
     - 212.2 mW
     - S8, earlier limits and bumps

Sign-off of each view
=====================

Every view of a level comes from the final layout of one flow run and is judged by one sign-off
run of that level, whose report the manifest names. The top's abstract and timing views are
made for the hand-off and are judged by no sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 22 28

   * - Revision
     - Level
     - Layout
     - Sign-off
     - Verdict
   * - base
     - partition
     - Run R13, commit ``a180ef1``
     - S11 (release), S9
     - SIGNOFF PASS
   * - base
     - top
     - Run R13, commit ``6553942``
     - S12 (release), S10b
     - SIGNOFF PASS
   * - ECO
     - partition
     - The base's partition, unchanged
     - S11 (release), S9
     - SIGNOFF PASS
   * - ECO
     - top
     - Run E2, ``make eco`` on run R13
     - S14b (release)
     - SIGNOFF PASS
   * - both, release 1.1
     - partition
     - Run FE3, ``make function-eco`` on run R13
     - S20 (release), S16
     - SIGNOFF PASS
   * - base, release 1.1
     - top
     - Run FE3, ``make function-eco-top`` on run R13
     - S21 (release), S17
     - SIGNOFF PASS
   * - ECO, release 1.1
     - top
     - Run FE3, ``make function-eco-top-eco`` on run E2
     - S22 (release), S18
     - SIGNOFF PASS

Known limits and misses
=======================

* In release 1.0, a record word that enters the partition 64 or more cycles before its slot as
  the first word of its line burst is sent as fill, because a segment is chained only once its
  burst is complete (partition case ``burst_margin``, run M4). The top sends each burst in
  consecutive cycles, so a chip that feeds the partitions through the top never meets it.
  Release 1.1 fixes it (run M10).
* One- and two-word lines whose start times have passed leave the partition two every five
  cycles, not one a cycle (partition case ``short_lines``, run M7), in both releases.
* The SRAM macros have only a typical timing view and no layout. Timing and power through them
  are estimates derated by 10%, and their cells are empty in the GDS, so the integrator merges
  the SRAM layouts.
* Sign-off's DRC ran on 303 of the top's 1,515 windows, and its LVS traced metal and vias to the
  cells' pins without device extraction, because the kit has no LVS deck.
* The constraint files in ``sdc/`` source ``/opt/signoff/sdc.tcl``, the sign-off command's
  helper that anchors each port budget to the mean clock arrival. The files in ``sdc/layout/``
  stand without it, and name as reference pin the register clock pin nearest the mean
  arrival at SS. At another corner that pin may lie a few picoseconds off the mean.
* The top's timing models leave out path exceptions with ``-through`` or ``-to``, as the tool
  that writes them warns, so they can be tighter than the layout.
