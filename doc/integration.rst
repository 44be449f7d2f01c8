===========
Integration
===========

iquitos-cri is delivered as one hardened top (``iquitos_cri``) that contains four instances
of one hardened partition (``stream_group``). It sits in a strip between the host fabric on
its north side and the serializer PHY row on its south side. Two revisions are delivered, the
base revision and the ECO revision, which differ only at the AXI pins and in the port budgets
listed under ECO revision.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - ``stream_group``
     - ``iquitos_cri``
   * - Layout
     - GDS, used inside the top
     - GDS with the partitions and cell layouts merged
   * - Abstract
     - LEF with pins and blockages on M1 to M6
     - LEF with pins and blockages on M1 to M9
   * - Timing
     - Liberty models at the slow (SS, 0.63 V, 100 C) and fast corners
     - Liberty models at the same corners
   * - Netlist
     - Verilog with the partition's own cells
     - Verilog with the partitions as instances
   * - Parasitics
     - SPEF of the routed partition
     - SPEF of the routed top, partitions excluded
   * - Constraints
     - SDC per mode (``func``, ``shift``)
     - SDC per mode (``func``, ``shift``)

The Makefile builds all views of both revisions. The SRAM macros inside the views have only a
typical timing model, so timing views that include a macro path are estimates derated as the
Timing constraints document describes.

Pins
====

The top's pins are placed on three edges. AXI pins are on the north edge, in the west quarter
near its east end for the base revision and centered for the ECO revision. The sixteen video
ports are on the south edge, each group's four under that group. ``clk``, ``rst_n``,
``scan_*`` and ``test_mode`` are on the south edge under the middle of the die, and the
register port, ``reg_clk``, ``reg_rst_n`` and ``ecu_fsync`` are on the east edge. North and
south pins are on M5 and east pins on M4.

Every functional port goes straight into or out of a register, so the port budgets leave the
rest of the cycle to the integrator. The budgets of both revisions and the partition's own
budgets are given in the Timing constraints document.

Clocks and resets
=================

``clk`` runs at 1.0 GHz and ``reg_clk`` at 100 MHz, and the two are asynchronous. In scan shift
both run at 100 MHz. The clock tree is rooted inside the top. Its insertion delay from the
``clk`` pin to the registers is within 595 ps with 100 ps of skew, and the registers of port
paths are placed near the mean arrival, so an integrator budgets the insertion delay once for
every port.

``rst_n`` and ``reg_rst_n`` are active low and may be asserted asynchronously. Each must be held
low for its minimum length (40 ns for ``rst_n``, 30 ns for ``reg_rst_n``) and released with
any phase. ``ecu_fsync[3:0]`` are asynchronous and must be high and low for at least 3 ``clk``
cycles each. Their synchronizers sit at the east edge.

Host fabric
===========

The block is an AXI4 read master with 5-bit IDs and up to 32 bursts outstanding, one for each
ID. It issues only INCR bursts of 16 beats of 32 bytes, aligned to 512 bytes. It has no cache,
protection, lock, QoS or region signals, and the fabric ties them to its own defaults.

The fabric must meet these conditions:

* It is reset by ``rst_n``, the block's only AXI reset, so a core reset resets both sides.
  No burst may be outstanding, and no beat may arrive, for an address issued before a core
  reset.
* It may return beats of different IDs in any order and interleaved, but beats of one ID in
  order, with ``axi_rlast`` on the 16th.
* It reports a failed read with ``axi_rresp[1]`` = 1. The block stops the stream and waits for
  the host to restart it.
* Its read latency, from the accepted address to the burst's first beat, must be at most about
  350 cycles (350 ns) for the block to fetch one beat a cycle with 32 bursts outstanding. A
  longer latency lowers the fetch rate, to about 92% of a beat a cycle at 400 cycles and 81% at
  500, but not the correctness. The Specification derives these figures (Throughput and
  latency).

``axi_rready`` is low only in reset in normal use. The block reserves room for every burst
that it issues, so it never needs to stop the return path for lack of space.

Serializer
==========

The video ports have no ready. Inside a line each port carries one 16-bit word every cycle,
with ``vid_valid`` high and ``vid_sol``, ``vid_eol`` and ``vid_sof`` marking the line and
frame. Between lines ``vid_valid`` is low. The PHY adapter samples every port on ``clk``.

Power
=====

The block is fed from micro-bumps above the die, in an array of 40 um pitch with 25 columns
and 3 rows. Each column is of one rail, VDD and VSS in turn, so the same rail repeats every
80 um along the strip. The bump pads are the top's supply pins in its LEF.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Bump pitch
     - 40 um in both directions
   * - Columns (bump centres from the die's west edge)
     - 25 to 985 um: VDD at 25 + 80k um (13 columns), VSS at 65 + 80k um (12 columns)
   * - Rows (bump centres from the die's south edge)
     - 33, 73 and 113 um
   * - Bumps
     - 39 VDD, 36 VSS
   * - Landing pad
     - 20 x 20 um on M9, five 2 um fingers with 2.5 um slots, joined by a 2 um bar along the
       north and south edges
   * - Current per bump in the sign-off analysis (run R12)
     - 5.8 mA (VDD) and 6.3 mA (VSS) on average, 19.0 mA (VDD) and 17.2 mA (VSS) at most

At 40 um the strip holds three rows, whose outer pads lie 23 um inside the north and south
edges, and away from the die's ends no cell lies more than 40 um along M8 from a column of
either rail. The pad is half the pitch
wide, which leaves 20 um between the pads of neighbouring columns.
It is slotted because the DRC deck allows no M9 shape wider than 2 um. The fingers continue as
the column's M9 straps over the whole height of the die, and V8 arrays join them to every M8
strap of their rail. The M8 straps run along the strip, 2 um wide and 1 um apart with the
rails in turn. The top's M7 straps join them to each partition's M6 supply pins (a VDD and
VSS pair every 5.4 um). Over a partition the M7 straps are placed from the partition's own
origin, a VDD and VSS pair every 10.24 um with one pair on its centre line, so every copy of
the partition is joined in the same places.

The current per bump follows from the top's power in the drop analysis, 157.5 mW with each
partition at its own run's 33.8 mW and 3 mW added to each 256x256 SRAM, which draws 225 mA on
each rail at 0.7 V. Spread over 36 to 39 bumps this is about 6 mA a bump. The analysis takes
each partition's current at its centre line, so the bump column nearest that line carries the
most. The package must allow at least 20 mA per bump.

The static drop limit of 3% per rail is shared as 0.5% inside a partition, from its M6 pins
to its cells, and 2.5% at the top, from the bumps to the partitions' pins and the top's own
cells. Both levels are analyzed with the partitions' SRAMs at their models' own power on the
workload (2.7 to 2.8 mW, above the specification's 1.5 mW per 256x128 and 0.8 mW per
256x64), and with the specification's 3 mW per 256x256 added to the model's power of each
reorder-buffer SRAM. A chip grid that feeds fewer bumps than
listed here, or feeds them through a smaller pad, takes part of the top's share.

ECO revision
============

The ECO revision moves the AXI pins to the middle of the north edge, raises the AXI input and
output budgets to 500 ps and the video output budget to 480 ps. The RTL does not change and
the clock tree is frozen. The changes are made on the routed base database, and the instance
count changed is reported against the limits of 8% of the top's own instances and 2% of each
partition's. The ECO revision is proved equivalent to the RTL and has its own sign-off.

1.2 GHz grade
=============

The 1.2 GHz grade is a drop-in part for the base revision. Its pins, outline, views and
function are those of the base revision, and ``clk`` runs at 1.2 GHz (833 ps). The port
budgets stay in nanoseconds.

The host fabric must return read data within about 292 ns for the grade to keep one beat a
cycle. The limit is the same, about 350 ``clk`` cycles, because the reorder slots and the
groups' buses set it in cycles, and a longer latency lowers the rate by the same figures in
cycles as at 1.0 GHz.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 1.0 GHz
     - 1.2 GHz grade
   * - Host read latency for one beat a cycle
     - about 350 ns
     - about 292 ns
   * - Workload, memory latency 24 cycles at 1.0 GHz and 29 cycles at 1.2 GHz
     - line rate 100%, no underrun line (run S20)
     - line rate 100%, no underrun line (run M12)

The workload's latency of 24 cycles is scaled by 1.2 for the grade, so that the host keeps the
same latency in nanoseconds (``make workload-1200mhz``). Note that this run stays far below the
limit, and that the workload is too short to show the limit at all, because the bursts that the
line buffers hold ahead carry its three frames. At 0.833 ns it passes with 500, 540 and 600
cycles of latency and fails with 1,001 (run M12).

Test
====

The block has twenty scan chains: four in each partition (``scan_in[4g+3:4g]``) and four of
the top's own (16 to 18 on ``clk``, 19 on ``reg_clk``). In scan shift ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz. ``test_mode`` also bypasses the reset
synchronizers, so the resets act straight from their pins, and enables every clock gate. In
functional mode both are tied to 0. Chain lengths and order are written by the flow's scan
report.
