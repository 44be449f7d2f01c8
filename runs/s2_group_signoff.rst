==========================================
S2: second sign-off of the partition
==========================================

``signoff run signoff/stream_group.toml --record`` was run on the group of run R7 (commit
``5d5f638``). It was stopped after 22 minutes, when an RTL change to the staging FIFO (commit
``ad8a958``) made its RTL stale, so gatesim, drc, ir, mutants, levels, goals, faults and record
did not report. Of the 20 checks that reported, 19 passed, among them grid, routing, lvs,
equiv, rtl, slack, clocks and power.

.. code-block:: text

   FAIL  electrical   10 of 13 items passed, 1131 s
     fail slew/func/SS: 32 pins over; worst u_group_csr.g_stream[3].u_errtime_gate.u_icg/SE
          0.3703 ns (at most 0.32), u_group_csr.g_stream[3].u_working_gate.u_icg/SE 0.3699 ns
     fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The test-enable nets had been repaired at placement (run S1's fix), but on estimated wires,
and after routing the slew at SS was still 16% over the limit on 32 gate inputs. The reset
input of the group, which fans out into the synchronous reset logic, had no port buffer,
because only outputs were buffered.

Fix
===

Placement now buffers every port that switches, inputs too, and repairs the test-enable nets
with a slew margin of 25% (``SLEW_MARGIN``), which covers what routing added here.
