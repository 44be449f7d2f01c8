==============================================
R6: AXI registers held under the centered pins
==============================================

Review finding R11 asks for the AXI registers to sit in the top region under the ECO
revision's centered pin span, so that the ECO shortens their nets and moves no register. In
run R5 the placer had drawn them toward the base revision's pins in the west quarter:

.. code-block:: text

   R5: 302 AXI registers, x from 303.5 to 578.8 um, median 330.9 um
       AXI pins, x from 120.2 to 249.9 um

The floorplan stage now puts the 302 registers that take or drive an AXI port into an
inclusive region in the routing band, 430 to 580 um, which is the base pin span moved to the
middle of the die with 10 um on each side (``AXI_REGISTER_MARGIN``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R5
     - R6
   * - AXI registers, x range
     - 303.5 to 578.8 um
     - 430.1 to 578.6 um
   * - AXI registers, median x
     - 330.9 um
     - 432.8 um
   * - Top setup at placement (estimate), TNS
     - -280.0 ps, -2,582 ps
     - -230.3 ps, -3,072 ps
   * - Top setup at SS, hold at FF (routed)
     - +92.2 ps, +9.3 ps
     - +76.5 ps, +9.9 ps
   * - Flat clock skew, SS and FF
     - 67.9 ps, 43.2 ps
     - 65.4 ps, 34.1 ps
   * - Flat insertion delay, SS
     - 593.0 ps
     - 594.6 ps

The base revision's AXI paths now cross about 200 um of the band. They raised the placed TNS
and took 16 ps of the top's routed setup margin, which stays positive. The registers gather at the region's west edge,
nearest the base pins. The insertion delay, 0.4 ps inside its limit, was the next item.
