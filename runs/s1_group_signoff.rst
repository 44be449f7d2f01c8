==========================================
S1: first whole sign-off of the partition
==========================================

``signoff run signoff/stream_group.toml`` was run on the group of run R2 (commit ``99fda5f``,
27,876 cells). It was stopped after 37 minutes, once the layout it judged had been replaced,
so mutants, levels, goals, faults and record did not report. Of the 29 checks that reported,
26 passed, among them placement, routing, grid, power, ir, drc, lvs, equiv, rtl, slack and
clocks. DRC found no marker outside the rules that stock blocks break (21,127 such markers on
51 of 252 windows, not judged).

Misses
======

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 749 s
     fail slew/func/SS: 14 pins over; worst u_read_crossbar.g_bank[6].u_capture_gate.u_icg/SE
          0.4751 ns (at most 0.32)
   FAIL  gatesim      2 of 22 items passed, 2139 s
     fail final/test=workload: fails from seed3: [3000] %Error: iquitos_tb.sv:214: Assertion
          failed in iquitos_tb.fault: core reset: arvalid 0 rready 1 vid_valid 0000 after the
          third edge

The slew misses are on the clock gates' test enable, the OR of ``scan_en`` and ``test_mode``
that feeds every gate. Both modes hold it constant by case analysis, so the flow's repair never
saw its slew. Placement now lifts the case analysis of those two ports while the nets are
repaired (commit ``2528851``).

The gate-level simulation fails in 20 of 22 items, on the synthesized netlist as well as on the
final one, and only from the random start state of seed 3. The bench's reset check sees
``axi_rready`` high at the third edge of a core reset, which is a signal of the top, simulated
here as RTL. This is not a layout fault and is left to the RTL and bench. It is listed as an
open item with its figure.
