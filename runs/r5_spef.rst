===========================================
R5: routed wires read back, repair stage
===========================================

The flow now writes the extraction of each level as a SPEF and reads it back at both corners,
repairs what still misses on those wires in its own stage, and writes the group's views from
the final SPEF (commits ``2c93ac9`` to ``5543af3``). The group (27,562 cells) and then the top
were rebuilt from synthesis.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R4
     - R5
   * - Group insertion in its views, SS
     - 116 to 200 ps
     - 192 to 236 ps
   * - Group setup at SS, hold at FF
     - +32.9 ps, +11.0 ps (estimated wires)
     - +27.3 ps, +10.3 ps
   * - Top setup at SS, hold at FF
     - +50.2 ps, +10.4 ps (estimated wires)
     - +92.2 ps, +9.3 ps
   * - Flat clock skew, SS and FF
     - 105.8 ps, 83.8 ps
     - 67.9 ps, 43.2 ps
   * - Flat insertion delay, SS and FF
     - 538.3 ps, 347.6 ps
     - 593.0 ps, 364.5 ps

No end missed after routing, so the repair stage changed nothing on either level. With the
true insertion delay in the views, the top put its registers at 560 to 593 ps at SS and the
groups' at 525 to 572 ps, so the skew fell by 38 ps. The insertion delay, however, came within
2 ps of its 595 ps limit, set by the top's registers, which the tree balances against the
group's pin arrival (302 to 316 ps) plus the group's insertion.

The group's placement in this run left pin channel 3 at 56.0%, above the 55% that the floorplan
check allows, and the group was placed again at a density of 0.52 (commit ``5d5f638``).
