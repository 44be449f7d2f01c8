=====================================================
R1: first routed layouts, hold miss on video outputs
=====================================================

Both levels were taken from the depth-3 placement (run P3, commit ``232388d``) through the
clock tree, routing and fill to GDS. The group's timing views for the top were written from
its clock tree stage. The flow's route stage reported, at both corners in one session:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Setup WNS at SS
     - Hold WNS at FF
     - Hold TNS at FF
   * - ``stream_group``
     - +40.6 ps
     - +11.4 ps
     - 0
   * - ``iquitos_cri``
     - +30.0 ps
     - -35.3 ps
     - -1,508 ps

The router left no violation at either level. The top's hold misses were all on video outputs,
from a group's output register through the group's port to the top's ``vid_*`` port:

.. code-block:: text

   Startpoint: u_group1 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: vid_data[80] (output port clocked by clk)
   Corner: ff
        0.4  177.9 ^ u_group1/clk (stream_group)
      197.5  375.4 v u_group1/vid_data[16] (stream_group)
                   376.1   data arrival time
        2.5  410.1 ^ u_timestamp_rescaler.gathered[86]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                   411.3   data required time
                   -35.3   slack (VIOLATED)

The output budget counts from the mean clock arrival at the top's registers, and at FF that
reference lay 35 to 70 ps after the group's registers. Repair added 4,013 hold buffers before
routing and 461 after it, and still left 81 ends, because it judged that the delay it needed
would cost setup on them.

Diagnosis
=========

Three faults of the flow lay behind the miss, found in runs R2 to R4.

* The group's views were timed on estimated wires at the clock tree stage, so the top balanced
  its tree against an insertion delay that the routed group did not have.
* The group's video registers drive their ports through the scan flops' output inverters
  (``INVx1``). With the top's wire and hold cells as load, the slew at the group's port reached
  380 ps at SS, so every picosecond of hold delay at FF cost about three of setup at SS.
* The place and route tool's extraction does not reach its timer, which takes extracted wires
  only from a SPEF. The route stage's figures above, and its repair after extraction, were
  therefore still on estimated wires.

Not checked
===========

Flat skew and insertion were not measured on this layout, and no sign-off run was made on it.
