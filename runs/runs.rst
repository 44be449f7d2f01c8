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
   * - R11
     - ``5706670``
     - both
     - GDS
     - +36.3 / +62.0
     - 0
     - +12.0 / +20.1
     - 85 / 21
     - 0
     - 4,245 / 7,036
     - 24,917 / 37,397
   * - R12
     - ``c4d2fce``
     - top
     - GDS
     - +97.8
     - 0
     - +9.6
     - 55
     - 0
     - 7,185
     - 39,965
   * - R13
     - ``6553942``
     - both
     - GDS
     - +43.8 / +27.3
     - 0
     - +12.3 / +20.1
     - 89 / 23
     - 0
     - 4,287 / see S10
     - 25,137 / 36,995
   * - E1
     - ``20acdd3``
     - top, I/O ECO
     - ECO routed
     - +76.1
     - 0
     - +4.7
     - –
     - 0
     - 7,452
     - 42,920
   * - E2
     - ``b53d795``
     - top, I/O ECO
     - ECO routed
     - +41.7
     - 0
     - +17.9
     - –
     - 0
     - –
     - 37,108
   * - R14
     - ``e539a39``
     - group, 1.2 GHz
     - GDS
     - +28.5
     - 0
     - +12.2
     - –
     - 0
     - 4,421
     - 26,716
   * - R15
     - ``e539a39``
     - top, 1.2 GHz
     - GDS (build 14)
     - +19.2
     - 0
     - +19.4
     - –
     - 0
     - –
     - see S25
   * - R16
     - ``3900847``
     - top, 1.2 GHz
     - GDS (build c)
     - +18.9
     - 0
     - +20.1
     - –
     - 0
     - –
     - see S25b
   * - R17
     - ``37cb30a``
     - group, 1.0 GHz
     - GDS (clone)
     - +52.7
     - 0
     - +12.1
     - –
     - 0
     - –
     - 28,216
   * - R17
     - ``37cb30a``
     - top, 1.0 GHz
     - GDS (clone)
     - +61.0
     - 0
     - +20.1
     - –
     - 0
     - –
     - 43,548
   * - R17
     - ``37cb30a``
     - group, 1.2 GHz
     - GDS (clone)
     - +28.5
     - 0
     - +12.2
     - –
     - 0
     - –
     - 28,790
   * - R17
     - ``37cb30a``
     - top, 1.2 GHz
     - GDS (clone)
     - +18.9
     - 0
     - +20.1
     - –
     - 0
     - –
     - 46,406
   * - R18
     - ``f554d5b``
     - group, 1.0 GHz
     - GDS
     - +51.9
     - 0
     - +12.2
     - –
     - 0
     - –
     - 31,080
   * - R18
     - ``f554d5b``
     - top, 1.0 GHz
     - GDS
     - +27.8
     - 0
     - +20.2
     - –
     - 0
     - –
     - 44,330
   * - R18
     - ``f554d5b``
     - ECO top, 1.0 GHz
     - GDS
     - +27.6
     - 0
     - +20.2
     - –
     - 0
     - –
     - –
   * - R18
     - ``f554d5b``
     - group, 1.2 GHz
     - GDS
     - +18.6
     - 0
     - +12.1
     - –
     - 0
     - –
     - 31,721
   * - R18
     - ``f554d5b``
     - top, 1.2 GHz
     - GDS
     - +6.6
     - 0
     - +20.2
     - –
     - 0
     - –
     - 46,535
   * - R19
     - ``ee69050``
     - group, 1.0 GHz
     - GDS
     - +42.0
     - 0
     - +12.2
     - –
     - 0
     - –
     - 31,753
   * - R19
     - ``ee69050``
     - top, 1.0 GHz
     - GDS
     - +90.9
     - 0
     - +20.1
     - –
     - 0
     - –
     - 43,990
   * - R19
     - ``ee69050``
     - ECO top, 1.0 GHz
     - GDS
     - +63.5
     - 0
     - +20.1
     - –
     - 0
     - –
     - –
   * - R19
     - ``ee69050``
     - group, 1.2 GHz
     - GDS
     - +33.4
     - 0
     - +12.4
     - –
     - 0
     - –
     - 32,236
   * - R19
     - ``ee69050``
     - top, 1.2 GHz
     - GDS
     - +32.4
     - 0
     - +20.1
     - –
     - 0
     - –
     - 47,130
   * - R20
     - ``134ab6c``
     - group, 1.0 GHz
     - GDS
     - +46.9
     - 0
     - +12.1
     - –
     - 0
     - –
     - 38,261
   * - R20
     - ``134ab6c``
     - top, 1.0 GHz
     - GDS
     - +27.8
     - 0
     - +20.1
     - –
     - 0
     - –
     - 44,420
   * - R20
     - ``134ab6c``
     - ECO top, 1.0 GHz
     - GDS
     - +38.2
     - 0
     - +19.8
     - –
     - 0
     - –
     - –
   * - R20
     - ``134ab6c``
     - group, 1.2 GHz
     - GDS
     - +33.4
     - 0
     - +12.1
     - –
     - 0
     - –
     - 39,337
   * - R20
     - ``134ab6c``
     - top, 1.2 GHz
     - GDS
     - +15.1
     - 0
     - +20.1
     - –
     - 0
     - –
     - 46,947
   * - R21
     - ``be1695f``
     - group, 1.0 GHz
     - GDS
     - +51.7
     - 0
     - +12.1
     - –
     - 0
     - –
     - 38,120
   * - R21
     - ``be1695f``
     - top, 1.0 GHz
     - GDS
     - +36.3
     - 0
     - +20.1
     - –
     - 0
     - –
     - 44,298
   * - R21
     - ``be1695f``
     - ECO top, 1.0 GHz
     - GDS
     - +36.6
     - 0
     - +20.1
     - –
     - 0
     - –
     - –
   * - R21
     - ``05fc32f``
     - group, 1.2 GHz
     - GDS
     - +41.4
     - 0
     - +12.2
     - –
     - 0
     - –
     - 39,553
   * - R21
     - ``05fc32f``
     - top, 1.2 GHz
     - GDS
     - +21.2
     - 0
     - +20.1
     - –
     - 0
     - –
     - 47,165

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
   * - M2
     - ``4679ef4``
     - both
     - RTL
     - Function checks on the mended RTL of ``c5d691c`` with the reworked midline case in the
       underrun run: top 90.0% (85.0%), partition 86.7% (95.0%) of mutants caught, all
       (control), every run passes
   * - M3
     - ``bf54951``
     - group
     - RTL
     - Partition testbench as the extra bench (run FG1): 96.7% (90.0%) of mutants caught,
       86.7% (90.0%) by the top testbench alone, coverage 99.1% of lines and 97.9% of branches;
       four partition cases fail on the RTL
   * - M4
     - ``3019ea8``
     - group
     - RTL
     - Restart-at-strobe and late-header faults mended (run FG2): 96.7% (95.0%) of mutants
       caught; ``restart_strobe``, ``late_header`` and ``stale_header`` pass, ``burst_margin``
       fails and is listed
   * - M5
     - ``531e9fc``
     - top
     - RTL
     - Proofs of top survivors in the register bridge: 14 and 90 proved equivalent with
       start-up resets (18 s, 12 s); with resets during operation 14 has a counterexample at
       the specified clocks and 90 is undecided; 104 differs in the formatter alone
   * - M6
     - ``574ba2d``
     - top
     - RTL
     - Register transfers cut by resets, six runs: on release 1.0 ``cut_skew`` and
       ``cut_replay`` fail, a write cut by both resets lands when the register reset falls
       1 to 6 ns before the core reset ends; no earlier answer seen
   * - M7
     - ``61212e5``, ``246e979``
     - both
     - RTL
     - Top all 27 held by the partition testbench's credit checks (``free_order``); control
       99 and 104 unproved; ``short_lines`` found failing and listed
   * - M8
     - ``93c32a5``
     - group
     - RTL
     - Release 1.1 cases of the segment being written: eight pass on the patched RTL, seven
       fail on release 1.0's; 10 of 11 mutations of the patched copy caught
   * - M9
     - ``9a07fcf``
     - both
     - model
     - Release 1.1 message model: 3,954,768 and 3,466,656 states, no violation; five planted
       faults each caught by its own property; release 1.0's counts unchanged
   * - M10
     - ``7a4e97d``
     - both
     - RTL
     - Release 1.1 RTL: bench, coverage and mutants pass at both levels (partition 93.3% and
       100%, top 93.3% and 85.0%); bridge mutants 14 and 90 of release 1.0 proved equal on the
       patched bridge with resets in operation at the specified ratio; patched partition placed
       and proved equal to its RTL
   * - M11
     - ``f3fb385``
     - group
     - RTL, proofs
     - Release 1.1's top control 104 proved equivalent on stream 3's slice of the partition
       (k-induction, 394 to 416 s), its check that must fail caught; control 99 held by case
       ``header_margin`` where the Interface leaves the outcome free (RTL and mutant pass and
       differ in 1 of 38 free lines, a wrong copy fails 38 of 38)
   * - FE1
     - ``efd4df1``
     - group
     - functional ECO, test patch
     - Stages of the functional ECO on release 1.0's routed partition: proved equal (SAT,
       equivalence step, sign-off's equiv); setup +15.6 ps, hold +12.2 ps; 716 changes
       against 503, over
   * - FE2
     - ``7a78191``
     - both
     - functional ECO, release 1.1 patches
     - Partition: hooked match proved at 7,915 endpoints (242 added, 124 removed); best repair
       -20.9 ps setup at SS, 551 changes against 503, over. Top bridge ECO: 27 added, 6
       removed, 4 resized, setup +27.3 ps, hold +20.1 ps in the flow's timing
   * - FE3
     - ``cd5b3d6``
     - both
     - functional ECO, release 1.1's layouts
     - Partition: 260 added, 118 removed, 94 resized, 0 moved (472 against 503), setup +4.1 ps
       and hold +10.1 ps in the flow's timing, found equivalent by the equivalence checker.
       Base top 41 and I/O ECO top 35 changes, setup +27.3 ps, hold +20.1 ps, both found
       equivalent
   * - F1
     - ``879987a``
     - both
     - S7, S8
     - Faults check only: 1 of 1 (partition) and 2 of 2 (top) planted faults caught by the
       own checks
   * - S9
     - ``3d70c02``
     - group
     - R13
     - PASS: 29 checks passed; setup +52.7 ps (SS), hold +9.3 ps (FF), drop 0.23% and 0.26%,
       mutants 96.7% (100%)
   * - S10
     - ``3d70c02``
     - top
     - R13
     - FAIL on faults alone: the own floorplan check failed the clean top on the bump pads; 29
       checks passed, setup +41.7 ps (SS), hold +17.7 ps (FF), drop 1.04% and 1.30%
   * - S10b
     - ``169ea78``
     - top
     - R13
     - PASS: 30 checks passed on the layout of run S10, faults 2 of 2 after the floorplan
       check's fix; figures as run S10
   * - E2
     - ``b53d795``
     - top, I/O ECO
     - R13
     - Part of the ECO's sign-off: frozen, equivalence, RTL, routing, electrical and slack at
       every corner pass, setup +41.7 ps, hold +17.9 ps, drop 1.04% and 1.30%, 873 of 36,995
       cells added or moved (2.36%); goals miss only the bench figures
   * - S11
     - ``93815a4``
     - group
     - R13
     - Release run, PASS: 30 checks passed; figures of run S9, mutants 86.7% (100%) and
       coverage 98.4% and 97.3% by the top testbench alone
   * - S12
     - ``93815a4``
     - top
     - R13
     - Release run, PASS: 31 checks passed, record among them; figures of run S10b
   * - S13
     - ``93815a4``
     - top, I/O ECO
     - E2
     - Figures of the ECO revision written to ``runs/signoff.csv`` by two partial runs with
       ``--record``: setup +41.7 ps, hold +17.9 ps, power 157.0 mW; the change counts by a
       third at ``a95d7cf``
   * - S14
     - ``a95d7cf``
     - top, I/O ECO
     - E2
     - Release run, FAIL on record alone: the seven change-count figures were not recorded;
       30 checks passed, faults N/A
   * - S14b
     - ``dec320a``
     - top, I/O ECO
     - E2
     - Release run, PASS: 32 checks passed, faults 1 of 1; setup +41.7 ps, hold +17.9 ps, 242
       added, 129 removed, 108 resized and 631 moved of 36,995
   * - S15
     - ``1bd3976``
     - group, release 1.1
     - FE3
     - Release run, FAIL on record alone: no figures of ``stream_group_r11`` were recorded; 30
       checks passed, setup +21.1 ps (SS), hold +10.1 ps (FF), changes 1.97% against 2%
   * - S16
     - ``cd5b3d6``
     - group, release 1.1
     - FE3
     - PASS (a run with ``--record``, not a release run): 30 checks passed, 26 figures written
       to ``runs/signoff.csv``; same figures as S15
   * - S17
     - ``7b9f110``
     - top, release 1.1
     - FE3
     - PASS (``--record``): 31 checks passed, levels on S16; setup +41.7 ps, hold +17.7 ps,
       power 157.2 mW, 0.11% of the top's cells changed
   * - S18
     - ``50ccc1a``
     - top, I/O ECO, release 1.1
     - FE3
     - PASS (``--record``): 31 checks passed, levels on S16; setup +41.7 ps, hold +17.9 ps,
       power 157.1 mW, 0.10% of the top's cells changed
   * - S19
     - ``90b6189``
     - group, release 1.1
     - FE3
     - Release run, PASS: 31 checks passed, record 28 of 28 against S16; setup +21.1 ps, hold
       +10.1 ps
   * - S20
     - ``27b5db7``
     - group, release 1.1
     - FE3
     - Release run, PASS: 31 checks passed, record 28 of 28; setup +21.1 ps, hold +10.1 ps,
       changes 1.97% against 2% (record ``s20_release_11.rst``)
   * - S21
     - ``a2af931``
     - top, release 1.1
     - FE3
     - Release run, PASS: 32 checks passed, levels on S20, faults 2 of 2, record 29 of 29;
       setup +41.7 ps, hold +17.7 ps, 157.2 mW, 0.11% changed
   * - S22
     - ``a2af931``
     - top, I/O ECO, release 1.1
     - FE3
     - Release run, PASS: 32 checks passed, levels on S20, faults 1 of 1, record 29 of 29;
       setup +41.7 ps, hold +17.9 ps, 157.1 mW, 0.10% changed; hand-off of release 1.1 (H2)
       from S20 to S22 at the same commit
   * - C1, C2
     - ``6b2d475``, ``1f1c522``
     - both
     - RTL, fresh placement
     - ``make ci`` on clean clones: C1 with the grade's function runs in 32 min 53 s on a shared
       machine, C2 without them (the grade has no patch of its own) in 14 min 40 s, rc 0 both
       (record ``c1_ci_side_by_side.rst``)
   * - M12
     - ``3b241b3``
     - both
     - RTL, 1.2 GHz grade
     - Grade's RTL (release 1.1's copy) at 0.833 ns: bench, coverage and mutants pass at both
       levels with release 1.1's figures (partition 99.2%/98.4%, 93.3%/100%; top 98.8%/98.1%,
       93.3%/85.0%; same survivors); cycle numbers kept; ``fill_apart`` active and seen to
       fail; workload with the memory latency scaled by 1.2 at 100%, no underrun
   * - S23
     - ``7feac87``
     - both, release 1.1
     - built from an empty folder
     - ``make signoff`` from a clean checkout in an empty environment, rc 0 in 155 min 48 s:
       PASS for ``stream_group_r11``, ``iquitos_cri_r11`` and ``iquitos_cri_eco_r11``, both
       own-check sets pass; releases 1.0 and 1.1 rebuilt byte for byte (record
       ``s23_clean_signoff.rst``)
   * - S24
     - ``1abc4b2``
     - group, 1.2 GHz
     - R14
     - Release run, FAIL on record alone: the wire length was not recorded; 30 checks passed
   * - S24b
     - ``1f1c522``
     - group, 1.2 GHz
     - R14
     - Release run, PASS: 31 checks passed, record 21 of 21; setup +42.6 ps SS, hold +9.3 ps
       FF, outline and pins 0 changes against release 1.1, drop 0.33% and 0.35%, 40.07 mW
   * - S25
     - ``b7505ed``
     - top, 1.2 GHz
     - R15
     - Release run, FAIL on sdc alone: 31 checks passed (levels on S24b, faults 2 of 2, record 22
       of 22, frozen outline, pins and pin order 0 changes); setup +26.0 ps SS, hold +4.3 ps
       FF, drop 1.24% and 1.56%, 186.12 mW. The sdc check refuses the scan ports' budget of 0 ns
       in ``func``; those paths have +186 ps and more
   * - S25b
     - ``cb836ad``
     - top, 1.2 GHz
     - R16
     - Release run, PASS: 32 checks passed (levels on S24b, faults 2 of 2, record 22 of 22,
       frozen outline, pins and pin order 0 changes, sdc 21 of 21); setup +25.8 ps SS, hold
       +16.8 ps FF, AXI inputs +45.6 ps setup and +26.0 ps hold, AXI outputs +70.1 ps, video
       +80.6 ps, drop 1.24% and 1.56%, 187.29 mW; own checks: flat setup +16.0 ps, flat hold
       +9.4 ps, the partition's north strip at 56.7% still a miss
   * - H3
     - ``deae1e4``
     - both, 1.2 GHz
     - R14, R15
     - ``make handoff-1200mhz``: 15 files a level; ``LEVEL.lef`` and ``pins.tsv`` the same as
       release 1.1's at both levels, every pin shape compared (219 and 777 pins); the rest
       changed, the SDC files renamed; manifests name S24b (PASS) and S25 (FAIL)
   * - H4
     - ``33c9c3b``
     - both, 1.2 GHz
     - R14, R16
     - ``make handoff-1200mhz``: 15 files a level; ``LEVEL.lef`` and ``pins.tsv`` the same as
       release 1.1's at both levels (219 and 777 pins), 11 files changed and 3 new a level;
       manifests name S24b and S25b, both PASS with the release bars
   * - C3
     - ``f17c684``
     - both
     - RTL, fresh placement
     - ``make ci`` on a clean clone, empty HOME, read-only locked files: rc 0 in 16 min 7 s
   * - S24c, S25c
     - ``f17c684``
     - both, 1.2 GHz
     - R14, R16
     - Release runs of both grade configurations at one commit: SIGNOFF PASS, 31 and 32 checks,
       record 21 of 21 and 22 of 22, with the figures of S24b and S25b; own checks as on S25b
   * - H5
     - ``f17c684``
     - both, 1.2 GHz
     - R14, R16
     - ``make handoff-1200mhz`` after S24c and S25c: as H4, manifests name S24c and S25c, both
       PASS with the release bars
   * - M13
     - ``d9a4882``
     - group, 1.1 and 1.2 GHz
     - RTL
     - ``short_lines`` back in the bench lists of ``stream_group_r11`` and
       ``stream_group_1200mhz`` with pending rows: coverage and mutants OPEN, so neither
       configuration can pass; partial runs only
   * - S26
     - ``37cb30a``
     - group, 1.0 GHz
     - R17
     - SIGNOFF FAIL: record (wire length against release 1.0's) and coverage and mutants open
       on ``short_lines``; every other check passes
   * - C4
     - ``3ea22f6``
     - both
     - RTL, fresh placement
     - CI trial, rc 2 in 1,222 s: the top's early check raced on the partition's synthesis key
       (four recursive calls for the views); fixed in ``5ad643f``
   * - M14
     - ``51b2219`` to ``e2cf5f3``
     - both
     - RTL
     - Cases of three RTL faults fail before the mends and pass after; top function run at
       ``3ea22f6`` passes (93.3%, 85.0%); ``held_skip`` shows a fault of ``849e2e4``, mended in
       ``f554d5b``; cases for mutant survivors
   * - C5
     - ``849e2e4``
     - both
     - RTL, fresh placement
     - CI trial, rc 2 in 2,091 s: partition mutants 25 of 30, top control mutants 12 of 20,
       and the floorplan check's utilization miss
   * - S27
     - ``118918d``
     - group, 1.0 GHz
     - R18
     - SIGNOFF PASS with ``--record``, 29 checks: setup +59.2 ps, hold +5.8 ps, 33.62 mW,
       mutants 86.7% and 85.0%
   * - S28
     - ``76582a2``
     - top, 1.0 GHz
     - R18
     - SIGNOFF PASS with ``--record``, 30 checks: setup +30.4 ps, hold +6.3 ps, 156.62 mW,
       drop 1.30%, mutants 93.3% and 75.0%, levels on S27
   * - C6
     - ``bbddc71``
     - both
     - RTL, fresh placement
     - CI trial on a clean clone, empty HOME, ``make ci CI_TOP_JOBS=4 CI_JOBS=3`` beside
       sign-off runs: rc 0 in 1,879 s; the floorplan check OPEN on its four listed misses
   * - S29
     - ``834bb37``
     - group, 1.2 GHz
     - R18
     - SIGNOFF PASS with ``--record``, 30 checks: setup +43.2 ps, hold +9.7 ps, 40.16 mW,
       frozen outline and pins against R18's base partition
   * - S30
     - ``aa35a28``
     - top, 1.2 GHz
     - R18
     - SIGNOFF PASS with ``--record``, 31 checks: setup +24.7 ps, hold +13.0 ps, 187.23 mW,
       drop 1.57%, frozen outline, pins and pin order against R18's base top
   * - S31
     - ``39d8862``
     - ECO top, 1.0 GHz
     - R18
     - SIGNOFF PASS with ``--record``, 31 checks: setup +30.3 ps, hold +3.5 ps, 156.42 mW,
       2.50% changed; own checks fail flat timing (-20.4 ps setup, -12.0 ps hold)
   * - M15
     - ``0b6f088`` to ``1e6d091``
     - both
     - RTL
     - Five cases of two RTL faults fail on ``6a34fa1`` and pass after the mends
       (``e272cb9``, ``638e1d3`` to ``9677186``); at staging depth 3 two of them fail;
       random trials of late records between short lines still fail
   * - S32
     - ``5d14ca1``
     - group, 1.0 GHz
     - R19
     - SIGNOFF PASS with ``--record``, 29 checks: setup +51.7 ps, hold +9.7 ps, 33.66 mW,
       drop 0.34%, mutants 86.7% and 95.0% (63.3% and 85.0% by the top testbench alone)
   * - S33
     - ``5d14ca1``
     - top, 1.0 GHz
     - R19
     - SIGNOFF PASS with ``--record``, 30 checks: setup +101.9 ps, hold +16.5 ps, 157.20 mW,
       drop 1.30%, mutants 96.7% and 70.0% (93.3% and 60.0% by the main list), levels on S32
   * - S34
     - ``afe8574``
     - ECO top, 1.0 GHz
     - R19
     - SIGNOFF PASS with ``--record``, 31 checks: setup +89.1 ps, hold +17.1 ps, 157.05 mW,
       3.34% changed
   * - S35
     - ``afe8574``
     - group, 1.2 GHz
     - R19
     - SIGNOFF PASS with ``--record``, 30 checks: setup +41.7 ps, hold +10.4 ps, 40.08 mW,
       drop 0.42%, frozen outline and pins against R19's base partition
   * - S36
     - ``1394190``
     - top, 1.2 GHz
     - R19
     - SIGNOFF PASS with ``--record``, 31 checks: setup +41.6 ps, hold +12.3 ps, 187.12 mW,
       drop 1.56%, frozen outline, pins and pin order against R19's base top
   * - C7
     - ``2ba1980``
     - both
     - RTL, fresh placement
     - CI trial on a clean clone, empty HOME, ``make ci`` alone on the machine: rc 0 in 1,008 s;
       the floorplan check OPEN on its four listed misses
   * - M16
     - ``b5b4c37`` to ``3eadfca``
     - both
     - RTL
     - Six partition cases fail on ``2e7a021`` and pass after the store and reader mends
       (``037f04f``, ``134ab6c``), with every other case; random trials within the line
       buffer's rate 0 of 72 before, 72 after; top case ``top_short_lines`` catches two more
       control mutants
   * - S37
     - ``2c4bef4``
     - group, 1.0 GHz
     - R20
     - SIGNOFF FAIL with ``--record``, 28 passed: mutants all 83.3% (25 of 30); setup
       +51.5 ps, hold +11.1 ps, 34.83 mW, drop 0.36%
   * - S38
     - ``2c4bef4``
     - top, 1.0 GHz
     - R20
     - SIGNOFF FAIL with ``--record``, 28 passed: mutants control 60%, levels; setup +42.6 ps,
       hold +13.1 ps, 162.91 mW, drop 1.35%
   * - S39
     - ``2c4bef4``
     - ECO top, 1.0 GHz
     - R20
     - SIGNOFF FAIL with ``--record``, 29 passed: mutants control 60%, levels; setup +49.2 ps,
       hold +13.7 ps, 4.93% changed
   * - S40
     - ``2c4bef4``
     - group, 1.2 GHz
     - R20
     - SIGNOFF FAIL with ``--record``, 29 passed: mutants all 83.3%; setup +45.4 ps, hold
       +9.6 ps, 41.50 mW, drop 0.40%
   * - S41
     - ``2c4bef4``
     - top, 1.2 GHz
     - R20
     - SIGNOFF FAIL with ``--record``, 28 passed: slack (shift mode, -23.4 ps on
       ``reg_rst_n``), mutants control 60%, levels; hold +13.7 ps, 192.46 mW, drop 1.62%
   * - C8
     - ``c06c968``
     - both
     - RTL, fresh placement
     - CI trial on a clean clone, empty HOME, ``make ci`` alone on the machine: rc 0 in 1,047 s;
       top mutants 93.3% and 70.0% with ``top_short_lines``, the partition's mutants OPEN on
       their listed row, the floorplan check OPEN on its nine listed misses
   * - M17
     - ``1c646cf`` to ``be1695f``
     - both
     - RTL
     - Five partition cases and top case ``top_late_records`` fail on ``9dd8344`` (line 1 sent
       as fill behind late records and copies) and pass after the reader mend (``be1695f``),
       with every other case; random trials of the same kinds 4 of 120 before, 120 of 120
       after at both clocks
   * - S42
     - ``81200dc``
     - group, 1.0 GHz
     - R21
     - SIGNOFF PASS with ``--record``, 29 checks: setup +58.9 ps, hold +9.1 ps, 35.35 mW,
       drop 0.35%, mutants 86.7% and 80.0%
   * - S43
     - ``81200dc``
     - group, 1.2 GHz
     - R21, first build
     - SIGNOFF FAIL with ``--record``, 29 passed: ir, drop 0.52% VDD and 0.57% VSS at a clock
       buffer in a channel between line banks
   * - S44
     - ``81200dc``
     - top, 1.0 GHz
     - R21
     - SIGNOFF PASS with ``--record``, 30 checks: setup +46.5 ps, hold +15.0 ps, 164.86 mW,
       drop 1.37%, mutants 86.7% and 70.0%, levels on S42
   * - S45
     - ``aff2a58``
     - ECO top, 1.0 GHz
     - R21
     - SIGNOFF PASS with ``--record``, 31 checks: setup +46.5 ps, hold +14.6 ps, 164.65 mW,
       4.83% changed, frozen logic, tree, outline and pins
   * - S46
     - ``ed3bd42``
     - group, 1.2 GHz
     - R21
     - SIGNOFF PASS with ``--record``, 30 checks: setup +47.9 ps, hold +9.3 ps, 42.10 mW,
       drop 0.27%, mutants 86.7% and 80.0%
   * - S47
     - ``ed3bd42``
     - top, 1.2 GHz
     - R21
     - SIGNOFF PASS with ``--record``, 31 checks: setup +28.5 ps, hold +13.2 ps, shift-mode
       setup +133.7 ps, 194.06 mW, drop 1.64%, mutants 86.7% and 70.0%, levels on S46
   * - C9
     - ``ed3bd42``
     - both
     - RTL, fresh placement
     - CI trial on a clean clone, empty HOME, ``make ci`` at low priority beside run S47: rc 0 in
       3,655 s; both levels' mutants pass, the floorplan check OPEN on its nine listed misses

A whole run of the group on the layout of run R5 was also started and stopped after seven
minutes, when the group was placed again at a density of 0.52.
