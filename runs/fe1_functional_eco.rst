===============================================================
FE1: functional ECO stages on the routed partition (test patch)
===============================================================

The functional ECO stages of ``flow/eco_function.mk`` were run on release 1.0's routed
``stream_group`` with a test patch of the buffer manager,
``tests/cases/eco/test_write_lag.patch``. The patch is a test input only. It adds a 2-bit
register per stream (``write_lag``, loaded with 3 on a line write of the stream and counted
down) and ANDs ``write_lag[s] != 3`` into ``read_request[s]`` and into the READ_SKIP branch
condition, so that the change enters the read arbiter and reaches about 200 registers. The base
is the layout of run R13 as main's ``make layout`` built it. The hashes in its stage keys equal
those of the files at the release commit ``7922fe6``, so it was used read-only through
``BASE_DIR`` and not built again.

.. code-block:: text

   make -f flow/eco_function.mk FUNCTION_PATCH=tests/cases/eco/test_write_lag.patch \
     BASE_DIR=<release 1.0 build>/flow/stream_group THREADS=4 function-eco

Synthesis of the unpatched RTL through the same stage gives release 1.0's ``synth.v`` byte for
byte, and the matching step finds all 6,552 registers of the routed netlist unchanged against
it. On the unpatched top (``iquitos_cri``, two clocks, the four groups as boxes) it also finds
no change. With the test patch the synthesis has 21,424 cells and 6,560 registers (8 new).

Cause and fix
=============

The patched synthesis does not keep the base's structure downstream of the change. Of its
nets, 1,724 have no equal or complementary net in the routed netlist, because every net
between ``read_request`` and the registers (the arbiter, the ``offset``, ``record_index`` and
``body_left`` adders) is a new function. Cutting each changed register's cone at the nets
that match, as a first version of the matching step did, added 732 cells before any removal,
above the 2% limit (503 of 25,147) on its own.

The matching step therefore first looks for single load pins in the routed netlist that can
take a new function: a patched net next to the new registers, its complement, or its AND or
OR with the routed net. A move is kept when it mends whole endpoints on the current draw of
boundary values and breaks none. Four such moves (5 load pins, 10 cells) mend 144 of the 144
registers that random simulation shows as changed. The endpoints left take cones of their own.

Random simulation alone was not enough. The first routed result (30 cells added) failed
sign-off's ``equiv`` check with 60 registers, and a second with biased draws and a structural
support check on every reused net (96 added, 22 removed) with 49. Those registers differ only
for rare combinations of the read state (a stream in READ_SKIP with ``flush_left`` zero and
one of several compares at equality), which 32,768 and 65,536 random patterns did not meet.
The step now builds both netlists as one AIG over the shared boundary, compares the next
state of every endpoint with the SAT solver (``yosys-abc``, ``&fraig`` and ``&sat`` at 10,000
conflicts, ten times longer for outputs left open), puts the counterexamples into the next
draw and mends again until the proof passes. With this loop a match (called run 7 below) was
proved in its third proof (7,915 endpoints equal), and sign-off's ``equiv`` check passed on its
layout. The committed step also starts the match again from the base with the counterexamples
in its first draw (three attempts), and the last attempt mends what is left with cones. Its
result is the one in the tables below, and a second run of the step gave it again.

.. code-block:: text

   eco_match: round 4: 0 endpoints differ, 18 cells added
   eco_match: proof 1: 52 endpoints differ, such as ['u_buffer_manager.body_left\[10\]$_DFFE_PP_/D', ...
   eco_match: proof 2: 2 endpoints differ, such as ['u_buffer_manager.body_left\[19\]$_DFFE_PP_/D', ...
   eco_match: proof 3: 0 endpoints differ, such as []
   eco_match: proof: 7915 endpoints equal by the SAT solver, proof 3

   PASS  equiv        6 of 6 items passed, 93 s
   FAIL  frozen       3 of 4 items passed, 102 s
           fail clock_tree: 8 changes: u_buffer_manager.write_lag[0]$_DFFE_PP_ (added), ...
   figures: cells_added 409, cells_removed 246, cells_resized 65, cells_moved 9, nets_rerouted 1263

The sign-off checks above ran with a configuration made for this test in the build folder
(``--only equiv,frozen``, the start being release 1.0's ``final.def``). The ``clock_tree``
item lists the eight new flops as added sinks, which a functional ECO's configuration must
name in ``frozen.except`` with its reason.

Results
=======

Timing is the flow's own report on the extracted wires of each stage (a session of our own on
``4_repair.odb`` with ``final.spef``, both modes), not sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0
     - Run 7
     - Committed step
   * - Cells, taps, fill and decap left out
     - 25,147
     - 25,310
     - 25,274
   * - Added, removed, resized, moved (own count)
     - 
     - 409, 246, 65, 0
     - 382, 255, 78, 1
   * - All changes against 503 (2%)
     - 
     - 720 (2.86%)
     - 716 (2.85%)
   * - Setup at SS, func
     - +43.8 ps
     - +21.2 ps
     - +15.6 ps
   * - Hold at FF, func
     - +12.3 ps
     - +12.2 ps
     - +12.2 ps
   * - Router violations after the ECO
     - 0
     - 0
     - 0
   * - Abstract (LEF) against the base
     - 
     - identical
     - identical
   * - Equivalence with the patched RTL (``tools/equiv.sh``)
     - equivalent (base RTL)
     - equivalent, 16 s
     - equivalent
   * - Sign-off ``equiv``
     - 
     - PASS
     - PASS

Sign-off's own count of run 7 was 409 added, 246 removed, 65 resized and 9 moved, with 1,263
nets routed again, and of the committed step's layout 382 added, 255 removed, 78 resized and
16 moved, with 1,225 nets (``--only equiv,frozen``, ``equiv`` PASS, ``frozen`` failing only
on the eight new clock sinks). Its moved cells count resized cells that legalisation moved,
which the own count leaves among the resized. Setup at SS fell because the new cones of the rewired registers are deeper
than the base's. The repair stage closed it from -211.0 ps after the change by resizing cells,
with the tree frozen. The eight new scan flops went onto the ungated leaf
``clknet_leaf_113_clk`` of ``clk`` and into chain 2 before ``record_index[28]``, so chain 2
holds 1,646 flops and the others 1,638. The specification gives four chains per group and no
chain length, so the count stays and no specified length is broken.

Open
====

The change count misses the 2% limit (716 of 503). About 250 of the added cells and all of
the removed ones come from the cones of the 54 to 58 registers (``body_left``, ``offset``,
``record_index`` of two streams) that the load-pin moves did not mend in every case, so each
got a cone of its own and its old cone was removed. The moves chosen on random patterns mend
all four streams in ten cells, but for two streams they are wrong on patterns that only the
SAT solver finds, and moves chosen again on those patterns went wrong on others. A next step is
to let the moves in the counterexample draws keep every earlier draw's patterns as well, so
that a move is judged on all of them.

Not run: the bench on the ECO netlist, the scan flush check, a whole sign-off of the ECO
layout and the ECO on the top (the step's matching found no change on the unpatched top,
nothing more). The SAT proof holds with ``scan_en`` and ``test_mode`` free, on the next state
of every register, macro input and output port, from any state. The match takes about 10
minutes an attempt.

