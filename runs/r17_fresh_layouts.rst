=================================================
R17 and R18: every configuration laid out afresh
=================================================

From commit ``37cb30a`` on, ``rtl/`` holds release 1.1's RTL, and ``make layout``, ``make eco``
and ``make layout-1200mhz`` lay out both revisions at 1.0 GHz and the 1.2 GHz grade from it.
Every floorplan takes its signal pins from ``flow/pins/``, which ``flow/pin_source.py`` wrote
from release 1.1's final layouts (``make release-r11`` at ``d9a4882``, whose pins equal release
1.0's), and stops on any difference:

.. code-block:: text

   floorplan: 217 signal pins placed as in flow/pins/stream_group.def
   floorplan: 775 signal pins placed as in flow/pins/iquitos_cri.def

R17 laid out release 1.1's RTL this way in a clone of ``37cb30a``, before the mends of run
M14, to try the new flow: ``make layout`` 350 s, ``make eco`` 145 s and ``make
layout-1200mhz`` 254 s, six threads a stage. R18 laid out the mended RTL of ``f554d5b`` in
the project's build folder, all five in 531 s. A first build of R18 at ``849e2e4`` was
stopped before sign-off when case ``held_skip`` showed a fault of that RTL (run M14); its
partition had +34.5 ps. Setup at SS and hold at FF in ps, as the flow reported them (the
grade's top after its port-margin stage):

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 12 12 13 13

   * - Level
     - R17 setup
     - R17 hold
     - R18 setup
     - R18 hold
     - R17 cells placed
     - R18 cells placed
   * - ``stream_group``
     - +52.7
     - +12.1
     - +51.9
     - +12.2
     - 28,216
     - 31,080
   * - ``iquitos_cri``
     - +61.0
     - +20.1
     - +27.8
     - +20.2
     - 43,548
     - 44,330
   * - ``iquitos_cri_eco``
     -
     -
     - +27.6
     - +20.2
     -
     -
   * - ``stream_group_1200mhz``
     - +28.5
     - +12.2
     - +18.6
     - +12.1
     - 28,790
     - 31,721
   * - ``iquitos_cri_1200mhz``
     - +18.9
     - +20.1
     - +6.6
     - +20.2
     - 46,406
     - 46,535

R17's grade partition and top repeat the figures of runs R14 and R16, which laid out the
same RTL with the same pins.

Partition utilization
=====================

The mends add 2,864 cells to the partition at 1.0 GHz (446 of them scan flops) and 2,931 at
1.2 GHz. After placement the partition uses 55.2% of its rows at 1.0 GHz and 56.0% at
1.2 GHz, against 50.7% and 51.4% in R17, and the specification's partitions start at 53%:

.. code-block:: text

   region             cells um2 rows um2    util        (stream_group, R18)
   all                  4642.0   8412.2   55.2%
   north                 805.3   1390.1   57.9%
   south                2193.1   3896.4   56.3%
   beside_start          919.6   1613.0   57.0%

The outline and pins are frozen so that the abstracts stay drop-in parts, so this is a miss
of the utilization target, listed in the README. A trial placement of an earlier state of
the mends (a build folder of its own) gave 54.8% and failed the own floorplan check in
three regions.

S26: a whole run on R17
=======================

``signoff run signoff/stream_group.toml -j 4`` on R17's partition (1,633 s) passed every
check but two: coverage and mutants were open on ``short_lines`` (pending), and record
failed on the wire length, recorded from release 1.0's layout:

.. code-block:: text

   FAIL  record       20 of 21 items passed, 0 s
           fail wire_length_um: 3.3435e+05, recorded as 3.4548e+05 (within 6.91e+03)
   SIGNOFF FAIL stream_group (not signed off): 26 passed; failed: record; open: coverage, mutants

The configurations' figures are recorded again from the layouts of R18.

.. image:: images/r18_iquitos_cri_floorplan.png

R18's base top: the four groups with their SRAMs, the top region and the routing band.

.. image:: images/r18_iquitos_cri_1200mhz_floorplan.png

R18's grade top, whose groups stand three rows higher over the video port buffers.
