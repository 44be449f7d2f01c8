=============
Release notes
=============

Each release below names the commit that builds it, the layouts that it delivers and the
sign-off runs that judged them. A level is signed off only where ``signoff run`` gave SIGNOFF
PASS with every case of its own testbench that tests its RTL in its bench lists, so no release
below is signed off. Every run named here has a record in ``runs/``, and the table of runs gives the commit
of each.

Release 1.0
===========

Release 1.0 is commit ``7922fe6``. It is not signed off, because partition case
``burst_margin`` and top cases ``cut_skew`` and ``cut_replay`` fail on its RTL and its
configurations leave them out of their bench lists. It delivers both revisions: the
base revision, with the AXI4 read port in the west quarter of the north edge at the budgets of
the Timing constraints document, and the I/O ECO revision, with the ``axi_*`` pins in the
middle of the north edge and raised AXI and video budgets.

RTL and outline
---------------

The RTL is frozen at commit ``0da0ba6`` with ``STAGING_DEPTH`` 3. The outlines are those of
the first freeze (``ad8a958``): a partition of 205 x 114 um (23,370 um²) and a die of
1,010 x 146 um (147,460 um²). The freeze moved for three faults that failing cases showed
(Design review, Findings after the freeze):

- A record word that arrives while its line plays was sent one 128-bit word late (case
  ``midline``, fixed in ``c5d691c``, run M2).
- A restart one cycle before a frame strobe played the start times ahead of the flagged one
  (case ``restart_strobe``, fixed in ``4270b73``).
- A copy of a record pushed before its line was released turned the next line into fill
  (cases ``late_header`` and ``stale_header``, fixed in ``0da0ba6``, run M4).

A later RTL change needs a reason from a sign-off report, a review or a failing test. Release
1.1's changes are patches on a copy of this RTL, so ``rtl/`` stays as release 1.0 has it.

Layouts
-------

``make layout`` builds both levels of the base revision to GDS from committed files (run R13).
``make eco`` builds the I/O ECO revision as a script on the base's routed top (run E2, I/O ECO
revision). The ECO revision has the same RTL, partitions and clock tree as the base, with the
326 ``axi_*`` pins at 434.8 to 575.2 um in their order, AXI4 budgets of 500 ps and a video
output budget of 480 ps. It added 242, removed 129, resized 108 and moved 631 of the top's
36,995 cells, against 8% (2,959) in each class, and left the partition unchanged (2% allowed).

Cells leave out taps, fill and decap. The cell count lies above the first estimate of the
statement of work, because the top's own logic holds about 11,300 registers (ring settings,
start-time rescaling and the two-beat distributor buffers), about twice its planned size. The
planned sizes of the Specification follow the final layouts (run R11). The delay cells fell
from 2,277 to 353 a group and from 6,406 to 849 at the top once the scan chains were ordered
by clock leaf and hold repair was held to its margin (runs R11 and R13).

At commit ``90b6189``, ``make layout`` and ``make eco`` found every stage of release 1.0 up to
date (no synthesis, layout or GDS step ran), and its GDS, DEF and netlists are byte-identical
to the hand-off copies of release 1.0 at both levels of both revisions (compared with
``cmp``). At commit ``c1413dc`` the two targets again ran no tool step (33 s). Release 1.0 has
not been rebuilt from an empty build folder.

Sign-off
--------

Every level of both revisions passed ``signoff run --release`` on the layouts that commit
``7922fe6`` builds. The release runs were made at commits ``93815a4`` (S11, S12) and
``dec320a`` (S14b), and the commits after them change only records and documents. The first
release run of the ECO revision, S14, failed the record check alone, because the change counts
had not been recorded. They were recorded, and run S14b passed.

.. list-table::
   :header-rows: 1
   :widths: 12 18 34 16 20

   * - Revision
     - Level
     - Layout
     - Release run
     - Verdict
   * - base
     - ``stream_group``
     - R13, ``make layout``
     - S11
     - SIGNOFF PASS
   * - base
     - ``iquitos_cri``
     - R13, ``make layout``
     - S12
     - SIGNOFF PASS
   * - ECO
     - ``stream_group``
     - the base's partition, unchanged
     - S11
     - SIGNOFF PASS
   * - ECO
     - ``iquitos_cri``
     - E2, ``make eco`` on R13
     - S14b
     - SIGNOFF PASS

At commit ``b9d10ec``, ``make handoff`` (now ``make handoff-r10``) collected release 1.0's
views: 15 files for each level of each revision, each manifest naming its release run.

Results
-------

Run S9 was made at commit ``3d70c02``, and the layouts of run R13 at ``a180ef1`` (partition)
and ``6553942`` (top). The own checks on S12 ran at ``a95d7cf``, and those on S14b at
``dec320a``.

.. list-table::
   :header-rows: 1
   :widths: 20 18 44 18

   * - Target
     - Specification
     - Release 1.0
     - Run
   * - Core clock at SS (0.63 V, 100 C), 5% OCV
     - 1.0 GHz
     - Setup +52.7 ps (group), +41.7 ps (top in both revisions, the group by its views),
       +37.0 ps flat
     - S11, S12, S14b, own checks on S12 and S14b
   * - Hold, all corners
     - 0 ps or more
     - +9.3 ps (group, FF), +17.7 ps (top, FF), +17.9 ps (ECO top, FF), +9.9 ps flat at FF
     - S11, S12, S14b, own checks on S12
   * - Release to first pixel
     - At most 7 cycles, equal on every line
     - 4 cycles, spread 0
     - Bench ``test=workload`` in S11, S12, S14b
   * - Testbench
     - Every run passes
     - All 12 sign-off runs pass, ``midline`` among them. 8 partition cases pass in sign-off.
       ``burst_margin``, ``cut_skew`` and ``cut_replay`` fail and are not in the lists, a miss.
     - S11, S12, S14b, and S9 and M4 for the partition cases
   * - Sustained line rate, sixteen RAW16 streams
     - 100%, no underrun
     - 100%, 0 underrun lines
     - Bench ``test=workload`` in S11, S12, S14b
   * - SLVT share
     - At most 28%
     - Group 7.5%, top 11.4%, both levels 8.5%
     - Own checks on S12
   * - Clock skew and insertion, flat
     - 100 ps and 595 ps
     - ``clk`` 56.8 ps and 520.2 ps at SS, 36.2 ps and 343.1 ps at FF
     - Own checks on S12
   * - Static IR drop, per rail
     - 0.5% partition, 2.5% top
     - Group 0.23% (VDD) and 0.26% (VSS), top 1.04% (VDD) and 1.30% (VSS) in both revisions,
       with the bumps as 20 um pads on a 40 um array
     - S11, S12, S14b
   * - Channels between partitions
     - At most 12 um
     - 11.9 um
     - Own checks on S12
   * - Partition utilization
     - Start at 53%, every region
     - 52.3% over all rows, regions 44.6% to 54.3%
     - Own checks on S12
   * - Cells
     - About 121,000 placed, 42 SRAMs
     - 137,543 final (4 x 25,137 + 36,995), 42 SRAMs
     - R13
   * - Routing
     - No violations
     - 0 router and 0 DRC violations at both levels of both revisions
     - S11, S12, S14b
   * - Line and branch coverage
     - 90%
     - Top 98.7% and 98.1%. Partition 99.1% and 98.0% with its own testbench, 98.4% and 97.3%
       by the top testbench alone.
     - S9, S11, S12, S14b
   * - Mutants caught, all and control
     - 85% and 70%
     - Top 90.0% and 85.0%. Partition 96.7% and 100% with its own testbench, 86.7% and 100% by
       the top testbench alone.
     - S9, S11, S12, S14b
   * - I/O ECO changes
     - At most 8% of the top's instances, 2% of a partition's
     - Top 242 added, 129 removed, 108 resized and 631 moved of 36,995 (at most 1.71% in a
       class, 3.00% in all), partition unchanged
     - E2, S14b

Known faults
------------

Release 1.0 keeps the two faults that release 1.1 fixes. Partition case ``burst_margin``
fails on its RTL (run M4, Design review L4). A write cut by both resets lands when the
register reset falls 1 to 6 ns before the core reset ends (cases ``cut_skew`` and
``cut_replay`` of run M6, Design review L7).

Release 1.1
===========

Release 1.1 is commit ``a2af931``. It delivers, for both revisions, the partition's
word-level reading of the segment being written and the register bridge's reset fix, as a
functional ECO on release 1.0's routed databases (Release 1.1: functional ECO). Its release runs
passed with a partition list that left out ``short_lines``, which fails on its RTL. With the
case in, ``stream_group_r11`` ends in SIGNOFF OPEN (M13), so release 1.1 is not signed off.

Changes
-------

The RTL changes are two patches in ``eco/``, which ``make rtl-r11`` applies to a copy of
``rtl/`` in ``build/r11``, so that ``rtl/``, ``make layout`` and ``make eco`` stay as release
1.0 has them. Both changes were reviewed before their patches were written (Design review,
Review of release 1.1 and Review of the release 1.1 register bridge).

The partition's reader takes the segment that a line burst is writing as its head once its
chain is empty, and reads each word from the second cycle after its write was issued
(Specification, Stream group). Partition case ``burst_margin`` and the eight cases of the
review pass on the patched RTL and run in the partition's release 1.1 configuration (runs M8
and M10).

The register-port reset sweep (six reset-cut runs of the top testbench, run M6) found a write
that the host had dropped performed after both resets. The register bridge now holds its
request level only while the core reset status is high, and raises no acknowledge for an
access whose request level fell before the access ended (Specification, Resets). The six runs pass
on the patched RTL as an extra bench of the top's release 1.1 configurations (run M10).
Release 1.0's top mutants 14 and 90 are proved equal to the patched bridge with resets in
operation at the specified clock ratio (``make proofs-r11``, run M10).

Bench, coverage and mutants pass at both levels on the patched RTL (run M10), and the message
model of release 1.1 runs with no violation (run M9).

Layouts
-------

``make release-r11`` makes the three layouts as functional ECOs on release 1.0's routed
databases (run FE3). The patched RTL is synthesized and matched against the routed netlist,
with the partition's keep hooks of ``eco/hooks/``, and the change is proved equal at every
register by the SAT solver. It is then placed, routed and repaired with the clock tree and
registers frozen.

.. list-table::
   :header-rows: 1
   :widths: 22 38 22 18

   * - Layout
     - Changed instances, flow's count (FE3)
     - Sign-off's count
     - Limit
   * - Partition
     - 260 added, 118 removed, 94 resized of 25,137
     - 1.97% (S20)
     - 2%
   * - Base top
     - 41 of about 37,000
     - 0.11% (S21)
     - 8%
   * - I/O ECO revision's top
     - 35 of about 37,000
     - 0.10% (S22)
     - 8%

The equivalence checker found each final netlist equivalent to the patched RTL in the flow's
own step, and the partition's abstract is byte-identical to release 1.0's (run FE3).

Sign-off
--------

The first sign-off of release 1.1 was made configuration by configuration:

- Partition, run S16 (SIGNOFF PASS with ``--record``): setup +21.1 ps at SS, hold +10.1 ps
  at FF, frozen clock tree, outline and pins, sign-off's equivalence at all 6,560 registers,
  ``burst_margin`` passing in its coverage runs, and power 33.58 mW. Its release run S15
  passed every check but the record, which had no figures yet. S16 wrote them.
- Base top, run S17 (SIGNOFF PASS with ``--record``), with its levels check on S16: setup
  +41.7 ps, hold +17.7 ps, 157.2 mW and 0.11% of its cells changed. The own checks of the
  base revision pass on S16 and S17: flat setup +19.2 ps at SS, hold +10.0 ps at FF, skew
  56.7 ps and insertion 520.3 ps, SLVT 9.0%, and every chain flushed.
- I/O ECO revision's top, run S18 (SIGNOFF PASS with ``--record``): setup +41.7 ps, hold
  +17.9 ps, 157.1 mW and 0.10% changed. Its own checks pass (flat setup +19.2 ps, hold
  +10.0 ps, skew 56.6 ps).
- The partition's release run S19 passed (``signoff run --release``, record 28 of 28).

Every configuration of release 1.1 then passed ``signoff run --release`` on the layouts that
commit ``a2af931`` builds: the partition in run S20 (made at ``27b5db7``, which differs from
``a2af931`` in the hand-off scripts alone), the base top in S21 and the I/O ECO revision's
top in S22. The three reports list the same hashes for every input that they share, and
``make release-r11`` ran no layout step before them. The commits after ``a2af931`` add
records, documents, the mutant proofs of run M11 and a video log option of the partition
testbench, and change no view.

.. list-table::
   :header-rows: 1
   :widths: 12 18 34 16 20

   * - Revision
     - Level
     - Layout
     - Release run
     - Verdict
   * - both
     - ``stream_group``
     - FE3, ``make function-eco`` on R13
     - S20
     - SIGNOFF PASS
   * - base
     - ``iquitos_cri``
     - FE3, ``make function-eco-top`` on R13
     - S21
     - SIGNOFF PASS
   * - ECO
     - ``iquitos_cri``
     - FE3, ``make function-eco-top-eco`` on E2
     - S22
     - SIGNOFF PASS

In the release runs the partition has setup +21.1 ps and hold +10.1 ps, the base top
+41.7 ps and +17.7 ps at 157.2 mW, and the I/O ECO revision's top +41.7 ps and +17.9 ps at
157.1 mW, with 0.11% and 0.10% of each top's cells changed. The own checks of both revisions
pass on them (flat setup +19.2 ps, hold +10.0 ps, skew 56.7 ps and 56.6 ps, every chain
flushed).

``make handoff`` writes release 1.1's 15 files of each level and revision into
``build/handoff/1.1`` and compares each with release 1.0's (run H2, Hand-off, Release 1.1).
Abstracts, pin tables and constraints are the same byte for byte at both levels. GDS, DEF,
netlists, timing models and SPEF changed.

Results
-------

Release 1.1 changes the figures below. The others stand as in release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 20 18 44 18

   * - Target
     - Specification
     - Release 1.1
     - Run
   * - Core clock at SS
     - 1.0 GHz
     - Setup +21.1 ps (group), +41.7 ps (top in both revisions), +19.2 ps flat
     - S20, S21, S22, own checks on S21 and S22
   * - Hold, all corners
     - 0 ps or more
     - +10.1 ps (group, FF), +17.7 ps (top), +17.9 ps (ECO top), +10.0 ps flat at FF
     - S20, S21, S22, own checks
   * - Testbench
     - Every run passes
     - All sign-off runs pass at both levels, with ``burst_margin``, the review's cases and the
       six reset-cut runs, but ``short_lines``, which fails and is pending (M13), a miss.
     - S20, S21, S22, M10
   * - SLVT share
     - At most 28%
     - 9.0% (base), 8.9% (ECO), both levels
     - Own checks on S21 and S22
   * - Clock skew and insertion, flat
     - 100 ps and 595 ps
     - 56.7 ps and 520.3 ps at SS (base), 56.6 ps and 520.6 ps (ECO)
     - Own checks on S21 and S22
   * - Static IR drop, per rail
     - 0.5% partition, 2.5% top
     - Group 0.22% and 0.26%, top 1.04% and 1.30% in both revisions
     - S20, S21, S22
   * - Functional ECO changes
     - At most 2% of the partition's instances, 8% of the top's
     - Partition 1.97% (260 added, 118 removed, 94 resized), top 0.11% (base) and 0.10% (ECO)
     - S20, S21, S22
   * - Line and branch coverage
     - 90%
     - Top 98.8% and 98.1%. Partition 99.2% and 98.3% with its own testbench (M10), 98.5% and
       97.4% by the top testbench alone (S20).
     - M10, S20, S21, S22
   * - Mutants caught, all and control
     - 85% and 70%
     - Top 93.3% and 85.0%. Partition 93.3% and 100% with its own testbench (M10), 86.7% and
       100% by the top testbench alone (S20).
     - M10, S20, S21, S22

Test command
------------

``make ci`` works on release 1.1's RTL. It passed on a clean clone of commit ``2f29c9c`` from
an empty environment, with the locked limits read-only, in 26 min 30 s (42 min 33 s at
``2d15f0b`` with ``SIGNOFF_JOBS=4`` beside a sign-off run). The commits after ``2f29c9c``
change records and documents only.

Open items
----------

- ``make signoff`` of release 1.1 has not been run as one command from a clean checkout. Its
  steps were run one by one on the existing build (``make release-r11``, the three sign-off
  runs and both own-check sets, runs S16 to S22). A clean checkout's ``make signoff`` failed
  because release 1.1's configurations read the patched RTL copy, which only ``make rtl-r11``
  makes. It depends on ``rtl-r11`` from commit ``7feac87`` on.
- Release 1.0 has not been rebuilt from an empty build folder.
- Release 1.1's partition keeps less setup margin than release 1.0's, +21.1 ps against
  +52.7 ps at SS (S16 against S11) and +19.2 ps flat. The fix's read arbiter is rebuilt from
  the patched synthesis, and the repair gives back the sizes of release 1.0 down to a floor of
  15 ps in the flow's timing, to keep the change count within 2% (run FE3).
- Partition case ``short_lines`` fails on both releases (run M7). One- and two-word lines
  whose start times have passed leave two every five cycles, not one a cycle as the
  Interface's release rule gives, because the start-time store holds one start-time pair per
  stream.
- Sign-off counts five survivors among release 1.1's top mutants (runs M10 and S21), because
  its own proofs do not reach them. Each has an outcome of its own, listed below. Case
  ``header_margin`` is outside sign-off's bench list, and the proof of 104 rests on the
  release timer's gate and the loads of ``abandon`` as read from the RTL.
- The bridge proofs hold at the specified clock ratio only. With freely interleaved clocks
  they still have counterexamples (run M10). The review's case W2, a forwarded access that
  outlasts a register reset, is argued and not shown by a run.
- The top's setup margin at SS fell from +102.2 ps (run S8) to +41.7 ps (run S10), where the
  multiplies of the timestamp rescaler and the drift servo moved with the new placement.
- Sign-off's faults check keeps only the report of a sign-off run folder in its copy of the
  project, so only the own checks that read the layout or the RTL are declared as faults. Flat
  timing, clock tree, threshold-voltage mix, SRAM power and scan flush are not planted.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Top mutant
     - Outcome
     - Run
   * - all 6
     - Caught by the partition testbench on a mutated copy
     - M3
   * - all 27
     - Held by the partition testbench's credit checks in case ``free_order``, where the
       Interface leaves the order free
     - M7
   * - control 90
     - Proved equal with resets in operation at the specified clock ratio
     - M10
   * - control 104
     - Proved equivalent on stream 3's slice of the partition by k-induction with invariants
       of the header count (``make proofs-slice-r11``)
     - M11
   * - control 99
     - Changes the video only for a header that enters inside the Interface's record window.
       Held by case ``header_margin``, which requires each such line to be exactly its record
       or the fill line.
     - M11

Release 1.2
===========

Release 1.2 (commit ``f17c684``) passed its release runs at both levels (S24c and S25c at that commit; S24b and S25b on the same layouts before) with partition lists that left out ``short_lines``, which fails on its RTL. With the case in, ``stream_group_1200mhz`` ends in SIGNOFF OPEN (M13), so release 1.2 is not signed off. It is the 1.2 GHz speed grade of the base revision: the
same function, outline, pins and SRAMs as release 1.1's base revision, with ``clk`` at 833 ps at
SS 0.63 V 100 C with 5% OCV and the same uncertainties. It is a drop-in part for integration,
whose abstracts have release 1.1's pins in the same places, so that only timing models and
views change. Its levels are the sign-off configurations ``stream_group_1200mhz`` and
``iquitos_cri_1200mhz``. It has no I/O ECO revision.

Design
------

The grade is built from release 1.1's RTL copy (``make rtl-1200mhz``, ``build/g12``) with no
patch of its own: no placed or routed path needed an RTL change. Its constraints are the base
revision's at 833 ps, with the I/O budgets in ns and the partition's budgets derived again
(Timing constraints, The 1.2 GHz grade). The testbench is release 1.1's, and the grade's
configurations run its bench lists at ``+period_ns=0.833``.

Layouts
-------

``make layout-1200mhz`` lays out both levels afresh on release 1.1's base floorplan, with every
signal pin taken exactly from release 1.1's routed layouts (runs R14, R15 and R16). The
partition met 833 ps with the flow of release 1.0 and new port budgets. The top needed fourteen
builds, each answering a path or a check: the AXI registers left to the timed placement, the
settings bus registers in the band's middle and each group's bus registers halfway to it, each
group's reset register over its pin, the channels between groups closed to placement, no full
adder cell in synthesis, the groups 0.98 um higher with three rows under each for the video
port buffers, and the partition holding its video words 80 ps for the top's hold (run R15).
Its sign-off then refused the scan ports' 0 ns budget in ``func`` (S25), and the top was laid
out again with 83 ps there and a last repair stage that gives the AXI ports more margin on
flow-only constraints, for the reference registers from which sign-off and the flat timing
time them (run R16).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Partition (R14)
     - Top (R16, build c)
     - Release 1.1, base
   * - Flow's setup at SS, routed
     - +28.5 ps
     - +18.9 ps
     - +4.1 ps and +27.3 ps (FE3)
   * - Flow's hold at FF, routed
     - +12.2 ps
     - +20.1 ps
     - +10.1 ps and +20.1 ps (FE3)
   * - Cells
     - 26,716
     - 40,207
     - 25,289 and 37,025
   * - SLVT share of the level's cells
     - 13.6%
     - 12.3%
     - 8.1% and 11.4%

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 12 14 22 52

   * - Run
     - Commit
     - Configuration
     - Verdict
   * - S24
     - ``1abc4b2``
     - ``stream_group_1200mhz``
     - Release run, FAIL on record alone: the wire length was not recorded; 30 checks passed
   * - S24b
     - ``1f1c522``
     - ``stream_group_1200mhz``
     - Release run, SIGNOFF PASS: 31 checks passed, record 21 of 21; setup +42.6 ps SS, hold
       +9.3 ps FF, frozen outline and pins 0 changes against release 1.1, drop 0.33% and
       0.35%, power 40.07 mW
   * - S25
     - ``b7505ed``
     - ``iquitos_cri_1200mhz``
     - Release run, FAIL on sdc alone: 31 checks passed (levels on S24b, faults 2 of 2, record 22
       of 22, frozen outline, pins and pin order 0 changes); setup +26.0 ps SS, hold +4.3 ps
       FF, drop 1.24% and 1.56%, 186.12 mW. The sdc check refuses the scan ports' budget of 0 ns
       in ``func``; those paths have +186 ps and more
   * - S25b
     - ``cb836ad``
     - ``iquitos_cri_1200mhz``
     - Release run on R16, SIGNOFF PASS: 32 checks passed (levels on S24b, faults 2 of 2, record
       22 of 22, frozen outline, pins and pin order 0 changes, sdc 21 of 21); setup +25.8 ps
       SS, hold +16.8 ps FF, drop 1.24% and 1.56%, 187.29 mW

   * - S24c, S25c
     - ``f17c684``
     - both
     - Release runs at one commit, SIGNOFF PASS, with the figures of S24b and S25b (31 and 32
       checks, record 21 of 21 and 22 of 22)

The partition's run S24b judged the layout of run R14, which S25b's levels check takes as
signed off; the commits between them leave the partition's layout, constraints and views
unchanged. S24c and S25c judged both layouts at one commit.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Target
     - Specification
     - Release 1.2
   * - Core clock at SS, 5% OCV
     - 1.2 GHz (833 ps)
     - Setup +42.6 ps partition (S24b), +25.8 ps top (S25b), +16.0 ps flat (own checks on S24b
       and S25b)
   * - Hold, all corners
     - 0 ps or more
     - +9.3 ps partition (S24b), +16.8 ps top (S25b), +9.4 ps flat (own checks on S24b and S25b)
   * - Release to first pixel, line rate
     - at most 7 cycles, equal on every line; 100%, no underrun
     - 4 cycles, spread 0, 100%, 0 underrun lines on the workload (S24b, S25b, M12)
   * - Pins and outline
     - release 1.1's base revision
     - Sign-off's frozen check: outline and pins 0 changes at both levels against release 1.1's
       layouts (S24b, S25b); hand-off H4: every pin shape of both abstracts and both pin tables
       the same as release 1.1's
   * - SLVT share
     - at most 28%
     - 13.6% partition, 12.3% top, 13.3% chip (own checks on S24b and S25b)
   * - Clock skew and insertion, flat
     - 100 ps and 595 ps
     - 68.5 ps and 513.7 ps at SS (own checks on S24b and S25b)
   * - Static drop, per rail
     - 0.5% partition, 2.5% top
     - 0.33% and 0.35% partition (S24b), 1.24% and 1.56% top (S25b)
   * - Power on the workload
     - about 20% over release 1.1
     - 40.07 mW partition (S24b, 33.58 mW in release 1.1), 187.29 mW top (S25b, 157.24 mW)
   * - Cells, SRAMs
     - the same design at full size
     - 4 x 26,716 + 40,207 = 147,071 cells (R14, R16), 42 SRAMs
   * - Coverage and mutants
     - 90%; 85% and 70%
     - partition 99.2% and 98.4%, 93.3% and 100% with its own testbench (M12), 98.5% and
       97.4%, 86.7% and 100% in sign-off's count (S24b); top 98.8% and 98.1%, 93.3% and 85.0%
       (M12, S25b)

Open items
----------

- The exclusion of the reorder buffer's read port and the rescaler's depth do not come from one
  constant. The grade keeps the depth, so nothing moves, but a later change of the depth must
  move the exclusion by hand (design review G4, run M12).
- The workload with its memory latency scaled by 1.2 does not reach the host-latency limit, so
  the grade's 292 ns (Integration, The 1.2 GHz grade) is derived from the reorder slots and
  the groups' buses, not measured (run M12).
- The grade's partition keeps more delay cells than release 1.1's (522 against 360): the band
  inputs' fell from 121 to 65, but the video outputs took 147 for the top's hold (run R14).
- Three of the partition's port classes take more than their share of the budget and rely on
  the levels' mean clock arrivals lying closer than the 100 ps held back (Timing constraints,
  The 1.2 GHz grade); the top's timing on the views and flat timing pass.
- The own checks miss once (record ``s24_release_12.rst``): the partition's north strip holds
  56.7% of its rows in the final layout, against the check's 55% (53.8% after placement), from
  the repair's growth of the band inputs' registers, port buffers and delay cells at 833 ps.
  A new placement of the partition would need new views, a new top and both release runs.
- The top's last repair stage gives the AXI ports 15 ps more hold margin on the inputs and
  60 ps more setup margin on the outputs on flow-only constraints (run R16). The margins were
  set from the figures of S25 and of R16's first build, where sign-off and the flat timing
  timed these ports from other reference registers than the flow; they are not derived.
- ``make signoff`` was run from a clean checkout before the grade joined it (run S23); with the
  grade, its parts were run one by one (S24b, S25b, own checks).

Work since release 1.2
======================

The RTL on ``main`` mends the faults of release 1.1's RTL, which release 1.2 shares, and is not
yet a release. Its layouts are signed off (runs S42 and S44 to S47).

Changes
-------

- ``rtl/`` holds release 1.1's RTL with the mends (``37cb30a`` onwards), and every
  configuration is laid out afresh from it: ``make layout`` and ``make eco`` for both
  revisions at 1.0 GHz, ``make layout-1200mhz`` for the grade. Every floorplan takes its
  signal pins exactly from ``flow/pins/``, the pins of release 1.1's final layouts, so the
  abstracts stay drop-in parts for release 1.1's and 1.2's. Releases 1.0 to 1.2 build at
  ``d9a4882``.
- The start-time store gives the release timer a start time every cycle and passes over
  whole groups of start times at a strobe's discard (``849e2e4``, run M14), and holds three
  pair words a stream, so a stream takes one start time a cycle while its start-time bursts
  are written (``037f04f``, run M16).
- The fetch scheduler moves a ring's slot when its SIZE is written with a new value
  (``3ea22f6``, run M14), and drops a choice made in the cycle of a restart's clear, so that a
  restarted stream reads burst 0 of each ring from its BASE (``e272cb9``, run M15).
- Each stream of a group reads its own two line-buffer banks, one word a cycle, through its own
  crossbar output (``638e1d3`` to ``9677186``, run M15). It reads record headers one a cycle at
  the size of the record before and the body words of the records it keeps in between, into a
  first-word FIFO (four deep) and a body FIFO (two deep), passes a copy at once, and keeps up
  to eight headers that find no room waiting by their place (``134ab6c``, run M16). It reads
  anywhere along its stream's chain, so a line's header behind a late record of a segment or
  more, or behind a segment of late records or copies, is read before the line's release
  whatever the body reads of the line in play (``be1695f``, run M17).
- Thirty new cases hold these rules at both levels (runs M14 to M17), and ``short_lines``
  passes.
- The base top's last repair stage and the I/O ECO's repair read flow-only margins on the scan
  inputs and the AXI ports, so that flat timing across both levels passes (``7672967``, run
  R19). The grade top's last repair stage leaves ``test_mode`` free, so that it also repairs
  the reset bypass that shift mode times (``cdab393``, run R21).
- The grade partition's core grid has M5 straps at 2.7 um, half the base's pitch, for the
  drop at the ends of the channels between line banks (``05fc32f``, run R21).

Layouts and sign-off
--------------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Configuration
     - Flow setup / hold (R21)
     - Sign-off setup / hold
     - Verdict
   * - ``stream_group``
     - +51.7 / +12.1 ps
     - +58.9 / +9.1 ps
     - SIGNOFF PASS (S42), 35.35 mW, drop 0.35%
   * - ``iquitos_cri``
     - +36.3 / +20.1 ps
     - +46.5 / +15.0 ps
     - SIGNOFF PASS (S44), 164.86 mW, drop 1.37%
   * - ``iquitos_cri_eco``
     - +36.6 / +20.1 ps
     - +46.5 / +14.6 ps
     - SIGNOFF PASS (S45), 4.83% changed
   * - ``stream_group_1200mhz``
     - +41.4 / +12.2 ps
     - +47.9 / +9.3 ps
     - SIGNOFF PASS (S46), 42.10 mW, drop 0.27%
   * - ``iquitos_cri_1200mhz``
     - +21.2 / +20.1 ps
     - +28.5 / +13.2 ps
     - SIGNOFF PASS (S47), 194.06 mW, drop 1.64%

Every own check passes on these runs but the partition's utilization, which stays listed. The
first build of the grade partition failed the drop check (S43), and its straps were changed
(run R21). R20's layouts, of the RTL of ``134ab6c``, were not signed off (S37 to S41).

Open items
----------

The README's open items apply: the mutant scores by the designs' own testbenches at a release,
so no release is cut from this RTL, runs past the line buffer's rate, the partition's
utilization against the 53% start, the start-time banks' bandwidth, and the resize after the
read index's wrap.
