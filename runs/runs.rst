====
Runs
====

Each run that decided something has a record in this folder. Setup figures are at SS and hold
figures at FF, in ps, as the flow reported them, except where a record says otherwise. Routed
figures of runs R1 to R4 rest on estimated wires, because the timer had not yet read the
extraction (run R4). Overflow counts tracks over the global router's capacity less its 25%
layer adjustment. Area is standard-cell area in um², and cells leave out taps, fill and decap
from run R7 on.

.. list-table::
   :header-rows: 1
   :widths: 6 9 12 12 9 9 12 9 7 8 9

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Cells
   * - P1
     - ``9df06b2``
     - group
     - placement
     -
     -
     -
     -
     -
     - 4,443
     - 28,954
   * - P1
     -
     - top
     - placement
     -
     -
     -
     -
     -
     -
     - 44,438
   * - P2
     - ``cab936f``
     - group
     - placement
     - +6 to -34
     -
     -
     -
     -
     -
     -
   * - P3
     - ``232388d``
     - group
     - placement
     - -17.7
     - -62.8
     -
     - 609
     -
     - 4,186
     - 27,876
   * - P3
     - ``232388d``
     - top
     - placement
     - -20.3
     - -110.1
     -
     - 61
     -
     - 7,063
     - 44,949
   * - R1
     - ``232388d``
     - group
     - GDS
     - +40.6
     - 0
     - +11.4
     -
     - 0
     -
     -
   * - R1
     - ``232388d``
     - top
     - GDS
     - +30.0
     - 0
     - -35.3 (TNS -1,508)
     -
     - 0
     -
     -
   * - R2
     - ``99fda5f``
     - group
     - GDS
     - +32.9
     - 0
     - +11.0
     -
     - 0
     -
     -
   * - R2
     - ``99fda5f``
     - top
     - GDS
     - +21.1
     - 0
     - +10.5
     -
     - 0
     -
     -
   * - R3
     - ``47a9a7e``
     - top
     - routing
     - -38.6
     - -142.7
     - -10.2 (TNS -62.3)
     -
     - 0
     -
     -
   * - R4
     - ``2528851``
     - top
     - routing
     - +50.2
     - 0
     - +10.4
     -
     - 0
     -
     -
   * - R5
     - ``5543af3``
     - group
     - GDS
     - +27.3
     - 0
     - +10.3
     - 764
     - 0
     - 4,168
     - 27,562
   * - R5
     - ``5543af3``
     - top
     - GDS
     - +92.2
     - 0
     - +9.3
     -
     - 0
     -
     - 43,895
   * - R6
     - ``0ddebf0``
     - top
     - GDS
     - +76.5
     - 0
     - +9.9
     -
     - 0
     -
     - 43,952
   * - R7
     - ``5d5f638``
     - group
     - GDS
     - +42.2
     - 0
     - +10.3
     - 122
     - 0
     - 4,300
     - 26,312
   * - R7
     - ``5a8eca2``
     - top
     - GDS
     - +57.9
     - 0
     - +9.3
     - 40
     - 0
     - 7,219
     - 39,407
   * - R8
     - ``fb2812b``
     - group
     - GDS
     - +33.5
     - 0
     - +9.4
     - 87
     - 0
     - 4,343
     - 26,308
   * - R8
     - ``2ad6332``
     - top
     - GDS
     - +28.4
     - 0
     - +12.9
     - 274
     - 0
     - 7,333
     - 41,675
   * - R9
     - ``b2babd2``
     - group
     - GDS
     - +33.5
     - 0
     - +9.4
     - 87
     - 0
     - 4,343
     - 26,308
   * - R9
     - ``016a95c``
     - top
     - GDS
     - +28.4
     - 0
     - +12.9
     - 274
     - 0
     - 7,336
     - 41,727
   * - R10
     - ``d75d687``
     - top
     - GDS
     - +91.2
     - 0
     - +12.5
     - 108
     - 0
     - 7,457
     - 42,639

The cell counts of runs P3 to R6 are those of the placement reports, taps included, and the
area of P3 and R5 is the cell area over the rows at placement.

Sign-off runs
=============

.. list-table::
   :header-rows: 1
   :widths: 8 12 14 18 48

   * - Run
     - Commit
     - Level
     - Layout
     - Verdict
   * - S1
     - ``99fda5f``
     - group
     - R2
     - Stopped after 29 checks: electrical and gatesim failed, the rest passed
   * - S2
     - ``5d5f638``
     - group
     - R7
     - Stopped after 20 checks when the RTL changed: electrical failed (test-enable slew,
       reset port buffer), the rest passed
   * - S3
     - ``fb2812b``
     - group
     - R8
     - FAIL: only a stale open-item row for gatesim, whose runs all passed; 26 checks passed
   * - S4
     - ``e4b9d0d``
     - top
     - R8
     - Stopped after 18 of 33 checks: crossings (entries then missing) and electrical (slew on
       test-only nets and AXI hold cells) failed, slack and the rest passed. A whole run
       started after it was lost when the machine shut down.
   * - S5
     - ``b2babd2``
     - group
     - R9
     - PASS: all 27 applicable checks passed
   * - S6
     - ``5a441d9``
     - top
     - R9
     - FAIL: VSS drop 2.84% against 2%, and levels, because the group's GDS had been
       written again with a new date; 27 checks passed
   * - S7
     - ``9d5090c``
     - group
     - R9
     - PASS: all 27 applicable checks passed, on the GDS written without dates
   * - S8
     - ``2a57b58``
     - top
     - R10
     - FAIL: static drop of VDD 5.54% and VSS 3.91% against 2%, with each group at its own
       run's 47.4 mW; 28 checks passed, levels among them
   * - M1
     - ``4ff73e5``
     - both
     - RTL
     - Mutant check only: top 90.0% (80.0%), partition 86.7% (90.0%), all (control). One
       survivor caught, a design fault found with a case that is not committed

A whole run of the group on the layout of run R5 was also started and stopped after seven
minutes, when the group was placed again at a density of 0.52.
