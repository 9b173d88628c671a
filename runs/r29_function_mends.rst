R29: the mended tag-clear queue and RETRY rule, and their pass to the routed repair
===================================================================================

R29 is the new run from synthesis (no functional ECO) that is to carry two
RTL mends into both databases. It reached the routed repair. It ran in a
fresh clone of main with an empty build folder, next to the locked limits,
at 12 threads:

- from 15:52 (UTC) on 2026-12-27 at commit 7809db3 (the mends), pulled to
  a035e6c during the detailed route (documents and a bench refactor, no
  input of any stage): ``make signoff RECORD=1 JOBS=12``. Its routed repair
  read -1.18 ns before and -1.07 ns after (below), so it was stopped in the
  electrical repair;
- at d90de1f, 3a28d73 and 37352e2 in the same folder (the routed repair's
  removal of detoured buffer chains and its fixes; the stages up to the
  detailed route were up to date and did not run again): ``make signoff
  RECORD=1 JOBS=12`` from the routed repair on, three times (below). The
  last was stopped in the routed repair at the landing.

The two mends
-------------

- The AXI manager's AW and W channels each queue four clears (the pin
  register and three holding registers) with registered fill levels. A
  single clear is taken while a channel holds at most three, a two-lane beat
  while it holds at most two, without counting that cycle's handshakes, so
  AWREADY and WREADY steer only that unit's registers. Before, a clear right
  after a two-lane beat, or a two-lane beat right after any clear, waited for
  a register that was emptying in the same cycle, and the sweeper's queue,
  which pops at most one beat a cycle, never made the cycle up.
- A free is answered RETRY while ``POOL_COUNT`` does not exceed
  ``RING_COUNT`` (void entries counted), since each entry takes a descriptor
  at its release. Before, only an empty pool refused a free, so a free taken
  with the last descriptor already due to an entry in the ring waited in
  quarantine for as long as no allocation returned one. A release now always
  finds a free descriptor, so the find-first's valid output no longer gates
  it. The reference model follows the rule.

Bench
-----

Two runs were added, and both fail on the RTL before the mends (main's tree
with the RTL of f54ca79 and the new bench, ``signoff run --only
design,bench``):

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Run
     - RTL before the mends
     - RTL at 7809db3
   * - ``+test=clear_rate``, pattern heap (0.5 clears a beat, no conflict),
       first AR to last beat against the fastest controller
     - 19,106 cycles, 8,184 clears, RREADY low for 2,722 cycles: fails
     - 16,384 cycles, 8,184 clears, RREADY never low
   * - ``+test=clear_rate``, random heap (30% of the words tagged, 70% of
       those into the freed chunk)
     - 16,807 cycles with 199 conflicts (16,608 without them): fails
     - 16,583 cycles with 199 conflicts (16,384), RREADY low for 199 cycles
   * - ``+test=pool_retry``
     - the large chunk's free answered OK with one descriptor left; after
       the pass RING_COUNT reads 1 and POOL_COUNT 0: fails
     - RETRY for the large chunk; the small chunk's entry is released after
       its pass; the free taken again after an allocation, and 2 of the 40
       requests of 65,536 bytes granted once it is released

With the new rule the stress run (seed 1) met an automatic pass that started
while the painter still had an entry accepted just before the pass's first
AR, which the RTL leaves for the next pass (its start mark is the paint
pointer). The bench's settle check had taken every entry accepted before the
first AR as covered; it now lets an automatic pass leave such entries,
bounded by the entries accepted before the previous pass's first AR, and says
so in the log ("1 entries accepted before the last automatic pass were
painted after its start").

``signoff run --only lock,design,bench,coverage,mutants`` at 7809db3:
13 of 13 bench items, 99.38% of lines and 98.39% of branches, 30 of 30 and
20 of 20 mutants caught (2 others proved equivalent). The RTL's cells:
33,770 logic and 1,640 buffers at synthesis (R20: 33,239 and 1,584).

Synthesis to the detailed route
-------------------------------

The netlist: 33,770 logic cells, 1,640 buffers, 6,087 flops and 269 clock
gates at synthesis (266,939 um2); 23.26% of the placeable core planned
(R20: 22.8%).

The route stage read -3.58 ns after its first global route and -1.68 ns
(TNS -71.6 ns) after its repair (the release flow on R20's netlist: about
-1.0 ns, record of run R22), with ``u_painter.command_dropped`` worst and the
``scan_en`` budget at -0.56 ns into the AXI manager's write-data flops. The
detailed route converged in 13 iterations (51,800, 37,375, 33,831, 7,685,
2,957, 1,247, 829, 574, 359, 185, 70, 14, 14, 0; R20: 17), and three antenna
rounds (153, 17 and 1 nets) left none.

Routed repair, first attempt
----------------------------

Extracted, the detailed route read -1.18 ns (3 endpoints, TNS -1.42 ns),
hold +0.103 ns, 718 slew and 4 capacitance misses; after the stage, -1.07 ns
on one endpoint, ``u_painter.command_dropped``. Its path, read on the
extracted route:

- The painter's range check runs from ``first`` in the band (about 1,474,
  607 um) down to the channel below the south macro row, through the AND
  with the bitmap read data and the OR over 128 bits in the channel, and back
  to ``command_dropped`` in the band (1,382, 571 um).
- Two of its nets in the channel, between cells 123 um apart (``_30248_``
  at 1,024, 52 um to ``_30250_`` at 1,147, 49 um, and ``_30250_`` on to
  ``place19208``), ran about 1.9 mm each: west to BANK1's west gap, up into
  the band, across it and down the centre gap. The route stage had buffered
  them along those detours (eight repeaters each, about 2.1 ns a net), so
  the routed repair could not shorten them.
- The first global route already had them so (1,946 and 1,891 um), with no
  overflow; ``-critical_nets_percentage 10`` gave the same route and timing
  (a trial of the first global route on cts.odb).

A search of the detailed route for chains of non-clock buffers joined by
single-load nets whose path is more than three times their ends'
half-perimeter plus 200 um found 16, all in the painter channel (65
buffers): 14 painter nets (the range check and three write-data bits) and
two read-data bits of BANK1. That search and the chains' removal became part
of the routed repair (``remove_detoured_chains`` in
flow/scripts/eco_procs.tcl, commits d90de1f to 37352e2), and the run was
stopped in the electrical repair.

Routed repair, second to fourth attempts
----------------------------------------

- Second (d90de1f): the removal ran after the incremental global route had
  started, which stopped the stage with GRT-0703 (no segment at a pin of a
  routed net whose pins had changed). A trial of it had also shown that
  ``remove_buffers`` given one list removes every buffer of the design; it
  now gets one instance an argument, and a chain that it does not remove
  whole is an error.
- Third (3a28d73): the chains are removed before the incremental global
  route starts, and each joined net, its wire removed, takes a box over its
  pins after that route. The repair then read -0.277 ns, +0.009 ns and, on
  placement estimates, +0.414 ns with no endpoint failing (first attempt:
  -1.180, -0.925, -0.692 ns). The incremental detailed route went from 7,912
  violations to 1 after 64 iterations, a met2 short through BANK1 of a net
  from a band buffer above the macro to a channel buffer below it (447 um
  apart), which box_detoured_guides had boxed over its pins, so that it could
  not go round. The stage was stopped in its reroute of ripped-up clock nets.
- Fourth (37352e2): a net whose box reaches across a macro keeps the
  incremental global route's guides, and a chain whose ends lie on both
  sides of a macro is kept (none of the 16 does). The repair's figures
  repeat the third attempt's, with 81 nets boxed instead of 82.

Where the run stopped
---------------------

The fourth attempt's incremental detailed route had no violation after
iteration 15 (7,829, 3,171, 2,937, 1,502, 1,181, 939, 751, 646, 542, 524,
260, 175, 59, 39, 6, 0). Its antenna check then found 11 nets, and the
route after their diodes went from 545 to 229, 202 and 82 violations in
iterations 0 to 3 (2.1 minutes), then to 63 and 63 in iterations 4 and 5,
the router's guide-tiles passes, which ran on one worker for 12.1 and 22.7
minutes; iteration 6, its first stubborn-tiles pass, began at about 21:05.
The run was stopped there at 21:07, to land the mends, so the routed repair did not write eco.odb, and its electrical
repair, GDS, sign-off, own checks, 83 MHz rounds and hand-off views did not
run. No database of the mended RTL exists.

What is open
------------

- Both databases of the mended RTL.
- The painter channel's congestion in this placement: the route stage's
  first global route detoured 16 of its nets with no overflow, and the cause
  (why the channel filled more than in R20) was not found. The routed repair
  now removes such chains, but the route stage still buffers along detours.
- The route stage's global-route estimate of the core_clk insertion delay:
  3.589 ns at the latest sink at ss (3.329 ns after the tree), against the
  3.5 ns goal; the own check on extracted parasitics was not reached.
- The ``scan_en`` budget into the AXI manager's write-data flops: -0.56 ns
  after the route stage, +0.01 ns extracted on the detailed route.
- The guide-tiles iterations of the router on one worker (also in R19 and
  R20's electrical repair) cost the routed repair 23.9 minutes in its first
  route (iterations 13 and 14) and 34.8 minutes in its antenna route
  (iterations 4 and 5, which left 63 violations of 82).

Layout picture
--------------

.. image:: images/r29_detail_route.png

The detailed route of R29 (detail_route.odb, the input of every attempt of
the routed repair): the painter channel below the south macro row and the
band are the densest parts.
