# iquitos-cri

iquitos-cri is a sixteen-stream camera replay injector for hardware-in-the-loop testing of an automotive serializer chip. It fetches recorded line records and timestamps from host memory over a 256-bit AXI4 read port, puts them back in request order, and plays every line on one of sixteen 16-bit video ports at its recorded time, rescaled to the frame clock of the ECU under test. A drift servo for each ECU trims blanking and the line period against the ECU's frame sync. The design is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C) as a top level `iquitos_cri` with four hardened `stream_group` partitions and 42 SRAMs, in a base revision and an I/O ECO revision, and as a 1.2 GHz speed grade of the base revision.

![Floorplan of the base top](doc/images/iquitos_cri_floorplan.png)

The base top (die 1,010 x 146 um, run R19): the four groups with their ten SRAMs each (blue), the top region with the two reorder-buffer SRAMs in the middle, the routing band along the north edge, standard cells in grey and the top's own signal wires. The supply mesh and bump pads are left out. `make readme-picture` generates the picture (`flow/floorplan_picture.py`).

The RTL on `main` mends five faults of release 1.1's RTL, which release 1.2 shares: records in the line buffer sent as fill, start times that reached the release timer too slowly, a ring resized while its stream is disabled read at the old slot count (run M14), records sent as fill behind many dropped or late records and behind short lines, and a restart taken with a burst at the old ring position (run M15). Each stream of a group now reads its own two line-buffer banks, one word a cycle, and a header is judged every cycle while records are alike; late records of mixed lengths between lines of a few words can still send a line as fill (Interface, Record words). The RTL is laid out afresh for both revisions at 1.0 GHz and for the grade, with release 1.1's pins (R19). A level is signed off only where `signoff run` gives SIGNOFF PASS with every case of its own testbench that tests its RTL in its bench lists. All five configurations, `stream_group`, `iquitos_cri`, `iquitos_cri_eco`, `stream_group_1200mhz` and `iquitos_cri_1200mhz`, are signed off by whole runs (S32 to S36). No release run was made, because the mutant scores by the designs' own testbenches miss the bars that bind at a release, so no release is cut from them yet. No earlier release is signed off: release 1.0 because partition case `burst_margin` and top cases `cut_skew` and `cut_replay` fail on its RTL and its configurations leave them out, releases 1.1 and 1.2 because partition case `short_lines` fails on their RTL, and with it in their lists their partitions end in SIGNOFF OPEN (M13).

## Releases

| version | commit | delivers | runs |
|---|---|---|---|
| 1.0 | `7922fe6` | both revisions at both levels, not signed off (`burst_margin`, `cut_skew` and `cut_replay` fail): the base with the AXI4 port in the west quarter of the north edge, and the I/O ECO revision with the `axi_*` pins mid-edge and raised AXI and video budgets | release runs S11, S12, S14b, layouts R13, E2 |
| 1.1 | `a2af931` | the partition's word-level reading of the segment being written and the register bridge's reset fix, as a functional ECO on release 1.0's routed databases, for both revisions; open on `short_lines` | release runs S20, S21, S22, hand-off H2, layouts FE3, function M6 to M11 |
| 1.2 | `f17c684` | the 1.2 GHz speed grade of the base revision, levels `stream_group_1200mhz` and `iquitos_cri_1200mhz`, laid out afresh from release 1.1's RTL with release 1.1's pins; open on `short_lines` | release runs S24c, S25c (and S24b, S25b on the same layouts), hand-off H5, layouts R14, R16, function M12 |

`doc/release_notes.rst` gives each release with its runs, commits, results and open items, and the work on `main` since release 1.2.

## Targets and results on main

Setup is at SS and hold at FF, in ps. The flow's figures are those of the layout run R19; a level's sign-off figures are those of its whole run. Releases 1.0 to 1.2 have their figures in the release notes.

| target | specification | `main` (RTL of `ee69050`, layouts R19) |
|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.0 GHz, and 1.2 GHz for the grade | group +51.7 ps (S32), base top +101.9 ps (S33), ECO top +89.1 ps (S34), grade group +41.7 ps (S35), grade top +41.6 ps (S36) in sign-off; flat +46.9 ps (S32, S33), +46.9 ps (S32, S34) and +41.1 ps (S35, S36) |
| hold, all corners | 0 ps or more | group +9.7 ps (S32), base top +16.5 ps (S33), ECO top +17.1 ps (S34), grade group +10.4 ps (S35), grade top +12.3 ps (S36) in sign-off; flat +10.0 ps (S32, S33), +10.0 ps (S32, S34) and +10.5 ps (S35, S36) |
| release to first pixel | at most 7 cycles, equal on every line | 4 cycles, spread 0 (bench `test=workload`, S32, S33) |
| sustained line rate, sixteen RAW16 streams | 100%, no underrun | 100%, 0 underrun lines (bench `test=workload`, S32, S33) |
| testbench | every run passes | every run of both testbenches passes at both levels, 32 partition cases and 11 extra top runs among them (S32, S33) |
| line and branch coverage | 90% | partition 97.4% and 96.0% by the top testbench alone (S32); top 98.2% and 97.5% by its main list (S33) |
| mutants caught, all and control | 85% and 70% | partition 86.7% and 95.0% with its own testbench, 63.3% and 85.0% by the top testbench alone (S32); top 96.7% and 70.0% with its extra runs, 93.3% and 60.0% by its main list (S33); the partition's all and the top's control miss the bars that bind at a release |
| static IR drop, per rail | 0.5% partition, 2.5% top | group 0.34% (S32), top 1.30% (S33), grade group 0.42% (S35), grade top 1.56% (S36), worst rail |
| partition utilization | start at 53%, every region | 56.3% at 1.0 GHz and 56.7% at 1.2 GHz after placement, regions to 58.8% (R19), 58.1% in the final layout at 1.0 GHz (own checks on S32) and 59.4% at 1.2 GHz (own checks on S35), a miss listed by the floorplan check |
| SLVT share | at most 28% | 9.0% of the chip at 1.0 GHz (own checks on S32, S33), 12.9% at 1.2 GHz (own checks on S35, S36) |
| clock skew and insertion, flat | 100 ps and 595 ps | 48.2 ps and 502.8 ps at SS (own checks on S32, S33), 43.2 ps and 471.2 ps at 1.2 GHz (own checks on S35, S36) |
| cells | about 121,000 placed, 42 SRAMs | 31,753 group and 43,990 top at placement (R19) |
| routing | no violations | 0 router violations in every layout (R19); routing and DRC checks pass (S32 to S36) |

## Open items

- The reader judges one header a cycle for each stream only while records are of one length; a change of length costs three cycles and a record with body words about five. Random trials with late records of mixed lengths between lines of a few words that follow one another at once still send lines as fill (M15), and the review found two more such cases by reading, a held copy of the last pushed record and a line burst written into the bank being read (design review D4, D5). The Interface's Record words section states this rate. A further read-ahead tried in M15 cut the failing trials but cost about 60 ps at placement and was not merged.
- Start times of two streams share a single-port bank, so one-word lines back to back on both streams of a bank while start times are written to it, or pair words that reach a partition in consecutive cycles, can release lines late (Interface, Release).
- The partition misses the utilization target: 56.3% of its rows at 1.0 GHz and 56.7% at 1.2 GHz after placement, regions to 58.8%, against the 53% start (R19), and 58.1% and 59.4% in the final layouts (own checks on S32 and S35). Its outline and pins are frozen; `scripts/floorplan.pending` lists the four items, which the floorplan check prints as OPEN. A placement that keeps none of the placer's repairs moved the area to the tree stage and was not kept (R19).
- At a release only the design's own testbench counts for mutants: the partition's 63.3% by the top testbench alone (S32) and the top's control 60.0% by its main list (S33) are below the bars, so no release run was made. The survivors (partition 8, 18, 30, 31 and control 106; top 29 and control 90, 92, 94, 96, 107) have no test of their own yet.
- The mended reader needs a staging depth of 4: at 3 two partition cases fail (M15), so the statement of work's range of 2 to 6 no longer holds for this design (design review D3).
- No case holds a full-length record at the FIFO head when a strobe drops its line, and a restart without an error in the cycle of a segment free is argued from the RTL, not run (design review D1, D2).
- A ring resized after its read index has wrapped at 65,536 is read at the read index modulo the new size, as the Interface states, not at n mod SIZE.
- The proofs of `make proofs` (top mutants at the register port, M10) and of `make proofs-slice-r11` (release 1.1's RTL, M11) were not run on this RTL.
- The bridge proofs hold at the specified clock ratio only, and review case W2 is argued, not shown by a run (M10).
- The read port's timestamp exclusion and the rescaler's depth share no constant, so a change of the depth must move the exclusion by hand (design review G4).
- The host-latency limit of about 350 cycles (292 ns at 1.2 GHz) in the Integration document is derived, not measured (M12).
- The flow-only port margins of the base top (35 ps of hold on the scan inputs), of the I/O ECO's repair (35 ps of hold on the AXI inputs, 60 ps of setup on the AXI outputs) and of the grade's top (15 ps and 60 ps) were set from observed differences between the flow's and the flat timing (R16, R19), not derived (Timing constraints, Flow-only port margins).
- `make signoff` has not been run as one command from a clean checkout since S23, which built release 1.1, and `make handoff` has not been run on `main`.
- Sign-off's faults check plants only the own checks that read the layout or the RTL.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` names with their versions and the step that each runs. OpenROAD and KLayout draw the layout pictures, KLayout merges the GDS, Verilator runs the bench for sign-off, Python 3 runs the model, and `rumur` (Debian package) runs the protocol models.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of both levels as sign-off runs them (with the grade's own function runs once it has RTL patches of its own), synthesis and placement of the partition with its stage checks, equivalence of the placed netlist with the RTL, `signoff run --early` on both levels, and the floorplan check, side by side; 16 min 48 s on a clean clone of `2ba1980` with nothing else running (C7) |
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
