=====================================================
R21: layouts of the reader that reads the whole chain
=====================================================

Every configuration was laid out afresh from the RTL of ``be1695f`` with release 1.1's pins and
R20's flow, by ``make layout eco`` and the grade's flow of both levels, at six threads a run,
on a machine rebuilt from committed files. Before the layouts, ``make place`` on ``9dd8344``
gave R20's placement again exactly (-25.6 ps, 38,261 cells, 70.4%).

Change
======

The reader reached only the head segment and the one after it, and its window moved on only
once the body reads of the line in play had left the head segment. In ``be1695f`` the chain is
a list of segments in order from the head, with the segment being written after it, and every
read finds its segment by its place, through a 16-way choice where there was a 2-way one. The
places gain a bit (modulo 2048) and the count of held copies grows from 4 to 10 bits.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Partition at placement
     - Setup
     - Cells
     - Rows used
   * - R20 (``9dd8344``), 1.0 GHz
     - -25.6 ps
     - 38,261
     - 70.4%
   * - R21 (``be1695f``), 1.0 GHz
     - -4.2 ps
     - 38,120
     - 70.6%
   * - R20, 1.2 GHz
     - -23.3 ps
     - 39,337
     - 71.3%
   * - R21, 1.2 GHz, first build
     - -31.0 ps
     - 39,579
     - 71.7%
   * - R21, 1.2 GHz, M5 straps at 2.7 um
     - -15.0 ps
     - 39,553
     - 71.7%

The worst path of the grade partition at placement runs from a first-word FIFO's read index
through the reader's push decision into the FIFO's count. The repair stages close
it.

The grade top's last repair stage now leaves ``test_mode`` free (``cdab393``), so that it
times the reset bypass that shift mode times. S41 had missed the 833 ps bound from
``reg_rst_n`` to the register bridge by 23.4 ps in shift mode. In the flow that stage read
+8.9 ps at SS with both modes' paths, and sign-off's slack check of R21's grade top gave
+95.6 ps on that path in shift mode (a run of the slack check alone on the first build).

The grade partition was then laid out again with the M5 straps of its core grid at 2.7 um,
half the base's pitch (``05fc32f``), and the grade top after it. Sign-off's drop analysis of
the first build (run S43) read 0.52% on VDD and 0.57% on VSS against the 0.5% limit, at a
BUFx12f clock buffer at the east end of the 6 um channel between line banks 4 and 5 (144.7,
62.6 um), 2 um from the channel's one M5 strap, with every other 10 um square of the partition
at 3.1 mV or less. The second build read 0.27% on both rails (the drop check alone), and its
tracks still routed with no violation.

Results
=======

Flow figures of the final stage of each layout (setup at SS, hold at FF). No layout has a
router violation. Partition to GDS took 83 s to 2 minutes, a top 3 to 6 minutes.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Layout
     - Setup
     - Hold
     - Placement
   * - ``stream_group``
     - +51.7 ps
     - +12.1 ps
     - 38,120 cells, 70.6% (north 73.5%, south 72.7%, beside the start banks 72.9%)
   * - ``iquitos_cri``
     - +36.3 ps
     - +20.1 ps
     - 44,298 cells
   * - ``iquitos_cri_eco``
     - +36.6 ps
     - +20.1 ps
     - 36 delay cells on AXI input ends
   * - ``stream_group_1200mhz``
     - +41.4 ps
     - +12.2 ps
     - 39,553 cells, 71.7% (north 74.8%, south 73.9%, beside the start banks 74.0%); first
       build +34.8 ps and +12.1 ps
   * - ``iquitos_cri_1200mhz``
     - +21.2 ps
     - +20.1 ps
     - 47,165 cells; on the first build +21.2 ps and +20.1 ps, 47,044 cells

.. image:: images/r21_stream_group_final.png

R21's partition, routed, the same arrangement as R20's.

.. image:: images/r21_iquitos_cri_floorplan.png

R21's base top (the command of ``make readme-picture``).

.. image:: images/r21_iquitos_cri_1200mhz_floorplan.png

R21's grade top (the command of ``make picture-1200mhz``).

Open
====

The partition's rows are 70.6% used after placement at 1.0 GHz and 71.7% at 1.2 GHz, against
the 53% start. The outline and pins stay as they are, and ``scripts/floorplan.pending`` lists
the regions at these figures.
