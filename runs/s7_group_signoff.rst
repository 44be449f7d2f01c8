=========================================
S7: whole sign-off of the partition, PASS
=========================================

``signoff run signoff/stream_group.toml --record -j 8`` was run again at commit ``9d5090c``
on the group of run R9, after its GDS had been written once more without dates in its
library header. The DEF, netlist and views are those of run S5 byte for byte, and the GDS
differs only in its header. Every applicable check passed in 27 minutes, with the results and
the 19 recorded figures of run S5.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed, 1174 s
   PASS  drc          3 of 3 items passed, 1319 s
   PASS  gatesim      24 of 24 items passed, 1333 s
   SIGNOFF PASS stream_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
     goals, faults, record

The figures are those listed in the record of run S5. This run is the one that the top's
levels check reads.
