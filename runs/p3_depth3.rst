=========================================
P3: placement of both levels at depth 3
=========================================

Both levels were synthesized and placed from the RTL at ``STAGING_DEPTH`` = 3 (commit
``232388d``), with the group at a target density of 0.55 and the top at 0.62. Timing is the
placer's estimate at SS with ideal clocks. Congestion is from a global route of the placement
with the flow's 25% layer adjustment, overflow allowed, and counted per region.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``stream_group``
     - ``iquitos_cri``
   * - Placed cells (scan flops)
     - 27,876 (6,443)
     - 44,949 (11,307)
   * - Setup WNS, TNS at SS
     - -17.7 ps, -62.8 ps
     - -20.3 ps, -110.1 ps
   * - SLVT share
     - 9.5%
     - 3.6%
   * - Utilization, all rows
     - 49.8%
     - 16.5%
   * - Tracks over the adjusted capacity
     - 609 (south strip 313, SRAM row 278)
     - 61 (band 58, top region 3)

Group utilization by region:

.. list-table::
   :header-rows: 1
   :widths: 30 20

   * - Region
     - Utilization
   * - North strip
     - 48.7%
   * - South strip
     - 50.4%
   * - Beside the start banks
     - 53.3%
   * - Pin channels 0 to 4
     - 48.8%, 37.9%, 47.9%, 53.9%, 39.0%
   * - SRAM row, all
     - 49.5%

Every region lies within the 53% start plus 2 points, which answers review finding R5. The
fullest region is pin channel 3 (53.9%), and the south strip, which the plan feared most,
holds 50.4%. The overflow counts are against the capacity less the 25% adjustment. The south
strip and the SRAM row carry the crossbar's read buses, which is where the router later spent
its effort, and both levels then routed with no violation (run R1).

In the group the setup misses at placement end at the buffer manager's bank address
(-17.7 ps) and at two release timers' accumulator and target registers. All were closed by the
clock tree and repair stages.

.. figure:: images/p3_stream_group_placed.png

   ``stream_group`` placed at depth 3 (commit ``232388d``).

.. figure:: images/p3_iquitos_cri_placed.png

   ``iquitos_cri`` placed at depth 3 (commit ``232388d``), with the AXI pins in the west quarter
   of the north edge and the top's logic in the band and the top region.
