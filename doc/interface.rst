Bintulu-HAE interface
=====================

The engine is seen through four groups of ports: the allocation port from the
CPU, a 128-bit AXI4 manager to the tagged-SRAM controller, an APB register port
and the scan ports. Heap, granules, size classes and the allocation rules are
defined in the specification, and this document refers to them by name.

Ports
-----

Every input goes straight to a register and every output comes straight from
one. At most one gate level of handshake logic lies between a ready or valid pin
and the register enable it drives.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 12 42

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 80 MHz (83 MHz after ECO)
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``core_clk``
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asserted asynchronously
   * - ``alloc_req_valid``
     - in
     - 1
     - core_clk
     - request valid
   * - ``alloc_req_ready``
     - out
     - 1
     - core_clk
     - request ready, from a register
   * - ``alloc_req_data``
     - in
     - 48
     - core_clk
     - request (see `Request format`_)
   * - ``alloc_rsp_valid``
     - out
     - 1
     - core_clk
     - response valid, from a register
   * - ``alloc_rsp_ready``
     - in
     - 1
     - core_clk
     - response ready
   * - ``alloc_rsp_data``
     - out
     - 32
     - core_clk
     - response (see `Response format`_)
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - 1
     - core_clk
     - write address handshake
   * - ``m_axi_awaddr``
     - out
     - 32
     - core_clk
     - byte address of the capability whose tag is cleared
   * - ``m_axi_awlen``
     - out
     - 8
     - core_clk
     - constant 0
   * - ``m_axi_awsize``
     - out
     - 3
     - core_clk
     - constant 3 (8 bytes)
   * - ``m_axi_awburst``
     - out
     - 2
     - core_clk
     - constant 1 (INCR)
   * - ``m_axi_awuser``
     - out
     - 1
     - core_clk
     - constant 1 (tag-clear write)
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - 1
     - core_clk
     - write data handshake
   * - ``m_axi_wdata``
     - out
     - 128
     - core_clk
     - capability as read, in its lane
   * - ``m_axi_wstrb``
     - out
     - 16
     - core_clk
     - ``16'h00FF`` or ``16'hFF00``
   * - ``m_axi_wlast``
     - out
     - 1
     - core_clk
     - constant 1
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - 1
     - core_clk
     - write response handshake
   * - ``m_axi_bresp``
     - in
     - 2
     - core_clk
     - write response
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1
     - core_clk
     - read address handshake
   * - ``m_axi_araddr``
     - out
     - 32
     - core_clk
     - burst start address
   * - ``m_axi_arlen``
     - out
     - 8
     - core_clk
     - constant 255
   * - ``m_axi_arsize``
     - out
     - 3
     - core_clk
     - constant 4 (16 bytes)
   * - ``m_axi_arburst``
     - out
     - 2
     - core_clk
     - constant 1 (INCR)
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1
     - core_clk
     - read data handshake
   * - ``m_axi_rdata``
     - in
     - 128
     - core_clk
     - two 64-bit words
   * - ``m_axi_rresp``
     - in
     - 2
     - core_clk
     - read response
   * - ``m_axi_rlast``
     - in
     - 1
     - core_clk
     - last beat of a burst
   * - ``m_axi_ruser``
     - in
     - 2
     - core_clk
     - tag of bytes 7:0 (bit 0) and of bytes 15:8 (bit 1)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data, from a register
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - ready, from a register
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - error, from a register
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     -
     - 1 in the test modes, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     -
     - chain inputs, [6:0] on ``core_clk`` and [7] on ``pclk``
   * - ``scan_out``
     - out
     - 8
     -
     - chain outputs, tied to 0 in the RTL and connected when the chains are
       stitched

The constant AXI outputs are driven from constants in the RTL and are listed
as constant outputs in the timing constraints.

Allocation port
---------------

Handshake and latency
~~~~~~~~~~~~~~~~~~~~~

Both directions use valid and ready. A transfer happens at a rising edge of
``core_clk`` where valid and ready are both high. ``alloc_req_data`` must stay
stable while ``alloc_req_valid`` is high and the request has not been accepted.
``alloc_req_valid`` may fall before the request is accepted, and the request is
then not taken.
The engine likewise holds ``alloc_rsp_valid`` and ``alloc_rsp_data`` until the
response is taken.

For a request accepted at edge k:

* ``alloc_req_ready`` is low in the next cycle, so the next request can be
  accepted at edge k+2 at the earliest.
* With ``alloc_rsp_ready`` held high, ``alloc_rsp_valid`` rises just after
  edge k+4 and the response handshake happens exactly at edge k+5, whatever
  the request and its status.
* Responses leave in request order.

When ``alloc_rsp_ready`` is low, responses wait in a 4-entry buffer, and
``alloc_req_ready`` falls early enough that no response is ever lost.

``alloc_req_ready`` is low while ``core_rst_n`` is asserted or its synchronised
release has not yet been seen, during the initialisation after reset, and while
a release push is pending inside the engine. With ``alloc_rsp_ready`` high, no
release pending and initialisation done, requests offered back to back are
accepted exactly every two cycles.

Request format
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Bits 47:46
     - Request
     - Fields
   * - 00
     - ALLOC
     - [31:0] size in bytes. Bits 45:32 are ignored.
   * - 01
     - FREE
     - [44:29] length in granules (16 bits, 0 to 65,535). [28:0] bits 31:3 of
       the base address, so the base is always 8-byte aligned. Bit 45 is
       ignored.
   * - 10, 11
     - reserved
     - answered with ERROR

Response format
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Meaning
   * - 31:30
     - status: 00 OK, 01 ERROR, 10 RETRY, 11 NOMEM
   * - 29
     - kind, a copy of request bit 46 (0 for an allocation, 1 for a free)
   * - 28:0
     - for an allocation with status OK, bits 31:3 of the granted base
       address, otherwise 0

Status
~~~~~~

The conditions are tested in the order of the table for each request type.
The base granule of a free is ``(base - HEAP_BASE) >> 3``, and it is outside the
heap when the base is below ``HEAP_BASE`` or at or above ``HEAP_BASE`` +
256 KB.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Request
     - Status
     - Condition
   * - ALLOC
     - ERROR
     - size is 0 or greater than 262,144 bytes
   * - ALLOC
     - NOMEM
     - neither the carve register nor any bin from ``class_up(n)`` upward can
       give ``n = ceil(size / 8)`` granules (the specification, Allocation state and
       semantics)
   * - ALLOC
     - OK
     - otherwise. Exactly n granules are granted.
   * - FREE
     - ERROR
     - length is 0, or the base granule is outside the heap, or base granule
       plus length is greater than 32,768
   * - FREE
     - RETRY
     - the quarantine ring holds 512 entries, or the free descriptors
       (``POOL_COUNT``) do not exceed the ring's entries (``RING_COUNT``),
       which each take one at release
   * - FREE
     - OK
     - otherwise. The chunk enters the quarantine.
   * - reserved
     - ERROR
     - always

An allocation never gets RETRY and a free never gets NOMEM. An ERROR has no
effect. A RETRY has no effect except its event flag (``RING_FULL_RETRY`` or
``POOL_EMPTY_RETRY``, or both when both conditions hold, as they always do for
a full ring), and the free has not happened.

AXI4 manager
------------

The AXI port carries two kinds of transaction, sweep reads and tag-clear
writes. Clears use the AW, W and B channels only, so they never take a read
slot.

Sweep reads
~~~~~~~~~~~

A pass reads the heap as 64 INCR bursts of 256 beats of 16 bytes (``ARLEN``
255, ``ARSIZE`` 4) at ``HEAP_BASE + 4096*i`` for i from 0 to 63, in address
order. ``HEAP_BASE`` is 256 KB aligned, so no burst crosses a 4 KB boundary.
Each beat holds two 64-bit capabilities:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Lane
     - Bytes
     - Data
     - Tag
   * - 0
     - 7:0
     - ``m_axi_rdata[63:0]``
     - ``m_axi_ruser[0]``
   * - 1
     - 15:8
     - ``m_axi_rdata[127:64]``
     - ``m_axi_ruser[1]``

The engine stalls the read stream for one cycle on each bitmap bank conflict
(the specification, Bank conflicts).

Tag-clear writes
~~~~~~~~~~~~~~~~

The engine sends a tag clear for each checked capability whose base is in a
painted granule. A clear is one beat:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Signal
     - Value
   * - ``m_axi_awaddr``
     - byte address of the capability's 64-bit word (8-byte aligned)
   * - ``m_axi_awlen``, ``m_axi_awsize``, ``m_axi_awburst``
     - 0, 3 (8 bytes), 1 (INCR)
   * - ``m_axi_awuser``
     - 1, marking a tag-clear write
   * - ``m_axi_wdata``
     - the capability's 64-bit value as read, in bits 63:0 if address bit 3 is
       0 and in bits 127:64 if it is 1. The other lane is 0.
   * - ``m_axi_wstrb``
     - ``16'h00FF`` if address bit 3 is 0, ``16'hFF00`` if it is 1
   * - ``m_axi_wlast``
     - 1

For a write with ``AWUSER`` = 1, the tagged-SRAM controller must compare the
stored 64-bit word with the strobed lane of ``WDATA``, clear the word's tag if
they are equal, and never write the data. ``BRESP`` = OKAY means
that the clear, or the decision not to clear, has taken effect in the memory.
At most 8 clears are outstanding.

Responses and absent signals
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An ``RRESP`` or ``BRESP`` other than OKAY raises the ``AXI_ERROR`` event. The pass
still ends, but it does not allow any release (the specification, Epochs and release).

The AXI4 signals ID, LOCK, CACHE, PROT, QOS and REGION are absent on every
channel, and so are ``ARUSER``, ``WUSER`` and ``BUSER``. The interconnect ties
the absent signals to their AXI defaults.

APB registers
-------------

The APB port uses ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``,
``pwdata``, ``prdata``, ``pready`` and ``pslverr``. Registers are 32 bits at
byte offsets, and ``paddr[1:0]`` is ignored. Every access takes several pclk
cycles, because ``apb_pready`` stays low until the core domain has answered.
Counters and the epoch are read as they stand in the core domain when the
access is performed there.

.. list-table::
   :header-rows: 1
   :widths: 9 17 8 15 51

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4841_4501
     - [31:0] constant
   * - 0x04
     - ``CONFIG``
     - RO
     - 0x2004_0048 with the default parameters
     - [6:0] ``CLASS_COUNT``, [31:16] ``HEAP_BASE[31:16]``
   * - 0x08
     - ``CTRL``
     - RW
     - 0
     - [0] ``AUTO_SWEEP``
   * - 0x0C
     - ``COMMAND``
     - WO
     - reads 0
     - [0] ``START_PASS``, write 1 to ask for a pass
   * - 0x10
     - ``STATUS``
     - RO
     - ``READY`` = 0
     - [0] ``READY`` (initialisation done), [1] ``PASS_ACTIVE`` (epoch odd),
       [2] ``PAINTER_BUSY`` (painter working, or a free waiting to be painted;
       a free accepted at edge k counts from edge k+5), [3] ``RING_FULL`` (512 entries),
       [4] ``POOL_EMPTY`` (no free descriptor)
   * - 0x14
     - ``EVENTS``
     - W1C
     - 0
     - [0] ``RING_FULL_RETRY``, [1] ``POOL_EMPTY_RETRY``, [2] ``AXI_ERROR``,
       [3] ``DOUBLE_FREE``. Sticky, and writing 1 clears a bit. An event
       raised in the cycle of the clearing write stays set.
   * - 0x18
     - ``EPOCH``
     - RO
     - 0
     - [31:0] epoch
   * - 0x1C
     - ``RING_COUNT``
     - RO
     - 0
     - [9:0] entries in the ring (tail minus head), void entries included; a
       free accepted at edge k counts from edge k+5
   * - 0x20
     - ``POOL_COUNT``
     - RO
     - 512
     - [9:0] free descriptors
   * - 0x24
     - ``DOUBLE_FREES``
     - RO
     - 0
     - [15:0] dropped frees, saturating at 65,535
   * - 0x28
     - ``PASS_CONFLICTS``
     - RO
     - 0
     - [15:0] bank conflicts of the last completed pass
   * - 0x2C
     - ``PASS_CLEARS``
     - RO
     - 0
     - [15:0] tag clears sent in the last completed pass
   * - 0x30
     - ``BIN_SELECT``
     - RW
     - 0
     - [6:0] class
   * - 0x34
     - ``BIN_INFO``
     - RO
     - 0
     - [9:0] count, [18:10] head, [27:19] tail of the selected class. All 0
       if the bin is empty or the class is ``CLASS_COUNT`` or above. While an
       allocation or push of the class is in flight, the fields may mix its
       states before and after.
   * - 0x38
     - ``CARVE``
     - RO
     - 0x0000_8000
     - [15:0] length, [30:16] base granule of the carve register

Bits not listed read 0, and writes to them are ignored. A pass has at most
16,384 conflicts and 32,768 clears, so the two pass counters never overflow.
``CTRL`` and ``BIN_SELECT`` are cleared by ``core_rst_n`` like every other
register, because the pclk side holds no architectural state.

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 28

   * - Access
     - PSLVERR
     - Read data
     - Effect
   * - mapped offset, core domain out of reset (also during initialisation)
     - 0
     - register
     - as in the table
   * - write to an RO register
     - 0
     -
     - none
   * - read of ``COMMAND``
     - 0
     - 0
     - none
   * - offset 0x03C to 0xFFF
     - 1
     - 0
     - none
   * - any access while ``core_rst_n`` is asserted or its synchronised release
       has not yet been seen, including an access in progress when it is
       asserted
     - 1
     - 0
     - none

During the initialisation after reset, accesses work normally and
``STATUS.READY`` reads 0.

Resets at the ports
-------------------

The reset lengths and what each reset does inside the engine are given in
the specification, Resets and initialisation. At the ports:

* While the core domain is in reset, ``alloc_req_ready``,
  ``alloc_rsp_valid`` and every AXI valid and ready output are low. Responses
  in flight are lost.
* ``core_rst_n`` is also the reset of the engine's AXI port, so the
  tagged-SRAM controller's port to the engine must be reset with it.
* After the core reset, ``alloc_req_ready`` stays low while the
  initialisation pass reads the heap over AXI, until ``STATUS.READY`` becomes
  1.
* While ``presetn`` or its synchronised release is active, ``apb_pready`` is
  low, so an access started then waits and completes after the release.
* A ``presetn`` during an access returns the APB side to idle. The access may
  still take effect in the core domain if its request had reached it.

Where requests meet
-------------------

The outcomes below are what the testbench checks when two requests meet on one
address or resource.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - same-class allocations back to back
     - Each sees the complete effect of the earlier one. The second gets the
       next chunk of the bin, or the next class up, or NOMEM if the first
       emptied every class it may search. Two allocations never get the same
       chunk, and the two-cycle rate holds.
   * - an allocation while the previous one's remainder is still being
       inserted
     - The allocation carves from the larger of the carve register and the
       new remainder if it fits. Otherwise it searches the bins. The result
       is exactly that of the sequential rules in the specification.
   * - an allocation against a release push of the same class
     - The release push waits for the allocation. Whether a later allocation
       finds the released chunk depends on when the push happens. The order is
       free, within the release rule.
   * - a free against a release
     - A free's response timing never changes. When a free meets the ring as
       it fills, the status (OK or RETRY) depends on the cycle of the release,
       and the order is free. A release takes one descriptor and one entry, so
       it does not change the descriptor condition. The skip of a void entry
       takes no descriptor and can lift it, and the order is free. A free of a
       chunk whose earlier free is being released is dropped as a
       double free if the painter reaches it before the release clears the
       bits, and accepted otherwise. The order is free, and the second case
       breaks the CPU obligations below.
   * - the painter against the sweeper on one bitmap word
     - A lookup sees every painter write up to one edge after the edge that
       captures its read address (the writes at those two edges are
       forwarded), so every bit painted before a pass starts is seen by that
       pass. A bit painted or cleared while the pass runs may be seen or
       missed, and the order is free. Release clears the bits before the chunk
       is binned, so a capability to a later allocation of that memory never
       meets a stale bit.
   * - a CPU store against a tag clear
     - The controller decides the order. A store before the clear keeps its
       tag unless it wrote the same 64-bit value that the sweeper read. A
       store after the clear is written as usual. The clear never changes the
       data.
   * - two lanes of one beat that both need a clear
     - Two clear writes are sent, in either order.
   * - ``COMMAND.START_PASS`` during a pass
     - ignored
   * - an APB access against a core reset
     - PSLVERR = 1, read data 0, no effect, as in the PSLVERR table above.
       During initialisation accesses work normally.
   * - a double free while the chunk is in quarantine
     - The second free is answered like any other free, because the painter
       makes the check later. Once accepted, its entry is made void, ``DOUBLE_FREES`` counts it and the
       ``DOUBLE_FREE`` event is raised. The entry stays in ``RING_COUNT``
       until release skips it. The chunk is released once.
   * - a core reset with tagged capabilities in the heap
     - Before ``alloc_req_ready`` rises, the initialisation pass clears the
       tag of every capability in the heap whose base is in the heap.
       Capabilities into the heap held outside it are not seen, and software
       must discard them, as for a pass.

CPU obligations
---------------

The engine can only revoke what the sweeper can read, and it cannot tell a
stale free from a valid one after release. The CPU must keep these rules.

* Free each allocation exactly once, with the base and the length in granules
  that it was granted.
* During a pass, copy no capability to freed memory (one whose base lies in a
  chunk already freed), because a copy written behind the sweep position is
  not seen by that pass.
* Discard freed capabilities held outside the heap (in registers) before a
  pass is started, because the sweeper sees only memory.
* Set ``CTRL.AUTO_SWEEP``, or write ``COMMAND.START_PASS``, only once it keeps
  the rules above.
* Send a free again later if it was answered with RETRY, because that free has
  not happened.
