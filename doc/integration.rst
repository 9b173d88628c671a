Bintulu-HAE integration
=======================

Bintulu-HAE is one hard block, ``bintulu_hae``, placed between the CPU, the
tagged-SRAM controller and the APB bus. Its ports and registers are specified
in the interface description, and its floorplan, clocking and resets in the
specification. Two databases are delivered: the 80 MHz one, which ships with
the first stepping, and the 83 MHz one reached from it by timing ECO. Both have
the same outline, pins, grid and function.

The databases described here are those of run R29, of the RTL at commit
7809db3 (the tag-clear queue of the specification's Sweep pass and the
descriptor rule of its Retry and error section). They replace release 1.0's
(commit dcf725e, run R20), whose RTL has the two bugs that 7809db3 mends.

Neither database is signed off. Both end SIGNOFF OPEN in run R29 (the record
of run R29 and the sign-off table of runs) on the die-area goal alone: setup,
hold, slew, capacitance, routing, DRC, LVS, clocks and IR drop are met on
both. Figures marked R29 come from that run's 80 MHz sign-off, the 83 MHz ones
from its ECO round and that database's sign-off.

Parameters
----------

``HEAP_BASE`` (default ``32'h2004_0000``, 256 KB aligned) must equal the
address of the heap in the chip's memory map, and the heap must lie in the
tagged SRAM behind the controller. ``CLASS_COUNT`` does not change any port.
Software can read both parameters from the ``CONFIG`` register.

Abstract
--------

The block is 2,344.8 x 1,465.5 um. Its signal pins sit on the edges facing
the logic they connect to.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Edge
     - Layer
     - Pins
     - Ports
   * - west
     - met3
     - 84
     - allocation port (``alloc_req_*``, ``alloc_rsp_*``)
   * - east
     - met3
     - 381
     - AXI4 manager (``m_axi_*``)
   * - south
     - met2
     - 99
     - APB (``apb_*``), ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
   * - south centre
     - met2
     - 4
     - ``core_clk``, ``core_rst_n``, ``pclk``, ``presetn``

The abstract obstructs met1 to met4 over the whole outline, so the chip must
not route over the block on those layers. met5 carries only the block's supply
pins and is not obstructed, so chip wiring may cross the block on met5 between
the straps.

The supply pins are the block grid's met5 straps. ``VPWR`` and ``VGND`` have 53
straps each, 1.6 um wide at a 27.2 um pitch, running east to west from
x = 10.12 um to x = 2,334.5 um, with the two nets alternating every 13.6 um.
sky130 has no metal above met5, so the chip grid joins every strap on met5 at
its ends on the west and east edges. The SRAM macros take their supply from
these straps through their own rings (``vccd1`` and ``vssd1`` on ``VPWR`` and
``VGND``), so the block has no other supply pin. The abstract carries no
antenna values. Each input pin drives the gate of a port buffer inside the
block, so the chip's antenna repair should treat a long net into an input as
ending on a gate.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Clock
     - Frequency
     - Source
   * - ``core_clk``
     - 80 MHz, 83 MHz after ECO
     - half the data rate of the octal PSRAM (160 MT/s, and 166 MT/s for the
       faster grade), the clock of the CPU and of the tagged-SRAM controller
   * - ``pclk``
     - 50 MHz
     - the APB bus clock, asynchronous to ``core_clk``

If the chip divides ``core_clk`` from the PSRAM clock, the divided clock itself
must reach the ``core_clk`` pin, and the chip constraints define it there as a
generated clock. The block's constraints then apply unchanged. In the shift
mode both clock pins run at 25 MHz from the tester.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The insertion delay of ``core_clk`` inside the block must be at most 3.5 ns at
the slow corner for every sink, SRAM clock pins included, so that the chip can
balance it with the CPU and SRAM-controller trees. The ECO does not change the
clock tree. The chip balances against the mean register arrival, which is
also the reference of the port budgets below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (R29, 80 MHz)
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``core_clk``, mean register arrival
     - 2.891 ns
     - 1.636 ns
     - 1.095 ns
   * - ``core_clk``, latest sink
     - 3.321 ns
     -
     -
   * - ``pclk``, mean register arrival
     - 1.263 ns
     - 0.693 ns
     - 0.457 ns

In R29 the latest sink, DESC_HI's ``clk0``, is under the 3.5 ns limit (mean
of all 6,046 sinks 3.035 ns). The 83 MHz round resizes, adds and moves 216
cells and leaves the tree's cells as they are; the router rerouted 15 clock
nets around its changes, and the latest sink there reads 3.310 ns. The
delivered timing models hold the insertion delay in their arcs.

Ports and budgets
-----------------

Every port goes straight to or from a register inside the block. The external
delays below count from the mean clock arrival at the registers and are the
same at 80 and 83 MHz, so the 0.452 ns shorter period at 83 MHz is absorbed
inside the block.

.. list-table::
   :header-rows: 1
   :widths: 34 16 12 38

   * - Interface
     - Edge
     - Clock
     - External delay, in and out
   * - allocation port (``alloc_req_*``, ``alloc_rsp_*``)
     - west
     - core_clk
     - 4.8 ns (the CPU is adjacent)
   * - AXI4 manager (``m_axi_*``)
     - east
     - core_clk
     - 6.0 ns (the controller is across the die)
   * - APB (``apb_*``)
     - south
     - pclk
     - 9 ns
   * - scan (``scan_*``)
     - south
     - both
     - 5 ns, timed in the shift mode only
   * - ``core_clk``, ``core_rst_n``, ``pclk``, ``presetn``
     - south centre
     -
     -

The budgets hold only while every port register is clocked within 0.5 ns of
the mean arrival at the slow corner. In R29 the spread was 0.211 ns at the slow
corner (``u_quarantine.u_qring.read_data[25]``), with none of the 525 port
registers over. The
delivered timing models give the setup, hold and clock-to-output of each port
as measured on the database they come from.

Static IR drop and current
--------------------------

The block's share of the static IR-drop limit is 3% of the supply on each rail
(54 mV at 1.8 V), measured from its met5 supply pins to every cell and macro
pin. The drops of the block and of the chip grid add, so the chip's IR budget
must set aside the block's 3% and hold the drop of the chip grid, up to the
block's pins, to what remains. Note that the block's figure is measured with
every strap held at the supply along its whole length, so the drop along the
straps from the chip's feed points at their ends belongs to the chip's share.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (R29, typical corner, workload at 80 MHz)
     - Value
   * - power
     - 84.4 mW, with 5 mW assumed for each of the seven macros
   * - current on each rail
     - 46.9 mA (84.4 mW at 1.8 V)
   * - static drop
     - 0.036% on VPWR (0.645 mV), 0.039% on VGND (0.70 mV)

At 83 MHz the same workload draws 86.3 mW (47.9 mA on each rail), with drops
of 0.036% on VPWR and 0.039% on VGND (R29's 83 MHz sign-off).

Resets
------

``core_rst_n`` and ``presetn`` are active low and may be asserted
asynchronously. The block synchronizes their release in its own domains, so
chip assembly needs no synchronizer. Each must be held for the minimum length
given in the specification, Resets and initialisation, with both clocks running.

``core_rst_n`` is also the reset of the engine's AXI port, so the tagged-SRAM
controller's port to the engine must be reset with it, as AXI requires of both
ends of an interface. A core reset loses every allocation response in flight,
so the CPU must treat its outstanding requests as lost and wait for
``alloc_req_ready``. After the reset the engine sweeps the heap once before it
accepts requests, which takes about 17,000 cycles.

Tag-clear protocol
------------------

The tagged-SRAM controller must implement the tag-clear write given in
the interface description, Tag-clear writes.

* For a write with ``AWUSER`` = 1, it compares the stored 64-bit word with the
  strobed lane of the write data and clears the word's tag only if they are
  equal. The compare and the clear form one step with respect to other writes
  to that word.
* It never writes the data of such a write.
* It gives the B response only when the clear, or the decision not to clear,
  has taken effect.
* It accepts up to 8 clears outstanding alongside the sweep's read bursts (256
  beats of 16 bytes, INCR), and returns the two tags of each beat on
  ``RUSER``.

The sweep pass takes about 16,400 cycles when the controller returns one read
beat every cycle. A slower controller lengthens every pass, and with it the
time a freed chunk spends in quarantine.

CPU obligations
---------------

The software that frees memory must keep the CPU obligations in the interface
description. In short, it frees each allocation exactly once, copies no
capability to freed memory during a pass, discards freed capabilities held in
registers before a pass, enables passes only once it keeps these rules, and
sends a free again when it was answered with RETRY.

Scan and test modes
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Use
   * - ``scan_en``
     - shift enable, and the test enable of every clock gate
   * - ``scan_mode``
     - 1 in the test modes, where the reset synchronizers are bypassed and
       the tester drives the resets directly
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - the 7 chains on ``core_clk``
   * - ``scan_in[7]``, ``scan_out[7]``
     - the chain on ``pclk``

In the ``func`` mode, ``scan_en`` and ``scan_mode`` must be held at 0. In the
``shift`` mode both are 1 and both clocks run at 25 MHz. No chain crosses
between the two clocks, and the resets must stay steady through a shift. The
chains hold all 6,087 flops: six of 861 flops, one of 858 on ``core_clk`` and
one of 63 on ``pclk`` (R29 stitching report), so a full load takes 861 shift
cycles. The ECO does not touch the chains.

Estimated figures
-----------------

The kit has only a typical Liberty model of the SRAM macros. The slow and fast
views that the block is timed with are scaled from it by ratios measured on
the kit's own cells, so these figures are estimates:

* every setup and hold slack on a path to or from a macro pin, at the slow and
  fast corners (the descriptor reads and writes, the bitmap lookups and the
  painter);
* the macros' share of the power and the static drop, which rest on the
  assumed 5 mW for each macro.

The delivered timing models are not among them. Every port goes straight to or
from a register, so no port arc passes through a macro, and the insertion
delay depends on the tree, not on the macro models.

The kit's corner views of a related macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit also has ``sram_1rw1r_32_256_8_sky130``, a 32x256 macro from the same
generator as ``sky130_sram_1kbyte_1rw1r_32x256_8``, with Liberty views at SS and
FF (1.8 V, 25 C) and at TT for 1.7, 1.8 and 1.9 V and 0 and 100 C. We compared
them with the flow's scaling, reading the tables of the kit's views and of the
views that the flow writes for ss_100C_1v60 and ff_n40C_1v95. No timing run
used the related views.

* Both macros come from the generator's analytical model. No delay table
  depends on input transition, and setup and hold are one constant each (our
  macro 0.103 and -0.056 ns, the related one 0.165 and -0.052 ns). The related
  macro is another design: another outline (376.48 x 446.235 um), supply pins
  ``vdd`` and ``gnd``, clock to ``dout0`` 0.110 ns longer at every load, and a
  minimum period of 0.119 ns, shorter than its own clock to output.
* The seven views differ in values only, and setup and hold are the same in
  all of them. Only clock to ``dout0``, its transition, the pulse width, the
  period and the clock pin's power move, by the generator's fixed 1.10 at SS
  and 0.90 at FF.
* The TT 100 C view reads every delay 13.18 times the 25 C one. The units are
  the same in every view, and the kit's standard cells move by 0.96 to 1.09
  between tt_025C_1v80 and tt_100C_1v80. The factor fits the generator's
  temperature term with a coefficient of 8.625 mV/K, 100 times k/q, which also
  makes the 0 C view 23% too fast. Both views are faulty.

Ratios to the typical view and what they give on our 32x256 macro (the
32x512 macro takes the same ratios):

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 21 21

   * - Arc
     - Flow
     - Related
     - Flow's view (ns)
     - With the related ratio (ns)
   * - ss, clock to ``dout0``
     - 2.102
     - 1.100
     - 0.713 to 1.017
     - 0.373 to 0.532
   * - ss, setup of ``addr0``, ``din0``, ``csb0``, ``web0``, ``wmask0``
     - 2.519
     - 1.000
     - 0.259
     - 0.103
   * - ss, hold of the same pins
     - 2.068
     - 1.000
     - -0.116
     - -0.056
   * - ff, clock to ``dout0``
     - 0.615
     - 0.900
     - 0.209 to 0.298
     - 0.305 to 0.436
   * - ff, setup of the same pins
     - 0.740
     - 1.000
     - 0.076
     - 0.103
   * - ff, hold of the same pins
     - 0.543
     - 1.000
     - -0.030
     - -0.056

The related SS and FF views hold process alone, at 1.8 V and 25 C, while our
corners add voltage and temperature. The kit has no standard-cell view at ss or
ff and 1.8 V, and the nearest ones (ss_n40C_1v76, ff_n40C_1v76) already move
``dfxtp_1`` and ``buf_4`` by 1.28 to 1.71 and 0.73 to 0.85, against 1.68 to
2.10 and 0.62 to 0.74 at our corners.

The flow's scaling stands, and the build does not change. It is the more
conservative one where the macros bind: clock to output and setup at ss (the
worst core_clk path of R29's 83 MHz database and of both of release 1.0's ends
at DESC_LO ``addr0``), and clock to output
and hold at ff. For hold at ss and setup at ff the related constants are
stricter by 0.060 and 0.027 ns, but they are another macro's constants. On
R20's 80 MHz database, timed in OpenROAD with the sign-off run's parasitics
and the func constraints (without sign-off's derating), the worst hold slack
into a macro input at ss is
0.71 ns (BANK1 ``din0[1]``) and the worst setup slack into one at ff 8.08 ns
(DESC_LO ``addr0[0]``), so neither would decide a check. We do not substitute
or blend the related views, and every slack through a macro stays an estimate.

Timing models against flat timing
---------------------------------

``make handoff-compare`` times each database's flat netlist with its SPEF and
its timing model in a wrapper on the same constraints (those the model was
written with, as the flat netlist resolves them, with the ports timed against
the clock at its port), and compares every signal port's worst setup and hold
slack within 20 ps. On the views built from R29, each port's slacks read
from the comparison's tables:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Arcs (both databases)
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - outputs, setup and hold
     - within 1.5 ps of flat timing
     - within 0.8 ps
     - within 0.9 ps
   * - inputs, hold
     - within 2.6 ps
     - within 1.0 ps
     - within 0.5 ps
   * - inputs other than the resets, setup
     - within 3.4 ps
     - within 2.5 ps
     - within 1.8 ps
   * - ``core_rst_n`` and ``presetn``, setup
     - 3.06 and 1.28 ns better than flat timing
     - 1.70 and 0.70 ns better
     - 1.12 and 0.46 ns better

Two corrections are built into the models. ``write_timing_model`` sets the
SDC's on-chip-variation derates aside, and a derate in the top's session
reaches the model's delay arcs but never its check arcs, so each input setup
and hold arc is shifted by the change that the derates make to that port's
worst slack. The driving cell on the inputs was also counted into every input
arc while the top's own driver comes on top of it, so the models are written
with each port's measured input transition instead. Without the two, R13's
input arcs read up to 0.30 ns (setup) and 0.27 ns (hold) better than flat
timing at ss. With the corrections built in, the top must not derate the
model's check arcs again (``set_timing_derate -cell_check``). Its output arcs
are nominal and take the top's ``-cell_delay`` derate as before. The arcs are
scalar and hold for an input edge like that of a ``buf_4`` driver.

The reset inputs keep a difference that no Liberty arc can carry. They are
bounded by ``set_max_delay 10 -ignore_clock_latency``, while the model's arc
for each is the recovery check at its synchroniser with the clock latency
inside the block subtracted, which the latency-free bound then credits again.
The flat netlist's worst end is also the raw reset at the scan-bypass
multiplexer, which has no check in the model. The top must therefore add the
synchroniser's clock latency to the model's reset arc when it budgets the
resets latency-free (``core_rst_n`` 2.96, 1.68 and 1.12 ns at ss, tt and ff,
``presetn`` 1.16, 0.66 and 0.44 ns, measured on R29's 83 MHz database, whose
tree is the 80 MHz one's), and the recovery time (up to 0.41, 0.20 and
0.12 ns) when the bypass input must meet the same bound. When the top times
the resets as a clocked recovery check, the arc is right as it is.

Deliverables
------------

Each database comes with these views, built by ``make handoff`` into
``build/handoff/80mhz`` and ``build/handoff/83mhz``, from the database and from
the parasitics that its ``signoff`` run extracted. ``make handoff-check``
reads every view back and fails when one is missing or unreadable.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``bintulu_hae.gds``
     - the routed layout, with the cells and the SRAM macros merged
   * - ``bintulu_hae.lef``
     - the abstract described above
   * - ``bintulu_hae.v``
     - the gate-level netlist of the routed design, without fill and taps
   * - ``bintulu_hae_CORNER.spef``
     - extracted parasitics at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - ``bintulu_hae_CORNER.lib``
     - a timing model for each of those corners, written with that corner
       alone loaded and without the clock ports' driving cell
   * - ``bintulu_hae_func.sdc``, ``bintulu_hae_shift.sdc``
     - the constraints of each mode as read, at that database's ``core_clk``
       period (12.5 ns or 12.048 ns in ``func``, 40 ns in ``shift``)

R29's views were built by ``make handoff-80`` and ``make handoff-83`` from
its databases after their sign-off runs, and read back by
``make handoff-check``: the abstract, netlist, Liberty models, SDC and SPEF
in OpenROAD with no warning, and the GDS in KLayout.
