===================================
R10: top M8 straps under the bumps
===================================

The top was built again at commit ``d75d687``, whose grid sets the M8 straps 3.5 um apart,
VSS and VDD in turn, with VSS straps under the two bump rows (38 and 108 um) and VDD straps
3.5 um to either side. Before, the straps stood 20 um apart and a bump fed up to 10 um of
1.6 um wide M9 before it reached an M8 strap of its rail (run S6). The group is that of run
R9, unchanged, with its GDS now written without dates (commit ``9d5090c``).

The sign-off drop analysis, run by hand on the routed top with the instance powers of run S6,
gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Static drop
     - M8 at 20 um (R9)
     - M8 at 3.5 um (R10)
   * - VDD
     - 1.78% (12.5 mV)
     - 1.50% (10.5 mV)
   * - VSS
     - 2.84% (19.9 mV)
     - 1.14% (8.0 mV)

VDD is now the worse rail, since its bumps sit 3.5 um from its nearest M8 straps.

The placement came out different, although M8 carries no signals. Placed setup was -170.4 ps
at SS by the estimate (-46.2 ps in run R9), and the tree and routing stages repaired it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (``iquitos_cri``, flow reports)
     - R9 (``016a95c``)
     - R10 (``d75d687``)
   * - Setup at SS, final
     - +28.4 ps
     - +91.2 ps
   * - Hold at FF, final
     - +12.9 ps
     - +12.5 ps
   * - Slew or capacitance misses after extraction, case analysis lifted
     - 0
     - 0 (1 within the 15% margin)
   * - Router violations
     - 0
     - 0
   * - Tracks over the adjusted capacity at routing
     - 274
     - 108
   * - Cells (no tap, fill, decap, SRAM or partition)
     - 41,727
     - 42,639
   * - Cell area
     - 7,336 um²
     - 7,457 um²
   * - Delay cells (HB)
     - 5,695
     - 6,406
   * - SLVT share
     - 8.8%
     - 12.3%

.. figure:: images/r10_iquitos_cri_final.png

   ``iquitos_cri`` routed (run R10, commit ``d75d687``).
