R18: electrical repair of the routed database
=============================================

``make signoff RECORD=1 JOBS=12`` ran in a fresh clone of commit c4a81b1 with an
empty build folder, next to the locked limits, from 17:48 (UTC). The new
stage's scripts were still in trial, and the clone was moved on before the
stage read them: to 67d9c13 and to 8093b1e (flow/scripts/drv.tcl,
flow/scripts/drv_split.py and the stage's round count in flow/flow.mk only),
while the detailed route and the routed repair ran. No earlier stage reads
those files; the make was held at the routed repair's extraction report
(19:05 to 19:07) until the second move was in.

The stage's second round then stalled (below), and at 19:54 its session was
stopped, which ended that make. The clone moved on to f06f1a3 (one round)
and the same command ran again at 19:54 in the same build folder: every
stage before the new one was up to date by its inputs' content and was not
run again, and the new stage ran from its start. The make was held once more
at the start of the final stage (20:14 to 20:17), and the clone moved on to
573d732 (signoff/pending only) so that the 80 MHz electrical row gives this
run's figures before ``signoff`` read it.

Cause
-----

R17 ended SIGNOFF OPEN on electrical: 130 slew misses at ss and 2
capacitance misses at bank read-data pins after the routed repair. The routed
repair (eco.tcl) runs ``repair_design`` on the extracted parasitics, which
resizes drivers but plans buffers on straight Steiner trees, and on
extracted nets it inserted none: 131 misses were left after it. The worst
nets are those that the global route sent round the bank macros: net17939
runs 1,433 um from place17940 south of bank2 up the channel between bank1 and
bank2, along bank2's top edge and down the channel between bank2 and bank3
to place17939, 505 um from its driver. Four such nets carried 2 to 29 antenna
diodes each, 75 of the misses. The other misses were within 0.07 ns, on nets
whose driver was at or near its limit; some are cells that are slow at ss
whatever they drive (an ``a2111oi_4`` gives 0.51 ns into one ``buf_8``).

Fix
---

A stage between the routed repair and the final database, ``make drv``
(flow/scripts/drv.tcl, with flow/scripts/drv_split.py for the routes), in up
to three rounds, each on the previous database's extraction at ss and ff with
the kit's decks:

- select every net with a pin over 0.485 ns of slew at either corner or over
  its capacitance limit;
- a macro output over its capacitance limit gets a ``buf_4`` 15 um along its
  route, with a diode beside it (the macro's pin has no diffusion for the
  antenna rule);
- a net whose slew grows by more than 0.1 ns along its wire and that has one
  load gets a ``buf_8`` every 550 um of its detailed route, read from the
  routed DEF and walked from the driver's pin to the load's; with less than
  0.3 ns of setup slack at the driver, one ``buf_16`` at the middle of the
  route instead. Points may lie up to 25 um off the route, in the rows, clear
  of the macros by 8 um and off hard blockages. The net's diodes go with the
  load's part;
- any other driver goes one size up; at its family's largest it gets a
  ``buf_8`` beside it that takes its loads, and where that buffer is already
  there, the driver of its slowest input goes up a size;
- new and resized cells are legalized alone, every rerouted net gets back its
  old guides (a new net those of the net it came from) with boxes of five
  gcells round its cells, the detailed route runs to convergence, and antenna
  misses get a diode beside the gate that misses, since ``repair_antennas``
  stops with signal 11 in setDiodeLoc on split nets (R17, trial mb).

Trials on R17's routed repair
-----------------------------

All on R17's eco.odb and its extraction, the same database that this run's
routed repair gives (see below).

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Trial
     - Guides of the rerouted nets
     - Result
   * - s13 b
     - first route's guides where they still cover the pins, else the
       incremental global route's
     - round 1: 89 nets, 202 cells, route 3687 868 681 120 101 75 54 54 0,
       7 antenna misses cleared with 9 diodes. Extracted: 56 slew misses,
       2 capacitance misses, setup -0.000 ns. Nets beside resized cells came
       back detoured: net16503 at 2,339 um, 1.72 ns of slew at its
       ``buf_4`` driver, 0.40 pF on it
   * - s13 b2
     - as b, and boxes over the pins of the 37 nets whose new guides detoured
       (as the routed repair does)
     - the detailed route had 5 violations after 54 iterations
       (3771 1027 808 321 ... 12 7 7 7 11 11 11 11 5); stopped
   * - s13 b3
     - every rerouted net in its old guides, new nets in their parent's, with
       five-gcell boxes round their cells
     - round 1: 89 nets, 201 cells, route 3088 611 464 109 50 8 7 7 0,
       3 diodes. Extracted: 17 slew misses, 1 capacitance miss (a third bank
       read-data pin), setup +0.083 ns, hold +0.120 ns. Round 2: 12 nets,
       17 cells, route converged with no antenna miss

Trial b3's second round was run again with the input-driver rule (its first
session stopped at its end on a script edited while it ran); its detailed
route was still at 14 violations after seven minutes in one iteration on
8 threads beside this run, and was stopped to give the run the cores.

Run
---

The synthesis netlist, the tree database, the detailed route and the routed
repair's database were bit for bit R17's (sha1 of synth.v, cts.odb,
detail_route.odb and eco.odb): detailed route 49332 ... 0 in 17 iterations
and two antenna rounds, routed repair 189 cells, as in the record of R17.

Electrical repair, round 1 (12 threads, 19:54 to 20:13 in the second make;
the first make's round 1, 19:10 to 19:29, had given the same figures):

.. code-block:: text

   BEFORE (eco.odb, extracted)
   setup: worst 0.069 ns, 0 endpoints failing; hold: worst 0.120 ns; slew misses 130, capacitance misses 2
   selected: 89 nets with a pin over 0.485 ns or over its capacitance limit
   actions: cap 2 path 5 mid 2 upsize 67 input 0 buffer 13 none 0
   repair: 201 cells new, resized, moved or rewired, 416 nets rerouted, 416 in their old guides
   detailed route:   3088 611 464 109 50 8 7 7 0
   antenna pass 1: diodes at 3 gates; 108 13 8 3 3 0
   clock nets ripped up, routed again: 9 nets (clktrunk_band_east_out among them); 149 13 0
   antenna misses left: 0; detailed route: 0 violations left

The nine split nets, from the stage's report:

.. code-block:: text

   net26978 path, 2 buffers  clkbuf_16 driver, 0.498 ns at the driver, 0.905 ns worst, slack 3.397 ns
   net17939 mid, 1 buf_16    clkbuf_16 driver, 0.340 / 0.871 ns, slack 0.191 ns
   net26975 path, 2 buffers  0.443 / 0.821 ns
   net26911 path, 2 buffers  0.518 / 0.753 ns
   net28648 path, 2 buffers  0.347 / 0.700 ns
   net19582 path, 1 buffer   0.516 / 0.629 ns
   net26233 mid, 1 buf_16    buf_12 driver, 0.381 / 0.598 ns, slack 0.234 ns
   u_sweeper.u_bank1.macro_dout1[0], u_sweeper.u_bank2.macro_dout0[4]  cap, 1 buf_4 and a diode each

Extracted again after it (drv_after.txt):

.. code-block:: text

   worst slack max 0.08
   worst slack min 0.12
   setup endpoints failing: 0, hold endpoints failing: 0
   17 slew misses: _56751_/Y 0.63, _56752_/B2 0.63, _56749_/Y 0.62, _56752_/A2 0.62, _40473_/B 0.61,
     drv_r1_29/DIODE 0.61, place19226/X 0.61, and ten at 0.51 (_40670_/Y, _40861_/Y and their loads,
     place16047/X, place19134/X and theirs)
   1 capacitance miss: u_sweeper.u_bank1.u_macro/dout0[13] 0.03 pF against 0.03 (under 0.01 pF over)

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - At ss, the flow's extraction with the kit's deck
     - after the routed repair (R17 and R18)
     - after round 1
     - change
   * - setup worst (ns)
     - +0.069
     - +0.083
     -
   * - hold worst (ns)
     - +0.120
     - +0.120
     -
   * - slew misses (pins)
     - 130 (worst 0.905 ns)
     - 17 (worst 0.63 ns)
     - 201 cells
   * - capacitance misses
     - 2
     - 1
     -

Some of the misses left are the round's own doing. ``_56752_`` went from
``o22ai_2`` to ``o22ai_4``, and the ``o21ai_0`` cells that drive its inputs
(``_56751_``, ``_56749_``) now miss at 0.62 and 0.63 ns; ``_40870_`` went from
``nand2_2`` to ``nand2_4``, and its driver, the ``a2111oi_4`` ``_40861_``,
misses at 0.51 ns. The other ``a2111oi_4``, ``_40670_``, got a ``buf_8``
beside it and still gives 0.51 ns (its own output is slow at ss). The rest
are buffers one size short: place19226 (``buf_4``, 0.61 ns at its load
``_40473_/B`` and a diode that the antenna pass added), place16047 (``buf_2``)
and place19134 (``buf_4`` after the round's upsize), each at 0.51 ns. A
second round selects all of them (12 nets in trial b3) and would size the
``o21ai_0`` cells, the buffers and the slowest input's driver of
``_40670_``, buffer ``_40861_`` and the third read-data pin.

The second round stalled
------------------------

Round 2 of the first make (19:29 to 19:54) selected the same 12 nets as trial
b3 with the input-driver rule (9 upsized, 1 input driver, 1 buffer, 1 read-data
buffer; 16 cells, 38 nets rerouted). Its detailed route went 579, 118, and
then one worker of the third iteration ran alone (load average about 1) for
over 25 minutes at 70% of the iteration. In trial b3 the same round on
8 threads had stalled in its fourth iteration. The session was stopped, and
the stage was set to one round (f06f1a3). Which tile the worker was on was
not found; a round 2 with the router's work bounded, or without the one
read-data buffer in the south strip under bank1, is untried.

Sign-off at 80 MHz
------------------

``signoff run signoff/bintulu_hae.toml`` on the final database (second make,
clone at 573d732; the third make, below, ran it again on the same database with
the same verdict):

.. code-block:: text

   PASS  slack        38 of 38 items passed
         setup/func/ss_100C_1v60  0.083357 ns, u_free_list.a1_mask[8]$_DFF_P_/Q to u_free_list.u_desc_lo.u_macro/addr0[2]
         hold/func/ff_n40C_1v95   0.11974 ns
   OPEN  electrical   12 of 16 items passed
         slew/func/ss_100C_1v60: 17 pins over; worst _56751_/Y 0.6301 ns (at most 0.5)
         capacitance/func/ss_100C_1v60: 1 pins over; worst u_sweeper.u_bank1.u_macro/dout0[13] 28.61 fF (at most 27.56)
         (the same in the shift mode; slew and capacitance at tt_025C_1v80 and ff_n40C_1v95 pass)
   PASS  clocks       slew/func/tt_025C_1v80 131.7 ps; port_skew/func/ss_100C_1v60/core_clk 0.14162 ns
   PASS  ir           drop/VPWR 0.035833 %, drop/VGND 0.038889 %
   PASS  routing, antenna, drc, lvs, equiv, rtl, gatesim, crossings, power, mutants, coverage, bench ...
   OPEN  goals        3 of 4 items passed (die_area_um2 3.4363e+06, at most 2.43e+06)
   SIGNOFF OPEN bintulu_hae (not signed off): 27 passed; open: electrical, goals;
     not applicable: frozen, rebuilt, levels, faults, record

Own checks: floorplan 18 passed, 1 open (utilization 27.68%, listed);
latest core_clk sink 3.358 ns (mean 3.042 ns, SRAM clock pins up to
3.266 ns); eight scan chains flushed; four-state start-up clean. Cell area
488,750 um2 (R17 488,067), 50,522 placed cells.

83 MHz rounds
-------------

The second make stopped in the 83 MHz rounds: round 1 (sizing, 48 cells
touched, 68 changed in all) read +0.060 ns on its estimate and -0.032 ns
on one endpoint extracted; in round 2 a sizing call made it worse on its
estimate (-0.032 to -0.043 ns), and the buffering moves then stopped the
session with

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_32311_/Y' and net '_06121_'
     at grid (1031550, 941850): found route to 1 pins, expected 2

which ended that make after the 80 MHz sign-off (20:44). A third make, at
8ce9ae0 with that error caught so that it ends only the buffering moves,
gave the same round 1, and its round 2 went on from a partial edit that read
-0.384 ns on 23 endpoints on its estimate; it was stopped during that round's
route. At aed105b the rounds size and swap pins only, with a setup margin of
0.15 ns, since the estimate had read about 0.09 ns better than the
extraction in the first round of R17 and of R18. ``make signoff-eco83
RECORD=1 JOBS=12`` (the 83 MHz part of ``make signoff``) then ran in the same
folder from 21:26; the 80 MHz database and its sign-off are the third make's,
at 8ce9ae0, whose 80 MHz inputs are f06f1a3's.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Round
     - Setup before, extracted
     - Changes
     - Route
   * - 1
     - -0.369 ns on 10 endpoints (TNS -2.139 ns), DESC_LO addr0 bits and
       u_painter.command_dropped
     - four sizing calls, 67 cells touched, 148 nets rerouted; +0.057 ns on
       its estimate
     - 0 violations, 5.2 minutes; three clock nets ripped up and routed again
   * - 2
     - -0.053 ns on 4 endpoints (TNS -0.134 ns)
     - two sizing calls over 15 endpoints under the margin, 24 cells, 63 nets
       rerouted; +0.151 ns on its estimate
     - 0 violations, 4.6 minutes; three clock nets routed again
   * - stop
     - +0.096 ns, 0 endpoints
     - 117 cells changed in all (75 resized, 42 moved) of 1,000
     - setup met

Each round passed equivalence and the frozen table. The 83 MHz electrical row
of signoff/pending still gave R17's figures when this sign-off read it (its
key stood, and the class is open); its text, and the utilization row's
figure (27.68%), were brought to R18's after the run.

.. code-block:: text

   SIGNOFF OPEN bintulu_hae_eco83 (not signed off): 28 passed; open: electrical, goals;
     not applicable: rebuilt, levels, faults, record
   PASS  slack   setup/func/ss_100C_1v60 0.096247 ns (a1_mask[8] to DESC_LO addr0[5]); hold/func/ff_n40C_1v95 0.11991 ns
   PASS  frozen, equiv, routing, parasitics, lvs, drc, clocks (port skew 0.14245 ns on core_clk at ss)
   PASS  ir      drop/VPWR 0.036278 %, drop/VGND 0.039444 %; power 85.96 mW
   OPEN  electrical  slew/func/ss_100C_1v60 21 pins over (worst _56751_/Y 0.6301 ns); capacitance 1 pin over (dout0[13] 28.61 fF)
   PASS clock_latency: 5879 sinks of core_clk at ss_100C_1v60: mean 3.042 ns, latest 3.358 ns, 0 over 3.5 ns

``make signoff-eco83`` ended with status 0 at 21:53. ``make handoff`` and
``make handoff-check`` passed at 22:02 (aed105b), the check failing its cut
model as it must. ``make handoff-compare`` on these views
(4.5 minutes) gave, at each corner of both databases:

.. code-block:: text

   == 80 MHz, ss_100C_1v60
   FAIL input setup: 219 ports, largest model-flat difference +2.9733 ns at core_rst_n (flat 9.6480, model 12.6213)
   PASS output setup: 234 ports, largest model-flat difference +0.0018 ns at apb_prdata[9]
   PASS input hold: 217 ports, largest model-flat difference +0.0026 ns at scan_in[5]
   PASS output hold: 234 ports, largest model-flat difference -0.0013 ns at m_axi_wdata[89]
   (83 MHz at ss the same to 0.1 ps; tt: core_rst_n +1.6602 ns, the rest within 1.1 ps;
    ff: core_rst_n +1.0982 ns, the rest within 0.9 ps)

so it fails on the reset's setup, as in R17, a listed miss of the views; the
bad case (the slow model at ff) failed on every kind, as it must.

Next
----

- A second electrical round whose route converges: find the tile that
  stalled the router (the round's 16 cells and 38 nets are listed in
  reports/drv.txt of the build), and size the drivers of an upsized cell's
  inputs in the same round, so that the round does not leave misses of its
  own.
- The 83 MHz rounds leave electrical as they find it and add four misses: an
  electrical pass in the rounds, within the frozen table and the cell budget.
- The stage's legalization, unrouting and guide steps repeat those of the
  routed repair and the 83 MHz rounds (eco.tcl, eco/round.tcl); one procedure
  in eco_procs.tcl would serve all three, at the price of running the routed
  repair again.
