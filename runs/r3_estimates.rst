=====================================================
R3: estimates from the extraction rules, video misses
=====================================================

Two changes were made together (commit ``47a9a7e`` and the settings that followed it): the
place and route tool's wire estimates were taken from the kit's extraction rules, so that the
tree and repair would work on delays close to the extracted ones, and the top's tree skew was
bounded at 30 ps, as the group's already was.

The flat skew fell to 82.9 ps at SS and 52.6 ps at FF (insertion 556.5 ps and 342.1 ps). At
placement the top's setup estimate dropped from -20.3 ps to -184.3 ps, on the settings write
bus, which one register drives to all four groups. The tree stage recovered it (+0.4 ps).

After routing, the video outputs missed both setup and hold:

.. code-block:: text

   Endpoint: vid_data[43] (output port clocked by clk)        Corner: ss
   19.4    4.0  301.4 ^ u_group0/clk (stream_group)
  379.9  428.8  730.1 ^ u_group0/vid_data[43] (stream_group)
   46.2  194.8  925.0 ^ hold7862/Y (HB3xp67_ASAP7_75t_R)
  219.3  112.2 1037.1 ^ hold7863/Y (BUFx2_ASAP7_75t_R)
         1035.5   data required time
          -38.6   slack (VIOLATED)

   Endpoint: vid_data[20] (output port clocked by clk)        Corner: ff
          -10.2   slack (VIOLATED)      (TNS -62.3 ps)

The group's video ports are driven by the inverters behind the scan flops' inverted outputs
(``INVx1``). The hold cells that the top added for FF loaded that inverter with 24.6 fF, and
the 380 ps slew at the group's port then cost the path its setup margin at SS.

Fix
===

Every output port of both levels gets a ``BUFx4`` port buffer in the placement stage
(``PORT_BUFFER``). With the group's views unchanged, the top then met setup by +50.2 ps and
hold by +10.4 ps (run R4).
