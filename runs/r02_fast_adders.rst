R02: fast adders
================

Same RTL and floorplan as R01, with the synthesis settings of its fix.

.. list-table::
   :header-rows: 1

   * - Figure
     - R01
     - R02
   * - logic cells (no buffers or ties)
     - 19,072
     - 27,944
   * - standard-cell area after scan and taps (um2)
     - 255,898
     - 270,423
   * - WNS, core_clk paths (ns)
     - -1.55
     - +1.53
   * - TNS (ns)
     - -175.2
     - 0

The worst core_clk path was ``u_painter.last[11]`` to
``u_painter.command_dropped``. The worst path overall (+0.01 ns) was the
``scan_en`` fan-out to the clock gates' SCE pins under its 10 ns bound. Four
SRAM address pins kept 0.54 ns of slew against the 0.5 ns limit.

Utilization was 26.0% of the placeable core against the 46% target. The logic is
smaller than the plan's estimate of 0.46 mm2, while the width of the north
macro row fixes the core. The first synthesis therefore set CLASS_COUNT to 72,
the legal value nearest the planned 35,000 cells.

A first clock tree on this database gave 4.76 ns of insertion at the SRAM clock
pins with 3.4 ns of skew, because the tree builder put the macros on a tree of
their own. That is open work for the clock tree stage.
