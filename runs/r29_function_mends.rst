R29: the mended tag-clear queue and RETRY rule, and their databases
===================================================================

R29 is the new run from synthesis (no functional ECO) that carries two RTL
mends into both databases. Its 80 MHz database and its 83 MHz database, one
ECO round on a copy of it, each end SIGNOFF OPEN on the locked die-area goal
alone, and the hand-off views of both are built, read back and compared
(below). It ran in a fresh clone of main with an empty build folder, next to
the locked limits, at 12 threads:

- from 15:52 (UTC) on 2026-12-27 at commit 7809db3 (the mends), pulled to
  a035e6c during the detailed route (documents and a bench refactor, no
  input of any stage): ``make signoff RECORD=1 JOBS=12``. Its routed repair
  read -1.18 ns before and -1.07 ns after (below), so it was stopped in the
  electrical repair;
- at d90de1f, 3a28d73 and 37352e2 in the same folder (the routed repair's
  removal of detoured buffer chains and its fixes; the stages up to the
  detailed route were up to date and did not run again): ``make signoff
  RECORD=1 JOBS=12`` from the routed repair on, three times (below). The
  last was stopped in the routed repair at the landing;
- at 1f84bcc in the same folder, the same command from the routed repair on
  (fifth attempt, below), to a sign-off that failed on electrical alone;
- at d7e9881 and 293c057, each in its own copy of that build folder (the
  stages up to the routed repair up to date), the same command from the
  electrical repair on; the first was stopped, the second (third electrical
  repair, below) gave the 80 MHz database;
- on 2026-12-28, in a fresh clone of f25c55a (the rounds' content stamp) and
  a copy of that build folder: ``make drv`` (in a second copy; the stage ran
  again because 0eabaf2 had changed a comment of its script, and gave
  drv.odb bit for bit, so final.odb stood), then ``make signoff-eco83 JOBS=12``
  (from 03:44) and, after its first sign-off run, ``make signoff-eco83
  RECORD=1 JOBS=12``, then ``make handoff-83``, ``make handoff-check`` and
  ``make handoff-compare``. The make commands were given ``-o
  build/flow/final.odb``, so that the copied build's drv stamp, written
  before that comment changed, did not start the electrical repair again; the
  stamp of the second copy was then copied in.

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
The run was stopped there at 21:07, to land the mends, so the routed repair
did not write eco.odb.

Fifth attempt and the first sign-off
------------------------------------

At 1f84bcc (documents only since 37352e2), in the same folder, from 21:36:
``make signoff RECORD=1 JOBS=12``. The routed repair repeated the fourth
attempt's figures and routes exactly (the same 12 threads). Its antenna
route went on from 63 violations to 0 in iteration 6 (stubborn tiles, 3.0
minutes); a second antenna check found none; the 34 clock nets that the
route had ripped up (tap, trunk, leaf and gated-clock nets) were routed
again from nothing (544, 52, 10 and 0 violations); eco.odb was written at 23:05 (89 minutes for the stage).
Extracted, it read +0.012 ns of setup at ss (``command_dropped``), +0.101 ns
of hold, 136 pins over the electrical repair's 0.485 ns selection and 2
macro outputs over 0.0262 pF.

The electrical repair (one round, 39 minutes) took 128 nets and left two:
``_15688_``, a ``nor4_4`` at 0.503 ns into a ``buf_4`` 50 um away (0.0146 pF;
its four-high rise is slow at any size; slack 0.266 ns, under the 0.3 ns
that a buffer beside it needed), and ``u_sweeper.bank_row[17]``, an
``o21ai_4`` at 0.395 ns into BANK2's ``addr1[1]``, which reads 0.526 ns there
because the macro's Liberty measures slews between 10% and 90% and the
cells' between 20% and 80% (a factor of 4/3); the stage took the rise as a
slow wire, and its 127 um route had no place for a split. GDS at 23:47.

The sign-off run (17 minutes) failed on ``electrical`` alone, with ``goals``
open as listed: 11 pins over 0.5 ns at ss, 5 at tt. The four worst (0.891 ns)
were the B inputs of four ``nor2_1`` that a ``buf_8`` of the electrical
repair drove: it had been put beside a ``clkbuf_16`` whose route to those
loads, 346 um away, ran 2 mm in the painter channel, and it took that route
with the loads (0.33 pF). The others were the two nets above, a ``buf_2``
net of 0.0605 pF at 0.506 ns, and the buffer's own output (0.843 ns). Every
other check passed; from its report:

.. code-block:: text

   FAIL  electrical   slew/func/ss_100C_1v60: 11 pins over; worst _57215_/B 0.8914 ns (at most 0.5)
   PASS  slack        setup/func/ss_100C_1v60 0.009204 ns, u_painter.last[10]$_DFFE_PP_/Q to u_painter.command_dropped$_DFFE_PN0P_/D
                      hold/func/ff_n40C_1v95 0.10091 ns
   PASS  clocks       port_skew/func/ss_100C_1v60/core_clk 0.21069 ns; slew/func/tt_025C_1v80 129.51 ps
   PASS  ir           drop/VPWR 0.035833 %, drop/VGND 0.038889 %
   PASS  drc, lvs, antenna, routing, equiv, rtl, gatesim, power (84.43 mW at tt) and the rest
   SIGNOFF FAIL bintulu_hae (not signed off): 27 passed; failed: electrical; open: goals

The own checks passed: the latest core_clk sink at 3.350 ns at ss
(DESC_HI's ``clk0``; mean 3.045 ns, earliest 2.341 ns) against 3.5 ns, with
the bad case failing as it must; eight scan chains flushed; four-state
start-up clean. The run was stopped in its first 83 MHz round (00:08).

Electrical repair, second and third attempts
--------------------------------------------

Three changes to the electrical repair (2e92e76, d7e9881, 293c057):

- a driver at its family's largest gets a buffer beside it from 0.15 ns of
  setup slack (``DRV_BUFFER_SLACK_NS``), not 0.3 ns;
- a net that was to be split but whose route has no place for a buffer gets
  a larger driver or, failing that, a buffer beside the driver;
- a net whose extracted wire is longer than a detour allows (over 0.2 fF a
  micron on twice its pins' half-perimeter and ten gcells) and whose driver
  is at its family's largest loses its wire and is routed again in a box
  over its pins, unless the box reaches across a macro.

The second attempt (d7e9881, from 00:02 in a copy of the build) boxed every
such net whatever its driver: 13 nets, 12 of whose drivers could grow. Its
round's detailed route went from 5,746 violations to 172 after iteration 16
(the first attempt's: from 4,824 to 0 after iteration 14), and it was
stopped at 01:05. The third (293c057, from 00:28 beside it) boxed only the
``clkbuf_16``'s net and sized the other twelve drivers up as before; its
detailed route went from 5,513 to 0 after iteration 13.

Third electrical repair and sign-off at 80 MHz
----------------------------------------------

The round took 129 nets: 101 drivers one size up, 27 buffers beside a driver
(the ``nor4_4`` and BANK2's ``addr1[1]`` net among them), two path splits,
two macro outputs, one net boxed; 221 cells new, resized, moved or rewired
and 635 nets rerouted. Its detailed route converged after iteration 13
(5,513, 1,195, 930, 512, 385, 330, 317, 272, 268, 213, 123, 85, 3, 0), one
antenna round put diodes at 15 gates (route 180, 64, 38, 14, 14, 0), and the
clock nets that it ripped up were routed again in two passes (368, 40, 6, 0;
then one net, 5, 2, 0). The
check round on its extraction found no pin over 0.5 ns or over a
capacitance limit (8 over the 0.485 ns selection), setup +0.010 ns and hold
+0.102 ns. drv.odb at 01:49 (81 minutes for the stage), GDS at 01:51.

The sign-off run (01:51 to 02:10), from its report:

.. code-block:: text

   PASS  slack        setup/func/ss_100C_1v60 0.010348 ns, u_painter.last[10]$_DFFE_PP_/Q to u_painter.command_dropped$_DFFE_PN0P_/D
                      hold/func/ff_n40C_1v95 0.10201 ns, hold/func/ss_100C_1v60 0.46437 ns
   PASS  electrical   slew/func/ss_100C_1v60: 0 pins over; worst _47006_/A2 0.4981 ns (at most 0.5)
                      capacitance/func/ss_100C_1v60: 0 pins over; worst u_sweeper.u_bank2.u_macro/dout0[21] 27.36 fF (at most 27.56)
   PASS  clocks       port_skew/func/ss_100C_1v60/core_clk 0.21094 ns, 0 of 525 port registers over; slew/func/tt_025C_1v80 129.51 ps
   PASS  ir           drop/VPWR 0.035833 %, drop/VGND 0.038889 %
   PASS  power        84.42 mW on the workload run at tt
   PASS  lock, design, size, structure, bench, grid, antenna, crossings, placement, parasitics, equiv,
         corners, coverage, macros, constrained, exceptions, sdc, routing, rtl, lvs, mutants, gatesim, drc
   OPEN  goals        3 of 4 items passed (die_area_um2 3.4363e+06, at most 2.43e+06)
   SIGNOFF OPEN bintulu_hae (not signed off): 28 passed; open: goals;
     not applicable: frozen, rebuilt, levels, faults, record

Own checks: floorplan 18 passed and 1 open (utilization 28.28% of the
placeable core, listed); latest core_clk sink 3.321 ns at ss (DESC_HI's
``clk0``), mean 3.035 ns, earliest 2.336 ns, and the bad case fails as it
must; eight scan chains flushed; four-state start-up clean. The ``scan_en``
budget into the AXI manager's write-data flops read +0.01 ns on the flow's
extraction of the electrical repair. runs/signoff.csv holds this run's 28
figures.

Hand-off views of the 80 MHz database
-------------------------------------

``make handoff-80`` built the GDS, abstract, netlist, SPEF, SDC of both modes
and a timing model a corner (02:12 to 02:19). The 80 MHz part of ``make
handoff-check``, run by hand, passed all its items (568 signal pins in the
abstract, the netlist and each model; every view read with no warning; the
GDS's extent and macros as the abstract), and its bad case, the slow model
cut short, failed (``STA-0164``) as it must. The 80 MHz part of ``make
handoff-compare``, run by hand with its bad case (the slow model read at ff,
which failed on every kind of arc as it must):

.. code-block:: text

   ss_100C_1v60  FAIL input setup: 219 ports, largest +3.0603 ns at core_rst_n; PASS output setup +0.0014 ns,
                 input hold +0.0012 ns, output hold -0.0015 ns, constrained alike
   tt_025C_1v80  FAIL input setup: largest +1.7037 ns at core_rst_n; the rest PASS (within 0.9 ps)
   ff_n40C_1v95  FAIL input setup: largest +1.1234 ns at core_rst_n; the rest PASS (within 0.9 ps)

Leaving out the two resets, the largest input-setup difference is 3.2 ps
(``scan_in[4]`` at ss); ``presetn`` reads 1.28, 0.70 and 0.46 ns better in
the model. That is release 1.0's listed miss of the views.

83 MHz rounds
-------------

A first start of the rounds (from 02:15 on 2026-12-28) was stopped with the
session in its first round's detailed route; the start below repeated it to
the same figures and went on.

Round 1 (03:45 to 05:50, on a copy of the final database at 12.048 ns) read
-0.442 ns on 18 endpoints extracted (TNS -4.470 ns; ``command_dropped``, the
bin table's ``info_count`` and DESC_LO's ``addr0``). Seven sizing and
pin-swap calls took the estimate to +0.010 ns, 7 drivers were sized up for
slew, and 142 cells new, resized, moved or rewired put 336 nets to the
router (251 given back their first guides, 7 detoured nets boxed). Its
detailed route took 116 minutes: 3,575, 1,655, 1,240, 542, 341, 201, 84 and
56 violations after iterations 0 to 7, 2 from iteration 13 to 42 (met1
shorts), and none after iteration 43. An antenna round put 9 diodes at 7
nets (route 344, 79, 65, 13, 13, 0), and 15 clock nets that the route had
ripped up were routed again (400, 15, 4, 0). Equivalence and the frozen
table passed. Extracted, setup read +0.010 ns (the ``scan_en`` budget paths;
core_clk worst DESC_LO ``addr0[3]`` +0.01 ns, ``command_dropped`` +0.05 ns),
hold +0.102 ns, so the rounds stopped there: 216 cells changed of the 1,000
allowed (132 resized, 9 added, 75 moved; 207 by ``signoff``'s count).

The first sign-off run of that database (05:53 to 06:14) failed on its record
alone, since runs/signoff.csv held release 1.0's 83 MHz figures. The run with
``--record`` (06:15 to 06:41), from its report:

.. code-block:: text

   PASS  slack        setup/func/ss_100C_1v60 0.014686 ns, u_free_list.u_bin_table.g_row[8].row_nonempty$_DFFE_PN0P_/Q
                      to u_free_list.u_desc_lo.u_macro/addr0[3]
                      hold/func/ff_n40C_1v95 0.10237 ns, hold/func/ss_100C_1v60 0.46455 ns
   PASS  electrical   slew/func/ss_100C_1v60: 0 pins over; worst place16901/A 0.486 ns (at most 0.5)
                      capacitance/func/ss_100C_1v60: 0 pins over; worst u_sweeper.u_bank2.u_macro/dout0[21] 27.36 fF (at most 27.56)
   PASS  clocks       port_skew/func/ss_100C_1v60/core_clk 0.21048 ns, 0 of 525 port registers over; slew/func/tt_025C_1v80 129.51 ps
   PASS  frozen       ports, logic, pins, pin_order, outline, met5, via4: 0 changes
   PASS  ir           drop/VPWR 0.036278 %, drop/VGND 0.039444 %
   PASS  power        86.27 mW on the workload run at 12.048 ns, tt
   PASS  lock, design, size, structure, bench, grid, antenna, crossings, parasitics, corners, placement,
         equiv, macros, coverage, constrained, exceptions, sdc, routing, rtl, lvs, mutants, gatesim, drc
   OPEN  goals        5 of 6 items passed (die_area_um2 3.4363e+06, at most 2.43e+06; eco_changed_cells 207 of 1000)
   SIGNOFF OPEN bintulu_hae_eco83 (not signed off): 29 passed; open: goals;
     not applicable: rebuilt, levels, faults, record

Own checks on the 83 MHz database: floorplan 18 passed and 1 open
(utilization, listed); latest core_clk sink 3.310 ns at ss (DESC_HI's
``clk0``), mean 3.035 ns, earliest 2.335 ns, and the bad case fails as it
must; eight scan chains flushed; four-state start-up clean. runs/signoff.csv
holds this run's 29 figures for ``bintulu_hae_eco83``.

The rounds' sizing loop stops when a call moves neither the worst slack nor
the total negative slack. In round 1 the ``scan_en`` budget paths, which
sizing does not move, held the worst slack at +0.010 ns once every core_clk
endpoint was positive, so the loop stopped after seven calls with
``command_dropped`` at +0.09 ns on the estimate, short of the 0.15 ns
margin. A test on the total shortfall below the margin instead (4d6a4ff)
took ten calls and every core_clk endpoint to +0.15 ns on the estimate (a
trial in a third copy of the build, from 05:32), but its round read
-0.015 ns extracted (DESC_LO ``addr0[3]``; 222 cells, route converged after
iteration 11), worse than the round above, and the trial was stopped at the
start of its second round. The test was reverted (299d851), so that main
rebuilds the database above.

Hand-off views of the 83 MHz database and both read back
--------------------------------------------------------

``make handoff-83`` built the 83 MHz views (06:42 to 06:52). ``make
handoff-check`` then read back both databases' views (66 items passed: 568
signal pins in each abstract, netlist and model, every view read with no
warning, the GDS's extent and macros as the abstract), and its bad case, the
80 MHz slow model cut short, failed (``STA-0164``) as it must. ``make
handoff-compare`` (exit status 2, on the resets alone), from its log and
tables:

.. code-block:: text

   80 MHz  ss  FAIL input setup: largest +3.0603 ns at core_rst_n; output setup +1.4 ps, input hold +1.2 ps, output hold -1.5 ps
   83 MHz  ss  FAIL input setup: largest +3.0604 ns at core_rst_n; output setup +1.4 ps, input hold +2.6 ps, output hold -1.5 ps
   80 MHz  tt  FAIL input setup: largest +1.7037 ns at core_rst_n; the rest within 0.9 ps
   83 MHz  tt  FAIL input setup: largest +1.7037 ns at core_rst_n; the rest within 1.0 ps
   80 MHz  ff  FAIL input setup: largest +1.1234 ns at core_rst_n; the rest within 0.9 ps
   83 MHz  ff  FAIL input setup: largest +1.1235 ns at core_rst_n; the rest within 0.9 ps
   bad case (80 MHz at ff on the slow model): FAIL on input and output setup and hold, as it must

Leaving out the two resets, the largest input-setup difference is 3.4 ps at
83 MHz and 3.2 ps at 80 MHz (``scan_in[4]`` at ss); ``presetn`` reads 1.28,
0.70 and 0.46 ns better in the model on both. The synchronisers' clock
latency on the 83 MHz database, which the integration notes give for the
top's reset budget: ``core_rst_n`` 2.96, 1.68 and 1.12 ns, ``presetn`` 1.16,
0.66 and 0.44 ns at ss, tt and ff (a probe session on the sign-off run's
parasitics).

What is open
------------

- The hand-off comparison fails on the two resets' setup at both databases
  (above).
- The 83 MHz round's sizing loop stops on a test that the ``scan_en``
  budget paths hold (above); the shortfall test's one trial gained nothing
  extracted.
- The painter channel's congestion in this placement: the route stage's
  first global route detoured 16 of its nets with no overflow, and the cause
  (why the channel filled more than in R20) was not found. The routed repair
  now removes such chains, but the route stage still buffers along detours.
- Thin margins at 83 MHz: setup +0.015 ns (DESC_LO ``addr0[3]``), the
  ``scan_en`` budget +0.01 ns.
- Thin margins at 80 MHz: setup +0.010 ns, the ``scan_en`` budget +0.01 ns
  (-0.56 ns after the route stage), slew 0.498 ns of 0.5, an SRAM read-data
  load 27.36 fF of 27.56. The route stage's global-route estimate of the
  insertion delay (3.589 ns at the latest sink) was 0.27 ns over the own
  check's extracted 3.321 ns.
- The guide-tiles iterations of the router on one worker (also in R19 and
  R20's electrical repair) cost the routed repair 23.9 minutes in its first
  route (iterations 13 and 14) and 34.8 minutes in its antenna route
  (iterations 4 and 5, which left 63 violations of 82), and the third
  electrical repair 9.9, 14.1, 14.9 and 2.8 minutes.

Layout picture
--------------

.. image:: images/r29_detail_route.png

The detailed route of R29 (detail_route.odb, the input of every attempt of
the routed repair): the painter channel below the south macro row and the
band are the densest parts.

.. image:: images/r29_final.png

The final 80 MHz database of R29 (final.odb after the third electrical
repair, power nets hidden): the band's wiring is densest under DESC_LO's
east half and DESC_HI's west half, about 680 to 1,150 um from the west edge.

.. image:: images/r29_final_83mhz.png

The final 83 MHz database of R29 (final.odb after its ECO round, power nets
hidden); the round's 142 changed cells do not show at this scale.
