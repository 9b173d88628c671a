Runs
====

One row a run that decided something. Timing is at ss_100C_1v60 with 5% OCV and
0.4 ns setup uncertainty. The SRAMs have a typical Liberty only: up to R09 it
was derated by 10%, and from R10 on the slow and fast views are scaled from it
by the kit's cells (the plan's timing budget), so every slack that includes a
macro path is an estimate. Placed runs use ideal
clocks. Area is the standard-cell area after scan replacement with taps; the
seven macros add 1.617 mm2.

Correction: runs R03 to R06 were synthesised at CLASS_COUNT 56, not 72. The
RTL's default became 72 at R03, but the flow's configuration kept passing 56 as
a top parameter. The rows of those runs that say 72 describe the RTL, not the
netlist. R06's comparison with the RTL showed it (bin-table rows 56 to 71
registers that only the RTL has), and from R07 on the netlist takes the RTL's
default.

.. list-table::
   :header-rows: 1
   :widths: 8 16 14 10 10 9 9 8 16

   * - Run
     - What changed
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - R01
     - first synthesis, CLASS_COUNT 56, stock adder map
     - detailed placement
     - -1.55
     - -175.2
     - not run
     - not run
     - not run
     - 255,898
   * - R02
     - ABC area script, no adder map, -noabc
     - detailed placement
     - +1.53 (core_clk)
     - 0
     - not run
     - not run
     - not run
     - 270,423
   * - R03
     - CLASS_COUNT 72, one clear a cycle, eight-beat clear queue
     - detailed placement
     - +1.88 (core_clk)
     - 0
     - not run
     - not run
     - not run
     - 292,890

   * - R04
     - first clock tree, global route
     - global route, stopped
     - -3.69 (unrepaired route)
     - -36.8
     - -3.46
     - 21,005
     - not run
     - 292,890 plus tree and hold buffers

   * - R05
     - inverter trunk, gate copies, one bin-table gate level, routability-driven placement, lower adjustments, 90 um channel
     - global route
     - -5.38 (global-route parasitics)
     - -289.6
     - -0.05
     - 1,490
     - not run
     - 311,010 at global placement
   * - R06
     - first full pass, detailed route cut to three iterations
     - GDS and sign-off
     - -6.22 (extracted, ss)
     - -298
     - -0.065 (ff)
     - 1,490
     - 50,076 router violations, 17,190 shorts
     - 398,183
   * - R07
     - 72 classes (the flow had used 56), gate copies of 8, channel tap delay, no routability mode; whole ``make signoff`` from a clean checkout, detailed route cut to five iterations
     - GDS and sign-off (SIGNOFF FAIL)
     - -6.68 (extracted, ss)
     - -706
     - -0.22 (tt)
     - 20,133
     - 160,698 router violations, 46,865 shorts, 31,368 DRC errors
     - 441,660
   * - R08
     - band between the macro rows held to 520 um (die 2,344.8 x 1,465.5 um), scan stitched after global placement, hold repaired at tt too, antenna repair on the global route; detailed route cut to six iterations; routed repair stopped (DRT-1010)
     - GDS and sign-off (SIGNOFF FAIL on a pending row that covered nothing; see the record)
     - -4.449 (extracted, ss)
     - -66.6
     - -0.610 (ss)
     - 598
     - 53,176 router violations, 8,027 shorts, about 7,970 DRC errors
     - 438,950
   * - R09
     - global placement density 0.45 (from 0.62); twelve detailed-route iterations; one uninterrupted ``make signoff`` at e6748e5 from an empty build folder
     - GDS and sign-off, SIGNOFF OPEN (routing, antenna, drc, lvs, slack, clocks, electrical)
     - -0.885 (extracted, ss)
     - -3.29
     - -0.179 (tt)
     - 0
     - 2,789 router violations, 660 shorts, 488 DRC errors
     - 450,866
   * - R10
     - density 0.40 with a free site each side of every cell, nets over 400 um buffered, repair on the global route, tree balanced across taps, scaled SRAM views; twelve detailed-route iterations
     - GDS and sign-off, SIGNOFF FAIL (a stale clocks row; open: routing, antenna, drc, lvs, slack, electrical, die area)
     - -0.397 (extracted, ss)
     - -1.10
     - met (ss +0.377)
     - 0
     - 36 router violations, 11 shorts, 7 DRC errors
     - 479,795
   * - R11
     - two-row floorplan at its smallest die, 2,119.2 x 1,324.5 um, band 380 um, density 0.45; no tree, detailed route iteration 0 only (scratch)
     - detailed route, iteration 0
     - -1.49 (global route, ideal clocks)
     - -81.2
     - +0.05 (global route, ideal clocks)
     - 7,590
     - 105,558 router violations after iteration 0
     - 317,914 at the floorplan (32.25% of the rows)
   * - R12
     - QRING turned (MXR90) into the north-east corner, 241.5 um notch above the bin table, banks closed up for a 75 um AXI strip, R11's die; no tree (scratch)
     - global route (route stage stopped with DPL-0036)
     - -1.02 (global route, ideal clocks)
     - -3.00
     - +0.05 (global route, ideal clocks)
     - 1,302
     - not run
     - 318,145 at the floorplan (31.54% of the rows)
   * - R13
     - R10 with the detailed route to convergence (cap 64); one ``make signoff`` at ba529da from an empty build folder
     - GDS and sign-off, SIGNOFF FAIL (four stale pending rows; open: slack, electrical, die area)
     - -0.383 (extracted, ss)
     - -1.12
     - met (+0.118)
     - 0
     - 0 router violations, routing, antenna, DRC and LVS clean
     - 480,350
   * - R14
     - 83 MHz ECO, one round of sizing on a copy of R13's database (102 cells changed); the second round stopped with DRT-0206
     - ECO database and its sign-off, SIGNOFF FAIL (open east clock spine; open: slack, electrical, die area)
     - -0.181 (extracted, ss, 12.048 ns)
     - -0.745
     - met
     - 0
     - 1 open net (clktrunk_band_east_out), otherwise routing clean
     - 480,350 (R13) and the round's changes
   * - R15
     - trials of the routed repair on copies of R13's database: extraction at each corner with the kit's decks, repair on those SPEFs, guides of the rerouted nets, the east clock spine's open
     - routed repair (scratch folders)
     - -1.60 (t1, extracted, ss) after a repair whose rerouted nets detoured
     - -102.5
     - met
     - not run
     - 0 router violations (t1); t3, t4 and t5 judged at the first iterations
     - 480,350 (R13) and the repair's changes
   * - R16
     - one ``make signoff`` from an empty build folder with the routed repair on the way to the final database (7a891c4, moved to 0b1e08a before the repair)
     - routed repair's detailed route, stopped at iteration 43 (114 violations) after 3 h 47 min
     - +0.720 on the repair's estimates; R13's -0.383 up to it
     - 0 on the estimates
     - met (+0.107 on the estimates)
     - not read
     - R13's route bit for bit; the repair's route did not converge
     - 480,350 (R13) and 616 changed cells
   * - R17
     - one ``make signoff`` from an empty build folder (d7ac647; pending rows updated before each sign-off): route-stage repair on wire parasitics fitted to the kit's extraction, full global routes after each repair, routed repair on the way to the final database; 83 MHz rounds
     - both databases signed off to SIGNOFF OPEN (electrical and the die-area goal)
     - +0.069 at 80 MHz; +0.008 at 83 MHz after two rounds (68 cells)
     - 0
     - met (+0.120)
     - 0
     - 0 router violations, DRC and LVS clean at 80 MHz
     - 488,067
   * - R18
     - one ``make signoff`` from an empty build folder (c4a81b1, moved on to f06f1a3 before the new stage and restarted there; pending row updated before the sign-off): electrical repair of the routed database (``make drv``, one round, 201 cells); 83 MHz rounds sizing only, 0.15 ns margin (aed105b, ``make signoff-eco83`` after the buffering moves stopped with RSZ-0074)
     - both databases signed off to SIGNOFF OPEN (electrical and the die-area goal)
     - +0.083 at 80 MHz; +0.096 at 83 MHz after two rounds (117 cells)
     - 0
     - met (+0.120)
     - 0
     - 0 router violations, DRC and LVS clean at 80 MHz; slew misses at ss 130 to 17, capacitance 2 to 1
     - 488,750
   * - R19
     - one ``make signoff`` from an empty build folder at 9b02e32, the clone unchanged: the electrical repair selects again after its edits (three passes), counts macro outputs from 95% of their limit and keeps the guides of nets that antenna diodes change (209 cells); each 83 MHz round sizes up drivers over 0.485 ns after its setup repair
     - both databases signed off to SIGNOFF OPEN on the die-area goal alone
     - +0.088 at 80 MHz; +0.101 at 83 MHz after three rounds (128 cells)
     - 0
     - met (+0.120)
     - 0
     - 0 router violations, DRC and LVS clean on both; no slew, capacitance or fanout miss (worst slew 0.493 ns at ss)
     - 488,783
   * - R20
     - release 1.0: one ``make signoff`` from an empty build folder at 7c9c98e (inputs as R19), the hand-off views, ``signoff --release`` on both; then ``make signoff`` again at b050cd5 in that folder, with the own checks on the 83 MHz database
     - both databases bit for bit R19's, SIGNOFF OPEN on the die-area goal alone; ``--release`` fails on it
     - +0.088 at 80 MHz; +0.101 at 83 MHz after three rounds (128 cells)
     - 0
     - met (+0.120)
     - 0
     - 0 router violations, DRC and LVS clean on both; no slew, capacitance or fanout miss (worst slew 0.493 ns at ss)
     - 488,783
   * - R20 round 1
     - 83 MHz round on R20's 80 MHz database: sizing and pin swaps on the 10 failing endpoints, 8 drivers sized for slew; 71 cells touched, 166 nets rerouted
     - routed, extracted; equivalence and frozen table pass
     - -0.364 before, -0.092 after
     - -2.045 before, -0.092 after
     - met (+0.120)
     - 0
     - 0 router violations
     - 97 cells changed in all
   * - R20 round 2
     - sizing on DESC_LO ``addr0[6]``, 4 drivers sized for slew; 19 cells, 49 nets
     - routed, extracted; equivalence and frozen table pass
     - -0.092 before, -0.001 after
     - -0.092 before, -0.001 after
     - met (+0.120)
     - 0
     - 0 router violations
     - 122 cells changed in all
   * - R20 round 3
     - sizing on DESC_LO ``addr0[6]``; 12 cells, 31 nets
     - routed, extracted; whole sign-off run: SIGNOFF OPEN on the die-area goal alone
     - -0.001 before, +0.101 after
     - 0
     - met (+0.120)
     - 0
     - 0 router violations, DRC and LVS clean
     - 489,124 (130 cells changed in all, 128 by ``signoff``'s count)
   * - R21
     - cut table of nets across lines and gaps on the release placement and four smaller ones
     - placed (measurement only)
     -
     -
     -
     -
     -
     -
   * - R22 base
     - release floorplan re-run at 4 threads up to the route stage, as the candidates' baseline
     - route stage (global route, repair, diodes)
     - -0.32 after repair, -1.01 with diodes
     - -5.77, -6.42
     - met (+0.11)
     - 0
     - not routed
     -
   * - R22 candidates at 2.807 mm2
     - two_rows, qring_east, qring_east_d45, qring_west, qring_west_d45 on R11's die
     - first global route
     - -4.30 to -10.62 before repair
     -
     -
     - 10,973 to 50,747
     - not routed
     -
   * - R22 qring_west_g125_d45
     - QRING in the north-west corner, side gaps 125 um, 3.222 mm2, density 0.45 without padding
     - route stage
     - -0.64 after repair and with diodes
     - -12.12, -13.46
     - met (+0.07)
     - 0
     - not routed
     -
   * - R23
     - make signoff with qring_west_g125_d45 as the default floorplan (3.222 mm2), on a clone
     - detailed route, stopped in its ninth iteration
     - -0.64 at the route stage
     - -13.46
     - met (+0.07)
     - 0
     - 9,640 router violations after iteration 7 (R20: 694)
     -
   * - R24
     - probe of R23's router violations; make signoff with the bin table's logic padded by one site and a legalizer reach of 500 by 450 um (qring_west_g125_d45_l1r, 3.222 mm2), on a clone; route-stage trials with other global-route adjustments, every cell padded, and density caps (record)
     - detailed route, stopped after its sixth iteration
     - -0.49 after the route stage's repair, -4.70 with the diodes
     - -22.58
     - met (+0.09)
     - 0
     - 11,804 router violations after iteration 5 (R23: 11,975; R20: 1,372)
     -
   * - R25
     - the bin table's shared read (RTL candidate, variants A and B, patch in runs/patches) on qring_west_g125_d45 (3.222 mm2): trials, and make signoff of each variant on a clone; two trials of QRING's turned pins on track (record)
     - detailed route, both passes stopped in their routed repair
     - A: +0.523 on extracted parasitics before the routed repair; B: -0.290
     - A: 0; B: -0.29
     - A: -0.010 (1 endpoint); B: +0.041
     - 0
     - about 120 router violations after 65 iterations in both, 110 and 111 of them on QRING's turned data pins (R20: 0)
     - A: 257,886; B: 251,112 (synthesis)
   * - R26
     - R25's variant A on qring_west_g125_d45 with a met4 track 0.145 um inside QRING's port-0 face and via3 rotated; then also resistance-aware global routes for the channel's clock splitter; make signoff on a clone, twice (record)
     - first attempt stopped in detailed route; second in the routed repair
     - first: -0.50 after the route stage's repair (latest sink 3.909 ns); second: -0.49 there (3.437 ns), +0.074 extracted before the routed repair
     - second: -11.45 after the route stage; 0 extracted
     - met (+0.094)
     - 0
     - 44 router violations after 64 iterations, all at QRING's port-0 face (met4 along the face)
     - 257,886 (synthesis)
   * - R27
     - R26 with met4 obstructions between the pins of QRING's port-0 face; make signoff on a clone from R26's route stage; a trial with obstructions on port 1's face (record)
     - routed repair, stopped in its clock-net route
     - +0.076 extracted before the routed repair (core_clk +0.49)
     - 0
     - met (+0.093)
     - 0
     - 1 router violation from iteration 14 on, at port 1's addr1[1]; antenna repair therefore skipped (85 nets)
     - 257,886 (synthesis)
   * - R28
     - R27 with met4 obstructions on both of QRING's side faces (the candidate: main with the two patches of runs/patches); CI on its commit; make signoff on a clone from R27's route stage (record)
     - routed repair: stopped on a flow fault after its third clock-net route; with the fix it finished (extraction after it when recorded)
     - +0.066 extracted before the routed repair (core_clk +0.48)
     - 0
     - met (+0.091)
     - 0
     - 0 router violations after iteration 26, 0 antenna violations after two repair rounds
     - 257,886 (synthesis)
   * - R29
     - the mended RTL (7809db3: four-clear AW and W queues, RETRY while POOL_COUNT <= RING_COUNT) from an empty build folder with main's flow; routed repair as before (record)
     - routed repair, extracted; stopped in the electrical repair
     - -1.18 before the routed repair, -1.07 after (``u_painter.command_dropped``, two nets in the painter channel detoured through the band and buffered along it)
     - -1.42 before, -1.07 after
     - met (+0.103)
     - 0
     - 0 router violations after iteration 13, 0 antenna violations after three rounds
     - 266,939 (synthesis)
   * - R29 routed repair
     - the routed repair removes buffer chains laid along global-route detours (16 chains, 65 buffers, all in the painter channel) and keeps the route's guides for nets that cross a macro (3a28d73, 37352e2)
     - routed repair's antenna route, stopped at the landing
     - +0.414 on placement estimates after the repair (no extraction reached)
     - 0 (estimate)
     - met (+0.097, estimate)
     - 0
     - 0 router violations after iteration 15; 11 antenna nets, their route at 82 violations when stopped (the third attempt had left a met2 short through BANK1 after 64 iterations)
     - not measured
   * - R29 first sign-off
     - the same at 1f84bcc, run on to sign-off (record)
     - sign-off at 80 MHz: failed on electrical alone (11 pins over 0.5 ns at ss, worst 0.891 ns behind a buffer that the electrical repair put beside a driver with a 2 mm detour); stopped in the first 83 MHz round
     - +0.009 (sign-off)
     - 0
     - met (+0.101 at ff)
     - 0
     - DRC, LVS, antenna and routing pass
     - not measured
   * - R29 80 MHz
     - the electrical repair buffers beside a driver at its largest from 0.15 ns of slack, buffers a net that it cannot split, and reroutes a detoured net whose driver cannot grow in a box over its pins (293c057; the variant that boxed every detoured net, d7e9881, was stopped at 172 violations after iteration 16)
     - sign-off at 80 MHz: SIGNOFF OPEN on the die-area goal alone, own checks pass (latest clock sink 3.321 ns), 80 MHz views built, read back and compared (the resets miss)
     - +0.010 (sign-off)
     - 0
     - met (+0.102 at ff)
     - 0
     - DRC, LVS, antenna and routing pass
     - 403,349 (cells and taps, 28.28% of the placeable core)
   * - R29 round 1
     - 83 MHz round on R29's 80 MHz database (f25c55a, after make drv at main gave drv.odb bit for bit): sizing and pin swaps, 7 drivers sized for slew; 142 cells touched, 336 nets rerouted; setup met after it, so the rounds stopped
     - routed (0 violations after iteration 43), extracted; equivalence and frozen table pass; whole sign-off run: SIGNOFF OPEN on the die-area goal alone; own checks pass (latest clock sink 3.310 ns)
     - -0.442 before, +0.015 after (sign-off; DESC_LO ``addr0[3]``)
     - -4.470 before, 0 after
     - met (+0.102 at ff)
     - 0
     - DRC, LVS, antenna and routing pass
     - 216 cells changed (207 by ``signoff``'s count)

Bench runs on the RTL are recorded in `b01_first_bench`_ and
`b02_event_pulse_resets`_.

.. _b01_first_bench: b01_first_bench.rst
.. _b02_event_pulse_resets: b02_event_pulse_resets.rst

Records: `r01_first_synthesis.rst <r01_first_synthesis.rst>`_,
`r02_fast_adders.rst <r02_fast_adders.rst>`_,
`r03_class_count_72.rst <r03_class_count_72.rst>`_,
`r04_clock_tree_trial.rst <r04_clock_tree_trial.rst>`_,
`r05_trunk_and_congestion.rst <r05_trunk_and_congestion.rst>`_,
`r06_first_full_pass.rst <r06_first_full_pass.rst>`_,
`r07_signoff_72_classes.rst <r07_signoff_72_classes.rst>`_,
`r08_band_and_repair.rst <r08_band_and_repair.rst>`_,
`r09_density_045.rst <r09_density_045.rst>`_,
`r10_bin_table_clump.rst <r10_bin_table_clump.rst>`_,
`r11_outline_band.rst <r11_outline_band.rst>`_,
`r12_outline_turned_qring.rst <r12_outline_turned_qring.rst>`_,
`r13_converged_route.rst <r13_converged_route.rst>`_,
`r14_eco83_round.rst <r14_eco83_round.rst>`_,
`r15_routed_repair_trials.rst <r15_routed_repair_trials.rst>`_,
`r16_routed_repair_run.rst <r16_routed_repair_run.rst>`_,
`r17_fitted_parasitics.rst <r17_fitted_parasitics.rst>`_,
`r18_electrical_repair.rst <r18_electrical_repair.rst>`_,
`r19_electrical_closure.rst <r19_electrical_closure.rst>`_,
`r20_release.rst <r20_release.rst>`_,
`r21_cut_table.rst <r21_cut_table.rst>`_,
`r22_outline_candidates.rst <r22_outline_candidates.rst>`_,
`r23_outline_full_pass.rst <r23_outline_full_pass.rst>`_,
`r24_bin_table_padding.rst <r24_bin_table_padding.rst>`_,
`r25_bin_table_shared_read.rst <r25_bin_table_shared_read.rst>`_,
`r26_qring_pin_access.rst <r26_qring_pin_access.rst>`_,
`r27_qring_face_obstructions.rst <r27_qring_face_obstructions.rst>`_,
`r28_candidate_pass.rst <r28_candidate_pass.rst>`_,
`r29_function_mends.rst <r29_function_mends.rst>`_,
`b01_first_bench.rst <b01_first_bench.rst>`_,
`b02_event_pulse_resets.rst <b02_event_pulse_resets.rst>`_.
