===========================
Release 1.1: functional ECO
===========================

Release 1.1 fixes two faults of release 1.0 as a functional ECO on release 1.0's routed
databases, as a block owner does after hand-off: the partition's reader takes the segment that
a line burst is writing as its head (Specification, Stream group), and the register bridge
holds its request level only while the core reset status is high (Specification, Resets). The
RTL changes are patches in ``eco/`` on a copy of ``rtl/``; ``rtl/``, ``make layout`` and
``make eco`` stay as release 1.0 has them. Run FE3 records the layouts, runs S15 to S19 their
first sign-off, and runs S20 to S22 the release runs, with the hand-off H2.

How it is made
==============

``make release-r11`` runs three functional ECOs with the same stages (``flow/eco_function.mk``):

#. The patched RTL is synthesized with the flow's own script.
#. The synthesized netlist is matched against the routed one (``flow/eco_match.py``, with the
   partition's keep hooks of ``eco/hooks/`` through ``flow/eco_hooks.py``). Every register's
   next state of the changed netlist is proved equal to the patched netlist's by the SAT
   solver.
#. The change is applied in the routed database: new cells placed beside their fan-in and
   fan-out, dead cells removed, new flops as scan flops on the clock leaf next to them and
   stitched into that leaf's chain, incremental global and detailed routing.
#. Timing is repaired at SS and FF in both modes with every clock cell and register held; base
   cells that the repair resized take their release 1.0 size and place again where the slack
   allows.
#. GDS, timing views (one corner a session, from constraints without a driving cell),
   equivalence of the final netlist with the patched RTL, change counts and pictures.

The partition's ECO (``make function-eco``) starts from run R13's partition. The base top
(``make function-eco-top``) starts from R13's top, and the I/O ECO revision's top
(``make function-eco-top-eco``) from run E2's, each with the fixed partition's views. The I/O
ECO revision's fix runs on E2's top with that revision's own constraints, so that its pins,
budgets and tree stay as signed off; the I/O ECO script is not run again.

For chip integration
====================

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - View
     - Release 1.1
     - Why
   * - partition LEF
     - byte-identical
     - outline, pins and blockages are untouched; the views stage compares the abstract with
       release 1.0's and stops if it differs
   * - partition Liberty (SS, TT, FF)
     - changed
     - the fix's logic and the repair change internal paths; the port arcs are rewritten from
       the new layout
   * - partition GDS, DEF, netlist, SPEF
     - changed
     - 260 instances added (8 of them scan flops), 118 removed, 94 resized, 0 moved (run FE3)
   * - top GDS, DEF, netlist, SPEF, both revisions
     - changed
     - the register bridge's fix: base 30 added, 6 removed, 5 resized; I/O ECO revision 26
       added, 4 removed, 5 resized (run FE3)
   * - top pins, die, bumps, both revisions
     - unchanged
     - sign-off's frozen check keeps pins and outline against release 1.0's databases
   * - top LEF, pin tables, constraints, both levels and revisions
     - byte-identical
     - compared file by file with release 1.0's hand-off by ``make handoff`` (run H2)

The clock tree stays as release 1.0 built it: no clock cell is added, moved or resized, which
sign-off's frozen check counts (clock_tree: 0 changes on the partition, run S15). The new flops
(the partition's ``filling``, ``fill_stream`` and ``words_written``, the bridge's ``dropped``)
hang on existing clock leaves next to them and are listed as the frozen table's exceptions. The
partition keeps four scan chains; chain 1 grows from 1,638 to 1,646 flops. The pins stay
because the fix needs no new port, so the partition's four instances and both tops take the
new views without a floorplan change.

What is not yet done is listed in the README (Open items).
