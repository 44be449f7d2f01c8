# iquitos-cri

iquitos-cri is a sixteen-stream camera replay injector for hardware-in-the-loop testing of an automotive serializer chip. It fetches recorded line records and timestamps from host memory over a 256-bit AXI4 read port, puts them back in request order, and plays every line on one of sixteen 16-bit video ports at its recorded time, rescaled to the frame clock of the ECU under test. A drift servo for each ECU trims blanking and the line period against the ECU's frame sync. The design is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C) as a top level `iquitos_cri` with four hardened `stream_group` partitions and 42 SRAMs, in a base revision and an I/O ECO revision, and as a 1.2 GHz speed grade of the base revision.

![Floorplan of the base top](doc/images/iquitos_cri_floorplan.png)

The base top (die 1,010 x 146 um, run R18): the four groups with their ten SRAMs each (blue), the top region with the two reorder-buffer SRAMs in the middle, the routing band along the north edge, standard cells in grey and the top's own signal wires. The supply mesh and bump pads are left out. `make readme-picture` generates the picture (`flow/floorplan_picture.py`).

The RTL on `main` mends three faults of release 1.1's RTL, which release 1.2 shares: records in the line buffer sent as fill, start times that reached the release timer too slowly, and a ring resized while its stream is disabled read at the old slot count (run M14). It is laid out afresh for both revisions at 1.0 GHz and for the grade, with release 1.1's pins (R18). A level is signed off only where `signoff run` gives SIGNOFF PASS with every case of its own testbench that tests its RTL in its bench lists. All five configurations, `stream_group`, `iquitos_cri`, `iquitos_cri_eco`, `stream_group_1200mhz` and `iquitos_cri_1200mhz`, are signed off by whole runs (S27 to S31). No release run was made, because the mutant scores by the designs' own testbenches miss the bars that bind at a release, so no release is cut from them yet. No earlier release is signed off: release 1.0 because partition case `burst_margin` and top cases `cut_skew` and `cut_replay` fail on its RTL and its configurations leave them out, releases 1.1 and 1.2 because partition case `short_lines` fails on their RTL, and with it in their lists their partitions end in SIGNOFF OPEN (M13).

## Releases

| version | commit | delivers | runs |
|---|---|---|---|
| 1.0 | `7922fe6` | both revisions at both levels, not signed off (`burst_margin`, `cut_skew` and `cut_replay` fail): the base with the AXI4 port in the west quarter of the north edge, and the I/O ECO revision with the `axi_*` pins mid-edge and raised AXI and video budgets | release runs S11, S12, S14b, layouts R13, E2 |
| 1.1 | `a2af931` | the partition's word-level reading of the segment being written and the register bridge's reset fix, as a functional ECO on release 1.0's routed databases, for both revisions; open on `short_lines` | release runs S20, S21, S22, hand-off H2, layouts FE3, function M6 to M11 |
| 1.2 | `f17c684` | the 1.2 GHz speed grade of the base revision, levels `stream_group_1200mhz` and `iquitos_cri_1200mhz`, laid out afresh from release 1.1's RTL with release 1.1's pins; open on `short_lines` | release runs S24c, S25c (and S24b, S25b on the same layouts), hand-off H5, layouts R14, R16, function M12 |

`doc/release_notes.rst` gives each release with its runs, commits, results and open items, and the work on `main` since release 1.2.

## Targets and results on main

Setup is at SS and hold at FF, in ps. The flow's figures are those of the layout run R18; a level's sign-off figures are those of its whole run. Releases 1.0 to 1.2 have their figures in the release notes.

| target | specification | `main` (RTL of `f554d5b`, layouts R18) |
|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.0 GHz, and 1.2 GHz for the grade | group +59.2 ps (S27), base top +30.4 ps (S28), grade group +43.2 ps (S29), grade top +24.7 ps (S30), ECO top +30.3 ps (S31) in sign-off, flat +30.5 ps and +6.0 ps (own checks) |
| hold, all corners | 0 ps or more | group +5.8 ps (S27), base top +6.3 ps (S28) in sign-off, flat -9.7 ps at FF on one port path, a miss (own checks on S27, S28), grade group +9.7 ps (S29), grade top +13.0 ps (S30), flat +9.7 ps at 1.2 GHz (own checks on S29, S30), ECO top +3.5 ps (S31), flat -12.0 ps at FF, a miss (own checks on S31) |
| release to first pixel | at most 7 cycles, equal on every line | 4 cycles, spread 0 (bench `test=workload`, S27, S28) |
| sustained line rate, sixteen RAW16 streams | 100%, no underrun | 100%, 0 underrun lines (bench `test=workload`, S27, S28) |
| testbench | every run passes | every run of both testbenches passes at both levels, 28 partition cases and 10 extra top runs among them (S27, S28) |
| line and branch coverage | 90% | partition 97.6% and 96.1% by the top testbench alone (S27); top 98.3% and 97.6% (S28) |
| mutants caught, all and control | 85% and 70% | partition 86.7% and 85.0% with its own testbench (S27), 73.3% by the top testbench alone; top 93.3% and 75.0% with its extra runs (S28), control 60% by its main list alone; both below the bars that bind at a release |
| static IR drop, per rail | 0.5% partition, 2.5% top | group 0.27% (S27), top 1.30% (S28), grade group 0.37% (S29), grade top 1.57% (S30), worst rail |
| partition utilization | start at 53%, every region | 55.2% at 1.0 GHz and 56.0% at 1.2 GHz after placement, regions to 58.5% (R18), 57.3% in the final layout at 1.0 GHz, north strip 60.3% (own checks on S27), and 59.8% at 1.2 GHz, south strip 61.8% (own checks on S29), a miss listed by the floorplan check |
| SLVT share | at most 28% | 11.0% of the chip at 1.0 GHz (own checks on S27, S28), 19.3% at 1.2 GHz (own checks on S29, S30) |
| clock skew and insertion, flat | 100 ps and 595 ps | 76.8 ps and 532.2 ps at SS (own checks on S27, S28), 47.7 ps and 521.5 ps at 1.2 GHz (own checks on S29, S30) |
| cells | about 121,000 placed, 42 SRAMs | 31,080 group and 44,330 top at placement (R18) |
| routing | no violations | 0 router violations in every layout (R18); routing and DRC checks pass (S27) |

## Open items

- The own checks of the I/O ECO revision on S31 fail flat timing: setup -20.4 ps at SS and hold -12.0 ps at FF (TNS -822.8 ps), not yet analysed; sign-off's own timing of that top passes (+30.3 ps, +3.5 ps).
- The own checks on S27 and S28 miss flat hold at FF by 9.7 ps on one path, from port `scan_in[18]` to a scan input of the rescaler, where sign-off's hold of the top is +6.3 ps; flat setup +30.5 ps, skew 76.8 ps and insertion 532.2 ps at SS, SLVT 11.0% and every chain's flush pass.
- The mended partition misses the utilization target: 55.2% of its rows at 1.0 GHz and 56.0% at 1.2 GHz after placement, the north strip at 57.9% and 58.5%, against the 53% start (R18). Its outline and pins are frozen; `scripts/floorplan.pending` lists the four items, which the floorplan check prints as OPEN.
- At a release only the design's own testbench counts for mutants, and the partition's 73.3% by the top testbench alone is below the bar (S27); the top's control mutants need the extra runs as well (M14).
- The mends have limits, given in the Specification (Throughput and latency) from scratch cases, not from project runs: about 100 dropped records of one stream (59 each on four streams) before C = 0, about 6 late records behind a line that follows at once, one- and two-word lines back to back on one stream and lines under 8 words on four streams at once, and a start-time write burst that holds its bank for 32 cycles. A top-level trial with 299 start times to discard on four streams of a group failed on the RTL and was not followed up (M14).
- A ring resized after its read index has wrapped at 65,536 is read at the read index modulo the new size, as the Interface states, not at n mod SIZE.
- A restart whose clear lands in the cycle before an issue already chosen for that stream reads that burst at the old slot and index, seen on a unit bench of the fetch scheduler and not mended (M14).
- The partition's mutant survivors 8, 17 and 28 cannot be caught at its ports by reading of the RTL, and 15 was not caught by any sweep (M14); of the top's survivors, 92 is argued not to be reachable, and 0, 28, 93 and 95 have no test yet (S28).
- Sign-off counts the survivors 90 and 105 of the top as before, each held by a test or proof of the project's own (M10, M11); the proofs of `make proofs-slice-r11` are on release 1.1's RTL and were not run on `main`.
- The bridge proofs hold at the specified clock ratio only, and review case W2 is argued, not shown by a run (M10).
- The read port's timestamp exclusion and the rescaler's depth share no constant, so a change of the depth must move the exclusion by hand (design review G4).
- The host-latency limit of about 350 cycles (292 ns at 1.2 GHz) in the Integration document is derived, not measured (M12).
- The grade's top repairs its AXI ports once more on flow-only constraints with more margin, because sign-off and the flat timing time port paths from other reference registers than the flow does; the margins (15 ps hold on the inputs, 60 ps setup on the outputs) were set from the figures of S25 and of R16's first build, not derived.
- `make signoff` has not been run as one command from a clean checkout since S23, which built release 1.1, and `make handoff` has not been run on `main`.
- Sign-off's faults check plants only the own checks that read the layout or the RTL.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` names with their versions and the step that each runs. OpenROAD and KLayout draw the layout pictures, KLayout merges the GDS, Verilator runs the bench for sign-off, Python 3 runs the model, and `rumur` (Debian package) runs the protocol models.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of both levels as sign-off runs them (with the grade's own function runs once it has RTL patches of its own), synthesis and placement of the partition with its stage checks, equivalence of the placed netlist with the RTL, `signoff run --early` on both levels, and the floorplan check, side by side; 31 min 19 s on a clean clone at reduced job counts beside sign-off runs (C6) |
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
