=====================================================================
R16: the grade's top again, with scan port budgets and port margins
=====================================================================

Run S25 failed the grade's top on its sdc check alone: the constraints gave the ``func`` scan
ports of chains 0 to 18 no time outside. The own checks of the same layouts missed flat hold
at FF by up to 2.0 ps on five AXI input registers. R16 lays the top out again (``make
top-1200mhz``, partition of R14 unchanged) with:

- a tenth of the cycle (83 ps) outside on those scan ports in ``func``, in the constraints and
  in the configuration's port budgets, as in the base revision;
- a last repair stage on the routed layout (``8_port_margin``, ``flow/port_margin.tcl``) that
  reads flow-only constraints with more margin on the AXI ports and routes again only the nets
  that it changed (Timing constraints, The 1.2 GHz grade, Top).

The constraint change reaches synthesis and placement, so the whole top was laid out again.
Figures are the flow's, setup at SS and hold at FF, in ps, unless a line says otherwise. Quick
sign-off figures come from partial runs (``--only slack,electrical``) in a folder of their own,
and flat figures from the own flat timing check on those runs' layouts and wires.

Builds
======

.. list-table::
   :header-rows: 1
   :widths: 6 44 16 16 18

   * - Build
     - Change
     - Routed, repaired (stage 7)
     - Last stage, functional constraints
     - Sign-off (quick) and flat
   * - a
     - Scan budgets 83 ps; last stage with 15 ps more hold margin on the AXI inputs
     - +18.9, hold +20.1
     - +18.9, hold +20.1; 223 more delay cells
     - sign-off +25.8 / +16.8, AXI input hold +26.0 (S25: +4.3); flat setup -8.9 on
       ``axi_araddr[30]``, flat hold +9.4
   * - b
     - Last stage also with 50 ps more setup margin on the AXI outputs
     - the same
     - ``axi_araddr[30]`` 4 ps worse than in a: the stage's setup repair did not start
     -
   * - c
     - 60 ps on the AXI outputs
     - the same
     - +18.9, hold +20.1
     - sign-off +25.8 / +16.8, AXI output +70.1; flat setup +16.0, flat hold +9.4

Causes and fixes
================

Flat hold of the AXI inputs
   The AXI read registers sit at the end of a long branch of the top's tree. In S25, sign-off
   read ``axi_rresp[1]`` at +4.3 ps, the flow at +21.5: sign-off, with one corner loaded and its
   own extraction, clocked the register 18 ps later against its reference register at FF than
   the flow did with both corners loaded. The flat timing reads another 6.3 ps less, since its
   mean clock counts the groups' registers too. In the flow, the 265 AXI inputs lay between
   +19.4 and +55 ps (224 under +35). The last stage gives them 15 ps more hold margin; 223 delay
   cells were added and 443 nets routed again.

Flat setup of the AXI outputs
   With the new placement, the AXI address registers lie about 313 um from their pins
   (``address_burst[21]`` at x = 559 um, ``axi_araddr[30]`` at 246 um), behind a clock gate on a
   late branch. The flat timing's reference register is then a group's, which shares less of
   the tree with them, so 11 ps of reconvergence pessimism is given back where the flow gives
   39: ``axi_araddr[30]`` read +42.9 ps in the flow, +58.2 in sign-off and -8.9 flat (build a).
   With 50 ps more margin the stage's setup repair did not start (the path read +2.9 ps on the
   tighter constraints before the hold cells went in) and the hold cells then took 10 ps from
   it. With 60 ps the repair started and the path ends at +55.3 ps in the flow, +70.1 ps in
   sign-off and within the flat check's +16.0 ps.

Scan ports
   With 83 ps outside, the worst ``func`` scan path (``scan_in[1]`` into group 0) reads
   +159.6 ps in sign-off (quick run, build c).

Final layout (build c)
======================

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Placed
     - Routed, repaired (stage 7)
     - Last stage
   * - Setup WNS at SS (functional constraints)
     - -99.0
     - +18.9
     - +18.9
   * - Hold WNS at FF (functional constraints)
     -
     - +20.1
     - +20.1
   * - Router violations
     -
     - 0
     - 0
   * - Cells (components less taps, fill and decap; 6 macros included)
     - 
     - 39,995
     - 40,207
   * - Delay cells
     -
     - 1,432
     - 1,655

The flow's reports of the last stage are ``8_port_margin_*`` (flow-only constraints) and
``8_final_*`` (functional constraints). Sign-off's figures of build c are in run S25b.

.. image:: images/r16_iquitos_cri_1200mhz_floorplan.png

The picture (``make picture-1200mhz``) shows the four groups with their SRAMs, the top region
with the reorder buffer pair, and the routing band along the north edge.
