=====================================
S6: whole sign-off of the top, FAIL
=====================================

``signoff run signoff/iquitos_cri.toml --record -j 8`` was run at commit ``5a441d9`` on the top
of run R9 (layout of commit ``016a95c``) with the group of run R9 as its hardened partition.
It ran all checks in 68 minutes, the DRC deck alone in 68. Two checks failed:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 2118 s
     fail drop/VSS: 2.8406 % (at most 2), 19.9 mV at clkbuf_12_4__f_clk (502.362, 96.12)
   FAIL  levels       0 of 1 items passed, 0 s
     fail stream_group: no run of its own has judged this GDS
   SIGNOFF FAIL iquitos_cri (not signed off): 27 passed; failed: ir, levels; not applicable:
     frozen, antenna, rebuilt, faults, record

Every other check passed, crossings and electrical among them, which had failed in run S4.

Misses
======

The static drop of VSS was 2.84% against 2% (VDD 1.78%), in the 8 um channel between the two
reorder-buffer SRAMs, where the top's own cells and the SRAMs draw most of its 22.3 mW. Of the
power lost in the VSS grid, M9 took 259 uW and M8 108 uW, M7 and below under 45 uW a layer.
The bump at (529, 38) fed 6.6 mA up its 1.6 um M9 strap for 6 um before the first VSS M8
strap, because the M8 straps stood 20 um apart and the bump rows at 38 and 108 um fell
between them. The top's M8 straps now stand 3.5 um apart, VSS and VDD in turn, with VSS
straps under both bump rows (commit ``d75d687``, run R10). On the layout of that grid the
same analysis gave 1.14% for VSS and 1.50% for VDD, with the powers of this run.

The group's GDS had been written again after its run S5, with the same layout but a new date
in its library header, so the levels check found no run of the group on that file. GDS files
are now written without dates (commit ``9d5090c``), and the group was run again (run S7).

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +37.6
     - +184.2
     - +208.4
     - +31.6
     - +19.7
     - +12.6
   * - ``shift``
     - +136.6
     - +184.2
     - +208.4
     - +31.6
     - +19.7
     - +12.6

Slack is in ps with the group timed by its views, and total negative slack is 0 everywhere.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Result
     - Limit
   * - Worst setup path, SS
     - ``u_drift_servo.operand_inverse[4]`` to ``product[28]``
     -
   * - Clock skew, insertion at SS (top registers)
     - 44.6 ps, 457 ps
     -
   * - Port register skew, SS
     - 20.7 ps
     - 50 ps
   * - Clock slew at clock pins
     - 29.0 ps
     - 60 ps
   * - Static IR drop, VDD and VSS
     - 1.78%, 2.84%
     - 2%
   * - Power at TT on the workload, of which SRAMs
     - 22.3 mW, 11.7 mW
     -
   * - Router violations, DRC beyond the stock markers
     - 0, 0
     - 0, 0
   * - Placed cells, cell area
     - 41,727, 7,336 um²
     -
   * - Line and branch coverage
     - 98.2%, 97.6%
     - 90%, 90%
   * - Mutants caught, all (control)
     - 86.7% (80.0%)
     - 85% (70%)

Four mutants of the whole set and four of the control set survived, each named in the run's
log. They are listed as open in the testbench's documentation.
