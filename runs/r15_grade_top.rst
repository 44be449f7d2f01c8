=============================================
R15: the 1.2 GHz grade's top, laid out afresh
=============================================

The grade's top (``make top-1200mhz``) is synthesized at 833 ps against the grade partition's
views and laid out on release 1.1's base floorplan, with every signal pin taken exactly from
release 1.1's routed base top. Fourteen builds led to the layout that sign-off judges. Each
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
     - sign-off's electrical check: 320 video ports without a buffer
   * - 12
     - Video ports buffered again; groups 1 um higher
     - -167.2
     - -225.1
     - -195.9
     - video ports: no rows under the groups
   * - 13
     - Three rows under each group, with end and tap cells
     - -176.4
     - +5.5
     - +6.3, hold +20.2
     - floorplan check: band 27.99 um
   * - 14
     - Groups at 2.98 um, band 28.01 um
     - -141.7
     - -29.9
     - +19.2, hold +19.4
     -

Causes and fixes
================

Video ports
   The top's video pins lie right below each group's, but the cutting of rows around the
   groups left no row under them, so the port buffers that the flow gives every output could
   only be placed in the band or a channel, and the wire to them and back cost 348 ps against
   a share of 220 (``u_group0/clk`` to ``vid_data[18]`` at -127.7). The repair then judged the
   target out of reach and stopped early on every path. Builds 4 to 11 kept the top's video
   nets without a buffer, which met timing, but sign-off's electrical check asks for a buffer
   at each port and failed 320 ports (partial run on build 11). The groups now stand 0.98 um
   higher than in the base revision, and the floorplan puts back three rows under each group,
   outside its 1 um halo, with an end cell at each end and a tap cell every 25 um. All 320
   video port buffers are placed there, between the group's pin and the top's. The band keeps
   28.01 um. The partition holds its video words 80 ps past its own clock for the hold that the
   top's mean clock asks (run R14), decided while the top had no cell on these nets.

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
   the AXI inputs meet their 400 ps budget in the final build.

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

   * - Figure (build 14)
     - Placed
     - Tree and repair
     - Routed, repaired
   * - Setup WNS at SS
     - -141.7
     - -29.9
     - +19.2
   * - Hold WNS at FF
     -
     - +20.0
     - +19.4
   * - Router violations
     -
     -
     - 0

After the tree only the servo's multiply missed (-29.9 ps, 17 ends), and the repair on global
routes closed it. Cells 39,002 (release 1.1's base top: 37,025), SLVT 13.2% (11.4%), delay
cells 998 (850). Port timing at SS (AXI with the base revision's 400 ps budgets):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - After placement, ideal clocks, before repair
     - Routed, the flow's extraction
   * - AXI inputs
     - +88.9
     - +72.5
   * - AXI outputs
     - -78.9
     - +41.1
   * - Video outputs
     - +48.4
     - +16.0

The read master's registers lie between 191 and 568 um (median 316). The floorplan check passes
on the routed layout, with 0 misses.

The repair gave cells of the late paths the SLVT flavour by their slack. The SLVT cells on the
275 setup paths within 60 ps of the clock, counted once each in the flow's routed timing, lie
mostly before these ends:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Ends
     - SLVT cells
   * - ``u_timestamp_rescaler.product_part`` (rescaler multiply)
     - 131
   * - ``u_fetch_scheduler.segment_credit``
     - 92
   * - ``axi_araddr`` (AXI address outputs)
     - 67
   * - ``u_fetch_scheduler.outstanding``
     - 62
   * - ``u_drift_servo.strobe_source``
     - 48
   * - ``u_reorder_buffer.head_count``
     - 39
   * - ``u_fetch_scheduler.start_credit``
     - 37
   * - ``u_drift_servo.product`` (servo multiply)
     - 36

.. image:: images/r15_iquitos_cri_1200mhz_floorplan.png

The picture (``make picture-1200mhz``) shows the four groups with their SRAMs, the top region
with the reorder buffer pair, and the routing band along the north edge.
