Bintulu-HAE specification
=========================

Design
------

Bintulu-HAE allocates and revokes memory in the 256 KB tagged heap of the
capability microcontroller. The CPU asks it for allocations and frees over a
valid/ready port. A freed chunk is held in quarantine while its granules are
painted in a revocation bitmap, and the sweeper reads the whole heap over AXI
and clears the tag of every capability whose base lies in a painted granule.
A chunk goes back to a free list only after a complete sweep pass that started
after its paint had finished.

The block is one flat level, ``bintulu_hae``, in sky130_fd_sc_hd with seven
sky130 SRAM macros. We close it at 80 MHz and freeze the netlist, then take the
routed database to 83 MHz by timing ECO. Both databases are delivered.

Heap and parameters
~~~~~~~~~~~~~~~~~~~

The heap is 256 KB at ``HEAP_BASE`` and is divided into 32,768 granules of 8
bytes. Granule g is at byte address ``HEAP_BASE + 8*g``, so a granule index is
15 bits. Every length inside the engine is counted in granules.

.. list-table::
   :header-rows: 1
   :widths: 20 15 20 45

   * - Parameter
     - Type
     - Default
     - Legal values
   * - ``CLASS_COUNT``
     - int
     - 72
     - 56, 60 or 72 (see `Size classes`_)
   * - ``HEAP_BASE``
     - 32 bits
     - ``32'h2004_0000``
     - any 256 KB aligned address

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Unit
     - Module
     - Storage
   * - size-class mapper
     - ``hae_size_map``
     - none
   * - bin table
     - ``hae_bin_table``
     - flops, ``CLASS_COUNT`` entries of head (9 bits), tail (9) and count
       (10), and the nonempty vector
   * - free-list manager
     - ``hae_free_list``
     - DESC_LO and DESC_HI (512x32 each) hold one 64-bit descriptor per binned
       chunk (link, base, length). The descriptor pool is a 512-bit flop
       vector with a find-first. The carve register is in flops.
   * - quarantine ring
     - ``hae_quarantine``
     - QRING (512x32), pointers in flops
   * - painter
     - ``hae_painter``
     - none
   * - sweeper
     - ``hae_sweeper``
     - BANK0 to BANK3 (256x32 each), the revocation bitmap
   * - allocation port
     - ``hae_alloc_port``
     - request register, response register, 4-entry response buffer
   * - AXI manager
     - ``hae_axi_manager``
     - flops
   * - APB bridge and registers
     - ``hae_apb_bridge``, ``hae_regs``
     - flops

The bin table is kept in flops because an allocation, an insertion and the
next-nonempty search all read it in the same cycle. The SRAMs, clock gates and
synchronizers sit behind the wrappers ``hae_sram_512x32``, ``hae_sram_256x32``,
``hae_clock_gate``, ``hae_sync`` and ``hae_reset_sync``.

Allocation
----------

Requests and responses
~~~~~~~~~~~~~~~~~~~~~~

An ALLOC request carries a size in bytes, and a FREE request carries a base
address and a length in granules. Both travel in one 48-bit word with a two-bit
opcode. Every request gets exactly one 32-bit response with a status (OK,
ERROR, RETRY or NOMEM), the request's kind and, for a granted allocation, bits
31:3 of the base address. An allocation of ``size`` bytes is granted exactly
``n = ceil(size / 8)`` granules, and the engine does not round further. The
field positions, the status conditions and the handshake are given in
the interface description.

Size classes
~~~~~~~~~~~~

A length is mapped to a class made of its exponent and the two bits below its
leading one. Let X be 2 for ``CLASS_COUNT`` 56, 4 for 60 and 5 for 72. The
floor class of a length n (1 to 32,768 granules) is:

* ``n - 1`` if n < 2^X, so every such length has its own class.
* Otherwise ``(2^X - 1) + 4*(e - X) + m``, with ``e = floor(log2(n))`` and
  ``m = (n >> (e - 2)) & 3``.

The length 32,768 falls in the last class, ``CLASS_COUNT - 1``. We write
min(c) for the smallest length whose floor class is c. Below class 2^X - 1,
min(c) is c + 1. From there on, with ``c - (2^X - 1) = 4*q + m`` and
``e = X + q``, min(c) is ``2^e + m * 2^(e - 2)``.

Requests round up and binned chunks round down:

* ``class_down(L)`` is the floor class of L. A chunk of length L is binned
  there, so every chunk in class c is at least min(c) long.
* ``class_up(n)`` is the floor class of n when n equals min of that class,
  otherwise the next class. A request searches from there upward, so any chunk
  it finds is at least n long.

Exponent plus two mantissa bits over 1 to 32,768 granules gives exactly 56
reachable classes: 1, 2 and 3, then four for each octave from 4 to 28,672, then
32,768. The heap size has a class of its own, so a request for the whole heap
can never be given a shorter chunk. The larger settings give more small lengths
a class of their own and keep the same top.

.. list-table::
   :header-rows: 1
   :widths: 18 8 37 37

   * - ``CLASS_COUNT``
     - X
     - Lengths alone in their class
     - Top two classes (min)
   * - 56
     - 2
     - 1 to 7
     - 54 (28,672), 55 (32,768)
   * - 60
     - 4
     - 1 to 15
     - 58 (28,672), 59 (32,768)
   * - 72
     - 5
     - 1 to 31
     - 70 (28,672), 71 (32,768)

The bin table costs about 180 cells a class, and the setting is chosen from the
area of the first synthesis. Examples for ``CLASS_COUNT`` = 56:

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 23 23

   * - n
     - Floor class (min)
     - ``class_down(n)``
     - ``class_up(n)`` (min)
     - Request sizes (bytes)
   * - 1
     - 0 (1)
     - 0
     - 0 (1)
     - 1 to 8
   * - 8
     - 7 (8)
     - 7
     - 7 (8)
     - 57 to 64
   * - 9
     - 7 (8)
     - 7
     - 8 (10)
     - 65 to 72
   * - 10
     - 8 (10)
     - 8
     - 8 (10)
     - 73 to 80
   * - 11
     - 8 (10)
     - 8
     - 9 (12)
     - 81 to 88
   * - 100
     - 21 (96)
     - 21
     - 22 (112)
     - 793 to 800
   * - 4,096
     - 43 (4,096)
     - 43
     - 43 (4,096)
     - 32,761 to 32,768
   * - 4,097
     - 43 (4,096)
     - 43
     - 44 (5,120)
     - 32,769 to 32,776
   * - 30,000
     - 54 (28,672)
     - 54
     - 55 (32,768)
     - 239,993 to 240,000
   * - 32,768
     - 55 (32,768)
     - 55
     - 55 (32,768)
     - 262,137 to 262,144

Note that a request of 11 granules gets NOMEM when the carve register is
shorter and the only binned chunk long enough is one of exactly 11 granules,
because that chunk is binned in class 8 and the search starts at class 9.

Allocation state and semantics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The allocation state is visible through the responses and the ``BIN_INFO``
and ``CARVE`` registers. The reference model holds exactly this state and
applies these rules.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - State
     - Contents
     - After core reset
   * - carve register C
     - one chunk (base, len), empty when len = 0
     - (granule 0, 32,768), the whole heap
   * - bins
     - for each class, a LIFO list of chunks (base, len)
     - all empty
   * - descriptor pool
     - 512 descriptors. A chunk in a bin holds one, and the carve register and
       the quarantine hold none.
     - 512 free
   * - quarantine ring
     - up to 512 freed chunks in free order
     - empty

Requests take effect in request order, and each sees the complete effect of
every earlier request. An ALLOC of n granules proceeds as follows.

1. If ``C.len >= n``, the engine grants ``C.base`` and C becomes
   ``(C.base + n, C.len - n)``. This is a carve.
2. Otherwise it looks for the lowest class k at or above ``class_up(n)`` whose
   bin is not empty. If there is none, the response is NOMEM.
3. It pops the head chunk (b, L) of bin k, returns its descriptor to the pool
   and grants b.
4. If L > n, the remainder is ``R = (b + n, L - n)``. If ``R.len > C.len``, C
   (when not empty) is pushed onto the head of bin ``class_down(C.len)`` and R
   becomes the carve register. Otherwise R is pushed onto the head of bin
   ``class_down(R.len)``. On equal lengths C stays and R is binned.

A push takes a descriptor, and it reuses the one that the same allocation has
just popped, so a push after a pop never fails for lack of descriptors. A
request that does not fit C never needs a chunk that such a push puts in a bin,
because its search starts above that chunk's floor class (see
`Carve register in the pipeline`_).

A FREE with OK status puts the chunk (base granule, length) at the tail of the
quarantine ring. It is painted there and released under the rule in `Epochs and
release`_. A release clears the chunk's bitmap bits, takes a descriptor from the
pool and pushes the chunk onto the head of bin ``class_down(len)``. A free is
accepted only while a descriptor is left for its release (see `Retry and
error`_), so a release always finds one.

Release pushes are not ordered with the requests at the port. A released chunk
appears in its bin at some time after the end of the pass that allows its
release, and the reference model must accept any such time.

The engine does not merge adjacent free chunks. At most 512 chunks are binned
(one descriptor each) and at most 512 wait in quarantine. Free memory split
into chunks shorter than a request gives NOMEM even when the total would be
enough.

Pipeline
~~~~~~~~

A request accepted at edge k is answered so that, with ``alloc_rsp_ready`` held
high, its response handshake is at edge k+5. Frees use the same stages, so
responses leave in request order.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - A0
     - request register at the pins
   * - M
     - byte size to granules, size to class. The map has its own
       stage because the map, the search and the head mux do not fit one cycle
       at the slow corner.
   * - A1
     - carve decision, or search of the nonempty vector from the request class
       upward, head of the found class, descriptor read address. The pop's
       count and nonempty bit are written at the end of A1.
   * - A2
     - descriptor read. The macro reads at the falling edge and the wrapper
       registers the data at the end of A2.
   * - A3
     - split, head update, response register. The 4-entry response buffer
       follows.

Requests are accepted at most once every two cycles, so A1 holds a request in
at most every other cycle. Because the pop's count and nonempty bit are written at the end of
A1, the search of the next request already sees a bin that has just been
emptied. That search can still find the class whose head A3 is writing. It then
takes the head (the popped descriptor's link) from a bypass of the A2 output
register. The bypass is selected by the found class and never by the request
class.

All head, count and pool updates of one class pass through A1 to A3 in order.
The allocation pipeline has priority on the descriptor port, and release writes
take the cycles it leaves.

Carve register in the pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a request is in A1, the previous request may be in A3, forming a
remainder R that is not yet in any register. The request in A1 compares its
size with both C and R and carves from the larger of the two when it fits.

This gives exactly the sequential result. In the sequential rules the carve
register after the previous request is the larger of C and R, so carving from
the larger is step 1 applied to that state. If the request fits neither, it
would search the bins in the sequential rules, and the smaller of C and R would
be in bin ``class_down(smaller.len)``. The request is longer than that chunk, so
its ``class_up`` is above that class (when n > L, either n has a higher floor
class, or it shares L's floor class without being its min). The search cannot
take that chunk, so it makes no difference that the push is still pending.

The push of the smaller chunk uses the free A1 slot in the next cycle. Its
descriptor write (the descriptor popped by the same allocation) goes to DESC_LO
and DESC_HI in the free descriptor-port cycle between two reads. Searched
allocations back to back at the full rate therefore never hold up the push.

A release push also needs a free A1 slot, and it must not meet a pop of the
same class in A2 or A3. While a release push is pending, no new request enters
A1 and ``alloc_req_ready`` is low.

The carve register keeps the commonest state after reset, a run of small
allocations from one large chunk, at the two-cycle rate with no search and no
descriptor read.

Retry and error
~~~~~~~~~~~~~~~

The request port is never held for a full quarantine ring or for a lack of
descriptors. A free is answered with RETRY when the ring holds 512 entries, or
when the free descriptors (``POOL_COUNT``) do not exceed the ring's entries not
yet released (``RING_COUNT``, void entries included), because each entry takes
a descriptor when it is released. Every accepted free therefore has a
descriptor waiting, and is released after its clean pass whatever the program
allocates later. Allocations keep passing and can return descriptors. A held
free would block those allocations, and with no descriptor to spare and a full
ring the port would never move again. A retried free leaves no state behind
except an event flag, so software still owns the chunk and can send the free
again later.

Throughput
~~~~~~~~~~

With ``alloc_rsp_ready`` high and no release push pending, requests offered back
to back are accepted every two cycles. An allocation-only stream keeps this
rate without limit. For frees it holds only while the ring has room, and over a
long run the ring sets the rate:

* With ``CTRL.AUTO_SWEEP`` set and frees arriving steadily, passes run back to
  back at about 16,400 cycles each.
* An entry painted while no pass runs is released at the end of the next pass,
  and one painted during a pass at the end of the pass after, so every entry
  stays one to two passes.
* Just before a pass ends, the ring holds the entries painted during that pass
  and during the previous one, so F frees a pass need 2F <= 512 entries.
* The long-run rate is therefore at most 256 frees a pass, one every
  16,400 / 256 = 64 cycles.

Alternating allocations and frees at the two-cycle rate put one free into the
ring every four cycles and fill an empty ring after about 2,048 cycles, well
inside one pass. Further frees get RETRY until releases make room. The workload
run measures ``op_interval_cycles`` over a window that starts with an empty ring
and ends before it fills.

The exhaust run holds the long-run rate to the bound. On a heap with no tagged
capability, so that no pass has a bank conflict, it offers a free every 16
cycles and sends every retried free again. It measures
``free_interval_cycles`` from the end of the first pass over the next four, and
fails above 16,400 / 256 = 64.06 cycles or above 256 frees a pass. The window
spans pairs of passes because the frees taken in one pass alternate between
nearly the whole ring and almost none.

Revocation
----------

Quarantine ring
~~~~~~~~~~~~~~~

QRING holds 512 entries of 32 bits. It has three pointers of 9 bits plus a wrap
bit: tail (next entry to write), paint (next entry to paint) and head (next
entry to release). The ring count is tail minus head.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31
     - void (a dropped double free)
   * - 30:16
     - base granule
   * - 15:0
     - length in granules

Painter
~~~~~~~

The painter takes entries in ring order at the paint pointer. For each entry it
first reads every bitmap word of the range. If any granule of the range is
already painted, the free is a second free of a chunk still in quarantine, and
it is dropped. The painter then writes the void bit of the entry, counts the
drop in ``DOUBLE_FREES`` and raises the ``DOUBLE_FREE`` event. Otherwise it
sets the range's bits. Then the paint pointer advances.

The painter always writes whole 32-bit words, by read-modify-write, on port 0
of the banks. The sweeper's forwarding relies on this (see `Sweep pass`_). It
also clears the bits of an entry at release.

Painting has priority over release. A release begins only when every entry in
the ring has been painted, so a second free that is already in the ring when
the release of its chunk would begin is checked first and dropped. A second free
that arrives after the release has begun is a free after release. It cannot be
detected, because the bits are clear by then, so the CPU must free each
allocation exactly once. The message model found this race (see the model
checking notes).

``STATUS.PAINTER_BUSY`` is 1 while the painter works or an accepted free waits
in the ring to be painted. A free accepted at edge k is in the ring, and counts
in ``PAINTER_BUSY`` and ``RING_COUNT``, from edge k+5, the edge of its earliest
response handshake. Software that wants a pass to cover every free so far
waits for it to read 0 before it writes ``START_PASS``.

Epochs and release
~~~~~~~~~~~~~~~~~~

The epoch is a counter that is even while no pass runs and odd during a pass.
It is 0 when the engine becomes ready after reset.

When a pass starts, the quarantine records the paint pointer as the start mark.
When that pass ends without an AXI error, the release limit becomes the start
mark, and every entry before it may be released. In terms of the epoch, an entry
whose paint completed in epoch e is released once the epoch has reached e
rounded up to even, plus two. A pass with an AXI error does not move the
release limit, and its entries wait for the next clean pass.

A pass starts when the sweeper is idle and either of these holds:

* ``CTRL.AUTO_SWEEP`` is 1 and the paint pointer differs from the start mark,
  which means that a painted entry is not yet covered by a started pass.
* Software writes ``COMMAND.START_PASS``.

A ``START_PASS`` during a pass is ignored. Apart from the initialisation pass
after reset, passes therefore run only when software enables them or asks for
one. Software sets ``AUTO_SWEEP`` or writes ``START_PASS`` only once it keeps
the CPU obligations in the interface description.

Release takes entries at the head while the head differs from the release
limit. A void entry is skipped. For any other entry the painter clears the
range's bits, the chunk takes a descriptor and is pushed as described in
`Allocation state and semantics`_, and the head advances. The bits are clear
before the chunk can be allocated again.

Sweep pass
~~~~~~~~~~

A pass reads the heap from ``HEAP_BASE`` to ``HEAP_BASE`` + 256 KB as 64 INCR
bursts of 256 beats of 16 bytes. Each beat holds two 64-bit capabilities. Lane
0 is bytes 7:0 of the beat with its tag on ``m_axi_ruser[0]``, and lane 1 is
bytes 15:8 with its tag on ``m_axi_ruser[1]``.

A capability is checked if its tag is 1. Its base is decoded (see `Capability
base decode`_), and if the base is in the heap, granule
``g = (base - HEAP_BASE) >> 3`` is looked up in the bitmap. If g is painted, the
engine sends a tag clear for that capability's 64-bit word.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - S0
     - register the R beat (two capabilities, two tags)
   * - S1
     - decode both bases, check the heap range, form bank and row
   * - S2
     - present the rows to the port 1 read of the banks
   * - S3
     - register the bitmap word next to each bank, compare the painter's
       in-flight writes with the lookup, select the bit
   * - S4
     - tag-clear decision from the bit, or from the forwarded word

A pass takes 16,384 beats plus the pipeline fill and one cycle for each bank
conflict, about 16,400 cycles when the controller returns a beat every cycle.
Beats wait for their tag clears in an eight-beat queue behind S2, and a beat
with both lanes to clear hands both clears to the AXI manager in one cycle. The
AW and W channels each queue four clears (the pin register and three holding
registers), and a handover is taken while its clears fit without counting that
cycle's handshakes. AW takes one clear a cycle, so with a controller that takes
AW and W every cycle the clears slow the stream only where some run of k
consecutive beats needs more than k + 2 clears. Otherwise clears slow the
stream only when the controller holds back AW, W or B.

Painter writes against sweeper reads
""""""""""""""""""""""""""""""""""""

A painter write on port 0 at the edge that captures a port 1 read address of
the same word leaves the read data undefined (the testbench's macro models
return the inverted word). A painter write at the next edge lands after the
read. Neither is in the registered word. The sweeper carries both writes (bank,
row and the whole written word) beside the lookup, compares them in S3 and
takes the bit from the newest matching written word. It never merges a bit of
the written word into the word read in that cycle, because the macro gives no
defined bit on that read. This is why the painter writes whole words. Every bit
painted before a pass starts is therefore seen by that pass.

Bitmap layout
~~~~~~~~~~~~~

Granule g is bit g of the bitmap. Word ``w = g[14:5]`` holds it at bit
``g[4:0]``. The word sits in bank ``w[1:0]`` at row ``w[9:2]`` (256 rows a
bank). Consecutive 256-byte blocks of the heap therefore fall in banks 0, 1, 2
and 3 in turn, and one row across the four banks covers 1 KB, so that nearby
objects fall in different banks.

Bank conflicts
~~~~~~~~~~~~~~

A beat has a bank conflict when both lanes are checked, both bases are in the
heap, and they fall in the same bank at different rows. The beat then takes two
cycles, so the stream stalls for one cycle. Two lookups of the same word share
one read and do not conflict. ``PASS_CONFLICTS`` counts the conflicts of the
last completed pass.

Tag clears
~~~~~~~~~~

A tag clear is a single-beat AXI write marked by ``m_axi_awuser`` = 1, carrying
the capability as the sweeper read it. The tagged-SRAM controller compares the
stored 64-bit word with it, clears the tag only if they are equal and never
writes the data. A capability that the CPU stores between the sweep read and the
clear keeps its tag. Clears use the AW, W and B channels only and never take a
read slot. At most 8 clears are outstanding. The B response means that the
clear, or the decision not to clear, has taken effect. Signal values are in
the interface description.

A pass ends when all 16,384 beats are checked, the tag-clear queue is empty and
every clear has its B response. Only then does the epoch become even, so no
chunk is released while one of its clears is in flight. An RRESP or BRESP other
than OKAY raises the ``AXI_ERROR`` event. The pass still ends, but the release
limit does not move.

Capability base decode
----------------------

Capabilities follow the 64-bit CHERIoT encoding (CHERIoT architecture
specification, capability encoding chapter). Bits 31:0 are the address a and
bits 63:32 the metadata: 63 reserved, 62:57 permissions, 56:54 otype, 53:50
exponent E, 49:41 top T and 40:32 base B. Only the base is needed:

* ``e = 24`` if E = 15, otherwise ``e = E``.
* ``a_mid = (a >> e) & 0x1FF``, and the correction is -1 if ``a_mid < B``,
  otherwise 0.
* ``base = (((a >> (e + 9)) + correction) << (e + 9)) + (B << e)``, modulo
  2^32.

The base is in the heap if ``HEAP_BASE <= base < HEAP_BASE + 0x40000``.
Examples with the default ``HEAP_BASE``:

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 20 20 16

   * - Capability word
     - E
     - B
     - a
     - base
     - granule
   * - ``0x0000_0010_2004_0015``
     - 0
     - 0x010
     - 0x2004_0015
     - 0x2004_0010
     - 2
   * - ``0x0000_01F0_2004_0205``
     - 0
     - 0x1F0
     - 0x2004_0205
     - 0x2004_01F0
     - 62
   * - ``0x000C_00A0_2004_1234``
     - 3
     - 0x0A0
     - 0x2004_1234
     - 0x2004_0500
     - 160
   * - ``0x003C_0020_2004_0000``
     - 15
     - 0x020
     - 0x2004_0000
     - 0x2000_0000
     - outside

The second and third rows take the correction of -1.

Registers
---------

The APB registers are 32 bits wide and live in the core domain, together with
every piece of architectural state. The pclk side holds none. An access crosses
by a four-phase request and acknowledge handshake. The pclk side holds address
and write data stable, and the core side holds read data stable until it sees
the acknowledge. ``apb_pready`` stays low until the core side has answered, so
every access takes several pclk cycles. The crossings are bounded by
``set_max_delay -ignore_clock_latency`` at 10 ns. Counters and the epoch are
captured in the core domain when the access is performed there. The register
map, fields, reset values and PSLVERR rules are in the interface description.

Resets and initialisation
-------------------------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer (``hae_reset_sync``) in their own domain. In
``scan_mode`` the synchronizers are bypassed. The minimum lengths hold with both
clocks running.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Minimum length
     - Effect when asserted alone
   * - ``core_rst_n``
     - 4 core_clk cycles
     - The whole core domain returns to its reset state. Bins are empty, the
       pool is full, the carve register holds the whole heap, the ring is
       empty, and the epoch, the counters, the events, ``CTRL`` and
       ``BIN_SELECT`` are 0. Responses in
       flight are lost. An APB access in progress completes with PSLVERR. The
       AXI port is reset as well, so the tagged-SRAM controller's port must be
       reset with it.
   * - ``presetn``
     - 4 pclk cycles
     - The APB side returns to idle. An access whose request had reached the
       core side may still take effect there. The core side is not disturbed.

No port accepts a transfer while the logic behind it is in reset.

After ``core_rst_n`` is released, the engine initialises before
``alloc_req_ready`` rises or a normal pass starts:

1. It sets every bitmap bit (256 cycles, the four banks in parallel on port 0).
2. It runs one full sweep pass and waits for every B response. Because every
   bit is painted, this clears the tag of every capability in the heap whose
   base is in the heap.
3. It clears every bitmap bit (256 cycles).

If the pass sees an AXI error, step 2 is run again, because a beat that was not
read may hold a capability that kept its tag. During the sequence
``STATUS.READY`` and ``STATUS.PASS_ACTIVE`` read 0, the epoch does not count,
and ``START_PASS`` is ignored. The pass does update ``PASS_CONFLICTS`` and
``PASS_CLEARS``. Then ``STATUS.READY`` becomes 1 with the epoch at 0, and
``alloc_req_ready`` rises. The sequence takes about 17,000 cycles. It is needed because the reset
hands the heap out again from scratch, so every old capability into the heap
must have lost its tag before any chunk is granted again. It also removes bits
left from discarded quarantine entries and the random bank contents at power-up.

Floorplan
---------

Macros
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 34 20 14 14

   * - Instance
     - Macro
     - Size (um)
     - Row
     - Orientation
   * - DESC_LO, DESC_HI, QRING
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 683.1 x 416.54
     - north
     - R0
   * - BANK0 to BANK3
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 479.78 x 397.5
     - south
     - R0

The seven macros cover 1.617 mm2. In R0 a macro has port 0 on its south face
and port 1 on its north face. Their pins are on met3 and met4. The macros'
LEFs obstruct met1 and met2 only from 0.62 um inside the outline, and routes
in that band touched the macros' own met1 in the GDS (LVS, R06), so the flow's
copy of each LEF obstructs met1 and met2 over the whole outline.

* The north row is flush with the core's north edge and holds DESC_LO, DESC_HI
  and QRING from west to east. Port 0 (din0, dout0, wmask0 and most of addr0 on
  the south face, csb0, web0 and clk0 low on the west side) faces the logic.
  The north row uses port 0 alone, with port 1 tied off, because the row is
  nearly as wide as the core and its gaps cannot carry a second bus across it.
* The south row holds BANK0 to BANK3 from west to east. Port 1 faces north to
  the sweeper's lookup slices. Below the row a 90 um channel holds the
  painter's four bank slices on port 0. The painter reads and writes a
  128-bit row across all four banks, so about 300 of its nets run along the
  channel, and a 45 um channel overflowed in global routing (run R05).
* The middle band, about 385 um high, holds the logic. The allocation port, the
  size-class mapper, the bin table (directly under the descriptor ports) and
  the free-list manager are in the west. Quarantine control, painter control
  and the APB registers are in the centre, with the pclk side near the south
  centre gap. The sweeper and the AXI manager are in the east, with each
  bank's lookup slice directly above its bank.
* The sweep bus to the four banks and the bin-table read buses run in the
  middle band and the channel. Soft blockages keep the placer out of the
  mouths of the gaps, and the south gaps have no rows below their mouths, so
  that no cell there pulls a net across a bank.

Gaps
~~~~

Vertical routes cross the rows on met2 and met4, about 3.3 tracks a micron.

.. list-table::
   :header-rows: 1
   :widths: 28 14 36 22

   * - Gap
     - Width
     - Crossing signals
     - Tracks
   * - north row, four gaps (west edge, two between macros, east edge)
     - about 12 um
     - about 20 a gap (side pins of port 0, tie-offs of port 1), no bus
     - about 30 usable a gap
   * - south row, two outer gaps
     - about 35 um
     - no planned bus
     - about 115 in all
   * - south row, centre gap
     - 70 to 90 um
     - about 100 from APB, scan, clocks and resets, and about 50 painter
       signals
     - about 170 usable

The north gaps carry placement blockages. The south centre gap is left tight
at about 150 of about 170 usable tracks, and the first global route measures
it.

Measured on the release placement (``flow/scripts/cut_table.py``, run R21),
the south gaps carry 2, 88 and 78 nets from west to east against 514, 255 and
517 tracks, and the busiest line of the band 2.2 nets a micron of free height
(1,134 nets on 522 um at x 1,000 um, most from the bin table). The painter
channel carries up to 2.7 nets a micron.

Utilization and core size
~~~~~~~~~~~~~~~~~~~~~~~~~

Utilization here is standard-cell area, with taps and after scan replacement,
over the placeable core area, which is the core less the macros and their
halos. The floorplan script holds it to 46%. The ``signoff`` command reports
``utilisation_pct`` with the macros counted, about 75% at this size, and the
README gives both figures.

We derive the core from an estimated cell area of about 0.46 mm2:

* At 46%, the cells need about 0.46 / 0.46 = 1.0 mm2 of placeable area.
* The north row is 3 x 683.1 = 2,049.3 um of macros plus four gaps of about
  12 um, so the core is about 2,100 um wide.
* At 1.6:1 the core is 2,100 / 1.6 = 1,312.5 um high, 2.756 mm2 in all.
* Less the macros this leaves 1.14 mm2. Halos and blocked gaps take about
  0.14 mm2, and about 1.0 mm2 can be placed.
* The rows stack up to 416.54 + 385 + 397.5 + 90 = 1,289 um, inside the height
  with the halos.
* With the macros counted the figure is (0.46 + 1.617) / 2.756 = 75%.

The first synthesis of R03 measured 0.293 mm2 of cells after scan
replacement, with taps, well below the 0.46 mm2 estimate. (R03 to R06 were
synthesised at 56 classes through a stale flow setting; at the RTL's 72
classes, run R07, the figure is 0.318 mm2, 32.3% of the placeable rows at the
floorplan.) A core sized for 46% would be 0.64 mm2 placeable plus the macros,
about 1.91 x 1.19 mm at 1.6:1, and neither macro row fits in 1.91 mm (the north row is 2,049 um of
macros, the south row 1,919 um plus its gaps). We therefore keep the outline
that the north row sets:

* die 2,119.2 x 1,324.5 um (1.600:1), core 2,099.0 x 1,302.9 um from
  (10.12, 10.88) um;
* 1.040 mm2 of placeable rows, so the utilization is 28.2% at the floorplan and
  about 35% after placement buffering;
* 69.8% with the macros counted, the figure that ``signoff`` reports.

The 46% target is not met, and it stays listed as open. It can be met only by a
larger design or by another macro arrangement. After the channel was widened
to 90 um and the south gaps lost their rows (run R05), the rows hold
0.986 mm2, so the cells fill 31.6% at global placement.

At 72 classes that outline does not route: its band between the macro rows is
380 um between the halos, 1,400 to 1,500 nets cross a vertical line through
its west half against about 1,150 horizontal tracks, and global routing left
20,133 overflows in run R07 at every placement tried. The floorplan therefore
also holds the band to at least ``band_height_min`` (520 um) and grows the
die at 1.6:1 until it does. Trials on the R07 netlist, with a placement that
kept none of the timing-driven placer's buffers, gave 22,546, 11,212 and 9,479
overflows at bands of 462, 522 and 601 um; at 522 um with those buffers kept,
598 (run R08). The outline from run R08 on:

* die 2,344.8 x 1,465.5 um (3,436,304 um2, 1.600:1), core 2,324.4 x 1,444.3 um
  from (10.12, 10.88) um, band 522.2 um;
* 22.8% planned utilization at the floorplan (325,251 um2 of cells with scan
  and taps over 1,426,170 um2 of rows, floorplan report of R08 and R09),
  further from the 46% target, which stays open.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 7809db3, at ``CLASS_COUNT`` 72. The outline that
46% would give is about 1.97 x 1.23 mm (2.43 mm2), and neither macro row fits in
it; the smallest die that holds the north row is 2,119.2 x 1,324.5 um
(2,806,880 um2, 1.600:1). The frozen outline is 2,344.8 x 1,465.5 um
(3,436,304 um2, 1.600:1), core from (10.12, 10.88) um to (2,334.50,
1,455.20) um, grown for the band's routing (global route report of R07 and the
band trials of R08, above). A later RTL change needs a reason from a report, a
review finding or a failing test, written in its commit.

Pins
~~~~

* West: allocation port (84 pins), in the middle band next to the mapper and
  bin table.
* East: AXI4 manager (381 pins), in the middle band next to the sweeper. On
  met3 (0.68 um pitch) the 450 um band offers about 660 tracks.
* South: APB and scan (99 pins), within the span of the centre gap.
* South centre: ``core_clk``, ``core_rst_n``, ``pclk`` and ``presetn``.

The 103 south pins need about 31 um at 3.3 tracks a micron. Signals use met1 to
met4.

Power grid
~~~~~~~~~~

The grid has met1 followpins on the standard-cell rows, met4 straps and met5
straps. met5 carries the block grid and its pins, and it crosses each macro to
reach the macro's met4 ring. Straps down the north gaps join the north
macros' rings to the band's grid; where the grid already has a via at such a
strap (at the east edge), none is added, since two offset vias merge into one
cut that is too long. Static IR drop must stay under 3% on each rail
with 5 mW for each macro (35 mW for the seven), fed at the met5 pins. The cell
power comes from the activity of the workload run. The macro power is an
estimate.

Clocking and timing
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 34 14 20 18

   * - Clock
     - func
     - shift
     - Uncertainty (setup, hold)
     - Relation
   * - ``core_clk``
     - 12.5 ns (80 MHz), 12.048 ns (83 MHz) after ECO
     - 40 ns
     - 0.4 ns, 0.05 ns
     -
   * - ``pclk``
     - 20 ns (50 MHz)
     - 40 ns
     - 0.6 ns, 0.05 ns
     - asynchronous to ``core_clk``

There are two modes. In ``func``, ``scan_en`` and ``scan_mode`` are 0. In
``shift``, both are 1 and both clocks run at 25 MHz. Timing is signed off at
ss_100C_1v60 for setup and hold, and at ff_n40C_1v95 for hold, with 5% OCV.

Clock tree
~~~~~~~~~~

The clocks enter at the south centre, the point of the periphery nearest to
every sink. The farthest sink is DESC_LO's clock pin, low on the west side of
the north-west macro, about 1.04 mm west and 0.9 mm north of the entry, so
about 2 mm away in Manhattan distance. The insertion delay of ``core_clk`` must
stay at or under 3.5 ns at the slow corner, macros included, to balance with the
CPU and SRAM-controller trees.

The tree is built in three parts:

* A hand-placed trunk of clkinv_16 inverters. A root inverter at the pin drives
  a riser up the centre gap to the middle of the band and a splitter in the
  channel. The riser feeds two spine inverters at the band's quarter points,
  which feed the band's taps, and the splitter feeds two taps in the channel
  (with a clkbuf_16 there to keep the polarity). No trunk stage drives more
  than about 1 mm of wire, about 0.4 ns a stage at the slow corner, so the taps
  are reached in about 1.25 ns. The bin table's column, found from the mean x
  of its registers, gets clkbuf_16 taps fed from the riser itself: in R09 its
  tap hung behind the west spine, whose route crossed the bin table, and its
  registers were the latest of the design. A column with more than 300 gate
  copies gets two taps at its quarters, one buffer level fewer. The east spine
  has a double-width, double-spacing rule. Global routing dropped that rule on
  the riser and the west spine to clear overflow, so those keep the default
  rule.
* Every register, clock gate and SRAM clock pin is moved to its nearest tap on
  its own side of the south row, and the tree builder builds and balances the
  tree below each tap. The SRAM clock pins are on the register tree. R09
  balanced below each tap only, and a register of the east channel whose tap
  climbed the macro gap arrived 0.9 ns after its neighbour in the band, which
  broke hold on the sweeper's granule registers.
* Across taps, every branch that arrives early against the mean register
  arrival gets up to three clock delay cells in front of it, chosen from a
  table measured in place, and then each SRAM clock pin is aligned on its own.
  This took the port skew from 0.616 to 0.151 ns on R09's placement at global
  route (the reset synchroniser had been 0.7 ns early).
* Clock nets whose register pins see more than 120 ps of slew at the typical
  corner have their far half moved to a copy of the driver.
* Every clock gate is copied so that each copy drives at most 8 loads within
  80 um directly, with no tree of its own. A gate tree cost two or three
  buffer levels, about 1 ns. The copies share the enable and the test enable.
  With 16 loads within 150 um (R06) the copies' loads saw 254 ps of clock slew
  at the typical corner, against the limit of 150 ps.

The bin table has one gate level (each field's enable), because a row gate
above the field gates cost about 1 ns more insertion. The placed estimate is a
mean register arrival of 2.8 ns and at most 3.3 ns (run R05), and 2.79 ns and
3.17 ns at 72 classes (run R07). The routed figure is measured by the
project's own insertion check: 3.69 ns mean and 4.51 ns latest in R07, whose
route detours around the congested bin table, and 3.39 ns mean and 4.21 ns
latest in R08, with the taller band (placed: 2.94 ns mean), and 3.26 ns mean
and 3.86 ns latest in R09, at placement density 0.45 (placed: 2.98 ns mean).
With the tree balanced across taps, R09's placement gave 3.04 ns mean and
3.35 ns latest at global route, and R10's placement 3.27 ns latest at global
route.

Timing budget at 12.5 ns
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Path
     - Budget
     - Plan
   * - SRAM read data to the wrapper register (A2, S3)
     - half cycle (6.25 ns) less the macro's clock-to-output
     - register placed at the macro pins
   * - A1: class search, head mux over ``CLASS_COUNT`` classes, bypass,
       descriptor read address
     - full cycle
     - about 9 ns with the route, because the size map has its own stage
   * - S4: bitmap word register to tag-clear decision
     - full cycle
     - match and bit chosen in S3 next to the bank, one bit a lookup to the
       sweeper
   * - port to or from its register
     - 12.5 ns less the external delay
     - no logic between a pin and its register (external delays in
       the integration notes)
   * - APB crossing
     - 10 ns max delay
     - request, acknowledge and the address and data they qualify

The kit models the macros at the typical corner only, so the flow scales their
slow and fast views from that one (``flow/scripts/sram_corner_view.tcl``) by
how the kit's own cells change between corners at light load (0.01 ns input
transition, 0.5 fF). Clock to Q of ``dfxtp_1`` is 0.269 ns rising and 0.265 ns
falling at tt_025C_1v80, 0.566 and 0.523 ns at ss_100C_1v60, and 0.166 and
0.169 ns at ff_n40C_1v95. ``buf_4`` takes 0.072 and 0.103 ns, 0.133 and
0.190 ns, and 0.049 and 0.067 ns. The output transitions of both cells are 1.68
to 1.80 times the typical ones at ss and 0.71 to 0.74 times at ff. Delays and
transitions take the largest ratio at ss (2.102) and the smallest at ff
(0.615), and the macro's clock to read data of 0.383 ns becomes 0.805 ns and
0.236 ns. Setup, hold, pulse-width and period tables take the ``dfxtp_1`` setup
or hold ratio (2.07 to 2.52 at ss, 0.54 to 0.74 at ff) that makes each
requirement larger. Setup of 0.103 ns becomes 0.259 ns at ss and 0.076 ns at
ff, and hold of -0.056 ns becomes -0.116 ns and -0.030 ns. These views replace
the 10% derate on the macros. Every slack through a macro, and every figure in
this section that includes one, including the clock insertion, is an estimate.

Before extraction, the flow times on wire parasitics estimated from the global
route, each layer's length times its resistance and capacitance per micron.
The platform's values (``setRC.tcl``) read a net's capacitance at 0.84 and its
resistance at 0.69 times what the kit's max deck extracts at ss (median over
17,401 signal nets of R13's routed database), so a repair that met slew and
setup on them missed both once routed (R13: 1,366 slew misses, -0.383 ns). The
route stage therefore times on values fitted by least squares to the kit's
extraction at each corner (``flow/layer_rc_slow.tcl`` and
``flow/layer_rc_fast.tcl``, written by ``make layer-rc``), with which the
median net reads its extracted capacitance and resistance (10th to 90th
percentile 0.88 to 1.17 for capacitance, 0.99 to 1.01 for resistance):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Layer
     - C platform (fF/um)
     - C at ss (fF/um)
     - R platform (ohm/um)
     - R at ss (ohm/um)
   * - met1
     - 0.172
     - 0.200
     - 0.893
     - 1.676
   * - met2
     - 0.136
     - 0.182
     - 0.893
     - 1.668
   * - met3
     - 0.215
     - 0.239
     - 0.157
     - 0.231
   * - met4
     - 0.148
     - 0.225
     - 0.157
     - 0.231

At ff the fitted values lie within 19% of the platform's. The fit is over
signal nets of the default width; the clock's double-width trunks read slower
on it than extracted (the latest sink 3.498 ns at the route stage in a trial on
R13's tree, against R13's 3.285 ns extracted).

The routed 80 MHz design should keep about 0.5 ns of setup slack at the slow
corner. The 83 MHz period is 0.452 ns shorter, and the ECO may resize, add or
move at most 1,000 instances with the floorplan, macros, pins, grid and
function frozen.

Scan
~~~~

Full scan uses mux-D flops, swapped in after the floorplan and stitched by
location after global placement. There are 8 chains: ``scan_in[6:0]`` and
``scan_out[6:0]`` for the 7 chains on ``core_clk``, ``scan_in[7]`` and
``scan_out[7]`` for the one on ``pclk``, so no chain crosses a clock. No chain
ends on the first stage of a synchronizer. ``scan_en`` is also the test enable
of every clock gate, and ``scan_mode`` bypasses the reset synchronizers so that
the tester controls the resets. ``scan_out`` is tied to 0 in the RTL and
connected when the chains are stitched.
