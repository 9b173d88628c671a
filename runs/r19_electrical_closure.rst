R19: electrical closure of both databases
=========================================

``make signoff RECORD=1 JOBS=12`` ran in a fresh clone of commit 9b02e32 with
an empty build folder, next to the locked limits, from 22:56 (UTC) on
2026-12-25, and then ``make handoff``, ``make handoff-check`` and
``make handoff-compare`` in the same folder. Nothing in the clone changed
while it ran.

Cause
-----

R18 ended SIGNOFF OPEN on electrical on both databases: 17 slew misses at ss
and one capacitance miss at 80 MHz, 21 and one at 83 MHz. Read on R18's
databases and their extraction (an OpenROAD session on each, trial s14
probe), the misses had four causes:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Pins
     - Before the electrical repair, then after (ss)
     - Cause
   * - ``_56751_/Y``, ``_56749_/Y`` (``o21ai_0``)
     - 0.357 and 0.390 ns, then 0.630 and 0.619 ns; wire unchanged
     - their load ``_56752_`` went from ``o22ai_2`` to ``o22ai_4``
   * - ``_40861_/Y`` (``a2111oi_4``)
     - 0.411 ns, then 0.508 ns
     - its load ``_40870_`` went from ``nand2_2`` to ``nand2_4``
   * - ``place19226/X`` (``buf_4``), ``place19134/X`` (``buf_4``, from ``buf_2``)
     - 0.318 and 0.498 ns, then 0.612 and 0.505 ns; wire 0.07 to 0.14 pF
       and 0.06 to 0.11 pF
     - the antenna pass gave each net a diode, and the incremental global
       route then gave it new guides (39 and 34 boxes, reaching 145 and 131 um past
       its old ones) in place of the round's
   * - ``_40670_/Y`` (``a2111oi_4``)
     - 0.525 ns into a ``clkbuf_1``, then 0.510 ns into a ``buf_8`` beside it
     - slow at ss whatever it drives
   * - ``u_sweeper.u_bank1.u_macro/dout0[13]``
     - over 26.2 fF, under its 27.56 fF limit; then 28.61 fF
     - rerouted with a neighbour's nets; the round selected only pins over
       the limit

Fix
---

Within the one round of ``make drv`` (flow/scripts/drv.tcl, with the
procedures it shares with the 83 MHz rounds in flow/scripts/drv_procs.tcl):

- after the edits the selection is made again, up to three passes, on the
  same parasitics, since a sized cell keeps its wires and the timer then
  gives the new input capacitance to its drivers; the parts of split nets
  and the nets of the new buffers are left out, since their parasitics no
  longer hold; a later pass sizes cells or puts a buffer at a driver, and
  splits no route;
- a macro output counts from 26.2 fF, 95% of the read-data pins' limit;
- a net that an antenna diode changes keeps its guides, with boxes of five
  gcells round its cells, as the round's own nets do.

Each 83 MHz round (eco/round.tcl) now, after its setup repair, sizes up the
driver of every net with a pin over 0.485 ns on its parasitics, up to three
passes (``size_up_slow_drivers``); the cells count against the budget.

Trials on R18's databases
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Trial
     - What ran
     - Result
   * - s14 t1
     - the stage as committed, on R18's eco.odb (the same database that this
       run's routed repair gives) and its extraction, 8 threads
     - pass 1: 90 nets; pass 2: 4 (the ``o21ai_0`` and ``a2111oi_4`` drivers
       of upsized cells); pass 3: none. Actions: cap 3, path 5, mid 2,
       upsize 70, buffer 14; 209 cells, 429 nets rerouted. Detailed route
       3305 625 462 154 68 6 0, its fifth iteration 8.5 minutes on one
       worker (7.7 GB peak); antenna pass: diodes at 5 gates, 4 nets rerouted
       in their guides, 50 8 8 0; clock nets routed again 179 1 0.
       Extracted: setup +0.088 ns, hold +0.120 ns, no slew, capacitance or
       fanout miss at ss, tt or ff
   * - s14 t1b
     - the selection alone (no route), with the new buffers' nets timed after
       the edit, and then with an inverting driver at its family's largest
       replaced by its non-inverting twin and an inverter
     - sizing the slowest input's driver of an ``a2111oi_4``, ``a221oi_4`` or
       ``nand4_4`` changed its output by 1 ps or less (0.465, 0.509 and
       0.490 ns before and after); the twin-and-inverter variant converged in
       three passes with 12 drivers replaced. Not routed (trial t1c, which
       would have, was stopped at its start to give this run the cores), and
       not adopted, since t1 closes without it
   * - s14 t2
     - the 83 MHz rounds as committed on R18's 80 MHz database (17 slew
       misses), 6 threads
     - round 1: -0.369 ns, 12 drivers sized for slew, 111 cells, route
       18.4 minutes (two iterations of 4.5 minutes on one worker); round 2:
       -0.018 ns on 2 endpoints, 6 drivers sized; stop at +0.108 ns with 146
       cells. Left: 4 slew pins at the two ``a2111oi_4`` outputs (at their
       family's largest, 0.51 ns) and the ``dout0[13]`` capacitance, which the
       rounds do not size; both are the 80 MHz database's, which this run's
       repair takes away

Run
---

Synthesis netlist, tree database, detailed route and routed repair were bit
for bit R18's (sha1 of synth.v, cts.odb, route.odb and eco.odb), and the
electrical repair's database bit for bit trial t1's on 8 threads (sha1 of
drv1.odb and drv.odb; this run used 12).

Electrical repair (12 threads, 00:15 to 00:33):

.. code-block:: text

   BEFORE (eco.odb, extracted)
   setup: worst 0.069 ns, 0 endpoints failing; hold: worst 0.120 ns; slew misses 130, capacitance misses 2
   pass 1: 90 nets to repair, 0 left
   AFTER PASS 1: slew misses 6, capacitance misses 1   (split and buffered nets untimed)
   pass 2: 4 nets to repair, 0 left
   AFTER PASS 2: slew misses 2, capacitance misses 1
   pass 3: 0 nets to repair, 0 left
   actions: cap 3 path 5 mid 2 upsize 70 input 0 buffer 14 none 0
   repair: 209 cells new, resized, moved or rewired, 429 nets rerouted, 429 in their old guides
   detailed route:   3305 625 462 154 68 6 0
   antenna pass 1: diodes at 5 gates, 4 nets rerouted for the diodes, in their guides before; 50 8 8 0
   clock nets ripped up, routed again: 10 nets (clktrunk_band_east_out among them); 179 1 0
   ROUND 2 on drv1.odb, extracted: setup: worst 0.088 ns; hold: worst 0.120 ns; slew misses 0, capacitance misses 0
   no repair in this round: round limit reached

Pass 2 took the misses that R18's round had left of its own making: the two
``o21ai_0`` drivers of the upsized ``_56752_`` (0.621 and 0.575 ns on these
parasitics) went to ``o21ai_1``, ``place16047`` (0.496 ns, its load upsized)
to ``buf_4``, and the ``a2111oi_4`` ``_40861_`` (0.491 ns into the upsized
``_40870_``) got a ``buf_8`` beside it. The extraction after the
stage (drv_after.txt) lists no slew, capacitance or fanout miss at ss, tt or
ff.

Sign-off at 80 MHz
------------------

.. code-block:: text

   PASS  slack        38 of 38 items passed
         setup/func/ss_100C_1v60  0.08779 ns, u_free_list.a1_mask[8]$_DFF_P_/Q to u_free_list.u_desc_lo.u_macro/addr0[2]
         hold/func/ff_n40C_1v95   0.12043 ns
   PASS  electrical   16 of 16 items passed
         slew/func/ss_100C_1v60: 0 pins over; worst _40670_/Y 0.493 ns (at most 0.5)
         capacitance/func/ss_100C_1v60: 0 pins over; worst u_quarantine.u_qring.u_macro/dout0[4] 25.89 fF (at most 27.56)
   PASS  clocks       slew/func/tt_025C_1v80 131.7 ps; port_skew/func/ss_100C_1v60/core_clk 0.14305 ns (0 of 536 over)
   PASS  ir           drop/VPWR 0.035833 %, drop/VGND 0.038889 %; power 84.12 mW
   PASS  routing, antenna, drc, lvs, equiv, rtl, gatesim, crossings, power, mutants, coverage, bench ...
   OPEN  goals        3 of 4 items passed (die_area_um2 3.4363e+06, at most 2.43e+06)
   SIGNOFF OPEN bintulu_hae (not signed off): 28 passed; open: goals;
     not applicable: frozen, rebuilt, levels, faults, record

The die-area goal is the one open check, with the utilization row of the own
floorplan check (27.68%): both after three outline attempts (R07 to R10, R11,
R12). Own checks: floorplan 18 passed, 1 open (utilization, listed); latest
core_clk sink 3.358 ns (mean 3.042 ns), and the bad case fails as it must;
eight scan chains flushed; four-state start-up clean. Cell area 488,783 um2,
50,527 placed cells.

The slew margin is thin at one pin: ``_40670_/Y``, the ``a2111oi_4`` that
R18 left at 0.510 ns, reads 0.493 ns into the ``buf_8`` beside it.

83 MHz rounds
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Round
     - Setup before, extracted
     - Changes
     - Route
   * - 1
     - -0.364 ns on 10 endpoints (TNS -2.045 ns): nine DESC_LO ``addr0``
       bits and ``u_painter.command_dropped``
     - three sizing calls to +0.036 ns on the estimate; slew repair sized 8
       drivers (``_32463_``, ``_32471_``, ``_39363_``, ``_45142_``,
       ``place20034``, ``place20217``, ``place24432``,
       ``u_painter.bitmap_write_data[79]``); 71 cells touched, 166 nets
       rerouted (118 in their first guides, 9 in boxes)
     - 0 violations, 7.1 minutes; two clock nets ripped up and routed again
   * - 2
     - -0.092 ns on 1 endpoint (DESC_LO ``addr0[6]``)
     - two sizing calls to +0.052 ns; slew repair sized 4 drivers (``_31662_``,
       ``_56293_``, ``_56297_``, ``_56298_``); 19 cells, 49 nets
     - 0 violations, 6.5 minutes; clock nets routed again
   * - 3
     - -0.001 ns on 1 endpoint (DESC_LO ``addr0[6]``)
     - three sizing calls to +0.156 ns; no driver over 0.485 ns but
       ``_40670_`` (at its family's largest, 0.493 ns); 12 cells, 31 nets
     - 0 violations, 4.4 minutes; three clock nets routed again
   * - stop
     - +0.101 ns, 0 endpoints
     - 130 cell changes by the rounds' count (82 resized, 2 added, 46 moved),
       128 by ``signoff``'s ``eco_changed_cells``, of 1,000
     - setup met

The estimate read 0.128, 0.053 and 0.055 ns better than the extraction in the
three rounds. Each round passed equivalence and the frozen table.

.. code-block:: text

   PASS  slack        setup/func/ss_100C_1v60 0.10052 ns (a1_mask[8] to DESC_LO addr0[6]); hold/func/ff_n40C_1v95 0.12036 ns
   PASS  electrical   slew/func/ss_100C_1v60: 0 pins over; worst _40670_/Y 0.493 ns
                      capacitance/func/ss_100C_1v60: 0 pins over; worst u_quarantine.u_qring.u_macro/dout0[4] 25.89 fF
   PASS  frozen       7 of 7 (ports, logic, pins, pin order, outline, met5, via4: 0 changes)
   PASS  equiv        309 outputs, 5920 registers, 405 macro inputs proved equal to the synthesised netlist
   PASS  clocks       port_skew/func/ss_100C_1v60/core_clk 0.14478 ns; slew/func/tt_025C_1v80 131.7 ps
   PASS  ir           drop/VPWR 0.036278 %, drop/VGND 0.039444 %; power 85.96 mW
   OPEN  goals        5 of 6 items passed (die_area_um2 3.4363e+06, at most 2.43e+06; eco_changed_cells 128, at most 1000)
   SIGNOFF OPEN bintulu_hae_eco83 (not signed off): 29 passed; open: goals;
     not applicable: rebuilt, levels, faults, record
   PASS clock_latency: 5879 sinks of core_clk at ss_100C_1v60: mean 3.043 ns, latest 3.358 ns, 0 over 3.5 ns

``make signoff`` ended with status 0 at 01:31.

Hand-off views
--------------

``make handoff`` (01:31 to 01:39) and ``make handoff-check`` (01:40) passed
on both databases: the abstract (568 signal pins, VPWR and VGND on met5,
obstructions on met1 to met4), the netlist, the three Liberty models (568
pins each) and the SDC read in OpenROAD with no warning, the GDS read in
KLayout (one top cell, 2,344.8 x 1,465.5 um as the abstract, 188 masters all
with shapes, the seven SRAMs), and the cut model of the bad case was refused
(STA-0164) as it must be. The SPEF files were checked present, not read.

``make handoff-compare`` (4.2 minutes) ended with status 2, failing on the
input setup of the reset inputs at every corner of both databases:

.. code-block:: text

   == 80 MHz, ss_100C_1v60
   FAIL input setup: 219 ports, largest model-flat difference +2.9736 ns at core_rst_n (flat 9.6484, model 12.6220)
   PASS output setup: 234 ports, largest model-flat difference +0.0018 ns at apb_prdata[9]
   PASS input hold: 217 ports, largest model-flat difference +0.0026 ns at scan_in[5]
   PASS output hold: 234 ports, largest model-flat difference -0.0013 ns at m_axi_wdata[19]
   == bad case: 80 MHz at ff_n40C_1v95 on the slow corner's model
   FAIL on every kind (input setup +2.7724 ns, output setup -5.0703 ns, input hold -1.0168 ns, output hold +4.5564 ns)

Each port's setup slack was then read from the comparison's tables
(build/handoff/compare/DATABASE/CORNER_flat.tsv and _model.tsv), not only the
largest difference: of the 219 inputs, the two resets differ by more than the
20 ps tolerance, ``core_rst_n`` by +2.97, +1.66 and +1.10 ns and ``presetn``
by +1.06, +0.57 and +0.37 ns at ss, tt and ff (the same to 1 ps at 83 MHz),
and every other input is within 2.9 ps (``scan_in[5]`` or ``apb_psel``).
Outputs are within 1.8 ps at setup and 1.3 ps at hold. The resets are
bounded by ``set_max_delay`` without clock latency, which no Liberty arc
carries; the integration notes give the margin. R18's record named only
``core_rst_n``, the largest; ``presetn`` missed there too.

Trial after the run
-------------------

Trial s14 t3 ran the stage's variant of trial t1b, routed, on this run's
eco.odb (12 threads, 01:56 to 02:20): new buffers' nets timed after the edit,
inverting drivers at their family's largest replaced by their non-inverting
twin and an inverter of their strength, and boxes round a macro's pin, not
round the whole macro, in the rerouted nets' guides. It is not in the stage,
and this run's databases do not contain it.

.. code-block:: text

   pass 1: 90 nets; pass 2: 4; pass 3: none
   actions: cap 3 path 5 mid 2 upsize 70 input 0 invert 12 buffer 2 none 0
   repair: 221 cells new, resized, moved or rewired, 478 nets rerouted
   detailed route:   3670 716 521 203 112 70 7 0, the seventh iteration 9.75 minutes on one worker (7.0 GB peak)
   antenna pass 1: diodes at 1 gate, 1 net rerouted in its guides; 6 0
   extracted: setup +0.089 ns, hold +0.121 ns, no slew or capacitance miss;
     worst slew at ss 0.49 ns (u_sweeper.u_bank2.read_data0[20] SCD), 4 nets over 0.485 ns (6 in this run)

So the twin-and-inverter action takes ``_40670_`` off the worst pin, but the
worst slew stays within about 0.01 ns of the limit, on another net. The boxes
round whole macros were not what held one worker for minutes: with boxes round
the pins alone an iteration still took 9.75 minutes on one worker.

Next
----

- ``_40670_/Y`` stands at 0.493 ns against 0.5 ns. The twin-and-inverter
  action (trial t3) takes it off, but leaves another pin at 0.49 ns; a wider
  selection margin, with its cost in cells, is the next thing to judge.
- The one-worker iterations of the detailed route remain unexplained (trial
  t3 rules out the boxes round whole macros); the worker's tile is to be found
  from the router's own debug output.
- The guide loop of drv.tcl repeats restore_guides in eco_procs.tcl (the
  ``duplicates`` tool lists it); one procedure would serve both at the price
  of running the routed repair again.
