R08: taller band between the macro rows, routed repair stage
============================================================

``make signoff RECORD=1`` ran in a fresh clone with an empty build folder,
started at commit d2084c5 and carried on at commits that changed only the
route stage's script (91c8fe1, then 71a4288): each time ``make`` redid the
route stage and everything after it, while the content stamps kept synthesis,
floorplan, placement and tree, whose inputs had not changed. The route and
detailed route ran at 71a4288 with ``DETAIL_ROUTE_ITERATIONS=5`` (iterations 0
to 5), so that the run fitted one session. The new routed-repair stage then ran
(started with ``ECO_ROUTE_ITERATIONS=2`` and restarted at once with 0) and
stopped in its detailed route with DRT-1010. Commit 4a28039 takes the final
database from the detailed route again, and ``make`` carried on from there at
that commit with ``JOBS=12``: final database, GDS, one ``signoff run`` of the
whole configuration in both modes and every corner, and tests/own_checks.sh.
Three earlier attempts were stopped: a start at commit d899f6f, in global
routing, once trial x1 showed its placement setting to be the worse one; the
route stage at d2084c5, whose antenna reroute had not ended after 25 minutes;
and the detailed route at 91c8fe1 with up to 21 iterations, after iteration 0 (85,049
violations), when its pace showed that it would not end within the session.
The trials before the run ran in scratch folders and are listed first.

Trials
------

Each trial ran on the R07 netlist (72 classes; the run's synthesis gave the
same cells) from its floorplan, global placement or tree database in a scratch
folder and was judged at global routing. R07's own
figures (timing-driven placement at density 0.62, buffers of the timing-driven
passes kept, scan stitched before placement, band 380 um): 20,133 overflows,
4.66 m of wire.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Trial
     - Figures
     - Decision
   * - u1: no buffers kept from the timing-driven passes
       (``-keep_resize_below_overflow 0``), scan stitched after global placement,
       density 0.62
     - scan hop wire 77 mm (R07: 201 mm), hops over 100 um 23 (R07: 386); setup
       +0.18 ns placed; overflow 32,678 (met1 12,809, met2 10,463, met3 5,948,
       met4 3,458), 4.63 m
     - scan after placement taken; dropping the buffers was undone after x1
   * - u2, u3: as u1 at density 0.55 and 0.70
     - 33,758 (4.74 m) and 51,000 (4.92 m)
     - dropped
   * - v1, v2: bin-table registers fixed in an array of 24-row groups (one
       register row to two or three logic rows), x 40 to 1,293 um
     - v2: 70,664 overflows, 5.39 m; the read multiplexers did not follow the
       registers. v3 (two groups) stopped in the tree's legalisation (DPL-0036)
     - dropped
   * - w1: band of 462 um (die 2,248.8 x 1,405.5 um), u1's placement settings
       (as w2 and w3)
     - 22,546 (9,100, 7,144, 4,202, 2,100), 4.63 m
     - dropped
   * - w2: band of 522 um (die 2,344.8 x 1,465.5 um)
     - 11,212 (3,547, 3,423, 2,608, 1,634), 4.36 m
     - band taken (``band_height_min`` 520)
   * - w3: band of 601 um (die 2,471.2 x 1,544.5 um)
     - 9,479 (2,703, 2,986, 2,279, 1,511), 4.48 m
     - dropped: 15% less overflow than w2 for a die 11% larger and longer wire
   * - x1: w2's band with the timing-driven placer's buffers kept (R07's setting),
       scan stitched after global placement
     - 598 overflows (met1 123, met2 118, met3 237, met4 120), 3.77 m; setup
       -2.03 ns at global route (one nand2_1 driving 0.42 pF in the bin table's
       information read), hold -0.21 ns; the same figures as the run below,
       which repeated it at 12 threads
     - taken
   * - y1: global-route adjustments 0.45, 0.35, 0.1 and 0.1 on met1 to met4
       (run's 0.2, 0.2, 0.05, 0.05), on the run's tree database
     - overflow 18,310, 4.37 m; the first detailed-route iteration had 40,779
       violations at 70% against the run's 43,560 there; stopped
     - dropped
   * - e1: the new routed-repair stage on R07's detailed-route database
     - extraction, reports and repair ran (24 minutes on 3 threads); before repair
       setup -5.93 ns at ss; the incremental global route stopped on GRT-0232
       (congestion) until it was given ``-allow_congestion``
     - stage taken

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 33,239 logic cells (5,920 flops, 268 clock gates), 1,584 buffers, 261,612 um2 (as R07)
   * - floorplan
     - die 2,344.8 x 1,465.5 um, band 522.2 um; 299,295 um2 of cells after scan
       replacement, 20.8% planned utilization
       (correction, from R09: this run's floorplan report reads 325,251 um2
       with taps and 22.81% of the placeable rows; the two figures here do not
       come from it)
   * - placement
     - timing-driven at 0.62, buffers of the timing-driven passes kept; setup
       +0.07 ns with ideal clocks
   * - tree (placement parasitics)
     - 926 gate copies, 546 hold buffers (hold repaired at ss, tt and ff); mean
       register arrival 2.935 ns at ss, SRAM clock pins 2.57 to 2.94 ns; channel
       taps' registers 0.47 and 0.66 ns early before their clkdlybuf4s25_2; setup
       +0.24 ns, hold +0.14 ns
   * - global route
     - overflow 598 (met1 123, met2 118, met3 237, met4 120), 3.77 m, 7 minutes
       on 12 threads; setup -2.03 ns (TNS -21 ns) on the bin table's information
       read (a nand2_1 driving 0.42 pF), hold -0.21 ns; antenna repair in five
       rounds: 980 violations to 6, 2,534 diodes and 384 jumpers, 3 minutes
   * - detailed route
     - 94,291, 86,567, 82,767, 64,565, 56,830 and 53,176 violations after
       iterations 0 to 5 (10 to 22 minutes each on 12 threads); 2.90 m of wire
   * - routed repair
     - extracted before repair: setup -4.34 ns at ss (TNS -58.4 ns) on
       ``info_head[0]``, hold -0.54 ns on ``u_painter.read_row1[3]``, 5 slew
       misses; repair resized 44 cells, cloned 7, swapped pins on 13 and put in
       95 hold buffers; 1,437 cells legalised (largest move 188.7 um), 3,374
       nets rerouted globally; the detailed route then stopped with DRT-1010:
       78 nets had wire segments that are not orthogonal (for example met4 from
       (146.31, 107.1) to (148.58, 77.18) um on net19019). Not in the final
       database

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 53176.
   Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing         27      0      2      0     16      0      0      0
   Metal Spacing        0   6668      0   3150      0    881      0      5
   Short                0  28343     36  11367      2   2177      2    491

Global-route overflow by 200 um square (x from the west edge, y from the
south edge, north at the top; 551 of the 598 in the report's gcells), and the
first 20,094 detailed-route violations that the router's report lists (it
stops at 10,000 a type) by the same squares. Squares with fewer than 40 in
both maps are left out.

.. code-block:: text

   overflow (551 listed)                       detailed route (20,094 listed)
   y\x   400   600   800  1000  2000  2200     y\x   400   600   800  1000  2000  2200
   1000    .    24     2     .     .     .     1000     4     9     .     .     .     .
    800    .   109   104     .     .     .      800   117  6735  6294   144     .     .
    600    .    76   122     .     .    14      600    71  3092  2480    66     .   385
    400    .    10    19     .     3    12      400     .     7    65     .     .   332
      0    .     .     .    55     .     .        0     .     .    16   157     .     .

Both sit in the square from x 600 to 1,000 um and y 600 to 1,000 um, under the
descriptor macros, where the bin table's cells pack at the placer's density of
0.62 while the band as a whole is at about 21%. The band is now wide enough
(598 overflows against 20,133 in R07); what is left is the bin table's local
pin density.

.. image:: images/r08_route.png

The final layout: the bin table's clump (dense met4) under DESC_LO and
DESC_HI, the rest of the band sparse.

Sign-off
--------

One ``signoff run`` of the whole configuration, 12 jobs, in the clone (so the
lock check reports N/A: the clone has no locked folder beside it; CI compares
the locked limits in the project folder). ``SIGNOFF FAIL``: 20 checks pass;
the only failure is the pending row of the goals check, which covered nothing.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Verdict
     - Figure and cause
   * - design, size, structure, bench, grid, crossings, equiv, parasitics, placement, corners, macros, coverage, constrained, exceptions, sdc, power, ir, rtl, mutants, gatesim
     - pass
     - synth_cells 34,825; 80.7 mW; every bench run and goal met
   * - goals
     - fail
     - the pending row for clock_latency_ns covered nothing: the mean register
       arrival is now within 3.5 ns at ss; the row is removed
   * - routing
     - open
     - 8,027 shorts; met1 5,896, met2 2,741 and met3 844 spacing items; nearly all in the clump
   * - antenna
     - open
     - 147 nets (R07: 815), worst ratio 717.0 against 400 on met2 into _56789__copy25/GATE
   * - drc
     - open
     - m1.2 4,650, m2.2 2,146, m3.2 575, m1.7 374, m2.7 125, ct.2 33, m1.1 23 and
       fewer others (R07: 31,368 in all); 1,366 s
   * - lvs
     - open
     - 308 shorts (R07: 423) and one wire touching the inner met2 of a
       sky130_sram_1kbyte_1rw1r_32x256_8 at (1123.30, 166.94) um; the 44,610 wires over
       the macros of R07 are gone
   * - slack
     - open
     - setup -4.449 ns at ss on 59 of 13,340 endpoints (TNS -66.6 ns),
       u_regs.bin_select[3] to the bin table's info_head[0]; setup passes at tt
       and ff and in shift mode; hold -0.610 (ss), -0.453 (tt) and -0.315 ns
       (ff) on u_painter.bitmap_row[3] to read_row1[3] and like paths
   * - clocks
     - open
     - port skew 0.861 ns at ss (u_core_reset.stage1 at 2.369 ns against a mean
       of 3.23 ns; 85 of 536 port registers over) and 0.502 ns at tt; slew 259.2 ps
       at tt on one clock pin (u_sweeper.u_bank0.read_pending1)
   * - electrical
     - open
     - 6,204 slew and 78 capacitance misses at ss, worst 8.451 ns at _40896_/B and
       775.3 fF on u_free_list.a3_base[2]: the unrepaired nets of the clump
   * - record
     - written
     - runs/signoff.csv: 18 figures (setup -4.449 ns, hold -0.610 ns, 2.90 m of
       wire, 80.7 mW)

With the goals row removed and every other row restated from these figures
(commit a473e4e), a second ``signoff run`` of the whole configuration ran on
the same databases (output folder of its own, no record):
``SIGNOFF OPEN``: 22 checks pass (goals now passes, and record matches
runs/signoff.csv on all 20 items); routing, antenna, drc, lvs, slack, clocks
and electrical are open with the figures above, each under its pending row.

.. code-block:: text

   SIGNOFF OPEN bintulu_hae (not signed off): 22 passed; open: routing, antenna,
   drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt,
   levels, faults

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Verdict
     - Figure
   * - floorplan
     - pass, one open
     - 18 checks pass on the final database; utilization 26.75% (32.47% with
       placement buffers) stays open
   * - insertion delay
     - open (pending)
     - 5,879 sinks at ss on the extracted parasitics: earliest 2.443 ns, mean
       3.390 ns, latest 4.214 ns (u_free_list.a2_base[8]), SRAM clock pins up to
       3.681 ns, 2,025 over 3.5 ns (R07: 4.505 ns latest, 3,848 over); its bad
       case fails as it must
   * - scan shift
     - pass
     - 8 chains flushed on the final netlist; bad cases fail as they must
   * - four-state
     - pass
     - no control output unknown from reset on; bad cases fail as they must

Causes and next fixes
---------------------

* The band is wide enough; the bin table's clump is not. The next attempt is
  a lower density for the bin table's cells alone (padding of its instances,
  or a region), since a lower density everywhere lengthened the wires as much
  as it freed tracks (R07), and higher global-route adjustments only moved the
  overflow (trial y1).
* The routed-repair stage stopped with DRT-1010 on 78 nets whose wires had
  segments that are not orthogonal after its legalisation. Its figures before
  repair (setup -4.34 ns, hold -0.54 ns at ss) match the sign-off's within
  0.11 ns. The cause is not found yet; until it is, the final database is the
  unrepaired route and the slack, hold and electrical misses stay.
* Antenna repair after detailed routing runs only on a converged route, and
  its call there lacks the ``-allow_congestion`` that the global-route repair
  needed; both wait for the converged route.
* Hold on u_painter.read_row1 appeared after routing (the tree stage left
  +0.14 ns at all three corners); routed repair is its fix.
