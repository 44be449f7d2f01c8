=============================================
FE3: release 1.1's layouts by functional ECO
=============================================

``make function-eco``, ``make function-eco-top`` and ``make function-eco-top-eco`` at commit
``cd5b3d6`` (the scripts of ``1bd3976``, ``f8ec5fe`` and ``b165471``) made release 1.1's three
layouts from release 1.0's routed databases: the partition from run R13's, the base top from
R13's and the I/O ECO revision's top from E2's. Figures marked *flow* are the flow's own timing
on its extracted wires; sign-off's figures are in runs S15 and S16.

What changed since FE2
======================

FE2 left the partition 22.4 ps short at SS with 547 changed instances against 503. Its worst
path showed two faults of the match, not of the change:

- A hook moved every load of a routed net, also the loads of cells that an earlier hook had
  just built to read that net. The bank compare of the read request then read the new head
  multiplexer (chained head or the segment being written) where the patched netlist reads the
  chained head: equal wherever the compare counts, one multiplexer longer. Cells that a hook
  added now keep the net that they were built to read, and a base cell that an added cell reads
  takes its base net back where no endpoint then differs in the draw (13 of 290 moved loads),
  also behind a buffer that other loads still need. The SAT proof then checks all endpoints.
- Release 1.0's repair had split the arbiter outputs' loads over two to four copies of each
  net. A hook joined them on one new net (one cell drove 19 loads, 169 ps). The hook's last
  cell is now copied for each further share (6 cells).

The repair then sizes the new cells alone first. Its later rounds add no buffers; a round
that closes a near miss resizes cells across the block (1,680 base cells here), so each base
cell that the repair resized takes its release 1.0 size and place again where setup stays at or
above 15 ps, or the slack reached if less (11.9 ps), and hold at or above half its margin:
1,586 did, 94 kept their new size. Trials on the way (folders of their own, not kept):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Trial (partition)
     - Setup SS, flow
     - Changes (limit 503)
   * - Hooks keep loads of added cells, repair as FE2
     - -15.4 ps
     - 538
   * - Same, new cells sized alone first
     - -18.4 ps
     - 443
   * - Buffer loads given back too, whole repair
     - +39.1 ps
     - 2,122
   * - Whole repair at a 10 ps margin, or without buffers
     - +13.8 to +33.3 ps
     - 1,583 to 1,717
   * - Later rounds only on cells of paths under the margin
     - -48.9 ps
     - 455
   * - Sizes and places given back down to 5 ps
     - -5.2 ps
     - 556 (66 moved by the flip of a cell's orientation)
   * - As kept: margin 30 ps, no buffers in later rounds, sizes and places given back to 11.9 ps
     - +4.1 ps
     - 472

Partition
=========

.. code-block:: text

   eco_hooks: 13 of 290 moved loads given back to their base nets
   eco_match: proof: 7915 endpoints equal by the SAT solver, proof 1
   eco_match: chain lengths after: {'scan_in[0]': 1638, 'scan_in[1]': 1646, 'scan_in[2]': 1638, 'scan_in[3]': 1638}
   eco_match: cells added: 248
   eco_match: cells removed: 118
   eco: 1586 of 1680 resized base cells take their release 1.0 size again (setup floor 11.9 ps), 116 more their place
   instances 25147 at the start, 25289 at the end (taps, fill and decap left out)
   added       260   1.03%
   removed     118   0.47%
   resized      94   0.37%
   moved         0   0.00%
   all         472   1.88%  limit 2.0% (503)
   ss  setup wns     4.1 ps, tns       0.0 ps, hold wns    31.5 ps, tns       0.0 ps
   ff  setup wns   192.8 ps, tns       0.0 ps, hold wns    10.1 ps, tns       0.0 ps

The equivalence checker found the partition's final netlist equivalent to the patched RTL
(``tools/logs/fe3_equivalence.txt`` keeps its log).

The eight new flops join chain 1 on the clock leaf next to them (1,638 to 1,646 flops, four
chains as before). The abstract is byte-identical to release 1.0's (the views stage compares
it). The picture shows the box around the new cells (57 to 154 um by 45 to 114 um of the
205 x 114 um partition), release 1.1 first, release 1.0 below; the new cells spread from the
buffer manager to the line banks' address pins.

.. image:: images/fe3_stream_group_change.png

.. image:: images/fe3_stream_group_change_base.png

Worst setup path at SS, sign-off's extraction: release 1.0 (run S11) ``dist_data[30]`` to
``u_ingress_assembler.data_q[30]``, +52.7 ps; release 1.1 (run S15)
``u_buffer_manager.chain_mem[76]`` to ``u_buffer_manager.body_left[39]``, +21.1 ps, through
the rebuilt read arbiter.

Tops
====

The register bridge's fix on each top, with the fixed partition's views in place of release
1.0's (the same pins; the timing views are the fixed partition's):

.. code-block:: text

   base top (R13):       eco_match: registers added: 1, proof: 12741 endpoints equal by the SAT solver
                         added 30, removed 6, resized 5, moved 0: all 41 0.11%  limit 8.0% (2960)
                         ss setup wns 27.3 ps, ff hold wns 20.1 ps
   I/O ECO top (E2):     eco_match: registers added: 1, proof: 12741 endpoints equal by the SAT solver
                         added 26, removed 4, resized 5, moved 0: all 35 0.09%  limit 8.0% (2969)
                         ss setup wns 27.3 ps, ff hold wns 20.1 ps

The equivalence checker found both final top netlists equivalent to the patched RTL, with
the partition compared at its pins (``tools/logs/fe3_equivalence.txt``).

The I/O ECO revision's fix runs on E2's top with its own pins and constraints, rather than the
I/O ECO script again on the fixed base: the pins, budgets and tree of E2 stay as signed off,
and the change is the same 15-odd cells in both tops. The flow's equivalence step at the top
needed the partition as a box in every synthesis stage (``f8ec5fe``). Before that the checker
first could not check the top at all, and then gave no answer after 1,303 s.

Rebuilt from copies of their folders with the final scripts (``build/flow/sg_verify``,
``build/flow/ic_verify``), release 1.1's partition and base top came out byte-identical
(``final.def``, ``final.v``, ``final.gds``, ``4_repair.odb``); the ECO revision's top was made
with the final scripts. One make of the ECO revision's top re-ran release 1.0's partition
synthesis and floorplan with the top's constraints (``SDC`` on the command line passed on to
the partition's own make). ``make group`` put both back, and the next stage (power grid) found
its input unchanged, so nothing after the floorplan was touched. The ECO revision's
constraints now come in as ``FUNCTION_SDC``.
