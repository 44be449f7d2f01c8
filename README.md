# iquitos-cri

iquitos-cri is a sixteen-stream camera replay injector for hardware-in-the-loop testing of an
automotive serializer chip. It fetches recorded line records and timestamps from host memory
over a 256-bit AXI4 read port, puts them back in request order, and plays every line on one of
sixteen 16-bit video ports at its recorded time, rescaled to the frame clock of the ECU under
test. A drift servo for each ECU trims blanking and the line period against the ECU's frame
sync. The design is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C) as a top level
`iquitos_cri` with four hardened `stream_group` partitions and 42 SRAMs.

![Routed top level with its four stream groups](runs/images/r10_iquitos_cri_final.png)

The picture shows the routed top level of run R10 (die 1,010 x 146 um): groups 0 and 1 west,
the top region with the two reorder-buffer SRAMs in the middle, groups 2 and 3 east, and the
routing band along the north edge.

## Status

The RTL is frozen at commit `ad8a958` with `STAGING_DEPTH` 3, and the outlines are fixed with
it: a partition of 205 x 114 um (23,370 um²) and a die of 1,010 x 146 um (147,460 um²). Later
RTL changes need a reason from a sign-off report, a review or a failing test.

Both levels are built to GDS from committed files by `make layout`. The partition is signed
off (run S7, SIGNOFF PASS). The top's whole sign-off (run S8) passed every check but the
static drop, and is not signed off. The open items are these:

- The top's static drop is 5.54% for VDD and 3.91% for VSS against 2% (run S8). Each group
  counts with its own run's 47.4 mW, of which 41.8 mW is SRAM power, because the limits add
  the statement of work's SRAM powers to the SRAM models' own. With those powers alone a hand
  run of the same analysis gave 2.34% and 1.61%, so VDD still misses. The item stands in
  `signoff/pending`.
- A record word that arrives while its line plays is sent one 128-bit word late (case
  `midline`, stream 3 from cycle 8047, run M1). This is a fault of the frozen RTL, found after
  the freeze and not yet fixed. The case fails in `make check-midline`, one of the own checks,
  and stands outside the sign-off bench, whose coverage and mutant checks need every run to
  pass.

The project's own sign-off checks (`make own-checks`) pass except `check-midline` and the
final floorplan check of the partition, whose pin channels 1 and 2 hold 55.1% and 58.7% of their rows after the
clock tree and hold repair, against the limit of 55% (run S8). Seven mutants survive at the
top and six in the partition, each listed with its reason in the record of run M1. Every run
that decided something is recorded in `runs/`. The test command, `make ci`, passed on a clean
clone of commit `892faa6` from an empty environment in 15 min 31 s, with 27 of 30 and 16 of 20
mutants caught.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.0 GHz | setup +46.0 ps (group), +102.2 ps (top, group by its views), +37.4 ps flat | S7, S8, own checks on S8 |
| hold, all corners | 0 ps or more | +10.0 ps (group, FF), +12.4 ps (top, FF), +10.0 ps flat at FF | S7, S8, own checks on S8 |
| release to first pixel | at most 7 cycles, equal on every line | 4 cycles, spread 0 | bench `test=workload`, S7 and S8 |
| testbench | every run passes | all 12 sign-off runs pass; the own `midline` case fails on an RTL fault, open | bench, `make check-midline` |
| sustained line rate, sixteen RAW16 streams | 100%, no underrun | 100%, 0 underrun lines | bench `test=workload`, S7 and S8 |
| SLVT share | at most 28% | group 8.2%, top 12.3%, both levels 9.4% | own checks on S8 |
| clock skew and insertion, flat | 100 ps and 595 ps | `clk` 54.4 ps and 496.8 ps at SS, 38.1 ps and 326.0 ps at FF | own checks on S8 |
| static IR drop | 1% group, 2% top | group 0.36%, top 5.54% (VDD) and 3.91% (VSS), open | S7, S8 |
| channels between partitions | at most 12 um | 11.9 um | own checks on S8 |
| partition utilization | start at 53%, every region | 53.0% over all rows; regions 46.3% to 58.7%, two pin channels over 55% | own checks on S8 |
| cells | about 121,000 placed, 42 SRAMs | 147,871 placed (4 x 26,308 + 42,639), 42 SRAMs | R9, R10 |
| routing | no violations | 0 router and 0 DRC violations on both levels | S7, S8 |
| line and branch coverage | 90% | 98.2% and 97.6% | S8 |
| mutants caught, all and control | 85% and 70% | 90.0% and 80.0% (top), 86.7% and 90.0% (group) | M1 |

Cells leave out taps, fill and decap. The placed cell count lies above the estimate of the
statement of work because the top's own logic holds about 11,300 registers (ring settings,
start-time rescaling, the two-beat distributor buffers), about 1.8 times its planned size.
`STAGING_DEPTH` 3 is the smallest depth that keeps back-to-back lines fed, which brings the
count nearest the estimate. The layouts are those of commit `9d5090c` for the group (run R9)
and `d75d687` for the top (run R10).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock-gate and synchronizer wrappers), `group/`, `top/` |
| `tb/` | self-checking top-level testbench and behavioural models of the SRAM macros |
| `model/` | Python reference model, the case generator, and Murphi protocol models |
| `tests/cases/` | test cases generated by `model/make_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and view scripts, one per stage, with settings by stage |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools, with their versions (see `tools/README.rst`) |
| `scripts/` | the project's own sign-off scripts |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, floorplan, constraints, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command of this machine, which is its sign-off, and the
synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`.
OpenROAD draws the layout pictures, KLayout merges the GDS, Verilator runs the bench for
sign-off, Python 3 runs the model, and `rumur` (Debian package) runs the protocol models.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants as sign-off runs them, synthesis and placement of `stream_group` with its stage checks, equivalence of the placed netlist with the RTL, `signoff run --early` on both levels, and the floorplan check |
| `make bench` | every bench run on the RTL |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | the Murphi protocol models (outside CI) |
| `make layout` | both levels to GDS |
| `make signoff` | both levels to GDS, a whole `signoff run` of each, then the own checks |
| `make own-checks` | the project's own sign-off checks on the layouts that sign-off exported: final floorplan, flat timing, flat clock tree, threshold-voltage mix, four-state reset simulation, the `midline` case and scan flush |
