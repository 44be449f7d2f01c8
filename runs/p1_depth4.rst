=========================================
P1: first placed trial at staging depth 4
=========================================

The first synthesis and placement of both levels used the planned ``STAGING_DEPTH`` of 4. It
was run to check the cell budgets and the group's region utilization before the depth was
fixed.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``stream_group``
     - ``iquitos_cri``
   * - Placed cells
     - 28,954
     - 44,438
   * - Cell area
     - 4,443 um² (17% above the estimate)
     -
   * - Utilization, all rows
     - 52.8%
     -
   * - Utilization, regions
     - 50.1% to 54.7%
     -

Four groups and the top came to 160,254 cells against about 121,000 in the statement of work.
The region beside the start banks (54.2%) and two pin channels (53.4% and 54.7%) lay above the
53% start.

Decision
========

The staging FIFO is the one structure that moves the size, and depth 3 is the smallest that
keeps back-to-back lines fed (the bench passes at 3), so ``STAGING_DEPTH`` was set to 3 (commit
``6bd46d3``). The top's own count is about 1.8 times its plan because of its register-heavy
settings and rescaling logic, which the depth does not touch.

Not kept
========

The placed reports of this trial were overwritten by later runs. The figures above are those
recorded in the Floorplan document (commit ``9df06b2``) and the top's count as read at the
time. Its timing at placement was not recorded.
