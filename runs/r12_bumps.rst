==========================================
R12: bump pads and the top's supply grid
==========================================

The top was built again at commit ``c4d2fce`` with ``make top THREADS=4``, on the group of run
R9 (its GDS unchanged). The specification now shares the static drop of 3% per rail as 0.5%
inside a partition and 2.5% at the top, the partition adds no SRAM power of its own, and the
top counts each group with its own run's power.

Partition
=========

The group's power and drop were measured again under the new limits, on the GDS of run S7,
with ``signoff run signoff/stream_group.toml --only power,ir,lvs -j 4 --out
build/signoff/stream_group``. Its power fell from 47.4 mW to 33.8 mW, all of it the SRAM power
that the limits no longer add. The drop did not change, because its worst place is a clock
buffer in the logic south of the SRAM row:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 130 s
   PASS  power        3 of 3 items passed, 648 s
   PASS  ir           2 of 2 items passed, 734 s
     pass drop/VDD: 0.35786 % (at most 0.5), 2.5 mV at clkbuf_3_4__f_clk (182.898, 58.59)
     pass drop/VSS: 0.34343 % (at most 0.5), 2.4 mV at clkbuf_3_4__f_clk (182.898, 58.86)
   figures: power_mw=33.827

A first run with ``--only power,ir`` gave the same figures, but the top did not take its power.
Sign-off counts a partition with the power of a run whose inputs include the partition's GDS,
and neither check reads the GDS. The top's run ``ir_1`` therefore counted the groups with no
power at all (22.2 mW in the analysis) and passed at 0.58% and 0.62%, with no warning in the
``ir`` check. That run is not a result. The ``lvs`` check reads the GDS, so the run above is
the one that the top's analysis reads for each group's power. The group's grid was not
changed.

Cause
=====

In run S8 each bump was a single source point on a 1.6 um M9 strap, and each column of M9
straps had one bump of each rail. A hand run of sign-off's analysis on the layout of run R10,
with each group at 33.8 mW and the reorder SRAMs at their model's power plus 3 mW, read
3.96% for VDD and 2.80% for VSS, against 2.5%. Of the power lost in the VDD wires, M9 took
2.24 mW, M8 1.62 mW, the groups' M6 pins 1.13 mW and M7 0.41 mW: the current from a bump ran
along its thin M9 strap, up to 21 mA, before it reached enough M8.

Fix
===

The bumps form an array of 40 um pitch, 25 columns by 3 rows (33, 73 and 113 um), with VDD
and VSS in alternate columns (39 VDD and 36 VSS bumps). Each column's M9 is five 2 um fingers
over the whole height of the die, and at each bump they are joined by a 2 um bar along the
north and south edges of a 20 um pad. The DRC deck allows no M9 shape wider than 2 um, so the
pad is slotted. The pads are the top's supply pins, so sign-off feeds each rail over the pads'
metal: a ``power.sources`` point is taken as a square as wide as the wire under it, which on
a finger would be 2 um. M8 is now 2 um wide with 1 um spaces, the most that the deck allows.

With the bumps fixed, the drop left sat at the groups. Sign-off draws a group's current from
its M6 pins along the group's centre line, and from there it runs along the 0.288 um M6 to the
nearest M7 join. The M7 straps stood on the die's 10.24 um grid, so that line lay 0.9 um from a
join in groups 0, 1 and 3 and 3.7 um in group 2, which read 11.1 mV against 4.3 mV in a hand
run with the pads. Over each
group the M7 straps are now placed from the group's origin, at the same pitch, with a VDD and
VSS pair on its centre line. The M7 straps over the groups are as many as before, so signal
tracks are not reduced.

A first build drew each pad's pin as one 20 um square. The router then left 75 violations
(``Port Not Drawn`` on M9), because the slots under the pin hold no metal. The pin is now the
pad's fingers and bars, and the router leaves none.

Results
=======

The top's drop was measured with ``signoff run signoff/iquitos_cri.toml --only ir -j 4 --out
build/signoff/ir_2``, with each group at the 33.8 mW of its run above:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 976 s
     pass drop/VDD: 1.0484 % (at most 2.5), 7.34 mV at u_group1 (322.38, 58.464)
     pass drop/VSS: 1.3091 % (at most 2.5), 9.16 mV at u_group0 (105.516, 58.08)
     note: static, with ideal supplies: VDD over its 273 pin shapes on M9; VSS over its 252
       pin shapes on M9

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Static drop, top
     - VDD
     - VSS
     - Run
   * - R10 grid, groups at 47.4 mW, old limits
     - 5.54%
     - 3.91%
     - S8
   * - R10 grid, groups at 33.8 mW (hand run)
     - 3.96%
     - 2.80%
     -
   * - R12 grid
     - 1.05%
     - 1.31%
     - ``ir_2``

The hand run is sign-off's solver on the same layout with the same instance powers, started
by hand. The worst places are now the groups' centre lines: for VDD groups 1 and 2
(7.3 mV), whose centres lie 22 um from the nearest VDD bump column, and for VSS groups 0 and 3
(9.2 mV), whose centres lie 40 um from the nearest VSS column. The worst of the top's own cells
are clock buffers near the reorder SRAMs, at 4.1 mV (VDD) and 4.4 mV (VSS). Of the power lost
in the wires, M8 now takes 0.40 mW (VDD) and 0.77 mW (VSS), the groups' M6 pins 0.40 and
0.48 mW, M7 0.10 and 0.12 mW and M9 0.07 mW.

The current per bump, summed over the wires that leave each pad in ``ir/VDD.current.csv`` and
``ir/VSS.current.csv``, is 5.8 mA (VDD) and 6.3 mA (VSS) on average and at most 19.0 mA (VDD,
bump at 105, 33 um) and 17.2 mA (VSS, at 305, 33 um). Because the analysis draws each group's
current from its centre line, the bumps of the columns nearest those lines carry most of it,
and those of the columns between groups less than 1 mA. The largest current in a single M9
wire piece is 2.1 mA, against 21 mA in run S8.

``signoff run signoff/iquitos_cri.toml --only grid -j 4 --out build/signoff/grid_1`` passed
(7 of 7 items), with each rail fed over its pads, and ``--only routing`` (``route_1``) passed
6 of 6 items, with 0 rule violations and 0 shorts.

Timing was checked with ``signoff run signoff/iquitos_cri.toml --only slack,electrical -j 4
--out build/signoff/se_1``, which passed (42 of 42 slack items, 13 of 13 electrical items).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (``iquitos_cri``)
     - R10 (run S8)
     - R12
   * - Setup at SS, sign-off (``func``)
     - +102.2 ps
     - +106.2 ps
   * - Hold at FF, sign-off
     - +12.4 ps
     - +8.2 ps
   * - Setup at SS and hold at FF, flow's final report
     - +91.2 ps, +12.5 ps
     - +97.8 ps, +9.6 ps
   * - Slew and capacitance misses, sign-off
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Tracks over the adjusted capacity at routing
     - 108
     - 55
   * - Cells (no tap, fill, decap, SRAM or partition)
     - 42,639
     - 39,965
   * - Cell area
     - 7,457 um²
     - 7,185 um²
   * - Delay cells (HB)
     - 6,406
     - 3,751
   * - SLVT share
     - 12.3%
     - 14.7%

The placement came out different again, as in run R10, and the hold repair used fewer delay
cells. The worst hold path at FF is now a scan link in the fetch scheduler
(``g_ring[13].ts_base_low[6]`` to ``g_ring[3].ts_base_low[4]``), 4.2 ps closer to its limit
than in run S8.

Not checked
===========

The whole DRC and LVS of the top were not run. The deck was run on clips of the final layout's
M7 to M9 layers (and M6 and V6 over group 2), taken from the DEF with KLayout: at the west end
(0 to 110 um), over the top region (405 to 595 um) and over group 2 (560 to 720 um). Apart from
``V7.M8.AUX.2`` and ``V6.M7.AUX.2``, which flag every V7 and V6 cut and appear in the same way
on clips of run R10 (the west end, and M6 and V6 over group 2), the only markers lie on the
clips' cut edges. The antenna check of sign-off, the top's views (whose LEF now has the pads as
pins) and the own checks were not run on this layout.
