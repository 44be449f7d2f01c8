=================================================
R20: layouts of the split reader and the store
=================================================

Every configuration was laid out afresh from the RTL of ``134ab6c`` (run M16) with release
1.1's pins and R19's flow, by ``make layout eco`` and the grade's flow of both levels, at six
threads a run. The reader was placed first at each step of its change, and the RTL was changed
where the paths or the area called for it.

Placements on the way
=====================

The partition placed at 1.0 GHz (``make place``) and, from c on, at 1.2 GHz:

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - RTL
     - Setup at placement
     - Cells
     - Rows used
   * - a: header and body reads apart, store as before
     - +43.9 ps
     - 34,323
     - 64.1%
   * - b: the padded size from the length in one sum
     - -45.4 ps
     - 34,460
     - 64.5%
   * - c: the size taken at the capture register, the window's move last
     - +20.2 ps, -23.3 ps at 1.2 GHz
     - 34,569
     - 64.5%
   * - d: seven waiting headers in a shifting list
     - -154.5 ps, -66.1 ps at 1.2 GHz
     - 37,920
     - 69.9%
   * - e: places along the chain, eight waiting headers in a ring
     - -25.6 ps, -23.3 ps at 1.2 GHz
     - 38,261 (39,337 at 1.2 GHz)
     - 70.4% (71.3%)

In b the capture register, now loading both FIFOs, left 132 ps to its first gate, and the
length's decode, the sum with the header's place and the window's move of 32 lay in series from
it to the next header read (-32.1 ps) and from the chain count to the judged place (-45.4 ps).
c takes the padded size into the capture register with the word, from the macro output, and
selects the moved place last. In d every place of the list moved by 32 at each free and the
list shifted at each read again, and the body request's readiness ran through the grants into
those moves (-154.5 ps). In e the places are counted along the chain, the window's start alone
moves at a free, and the list is a ring. The worst paths left at placement in e are the flush
into the chained-segment registers and the formatter's ``pop_soon`` into the next header place,
which the later repairs close.

Results
=======

Flow figures of the final stage of each layout (setup at SS, hold at FF). No layout has a
router violation.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Layout
     - Setup
     - Hold
     - Placement
   * - ``stream_group``
     - +46.9 ps
     - +12.1 ps
     - 38,261 cells, 70.4% (north 73.3%, south 72.6%, beside the start banks 72.8%)
   * - ``iquitos_cri``
     - +27.8 ps
     - +20.1 ps
     - 44,420 cells
   * - ``iquitos_cri_eco``
     - +38.2 ps
     - +19.8 ps
     - AXI inputs +53.6 ps and outputs +190.2 ps of setup at SS, inputs +59.0 ps of hold at
       FF; 18 delay cells on AXI inputs
   * - ``stream_group_1200mhz``
     - +33.4 ps
     - +12.1 ps
     - 39,337 cells, 71.3%
   * - ``iquitos_cri_1200mhz``
     - +15.1 ps
     - +20.1 ps
     - 46,947 cells

The worst setup path of both tops is ``rst_n`` into the core reset synchronizer, a port path
(R19: +90.9 ps and +32.4 ps on other paths). Sign-off's figures are in run record S37.

.. image:: images/r20_stream_group_final.png

R20's partition, routed, the same arrangement as R19's with more cells in the north and south
strips.

.. image:: images/r20_iquitos_cri_floorplan.png

R20's base top (the command of ``make readme-picture``).

.. image:: images/r20_iquitos_cri_1200mhz_floorplan.png

R20's grade top (the command of ``make picture-1200mhz``).

Open
====

The partition's rows are 70.4% used after placement at 1.0 GHz and 71.3% at 1.2 GHz, against
the 53% start and R19's 56.3% and 56.7%. The reader's body FIFOs, waiting lists, body queues
and the formatter's word choice add about 6,500 cells. The outline and pins stay as they are.
