=========================================
S3: whole sign-off of the partition, FAIL
=========================================

``signoff run signoff/stream_group.toml --record`` was run on the group of run R8 (layout of
commit ``fb2812b``, RTL of ``ad8a958``, started at commit ``fb2812b``). It ran all checks in 38
minutes. The verdict is FAIL, and the one failing item is an open item of the project's own
making:

.. code-block:: text

   FAIL  gatesim      24 of 25 items passed, 1757 s
     fail pending/*: nothing fails under the pending row stream_group:gatesim: remove the row
   SIGNOFF FAIL stream_group (not signed off): 26 passed; failed: gatesim; not applicable:
     frozen, antenna, rebuilt, levels, goals, faults, record

Every gate-level simulation passed. The row for the gate-level misses of run S1 stood in
``signoff/pending`` when the run started. The bench fix that cured those misses (a power-up
reset given one more edge) landed just before, and the row was removed while the run was going,
which it read too late. No other check failed.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Result
     - Limit
   * - Setup slack, func SS
     - +46.0 ps
     - 0
   * - Hold slack, func FF (TT, SS)
     - +10.0 ps (+21.7, +36.7)
     - 0
   * - Setup slack, shift SS
     - +5,649 ps
     - 0
   * - Clock skew, insertion at SS
     - 36.6 ps, 224 ps
     -
   * - Port register skew
     - 18.7 ps
     - 30 ps
   * - Clock slew at clock pins
     - 25.7 ps
     - 60 ps
   * - Static IR drop
     - 0.36% (2.5 mV)
     - 1%
   * - Power, of which SRAMs
     - 47.4 mW, 41.8 mW
     -
   * - Router violations, DRC beyond stock rules
     - 0, 0
     - 0, 0
   * - Placed cells, cell area
     - 26,308, 4,343 um²
     -
   * - Mutants caught (control)
     - 86.7% (90%)
     - 85% (70%)

The drop is analyzed with the specification's SRAM powers, 1.5 mW for each 256x128 and
0.8 mW for each 256x64. DRC ran on 51 of the die's 252 windows and found 20,516 markers, all in
the rules that stock blocks break too.

The run must be repeated to give the partition a PASS, which the top's levels check needs.
That takes about 38 minutes, and was not started before the top's run (S4), so that the top's
run could end in time.
