=======================================================
R9: slew repair on the missing nets only, top rebuilt
=======================================================

Both levels were built again from committed files with ``make top`` (RTL of ``ad8a958``). The
group came out the same as in run R8, cell for cell: 26,308 cells, 4,343 um², setup +33.5 ps
at SS and hold +9.4 ps at FF after routing, with no change in its repair stage.

At the top, the repair stage of commit ``bb735d3`` lifted the test controls' case analysis and
ran a repair of every net. That rebuffered 1,735 nets, the video outputs' long wires among
them (a chain of eleven buffers from ``u_group3/vid_data[37]`` to ``vid_data[229]``), and left
setup at -241.2 ps at SS (TNS -3,581 ps). The repair stage of commit ``b2babd2`` repairs slew
and capacitance only on the nets that the timer names as missing, with the analysis lifted, and
lets setup, hold and slew repair take turns. On the same routed database it found 7 such nets
(the hold cells in front of ``u_axi_read_master.read_data``), inserted 20 buffers, resized 14
cells, and needed one round, with setup and hold as before.

A partial sign-off of that layout (``--only slack,electrical``) still found two pins over the
slew limit at SS, a hold cell ``hold22547/Y`` at 0.344 ns and the register input
``u_axi_read_master.read_data[163]`` at 0.346 ns against 0.32, which the flow's extraction had
put at 0.312 ns. Sign-off's extraction reads these long wires about 11% slower. The repair
stage of commit ``016a95c`` therefore judges and repairs slew at the top against the limit less
a margin of 15% (``REPAIR_SLEW_MARGIN``): it repaired 22 nets with 52 buffers and 36 resized
cells in one round, and after extraction no net is within the margin.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (``iquitos_cri``, flow reports)
     - R8 (``2ad6332``)
     - R9 (``016a95c``)
   * - Setup at SS, final
     - +28.4 ps
     - +28.4 ps
   * - Hold at FF, final
     - +12.9 ps
     - +12.9 ps
   * - Slew or capacitance misses, case analysis lifted
     - not judged
     - 0 after extraction, 0 within 15%
   * - Router violations
     - 0
     - 0
   * - Tracks over the adjusted capacity at routing
     - 274
     - 274
   * - Cells (no tap, fill, decap, SRAM or partition)
     - 41,675
     - 41,727
   * - Cell area
     - 7,333 um²
     - 7,336 um²
   * - Delay cells (HB)
     - 5,693
     - 5,695
   * - SLVT share
     - 8.7%
     - 8.8%

The whole flow took 1 min 19 s for the group and 7 min 20 s for the top, at six threads.

.. figure:: images/r9_iquitos_cri_final.png

   ``iquitos_cri`` routed (run R9, commit ``016a95c``).
