====================================================
S42 to S47: sign-off of the mended reader's layouts
====================================================

Whole runs with ``--record`` of every configuration on the layouts of run R21, one at a time at
12 jobs, then the own checks of each set. Every configuration ends in SIGNOFF PASS, and every
own check passes but the partition's utilization, which stays listed. The partition runs and the base top ran at
``81200dc``, the ECO top at ``aff2a58``, and the grade's runs, after the grade partition and top
were laid out again, at ``ed3bd42``. Between these commits only documents, records, the own
floorplan check's pending list and the grade's strap pitch changed.

.. list-table::
   :header-rows: 1
   :widths: 22 10 20 48

   * - Configuration
     - Run
     - Setup / hold
     - Verdict
   * - ``stream_group``
     - S42
     - +58.9 / +9.1 ps
     - SIGNOFF PASS, 29 checks, 1,233 s: mutants all 86.7% (26 of 30), control 80.0%;
       35.35 mW, drop 0.35% VDD and 0.32% VSS
   * - ``stream_group_1200mhz``
     - S43
     - –
     - SIGNOFF FAIL, 29 passed, 1,183 s, on the first build of R21: drop 0.52% VDD and 0.57%
       VSS against 0.5%; its report folder and figures were replaced by S46's
   * - ``iquitos_cri``
     - S44
     - +46.5 / +15.0 ps
     - SIGNOFF PASS, 30 checks, about 2,700 s: mutants all 86.7%, control 70.0% (14 of 20);
       levels on S42; 164.86 mW, drop 1.10% VDD and 1.37% VSS
   * - ``iquitos_cri_eco``
     - S45
     - +46.5 / +14.6 ps
     - SIGNOFF PASS, 31 checks, 3,011 s: mutants as S44; frozen logic, tree, outline, pins and
       pin order 0 changes; 4.83% of the base's cells changed; 164.65 mW
   * - ``stream_group_1200mhz``
     - S46
     - +47.9 / +9.3 ps
     - SIGNOFF PASS, 30 checks, 1,182 s: mutants all 86.7%, control 80.0%; 42.10 mW, drop
       0.27% on both rails
   * - ``iquitos_cri_1200mhz``
     - S47
     - +28.5 / +13.2 ps
     - SIGNOFF PASS, 31 checks, 3,340 s: shift-mode setup +133.7 ps SS (``reg_rst_n`` no longer
       the worst path); mutants as S44; 194.06 mW, drop 1.31% VDD and 1.64% VSS

Verdict lines of the five passing runs:

.. code-block:: text

   SIGNOFF PASS stream_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS iquitos_cri: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS iquitos_cri_eco: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS stream_group_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS iquitos_cri_1200mhz: 31 passed; not applicable: antenna, rebuilt, record

   S47  setup/shift/SS  0.1337 ns (at least 0), ecu_fsync[0] to u_drift_servo.u_fsync_sync.stage1[0]
   S46  drop/VDD 0.272 % (at most 0.5), 1.9 mV at clkbuf_leaf_3_clk (60.264, 87.75)
   S42  mutants all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)

A first run of ``stream_group`` at ``01678be`` passed every check and caught 26 of 30 mutants,
but failed because ``signoff/pending`` still listed the partition's mutant score, which no
longer failed. The list was removed with every row (``81200dc``), since the tops' levels rows
followed from that one and the grade top's shift-mode row had passed in a run of the slack
check alone (R21).

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 1062 s
         fail pending/all: nothing fails under the pending row stream_group:mutants:all: remove the row

S43's drop failure and the new straps are described in run record R21.

Mutants
=======

The mended RTL gives another draw. The partition's survivors are 8 (a clock gate's test pin),
17 (``!redirect`` held at 1 in the judged place's step), 19 (a line bank enabled for every
stream's read) and 23 (the formatter's body lag bit 3 held at 0), four where the bar allows
four. By the design's own bench alone (the top testbench), which binds at a release, the
partition catches 76.7% of all its mutants, below the 85% bar, so a release run would fail.
The tops catch 26 of 30 and 14 of 20 control mutants with their extra runs, 80.0% and 60.0%
by their main list alone.

Own checks
==========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Set
     - Result
   * - Base (S42, S44)
     - pass: flat setup +46.2 ps SS, hold +9.1 ps FF in both modes; skew 37.8 ps and insertion
       485.5 ps at SS; SLVT 9.0% of the chip; every chain flushed; x-prop, midline and SRAM
       powers pass; the partition's final rows 73.0% used (north 75.5%, beside the start
       banks 75.6%), OPEN on its nine listed items
   * - ECO (S42, S45)
     - pass: flat setup +46.2 ps, hold +9.1 ps; skew 38.1 ps, insertion 485.9 ps; SLVT 9.0%
   * - Grade (S46, S47)
     - pass: flat setup +18.3 ps SS in the functional mode and +130.2 ps in shift mode, hold
       +9.4 ps FF; skew 50.8 ps and insertion 529.8 ps at SS; SLVT 12.6% of the chip; the
       partition's final rows 74.8% used, OPEN on its nine listed items
