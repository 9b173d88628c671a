R20: release 1.0
================

R20 is the run of release 1.0. It ran in a fresh clone with an empty build
folder, next to the locked limits, in two parts, and nothing in the clone
changed while either part ran:

- at commit 7c9c98e, whose flow inputs are those of R19 (9b02e32), from
  02:33 (UTC) on 2026-12-26: ``make signoff RECORD=1 JOBS=12``, then
  ``make handoff``, ``make handoff-check``, ``make handoff-compare``,
  ``signoff run --release`` on both configurations, the layout picture, and
  ``make model`` beside the sign-off;
- at commit b050cd5 in the same folder, from 05:52 to 06:27: ``make signoff
  RECORD=1 JOBS=12`` again. That commit adds the own checks on the 83 MHz
  database (``make own-checks-eco83``) and the figures of the pending
  utilization row, and changes no input of any stage.

No design or flow change
------------------------

R20 changes nothing in the design or the flow. It rebuilds both databases
from the RTL at the release's inputs and shows that the flow repeats itself:
every stage gave R19's result bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - File (sha1, first 12 digits)
     - R19
     - R20
   * - synth.v
     - f86c52b31a24
     - f86c52b31a24
   * - floorplan.odb, place.odb
     - 360a3eaae4d1, 901c3751cd6b
     - the same
   * - cts.odb, route.odb
     - 656b66144dd6, 1e0c33453673
     - the same
   * - eco.odb, drv.odb, final.odb
     - 77a9b33cccdc, 40f7c7c87ae7, 68faae1bd7f0
     - the same
   * - 83 MHz round1.odb, round2.odb, final.odb
     - 39bbaec0c4bd, ee6debaca774, 592f25ed16d6
     - the same

The two final.gds files differ only in the library's time stamp: KLayout's
LayoutDiff finds their 499 cells equal. The sign-off figures of both
databases (report.json) are R19's, but for the RTL simulation's run time.

The first part took 2 hours 32 minutes for ``make signoff``: synthesis to the
global route by 02:45, detailed route to 03:25, routed repair to 03:49,
electrical repair to 04:07, GDS 04:08, the 80 MHz sign-off and own checks to
04:24, three 83 MHz rounds to 04:48 and their sign-off to 05:06.

Sign-off at 80 MHz
------------------

.. code-block:: text

   PASS  slack        setup/func/ss_100C_1v60 0.08779 ns, u_free_list.a1_mask[8]$_DFF_P_/Q to u_free_list.u_desc_lo.u_macro/addr0[2]
                      hold/func/ff_n40C_1v95 0.12043 ns
   PASS  electrical   slew/func/ss_100C_1v60: 0 pins over; worst _40670_/Y 0.493 ns (at most 0.5)
                      capacitance/func/ss_100C_1v60: 0 pins over; worst u_quarantine.u_qring.u_macro/dout0[4] 25.89 fF (at most 27.56)
   PASS  clocks       port_skew/func/ss_100C_1v60/core_clk 0.14305 ns, 0 of 536 port registers over; slew/func/tt_025C_1v80 131.7 ps
   PASS  ir           drop/VPWR 0.035833 %, drop/VGND 0.038889 %
   PASS  lock, design, size, structure, bench, grid, crossings, equiv, antenna, parasitics, placement, corners,
         macros, coverage, constrained, sdc, exceptions, routing, power, rtl, mutants, lvs, gatesim, drc
   OPEN  goals        3 of 4 items passed (die_area_um2 3.4363e+06, at most 2.43e+06)
   SIGNOFF OPEN bintulu_hae (not signed off): 28 passed; open: goals;
     not applicable: frozen, rebuilt, levels, faults, record

Own checks: floorplan 18 passed and 1 open (utilization 27.68%, listed);
latest core_clk sink 3.358 ns, mean 3.042 ns, and the bad case fails as it
must; eight scan chains flushed; four-state start-up clean.

83 MHz rounds
-------------

Each round starts from the extraction of the previous database at ss and ff,
and ends with an incremental route, ``signoff run --only equiv,frozen`` on its
database (SIGNOFF PARTIAL, both checks passed) and a new extraction. The
whole ``signoff`` run judges the last round's database. The rounds'
databases and reports were R19's.

.. list-table::
   :header-rows: 1
   :widths: 8 30 34 28

   * - Round
     - Setup at ss, extracted, before and after
     - Changes
     - Route and check
   * - 1
     - -0.364 ns on 10 endpoints (TNS -2.045 ns), worst DESC_LO ``addr0[2]``;
       after: -0.092 ns on ``addr0[6]`` alone
     - three sizing and pin-swap calls to +0.036 ns on the estimate; 8
       drivers sized for slew; 71 cells touched, 166 nets rerouted; 97 cells
       changed in all (63 resized, 1 added, 33 moved)
     - 0 violations, 7.4 minutes for the round; equivalence and frozen pass
   * - 2
     - -0.092 ns on ``addr0[6]``; after: -0.001 ns on it
     - two calls to +0.052 ns; 4 drivers sized for slew; 19 cells, 49 nets;
       122 in all
     - 0 violations, 7.4 minutes for the round; equivalence and frozen pass
   * - 3
     - -0.001 ns on ``addr0[6]``; after: +0.101 ns, no endpoint failing
     - three calls to +0.156 ns; no driver over 0.485 ns but ``_40670_``, at
       its family's largest; 12 cells, 31 nets; 130 in all (82 resized,
       2 added, 46 moved)
     - 0 violations, 5.5 minutes for the round; equivalence and frozen pass, then the
       whole run below

The paths before the first round, from round1.txt:

.. code-block:: text

   u_free_list.u_desc_lo.u_macro/addr0[2] (sky130_sram_2kbyte_1rw1r_32x512_8)   14.27   14.63   -0.36 (VIOLATED)
   u_free_list.u_desc_lo.u_macro/addr0[6] (sky130_sram_2kbyte_1rw1r_32x512_8)   14.27   14.60   -0.33 (VIOLATED)
   u_free_list.u_desc_lo.u_macro/addr0[4] (sky130_sram_2kbyte_1rw1r_32x512_8)   14.27   14.59   -0.32 (VIOLATED)
   u_painter.command_dropped$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrbp_2)          13.65   13.90   -0.25 (VIOLATED)
   u_free_list.u_desc_lo.u_macro/addr0[0] (sky130_sram_2kbyte_1rw1r_32x512_8)   14.27   14.46   -0.20 (VIOLATED)
   ... 5 more DESC_LO addr0 bits, -0.17 to -0.05

and after the last, from round3.txt (extracted):

.. code-block:: text

   setup at ss_100C_1v60: worst 0.101 ns, total 0.000 ns, 0 endpoints failing
   hold: worst 0.120 ns

The estimate read 0.128, 0.053 and 0.055 ns better than the extraction in the
three rounds, as in R19.

.. code-block:: text

   PASS  slack        setup/func/ss_100C_1v60 0.10052 ns (a1_mask[8] to DESC_LO addr0[6]); hold/func/ff_n40C_1v95 0.12036 ns
   PASS  electrical   slew/func/ss_100C_1v60: 0 pins over; worst _40670_/Y 0.493 ns
                      capacitance/func/ss_100C_1v60: 0 pins over; worst u_quarantine.u_qring.u_macro/dout0[4] 25.89 fF
   PASS  frozen       7 of 7 items passed
   PASS  clocks       port_skew/func/ss_100C_1v60/core_clk 0.14478 ns; slew/func/tt_025C_1v80 131.7 ps
   PASS  ir           drop/VPWR 0.036278 %, drop/VGND 0.039444 %
   OPEN  goals        5 of 6 items passed (die_area_um2 3.4363e+06, at most 2.43e+06; eco_changed_cells 128, at most 1000)
   SIGNOFF OPEN bintulu_hae_eco83 (not signed off): 29 passed; open: goals;
     not applicable: rebuilt, levels, faults, record
   PASS clock_latency: 5879 sinks of core_clk at ss_100C_1v60: mean 3.043 ns, latest 3.358 ns, 0 over 3.5 ns

In this part the 83 MHz database got the insertion check alone of the own
checks. The scan shift was then run on it by hand (``tests/scan_shift.sh`` on
its final.odb and stitching report, at 7c9c98e): eight chains flushed in
27 seconds. The equivalence check compares the functional mode only
(``scan_en`` and ``scan_mode`` at 0, ``scan_out`` not compared), so the
chains needed a check of their own. The second part runs every own check on
both databases.

Hand-off views
--------------

``make handoff`` (05:06 to 05:15) and ``make handoff-check`` (05:16) passed
on both databases: the abstract (568 signal pins, VPWR and VGND on met5,
obstructions on met1 to met4), the netlist, the three Liberty models (568
pins each), the two SDC files and the three SPEF files read in OpenROAD with
no warning, the GDS read in KLayout (one top cell, 2,344.8 x 1,465.5 um as the
abstract, 188 masters all with shapes, the seven SRAMs), and the cut model of
the bad case refused (STA-0164) as it must be. R19's record said that the
SPEF files were only checked present; its log shows them read as well.

The abstract, netlist, Liberty models and SDC files are R19's bit for bit.
The SPEF files differ from R19's in their date line only, and LayoutDiff
finds the GDS files equal (and finds the 80 MHz and 83 MHz files different).

``make handoff-compare`` (4.6 minutes) ended with status 2, failing on the
input setup of the two reset inputs at every corner of both databases, as in
R19. Each port's slacks were read from the comparison's tables:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Model minus flat (both databases)
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``core_rst_n``, setup
     - +2.974 ns
     - +1.660 ns
     - +1.098 ns
   * - ``presetn``, setup
     - +1.065 ns
     - +0.572 ns
     - +0.374 ns
   * - every other port, setup
     - within 2.9 ps
     - within 2.1 ps
     - within 1.4 ps
   * - every port, hold
     - within 2.6 ps
     - within 1.0 ps
     - within 0.8 ps

The bad case (the 80 MHz database at ff on the slow corner's model) failed on
every kind of arc, as it must.

Release bars
------------

``signoff run --release`` on each configuration (05:21 to 05:51, 12 cores)
applies the release bars, under which an open item fails:

.. code-block:: text

   FAIL  goals        3 of 4 items passed
         fail die_area_um2: 3.4363e+06 (at most 2.43e+06) [open: 3,436,304 um2 (2,344.8 x 1,465.5 um) against 2,430,000 um2 ...]
   PASS  record       23 of 23 items passed
   SIGNOFF FAIL bintulu_hae (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

   FAIL  goals        5 of 6 items passed
   SIGNOFF FAIL bintulu_hae_eco83 (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

Every other check passed in both, the record check among them (the figures
in runs/signoff.csv are this run's). The die-area goal is the one bar that
release 1.0 does not meet.

The layout picture (runs/images/r20_final.png) is R19's byte for byte.
``make model`` (1.5 minutes, beside the sign-off) ended its ten runs as
expected: both models pass, seven variants with a protection removed give
their counterexamples, and the safety-only variant without next-edge
forwarding passes.

Second part: sign-off at b050cd5
--------------------------------

``make signoff RECORD=1 JOBS=12`` at b050cd5 found every stage up to date and
ran the two sign-off runs and the own checks on both databases (35 minutes).
Both sign-off runs gave the first part's verdicts and figures, but for the
RTL simulation's run time, and runs/signoff.csv came out unchanged.

.. code-block:: text

   SIGNOFF OPEN bintulu_hae (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN bintulu_hae_eco83 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

Own checks on the 83 MHz database (build/own_checks_eco83):

.. code-block:: text

   PASS floorplan: 18 passed, 1 open, 0 failed
   OPEN utilization: 27.69% of the placeable core (cells and taps 394914 um2 over 1426170 um2 of rows) (listed in signoff/pending)
   PASS clock_latency: 5879 sinks of core_clk at ss_100C_1v60: mean 3.043 ns, latest 3.358 ns, SRAM clock pins up to 3.266 ns, 0 over 3.5 ns
   PASS clock_latency.bad: fails on its bad input as it must
   PASS scan_shift: 8 chains passed
   PASS scan_shift.bad: each bad case fails as it must
   PASS four_state: VERDICT PASS four_state (rtl)
   PASS four_state.bad: VERDICT PASS four_state bad cases (rtl)

The 80 MHz database's own checks gave the first part's results.

What was not run
----------------

- No ``make signoff`` from an empty build folder ran at b050cd5 itself. The
  databases come from the first part at 7c9c98e, and no stage's input
  differs between the two commits.
- The 83 MHz rounds 1 and 2 were checked for equivalence and the frozen table
  only; the whole ``signoff`` run judges the final round's database.
- The hand-off views were not built again in the second part, since neither
  their inputs nor the databases changed.
