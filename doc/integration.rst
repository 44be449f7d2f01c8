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
* At one beat a cycle the block tolerates a read latency of up to about 500 cycles with 32
  bursts outstanding. A longer latency lowers the fetch rate but not the correctness.

``axi_rready`` is low only in reset in normal use. The block reserves room for every burst
that it issues, so it never needs to stop the return path for lack of space.

Serializer
==========

The video ports have no ready. Inside a line each port carries one 16-bit word every cycle,
with ``vid_valid`` high and ``vid_sol``, ``vid_eol`` and ``vid_sof`` marking the line and
frame. Between lines ``vid_valid`` is low. The PHY adapter samples every port on ``clk``.

Power
=====

Each partition's supply pins are its horizontal M6 straps, a VDD and VSS pair every 5.4 um.
The top joins them with M7 straps every 10.24 um to an M8 and M9 mesh (M8 straps 3.5 um
apart with the rails in turn, a VDD and VSS pair of M9 straps every 40 um), which is fed from
bump points above the die. The VSS M8 straps run under the two bump rows, 38 and 108 um from
the south edge, and the VDD M8 straps 3.5 um to either side of them. The static drop budget of 3% per rail is
shared as 2% for the top's mesh and 1% inside a partition, and both levels are analyzed with
1.5 mW per 256x128, 0.8 mW per 256x64 and 3 mW per 256x256 SRAM. A chip grid that feeds the
M9 mesh from fewer bumps than the analysis assumes takes part of the top's share.

ECO revision
============

The ECO revision moves the AXI pins to the middle of the north edge, raises the AXI input and
output budgets to 500 ps and the video output budget to 480 ps. The RTL does not change and
the clock tree is frozen. The changes are made on the routed base database, and the instance
count changed is reported against the limits of 8% of the top's own instances and 2% of each
partition's. The ECO revision is proved equivalent to the RTL and has its own sign-off.

Test
====

The block has twenty scan chains: four in each partition (``scan_in[4g+3:4g]``) and four of
the top's own (16 to 18 on ``clk``, 19 on ``reg_clk``). In scan shift ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz. ``test_mode`` also bypasses the reset
synchronizers, so the resets act straight from their pins, and enables every clock gate. In
functional mode both are tied to 0. Chain lengths and order are written by the flow's scan
report.
