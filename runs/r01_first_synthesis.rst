R01: first synthesis and placement
==================================

The whole RTL at CLASS_COUNT 56 was synthesized through ORFS with the
platform's adder map, then taken through our floorplan, grid, scan and
placement stages on the planned outline (die 2,119.2 x 1,324.5 um).

.. code-block:: text

   logic 19072
   buffer 1304
   flop 4760
   clock_gate 270
   utilization_placeable_pct 24.61
   worst slack max -1.55
   tns max -175.17

Cause. The A1 search and the A2 split were built from ripple chains of full
adders of about 0.75 ns a bit at the slow corner, and 1,782 endpoints failed.
The report also showed slews of 2.3 to 3.5 ns on SRAM pins that are tied off
(wmask0, csb1, addr1 of the north macros), driven by one tie cell each across
the die.

Fix. Synthesis with the ABC area script (which maps for delay), an empty
adder map and -noabc on Yosys's own passes, so that adders are mapped as fast
carry structures. In R02 the tied-off SRAM pins no longer appear among the slew
violations.

No layout picture is kept for this run, because its database was overwritten by
R02.
