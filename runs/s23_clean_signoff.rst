======================================================
S23: make signoff from a clean checkout, release 1.1
======================================================

``make signoff`` depends on ``make rtl-r11`` from commit ``7feac87`` on, since release 1.1's
configurations and own checks read the patched RTL copy. A clean clone of ``7feac87``, with no
``build/`` folder, was run in an empty environment (``env -i PATH=$PATH HOME=<empty folder>
bash -c 'make signoff'``). At that commit ``make signoff`` covered release 1.1's three
configurations and their own checks; the 1.2 GHz grade joined it later (run S25).

It ended with rc 0 after 155 min 48 s, on a machine that also ran the grade's layouts, a CI
trial and function runs. It built release 1.0's base and I/O ECO layouts and release 1.1's three
layouts from nothing, then ran:

.. code-block:: text

   SIGNOFF PASS stream_group_r11: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS iquitos_cri_r11: 31 passed; not applicable: lock, antenna, rebuilt
   SIGNOFF PASS iquitos_cri_eco_r11: 31 passed; not applicable: lock, antenna, rebuilt
   PASS  own checks
   PASS  own checks

The lock check had no locked copy beside the clone and gave N/A. The figures equal those of the
release runs S20 to S22:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20

   * - Configuration
     - Setup (SS)
     - Hold (FF)
     - Power
   * - ``stream_group_r11``
     - +21.1 ps
     - +10.1 ps
     - 33.58 mW
   * - ``iquitos_cri_r11``
     - +41.7 ps
     - +17.7 ps
     - 157.24 mW
   * - ``iquitos_cri_eco_r11``
     - +41.7 ps
     - +17.9 ps
     - 157.09 mW

The own checks of both revisions passed in full (flat setup +19.2 ps at SS, SLVT 9.0% and 8.9%,
every chain flushed).

Release 1.0 and 1.1 rebuilt byte for byte
=========================================

The GDS, DEF and netlist that this run built from an empty folder, of release 1.0's base top
and partition, release 1.0's I/O ECO top, and release 1.1's partition and both tops, equal the
hand-off copies of releases 1.0 and 1.1 (compared with ``cmp``, 18 files). In the project's own
build folder, ``make layout eco release-r11`` at ``64a23b0`` (with changes of the grade's top
settings not yet committed) ran no synthesis or layout step and wrote the six GDS files again,
because the checkout had new dates on the GDS script; they equal the same hand-off copies. At
``ec16fd7``, ``make layout eco release-r11 layout-1200mhz`` ran no tool step at all (48 s).
