R04: first clock tree and a global route that did not converge
==============================================================

Clock tree on the R03 placement, then global route. The tree stage takes the
eleven SRAM clock pins off ``core_clk`` before the tree is built and hangs each
on its own clkbuf_8 fed from the nearest ungated register leaf, upsizes 87
small clock gates and leaves their nets out of the tree, and puts a
double-width, double-spacing rule on the top three levels. The SDC is read again
with ``::clock_tree_built`` set before setup and hold repair.

.. code-block:: text

   mean register arrival core_clk slow 3.811
   sram clock arrival core_clk slow u_sweeper.u_bank0.u_macro/clk0 4.794
   sram clock arrival core_clk slow u_sweeper.u_bank3.u_macro/clk1 4.153
   Total   748088   359412   48.04%   18 / 11 / 21005

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60
     - first trial (R02)
     - after the tree
     - global route, no repair
   * - mean register arrival on core_clk
     - not measured
     - 3.81 ns
     - 3.95 ns
   * - SRAM clock pins
     - up to 4.76 ns
     - 4.15 to 4.79 ns
     - 4.21 to 4.85 ns
   * - setup WNS / TNS
     - not read
     - +0.04 / 0 ns
     - -3.69 / -36.8 ns
   * - hold WNS (ss and ff)
     - not read
     - +0.05 ns (754 hold buffers)
     - -3.46 ns
   * - overflow (met1, met2, met3, met4)
     - not run
     - not run
     - 10,525, 2,794, 6,706, 980

Insertion delay. The tree builder puts the 272 clock gates on a tree of their
own, which takes 2.4 to 2.9 ns to reach them, and each gate adds about 1 ns with
its buffers. The ungated tree alone is about 2.6 ns, and the builder's balancing
adds about 1.5 ns of delay buffers at its root to match the gated branches. A
hand-built trunk from the south centre that feeds the gates directly, with the
tree built below it by ``-clk_nets``, is the next attempt at the 3.5 ns cap.

Congestion. Global route with adjustments of 0.45, 0.35, 0.1 and 0.1 did not
converge and was stopped after 19 minutes. With 0.2, 0.2, 0.05 and 0.05 the
overflow fell to 8,746 but did not clear. It is mostly horizontal, in the cell
clump at x 600 to 900 um, y 400 to 900 um, and in the 45 um painter channel under
the banks. Placement packs the cells at its target density of 0.62 although
only 28% of the placeable area is used, so the next placement uses a lower
target density. Detailed routing was not started.

Placement also leaves five probe_p_8 cells from repair, whose output pin is on
met5. The tree stage swaps them for buf_8 for now; placement repair should not
use them.

.. image:: images/r04_cts.png
   :width: 600
