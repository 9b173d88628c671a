R25: the bin table's shared read on 3.222 mm2
=============================================

R24 put 62% of the router's violations on 3.222 mm2 in one 200 um square of
the bin table's read trees, and found about 1,100 of the square's 2,936 logic
cells in the push's link read and about 900 in the bin-info register's read.
This run changes the bin table's reads in the RTL, after a design review of
the changed plan, and runs the result on that die. The RTL change is not on
main: it stays a candidate until a full pass passes, and the patch of
variant A, with its plan text, checks and floorplan default, is
runs/patches/r25_shared_read.patch.

Change
------

* The pop read (found class to the descriptor address) is unchanged, and
  nothing is added between ``a1_mask`` and either descriptor macro's
  ``addr0``.
* One shared read, selected by the push's class in a push cycle and by
  ``BIN_SELECT`` otherwise, gives the push's link (DESC_HI ``din0``) and the
  head of the bin-info register. Every head row feeds two read trees instead
  of three (variant A).
* Variant B also takes the push's new count from the shared read (plus one,
  or one for an empty class), so the rows share one incrementer, whose
  output runs on ten nets to all 72 count rows.
* The bin-info register holds in a push cycle. Pushes never come in two
  cycles in a row, so it is the count, head and tail of one cycle and at
  most two cycles behind the bins. An assertion in the bin table
  (``push_spacing``) checks the spacing in every testbench run.

Synthesis of the bin table alone at 72 classes (Yosys, the kit's typical
cells): 10,800 cells for release 1.0, 10,159 for variant A, 9,505 for
variant B. The whole block, from the flow's synthesis:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Netlist
     - logic
     - buffers
     - clock gates
     - cell area um2
   * - release 1.0 (R20)
     - 33,239
     - 1,584
     - 268
     - 261,612
   * - variant A
     - 32,649
     - 1,514
     - 269
     - 257,886
   * - variant B
     - 31,307
     - 1,498
     - 269
     - 251,112

The one more clock gate is the bin-info register's hold (28 flops), which
synthesis turns into a gate as it does every enable of four or more flops.

Review and checks
-----------------

The changed plan was reviewed against the requirements by two reviewers who
had only the requirements, the plan and the interface description. Their
findings are B1 to B9 and C1 to C10 of the design review, each with its
check. Both took a release push to be able to neighbour a split push, which
the free list's release load already excludes (no request from the request
register to A3 and no push waiting); the plan now says so, and the
assertion covers it. B4 and C6 asked for the wire saving to be measured,
which the trials below did, and they chose variant A.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check (on the RTL)
     - variant A
     - variant B
   * - ``signoff run --only lock,design,bench,coverage,mutants``
     - pass: 11 of 11 bench runs, lines 99.4%, branches 98.4%, mutants 30 of
       30 and 20 of 20
     - pass: the same figures
   * - bench figures
     - op_interval_cycles 2, sweep 16,718 cycles with 328 conflicts, 64.043
       cycles a free (release 1.0's)
     - the same
   * - ``tests/bin_table_equiv.sh``
     - proven, 2,520 points; bad case refuted (28 unproven)
     - proven, 2,510 points; bad case refuted (28 unproven)

``tests/bin_table_equiv.sh`` proves the candidate's bin table equal to
release 1.0's (Yosys ``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct -seq 2``, every register and output matched by name), with
release 1.0's bin-info register given the hold in push cycles and the
candidate's link masked outside push cycles, where DESC_HI does not take it.
So the change alters nothing else in any cycle. Its bad case, release 1.0's
table without the hold, leaves the 28 bin-info bits unproven, as it must.
``tests/cases/push_spacing_bad_tb.sv`` drives two pushes in a row into the
bin table, and Verilator stops at the assertion. Icarus, which the
four-state check uses, skips the concurrent assertion with a warning and
still compiles the RTL.

Trials on the 3.222 mm2 die
---------------------------

Both variants ran from synthesis to the route stage on outline
qring_west_g125_d45 (R23's die and settings), and then in detailed routing,
against the release netlist on the same outline (R22 and R23):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Route stage
     - release netlist
     - variant A
     - variant B
   * - nets across x 1,400 um (band)
     - 1,374
     - 1,019
     - 1,148
   * - nets across x 1,600 um
     - 1,061
     - 653
     - 704
   * - global route overflow
     - 0
     - 0
     - 0
   * - first global route's wire
     - 3.59 m
     - 3.00 m
     - 3.08 m
   * - worst slack at 12.5 ns on the last global route (``make outline-report``)
     - -1.17 ns (TNS -13.75)
     - -0.16 ns (TNS -0.16)
     - -0.70 ns (TNS -102.09)

Variant B's worst paths there are the ``scan_en`` budget into a sweeper
bank's scan pins (-0.70 ns) and the painter's ``command_dropped``
(-0.63 ns), neither in the bin table. Its new push path shows at a count row
(-0.07 ns) and at the bin-info register (-0.21 ns). Variant A's worst is
DESC_HI ``din0`` (-0.16 ns), the link.

Router violations after each iteration (the first iteration's count did not
depend on the thread count in either variant):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Iteration
     - variant A
     - variant B
     - R23 (release netlist)
     - R20 (release 1.0)
   * - 0
     - 39,879
     - 43,080
     - 62,889
     - 49,332
   * - 1
     - 29,568
     - 32,254
     - 49,904
     - 33,965
   * - 2
     - 28,107
     - 29,612
     - 49,372
     - 30,909
   * - 3
     - 6,749
     - 8,139
     - 21,984
     - 7,422
   * - 4
     - 1,689
     - 3,195
     - 14,984
     - 2,208
   * - 5
     - 590
     - 1,760
     - 11,975
     - 1,372
   * - 10
     - 126
     - 264
     -
     - 103

Both variants route like release 1.0 on a die 6.2% smaller, where the
release netlist stayed at three to eight times its counts. Variant A is
ahead of B from the first iteration, as B4 expected: the shared
incrementer's ten nets of 72 loads cost more wire than its 650 cells saved.
After B's iteration 3 (a trial at 8 threads, table in
runs/cuts/r25_trial_b_violations.txt) the densest 100 um window holds 662
markers, against 2,676 in R24's probe after R23's iteration 4.

Full passes and the last violations
-----------------------------------

``make signoff RECORD=1`` ran for each variant in a fresh clone with an
empty build folder, at the flow's 12 threads: variant B at commit 30b0640
(main's 604440c with the bin table's change and ``flow/settings.tcl``
switched to outline qring_west_g125_d45), variant A at commit 401a77b (the
same with variant A's bin table). Neither commit is on main. Both repeated
their trials' route stages exactly (the same global-route wire and the same
router counts), and in both the detailed route stopped falling at about 120
markers near its twelfth iteration and ended its 65 there:

.. code-block:: text

   variant B, iterations 9 to 16:  489 264 188 156 138 133 133 133;  60 to 64: 124 123 120 120 120
   variant A, iterations 9 to 16:  149 126 122 122 122 122 122 120;  60 to 64: 125 125 125 125 122

The flow's routed repair then read, on extracted parasitics of the
detail-route databases at 12.5 ns and the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Before the routed repair
     - variant A
     - variant B
     - R20 (release 1.0)
   * - setup
     - +0.523 ns, none failing
     - -0.290 ns, 1 endpoint
     - -0.144 ns, 2 endpoints
   * - hold
     - -0.010 ns, 1 endpoint
     - +0.041 ns
     - +0.120 ns
   * - slew and capacitance misses
     - 232 and 4
     - 376 and 1
     - 540 and 2

Variant A starts the routed repair with more setup margin than release 1.0
had at any point. Both passes were stopped in the routed repair's reroute,
which stood at 123 markers (A) and 136 (B) on the same pins, since neither
database could pass the routing check with them. No ``signoff`` run, own
check, ECO round or hand-off view was made on either.

.. image:: images/r25_detail_route.png

Variant A's detail-route database: QRING turned in the north-west corner,
the notch of rows between DESC_LO and DESC_HI, and the band's routing
spread under the notch and DESC_LO, where R24's square of violations lay.

QRING's turned pins
-------------------

Both passes' last markers lie on QRING's turned data pins. Of variant B's
120, 111 name ``u_quarantine.u_qring.u_macro`` and one of its port-0 nets
(``din0`` and ``dout0``), and 117 lie in the strip x 400 to 450 um, y 750 to
1,350 um, along the macro's east face (variant A: 110 and 120 of 122, the same
strip). They are met4 and met3 spacing to the macro's own shapes, 0.23 um
wide, at x 438.46 to 438.69 um:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_quarantine.u_qring.u_macro net:u_quarantine.u_qring.macro_dout0\[5\]
       bbox = (438.4600, 918.7900) - (438.6900, 919.8500) on Layer met4

In R0 each data pin is a met4 stub 0.38 um wide and 1.06 um deep on the
south face, which a met4 wire reaches from below along its length, as on
DESC_LO and DESC_HI. Turned, the stub lies 1.06 um along x and 0.38 um in y
on the east face, and met4 runs vertically, so the router must come in on
met3 and drop a via. The LEF obstructs met3 in a strip 0.62 to 0.76 um inside
that face (``RECT 4.16 0.62 678.94 0.76`` in R0), so a via's met3 (0.38 um
wide) must be centred within 0.13 um of the face to keep its 0.3 um spacing.
On R25's floorplan the pins' centres lay half a met3 pitch off the met3
tracks (the foot is set by the met5 strap over the ring), and the nearest
met4 tracks crossed the stub 0.70 um inside the face and ran 0.22 um outside
it, so the router placed its vias off track, 0.24 um inside the face, where
their met3 is 0.19 um from the strip (net ``net17269``, ``din0[24]``: a
met3 wire ending in ``M3M4_PR`` at x 438.84 um).

Three floorplan trials on variant A (outline qring_west_g125_d45 at 8, 10
and 12 threads, the route stage and up to 17 router iterations):

* QRING's foot 0.34 um lower, so that the stubs' centres lie on met3
  tracks. The met5 strap then missed the ring's vccd1 side and pdn.tcl gave
  it a ring strap of its own (20 vias), with both supplies connected. After
  the router's iteration 16: 84 markers, 82 of them still on QRING's east
  face (without the move: 120 after iteration 16, the same strip).
* Also 0.28 um east, which puts a met4 track 0.06 um inside the face, where
  the via's met3 clears the strip. After iteration 9: 191 markers, 25 on
  QRING (the first trial: 203 and 84). After iteration 15: 51, every one of
  them met4 at QRING: 48 ``NS Metal`` on the port-0 stubs' vias and 3
  spacing on the macro's west face. We read the ``NS Metal`` markers as the
  via's met4 (0.33 um) overlapping the stub by 0.225 um only, under met4's
  width of 0.3 um. If so, the window for a via is 0.135 to 0.16 um inside
  the face, and only with its met3 drawn 0.32 um along the face.
* A met4 track 0.145 um inside the face (QRING 0.365 um east of its first
  place), at 12 threads. After iteration 16: 86 markers, 69 of them spacing
  and shorts at QRING's face. The router kept its ``M3M4_PR`` via, whose
  met3 runs 0.38 um along the face and then comes 0.285 um from the strip.
  With that via the two rules cannot both be met, so the second trial's
  moves stay in the flow and the last markers at QRING are open.

The three trials' router counts (variant A, outline qring_west_g125_d45):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Iteration
     - no move (full pass)
     - on met3 tracks
     - and a met4 track at 0.06 um
     - and at 0.145 um
   * - 5
     - 590
     - 897
     - 850
     - 1,326
   * - 10
     - 126
     - 105
     - 64
     - 281
   * - 15
     - 122 (110 on QRING at the end)
     - 85
     - 51 (all on QRING)
     - 110 (86 after iteration 16, 69 on QRING)

The second trial's moves stay in ``flow/scripts/arrangement_turned.tcl``,
which only the turned outlines use; release 1.0's floorplan does not
change. What the moves do to the rest of the layout (the channel beside
QRING is 0.28 um narrower, and pdn.tcl gives the vccd1 side its own met5
strap, with both supplies connected) was checked in the floorplan logs
only, and no stage after the detailed route ran on these floorplans.

Not run or not checked
----------------------

* No database of either variant reached ``signoff``, the own checks, the
  83 MHz rounds or the hand-off views.
* The directed tests that B1 to B3 asked for were not written, since the
  testbench is locked for this work; the proof stands in for them.
* The reading of ``NS Metal`` as too small an overlap of the via's met4 on
  the stub comes from the geometry, not from the router's rule text.
* Scan through the bin-info register's new clock gate was not simulated.
* The rotated via (met3 0.32 um along the face), which would fit the
  window, was not offered to the router.
