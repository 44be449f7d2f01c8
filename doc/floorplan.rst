=========
Floorplan
=========

The die is a strip between the host fabric on the north side and the serializer PHY row on
the south side. From west to east it holds group 0, a 12 um channel, group 1, the top region,
group 2, a 12 um channel and group 3. A routing band runs along the north side over the whole
length. The top region sits in the middle, so the longest distribution bus spans half the
strip, the clock trunk is symmetric, and the AXI registers are close to both AXI pin
positions.

The sizes below are derived from the data flow and from the ASAP7 track and cell data. Cell
areas are estimates from the planned cell counts until the first synthesis replaces them,
with 0.29 um² for a flop (DFFHQNx1), 0.09 um² on average for other cells and 0.10 um² for a
hold delay cell (HB4xp67).

Stream group
============

SRAM row
--------

The ten SRAMs of a group form one row of five facing pairs. In each pair the west macro is
mirrored, so both pin edges face a shared channel that holds the pins' wiring, the bank
registers and their hold cells. The two half-height start-time banks form the middle pair, at
the top of the row, with the buffer manager in the 42 um below them.

The channel is 6 um wide. The macros block M1 to M4 only, so the long vertical runs of read
data (256 nets a pair, leaving to the south) and write data (148 nets a pair, from the north)
use M5 over the channel and over both macros, about 39 um of M5 a pair. The channel itself
only has to take the M4 pin stubs, their vias and the hold cells, which fill 8% of the
4 um of rows left between the 1 um halos.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Width item
     - um
     - Note
   * - 5 pairs x (2 x 16.72 + 6)
     - 197.2
     - Macros and pin channels
   * - 4 gaps between pairs
     - 5.8
     - About 1.45 um each
   * - Edge margins
     - 2.0
     - 1 um each side
   * - Group width
     - 205.0
     -

Strips and regions
------------------

The row is 84 um tall. The height of each strip above and below it follows from the cells it
holds at 53% utilization, or from its routing where that is larger. The south strip is the
region that sets the group height, because the crossbar, staging FIFOs, formatters and
timers must sit next to the video pins and inside the release latency.

.. list-table::
   :header-rows: 1
   :widths: 18 36 12 12 10 12

   * - Region
     - Units
     - Cells (um²)
     - Area (um²)
     - Use
     - Height at 53%
   * - North strip
     - ``ingress_assembler``, ``group_csr``, write registers
     - 510
     - 203 x 8
     - 32%
     - 4.8 um
   * - Beside the start banks
     - ``buffer_manager``, ``start_time_store``
     -
     - 39.4 x 42
     -
     -
   * - Pin channels
     - hold cells
     - 130
     - 5 x 4 x 84
     - 8%
     -
   * - South strip
     - ``read_crossbar``, ``staging_fifo``, ``pixel_formatter``, ``release_timer``
     - 2,310
     - 203 x 20
     - 57%
     - 21.5 um

The region beside the start banks has no estimate from the planned counts, because the
start-time store holds 830 flops and synthesizes alone to 2,824 cells and 426 um², against
800 cells in the first plan.

A placement of the group at ``STAGING_DEPTH`` = 4 (28,954 cells and 4,443 um² of cell area,
17% above the first estimate of 3,800 um²) measured 52.8% over all rows and 50.1% to 54.7% in
each region. The placer spreads cells across region borders and into the pin channels, so the
measured regions are more even than the estimate, which assigns each unit to one region. The
region beside the start banks (54.2%) and three pin channels (53.1% to 54.7%) were above the
53% start.

The north strip is set by routing, not by cells. It carries the line-buffer write bus
(128 data bits and the address and enables of ten banks, about 300 nets) along the row on
M2, M4 and M6. These have about 44 usable horizontal tracks per micron, so the bus needs
about 7 um, and the remaining micron keeps the group's north pins and their input
registers clear of it.

``group_csr`` belongs in the north strip beside the settings pins, not beside the start
banks. The placer is left to put it there.

At ``STAGING_DEPTH`` = 4 the south strip is estimated at 57% in 20 um, above the 53% start.
At depth 3 the estimate falls to 50%, because each depth step is 512 flops and about 1,500
other cells across the four streams. The first synthesis decides between depth 3 and a
taller strip (21.5 um at depth 4). Every region is checked against 53% after placement, not
only the group average. Since the reader's mend (run M15) the depth is 4 again, and each
stream's capture register of the crossbar stands in the pin channel of its own bank pair. The average over the group is lower (about 35%) because the pin
channels are routing space.

The clock tree, the clock gates and the hold cells of the SRAM inputs come after the first
placement, and many of them stand in the pin channels, next to the flops and macro pins that
they serve. Global placement therefore sees each channel under a placement blockage of 80%
density (``CHANNEL_DENSITY``), so the channels leave placement at 41% to 44% and the other
regions at 51% to 52%. The blockages are removed before legalization, because the legalizer
takes the fixed end and tap cells under them for faults. On the final layout of run R11 the
channels hold 42% to 48% of their rows and the other regions at most 53.7%. The layout of run
R9 had filled the channel between the start banks to 58.7%.

Group height
------------

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Height item
     - um
   * - South strip
     - 20
   * - SRAM row
     - 84
   * - North strip
     - 8
   * - Edge margins
     - 2
   * - Group height
     - 114

Top level
=========

Routing band
------------

Groups route no higher than M6 and M7 runs north to south, so the buses along the strip
cannot pass over the groups. They run in a band along the north side on the horizontal
layers M2, M4 and M6, with their pipeline registers and repeaters placed in it.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Layer
     - Track pitch (um)
     - Tracks per um
     - Use in the band
   * - M2
     - 7 tracks in 0.27
     - 22.2 (one is the rail)
     - Local wiring of band cells, reserve
   * - M4
     - 0.048
     - 20.8
     - Long nets, less one track per cell row for rail vias
   * - M6
     - 0.064
     - 15.6
     - Long nets, less the top's supply straps

The top's M6 supply straps (a VDD and VSS pair of 0.288 um every 5.4 um, with their spacing)
take about 14% of the M6 tracks, and the via stacks from the rails to the M5 straps take one
M4 track per cell row (18%). With the router's 25% layer adjustment on top, M4 and M6 give
22.9 usable tracks per micron of band height. The fullest section is over group 1 in the base
revision.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Nets in the section over group 1
     - Count
   * - AXI address and read data (all AR and R signals)
     - 326
   * - Group 0 and group 1 (distribution 69, credit 4, settings select, acknowledge and read
       data 10, strobe, reset, four scan chains in and out, clock), 94 each
     - 188
   * - Shared settings write bus (41) and the two test enables
     - 43
   * - Total
     - 557

The section needs 557 / 22.9 = 24.3 um. The band is 28 um, which gives 641 tracks, so the
fullest section uses 87% of M4 and M6 and leaves M2 (about 470 tracks) for the band's own
cells. In the ECO revision the AXI nets leave this section, and it carries 231 nets. The
section over group 2 carries the buses of groups 2 and 3, the settings bus, the register port
(81 nets) and the four frame-sync lines, 316 nets in all.

Die outline
-----------

The top region is 160 um wide and holds the two reorder buffer SRAMs (33.25 x 84 um) facing
a shared channel, with the AXI master, rescaler, servo, distributor and settings logic. By
the estimate its own logic fills less than a third of the region, so its width is set by
the reorder pair and the clock root, not by utilization.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Width item
     - um
   * - Four groups
     - 820
   * - Two channels between groups
     - 24
   * - Top region
     - 160
   * - Die edge margins
     - 6
   * - Die width
     - 1,010

The die is 146 um tall: a group (114 um), the routing band (28 um) and 2 um margins at the
north and south edges. The aspect ratio is about 6.9:1.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Pins
     - Edge
     - Place
   * - ``axi_*``
     - north
     - Base revision: west quarter, near its east end. ECO revision: centered.
   * - ``vid_*`` of group g
     - south
     - Under group g, each stream under its quarter of the group
   * - ``clk``, ``rst_n``, ``scan_*``, ``test_mode``
     - south
     - Under the top region
   * - ``reg_*``, ``reg_clk``, ``reg_rst_n``, ``ecu_fsync``
     - east
     -
   * - Group ``dist_*``, ``cred_*``, ``cfg_*``, ``servo_frame``, ``clk``, ``rst_n``,
       ``scan_*``
     - group north
     -
   * - Group ``vid_*``
     - group south
     -

The AXI registers sit in the top region under the ECO's centered pin position. In the base
revision they are reached through about 270 um of buffered wire inside the 400 ps budget.
The ECO then moves the pins over the registers and removes those buffer chains, so the
frozen flops need not move.

Clock tree
==========

``clk`` enters at the middle of the south edge. The root sits in the top region, and a trunk
runs along the routing band to the ``clk`` pin of each group. The targets are 100 ps of skew
and 595 ps of insertion delay, measured flat across both levels at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - Segment
     - Estimate (ps)
     - Basis
   * - Pin to root
     - 60
     - About 70 um and one buffer
   * - Root to the pin of group 0 or 3
     - 280
     - About 400 um on M6 and M7, BUFx4 every 200 um, 70 ps per 100 um at SS
   * - Group pin to leaf
     - 250
     - About 7,000 sinks, four buffer levels
   * - Insertion delay
     - 590
     - Against 595

The trunks to groups 1 and 2 are about 200 um long and are padded to the arrival at groups 0
and 3, and the top's own leaves are balanced to the groups' mean leaf arrival. The groups are
identical, so their internal trees have the same insertion delay. The 100 ps of skew is then
shared as about 40 ps inside a group and 60 ps between the group pins and the top's leaves.
Port registers of both levels sit near the mean arrival, so port budgets see no more than
half the skew.

Power grid
==========

Groups use followpin rails on M1 and M2, M5 straps over the SRAMs (whose supply pins are M4
stripes) and M6 straps that are the block's supply pins. The top adds M7 straps that join the
groups' M6 to an M8 and M9 mesh, which is fed from the bump pads that the Integration notes
list. M8 and M9 carry no signals at the top. M8 straps run along the strip, 2 um wide and 1 um
apart with the rails in turn. M9 is a set of five 2 um fingers under each bump column, which
also form the column's slotted pads. Over each group the M7 straps are placed from the group's
origin, with a VDD and VSS pair on its centre line, and elsewhere from the die's.

The static drop limit of 3% per rail is shared as 0.5% inside a group and 2.5% at the top,
because the top's mesh carries the current of all four groups and its own over the length of
the strip, while inside a group the current path from an M6 pin to a cell spans at most half
a strap pitch. A rail fed from M5 straps 2.16 um apart, at 2 uA/um² of cell current (an
estimate for the south strip), drops about 20 uV, so most of the group's share is spent in the
straps and vias. A strong clock buffer in a narrow channel between SRAMs, with one core strap
in reach, is the exception (The 1.2 GHz grade).

At the top the drop was made where the current enters and where it reaches each group. With
one bump feeding a point of a 1.6 um M9 strap, the strap's own resistance took most of the
top's share (run S8). The drop left after the pads sits between the bump columns and the
groups' M6 pins. Sign-off draws each group's current from its M6 pins along the group's centre
line, so the M6 between that line and the nearest M7 joins counted for up to 7 mV on the
groups whose centre fell between two joins. The group-aligned M7 straps remove that difference
between the copies (run R12).

The 1.2 GHz grade
=================

The grade keeps the partition's floorplan, and the top's outline, pins, group row, channels,
top region and band. Each level's floorplan takes every signal pin from release 1.1's routed
layout of the base revision, and its stage stops if a pin's shape differs. The grade differs
in these points:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Grade
   * - Groups
     - Placed 0.98 um higher (at 2.98 um), which keeps the band at 28.01 um and leaves three
       rows under each group, outside its 1 um halo. The rows are put back after the cutting of
       rows around macros, with an end cell at each end and a tap cell every 25 um. They hold
       the buffers of the video ports, between the group's pins and the top's.
   * - AXI registers
     - Not held in a region. The ECO region of the base revision lies 310 um and more from the
       west-most base pin, beyond the 403 ps that an AXI port path has (Timing constraints, The
       1.2 GHz grade).
   * - Settings bus registers
     - Held in the band's middle, 60 um wide, halfway between group 0's and group 3's pins.
   * - Bus and frame strobe registers
     - Each group's ``dist_*`` and ``servo_frame`` registers held in the band halfway between the
       top region and the middle of the group's pin span, 60 um wide.
   * - Group reset registers
     - Each ``group_rst_n`` register held within 8 um of its group's ``rst_n`` pin, as the
       strongest scan flop.
   * - Channels between groups
     - Closed to placement, end cells aside, since the AXI buffers crowding the band over the
       west channel otherwise spill into it and its mouth runs out of tracks.
   * - Partition's core grid
     - M5 straps every 2.7 um, half the base's pitch. With the base's 5.4 um a BUFx12f clock
       buffer at the east end of the channel between line banks 4 and 5, 2 um from the
       channel's one strap, dropped 0.57% on VSS at 1.2 GHz, over the partition's 0.5% (run
       S43), where the rails' resistance had been taken as negligible. At 2.7 um the drop is
       0.27% (run R21).
