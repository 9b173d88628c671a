Bintulu-HAE integration
=======================

Bintulu-HAE is one hard block, ``bintulu_hae``, placed between the CPU, the
tagged-SRAM controller and the APB bus. Its ports and registers are specified
in the interface description, and its floorplan, clocking and resets in the specification.

Parameters
----------

``HEAP_BASE`` (default ``32'h2004_0000``, 256 KB aligned) must equal the
address of the heap in the chip's memory map, and the heap must lie in the
tagged SRAM behind the controller. ``CLASS_COUNT`` does not change any port.
Software can read both parameters from the ``CONFIG`` register.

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

The insertion delay of ``core_clk`` inside the block is at most 3.5 ns at the
slow corner, macros included, so that it balances with the CPU and
SRAM-controller trees. The delivered Liberty views give the measured value.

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

The software that frees memory must keep the CPU obligations in the interface description.
In short, it frees each allocation exactly once, copies no capability to freed memory
during a pass, discards freed capabilities held in registers before a pass, and
enables passes only once it keeps these rules.

Ports and budgets
-----------------

Every port goes straight to or from a register inside the block. The external
delays below are counted from the mean clock arrival at the registers and hold
at both 80 and 83 MHz.

.. list-table::
   :header-rows: 1
   :widths: 34 16 12 38

   * - Interface
     - Side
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
     - timed in the shift mode only
   * - ``core_clk``, ``core_rst_n``, ``pclk``, ``presetn``
     - south centre
     -
     -

Signals use met1 to met4. met5 carries the block's power grid and its supply
pins.

IR drop
-------

Inside the block, static IR drop stays under 3% on each rail, measured from
its met5 supply pins to every cell and macro. The block's drop adds to the
drop of the chip grid up to those pins, so the chip's IR budget must set aside
the block's 3% and hold the drop of the chip grid, up to those pins, to what
remains. The block
assumes 5 mW for each of its seven SRAM macros (35 mW in all), which is an
estimate, and takes the cell power from the activity of its workload run.

Deliverables
------------

Two databases are delivered, the 80 MHz one that ships with the first
stepping and the 83 MHz one reached by timing ECO. Each comes with these views,
built by the repository's Makefile.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Contents
   * - GDS
     - the routed layout
   * - LEF abstract
     - outline, signal and supply pins, and obstructions
   * - Liberty
     - timing views at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - netlists
     - the gate-level Verilog of the routed design
   * - SPEF
     - extracted parasitics of the routed design
   * - SDC
     - constraints of the ``func`` and ``shift`` modes

The SRAM macros have typical-only Liberty models, which the block times with a
10% derate, so every delivered figure on a path through a macro is an estimate.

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
between the two clocks.
