==========================================
R7: SLVT trunk, layouts for sign-off
==========================================

The group was placed again at a density of 0.52 (commit ``5d5f638``), and the top's tree was
built of SLVT buffers (commit ``5a8eca2``), because the top balances its registers against the
groups' pin arrival plus their insertion delay, and only a faster trunk could lower both. These
are the layouts given to the whole sign-off runs S2 and S3.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R6
     - R7
   * - Group pin arrival, SS
     - 309 to 316 ps
     - 231 to 253 ps
   * - Top register arrival, SS
     - 553 to 595 ps
     - 464 to 514 ps
   * - Group register arrival, SS
     - 525 to 573 ps
     - 436 to 503 ps
   * - Flat insertion delay, SS and FF
     - 594.6 ps, 358.1 ps
     - 514.0 ps, 349.5 ps
   * - Flat clock skew, SS and FF
     - 65.4 ps, 34.1 ps
     - 78.0 ps, 60.0 ps
   * - Flat setup at SS, hold at FF
     - not run
     - +42.2 ps, +5.2 ps
   * - Top setup at SS, hold at FF
     - +76.5 ps, +9.9 ps
     - +57.9 ps, +9.3 ps

The skew grew by 13 ps at SS, still 22 ps inside its limit, because the trunk now reaches
groups 2 and 3 about 20 ps after groups 0 and 1. The insertion delay gained 81 ps of margin.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Final layout
     - ``stream_group``
     - ``iquitos_cri``
   * - Cells (no tap, fill or decap)
     - 26,312
     - 39,407
   * - Cell area
     - 4,300 um²
     - 7,219 um²
   * - Delay cells (HB)
     - 2,225
     - 3,164
   * - SLVT share
     - 7.4%
     - 15.3%
   * - Setup at SS, hold at FF (flow)
     - +42.2 ps, +10.3 ps
     - +57.9 ps, +9.3 ps
   * - Router violations
     - 0
     - 0
   * - Tracks over the adjusted capacity
     - 122
     - 40

The overflow figures are against the capacity less the 25% layer adjustment, and every gcell
edge concerned still had free tracks. The group's placement regions lie between 44.3% and
53.3%.

The group holds 2,225 delay cells against the 1,300 that the plan budgets, and the top 3,164
against 1,000. Most of them sit on the scan chains' direct links from one flop to the next
scan input, which must meet hold at FF in shift mode. A count by the first ends that each
delay cell reaches:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ends
     - ``stream_group``
     - ``iquitos_cri``
   * - Scan inputs
     - 1,476
     - 2,326
   * - Other register inputs
     - 284
     - 425
   * - SRAM inputs
     - 167
     - 206
   * - Group ports
     -
     - 102
   * - Output ports and other cells
     - 298
     - 105

Every SRAM input of the group has at least +13.2 ps of hold at FF, and every one of the top at
least +20.5 ps.

.. figure:: images/r7_stream_group_final.png

   ``stream_group`` routed (run R7, commit ``5d5f638``).

.. figure:: images/r7_iquitos_cri_final.png

   ``iquitos_cri`` routed (run R7, commit ``5a8eca2``).
