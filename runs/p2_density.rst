========================================
P2: group placement density 0.62 to 0.55
========================================

The group was first placed at a target density of 0.62, the value the top still uses. The
average utilization over all rows was 52%, but the placer packed the pin channels and the
area beside the start banks, where the buffer manager sits, to 59% to 61%. These regions held
more than the 53% start plus the 2 points that the floorplan check allows.

The target density is the highest local density that the placer aims at, so it was lowered to
0.55, the check's limit (commit ``cab936f``). The cells then spread into the north and south
strips.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Density 0.62
     - Density 0.55
   * - Utilization, all rows
     - 52%
     - 52%
   * - Utilization, fullest region
     - 59% to 61%
     - 55%
   * - Utilization, regions
     -
     - 48% to 55%
   * - Placed setup WNS at SS
     -
     - +6 to -34 ps

The slack figure at 0.55 is the range over the placements made that day. The one at 0.62 and
the reports of both runs were not kept, so this record rests on the commit message.
