=========================================================
R8: port buffers on inputs, RTL of ad8a958, final layouts
=========================================================

The group was built again from the RTL of commit ``ad8a958`` (a change to the staging FIFO,
6,467 scan flops where there had been 6,443), with a buffer on every port that switches and a
25% slew margin on the clock gates' test enable (commit ``fb2812b``). The top was built on the
group's new views. After routing, one AXI read-data input of the top had +0.4 ps of hold at
FF, and the repair stage, which now mends hold within half its 10 ps margin (commit
``2ad6332``), added 2,331 delay cells and routed 4,666 nets again, with no router violation
left. These are the layouts of the sign-off runs S3 and S4.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``stream_group``
     - ``iquitos_cri``
   * - Placed setup at SS (estimate)
     - -14.5 ps
     - -46.2 ps
   * - Setup at SS, hold at FF after routing
     - +33.5 ps, +9.4 ps
     - +28.5 ps, +0.4 ps
   * - Setup at SS, hold at FF, final
     - +33.5 ps, +9.4 ps
     - +28.4 ps, +12.9 ps
   * - Router violations
     - 0
     - 0
   * - Tracks over the adjusted capacity
     - 87
     - 274
   * - Cells (no tap, fill or decap)
     - 26,308
     - 41,675
   * - Cell area
     - 4,343 um²
     - 7,333 um²
   * - Delay cells (HB)
     - 2,277
     - 5,693
   * - SLVT share
     - 8.2%
     - 8.7%
   * - Worst test-enable slew at SS
     - 311 ps (limit 320)
     -
   * - SRAM inputs, worst hold at FF
     - +14.1 ps
     - +24.1 ps

The flat figures on the flow's SPEF files of both levels:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS
     - FF
   * - Flat setup, func
     - +28.4 ps
     - +208.4 ps
   * - Flat hold, func
     - +31.7 ps
     - +9.4 ps
   * - Flat clock skew
     - 65.4 ps
     - 58.9 ps
   * - Flat insertion delay
     - 503.5 ps
     - 345.9 ps

The repair stage spends delay cells freely, because it mends every end within its 10 ps margin
once one end lies within half of it. The top's 5,693 delay cells are about 14% of its cells.

.. figure:: images/r8_stream_group_final.png

   ``stream_group`` routed (run R8, commit ``fb2812b``).

.. figure:: images/r8_iquitos_cri_final.png

   ``iquitos_cri`` routed (run R8, commit ``2ad6332``).
