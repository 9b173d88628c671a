R03: CLASS_COUNT 72
===================

RTL at CLASS_COUNT 72, with the tag-clear changes that the bench asked for (one
clear a cycle, both lanes of a beat handed over at once, eight beat slots in the
clear queue). Synthesis, floorplan, power grid, scan replacement, global
placement with scan stitching, repair and detailed placement.

.. code-block:: text

   logic 29922
   buffer 1486
   flop 5423
   clock_gate 276
   cell_area_um2 292890
   utilization_placeable_pct 28.16
   worst slack max 1.88
   tns max 0.00

.. list-table::
   :header-rows: 1

   * - Figure
     - R02
     - R03
   * - logic cells
     - 27,944
     - 29,922
   * - WNS, core_clk paths (ns)
     - +1.53
     - +1.88
   * - utilization of the placeable core at the floorplan
     - 26.0%
     - 28.2%
   * - scan chains
     - 8
     - 8 (7 of 764 to 766 flops on core_clk, 1 of 63 on pclk)

The worst core_clk endpoint is ``u_axi_manager.m_axi_wdata[88]`` (+1.88 ns),
behind the new lane select of the tag-clear hand-over, and the descriptor
address ``u_desc_lo/addr0[0]`` has +2.46 ns. The placed slack leaves room for
the 83 MHz period (12.048 ns), but routing and a propagated clock are still to
come. 39 pins exceed the 0.5 ns slew limit by up to 0.07 ns after placement.

The floorplan check passes every item but utilization, which is listed as
open. The centre gap of the south row is 80 um wide with 261 vertical tracks
for about 10 crossing nets. The early sign-off run on the placed database
passes lock, sdc, constrained, exceptions and the tap rule.

.. image:: images/r03_place.png
   :width: 600
