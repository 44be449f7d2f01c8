=============================================
R15: the 1.2 GHz grade's top, laid out afresh
=============================================

The grade's top (``make top-1200mhz``) is synthesized at 833 ps against the grade partition's
views and laid out on release 1.1's base floorplan, with every signal pin taken exactly from
release 1.1's routed base top. Eleven builds led to the layout that sign-off judges. Each
change below answers a path, a congestion report or a placement that the build before showed.
Figures are the flow's, setup at SS and hold at FF, in ps.

.. list-table::
   :header-rows: 1
   :widths: 6 44 12 12 12 14

   * - Build
     - Change
     - Placed
     - Tree, setup
     - Routed
     - Limited by
   * - 1
     - Grade constraints; AXI registers moved from the ECO region to 110 to 260 um
     - -64.5
     -
     -
     - scan ports, settings bus
   * - 2
     - Settings bus registers in the band's middle
     - -63.6
     - -46.1
     -
     - multiplies, scan ports
   * - 3
     - Bus registers halfway to each group; synthesis with a 5% higher late derate
     - -123.2
     - -129.1
     -
     - video ports
   * - 4
     - No synthesis margin (it slowed the top: synthesis relaxes a whole clock behind a path that it cannot mend, here the video ports); video nets kept without a buffer of the top's
     - -147.2
     - +3.1
     - global route failed
     - west channel
   * - 5
     - Channels between groups closed to placement; AXI registers at 120 to 250 um
     - -119.7
     - -174.3
     -
     - AXI ID to reorder buffer
   * - 6
     - AXI registers at 120 to 300 um
     - -83.1
     - -377.3
     -
     - scan port to group 0
   * - 7, 8
     - Repair that goes on past ends out of reach; then no full adder cell, and group reset registers as strong scan flops
     - -218.9, -83.8
     - -35.6, -32.1
     -
     - repair taken back after 27 min
   * - 9
     - Repair as before
     - -123.1
     - -196.3
     -
     - frame strobe to group 0
   * - 10
     - AXI registers left to the timed placement; frame strobe registers halfway to each group
     - -119.0
     - +18.9
     - +19.5, hold -14.4
     - video hold
   * - 11
     - Partition's video outputs held 80 ps (run R14), new views, top synthesized again
     - -114.0
     - +0.4
     - +15.2, hold +20.1
     -

Causes and fixes
================

Video ports
   The top's video pins lie 1 um below each group's, but the group covers the rows above them,
   so the port buffers that the flow gives every output could only be placed in the band or a
   channel, and the wire to them and back cost 348 ps against a share of 220. The repair then
   judged the target out of reach and stopped early on every path. The top's video nets are now
   marked to be kept as they are, and the group drives the pins through its own port buffers.
   Because the top can no longer add hold delay there, the partition holds its video words 80
   ps past its own clock (run R14). Before: ``u_group0/clk`` to ``vid_data[18]`` at -127.7.
   After: video setup +28.6, hold met.

West channel
   With the AXI registers over the base pins, their input buffers and repeaters crowded the band
   over the west channel and spilled into it: 749 cells in a channel 12 um wide, whose mouth has
   687 tracks for 1,110 nets (global routing stopped on it). The channels between groups
   are now closed to placement (their end cells excepted).

AXI registers
   A fixed region for all AXI registers either crowded the channel (110 to 260 um) or left the
   registers that feed the reorder buffer's lookup and the fetch scheduler too far from them
   (``read_id`` to ``tag_error``, 23 gates, -174 to -250 after the tree at 120 to 250 um). Left
   to the timed placement, the read master's registers lie between 191 and 575 um (median 316),
   the AXI inputs meet their 400 ps budget with +31.7 and the outputs with +91.4 in the flow's
   routed timing.

Settings bus, bus and frame strobe registers, group resets
   The settings write bus is shared by the four groups, and its registers had been placed over
   group 2, 585 um from group 0's pins (-40.7). They are held in the band's middle. Each group's
   ``dist_*`` and ``servo_frame`` registers are held halfway between the top region and the
   group's pin span, so that both stages of the bus get the same wire. Each group's
   ``group_rst_n`` register is held within 8 um of the group's ``rst_n`` pin, as a strong scan
   flop: as a weak one it drove its scan neighbour's wire with 358 ps of slew (-35.6).

Multiplies
   The rescaler's 32 x 16 and the servo's 25 x 17 multiplies missed by 21 to 46 ps after the
   tree, through chains of the library's full adder, which has one drive strength. Synthesis
   now leaves that cell out. Both multiplies meet without an RTL change.

Scan ports
   In ``func`` a group's chain runs from the top's scan pins under the top region to the
   group's north pins, up to 460 um. With a tenth of the cycle outside these paths missed by up
   to 64 ps. They keep no time outside in ``func`` (Timing constraints, The 1.2 GHz grade).

Repair that goes on
   A repair setting that goes on past ends out of reach was tried in builds 6 and 7. It took 27
   minutes a stage, and its result was taken back as worse than its start. It is not used.

Final layout
============

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Placed
     - Tree and repair
     - Routed, repaired
   * - Setup WNS at SS
     - -114.0
     - +0.4
     - +15.2
   * - Hold WNS at FF
     -
     - +20.0
     - +20.1
   * - Router violations
     -
     -
     - 0

Cells 39,165 (release 1.1's base top: 37,025), SLVT 16.4% (11.4%), delay cells 953 (850). The
flow's routed port timing at SS: AXI inputs +31.7, AXI outputs +91.4, video +28.6.

.. image:: images/r15_iquitos_cri_1200mhz_floorplan.png

The picture (``make picture-1200mhz``) shows the four groups with their SRAMs, the top region
with the reorder buffer pair, and the routing band along the north edge.
