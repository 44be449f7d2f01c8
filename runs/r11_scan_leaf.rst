=====================================================
R11: scan chains by clock leaf, hold repair by margin
=====================================================

Both levels were built again with ``make top`` at four threads from the RTL of ``ad8a958``.
The figures marked "before" are those of the layouts of runs R9 (group) and R10 (top), which
sign-off runs S7 and S8 judged.

Cause
=====

The delay cells of runs R9 and R10 were spent in three places.

- The chains were stitched by location after the first placement, before the tree existed.
  Only 2,058 of the group's 6,463 links joined two flops on one clock leaf, and a link between
  leaves must cover their skew at FF in shift mode. The scan inputs took 1,461 of the group's
  2,277 delay cells and 5,418 of the top's 6,406.
- Every hold repair (tree, global route and repair stage) padded all ends that met the hold
  margin narrowly as soon as one end missed it. At the group's global route 154 ends under
  the margin brought 976 hold cells, and at the top's repair stage one end at +0.4 ps had
  brought 2,331 (run R8).
- The delay cells were free during the tree stage's setup repair, which took them as small
  buffers when it sized cells down. These are most of the 345 delay cells of the group that
  end on logic cells: with the delay cells barred from setup repair, the group's tree stage
  ended with 246 delay cells instead of 702.

The pin channels were filled in placement already. In the group of run R9 the channel between
the start banks held 53.5% of its rows after placement, as any region does at the placer's
target, and the tree, the hold cells of the SRAM inputs and the repairs added 5.2 points to
reach 58.7% (flops 20.0%, logic 23.6%, taps 5.5%, buffers 6.0%, delay cells 3.1%, tree buffers
0.5%). Channel 1 went from 50.6% to 55.1%, of which 2.3 points were tree buffers and 1.7 delay
cells.

Fix
===

- ``flow/scan_leaf.tcl`` runs in the tree stage, after the tree is built and before timing
  repair. It follows each chain from its scan input, keeps the chain's members and its first
  and last flop, and orders the flops between them by clock leaf: leaves are walked in rows of
  10 um by their centroid, and within a leaf each flop is followed by the nearest. The counts
  and lengths of the chains, their scan ports, and the rule that no chain ends on a
  synchronizer's first stage stay as placement made them. No chain changes clock, so no
  lockup is needed. A first version ordered whole clock domains again and gave the top's
  chains new ends far from their ports, with scan outputs 307 ps short at the tree.
- Every hold repair mends only the ends under the margin, which the place and route session
  hook of the tool layer sets for the whole flow. The repair stage now mends hold whenever an end is under the margin, and only there,
  where it had waited for half the margin and then padded every end.
- The tree stage frees the delay cells after setup repair, for hold repair alone.
- Global placement sees each pin channel of the group under a placement blockage of 80%
  density (``CHANNEL_DENSITY``), removed before legalization.
- The margins are raised to keep the sign-off slack near that of runs S7 and S8, since the
  repair no longer pads beyond them: setup 30 ps and hold 12 ps in the group, hold 20 ps at
  the top.

The chains are as long in wire as before (18,033 um of links in the group against 17,969 um),
and 5,883 of the group's 6,463 links now lie within one leaf.

Delay cells by end
==================

Each delay cell is counted once, by the ends that its output reaches through buffers: an SRAM
input, a group port, a register's data input, a scan input, an output port or another cell, in
that order of precedence. Register data inputs behind an input port are given apart.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - End class
     - Group before
     - Group after
     - Top before
     - Top after
   * - Scan link
     - 1,461
     - 96
     - 5,418
     - 636
   * - Register data from an input port
     - 238
     - 130
     - 59
     - 0
   * - Other register data
     - 40
     - 3
     - 281
     - 109
   * - SRAM input
     - 188
     - 88
     - 396
     - 23
   * - Group port
     -
     -
     - 90
     - 0
   * - Output port
     - 5
     - 0
     - 26
     - 0
   * - Logic cell
     - 345
     - 29
     - 136
     - 5
   * - All
     - 2,277
     - 346
     - 6,406
     - 773

Cells and regions
=================

Cells leave out taps, fill and decap.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Group before
     - Group after
     - Top before
     - Top after
   * - Cells after placement
     - 23,894
     - 23,901
     - 35,393
     - 35,573
   * - Cells, final
     - 26,308
     - 24,917
     - 42,639
     - 37,397
   * - Cell area, final (um²)
     - 4,343
     - 4,245
     - 7,457
     - 7,036

The whole chip now holds 137,065 cells (four groups and the top), against 147,871 before and
the statement of work's estimate of about 121,000, and 131,177 after placement (130,969
before). The Specification's planned sizes are set to these counts.

The own floorplan check (``scripts/check_floorplan.py``, as ``make check-final-floorplan``
calls it) on the layouts that sign-off exported:

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - Group region
     - Placed before
     - Final before
     - Placed after
     - Final after
   * - north
     - 50.6%
     - 53.2%
     - 52.1%
     - 53.6%
   * - south
     - 49.8%
     - 52.6%
     - 51.2%
     - 52.6%
   * - beside_start
     - 50.7%
     - 53.7%
     - 51.7%
     - 53.7%
   * - channel_0
     - 49.3%
     - 52.5%
     - 42.2%
     - 44.7%
   * - channel_1
     - 50.6%
     - 55.1%
     - 43.7%
     - 48.1%
   * - channel_2
     - 53.5%
     - 58.7%
     - 43.8%
     - 47.8%
   * - channel_3
     - 44.8%
     - 46.3%
     - 41.2%
     - 42.6%
   * - channel_4
     - 52.6%
     - 54.6%
     - 43.9%
     - 46.8%
   * - all rows
     - 50.1%
     - 53.0%
     - 50.0%
     - 51.8%

The limit is 55% in every region. The same script, run on the layout of run R9, fails channels
1 and 2 as run S8 did. The top's regions are reported only: 109IONS.

Timing
======

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Before
     - Flow, after
     - Sign-off, after
   * - Group setup at SS
     - +46.0 ps (S7)
     - +36.3 ps
     - +40.8 ps
   * - Group hold at FF
     - +10.0 ps (S7)
     - +12.0 ps
     - +9.9 ps
   * - Top setup at SS
     - +102.2 ps (S8)
     - +62.0 ps
     - +69.4 ps
   * - Top hold at FF
     - +12.4 ps (S8)
     - +20.1 ps
     - +16.4 ps
   * - Flat setup at SS, func
     - +37.4 ps
     -
     - +64.0 ps
   * - Flat hold at FF, func
     - +10.0 ps
     -
     - +10.0 ps

Sign-off figures come from ``signoff run ... --only slack,electrical`` (both passed, with no
slew or capacitance miss), the flat figures from ``make check-flat-timing`` on the layouts that
those runs exported.

The worst ends of the group are an input port path and an SRAM input. Setup at SS is bound by
``dist_data[54]`` to ``u_ingress_assembler.data_q[54]``, whose hold cells (the port buffer,
which hold repair sized to HB1xp67, and one HB2xp67) take 205 ps, and hold at FF by
``u_buffer_manager.bank_ce[7]`` to ``u_line_bank7.u_mem/ce_in``, which the flow reads at
+12.0 ps. The group's setup of +40.8 ps and hold of +9.9 ps therefore stay 5.2 ps and 0.1 ps
under those of run S7.

A first top build with a hold margin of 13 ps had 228 delay cells and 36,850 cells, and the
flow read +13.1 ps of hold at FF, but sign-off read +6.3 ps, from
``u_distributor.g_group[2].g_entry[0].data_value[252]`` to ``u_distributor.source_data[188]``,
whose launch behind a clock gate comes 55 ps before the capture. Its setup read +89.4 ps. With
20 ps the repair also pads scan links within one leaf (636 of the 773 delay cells), and
sign-off reads +16.4 ps. The top's setup at SS moves from build to build, as it did between
runs R9 (+28.4 ps) and R10 (+91.2 ps) with a change of grid alone, because the setup margin is
10 ps and the top is synthesized again on every new view of the group. Its worst path is now
``u_fetch_scheduler.read_ts_base[0]`` to ``u_axi_read_master.address_burst[30]``, +69.4 ps
against +102.2 ps in run S8.

Flat hold at FF is bound inside group 0 by the same SRAM input as the group alone, at +10.0 ps
against +9.9 ps, so the 4 to 6 ps that flat timing can take from hold inside a block did not appear here. The
own checks on these layouts all passed: the floorplan of both levels, the scan flush of all
twenty chains, flat timing, the clock tree (flat skew 80.2 ps and insertion 526.8 ps at SS) and
the threshold voltage mix (SLVT 9.2% in the group, 17.3% at the top, 11.4% over the chip).
Equivalence of the placed group and of its final netlist with the RTL was proven.

The global router ended 85 tracks over the adjusted capacity in the group (87 before) and 21
at the top (108), and both levels routed with no router violation. ``make top`` took 6 min
18 s at four threads, the top alone from its tree stage 4 min.

Not run
=======

- A whole sign-off of either level. Only ``slack`` and ``electrical`` were run, so the static
  drop, DRC, LVS, the bench on the netlists and the other checks were not run on these layouts.
- Equivalence of the top's final netlist. The project's equivalence script stops before the
  proof on the top, because the reference's black box of ``stream_group`` has the name of a
  cell of the partition's Liberty view, so the top's netlist after the tree stage is covered
  by the scan flush and flat timing only.
- ``check-xprop`` and ``check-midline``, which run on the RTL, unchanged here.
- The layout pictures were not drawn again.
