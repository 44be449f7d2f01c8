=======================================
FE2: functional ECO of the chaining fix
=======================================

Release 1.1's partition is to be made as a functional ECO on release 1.0's routed partition
(run R13). This record covers the trials of the ECO's match and of its physical stages on
the chaining patch, up to commit ``7a78191``. No trial reached a layout within the
specification's limits, so the partition has no release 1.1 layout yet.

Match
=====

The patched RTL and release 1.0's RTL are synthesized with the flow's own script, each with
the keep hooks of ``eco/hooks/`` (named nets of the buffer manager that change no function).
``flow/eco_hooks.py`` simulates both netlists and the routed one from shared random values
of every register, port and macro output, with the registers of the patch's new terms drawn
leaning to the values that make them true in half the patterns. Each hook net of the patched
netlist then takes over the direct loads of the routed nets that carry its release 1.0
function, downstream hooks first: the read arbiter's outputs, the stale-skip and skip
conditions, and the head segment. The matching engine (``flow/eco_match.py``) builds each new
function from the patched netlist's cells, reusing every routed net of equal function, adds
the new registers as scan flops on their nearest clock leaf, and proves every register's next
state equal to the patched netlist's with the SAT solver.

Without the hooks the engine found no load pins to move and built whole cones: 947 cells
added after four draws, with 3 endpoints still different. With hooks taken in netlist order,
the arbiter was built from nets that earlier hooks had already changed, and the SAT solver
found 202 endpoints different. Taken downstream first, as now:

.. code-block:: text

   eco_match: round 0: 0 endpoints differ, 230 cells added
   eco_match: draw 1: 0 endpoints differ
   eco_match: proof 1: 0 endpoints differ
   eco_match: proof: 7915 endpoints equal by the SAT solver, proof 1
   eco_match: registers added: 8
   eco_match: chain lengths after: {'scan_in[0]': 1638, 'scan_in[1]': 1646, 'scan_in[2]': 1638, 'scan_in[3]': 1638}
   eco_match: cells added: 242
   eco_match: cells removed: 124

The eight new flops (``filling``, ``fill_stream`` and ``words_written``) join chain 1 on the
clock leaf next to them. The chain count stays at four, and chain 1 grows from 1,638 to 1,646
flops.

Physical stages
===============

The change is placed beside its fan-in and fan-out, routed incrementally and repaired with the
clock tree and every register held. The repair first sizes the ECO's own cells and the cells
that drive them, with every other cell held, then repairs what is left. Figures are from the
flow's own timing on the extracted wires, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Trial
     - Setup after the change
     - Setup after repair
     - Hold
     - Changed instances
   * - Hooks, whole repair
     - -541.5 ps
     - -43.3 ps
     - +11.5 ps
     - not counted
   * - Head multiplexer off the request's path, whole repair
     - -628.5 ps
     - +23.8 ps
     - +12.3 ps
     - 1,693
   * - Registered count of words written, whole repair
     - -377.5 ps
     - +6.2 ps
     - +10.0 ps
     - 2,169
   * - As above, sizing step first
     - -377.5 ps
     - -44.8 ps
     - +11.6 ps
     - 520
   * - Request split into a chained and a writing term (``7813be9``), sizing step first
     - -334.3 ps
     - -20.9 ps
     - +9.3 ps
     - 551

The whole repair meets setup but resizes about a thousand of release 1.0's cells and adds
several hundred buffers, far over the limit.

The counts of the last trial, from the stage's own count against release 1.0's DEF (taps,
fill and decap left out), are 242 added, 124 removed, 184 resized and 1 moved of 25,147,
551 in all against 503 (2%). Each class lies under 2%, but their sum does not, and the
setup miss stays.

The worst path of the last trial runs from a ``chain_mem`` register through release 1.0's
head multiplexer (to 542 ps), the new bank-conflict compare and read request (to 822 ps), the
rebuilt arbiter, whose outputs drive 12 to 16 loads each (to 944 ps), and the reader's
next-state logic of release 1.0 into ``body_left``. The repair reports that further steps
gain less than they cost, so the miss must be taken off the path: the arbiter outputs and the
hooks that rebuild the arbiter carry most of the new depth and most of the added cells.

Two changes of the chaining patch followed from these trials, both the same function as the
reviewed one: the bank-conflict term takes the chained head and the empty chain apart (the
head multiplexer left the request's path), and the reader compares its offset with a
registered count of the words written (the ingress counter's decode left the path). The
second makes a word readable one cycle later, from the second cycle after its write was
issued, which the Specification now says.

Make stages
===========

``make function-eco`` at commit ``4445cb5`` ran every stage of ``flow/eco_function.mk`` on
release 1.0's partition with the settings of ``flow/settings/stream_group/function_eco.mk``
in 3 min 39 s (``THREADS=6``): both hooked syntheses, the hooked match (proved at 7,915
endpoints, 242 added, 124 removed), the change, the repair, GDS, views and the flow's
equivalence step, and it stopped at the change count.

.. code-block:: text

   ss  setup wns   -22.4 ps, tns    -282.3 ps, hold wns    27.9 ps, tns       0.0 ps
   ff  setup wns   192.9 ps, tns       0.0 ps, hold wns     8.6 ps, tns       0.0 ps
   added       242   0.96%
   removed     124   0.49%
   resized     181   0.72%
   moved         0   0.00%
   all         547   2.18%  limit 2.0% (503)

The equivalence checker found the final netlist equivalent to the patched RTL
(``tools/logs/fe2_equivalence.txt``). The partition's abstract is byte-identical to release
1.0's, as the views stage checks.
Release 1.0's partition GDS, which the target's call of the base flow wrote again, is
byte-identical to the hand-off copy of release 1.0.

Sign-off on the partition's ECO layout
======================================

``signoff run signoff/stream_group_r11.toml --only lock,equiv,rtl,routing,slack -j 4`` and
``--only frozen``, at ``4445cb5`` and with the frozen table's allowance of the eight new flops
(``except``), on the layout of ``make function-eco``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 233 s
   PASS  routing      6 of 6 items passed, 292 s
   PASS  rtl          6 of 6 items passed, 300 s
   FAIL  slack        35 of 36 items passed, 353 s
         fail setup/func/SS: -0.012892 ns (at least 0), u_buffer_manager.chain_mem[76]$_DFFE_PP_/QN
         to u_buffer_manager.body_left[39]$_DFFE_PP_/D; 9 of 14645 endpoints miss, by 0.03604 ns in all
   PASS  frozen       4 of 4 items passed, 116 s
         note: clock_tree: frozen.except allows 8 changes

Sign-off's extraction reads the miss as 12.9 ps on 9 endpoints, against the flow's 22.4 ps.
Without the allowance the frozen check failed on the eight new flops as added clock sinks.

Not run
=======

The top's ECO of the register bridge was matched and placed on release 1.0's routed top with
release 1.0's partition views: 15 cells added and 6 removed by the match, 12,741 endpoints
proved equal by the SAT solver, the new flop ``dropped`` in chain 18, which grows from 3,726
to 3,727 flops. After the physical stages the top meets setup by +27.3 ps at SS and hold by
+20.1 ps at FF in the flow's timing, as release 1.0's top does, with 27 added, 6 removed and 4
resized of its 36,995 cells (0.10%).

Sign-off was not run on the partition's ECO layout, and neither top was repaired against the
fixed partition's views. The top's trial ran from a copy of the stages' scripts; the make
targets of the tops' functional ECO and of release 1.1's sign-off are not in the project yet.

.. image:: images/fe2_stream_group_function_eco.png
   :width: 100%
