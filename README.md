# iquitos-cri

iquitos-cri is a sixteen-stream camera replay injector for hardware-in-the-loop testing of an automotive serializer chip. It fetches recorded line records and timestamps from host memory over a 256-bit AXI4 read port, puts them back in request order, and plays every line on one of sixteen 16-bit video ports at its recorded time, rescaled to the frame clock of the ECU under test. A drift servo for each ECU trims blanking and the line period against the ECU's frame sync. The design is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C) as a top level `iquitos_cri` with four hardened `stream_group` partitions and 42 SRAMs, in a base revision and an I/O ECO revision, and as a 1.2 GHz speed grade of the base revision.

![Floorplan of the base top](doc/images/iquitos_cri_floorplan.png)

The base top (die 1,010 x 146 um, run R21): the four groups with their ten SRAMs each (blue), the top region with the two reorder-buffer SRAMs in the middle, the routing band along the north edge, standard cells in grey and the top's own signal wires. The supply mesh and bump pads are left out. `make readme-picture` generates the picture (`flow/floorplan_picture.py`).

The RTL on `main` mends the faults of release 1.1's RTL, which release 1.2 shares: records in the line buffer sent as fill, start times that reached the release timer too slowly, a ring resized while its stream is disabled read at the old slot count (run M14), records sent as fill behind dropped or late records, short lines, records of other sizes, records with body words and copies, a restart taken with a burst at the old ring position (runs M15, M16), one-word lines released a cycle late while their stream's start times are written (M16), and lines sent as fill behind a late record of a segment or more or behind a segment of late records or copies (M17). Each stream of a group reads record headers one a cycle at the size of the record before, anywhere along its chain, and the body words of the records it keeps in between, into FIFOs of their own. A header after a record of another size is read three cycles after that record's header, and headers that find the FIFO full wait by their place while late records are passed. The Interface's rules of Release and Record words hold wherever the line buffer can give the words in time (Interface, Record words). The RTL is laid out afresh for both revisions at 1.0 GHz and for the grade, with release 1.1's pins (R21).

Every configuration is signed off on this RTL: the whole runs S42 and S44 to S47 end in SIGNOFF PASS (run record S42), and every own check passes but the partition's utilization, which the floorplan check lists as OPEN. No earlier release is signed off: release 1.0 because partition case `burst_margin` and top cases `cut_skew` and `cut_replay` fail on its RTL and its configurations leave them out, releases 1.1 and 1.2 because partition case `short_lines` fails on their RTL, and with it in their lists their partitions end in SIGNOFF OPEN (M13). No release has been cut from this RTL, since at a release only the design's own testbench counts for mutants (Open items).

## Releases

| version | commit | delivers | runs |
|---|---|---|---|
| 1.0 | `7922fe6` | both revisions at both levels, not signed off (`burst_margin`, `cut_skew` and `cut_replay` fail): the base with the AXI4 port in the west quarter of the north edge, and the I/O ECO revision with the `axi_*` pins mid-edge and raised AXI and video budgets | release runs S11, S12, S14b, layouts R13, E2 |
| 1.1 | `a2af931` | the partition's word-level reading of the segment being written and the register bridge's reset fix, as a functional ECO on release 1.0's routed databases, for both revisions; open on `short_lines` | release runs S20, S21, S22, hand-off H2, layouts FE3, function M6 to M11 |
| 1.2 | `f17c684` | the 1.2 GHz speed grade of the base revision, levels `stream_group_1200mhz` and `iquitos_cri_1200mhz`, laid out afresh from release 1.1's RTL with release 1.1's pins; open on `short_lines` | release runs S24c, S25c (and S24b, S25b on the same layouts), hand-off H5, layouts R14, R16, function M12 |

`doc/release_notes.rst` gives each release with its runs, commits, results and open items, and the work on `main` since release 1.2.

## Targets and results on main

Setup is at SS and hold at FF, in ps. The flow's figures are those of the layout run R21; a level's sign-off figures are those of its whole run (S42 and S44 to S47). Releases 1.0 to 1.2 have their figures in the release notes.

| target | specification | `main` (RTL of `be1695f`, layouts R21) |
|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.0 GHz, and 1.2 GHz for the grade | group +58.9 ps (S42), base top +46.5 ps (S44), ECO top +46.5 ps (S45), grade group +47.9 ps (S46), grade top +28.5 ps, +133.7 ps in shift mode (S47) in sign-off; flat +46.2 ps for both revisions (own checks on S42 with S44 and with S45) and +18.3 ps for the grade (S46, S47) |
| hold, all corners | 0 ps or more | group +9.1 ps (S42), base top +15.0 ps (S44), ECO top +14.6 ps (S45), grade group +9.3 ps (S46), grade top +13.2 ps (S47) in sign-off; flat +9.1 ps (S42, S44, S45) and +9.4 ps (S46, S47) |
| release to first pixel | at most 7 cycles, equal on every line | 4 cycles, spread 0 (bench `test=workload`, S42, S44) |
| sustained line rate, sixteen RAW16 streams | 100%, no underrun | 100%, 0 underrun lines (bench `test=workload`, S42, S44) |
| testbench | every run passes | every run of both testbenches passes at both levels and both clocks, 44 partition cases and 12 extra top runs among them (S42 to S47) |
| line and branch coverage | 90% | partition 97.8% and 96.4% by the top testbench alone, 98.9% and 98.2% with its own (S42); top 98.4% and 97.7% by its main list (S44) |
| mutants caught, all and control | 85% and 70% | partition 86.7% and 80.0% with its own testbench, 76.7% and 70.0% by the top testbench alone (S42, S46); top 86.7% and 70.0% with its extra runs, 80.0% and 60.0% by its main list (S44, S45, S47) |
| static IR drop, per rail | 0.5% partition, 2.5% top | group 0.35% (S42), top 1.37% (S44), grade group 0.27% (S46), grade top 1.64% (S47), worst rail |
| partition utilization | start at 53%, every region | 70.6% at 1.0 GHz and 71.7% at 1.2 GHz after placement, regions to 74.8% (R21), 73.0% in the final layout at 1.0 GHz (own checks on S42) and 74.8% at 1.2 GHz (own checks on S46), a miss listed by the floorplan check |
| SLVT share | at most 28% | 9.0% of the chip at 1.0 GHz (own checks on S42, S44), 12.6% at 1.2 GHz (own checks on S46, S47) |
| clock skew and insertion, flat | 100 ps and 595 ps | 37.8 ps and 485.5 ps at SS (own checks on S42, S44), 50.8 ps and 529.8 ps at 1.2 GHz (own checks on S46, S47) |
| cells | about 121,000 placed, 42 SRAMs | 38,120 group and 44,298 top at placement (R21) |
| routing | no violations | 0 router violations in every layout (R21); routing and DRC checks pass (S42 to S47) |

## Open items

- Runs past the line buffer's rate can still send a line as fill: the reader runs ahead of the lines by four first words and eight waiting headers. Random trials within the rate pass, and trials that go 9 to 13 cycles past it on some line pass in 46 of 96 runs (M16). These trials are not project cases.
- Start times of two streams share a single-port bank, so one-word lines back to back on both streams of a bank while start times are written to it, or pair words that reach a partition in consecutive cycles, can release lines late (Interface, Release).
- The partition misses the utilization target by far: 70.6% of its rows at 1.0 GHz and 71.7% at 1.2 GHz after placement, regions to 74.8%, against the 53% start (R21), and 73.0% and 74.8% in the final layouts (own checks on S42 and S46). The split reader adds about 6,400 cells. Its outline and pins are frozen; `scripts/floorplan.pending` lists the nine items, which the floorplan check prints as OPEN.
- At a release only the design's own testbench counts for mutants: the partition's 76.7% of all mutants by the top testbench alone (S42, S46) and the top's control 60.0% by its main list (S44) are below the bars.
- The reader needs a first-word FIFO depth of 4: at 3 two partition cases fail (M15, M16), so the statement of work's range of 2 to 6 no longer holds for this design (design review D3).
- No case holds a full-length record at the FIFO head when a strobe drops its line, and a restart without an error in the cycle of a segment free is argued from the RTL, not run (design review D1, D2). No case places a line burst in the bank being read on purpose (D5).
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
| `make ci` | the test command: bench, coverage and mutants of both levels as sign-off runs them (with the grade's own function runs once it has RTL patches of its own), synthesis and placement of the partition with its stage checks, equivalence of the placed netlist with the RTL, `signoff run --early` on both levels, and the floorplan check, side by side; 17 min 27 s on a clean clone of `c06c968` with nothing else running (C8), and 61 min at low priority beside a whole sign-off run on a clean clone of `ed3bd42` (C9) |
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
