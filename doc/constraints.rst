==================
Timing constraints
==================

iquitos-cri is timed in two modes, functional (``func``) and scan shift (``shift``), at both
levels. Each level and mode has one constraint file. It sets the clocks and the case analysis of
the mode, reads the level's common file for port drive and load, derates, port budgets and
exceptions, and ends with the scan port budgets of the mode. Times are in ps and capacitances
in fF, the units of the ASAP7 libraries.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Level
     - Mode
     - Files
   * - ``iquitos_cri``
     - ``func``
     - ``constraints/iquitos_cri.func.sdc``, reading ``constraints/iquitos_cri.common.sdc``
   * - ``iquitos_cri``
     - ``shift``
     - ``constraints/iquitos_cri.shift.sdc``, reading ``constraints/iquitos_cri.common.sdc``
   * - ``stream_group``
     - ``func``
     - ``constraints/stream_group.func.sdc``, reading ``constraints/stream_group.common.sdc``
   * - ``stream_group``
     - ``shift``
     - ``constraints/stream_group.shift.sdc``, reading ``constraints/stream_group.common.sdc``

A mode file finds its common file in its own folder, so a copy of the folder can be read from
anywhere. Port budgets need the sign-off helper ``/opt/signoff/sdc.tcl``, which every tool that
reads the constraints must be allowed to source.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 14 30

   * - Clock
     - Source
     - ``func`` period
     - ``shift`` period
     - Uncertainty (setup, hold)
     - Registers
   * - ``clk``
     - port ``clk``
     - 1000
     - 10000
     - 30, 8
     - All core logic of both levels
   * - ``reg_clk``
     - port ``reg_clk``
     - 10000
     - 10000
     - 30, 8
     - Register port half of the register bridge and its reset synchronizer (top only)

``reg_clk`` is asynchronous to ``clk`` in both modes. Every path between them is bounded as
described under Crossings. The partition has ``clk`` only. Clocks are ideal until the tree is
built and propagated after it.

Modes
=====

Case analysis holds the two test controls at the value of the mode. The same values apply at
both levels, since the top wires its ``scan_en`` and ``test_mode`` pins straight to the groups.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 64

   * - Port
     - ``func``
     - ``shift``
     - Effect
   * - ``scan_en``
     - 0
     - 1
     - Selects the functional or the scan input of every scan flop.
   * - ``test_mode``
     - 0
     - 1
     - At 1, takes the resets straight from the pins around ``reset_sync`` and enables every
       clock gate together with ``scan_en``.

The resets keep no constant value in either mode. They are bounded as asynchronous inputs at
the top and timed as a clocked input at the partition.

On-chip variation and drive
===========================

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Derate
     - Early
     - Late
     - Applies to
   * - Cell and net delays
     - 0.95
     - 1.05
     - Every cell and net
   * - SRAM cell delays
     - 0.90
     - 1.10
     - ``fakeram*`` library cells
   * - SRAM timing checks
     - 1.10
     - 1.10
     - ``fakeram*`` library cells

The SRAM macros have only a typical view, so they take 10% instead of 5%. With the check
derate, the 50 ps of setup and hold at every SRAM input becomes 55 ps, and the 218 ps clock to
output becomes 240 ps late.

Every input, clocks included, is driven by ``BUFx2_ASAP7_75t_R`` and every output drives
10 fF. The specification gives no driver or load of its own.

Port budgets
============

A port budget is the time spent outside the level, counted from the mean clock arrival at the
level's registers (``at_mean_arrival``). Before the clock tree is built the delays count from
the ideal clock edge. Every minimum is 0, so a port's hold check is kept against a source or
sink that changes right at the clock edge. Budgets are the same in both modes unless a table
says otherwise.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 16 14

   * - Ports
     - Clock
     - Input max
     - Output max
     - Source
   * - ``axi_*``
     - ``clk``
     - 400
     - 400
     - Specification
   * - ``vid_*``
     - ``clk``
     - 
     - 380
     - Specification
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 4500
     - 4500
     - Specification
   * - ``scan_in[18:0]``, ``scan_out[18:0]`` in ``func``
     - ``clk``
     - 100
     - 100
     - Tenth of the cycle
   * - ``scan_in[19]``, ``scan_out[19]`` in ``func``
     - ``reg_clk``
     - 1000
     - 1000
     - Tenth of the cycle
   * - ``scan_in``, ``scan_out`` in ``shift``
     - as above
     - 3000
     - 3000
     - Test equipment

The scan chains carry no data in ``func``. Their ports keep a tenth of the cycle outside, so
they stay timed without pulling the chain ends toward the pins. Chain 19 is the top's chain on
``reg_clk``. ``ecu_fsync``, ``rst_n`` and ``reg_rst_n`` have an input delay of 0 on their own
clock only to anchor their bounds (see Crossings).

Partition
---------

The partition's budgets are derived from the top's cycle. Every band port of a group is
registered on both sides, so each such path in the flat design consists of a top register, the
wiring in the routing band and the group's port register. The 1000 ps cycle is shared as
follows:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Share of the cycle
     - ps
   * - Setup uncertainty
     - 30
   * - Difference between the two levels' mean clock arrivals
     - 100
   * - Top's part (the group's input or output delay)
     - by port class
   * - Group's part
     - the rest

The 100 ps held back for the arrival difference is the flat skew target. Each level times its
ports against its own mean, and flat the two means differ by what the tree leaves between
them.

The parts are estimated with the slow-corner libraries at 5% derate and the platform's wire
parasitics. A repeated wire with a BUFx8 every 100 um took 85 ps per 100 um on M6, 103 ps on M4
and 115 ps on the platform's default wire estimate. The band's long nets run on M4 and M6, so
100 ps per 100 um is used. A register's clock to output is about 150 ps into 100 um of wire, a
scan flop's setup is about 60 ps and a port buffer about 40 ps.

Distances come from the floorplan. The groups' band pins lie between 50 and 155 um along the
group's north edge, and the top region spans 425 to 585 um of the 1010 um die. The farthest
band pin from the top region is the west end of group 0's pins (and the east end of group 3's),
372 um from the region's edge, and up to 28 um of band height is added. A top register in the
top region therefore reaches the farthest group pin through about 400 um of wire.

.. list-table::
   :header-rows: 1
   :widths: 26 30 11 11 11 11

   * - Group ports
     - Top's part, estimated
     - Group delay
     - Group's part
     - Group's part after placement
     - Margin
   * - ``dist_*``, ``cfg_select``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``,
       ``servo_frame`` (inputs)
     - Register in the top region, 150 + 400 = 550
     - 650
     - 220
     - 123
     - 97
   * - ``rst_n`` (input)
     - Register within 150 um of the pin, 150 + 150 = 300
     - 350
     - 520
     - 466
     - 54
   * - ``cred_*``, ``cfg_ack``, ``cfg_rdata`` (outputs)
     - 400 um of wire to a register in the top region, 400 + 60 = 460
     - 550
     - 320
     - 240
     - 80
   * - ``vid_*`` (outputs)
     - Top port buffer and 2 um of wire, 50, plus the top's 380
     - 530
     - 340
     - 231
     - 109
   * - ``scan_in``, ``scan_out`` in ``func``
     - Tenth of the cycle
     - 100
     - 
     - 
     - 
   * - ``scan_in``, ``scan_out`` in ``shift``
     - The top's 3000, plus about 520 um between the top's scan pins and the group's north
       edge, rounded up
     - 4000
     - 
     - 
     - 

The group's part is what remains of the cycle after the group delay, the uncertainty and the
100 ps for the arrival difference. The figures after placement were read on the first placed
partition, with ideal clocks and before port buffering. ``rst_n`` is the tightest, because the
synchronous reset enters the data logic of several thousand registers. Its budget asks the top
to place the group's reset register (``group_rst_n`` of that group) within about 150 um of wire
of the group's pin, which a register in the top region could not meet for groups 0 and 3. The
other band ports leave the top room for a register anywhere in the top region. The split
leaves about 50 to 100 ps of margin on each side of every band port.

All partition minimums are 0. Hold across the boundary is judged at the top on the partition's
views, and by the flat timing of both levels.

Flow-only port margins
----------------------

The port budgets count from the clock pin of the register at the mean clock arrival. In the
top's own timing, with the groups as hardened views, that register is one of the top's. In the
flat timing of both levels the groups' registers move the mean, and the reference is a group's
register, whose tree ends earlier than the top's registers behind their clock gates. Port paths
then read less hold, and the outputs less setup, flat than in the flow. The stages that repair
the routed top therefore read flow-only constraints with more margin on the ports concerned, and
sign-off and the hand-off read the functional constraints alone.

- The base top's last repair stage (``flow/settings/iquitos_cri/port_margin.sdc``) gives the
  core clock's scan inputs 35 ps more hold margin. On the layouts of run R18 ``scan_in[18]``
  read -8.2 ps of hold flat and ``scan_in[17]`` +7.2 ps, where both kept the flow's margin.
- The I/O ECO revision's repair (``flow/settings/iquitos_cri/eco_margin.sdc``, I/O ECO revision,
  Flow) gives the AXI inputs 35 ps more hold margin and the AXI outputs 60 ps more setup margin.
  On R18's layouts the outputs read 77 ps less setup and the inputs 37 ps less hold flat than in
  that stage.
- The grade's top has its own, described under The 1.2 GHz grade.

The margins were set from those figures (run R19), not derived.

Crossings and asynchronous inputs
=================================

Every crossing and asynchronous input keeps a maximum delay, without clock latency, in place
of its setup check, and its hold check is removed. No path is cut outright and no clock groups
are declared, so every such path stays bounded.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Paths
     - Bound
     - Reason
   * - From ``ecu_fsync[3:0]``
     - 300
     - Each input is synchronized by ``sync_2ff``. The bound keeps the first stage beside the
       east-edge pins and under half a cycle from them, so an edge that changes at a falling
       ``clk`` edge is sampled at the next rising edge.
   * - From ``rst_n`` and ``reg_rst_n``
     - 1000
     - The resets are asserted asynchronously and released through ``reset_sync``. The bound
       keeps each synchronizer, and in ``shift`` the bypass behind it, within one core cycle of
       its pin.
   * - ``reg_clk`` to ``clk``
     - 1000
     - Request level, address, write data and write flag of the register bridge. The fields are
       held while the request passes ``sync_2ff``, and within one core cycle they settle before
       the synchronized request is seen.
   * - ``clk`` to ``reg_clk``
     - 1000
     - Acknowledge level, read data and core reset status. The read data is held while the
       acknowledge passes ``sync_2ff``, and the same bound keeps it ahead of the synchronized
       acknowledge.

The register port registers sit at the east edge and the core half of the bridge in the top
region, about 430 um apart. With clock to output and setup, such a path takes about 640 ps of
the 1000 ps bound.

Exceptions
==========

Every exception in the constraint files is listed here. Each has its reason in a comment
directly above it. The partition has no exception besides its case analysis.

.. list-table::
   :header-rows: 1
   :widths: 12 46 42

   * - Level
     - Exception
     - Reason
   * - both
     - ``set_case_analysis`` on ``scan_en`` and ``test_mode``, per mode
     - See Modes.
   * - top
     - ``set_max_delay -ignore_clock_latency -from ecu_fsync[*] 300``
     - Asynchronous input, see Crossings.
   * - top
     - ``set_false_path -hold -from ecu_fsync[*]``
     - No hold relation to an asynchronous input.
   * - top
     - ``set_max_delay -ignore_clock_latency -from {rst_n reg_rst_n} 1000``
     - Asynchronous resets, see Crossings.
   * - top
     - ``set_false_path -hold -from {rst_n reg_rst_n}``
     - No hold relation to an asynchronous reset.
   * - top
     - ``set_max_delay -ignore_clock_latency`` between ``reg_clk`` and ``clk``, each way, 1000
     - Register bridge crossings, see Crossings.
   * - top
     - ``set_false_path -hold`` between ``reg_clk`` and ``clk``, each way
     - The clocks have no phase relation.

There is no multicycle path and no false path inside one clock.

The 1.2 GHz grade
=================

The grade (``stream_group_1200mhz``, ``iquitos_cri_1200mhz``) has its own constraint files of
the same layout, with ``clk`` at 833 ps. Uncertainties, derates, drive and load are those of
the base revision, and so are the top's port budgets in ps (AXI 400, video 380, register port
4500), since the host fabric's and the PHY's delays do not scale with the core clock.
``reg_clk`` and the shift mode stay at 10 ns. The bounds of the crossings and of the reset pins,
one core cycle, become 833. The fast launch of every band input lets the partition drop the
hold cells that release 1.1 put behind its pins, and the grade's partition budgets are derived
below.

Top
---

The scan ports of chains 0 to 18 keep a tenth of the cycle (83 ps) outside in ``func``, as in
the base revision. The grade's first top layouts gave them none, for fear that a group's chain,
which runs from the top's scan pins under the top region to the group's north pins (up to
460 um), would not fit; sign-off's sdc check refuses a budget with no time outside (run S25),
and those paths met setup by +186.7 ps or more there, so 83 ps fits. In ``shift`` their
budgets are unchanged.

The top's last repair stage reads flow-only constraints
(``flow/settings/iquitos_cri_1200mhz/port_margin.sdc``): the functional ones with 15 ps more
hold margin on the AXI inputs and 60 ps more setup margin on the AXI outputs. Sign-off and the
hand-off read the functional constraints alone. The port paths are timed from a reference
register, and each view of the layout takes a different one:

- The AXI read registers sit at the end of a long branch of the top's tree. In S25 sign-off,
  with one corner loaded and its own extraction, read their hold 15 to 17 ps worse than the
  flow (``axi_rresp[1]``: +4.3 ps against +21.5 ps; it clocked the register 18 ps later
  against its reference register), and the flat timing of both levels another 6.3 ps worse
  (-2.0 ps), since its mean clock counts the groups' registers too.
- In the first layout of run R16, the flat timing's reference register was a group's, which
  shares less of the tree with the AXI registers, so that less reconvergence pessimism was given
  back (11 ps against the flow's 39 ps): ``axi_araddr[30]`` read +42.9 ps in the flow,
  +58.2 ps in sign-off and -8.9 ps flat. Its first repair with these
  constraints, which added the inputs' hold cells alone, took another 10 ps from it.

Paths between registers see the tree's differences at both ends and get no more margin.

The same stage leaves ``test_mode`` free, so that it times and repairs the resets' test bypass
as shift mode does. The functional constraints hold ``test_mode`` at 0, which hides the path
from ``reg_rst_n`` through the bypass to the register bridge, and that path missed the 833 ps
bound by 23.4 ps in shift mode (run S41). With both modes in the stage it passed by 133.7 ps
or more (S47).

The AXI budget of the base pins (120 to 250 um along the north edge) is worked out as follows.
An input has 833 - 400 - 30 = 403 ps from its pin to the setup of its register, and an output
the same from its register's clock to the pin.

.. list-table::
   :header-rows: 1
   :widths: 50 16 16

   * - Share of 403 ps (SS, 5% derate)
     - Input
     - Output
   * - Port buffer
     - 40
     - 40
   * - Register's setup, or its clock to output
     - 60
     - 60
   * - Wire left, at 100 ps per 100 um
     - 303
     - 303

A register therefore has to lie within about 300 um of wire of its pin. The registers held
under the I/O ECO's pins in the base revision lie 310 um and more from the west-most base pin,
so the grade has no such region. Its floorplan leaves the AXI registers to the timed placement,
which puts each one where its port path and its path into the reorder buffer, the fetch
scheduler or the read master both fit. The run from an AXI register to the reorder buffer is
then a path between registers of 833 - 30 = 803 ps. Where the registers came to lie and the
ports' slack are in the run records of the grade's top.

Partition
---------

The cycle is shared as in release 1.0, with 833 ps in place of 1000. The top's parts follow
from the grade's floorplan, in which each group's bus port registers (``dist_*`` and
``servo_frame``) are held in the band halfway between the top region and the middle of the
group's pin span, the settings bus registers (``cfg_*``, shared by the four groups) in the
middle of the band, and each group's reset register right over the group's ``rst_n`` pin.

.. list-table::
   :header-rows: 1
   :widths: 26 30 11 11 11 11

   * - Group ports
     - Top's part, estimated
     - Group delay
     - Group's part
     - Group's part, placed and routed
     - Margin
   * - ``dist_*``, ``servo_frame``, ``cfg_select``, ``cfg_write``, ``cfg_addr``,
       ``cfg_wdata`` (inputs)
     - Settings register in the band's middle to the farthest pin, 150 + 400 = 550; the bus
       registers halfway reach their group through up to 240 um, 150 + 240 = 390
     - 550
     - 153
     - 198
     - -45
   * - ``rst_n`` (input)
     - Register right over the pin, its clock to output and 10 um, about 80, and its scan
       neighbour's load
     - 200
     - 503
     - 475
     - 28
   * - ``cred_*``, ``cfg_ack``, ``cfg_rdata`` (outputs)
     - 400 um of wire to a register in the top region, 400 + 60 = 460
     - 450
     - 253
     - 282
     - -29
   * - ``vid_*`` (outputs)
     - The top's 380, and the top's port buffer in the rows under the group, about 3 um from
       both pins
     - 400
     - 303
     - 372
     - -69
   * - ``scan_in``, ``scan_out`` in ``func``
     - Tenth of the cycle
     - 83
     - 
     - 
     - 
   * - ``scan_in``, ``scan_out`` in ``shift``
     - As in release 1.0
     - 4000
     - 
     - 
     - 

The group's part is 833 - 30 - 100 less the group delay, and the placed and routed figure is
what the grade's partition used of its own budget (run R14: 833 - 30 - group delay - slack).
Three classes take more than their part, so they borrow from the 100 ps held back for the
difference between the levels' mean clock arrivals. The grade's tree leaves less than that, and
the top's timing on the partition's views, which sees the real arrivals, and the flat timing of
both levels decide (runs R15, S25, R16 and S25b).

The band inputs and ``rst_n`` have a minimum input delay of 25 ps. It is the top's fastest
launch: the clock to output of an LVT scan flop at FF, 27 ps into its inverter, with the early
derate and no wire, rounded down for flops that the repair gives another threshold voltage.
With a minimum of 0, as in releases 1.0 and 1.1, the partition mended at its own pins hold that
the top's wire already covers, with delay cells that took the setup budget: 121 of them behind
the band inputs in release 1.1, 65 in the grade (run R14). Band outputs keep a minimum of 0.

The video outputs have a minimum output delay of -80 ps. The group's registers are clocked up to
80 ps ahead of the top's mean at FF, and the top's only room for cells on the video nets is the
three rows under each group, where its port buffers stand. The partition holds each video word
that long past its own clock, with 147 delay cells (run R14). Hold across the boundary is judged at
the top on the partition's views and by the flat timing of both levels.

Known limitations
=================

With ``scan_en`` or ``test_mode`` held at 1, the timer passes no rising edge through the
ICG cells, so the registers behind clock gates go untimed in ``shift`` reports of the flow.
Sign-off times them. Shift paths through gated registers must therefore be judged from the
sign-off run, not from the flow's reports.

The partition's budgets rest on estimated wire delays and on the first placement of the
partition. The top's part is not yet measured on a placed top.
