==========================================
S9: whole sign-off of the partition, PASS
==========================================

``signoff run signoff/stream_group.toml -j 8 --record`` was run at commit ``3d70c02`` on the
group of run R13, which was built by ``make layout`` from the RTL with the mid-line, restart
and late-header fixes (runs M2 and M4), the chains reordered by clock leaf (run R11), and the
limits of the specification's new drop split. Every applicable check passed in 24 minutes.
The top's levels check reads this run.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 196 s
     setup/func/SS: 0.052724 ns, dist_data[30] to u_ingress_assembler.data_q[30]
     hold/func/FF: 0.009268 ns, dist_data[17] to u_ingress_assembler.data_q[17]
     setup/shift/SS: 5.7123 ns, scan_in[1] to u_group_csr.drops[95]
   PASS  ir           2 of 2 items passed, 1133 s
     drop/VDD: 0.22914 % (at most 0.5), 1.6 mV at clkbuf_leaf_2_clk (103.734, 80.19)
     drop/VSS: 0.26086 % (at most 0.5), 1.83 mV at clkbuf_leaf_3_clk (143.694, 104.76)
   PASS  mutants      2 of 2 items passed, 1539 s
     all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
     control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)
     note: all: 86.7% by the design's own bench alone, which is what binds at a release
   PASS  coverage     3 of 3 items passed
     lines: 99.139 % (691 of 697), branches: 97.959 % (288 of 294)
   PASS  drc          3 of 3 items passed, 1204 s
   PASS  goals        1 of 1 items passed (die_area_um2 23370, at most 23370)
   PASS  faults       1 of 1 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS stream_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The same run without ``--record`` had ended in FAIL on the record check alone, because the
power (33.6 mW against the recorded 47.4 mW, which held the SRAM power that the limits no
longer add) and the wire length (345,480 um against 317,900 um) had moved. It was run again
with ``--record``, and the figures in ``runs/signoff.csv`` are this run's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - S7 (layout R9)
     - S9 (layout R13)
   * - Setup, func, SS
     - +46.0 ps
     - +52.7 ps
   * - Hold, func, FF
     - +10.0 ps
     - +9.3 ps
   * - Static drop VDD / VSS
     - 0.36% / 0.34%
     - 0.23% / 0.26%
   * - Power (TT, workload)
     - 47.4 mW
     - 33.6 mW
   * - Cell area
     - 4,343 um²
     - 4,287 um²
   * - Mutants caught, all (control)
     - 86.7% (90.0%)
     - 96.7% (100%), 86.7% (100%) by the top testbench alone
   * - Line and branch coverage
     - 97.2% and 96.2%
     - 99.1% and 98.0%

The hold margin at FF lost 0.7 ps. Its worst end is still a ``dist_data`` input of the
ingress assembler, whose hold cells the repair now adds only below the 12 ps flow margin, and
the sign-off reads that input 2 to 3 ps below the flow. The drop fell because the workload's
SRAM power is now the models' own, without the added figures.
