=========================================
S5: whole sign-off of the partition, PASS
=========================================

``signoff run signoff/stream_group.toml --record -j 8`` was run at commit ``b2babd2`` on the
group of run R9, which is cell for cell the layout of run R8 (layout of commit ``fb2812b``, RTL
of ``ad8a958``), built again from committed files. It ran all checks in 22 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 32 s
   PASS  grid         7 of 7 items passed, 41 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  crossings    2 of 2 items passed, 169 s
   PASS  electrical   13 of 13 items passed, 177 s
   PASS  slack        36 of 36 items passed, 180 s
   PASS  lvs          7 of 7 items passed, 211 s
   PASS  coverage     3 of 3 items passed, 226 s
   PASS  routing      6 of 6 items passed, 325 s
   PASS  clocks       10 of 10 items passed, 574 s
   PASS  bench        15 of 15 items passed, 822 s
   PASS  drc          3 of 3 items passed, 1026 s
   PASS  gatesim      24 of 24 items passed, 1072 s
   PASS  power        3 of 3 items passed, 1135 s
   PASS  ir           2 of 2 items passed, 1196 s
   PASS  mutants      2 of 2 items passed, 1327 s
   SIGNOFF PASS stream_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
     goals, faults, record

The 19 recorded figures in ``runs/signoff.csv`` are those of run S3, unchanged.

Slack by mode and corner, in ps (total negative slack is 0 everywhere):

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
     - +46.0
     - +143.8
     - +189.3
     - +36.7
     - +21.7
     - +10.0
   * - ``shift``
     - +5,649
     - +5,759
     - +5,821
     - +36.7
     - +21.7
     - +10.0

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Result
     - Limit
   * - Worst setup path, SS
     - ``u_buffer_manager.chain_mem[197]`` to ``body_left[29]``
     -
   * - Worst hold path, FF
     - ``g_stream[3].u_release_timer.error_target[1]`` to ``errtime_working[2]`` (scan link)
     -
   * - Clock skew, insertion at SS
     - 36.6 ps, 224 ps
     -
   * - Port register skew, SS
     - 17.7 ps
     - 50 ps
   * - Clock slew at clock pins
     - 25.7 ps
     - 60 ps
   * - Static IR drop, VDD and VSS
     - 0.36% (2.5 mV), 0.34%
     - 1%
   * - Power at TT on the workload, of which SRAMs
     - 47.4 mW, 41.8 mW
     -
   * - Router violations, DRC beyond the stock markers
     - 0, 0
     - 0, 0
   * - Placed cells, cell area, utilization of the core with SRAMs
     - 26,308, 4,343 um², 75.4%
     -
   * - Line and branch coverage
     - 97.2%, 96.2%
     - 90%, 90%
   * - Mutants caught, all (control)
     - 86.7% (90.0%)
     - 85% (70%)
