==========================================================
R19: layouts of the mended reader, with flat port margins
==========================================================

Every configuration was laid out afresh from the RTL of ``ee69050`` (the reader and fetch
scheduler mends of run M15) with release 1.1's pins, by ``make layout eco layout-1200mhz`` in
8 min 39 s at six threads. Two flow changes came first, from the flat timing misses of R18's
layouts.

Flat timing on R18's layouts
============================

The own flat timing check was run on R18's flow outputs (final netlists and the flow's own
extraction of both levels). It gave what sign-off's exports had given in runs S27, S28 and S31:

.. code-block:: text

   base   FAIL  flat_timing/func/FF/hold           wns -8.2 ps, tns -8.2 ps      (scan_in[18])
   ECO    FAIL  flat_timing/func/SS/setup          wns -30.0 ps, tns -30.0 ps    (axi_arid[0])
   ECO    FAIL  flat_timing/func/FF/hold           wns -11.3 ps, tns -892.4 ps   (axi_rdata[*])

Every failing path starts or ends at a port. The port budgets count from the clock pin of the
register at the mean clock arrival (``at_mean_arrival``). In the top's own timing, with the
groups as hardened views, that register is one of the top's. Flat, the groups' 28,000 registers
move the mean, and the reference is a group's capture register (for example
``u_group0/u_read_crossbar.g_bank[2].data[124]``, clocked at 418 ps at SS), while the AXI
registers sit behind clock gates at the end of the top's tree (520 ps). The ECO's AXI outputs
kept +46.7 ps at SS and its inputs +25.2 ps of hold at FF in the flow, 77 ps and 37 ps more than
flat.

Fix: flow-only margins in the stages that repair the routed top (``7672967``). The base top
gets a last repair stage (``8_port_margin``) with 35 ps more hold on the core clock's scan
inputs, and the I/O ECO's repair runs with 35 ps more hold on the AXI inputs and 60 ps more
setup on the AXI outputs, then reports against its own constraints; the ECO starts from the
base's final database. On R18's layouts, laid out again with these settings, flat timing passed
with the flow's extraction: base +27.8 ps and +12.2 ps, ECO +16.6 ps and +12.2 ps. A first try
with 20 ps on the scan inputs and 25 ps on the AXI inputs left +5.0 ps flat on ``scan_in[17]``.

Partition utilization
=====================

The partition's utilization after placement comes from synthesis (52.4% of the rows at the
floorplan, scan flops and taps included, on R18's RTL) and about 235 um2 that timing-driven
placement keeps from its repairs. A placement with ``-keep_resize_below_overflow 0`` gave 53.9%
after placement but the same 57.4% in the final layout (57.3% before), with +32.0 ps of setup
against +51.9 ps, so it moved the area from placement to the tree stage and was not kept. The
mended reader adds about 700 cells.

Results
=======

Flow figures of the final stage of each layout (setup at SS, hold at FF):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Layout
     - Setup
     - Hold
     - Placement
   * - ``stream_group``
     - +42.0 ps
     - +12.2 ps
     - 31,753 cells, 56.3% (north 58.2%, south 57.8%, beside the start banks 58.0%)
   * - ``iquitos_cri``
     - +90.9 ps
     - +20.1 ps
     - 43,990 cells
   * - ``iquitos_cri_eco``
     - +63.5 ps
     - +20.1 ps
     - AXI outputs +71.6 ps at SS, inputs +53.4 ps of hold at FF; 13 delay cells on AXI inputs
   * - ``stream_group_1200mhz``
     - +33.4 ps
     - +12.4 ps
     - 32,236 cells, 56.7%
   * - ``iquitos_cri_1200mhz``
     - +32.4 ps
     - +20.1 ps
     - 47,130 cells

Against R18 the 1.2 GHz partition gained 14.8 ps and the 1.0 GHz partition lost 9.9 ps. Flat
timing of the I/O ECO revision with the flow's extraction: +42.0 ps at SS and +12.2 ps at FF,
the worst paths inside the groups. Sign-off's figures are in run record S32.

.. image:: images/r19_stream_group_final.png

R19's partition, routed: the SRAM row with the pin channels between facing pairs, where each
stream's capture register now stands, the north strip with the write side and the south strip
with the FIFOs, formatters and timers over the video pins.

.. image:: images/r19_iquitos_cri_floorplan.png

R19's base top (``make readme-picture``).

.. image:: images/r19_iquitos_cri_1200mhz_floorplan.png

R19's grade top (``make picture-1200mhz``).
