# iquitos-cri

iquitos-cri is a sixteen-stream camera replay injector for hardware-in-the-loop testing of an
automotive serializer chip. It fetches recorded line records and timestamps from host memory
over a 256-bit AXI4 read port, puts them back in request order, and plays every line on one of
sixteen 16-bit video ports at its recorded time, rescaled to the frame clock of the ECU under
test. A drift servo for each ECU trims blanking and the line period against the ECU's frame
sync. The design is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C) as a top level
`iquitos_cri` with four hardened `stream_group` partitions and 42 SRAMs.

![Routed top level with its four stream groups](runs/images/r13_iquitos_cri_final.png)

The picture shows the routed top level of run R13 (die 1,010 x 146 um): groups 0 and 1 west,
the top region with the two reorder-buffer SRAMs in the middle, groups 2 and 3 east, the
routing band along the north edge, and the rows of bump pads that are the top's supply pins.

## Status

The RTL is frozen at commit `0da0ba6` with `STAGING_DEPTH` 3, and the outlines are those of
the first freeze (`ad8a958`): a partition of 205 x 114 um (23,370 um²) and a die of
1,010 x 146 um (147,460 um²). The freeze moved for three faults that failing cases showed
(Design review, Findings after the freeze). A record word that arrives while its line plays
was sent one 128-bit word late (case `midline`, fixed in `c5d691c`, run M2). A restart one
cycle before a frame strobe played the start times ahead of the flagged one (case
`restart_strobe`, `4270b73`), and a copy of a record pushed before its line was released
turned the next line into fill (cases `late_header` and `stale_header`, `0da0ba6`, run M4).
Later RTL changes need a reason from a sign-off report, a review or a failing test.
Release 1.1's changes are patches in `eco/` on a copy of this RTL (Releases).

Both levels are built to GDS from committed files by `make layout` (run R13), and the I/O ECO
revision by `make eco` on the base's routed top (run E2, see `doc/eco.rst`). The ECO moves the
`axi_*` pins to the middle of the north edge and raises the AXI and video budgets, with the
clock tree frozen and the partition unchanged.

## Releases

| version | commit | delivers | runs |
|---|---|---|---|
| 1.0 | `7922fe6` | both revisions signed off at both levels: the base with the AXI4 port in the west quarter of the north edge, and the I/O ECO revision with the `axi_*` pins mid-edge and raised AXI and video budgets | S11, S12, S14b (release runs); R13, E2 (layouts) |
| 1.1 | `a2af931` | the partition's word-level reading of the segment being written and the register bridge's reset fix, as a functional ECO on release 1.0's routed databases, for both revisions | S20, S21, S22 (release runs), H2 (hand-off); FE3 (layouts); M6 to M11 (function) |

Release 1.0 is commit `7922fe6`. Every level of both revisions passed `signoff run
--release` on the layouts that this commit builds. The release runs were made at commits
`93815a4` and `dec320a`, and the commits after them change only records and documents. The
first release run of the ECO revision, S14, failed the record check alone, because the change
counts had not been recorded; they were recorded and run S14b passed.

| revision | level | layout | release run | verdict |
|---|---|---|---|---|
| base | `stream_group` | R13, `make layout` | S11 | SIGNOFF PASS |
| base | `iquitos_cri` | R13, `make layout` | S12 | SIGNOFF PASS |
| ECO | `stream_group` | the base's partition, unchanged | S11 | SIGNOFF PASS |
| ECO | `iquitos_cri` | E2, `make eco` on R13 | S14b | SIGNOFF PASS |

The base revision delivers the top with its AXI4 read port in the west quarter of the north
edge, at the budgets of the constraints document. The ECO revision delivers the same RTL,
partitions and clock tree with the 326 `axi_*` pins at 434.8 to 575.2 um in their order,
AXI4 budgets of 500 ps and a video output budget of 480 ps. It added 242, removed 129,
resized 108 and moved 631 of the top's 36,995 cells, against 8% (2,959) in each class, and
left the partition unchanged (2% allowed). `make handoff` collected release 1.0's views at
commit `b9d10ec`, 15 files for each level of each revision, each manifest naming its release
run.

Release 1.1 is commit `a2af931`. Every configuration of release 1.1 passed `signoff run
--release` on the layouts that this commit builds: the partition in run S20 (made at
`27b5db7`, which differs from `a2af931` in the hand-off scripts alone), the base top in S21 and
the I/O ECO revision's top in S22. The three reports list the same hashes for every input
that they share, and `make release-r11` ran no layout step before them. `make handoff`
collected its views at `a2af931` (run H2). The commits after it add records, documents,
the mutant proofs of run M11 and a video log option of the partition testbench, and change no
view.

| revision | level | layout | release run | verdict |
|---|---|---|---|---|
| both | `stream_group` | FE3, `make function-eco` on R13 | S20 | SIGNOFF PASS |
| base | `iquitos_cri` | FE3, `make function-eco-top` on R13 | S21 | SIGNOFF PASS |
| ECO | `iquitos_cri` | FE3, `make function-eco-top-eco` on E2 | S22 | SIGNOFF PASS |

Release 1.1 changes the RTL by two patches in `eco/`, which `make rtl-r11` applies to a copy
of `rtl/` in `build/r11`, so that `rtl/` and `make layout` and `make eco` stay as release 1.0
has them. What it delivers is listed below, with the runs that show it.

- The partition's reader takes the segment that a line burst is writing as its head once its
  chain is empty and reads each word from the second cycle after its write was issued
  (Specification, Stream group). The change and the register bridge's were reviewed before
  their patches (Design review, Review of release 1.1 and Review of the release 1.1 register
  bridge). Partition case `burst_margin` and the eight cases of the review pass on the
  patched RTL and run in the partition's release 1.1 configuration (runs M8, M10).
- The register-port reset sweep (six reset-cut runs of the top testbench, run M6) found a
  write that the host had dropped performed after both resets. The register bridge now holds
  its request level only while the core reset status is high, and gives no acknowledge for an
  access whose request fell before it ended (Specification, Resets). The six runs pass on the
  patched RTL as an extra bench of the top's release 1.1 configurations (run M10), and
  release 1.0's top mutants 14 and 90 are proved equal to the patched bridge with resets in
  operation at the specified clock ratio (`make proofs-r11`, run M10).
- Bench, coverage and mutants pass at both levels on the patched RTL (run M10), and the
  message model of release 1.1 runs with no violation (run M9).
- Release 1.1's three layouts are made by `make release-r11` as functional ECOs on release
  1.0's routed databases (run FE3, `doc/eco_release_11.rst`): the patched RTL is synthesized,
  matched against the routed netlist (with the partition's keep hooks of `eco/hooks/`), its
  change proved equal at every register by the SAT solver, then placed, routed and repaired
  with the clock tree and registers frozen. The partition changes 260 added, 118 removed and
  94 resized of 25,137 cells (1.97% in sign-off's count, 2% allowed), the base top 41 and the
  I/O ECO revision's top 35 of about 37,000 (8% allowed). The flow's equivalence step proves
  each final netlist equal to the patched RTL (EQUIVALENT), and the partition's abstract is
  byte-identical to release 1.0's.
- The partition signs off (run S16, SIGNOFF PASS with `--record`): setup +21.1 ps at SS,
  hold +10.1 ps at FF, frozen clock tree, outline and pins, sign-off's equivalence at all
  6,560 registers, `burst_margin` passing in its coverage runs, power 33.58 mW. Its release
  run S15 passed every check but the record, which had no figures yet; S16 wrote them.
- The base top signs off on it (run S17, SIGNOFF PASS with `--record`): setup +41.7 ps, hold
  +17.7 ps, 157.2 mW, 0.11% of its cells changed, levels on S16. The own checks of the base
  revision pass on S16 and S17: flat setup +19.2 ps at SS, hold +10.0 ps at FF, skew 56.7 ps
  and insertion 520.3 ps, SLVT 9.0%, every chain flushed.
- The I/O ECO revision's top signs off on it too (run S18, SIGNOFF PASS with `--record`):
  setup +41.7 ps, hold +17.9 ps, 157.1 mW, 0.10% changed; its own checks pass (flat setup
  +19.2 ps, hold +10.0 ps, skew 56.6 ps).
- The partition's release run passes (run S19, `signoff run --release`, record 28 of 28).
- Release runs of all three configurations at one build (runs S20 to S22, SIGNOFF PASS): the
  partition with setup +21.1 ps and hold +10.1 ps, the base top with +41.7 ps and +17.7 ps,
  157.2 mW, and the I/O ECO top with +41.7 ps and +17.9 ps, 157.1 mW, each top at 0.11% and
  0.10% of its cells changed. Both revisions' own checks pass on them (flat setup +19.2 ps,
  hold +10.0 ps, skew 56.7 and 56.6 ps, every chain flushed).
- Hand-off (run H2, `doc/handoff.rst`, Release 1.1): `make handoff` writes release 1.1's 15
  files of each level and revision into `build/handoff/1.1` and compares each with release
  1.0's. Abstracts, pin tables and constraints are the same byte for byte at both levels;
  GDS, DEF, netlists, timing models and SPEF changed.

## Open items

- `make signoff` of release 1.1 was not run as one command from a clean checkout. Its steps
  were run one by one on the existing build (`make release-r11`, the three sign-off runs,
  both own-check sets, runs S16 to S22), and release 1.0 was not rebuilt from an empty build
  folder.
- Release 1.1's partition keeps less setup margin than release 1.0's: +21.1 ps against
  +52.7 ps at SS (S16 against S11), and +19.2 ps flat. The fix's read arbiter is rebuilt from
  the patched synthesis, and the repair gives back the sizes of release 1.0 down to a floor of
  15 ps in the flow's timing, to keep the change count within 2% (run FE3).
- Release 1.0 keeps the faults that release 1.1 fixes: partition case `burst_margin` fails on
  its RTL (run M4, Design review L4), and a write cut by both resets lands when the register
  reset falls 1 to 6 ns before the core reset ends (runs `cut_skew` and `cut_replay`, run M6,
  Design review L7).
- Partition case `short_lines` fails on both releases (run M7). One- and two-word lines whose
  start times have passed leave two every five cycles, not one a cycle as the Interface's
  release rule gives, because the start-time store holds one start-time pair per stream.
- Sign-off counts five survivors among release 1.1's top mutants (run M10, S21), because its
  own proofs do not reach them. Each has an outcome of its own: all 6 is caught by the
  partition testbench on a mutated copy (run M3); all 27 is held by the partition
  testbench's credit checks in case `free_order`, where the Interface leaves the order free
  (run M7); control 90 is proved equal with resets in operation at the specified ratio (run
  M10); control 104 is proved equivalent on stream 3's slice of the partition by k-induction
  with invariants of the header count (`make proofs-slice-r11`, run M11); control 99 changes
  the video only for a header that enters inside the Interface's record window, and is held
  by case `header_margin`, which requires each such line to be exactly its record or the fill
  line (run M11). Case `header_margin` is outside sign-off's bench list, and the proof of 104
  rests on the release timer's gate and the loads of `abandon` as read from the RTL.
- The bridge proofs hold at the specified clock ratio only. With freely interleaved clocks
  they still have counterexamples (run M10). The review's case W2, a forwarded access that
  outlasts a register reset, is argued and not shown by a run.
- The top's setup margin at SS fell from +102.2 ps (run S8) to +41.7 ps (run S10), where
  the multiplies of the timestamp rescaler and the drift servo moved with the new placement.
- Sign-off's faults check keeps only the report of a sign-off run folder in its copy of the
  project, so only the own checks that read the layout or the RTL are declared as faults;
  flat timing, clock tree, threshold-voltage mix, SRAM power and scan flush are not planted.

The test command, `make ci`, works on release 1.1's RTL. It passed on a clean clone of
commit `2f29c9c` from an empty environment, the locked limits read-only, in 26 min 30 s
(42 min 33 s at `2d15f0b` with `SIGNOFF_JOBS=4` beside a sign-off run); the commits after
`2f29c9c` change records and documents only. Every run that decided something is recorded in `runs/`, with its commit.
At commit `c1413dc`, `make layout` and `make eco` again ran no tool step (33 s). At commit
`90b6189`, `make layout` and `make eco` found every stage of release 1.0 up to date
(no synthesis, layout or GDS step ran), and its GDS, DEF and netlists are byte-identical to
the hand-off copies of release 1.0 (both revisions and levels, compared with cmp). A rebuild of release 1.0 from an empty build folder was not run this
time. The figures of the next table are release 1.0's.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.0 GHz | setup +52.7 ps (group), +41.7 ps (top in both revisions, group by its views), +37.0 ps flat | S11, S12, S14b, own checks on S12 and S14b |
| hold, all corners | 0 ps or more | +9.3 ps (group, FF), +17.7 ps (top, FF), +17.9 ps (ECO top, FF), +9.9 ps flat at FF | S11, S12, S14b, own checks on S12 |
| release to first pixel | at most 7 cycles, equal on every line | 4 cycles, spread 0 | bench `test=workload`, S11, S12, S14b |
| testbench | every run passes | all 12 sign-off runs pass, `midline` among them; 8 partition cases pass in sign-off, `burst_margin` fails and is listed | S11, S12, S14b; S9 and M4 for the partition cases |
| sustained line rate, sixteen RAW16 streams | 100%, no underrun | 100%, 0 underrun lines | bench `test=workload`, S11, S12, S14b |
| SLVT share | at most 28% | group 7.5%, top 11.4%, both levels 8.5% | own checks on S12 |
| clock skew and insertion, flat | 100 ps and 595 ps | `clk` 56.8 ps and 520.2 ps at SS, 36.2 ps and 343.1 ps at FF | own checks on S12 |
| static IR drop | 0.5% partition, 2.5% top, per rail | group 0.23% (VDD) and 0.26% (VSS), top 1.04% (VDD) and 1.30% (VSS) in both revisions, with the bumps as 20 um pads on a 40 um array | S11, S12, S14b |
| channels between partitions | at most 12 um | 11.9 um | own checks on S12 |
| partition utilization | start at 53%, every region | 52.3% over all rows; regions 44.6% to 54.3% | own checks on S12 |
| cells | about 121,000 placed, 42 SRAMs | 137,543 final (4 x 25,137 + 36,995), 42 SRAMs | R13 |
| routing | no violations | 0 router and 0 DRC violations on both levels and revisions | S11, S12, S14b |
| line and branch coverage | 90% | top 98.7% and 98.1%, partition 99.1% and 98.0% with its own testbench (S9), 98.4% and 97.3% by the top testbench alone | S9, S11, S12, S14b |
| mutants caught, all and control | 85% and 70% | top 90.0% and 85.0%, partition 96.7% and 100% with its own testbench (S9), 86.7% and 100% by the top testbench alone | S9, S11, S12, S14b |
| I/O ECO changes | at most 8% of the top's instances, 2% of a partition's | top: 242 added, 129 removed, 108 resized and 631 moved of 36,995 (at most 1.71% in a class, 3.00% in all); partition unchanged | E2, S14b |

Release 1.1 changes these figures; the others stand as in release 1.0.

| target | specification | release 1.1 | run |
|---|---|---|---|
| core clock, SS | 1.0 GHz | setup +21.1 ps (group), +41.7 ps (top in both revisions), +19.2 ps flat | S20, S21, S22, own checks on S21 and S22 |
| hold, all corners | 0 ps or more | +10.1 ps (group, FF), +17.7 ps (top), +17.9 ps (ECO top), +10.0 ps flat at FF | S20, S21, S22, own checks |
| testbench | every run passes | all sign-off runs pass at both levels, with `burst_margin`, the review's cases and the six reset-cut runs; `short_lines` fails and is listed | S20, S21, S22, M10 |
| SLVT share | at most 28% | 9.0% (base), 8.9% (ECO), both levels | own checks on S21 and S22 |
| clock skew and insertion, flat | 100 ps and 595 ps | 56.7 ps and 520.3 ps at SS (base), 56.6 ps and 520.6 ps (ECO) | own checks on S21 and S22 |
| static IR drop | 0.5% partition, 2.5% top | group 0.22% and 0.26%, top 1.04% and 1.30% in both revisions | S20, S21, S22 |
| functional ECO changes | at most 2% of the partition's instances, 8% of the top's | partition 1.97% (260 added, 118 removed, 94 resized), top 0.11% (base) and 0.10% (ECO) | S20, S21, S22 |
| line and branch coverage | 90% | top 98.8% and 98.1%, partition 99.2% and 98.3% with its own testbench (M10), 98.5% and 97.4% by the top testbench alone (S20) | M10, S20, S21, S22 |
| mutants caught, all and control | 85% and 70% | top 93.3% and 85.0%, partition 93.3% and 100% with its own testbench (M10), 86.7% and 100% by the top testbench alone (S20) | M10, S20, S21, S22 |

Runs S11 and S12 were made at commit `93815a4`, S14b at `dec320a`, S9 at `3d70c02`, and the
layouts of run R13 at `a180ef1` (partition) and `6553942` (top). The own checks on S12 ran at
`a95d7cf` and on S14b at `dec320a`. `runs/runs.rst` gives the commit of every run.

Cells leave out taps, fill and decap. The cell count lies above the first estimate of the
statement of work because the top's own logic holds about 11,300 registers (ring settings,
start-time rescaling, the two-beat distributor buffers), about twice its planned size. The
Specification's planned sizes now follow the final layouts (run R11). The delay cells fell
from 2,277 to 353 a group and from 6,406 to 849 at the top once the scan chains were ordered
by clock leaf and hold repair was held to its margin (runs R11 and R13).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock-gate and synchronizer wrappers), `group/`, `top/` |
| `tb/` | self-checking testbenches of the top and of the partition, and behavioural models of the SRAM macros |
| `model/` | Python reference model, the case generators of both testbenches, and Murphi protocol models |
| `tests/cases/` | test cases generated by `model/make_cases.py`, and in `group/` by `model/make_group_cases.py` |
| `tests/faults/` | patches that plant the faults which the own checks must catch |
| `eco/` | the I/O ECO revision's constraint patch, release 1.1's RTL patches and the match's keep hooks (`eco/hooks/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and view scripts, one per stage, with settings by stage |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools, with their versions (see `tools/README.rst`) |
| `scripts/` | the project's own sign-off scripts |
| `signoff/` | sign-off configurations of both revisions and the specification's limits (no item is pending) |
| `doc/` | specification, interface, floorplan, constraints, integration notes, I/O ECO, release 1.1's ECO note, hand-off note, checks and design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command of this machine, which is its sign-off, and the
synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`.
OpenROAD draws the layout pictures, KLayout merges the GDS, Verilator runs the bench for
sign-off, Python 3 runs the model, and `rumur` (Debian package) runs the protocol models.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command, on release 1.1's RTL: bench, coverage and mutants of both levels as sign-off runs them, synthesis and placement of the patched `stream_group` with its stage checks, equivalence of the placed netlist with the patched RTL, `signoff run --early` on both levels, and the floorplan check |
| `make rtl-r11` | release 1.1's RTL: the patches of `eco/` applied to a copy of `rtl/` in `build/r11` |
| `make function-r11` | bench, coverage and mutants of both levels of release 1.1 |
| `make function-eco` | release 1.1's partition as a functional ECO on release 1.0's routed partition: patched synthesis, hooked match proved by the SAT solver, change placed, routed and repaired with the tree frozen, GDS, views, equivalence, the change count and pictures (run FE3) |
| `make function-eco-top`, `make function-eco-top-eco` | release 1.1's base top and I/O ECO revision's top: the same stages on each routed top of release 1.0, with the fixed partition's views (run FE3) |
| `make release-r11` | all three layouts of release 1.1 |
| `make proofs-r11` | the bridge proofs on release 1.1's bridge, with resets in operation at the specified clock ratio |
| `make proofs-slice-r11` | the proof of release 1.1's top mutant 104 on one stream of the partition with its check that must fail, and `make mutant-99-trace`, case `header_margin` on the RTL, on mutant 99 and on a copy that must fail |
| `make bench` | every bench run on the RTL |
| `make cases` | regenerates `tests/cases/` from the reference models |
| `make model` | the Murphi protocol models (outside CI) |
| `make proofs` | proofs that top mutants 14 and 90 are equivalent at the register port with start-up resets (outside CI); `make proofs-resets` keeps the variants with resets in operation |
| `make layout` | both levels of the base revision to GDS |
| `make eco` | the I/O ECO revision, scripted on the base's routed top |
| `make signoff` | release 1.1: its layouts, a whole `signoff run` of each of its configurations, then the own checks of each revision |
| `make signoff-r10` | release 1.0: both revisions to GDS, a whole `signoff run` of each level and revision, then the own checks of each revision |
| `make own-checks` | the project's own sign-off checks on the layouts that sign-off exported: final floorplan, flat timing, flat clock tree, threshold-voltage mix, SRAM powers of the drop analysis, four-state reset simulation, the `midline` case and scan flush |
| `make own-checks-eco` | flat timing at the ECO's budgets, flat clock tree, threshold-voltage mix and scan flush on the ECO revision's sign-off layouts |
| `make own-checks-r11`, `make own-checks-eco-r11` | the own checks of release 1.1's revisions on their sign-off folders, with the patched RTL |
| `make handoff` | release 1.1: GDS, DEF, netlist, LEF, Liberty and SPEF of each corner, and SDC of each mode, of both revisions and levels in `build/handoff/1.1`, each file compared with release 1.0's (see `doc/handoff.rst`) |
| `make handoff-r10` | release 1.0's hand-off, in `build/handoff/1.0` |
