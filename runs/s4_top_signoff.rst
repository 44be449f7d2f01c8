=====================================
S4: whole sign-off of the top level
=====================================

``signoff run signoff/iquitos_cri.toml --record`` was started at commit ``e4b9d0d`` on the top
of run R8 (layout of commit ``2ad6332``) with the group of run R8 as its hardened partition. It
was still running when this record was written, and the checks below are those that had
reported by then (18 of 33, after 17 minutes).

.. code-block:: text

   PASS  structure    7 of 7 items passed, 50 s
   PASS  grid         7 of 7 items passed, 164 s
   FAIL  crossings    2 of 3 items passed, 514 s
     fail unlisted/func: 84 crossings with no [[crossing]] entry: reg_rst_n (asynchronous) to
          u_port_reset_sync.stage2 (reg_clk), rst_n (asynchronous) to u_core_reset_sync.stage2
          (clk), rst_n (asynchronous) to u_port_core_status.stage2 (reg_clk) and 6 more
   FAIL  electrical   7 of 13 items passed, 1012 s
     fail slew/func/SS: 22 pins over; worst _33126_/B1 0.7767 ns (at most 0.32),
          _33163_/A3 0.7551 ns (at most 0.32)
     fail slew/func/TT: 6 pins over; worst u_group0/scan_en 0.5241 ns (at most 0.3033)
   PASS  slack        42 of 42 items passed, 1021 s

Timing in both modes, with the group timed by its views:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +37.6 ps
     - +184.2 ps
     - +208.4 ps
     - +31.6 ps
     - +19.7 ps
     - +12.6 ps
   * - ``shift``
     - +136.6 ps
     - +184.2 ps
     - +208.4 ps
     - +31.6 ps
     - +19.7 ps
     - +12.6 ps

Total negative slack is 0 in every mode and corner. The video outputs, which missed hold by
35.3 ps in run R1, meet output hold by +74.4 ps at FF and output setup by +188.9 ps at SS.

Misses
======

The crossings of the register bridge and the two resets have no entry in the configuration.
They are the design's own, drafted by the check in its ``crossings/unlisted.toml``, and are left
to the configuration's owner.

The slew misses lie on nets that switch only in test: the inverse of ``test_mode``, driven by
an ``INVx1`` into three gates, and ``scan_en`` into the groups. Both modes hold these inputs constant, so no repair step saw them. Hold cells in front
of the AXI read-data registers, which now sit 200 um from their pins, also drive long wires at
up to 0.477 ns. The repair stage now lifts the test controls' case analysis, counts slew
violations and repairs them on the extracted wires (commit ``bb735d3``).

The levels check is expected to fail, since the partition's run S3 ended FAIL.
