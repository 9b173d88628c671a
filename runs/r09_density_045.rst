R09: placement density 0.45, one whole make signoff
===================================================

``make signoff RECORD=1 JOBS=12`` ran once, uninterrupted, in a fresh clone of
commit e6748e5 with an empty build folder, from 21:24 to 00:13 (UTC): synthesis,
floorplan, global placement at density 0.45, repair and detailed placement,
the clock tree, global routing with antenna repair, detailed routing of twelve
iterations (the new default), fill, the final database and GDS, one
``signoff run`` of the whole configuration in both modes and every corner, and
tests/own_checks.sh. Stage times: synthesis and floorplan 1 minute, global
placement 5, placement 1, tree 2, global route and antenna repair 3, detailed
route 2 hours 5 minutes, final database and GDS 1, ``signoff`` 24 minutes (drc
1,390 s), own scripts 7. The run ended ``SIGNOFF OPEN``; its pending rows
still carried R08's figures under the same keys, and were restated from this
run afterwards (no key was added or removed). The routed-repair stage is not
on the way to the final database and was not part of the run; it ran after it
as trial e3 (below).

Trials
------

Each trial started from R08's floorplan database (the same netlist and outline
as this run) in a scratch folder, ran global placement to global routing on 4
threads (3 for t5 and t6), and was judged at global routing and, for the ones
worth it, by the violations after the first detailed-route iteration. The
density column is the largest standard-cell density in a 50 um window after
global placement (density.tcl, a scratch script, not committed). R08 (density
0.62, 522 um band): peak 0.73, 160 windows over 0.55, 598 overflows, 3.77 m,
94,291 violations after the first iteration.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Trial
     - Figures
     - Decision
   * - t1: global placement density 0.50
     - peak 0.60, 23 windows over 0.55; no overflow, 3.54 m; setup -2.85 ns at
       global route (descriptor address); 64,947 violations after iteration 0
     - dropped for t5
   * - t5: density 0.45
     - peak 0.57, 2 windows over 0.55; no overflow, 3.58 m; setup -0.81 ns at
       global route; 59,684 violations after iteration 0 (7.6 minutes on 8
       threads)
     - taken (``place_density`` 0.45); the run repeated these figures
   * - t2: density 0.62, routability mode with the global router's congestion
       (``-routability_driven -routability_use_grt``)
     - OpenROAD stopped with a floating-point exception in repair_design inside
       the timing-driven pass
     - dropped
   * - t3: density 0.62, placement padding of one site each side
       (dpl::set_padding_inst) on the bin table's 2,116 registers and their
       logic six levels forward (13,183 cells)
     - figures identical to R08's (598 overflows, same density map): global
       placement does not read the legaliser's instance padding
     - dropped; a lower density for the bin table alone needs another means
   * - t6: t1 with global-route adjustments 0.45, 0.35, 0.1, 0.1 on met1 to met4
       (flow: 0.2, 0.2, 0.05, 0.05)
     - 12,531 overflows, 4.33 m; 61,217 violations after iteration 0 (t1: 64,947)
     - dropped: 6% fewer violations for 22% more wire
   * - t7: t5 with t6's adjustments
     - 10,928 overflows, 4.38 m; stopped before detailed routing
     - dropped
   * - e2: the routed-repair stage on R08's routed database, with pin swaps
       counted as changes
     - 2,378 cells new, resized or moved, 4,833 nets rerouted; the detailed
       route stopped again with DRT-1010 (alloc_rsp_data[25] on met3,
       clknet_leaf_5_clktap_band_0_out on met2). Those nets' wires were intact
       in the routed database and had been rewritten as one ordered path in the
       database saved before the detailed route (a wrong-way met3 jog next to
       the pin's extension): OpenRCX reorders every wire before it extracts,
       and the stage extracted in its own session
     - extraction moved to a session of its own (extract.tcl); see e3
   * - t8: the route stage with the tie cells' padding set before antenna
       repair, on this run's tree database
     - this run's routed database had 36 cells abutting a conb_1
       (check_placement with the padding set; the tree's database had none),
       put there by the antenna repair's diodes; with the padding, none, and
       the same overflow, wire and antenna count
     - taken after the run (commit b122ed2), not yet in a whole run
   * - c1: four more detailed-route iterations (0 to 3) in a new session on
       this run's routed database with its guides, 12 threads, after the run
     - 2,819, 2,823, 2,822 and 2,589 violations (the run ended at 2,789), in
       0.5, 0.5, 0.1 and 3.6 minutes: a new session starts again from the router's first,
       small-window passes, which barely touch what is left in the clump
     - more iterations alone, in a session of their own, are not the way to
       converge; see the README's next steps
   * - e3: the routed-repair stage (``make eco``'s three steps, extraction in
       sessions of their own) on this run's routed database, 8 threads,
       four detailed-route iterations
     - see the section on the routed repair below
     - see below

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 33,239 logic cells (5,920 flops, 268 clock gates), 1,584 buffers,
       261,612 um2 (as R08)
   * - floorplan
     - die 2,344.8 x 1,465.5 um, band 522.2 um; 325,251 um2 of cells after
       scan replacement, with taps, 22.8% of the placeable rows
   * - global placement
     - timing-driven at 0.45, buffers of the timing-driven passes kept (+22.8%
       area); largest 50 um window 0.57 (R08: 0.73)
   * - placement
     - 455 port buffers, 613 buffers and 241 resized cells in electrical
       repair; setup -0.03 ns with ideal clocks
   * - tree (placement parasitics)
     - 171 buffers and 172 resized cells in repair, 3 clones, 501 hold buffers;
       mean register arrival 2.975 ns at ss, SRAM clock pins 2.71 to 2.93 ns
   * - global route
     - no overflow (R08: 598), 3.58 m (3.77 m), 1 minute 45 s on 12 threads;
       usage met1 34.8%, met2 28.3%, met3 29.3%, met4 11.3%; setup -0.81 ns
       (TNS -5.9 ns) on the descriptor address, hold -0.05 ns; antenna repair
       left 6 violations
   * - detailed route
     - 59,684, 49,210, 46,552, 22,384, 14,041, 11,161, 9,757, 8,412, 7,606,
       6,337, 3,710 and 2,789 violations after iterations 0 to 11 (R08: 53,176
       after six), 5 to 25 minutes each on 12 threads, the last four the
       slowest; 2.80 m of wire

Both the overflow and the router's violations fell with the density alone:
the clump under the descriptor macros is wider and less dense (see the
picture), and the route converged steadily without reaching zero. The twelve
iterations were the run's limit, not the router's.

.. image:: images/r09_route.png

The final layout: the bin table's clump (dense met4 under DESC_LO and
DESC_HI) still stands out, about 560 um wide; the rest of the band is sparse.

Sign-off
--------

One ``signoff run`` of the whole configuration, 12 jobs, in the clone (so the
lock check reports N/A: the clone has no locked folder beside it; CI compares
the locked limits in the project folder). ``SIGNOFF OPEN``: 21 checks pass;
open: routing, antenna, drc, lvs, slack, clocks, electrical.

.. code-block:: text

   SIGNOFF OPEN bintulu_hae (not signed off): 21 passed; open: routing, antenna,
   drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt,
   levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Verdict
     - Figure and cause
   * - design, size, structure, grid, bench, crossings, equiv, parasitics, macros, placement, corners, coverage, constrained, exceptions, sdc, power, ir, rtl, mutants, gatesim, goals
     - pass
     - synth_cells 34,825; 82.0 mW; every bench run and goal met
   * - routing
     - open
     - 2,592 items from the router's checker (short met1 1,553, met2 358, met3
       11, met4 1; spacing met1 519, met2 135, met3 10; cut 5) and 660 shorts
       between nets (R08: 8,027); 2,575 of the items in the clump at x 650 to
       1,150 um, y 650 to 1,000 um
   * - antenna
     - open
     - 124 nets (R08: 147), worst ratio 1,137.5 against 400 on met3 (_04284_
       into place15696/A); no repair after detailed routing, which runs only on
       a converged route
   * - drc
     - open
     - 488 errors (R08: about 7,970): m1.2 364, m2.2 86, m1.7 21, m3.2 8, ct.2
       5, m2.1 2, m1.1 1, m2.7 1; 477 in the clump, 11 in the south channel at
       x 1,070 to 1,138 um, y 77 to 89 um
   * - lvs
     - open
     - 174 shorts (R08: 308), all from the unfinished route; no wire touches a
       macro's inner layers (R08: one)
   * - slack
     - open
     - setup -0.885 ns at ss in func mode on 8 of 13,440 endpoints (TNS -3.29
       ns; R08: -4.449 ns on 59): u_free_list.push_length[15] to DESC_HI
       din0[0], of which 2.03 ns is one buf_2 (place14442) driving 417 fF; setup
       passes at tt and ff and in shift mode; hold -0.124 ns (ss), -0.179 ns (tt)
       and -0.132 ns (ff), in both modes, on u_sweeper.s2_granule[14] to
       s3_granule[14] (R08: -0.610, -0.453, -0.315 ns)
   * - clocks
     - open
     - port skew 0.707 ns at ss (R08: 0.861): u_core_reset.stage1 at 2.398 ns
       against a mean of 3.106 ns, 82 of 537 port registers over 0.5 ns;
       clock-pin slew 247.5 ps at tt on u_axi_manager.event_axi_error, 1 of
       5,920 pins, against 150 ps
   * - electrical
     - open
     - slew: 4,279 pins at ss, 561 at tt, 239 at ff, worst 3.528 ns at the
       antenna diodes ANTENNA_793 and ANTENNA_794; capacitance: 35 pins at ss,
       worst 451.6 fF at place22955/X, and 3 SRAM outputs at ff (dout1[14] of
       BANK0 56.7 fF against 27.6)

Worst paths, in both modes at ss and ff (from the ``signoff`` timing
reports):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, ss_100C_1v60
     - -0.885 ns, u_free_list.push_length[15] to DESC_HI (din0)
     - -0.124 ns, u_sweeper.s2_granule[14] to s3_granule[14]
   * - func, ff_n40C_1v95
     - +4.351 ns, m_axi_wready to u_axi_manager.m_axi_wdata[87]
     - -0.132 ns, the same pair
   * - shift, ss_100C_1v60
     - +5.241 ns, core_rst_n to a bin-table row's nonempty flag
     - -0.124 ns, the same pair
   * - shift, ff_n40C_1v95
     - +8.310 ns, core_rst_n to a bin-table row's nonempty flag
     - -0.132 ns, the same pair

Own scripts
-----------

.. code-block:: text

   PASS floorplan: 18 passed, 1 open, 0 failed
   OPEN clock_latency: 5879 sinks of core_clk at ss_100C_1v60: earliest 2.450 ns,
        mean 3.260 ns, latest 3.859 ns (u_free_list.u_bin_table.g_row[66].row_count[9]),
        SRAM clock pins up to 3.332 ns, 1589 over 3.5 ns (listed in signoff/pending)
   PASS clock_latency.bad: fails on its bad input as it must
   PASS scan_shift: 8 chains passed
   PASS scan_shift.bad: each bad case fails as it must
   PASS four_state: VERDICT PASS four_state (rtl)
   PASS four_state.bad: VERDICT PASS four_state bad cases (rtl)

The floorplan check's open item is the utilization: 27.05% of the placeable
core (cells and taps) against 46%.

Routed repair (trial e3, after the run)
---------------------------------------

The three steps of ``make eco`` at commit 0b14d74 (extraction of the routed
database in a session of its own, repair and incremental route, extraction of
the result), run by hand on a copy of this run's build folder on 8 threads,
with ``ECO_ROUTE_ITERATIONS=3`` (four iterations). It is not part of the run,
and its database is not signed off.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - extraction before repair
     - setup -0.69 ns at ss (TNS -2.16 ns), hold -0.21 ns; 3,951 slew and 36
       capacitance misses in its report (OpenRCX with the platform's rules;
       ``signoff``: -0.885 ns)
   * - repair
     - electrical: 849 cells resized, 120 buffers (1,015 slew and 26
       capacitance misses found); setup: 2 endpoints, 2 cells sized up; hold:
       106 buffers on 108 endpoints. 1,804 cells new, resized or moved, 3,956
       nets' wires removed for the incremental route
   * - incremental detailed route
     - no DRT-1010 (R08's stop is gone with the extraction moved out);
       37,268, 18,338, 16,550 and 12,059 violations after iterations 0 to 3
       (the routed database had 2,789): the router takes up the whole die
       again, and the nearly 4,000 rerouted nets land in the clump
   * - extraction after repair
     - hold +0.05 ns; setup -9.30 ns (TNS -199.6 ns) on the bin table's
       info_head[7], through nets left open or detoured by the unfinished
       route (slews up to 11.7 ns); 1,697 slew and 85 capacitance misses
   * - check_placement at the end
     - 36 cells abutting a conb_1 (the padding misses that the route stage
       put in; see t8), so ``make eco`` as committed would have stopped there;
       the trial caught the error to reach the last extraction

So the repair itself works (hold met, electrical misses more than halved
before the reroute), but on a route that has not converged it makes timing
far worse. It needs a converged route first, and a smaller change set: the
electrical repair's 849 resized cells account for most of the rerouted nets.
