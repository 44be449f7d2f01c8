# iquitos-cri

iquitos-cri is a sixteen-stream camera replay injector for hardware-in-the-loop testing of an automotive serializer chip. It fetches recorded line records and timestamps from host memory over a 256-bit AXI4 read port, puts them back in request order, and plays every line on one of sixteen 16-bit video ports at its recorded time, rescaled to the frame clock of the ECU under test. A drift servo for each ECU trims blanking and the line period against the ECU's frame sync. The design is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C) as a top level `iquitos_cri` with four hardened `stream_group` partitions and 42 SRAMs. Release 1.2 adds a 1.2 GHz speed grade of its base revision.

![Floorplan of release 1.1's base top](doc/images/iquitos_cri_r11_floorplan.png)

Release 1.1's base top (die 1,010 x 146 um, run FE3): the four groups with their ten SRAMs each (blue), the top region with the two reorder-buffer SRAMs in the middle, the routing band along the north edge, standard cells in grey and the top's own signal wires. The supply mesh and bump pads are left out. `make readme-picture` generates the picture (`flow/floorplan_picture.py`).

No release is signed off. A level is signed off only where `signoff run` gives SIGNOFF PASS with every case of its own testbench that tests its RTL in the bench lists. Release 1.0 is not signed off, because partition case `burst_margin` and top cases `cut_skew` and `cut_replay` fail on its RTL and its configurations leave them out. Releases 1.1 and 1.2 run partition case `short_lines`, which fails on their RTL, and their partition configurations `stream_group_r11` and `stream_group_1200mhz` therefore end in SIGNOFF OPEN on coverage and mutants, with the case in `signoff/pending` (M13). Their tops passed their own release runs (S21, S22, S25c) against partition runs that left the case out.

## Releases

| version | commit | delivers | runs |
|---|---|---|---|
| 1.0 | `7922fe6` | both revisions at both levels, not signed off (`burst_margin`, `cut_skew` and `cut_replay` fail): the base with the AXI4 port in the west quarter of the north edge, and the I/O ECO revision with the `axi_*` pins mid-edge and raised AXI and video budgets | release runs S11, S12, S14b, layouts R13, E2 |
| 1.1 | `a2af931` | the partition's word-level reading of the segment being written and the register bridge's reset fix, as a functional ECO on release 1.0's routed databases, for both revisions; open on `short_lines` | release runs S20, S21, S22, hand-off H2, layouts FE3, function M6 to M11 |
| 1.2 | `f17c684` | the 1.2 GHz speed grade of the base revision, levels `stream_group_1200mhz` and `iquitos_cri_1200mhz`, laid out afresh from release 1.1's RTL with release 1.1's pins; open on `short_lines` | release runs S24c, S25c (and S24b, S25b on the same layouts), hand-off H5, layouts R14, R16, function M12 |

`doc/release_notes.rst` gives each release with its runs, commits, results and open items.

## Targets and results

Setup is at SS and hold at FF. "ECO" is the I/O ECO revision, and "own checks" are the project's own checks on the layouts of the named sign-off run.

| target | specification | release 1.0 | release 1.1 | release 1.2 |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.0 GHz (1.2 GHz for release 1.2) | setup +52.7 ps group (S11), +41.7 ps top in both revisions (S12, S14b), +37.0 ps flat (own checks on S12, S14b) | setup +21.1 ps group (S20), +41.7 ps top in both revisions (S21, S22), +19.2 ps flat (own checks on S21, S22) | setup +42.6 ps group (S24b), +25.8 ps top (S25b), +16.0 ps flat (own checks on S24b, S25b) |
| hold, all corners | 0 ps or more | +9.3 ps group (S11), +17.7 ps top (S12), +17.9 ps ECO top (S14b), +9.9 ps flat (own checks on S12) | +10.1 ps group (S20), +17.7 ps top (S21), +17.9 ps ECO top (S22), +10.0 ps flat (own checks on S21, S22) | +9.3 ps group (S24b), +16.8 ps top (S25b), +9.4 ps flat (own checks on S24b, S25b) |
| release to first pixel | at most 7 cycles, equal on every line | 4 cycles, spread 0 (bench `test=workload`, S11, S12, S14b) | 4 cycles, spread 0 (bench `test=workload`, S20, S21, S22) | 4 cycles, spread 0 (bench `test=workload`, S24b, S25b) |
| sustained line rate, sixteen RAW16 streams | 100%, no underrun | 100%, 0 underrun lines (bench `test=workload`, S11, S12, S14b) | 100%, 0 underrun lines (bench `test=workload`, S20, S21, S22) | 100%, 0 underrun lines (bench `test=workload`, S24b, S25b); 100% with the memory latency scaled by 1.2 (M12) |
| testbench | every run passes | all 12 sign-off runs pass, `midline` among them (S11, S12, S14b); partition case `burst_margin` (S9, M4) and top cases `cut_skew` and `cut_replay` (M6) fail and are not in its lists, a miss | all pass at both levels with `burst_margin`, the review's cases and the six reset-cut runs (S20, S21, S22, M10) but partition case `short_lines`, which fails and is pending (M13), a miss | as release 1.1 at 0.833 ns (S24b, S25b, M12, M13), `short_lines` fails and is pending, a miss |
| line and branch coverage | 90% | top 98.7% and 98.1%, partition 99.1% and 98.0% with its own testbench (S9, S11, S12, S14b) | top 98.8% and 98.1%, partition 99.2% and 98.3% with its own testbench (M10, S20, S21, S22) | top 98.8% and 98.1%, partition 99.2% and 98.4% with its own testbench (M12, S24b, S25b) |
| mutants caught, all and control | 85% and 70% | top 90.0% and 85.0%, partition 96.7% and 100% with its own testbench (S9, S11, S12, S14b) | top 93.3% and 85.0%, partition 93.3% and 100% with its own testbench (M10, S20, S21, S22) | top 93.3% and 85.0%, partition 93.3% and 100% with its own testbench (M12, S24b, S25b) |
| SLVT share | at most 28% | 8.5% of both levels (own checks on S12) | 9.0% base, 8.9% ECO (own checks on S21, S22) | 13.6% partition, 12.3% top, 13.3% chip (own checks on S24b, S25b) |
| clock skew and insertion, flat | 100 ps and 595 ps | 56.8 ps and 520.2 ps at SS (own checks on S12) | 56.7 ps and 520.3 ps at SS base, 56.6 ps and 520.6 ps ECO (own checks on S21, S22) | 68.5 ps and 513.7 ps at SS (own checks on S24b, S25b) |
| static IR drop, per rail | 0.5% partition, 2.5% top | group 0.26%, top 1.30% in both revisions, worst rail (S11, S12, S14b) | group 0.26%, top 1.30% in both revisions, worst rail (S20, S21, S22) | group 0.35%, top 1.56%, worst rail (S24b, S25b) |
| channels between partitions | at most 12 um | 11.9 um (own checks on S12) | as release 1.0, outline frozen (S20, S21, S22) | 11.9 um, band 28.0 um (own checks on S24b, S25b) |
| partition utilization | start at 53%, every region | 52.3% over all rows, regions 44.6% to 54.3% (own checks on S12) | as release 1.0 | 51.4% over all rows after placement (R14); in the final layout the north strip holds 56.7% against 55%, a miss (own checks on S24b) |
| cells | about 121,000 placed, 42 SRAMs | 137,543 final, 42 SRAMs (R13) | release 1.0's with the ECO's changes (FE3) | 147,071 final, 42 SRAMs (R14, R16) |
| routing | no violations | 0 router and 0 DRC violations (S11, S12, S14b) | routing and DRC checks pass (S20, S21, S22) | routing and DRC checks pass (S24b, S25b) |
| ECO changes | at most 8% of the top's instances, 2% of a partition's | I/O ECO top 3.00% in all (E2, S14b), partition unchanged | functional ECO partition 1.97%, top 0.11% base and 0.10% ECO (S20, S21, S22) | laid out afresh; outline and pins unchanged against release 1.1 (frozen check, S24b, S25b; hand-off H4) |

## Open items

- Release 1.1's partition keeps less setup margin than release 1.0's (+21.1 ps against +52.7 ps, S16 and S11, FE3).
- Release 1.0 keeps the two faults that release 1.1 fixes, case `burst_margin` (M4) and a write cut by both resets (cases `cut_skew` and `cut_replay`, M6), and is not signed off.
- Partition case `short_lines` fails on releases 1.0, 1.1 and 1.2, because short lines past their start time leave two every five cycles (M7, M12). It stands in the bench lists of `stream_group_r11` and `stream_group_1200mhz` with a pending row, so both end in SIGNOFF OPEN (M13), and releases 1.1 and 1.2 are not signed off.
- Sign-off counts five survivors among release 1.1's top mutants, the same in release 1.2, each held by a test or proof of the project's own (M3, M7, M10, M11, M12).
- The bridge proofs hold at the specified clock ratio only, and review case W2 is argued, not shown by a run (M10).
- Release 1.2: the read port's timestamp exclusion and the rescaler's depth share no constant, so a change of the depth must move the exclusion by hand (design review G4, M12).
- Release 1.2: the workload with its memory latency scaled by 1.2 does not reach the host-latency limit, so the 292 ns (about 350 cycles) of the Integration document is derived, not measured (M12).
- Release 1.2's partition keeps 522 delay cells against release 1.1's 360: fewer behind the band inputs (65 against 121), 147 on the video outputs for the top's hold (R14).
- Release 1.2's own checks miss once: the partition's north strip holds 56.7% of its rows in the final layout against the check's 55% (53.8% after placement), from the repair's growth at 833 ps (own checks on S24b and S25b).
- `make signoff` ran from a clean checkout before release 1.2 joined it (S23); with release 1.2 its parts were run one by one (S24b, S25b, own checks).
- Release 1.2's top repairs its AXI ports once more on flow-only constraints with more margin (R16), because sign-off and the flat timing time port paths from other reference registers than the flow does; the margins (15 ps hold on the inputs, 60 ps setup on the outputs) were set from the figures of S25 and of R16's first build, not derived.
- The top's setup margin at SS fell from +102.2 ps (S8) to +41.7 ps (S10) with the new placement.
- Sign-off's faults check plants only the own checks that read the layout or the RTL.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` names with their versions and the step that each runs. OpenROAD and KLayout draw the layout pictures, KLayout merges the GDS, Verilator runs the bench for sign-off, Python 3 runs the model, and `rumur` (Debian package) runs the protocol models.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of both levels as sign-off runs them (with the grade's own function runs once it has RTL patches of its own), synthesis and placement of the partition with its stage checks, equivalence of the placed netlist with the RTL, `signoff run --early` on both levels, and the floorplan check, side by side |
| `make bench` | every bench run of the top on the RTL |
| `make function` | bench, coverage and mutants of both levels |
| `make cases` | regenerates `tests/cases/` from the reference models |
| `make model` | the Murphi protocol models (outside CI) |
| `make layout` | both levels of the base revision to GDS, with the pins of `flow/pins/` |
| `make eco` | the I/O ECO revision, scripted on the base's routed top |
| `make rtl-1200mhz` | the grade's RTL, a copy of `rtl/` with the grade's own patches, if any, in `build/g12` |
| `make layout-1200mhz` | both levels of the 1.2 GHz grade to GDS from its RTL copy, with the same pins |
| `make signoff` | every layout, a whole `signoff run` of each configuration (`stream_group`, `iquitos_cri`, `iquitos_cri_eco`, `stream_group_1200mhz`, `iquitos_cri_1200mhz`), then the own checks of each |
| `make own-checks` | the base revision's own checks on the layouts that sign-off exported (final floorplan, flat timing, flat clock tree, threshold-voltage mix, SRAM powers of the drop analysis, four-state reset simulation, the `midline` case and scan flush) |
| `make own-checks-eco` | flat timing at the ECO's budgets, flat clock tree, threshold-voltage mix and scan flush on the I/O ECO revision's sign-off layouts |
| `make own-checks-1200mhz` | the own checks of the grade, with its RTL copy and constraints |
| `make workload-1200mhz` | the workload on the grade's RTL at 0.833 ns with the memory latency scaled by 1.2 |
| `make handoff` | GDS, DEF, netlist, LEF, Liberty and SPEF of each corner and SDC of each mode, of both revisions and levels and of the grade, in `build/handoff/`; the grade's views are refused unless every pin shape and the pin table equal the base's |
| `make picture-1200mhz`, `make readme-picture` | the floorplan pictures of the grade's top and of the base top, in `build/pictures` |
| `make proofs`, `make proofs-resets`, `make proofs-ratio` | proofs of top mutants 14 and 90 at the register port (outside CI), with resets in operation, and with resets at the specified clock ratio |

Releases 1.0 to 1.2 build at commit `d9a4882`, where `make layout eco`, `make release-r11` (release 1.1's functional ECOs on release 1.0's routed layouts, with the RTL patches of `eco/`), `make layout-1200mhz`, `make signoff`, `make signoff-r10`, `make handoff` and `make proofs-slice-r11` run as the release notes describe. Their patches and ECO scripts stay in `eco/` and `flow/` and are not part of the build or of CI.

## Documents and folders

`doc/` holds the specification, interface, floorplan, constraints, integration notes, the I/O ECO and release 1.1 ECO notes, the hand-off note, the checks, the design review and the release notes. `runs/` holds the table of runs and a record of each run that decided something. `tools/` holds everything specific to the team's synthesis, place-and-route, simulation and equivalence tools, and `tools/README.rst` says which tool runs each step.

`rtl/` holds the SystemVerilog in `common/` (package, and wrappers of the SRAMs, clock gates and synchronizers), `group/` and `top/`. `tb/` holds the self-checking testbenches of the top and of the partition and behavioural models of the SRAM macros, and `model/` the Python reference model, the case generators of both testbenches and the Murphi protocol models. `tests/cases/` holds the cases that `model/make_cases.py` generates (and `model/make_group_cases.py` in `group/`), `tests/faults/` the patches that plant the faults which the own checks must catch, and `tests/proofs/` the proofs of surviving mutants. `eco/` holds the I/O ECO revision's constraint patch, and release 1.1's RTL patches and the match's keep hooks (`eco/hooks/`), which run at commit `d9a4882`. `constraints/` holds the SDC by level and mode, `flow/` the floorplan, power grid, scan, placement, clock tree, routing, ECO and view scripts with settings by stage, `scripts/` the project's own sign-off checks, and `signoff/` the sign-off configurations, the specification's limits and the pending list of what fails.
