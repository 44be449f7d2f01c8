====================================================
R4: the timer never saw the extracted wires
====================================================

With the port buffers in place the top met timing in the flow (+50.2 ps at SS, +10.4 ps at FF),
but the flat clock check failed at SS:

.. code-block:: text

   FAIL  clocks/clk/SS/skew   105.8 ps over 36998 sinks (42 SRAMs), limit 100 ps
   PASS  clocks/clk/FF/skew    83.8 ps over 36998 sinks (42 SRAMs), limit 100 ps

The top's registers arrived at 432 to 486 ps at SS and the groups' at 475 to 538 ps, so the
top had balanced its registers some 50 ps ahead of the groups. Timing the group alone on its
routed database gave a register arrival of 150 to 194 ps (mean 170 ps) at SS, where the same
group read from its SPEF gave about 250 ps. A clock net of the group's tree showed 6.8 fF in
the first session and 24.4 fF in the second.

The place and route tool extracts the routed wires but gives them to its timer only through
a SPEF. Every figure that the flow printed after routing, the post-route hold repair, and the
group's views were therefore on estimated wires, and the views put the group's insertion
delay at 116 to 200 ps where it is 192 to 236 ps.

Fix
===

After routing, the extraction is written as a SPEF and read back at each corner (commit
``2c93ac9``). A new stage after routing repairs any setup or hold miss on those wires and
routes the changed nets again, and the views are timed from the final SPEF. The figures of
run R5 follow.
