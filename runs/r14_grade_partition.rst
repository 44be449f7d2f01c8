===================================================
R14: the 1.2 GHz grade's partition, laid out afresh
===================================================

The grade's partition (``make group-1200mhz``) is synthesized at 833 ps from release 1.1's RTL
copy and laid out on release 1.1's floorplan, with every signal pin taken exactly from release
1.1's routed partition (the floorplan stage stops if a pin shape differs). Its constraints are
the grade's (Timing constraints, The 1.2 GHz grade): band inputs and ``rst_n`` with a minimum
input delay of 25 ps, ``rst_n`` with a budget of 200 ps from a register over the pin. No RTL
change and no setting of the partition's flow beyond those of release 1.0 was needed.

First build
===========

The first build met 833 ps with nothing tuned. Placement ended 23.5 ps short on the release
timers' accumulators and the buffer manager's flush counters, which the repair after the tree
closed.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage (flow's report)
     - Setup SS
     - Hold FF
     - Delay cells
     - Router violations
   * - Placement
     - -23.5
     -
     -
     -
   * - Tree and repair
     - +44.8
     - +11.9
     - 191
     -
   * - Routed, repaired
     - +39.2
     - +12.1
     -
     - 0

The top then missed hold at FF on the video outputs by 14.4 ps (run R15, build 10): that top had
no cell on the video nets, and the group's registers are clocked up to 80 ps ahead of the top's
mean at FF. Later builds of the top buffer the video ports in rows under the groups, and the
partition's hold margin stays. The partition now holds its video words for that time (minimum output delay of -80
ps), and its video budget counts only the top's short path beside the group's pins (400 ps instead of
430). With -100 ps and 430 ps the partition missed setup on the video outputs by 10 ps, with
-80 ps and 430 ps it kept 9.6 ps; with -80 ps and 400 ps it keeps 31.5 ps.

Final build
===========

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage (flow's report)
     - Setup SS
     - Hold FF
     - Delay cells
     - Router violations
   * - Placement
     - -157.6
     -
     -
     -
   * - Tree and repair
     - +26.9
     - +12.0
     - 301
     -
   * - Routed
     - +28.4
     - +9.4
     -
     -
   * - Repaired on the routed wires
     - +28.5
     - +12.2
     -
     - 0

Sign-off's slack check on this layout (partial run, ``--only slack,electrical``): setup +42.6
ps at SS, hold +9.3 ps at FF, electrical pass. Cells 26,716 (release 1.1: 25,289), SLVT 13.6% of
them (release 1.1: 8.1%), standard-cell utilization 51.4% after placement.

Port paths in the flow's routed timing at SS, against each budget:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Budget
     - Slack, grade
     - Slack, release 1.1 (1000 ps)
   * - ``dist_*``, ``cfg_*`` inputs, ``servo_frame``
     - 550
     - +54.8
     - +41.3 (650)
   * - ``rst_n``
     - 200
     - +128.5
     - +130.9 (350)
   * - ``cred_*``, ``cfg_ack``, ``cfg_rdata``
     - 450
     - +71.1
     - +90.2 (550)
   * - ``vid_*``
     - 400, minimum -80
     - +31.5
     - +183.5 (530)

Delay cells behind the partition's pins, counted by tracing from each port through repeaters
to the first register (finding G2 of the design review):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Ports
     - Grade
     - Release 1.1
   * - Band inputs
     - 65
     - 121
   * - ``rst_n``
     - 0
     - 1
   * - ``vid_*`` outputs
     - 147
     - 0
   * - Band outputs
     - 0
     - 3
   * - Whole partition
     - 522
     - 360

The minimum input delay removed about half of the band inputs' delay cells. The rest sit
before registers on late leaves of the group's tree, whose hold the 25 ps launch does not cover.
The video outputs took 147, for the hold that the top cannot add. The partition keeps more
delay cells in all than release 1.1.

The SLVT cells on the 178 setup paths within 60 ps of the clock, counted once each in the
flow's routed timing, lie mostly before the buffer manager's ``body_left`` (164), ``bank_addr``
(73) and ``queued`` (61), and the release timers' ``accumulator`` (135) and ``target`` (70).

.. image:: images/r14_stream_group_1200mhz_final.png

The picture shows the routed partition: the row of SRAM pairs, the input registers and write
side above it, and the crossbar, FIFOs, formatters and video registers below.
