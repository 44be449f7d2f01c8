====================================================
R13: both levels from the new freeze, chains and pads
====================================================

``make layout`` (six threads) built both levels from committed files: the group at commit
``a180ef1`` and the top at ``6553942``, whose later commits change no input of either
layout. The group holds the RTL of the new freeze (runs M2 and M4) and the chains reordered by
clock leaf (run R11). The top adds the bump pads, the 2 um M8 straps and the group-aligned M7
joins of run R12. Nothing was tuned between the runs: this is the first build of the
combination, and sign-off runs S9 and S10 judged it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (flow's final report)
     - Group
     - Top
     - Run
   * - Setup at SS
     - +43.8 ps
     - +27.3 ps
     - R13
   * - Hold at FF
     - +12.3 ps
     - +20.1 ps
     - R13
   * - Global-route overflow
     - 89 tracks
     - 23 tracks
     - R13
   * - Router violations
     - 0
     - 0
     - R13
   * - Cells (taps, fill and decap aside)
     - 25,137
     - 36,995
     - R13
   * - Delay cells
     - 353
     - 849
     - R13
   * - Flow time
     - 1 min 29 s
     - 5 min 44 s
     - R13

The whole chip holds 137,543 cells (four groups and the top) and 42 SRAMs, against about
121,000 in the statement of work's first estimate and 137,065 in run R11. The planned sizes in the
Specification's Levels and units section come from run R11 and lie within 0.9% of these counts.

The top's worst path in the flow runs from ``u_drift_servo.operand_inverse[2]`` to
``u_drift_servo.product[32]``, a multiply inside the top region. The same logic met +62.0 ps in
run R11 and +97.8 ps in run R12, each built with only one of the two changes, so the slack of
this path moves with the placement that each grid gives. It was left as it is, because
sign-off reads the top with margin (run S10) and no setup repair was added after routing.

.. image:: images/r13_iquitos_cri_final.png

.. image:: images/r13_stream_group_final.png

The pictures show the routed top with the bump pads as its supply pins (the marks along the
pad rows) and the routed group.
