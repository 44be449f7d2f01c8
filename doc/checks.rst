======
Checks
======

The sign-off command judges each level of iquitos-cri on its own. It times a group by itself
and the top with the groups as timing views, it counts the clock tree of one level at a time,
and it does not trace scan chains. The project's own checks in ``scripts/`` cover the targets
that fall between the levels or that the command does not measure. Each check prints one
``PASS`` or ``FAIL`` line per item and exits with a non-zero status on any miss. A check that
cannot read an input, or whose tool stops or runs past its time limit, fails.

Running the checks
==================

The make fragment ``scripts/checks.mk`` provides one target for each check. The timing
sessions run in the place and route tool and the simulations in the simulator, whose commands
stand in ``tools/checks.mk``. The sign-off targets read what the sign-off command
exported under ``build/signoff/NAME/``: the final netlist and DEF in ``layout/`` and the
parasitics of each corner in ``parasitics/``. A sign-off run with ``--only parasitics`` writes
all of them.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Target
     - Check
     - Needs built first
   * - ``check-floorplan LEVEL=L``
     - Floorplan and scan structure of the placed level, in CI
     - ``build/flow/L/4_place.def``, and for the top the group's LEF view
   * - ``check-final-floorplan``
     - Floorplan and scan structure of both final layouts
     - A sign-off run of both levels
   * - ``check-flat-timing``
     - Setup and hold of the flat design
     - A sign-off run of both levels
   * - ``check-clocks``
     - Clock skew and insertion delay over every sink
     - A sign-off run of both levels
   * - ``check-vt``
     - Share of SLVT cells
     - A sign-off run of both levels
   * - ``check-sram-power``
     - Power of every SRAM in the static drop analysis
     - A sign-off run of both levels
   * - ``check-scan``
     - Scan shift through every chain
     - A sign-off run of both levels
   * - ``check-xprop``
     - Control outputs after reset, in four states
     - Nothing beyond the RTL
   * - ``check-midline``
     - The ``midline`` case on the RTL, a line whose later bursts arrive while it plays, as
       the bench's underrun run plays it. The RTL of ``ad8a958`` fails it
     - Nothing beyond the RTL
   * - ``own-checks``
     - Every sign-off target above, going on past a failing one
     - A sign-off run of both levels

Floorplan and scan structure
============================

``check_floorplan.py`` reads a level's DEF in OpenROAD. It takes the sizes from the Floorplan
document, the scan chains of each level from the Specification, and the flow's settings from
``flow/settings/LEVEL/``. A number that it cannot find in them fails the check.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Rule
   * - ``outline``
     - The die is the Floorplan document's size (205 x 114 um for a group, 1,010 x 146 um for
       the top), and ``DIE_AREA`` agrees with the layout.
   * - ``utilization``
     - In a group, the cells take at most 55% of the rows in each region (north strip, each pin
       channel, beside the start banks, south strip) and over the whole group.
       ``PLACE_DENSITY`` is at most the same. The top's regions are printed for information.
   * - ``macros``
     - Each SRAM pair has one mirrored (``MY``) and one upright (``R0``) macro, with every signal
       pin on the edges that face the shared channel. The channel is within one placement site
       (0.054 um) of the Floorplan document's 6 um in a group and of ``SRAM_PIN_CHANNEL`` at the
       top. The start-time banks form the middle pair and are aligned with the top of the row.
       No group is mirrored.
   * - ``channels``
     - At the top, the channels between groups 0 and 1 and between groups 2 and 3 are at most
       12 um wide, the top region is 160 um wide within 1 um, and the routing band is at least
       28 um tall.
   * - ``keepout``
     - No row and no cell lies within a macro's halo (``MACRO_ROWS_HALO_X`` and ``_Y``).
   * - ``pins``
     - In a group, ``vid_*`` lie on the south edge under their stream's quarter of the group,
       and all other ports on the north edge within ``NORTH_PINS``. At the top, ``axi_*`` lie on
       the north edge in the west quarter and within ``AXI_PINS``, ``vid_*`` on the south edge
       under their group and stream, ``clk``, ``rst_n``, ``test_mode`` and ``scan_*`` on the
       south edge under the top region, and ``reg_*`` and ``ecu_fsync`` on the east edge.
   * - ``scan``
     - ``SCAN_CHAIN_CLOCKS`` gives the Specification's chains. Every scan flop is on a chain's
       clock, and every register is a scan flop except those with an asynchronous reset (the
       reset synchronizers). Each chain is traced from ``scan_in`` to ``scan_out`` through
       buffers and inverters, stays on one clock, and does not end on the first stage of a
       ``sync_2ff`` or ``reset_sync`` instance of the RTL or on a register fed from another
       clock. Every scan flop is in exactly one chain. At the top, chains 0 to 15 pass through
       the four groups' scan ports. A chain that is not stitched fails.
   * - ``layers``
     - ``MAX_ROUTING_LAYER`` is M6 in a group and M7 at the top. Signal port pins and wires
       lie at or below it. In a group this covers the supply wires too, while at the top only
       signal nets are held to it, because M8 and M9 carry power. Supply pins lie on M6 in a
       group and on M9 at the top, where they are the bump pads.

The Specification starts each partition at 53% utilization, counted as cell area over the rows
that the macros and their halos leave, and the Floorplan document checks every region against
it. A region may exceed the start by 2 points. The flow places a group at a target density of
0.52, and the pin channels at a lower density under placement blockages, so a region above 55%
holds cells that the placer could not spread, which is the fault that the region check exists
for (R5 of the Design review). The placer's target may never exceed 0.55, so that it cannot be
raised to let a crowded region pass. Tap cells count as cells, while fill and decap cells do not.
The limit applies to the final layout as well, because the planned cell counts already include
the tree, scan, repair and hold cells.

A miss that stays open is listed in ``scripts/floorplan.pending``, a row each of the level and
item (``stream_group:utilization/north``) and its figures and cause. The check still measures
and prints a listed item, as OPEN, and passes with listed misses alone. It fails on any other
miss, on a listed item that passes and on a row that names no item of the parts it ran.

Flat timing
===========

``flat_timing.tcl`` links the top's final netlist with the group's netlist under each of the
four group instances, keeping the hierarchy. It reads the top's parasitics and, with ``-path``,
the group's parasitics for each instance, then the top's constraints of the mode, and then the
parasitics again, because a load that the constraints set is timed wrongly until the next
read. Each mode (``func`` and ``shift``) is timed at SS and at FF in a session of its own, with
that corner's Liberty for all three threshold voltages and the SRAMs' typical view, as sign-off
times a single level. OpenSTA runs the same script, about ten times slower, and on the first
routed layouts it gave the same hold slack and setup slack within 1 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Rule
   * - ``flat_timing/MODE/CORNER/parasitics``
     - Every driver whose net has a load carries parasitics. Unread adder outputs and unread
       input bits have no wires and are counted apart.
   * - ``flat_timing/MODE/CORNER/setup``
     - Worst setup slack is not negative. Total negative slack is printed with it.
   * - ``flat_timing/MODE/CORNER/hold``
     - Worst hold slack is not negative.

Note that a group port net whose part inside the group is missing from the group's parasitics
is not counted as unannotated, because its driver at the top is annotated.

Clock tree
==========

``flat_clocks.tcl`` loads the same flat design in ``func`` at SS and at FF. For each clock it
takes the late rise arrival at every sink, which is the clock pin of every flop and SRAM of
both levels. The skew is the latest arrival less the earliest, and the insertion delay is the
latest arrival. Both limits hold at both corners.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Item
     - Limit (ps)
   * - ``clocks/CLOCK/CORNER/skew``
     - 100
   * - ``clocks/CLOCK/CORNER/insertion``
     - 595

The arrivals carry the constraints' late derates (5% on cells and wires, 10% on the SRAMs),
so the figures are slightly pessimistic against the tree alone. The constraints set no slew
limit on clock paths, so the project has no clock slew check of its own. The sign-off command
checks the slew at clock pins.

Threshold voltage mix
=====================

``check_vt.py`` counts the cells of each level's final netlist by threshold voltage, and the
chip's as the top's own cells plus the group's for each of the four instances. SLVT cells may
be at most 28% of the cells of each level and of the chip. Tap, fill and decap cells are left
out.

SRAM power
==========

The static drop is analyzed with at least 1.5 mW per 256x128, 0.8 mW per 256x64 and 3 mW per
256x256 SRAM, as the Integration document gives them in its Power section.
``check_sram_power.py`` reads those figures from that section and the power of every instance
from the table that the sign-off command's power check writes
(``build/signoff/NAME/power/instances.tsv``). An SRAM counts with its model's power on the
workload plus the ``power.macro_mw`` of its type in the level's configuration and the files that
it includes, which is the sum that the drop analysis takes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Rule
   * - ``sram_power/LEVEL/MACRO``
     - Every instance of the macro counts with at least the figure of its organization, and the
       level has the Specification's number of them (eight ``fakeram_256x128`` and two
       ``fakeram_256x64`` in a group, two ``fakeram7_256x256`` at the top).
   * - ``sram_power/LEVEL/inputs``
     - The table, the configuration and the document section can be read. A line of the table
       that is not a header or an instance row with four numbers fails, as does an SRAM type
       that has no figure or no instance.

The added power is read from the configuration as it stands when the check runs, so after a
change of the configuration the check must follow a new sign-off run. The power tables of runs
S7 and S8 give every group SRAM 2.82 to 2.83 mW and each reorder-buffer SRAM 2.83 mW from its
model. With the present configurations, which add 3 mW to each 256x256 SRAM and nothing in the
partition, they count with 2.82 and 5.83 mW. Without the added 3 mW the reorder-buffer SRAMs
would fall short of their figure.

Four-state simulation after reset
=================================

``xprop_tb.sv`` runs the top RTL in the simulator in four states, with the behavioural SRAM and
clock-gate models of ``tb/models``. Every input is driven to a known value, and both resets are
held low for 50 ns, longer than their minimum lengths. After both resets are released, the
bench reads the ID register, programs stream 0 with a timestamp ring of one burst and enables
it, answers the read burst with zero data, pulses all four frame-sync inputs and reads two
registers. It runs about 1,600 core cycles. From the release on, the control outputs must never
be unknown.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Control outputs
     - Sampled at
   * - ``axi_arvalid``, ``axi_rready``, ``vid_valid``, ``vid_sol``, ``vid_eol``, ``vid_sof``,
       ``scan_out[18:0]``
     - Every rising edge of ``clk``
   * - ``reg_ack``, ``scan_out[19]``
     - Every rising edge of ``reg_clk``

The data buses (the AXI read address fields, ``vid_data`` and ``reg_rdata``) are not checked.

Scan shift
==========

The chains of each final layout are traced as in the floorplan check, which gives each chain's
length. The simulator then runs each level's final netlist in scan shift (``scan_en`` and
``test_mode`` at 1, both clocks at 100 MHz in phase) with the kit's cell models and the
behavioural SRAM models. The kit has Verilog models of its RVT cells only, so they are copied
under ``build/`` with the names changed for the LVT and SLVT cells. A random bit enters every
chain each cycle for the longest chain's length and 400 cycles more.

``scan_flush.py`` then requires each chain's ``scan_out`` to repeat the stream on its
``scan_in`` exactly the traced length later, bit for bit over at least 256 bits, with no unknown
bit. ASAP7's scan flops have only an inverted output, so a chain of an odd number of flops
returns the stream inverted. The top's run contains the four group netlists, so it shifts all
twenty chains, and chains 0 to 15 take the group chains' lengths.

How the checks were seen to fail
================================

Each check was run on altered inputs made under ``build/checks/``.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Check
     - Altered input
     - Result
   * - Floorplan and scan structure
     - Line bank 1 turned to ``MY``
     - ``macros/pair_0`` fails
   * -
     - ``vid_data[3]`` moved to the north edge
     - ``pins/video`` fails
   * -
     - A buffer moved into the halo of line bank 0
     - ``keepout`` fails
   * -
     - The ``SI`` pin of one flop taken off its net
     - The chain is broken and 1,343 flops are in no chain
   * -
     - 300 cells moved into pin channel 4
     - 59.6% in that channel
   * -
     - ``MAX_ROUTING_LAYER = M7`` in a copy of the group settings
     - ``layers/settings`` fails
   * -
     - The top's placed DEF with its pad pins moved from M9 to M8
     - ``layers/supply_pins`` fails
   * -
     - A settings line that is not an assignment, and a missing DEF
     - ``inputs`` fails
   * -
     - The group's DEF after the power grid, before stitching
     - All four chains fail as not stitched
   * - Flat timing
     - 200 internal nets removed from the group's parasitics
     - 800 loaded nets without parasitics
   * -
     - A clock buffer of the group's tree replaced by a delay cell (``HB4xp67``)
     - Setup -83.8 ps and hold -180.1 ps at SS
   * - Clock tree
     - The same netlist
     - Skew 383 ps and insertion 879 ps at SS
   * - Threshold voltage mix
     - Every RVT cell of the group renamed to its SLVT twin
     - 88.1% SLVT in the group
   * -
     - An empty netlist, and a missing one
     - Both fail
   * - SRAM power
     - The power of ``u_line_bank5`` in the group's table of run S7 set to 1.2 mW
     - ``fakeram_256x128`` fails, 1.200 mW against 1.5 mW
   * -
     - Both reorder-buffer rows taken out of the top's table of run S8
     - ``fakeram7_256x256`` fails with no instance
   * -
     - A missing table, and a table cut inside a row
     - ``inputs`` fails for each
   * -
     - The top's table of run S8 against a configuration without ``power.macro_mw``
     - ``fakeram7_256x256`` fails, 2.834 mW against 3 mW
   * -
     - A document without a Power section
     - ``inputs`` fails
   * - Four-state simulation
     - The reset of ``vid_sol`` removed in a copy of ``pixel_formatter``
     - ``vid_sol`` unknown after reset
   * - Scan shift
     - ``D`` and ``SI`` of one scan flop exchanged in the group netlist
     - Chain 1 no longer repeats its stream
   * -
     - A trace cut to 100 cycles, and a missing chain list
     - Both fail

The first placement of the top also failed the floorplan check on its own. Its group channels
were 12.008 um wide, and chain 19 ended on the first stage of the register bridge's
synchronizer. The floorplan and the chain order were corrected.

Faults planted by sign-off
==========================

The sign-off command's faults check plants each ``[[fault]]`` of a configuration in a copy of
the project and its build, and requires the named own check to pass on a clean copy and to
fail, printing the given line, on the planted one. Each entry damages a built file or applies a
patch from ``tests/faults/``.

.. list-table::
   :header-rows: 1
   :widths: 18 32 26 24

   * - Configuration
     - Fault
     - Check
     - Caught by
   * - ``stream_group``
     - Line bank 1 turned to ``MY`` in the placed DEF
     - ``check-floorplan LEVEL=stream_group``
     - ``macros/pair_0``
   * - ``iquitos_cri``
     - Reorder bank 1 turned to ``MY`` in the placed DEF
     - ``check-floorplan LEVEL=iquitos_cri``
     - ``macros/reorder_pair``
   * - ``iquitos_cri``
     - The reset of ``vid_sol`` removed (``vid_sol_no_reset.patch``)
     - ``check-xprop``
     - ``xprop/control_outputs``

All three were caught in ``signoff run ... --only faults`` of each configuration. The copy holds
only the report of a sign-off run's folder, not the layouts, parasitics and power table that the
run exported, so the checks that read them (``check-final-floorplan``, ``check-flat-timing``,
``check-clocks``, ``check-vt``, ``check-sram-power`` and ``check-scan``) find no input there
and cannot be planted. They stay covered by the altered inputs listed above.
``check-midline`` runs the bench's own ``midline`` case, which the bench's underrun run
already judges, so it is not planted apart.
