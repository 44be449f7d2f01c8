=====================================================
R2: group views from the routed layout, flat clocks
=====================================================

The group was routed again with its tree skew bounded at 30 ps, and its timing views were
written from the routed database instead of the clock tree stage (commit ``99fda5f``). The top
was then placed, balanced and routed against these views. This run is the first on which flat
skew and insertion were measured, with the project's own clock and flat timing checks on the
flow's final netlists and SPEF files of both levels.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R1
     - R2, SS
     - R2, FF
   * - Group setup, hold (flow)
     - +40.6 ps, +11.4 ps
     - +32.9 ps
     - +11.0 ps
   * - Top setup, hold (flow)
     - +30.0 ps, -35.3 ps
     - +21.1 ps
     - +10.5 ps
   * - Flat setup, hold
     - not run
     - +22.5 ps, +14.2 ps
     - +212.1 ps, +9.1 ps
   * - Flat clock skew
     - not run
     - 96.5 ps
     - 65.3 ps
   * - Flat insertion delay
     - not run
     - 563.6 ps
     - 348.0 ps

The hold miss of R1 was gone, and every flat figure was within its limit, but the skew at SS
left 3.5 ps. The earliest sink was a reorder buffer register of the top (467 ps) and the
latest a register of group 2 (564 ps), whose clock pin the tree reached 25 ps after those of
groups 0 and 1.
