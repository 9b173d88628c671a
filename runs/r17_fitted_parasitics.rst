R17: route-stage repair on fitted wire parasitics
=================================================

``make signoff RECORD=1 JOBS=12`` ran in a fresh clone of commit d7ac647 with an
empty build folder, next to the locked limits, from 13:36 (UTC). The make
was held twice, and the clone moved on, so that the open rows in
signoff/pending match what the run found before ``signoff`` read them:

- at the start of the final stage, to 9624738 (signoff/pending only), once
  the routed repair's extraction had given its figures;
- before the 83 MHz GDS, to dff9256 (signoff/pending, and in f42ff16 the
  timing-model scripts that only ``make handoff`` reads, after the sign-off),
  once a sign-off of routing, parasitics, electrical and slack on the last
  round's database (its own output folder) had shown which rows stand.

No stage of the flow reads either change.

Cause
-----

R13's route stage met setup (+0.19 ns) and slew on the global route's
estimate, and the kit's extraction then read -0.383 ns and 1,366 slew misses.
The estimate multiplies each layer's length by the platform's resistance and
capacitance per micron, and a fit over R13's routed database shows those
values light at ss: the median net's estimate read 0.84 of its extracted
capacitance and 0.69 of its resistance. Met1 and met2 resistance in the kit's
max deck is 1.88 times the platform's.

.. code-block:: text

   fit_layer_rc: slow corner, 17401 signal nets of at least 20 um
   layer    C platform     C fitted   R platform     R fitted
   met1      1.7238e-04   2.0024e-04   8.9290e-04   1.6760e-03
   met2      1.3623e-04   1.8192e-04   8.9290e-04   1.6678e-03
   met3      2.1496e-04   2.3862e-04   1.5670e-04   2.3113e-04
   met4      1.4813e-04   2.2486e-04   1.5670e-04   2.3085e-04
   estimate/extraction platform cap median 0.836 p10 0.723 p90 0.984; res median 0.686 p10 0.609 p90 0.776
   estimate/extraction fitted   cap median 1.000 p10 0.884 p90 1.171; res median 1.000 p10 0.994 p90 1.005

Fix
---

- ``flow/scripts/fit_layer_rc.py`` fits per-layer and per-via values by least
  squares over the signal nets of a routed DEF against the SPEF that the kit's
  deck of one corner extracted from it, and ``make layer-rc`` writes
  flow/layer_rc_slow.tcl and flow/layer_rc_fast.tcl, which the route stage
  reads. From R15's build of R13's database it gave the committed files
  exactly, and it stops with an error on an empty or a truncated SPEF (no
  net read).
- Every repair of the route stage is followed by a full global route instead
  of an incremental one, which in R15 had sent repaired nets round the bin
  table's congestion, and a second electrical pass follows the timing repair.
- The routed repair (``make eco``) is back on the way to the final database.

Trials on R13's tree database (identical to this run's, see below) settled the
stage before the run. Trial a is the stage as committed. Trial b added an
electrical pass after the antenna repair, since the diodes and jumpers took the
worst estimated slew to 1.83 ns; ``repair_design`` there stops with EST-0104
(inconsistent parasitics state) with a new estimate before it, inside an
incremental route, and after an empty one, so it was left out.

Run
---

The synthesis netlist, global placement, placement and tree database were bit
for bit R13's and R16's (sha1 of synth.v, global_place.odb, place.odb and
cts.odb), and the route stage's database was trial a's.

Route stage, on the fitted parasitics at ss:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - Setup (ns)
     - Slew misses
     - Cells
   * - first global route
     - -1.61 (TNS -150.4)
     - 808 (36 capacitance)
     -
   * - electrical repair, global route
     -
     -
     - 693 resized, 386 buffers
   * - setup and hold repair, global route
     - -0.136 in the repair
     -
     - 222 resized, 61 buffers
   * - second electrical repair, global route
     - -0.32 (TNS -5.77)
     - 113 found
     - 87 resized, 76 buffers
   * - antenna repair
     - -1.01 on the estimate
     - about 25 nets
     - 668 jumpers, 1,527 diodes

Detailed route (13:48 to 14:35, 12 threads), violations by iteration:

.. code-block:: text

   iterations 0 to 16:   49332 33965 30909 7422 2208 1372 869 694 599 390 103 34 19 14 14 14 0
   antenna round 1:      139 violations, 174 diodes; 6401 2415 2155 942 603 353 276 243 141 136 123 39 10 1 1 1 0
   antenna round 2:      12 violations, 12 diodes; 738 152 132 37 35 30 30 9 9 0

Routed repair (14:35 to 15:05), on the kit's extraction at each corner:

.. code-block:: text

   BEFORE, EXTRACTED
   setup: worst -0.144 ns, total -0.195 ns, 2 endpoints failing; hold: worst 0.120 ns, 0 failing
   slew misses 540, capacitance misses 2
   AFTER ELECTRICAL REPAIR, CHANGED NETS ESTIMATED
   setup: worst -0.050 ns, total -0.050 ns, 1 endpoints failing; hold: worst 0.120 ns, 0 failing
   slew misses 131, capacitance misses 2
   repair: 189 cells new, resized, moved or rewired, 473 nets rerouted,
     387 given back their first guides, 31 detoured and given box guides
   detailed route:  4744 1734 1347 586 456 391 295 280 241 119 12 9 9 2 0
   antenna round:   10 violations, 12 diodes; 787 237 206 152 143 113 98 45 24 24 11 11 0
   Clock nets ripped up, routed again (pass 1): ... clktrunk_band_east_out clktap_band_5_out ... (10 nets)
   clock nets, pass 2: none ripped up; 201 6 4 0

Extracted again after it (eco_after.txt):

.. code-block:: text

   worst slack max 0.07
   worst slack min 0.12
   tns max 0.00
   setup endpoints failing: 0, hold endpoints failing: 0
   130 slew misses (worst ANTENNA_1426/DIODE 0.91 ns), 2 capacitance misses

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - At ss, extracted with the kit's deck
     - R13
     - R17 detailed route
     - R17 after the routed repair
   * - setup worst (ns), endpoints failing
     - -0.383, 7
     - -0.144, 2
     - +0.07, 0
   * - hold worst (ns)
     - +0.118
     - +0.120
     - +0.12
   * - slew misses (pins)
     - 1,366
     - 540
     - 130
   * - capacitance misses
     - 5
     - 2
     - 2
   * - detailed route with antenna rounds
     - 69 min
     - 47 min
     - 30 min (repair and its route)

The slew misses left
--------------------

75 of the 130 pins are antenna diodes on four two-pin nets, each from a
``clkbuf_16`` to a single buffer input, routed at three times their span:

.. code-block:: text

   net26978  driver wire27032 -> place17713/A  23 diodes  1,633 um of wire  box 29 x 452 um
   net17939  driver place17940 -> place17939/A  2 diodes  1,650 um of wire  box 398 x 3 um
   net26975  driver wire27029 -> place17731/A  17 diodes  1,582 um of wire  box 50 x 479 um
   net26911  driver wire26965 -> place17734/A  29 diodes  1,539 um of wire  box 17 x 509 um

The route stage's antenna repair found four violations that diodes did not
clear in each of its last iterations and added 44 and then 30 diodes to these
nets (GRT-0243, unable to repair antennas on net with diodes). The routed
repair resizes drivers on extracted parasitics, but it does not rebuffer a
routed wire, so they stay. The other 55 pins miss by 0.2 ns at most.

Sign-off at 80 MHz
------------------

``signoff run signoff/bintulu_hae.toml`` on the final database (commit
9624738 in the clone):

.. code-block:: text

   PASS  slack        38 of 38 items passed
         setup/func/ss_100C_1v60  0.069057 ns, u_free_list.a1_mask[8]$_DFF_P_/Q to u_free_list.u_desc_lo.u_macro/addr0[2]
         hold/func/ff_n40C_1v95   0.11981 ns
   OPEN  electrical   8 of 16 items passed
         slew/func/ss_100C_1v60   130 pins over; worst ANTENNA_1426/DIODE 0.9051 ns (at most 0.5)
         slew/func/tt_025C_1v80   75 pins over; worst ANTENNA_1426/DIODE 0.6156 ns
         capacitance/func/ss_100C_1v60  2 pins over; worst u_sweeper.u_bank1.u_macro/dout1[0] 33.21 fF (at most 27.56)
   PASS  routing, antenna, drc, lvs, equiv, gatesim, clocks, ir, power ...
   OPEN  goals        3 of 4 items passed (die_area_um2 3.4363e+06, at most 2.43e+06)
   SIGNOFF OPEN bintulu_hae (not signed off): 27 passed; open: electrical, goals;
     not applicable: frozen, rebuilt, levels, faults, record

Both open classes stand in signoff/pending, with the utilization row of the
own floorplan check. The own checks passed: latest core_clk sink 3.356 ns
(mean 3.041 ns, SRAM clock pins up to 3.264 ns), eight scan chains flushed,
four-state start-up clean.

83 MHz rounds
-------------

The rounds (eco/round.tcl) ran on a copy of the final database with the
83 MHz SDC, each extracted with the kit's deck of each corner:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Round
     - Setup before, extracted
     - Changes
     - Route
   * - 1
     - -0.383 ns on 10 endpoints (TNS -2.188 ns), DESC_LO addr0 bits and
       u_painter.command_dropped
     - 45 cells, 102 nets rerouted; +0.056 ns on its estimate
     - 0 violations, 7.7 minutes
   * - 2
     - -0.043 ns on 1 endpoint
     - 4 cells, 9 nets rerouted; +0.059 ns on its estimate
     - 0 violations, 7.3 minutes
   * - stop
     - +0.008 ns, 0 endpoints
     - 68 cells changed in all (45 resized, 23 moved) of 1,000
     - setup met

Each round passed equivalence and the frozen table. The first round's route
ripped up clock nets again, and they were routed afresh; a sign-off of routing,
parasitics, electrical and slack on the last round's database, run while the
make was held before the 83 MHz GDS (own output folder), passed routing
(0 opens), parasitics and slack (setup +0.008 ns at ss, hold +0.120 ns at
ff), so the east spine's open of R14 is gone. The pending rows of those
classes were then removed before the full 83 MHz sign-off read them.

Sign-off at 83 MHz and hand-off
-------------------------------

.. code-block:: text

   SIGNOFF OPEN bintulu_hae_eco83 (not signed off): 28 passed; open: electrical, goals;
     not applicable: rebuilt, levels, faults, record
   PASS  slack   setup/func/ss_100C_1v60 0.008183 ns; hold/func/ff_n40C_1v95 0.12002 ns
   PASS  frozen, equiv, routing, parasitics, lvs, drc
   OPEN  electrical  slew/func/ss_100C_1v60 134 pins over; capacitance 2 pins over
   PASS clock_latency: 5879 sinks of core_clk at ss_100C_1v60: mean 3.041 ns, latest 3.357 ns, 0 over 3.5 ns

``make signoff`` ended with status 0 at 16:10, 2 h 35 min after it began.
``make handoff`` (at dff9256, whose parent f42ff16 changed the timing-model
scripts) and ``make handoff-check`` passed at 16:20, the check failing its
cut model as it must. ``make handoff-compare`` on the new models:

.. code-block:: text

   == 80 MHz, ss_100C_1v60
   FAIL input setup: 219 ports, largest model-flat difference +2.9727 ns at core_rst_n (flat 9.6484, model 12.6211)
   PASS output setup: 234 ports, largest model-flat difference +0.0017 ns at apb_prdata[9]
   PASS input hold: 217 ports, largest model-flat difference +0.0026 ns at scan_in[5]
   PASS output hold: 234 ports, largest model-flat difference -0.0013 ns at m_axi_wdata[19]

The input setup arcs other than ``core_rst_n`` and ``presetn`` lie within
3 ps at every corner of both databases (read from the comparison's tables);
R13's models had read up to 0.30 ns better than flat timing there. The bad
case (the slow model at ff) failed on every kind, as it must.

Trial on the slew misses (el)
-----------------------------

On a copy of the final database (3 threads, beside the run), the nine nets
with slew misses whose wire was longer than twice their pins' span plus
100 um (the four diode nets and five more) lost their 72 diodes and wires and
were routed again in one box guide each. The detailed route did not converge:
423 violations at iteration 0, then between 102 and 211 for 36 iterations,
when the trial was stopped. A box over a 500 um net through the bin table
gives the router no way round the congestion, as in R16. A first attempt
with ``repair_design -slew_margin 15 -cap_margin 15`` on the extracted
parasitics took slew misses from 130 to 82 on its estimate but changed 1,079
cells and rerouted 2,887 nets, and setup fell to -0.049 ns; it was stopped
before its route.

Trial on the slew misses (mb): buffers on the routed paths
----------------------------------------------------------

A second trial on a copy of the final database (12 threads, after the run)
split each of the nine detoured nets with one or two ``buf_8`` placed on its
own routed path, at the points where the path had run about 550 um since the
driver or the last split and where a row lies outside the macros' keep-out,
and put a ``buf_2`` 15 um down each of the two bank read-data nets that miss
capacitance. The split points come from the net's routes in the final DEF,
walked from the driver's pin to the load's. The diodes of those nets (74)
were removed first in a session of their own, 18 buffers were added,
legalized alone, and every new piece of net got the old net's guides plus a
box of two gcells round each new buffer. The detailed route converged
(456 86 69 9 9 0) and rerouted one clock net that it had ripped up
(125 1 0). ``repair_antennas`` then stopped with signal 11 in
RepairAntennas::setDiodeLoc (dbInst::getBBox), with and without an
incremental global route in the session, so the trial ran without it and
left 3 antenna violations. Extracted with the kit's decks:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - At ss
     - final database
     - trial mb
   * - slew misses (pins)
     - 130 (worst 0.905 ns)
     - 46 (worst 0.73 ns at split_buf_3/A, the one split of net17939, the rest within 0.07 ns)
   * - capacitance misses
     - 2
     - 0
   * - setup
     - +0.069 ns
     - -0.12 ns on 3 endpoints (DESC_LO addr0)
   * - antenna violations
     - 0
     - 3 (repair not run)

The split clears the diode nets and the bank read-data pins. The setup loss
is the trial's own doing: net26233, one of the nine, lies on the descriptor
address path (u_free_list.a1_mask[12] through place26234 and place26233 to
DESC_LO addr0[2]), and its two new ``buf_8`` add their delay to it (the
endpoint's worst path on the trial database; on the final database that path
starts at a1_mask[8] and crosses no split net). A split must therefore count the slack of the net it splits, and a
critical net that detours wants a shorter route rather than buffers.

A second pass (mb v2) left out the two nets whose driver had under 0.5 ns of
setup slack (net17939 0.19 ns, net26233 0.23 ns) and split the other seven
and the two read-data nets the same way. Its route converged again
(391 82 64 9 9 0, the clock net 125 1 0), and extracted:

.. code-block:: text

   worst slack max 0.11
   worst slack min 0.12
   setup endpoints failing: 0, hold endpoints failing: 0
   slew misses 49 (place17939/A and its two diodes 0.87 ns, place26233/A 0.60 ns,
     the rest within 0.07 ns), capacitance misses 0
   antenna violations 3 (the two read-data nets and split_net_6; repair not run)

``repair_antennas`` on the written v2 database, in a session of its own after
``remove_fillers``, stopped with the same signal 11 on those three nets, so
the crash is not the editing session's. Neither pass was signed off, and
neither is on the way to the final database.

Next
----

- Make trial mb v2 a scripted stage after the routed repair: split the routed
  paths of nets that miss slew, are longer than twice their span and have
  slack to spare, buffer the bank read-data pins that miss capacitance,
  find why ``repair_antennas`` crashes on the split nets (or place their
  diodes by hand), reroute the two critical
  detoured nets shorter, and upsize the drivers of the 40 or so pins left
  within 0.07 ns.
- Before routing, keep long two-pin nets off detours: the route stage's
  repair buffers by length (``repair_design -max_wire_length``), so that no
  net needs a string of diodes. The stage's post-antenna electrical pass needs
  a way round EST-0104 first.
