Model checking
==============

The revocation rules of the engine (quarantine, painting, epochs, passes, release) and the
sweeper's bitmap lookup against the painter's writes were model-checked in Murphi before their
RTL was written. There are two models, both in ``model/``:

- ``revocation.m`` treats the units as agents that exchange messages, with a CPU and the
  tagged-SRAM controller around them.
- ``sweep_lookup.m`` steps the sweeper's lookup stages S1 to S4 and port 0 of one bitmap bank
  one clock edge at a time.

``make model`` (the fragment ``model/model.mk``) generates each verifier with rumur, compiles it
with ``gcc -O2 -mcx16``, runs it on two threads with a limit of five minutes, and fails on a
time-out, an error in a base model, or a variant that does not give its expected counterexample.
It runs outside CI. ``model/install.sh`` installs the ``rumur`` Debian package when it is missing.
Unused fields (empty channel slots, empty ring entries, idle pipeline stages, untagged words)
are undefined so that they do not multiply the states.

Results
-------

Run with rumur v2025.02.02 on two threads. The whole ``make model`` took about 110 s, most of it
in compiling the generated C.

.. list-table::
   :header-rows: 1

   * - run
     - change from the base model
     - states
     - time (s)
     - verdict
   * - ``revocation``
     - none
     - 277,494
     - 5
     - no error
   * - ``revocation_cpu_copies_freed``
     - ``CPU_COPIES_FREED = true``
     - 46,808
     - 1
     - counterexample 1
   * - ``revocation_release_during_paint``
     - ``RELEASE_WAITS_FOR_PAINTER = false``
     - 131,061
     - 1
     - counterexample 2
   * - ``revocation_early_pass_end``
     - ``PASS_END_WAITS_FOR_B = false``
     - 4,682
     - 0
     - counterexample 3
   * - ``revocation_no_init_pass``
     - ``INIT_PASS = false``
     - 57
     - 0
     - counterexample 4
   * - ``revocation_no_double_free_check``
     - ``DOUBLE_FREE_CHECK = false``
     - 26,580
     - 1
     - counterexample 5
   * - ``sweep_lookup``
     - none
     - 1,393,803
     - 40
     - no error
   * - ``sweep_lookup_mask_forward``
     - ``FORWARD_WHOLE_WORD = false``, exactness check off
     - 1,823,793
     - 6
     - counterexample 6
   * - ``sweep_lookup_no_next_edge``
     - ``FORWARD_NEXT_EDGE = false``
     - 143,135
     - 0
     - counterexample 7
   * - ``sweep_lookup_no_next_edge_safety``
     - ``FORWARD_NEXT_EDGE = false``, exactness check off, one beat
     - 70,038
     - 1
     - no error

State counts of the runs that stop at an error vary from run to run, because the two threads
share the search and either may reach an error first. For the same reason a chunk freed twice can
be reported by either of two checks (a second push, or a painted bit missed after the first
entry's release cleared it), and the make fragment accepts both.

Revocation protocol model
-------------------------

Contents
~~~~~~~~

The model holds two chunks (a scalarset, so symmetric states are merged), two heap words, a
quarantine ring of two entries with a wrap bit on each pointer, one CPU register, and channels of
depth two. At this size two frees of one chunk meet in the ring, a pass can start with one entry
painted and one not, and the CPU can copy between a word that the sweep has passed and one that it
has not.

.. list-table::
   :header-rows: 1

   * - agent
     - receives
     - sends
   * - CPU
     - (allocation results, atomic)
     - ALLOC, FREE, second FREE, stores, loads
   * - quarantine and epoch control
     - PAINT_DONE, CLEAR_DONE, SET_ALL_DONE, CLEAR_ALL_DONE, PASS_END
     - PAINT_ENTRY, CLEAR_ENTRY, SET_ALL, CLEAR_ALL, START_PASS, PUSH
   * - painter
     - PAINT_ENTRY, CLEAR_ENTRY, SET_ALL, CLEAR_ALL
     - the matching DONE message
   * - free list
     - PUSH
     -
   * - sweeper
     - START_PASS, READ_BEAT (R), CLEAR_RESPONSE (B)
     - TAG_CLEAR (AW and W), PASS_END
   * - tagged-SRAM controller
     - TAG_CLEAR
     - READ_BEAT, CLEAR_RESPONSE

Every receiver takes the head of its channel and switches on its kind. A kind that the receiver's
state does not expect (for example PAINT_DONE while a release clear is outstanding, a B response
with no clear outstanding, or a beat outside a pass) stops the run with an error. The CPU's
requests act atomically on the ring and bins, because the allocation pipeline's timing is not
part of this protocol. The controller clears a tag only when the word still equals the data that
the sweep read, and it may answer any beat or clear with an error response. A core reset can
happen in any state. It empties every channel (the controller's port is reset with the engine),
returns the engine to its reset state, keeps the memory contents, and is followed by the
initialisation of the specification: set every bit, one full pass, clear every bit.

Checks
~~~~~~

- No chunk is allocated while a tagged capability to it remains in memory (asserted at every
  allocation).
- No chunk is pushed onto a bin while it is already binned or allocated.
- A capability read by a pass is found painted when its chunk's entry was painted before that pass
  started (ghost coverage per entry), and every bit is found painted in the initialisation pass.
- An entry is released only after a pass that started after its paint ended without an AXI error.
- The epoch becomes even only when no tag clear is queued, outstanding or unanswered.
- The ring pointers stay in the order head, release limit, start mark, paint, tail.
- The engine is never stuck: whenever any channel holds a message, a pass or the initialisation
  is under way, or the ring holds work, some engine or controller rule is enabled. The checker's
  own deadlock detection is off, because the CPU can always act.
- From every state the quarantine can drain (a rumur liveness property).

Decisions taken in the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The control sends one command to the painter at a time, and one release at a time. The next
  release clear waits until the free list has taken the previous push.
- The release of an entry starts only when the paint pointer equals the tail, so every free
  accepted so far has had its double-free check (counterexample 2).
- A second free of a chunk is treated as a double free in quarantine only if it is accepted
  before the release of the first free's entry has started. One accepted later counts as a free
  after release, which cannot be detected.
- An initialisation pass that ends with an AXI error is run again before the engine becomes ready.
- A B error response ends the pass as failed. A B response that arrives after its pass has ended
  is only counted.
- With the CPU's obligation in force, the CPU loads and stores no capability to a chunk that it
  has freed, and it drops its register copy of a chunk when it frees it. The core reset clears
  the CPU register, because capabilities held in CPU registers are outside what the sweep can
  reach.
- One rule starts a pass whenever the sweeper is idle. It stands for both CTRL.AUTO_SWEEP and
  COMMAND.START_PASS, and the liveness check relies on the automatic case.

What it leaves out
~~~~~~~~~~~~~~~~~~

- Ranges of granules, splitting, carving, size classes and the descriptor pool. A chunk has one
  bitmap bit and a fixed identity.
- The epoch count itself (only its parity and the start mark) and the APB view of the counters.
- The cycle timing of the allocation pipeline and of the sweep (model 2 covers the lookup), the
  bank-conflict stall, and the order of AXI beats within a burst beyond address order.
- More than one free per chunk beyond the ring's two entries, rings longer than two entries, and
  heaps of more than two words.
- Capabilities whose base lies outside the heap, and capability values other than a chunk base
  (two different capabilities to one chunk compare equal in the tag-clear compare).

Sweep lookup model
------------------

Contents
~~~~~~~~

One bank with two rows of two bits holds the bitmap. Both rows are in the same bank, because a
write on port 0 meets a read on port 1 only within one bank and the bank-conflict stall needs two
rows of one bank. A pass has two beats. The first can use both lanes with any granules, and the
second uses lane 0 only, which keeps the run well under five minutes.

Each rule firing is one rising edge of ``core_clk``:

- S1 holds the beat. When both lanes are used and their rows differ, lane 0 goes to S2 in the first
  cycle and lane 1 in the second, and the next beat waits in the R channel (RREADY low).
- S2 presents the row to port 1. The macro captures it at the edge that ends S2.
- S3 holds the macro's read, which happens at the falling edge after the capture. A port 0 write
  to the same row captured at that edge makes the read data any value (all four values are
  explored). The wrapper registers the read data at the edge that ends S3.
- S4 selects the bit of each lane, forwards the write captured at the read's capture edge, then
  the write captured at the next edge (the later one wins), and decides.

The painter is modelled as any port 0 write at any edge: a set or a clear of any non-empty mask
of either row, written as a whole word computed from the current row. This includes every
sequence that the real read-modify-write painter can make. The sweeper's own stalls and the
forwarding of the two writes are the only stalls and bypasses in the model.

Checks
~~~~~~

- No bit that was painted when the pass began and has not been cleared since is read as clear in
  S4.
- S4 sees exactly the current bitmap bit, that is, the word after every write captured up to the
  edge that started S4 (checked in the base model, off in the mask-forwarding variant).
- Every lane of every beat is decided exactly once.

What it leaves out
~~~~~~~~~~~~~~~~~~

- S0, the capability decode and the heap range check (a lane is either unused or a granule).
- Other banks, whose ports are independent. The bank number is part of the row compare.
- Tag-clear queueing after S4, and beats beyond the second.
- A second beat using both lanes.

Counterexamples
---------------

Each counterexample is a testbench test. The scenarios below are given at the ports.

1. CPU copy behind the sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``CPU_COPIES_FREED`` the CPU allocates chunk A, stores a capability to A in word 0, loads it
into a register and frees A. A pass starts after A's paint. The sweep reads word 0 (now data),
then the CPU stores the capability from its register into word 0. The pass ends without a clear
for word 0, A is released and allocated again while word 0 holds a tagged capability to A.

Another run found the same copy during the initialisation pass: the CPU keeps a capability
from before a core reset, and stores it into a word that the initialisation pass has already read.
The engine cannot prevent either, so nothing in the engine changes. The specification states the
CPU's obligation: after a free, the CPU neither holds nor copies a capability to the freed chunk,
and from a core reset until STATUS.READY it holds and copies no capability into the heap.
The test drives the sequence and expects the engine's own behaviour (no clear for a word that
was data when read, release after the pass), so that the limitation stays documented.

2. Double free meets the release of the first free
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With releases allowed while the painter is behind:

#. Allocate A, free A (entry 0), free A again (entry 1).
#. Entry 0 is painted. A pass starts with the start mark after entry 0 and ends.
#. The release of entry 0 clears A's bits before the painter has checked entry 1.
#. The painter checks entry 1, finds A's bits clear, and paints them.
#. A later pass ends, entry 1 is released, and A is pushed onto a bin a second time (or while it
   is allocated again).

Change to the specification: the release of an entry starts only when the paint pointer equals
the tail, so every accepted free has had its double-free check. A second free is dropped (entry
void, DOUBLE_FREES incremented) when it is accepted before the release of the first free's entry
starts, and one accepted later is a free after release, which the CPU must never make. Test:
free A, let it be painted and a pass start, then issue the second free of A in each of the last
cycles before the pass ends and the first cycles after. Every second free accepted before the
release of A's entry starts must be counted in DOUBLE_FREES, and A must be handed out once.

3. Tag clear in flight at the end of a pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the pass ending when the last beat is checked, a capability into a painted chunk in the heap
gives a tag clear whose B response has not arrived, and the epoch turns even. The release can
then push the chunk while the clear has not taken effect. The specification already requires the
pass to wait for every B response. Test: hold BVALID low for the pass's last tag clear for
several hundred cycles. STATUS.PASS_ACTIVE must stay 1 and EPOCH odd, and no allocation may return
the chunk until after the B handshake.

4. Core reset with tagged capabilities in the heap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without the initialisation pass: allocate B, store a capability to B in the heap, reset the core,
and allocate again. The first allocation after the reset returns B while the old capability keeps
its tag. The specification's initialisation (set every bit, one full pass, clear every bit) fixes
this. Test: store tagged capabilities into the heap, pulse ``core_rst_n`` for 4 cycles, and
check that every such tag is cleared before ``alloc_req_ready`` rises. The model also needs the
CPU to drop the heap capabilities it holds in registers at that reset, which belongs in the
integration notes.

5. No double-free check
~~~~~~~~~~~~~~~~~~~~~~~

Without the painter's check, two frees of A in the ring are both painted. Either A is pushed
twice, or the release of the first entry clears A's bits while the second entry is waiting for
its pass, and that pass misses a capability to A. Test: free a chunk twice while it is in quarantine. DOUBLE_FREES must count 1,
EVENTS.DOUBLE_FREE must be set, and the chunk must be allocated only once afterwards.

6. Mask forwarding
~~~~~~~~~~~~~~~~~~

With forwarding of (row, mask, set or clear) instead of the whole word, by clock edge:

#. The pass begins with bit 1 of row 1 painted and bit 0 clear.
#. Edge 1: a beat enters S1 with lane 0 on row 1 bit 0 and lane 1 on row 1 bit 1.
#. Edge 2: the lookup enters S2.
#. Edge 3: port 1 captures row 1, and at the same edge the painter's write to row 1 (clear of
   bit 0) is captured. The read returns an undefined word (here 00).
#. Edge 4: S4 holds 00 and applies the forwarded clear of bit 0. Lane 1 finds bit 1 clear and its
   tag is not cleared, although its bit was painted before the pass.

The whole-word forward replaces the undefined read with the written word, which carries bit 1, so
the base model passes. Change to the specification: both forwarded writes carry the whole word
written (bank, row, data), not a mask. Test: a chunk painted before a pass, and a release or paint
of another granule in the same bitmap word timed so that the painter's write is captured at the
edge that captures the sweeper's port 1 address. With the testbench SRAM model the read returns
the inverse of the word, and the capability's tag must still be cleared. The same test is repeated
with the write one edge earlier and one edge later.

7. No forward of the write at the next edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Dropping the second forward, a set of the looked-up bit captured at the edge that ends S3 is not
seen in S4, so S4 does not see the current word. The bit was painted after the pass began, and the
one-beat run with only the safety check finds no miss, so this forward makes the lookup exact
rather than safe. A release clear at that edge has no effect either way, because no tagged
capability to a chunk in release remains once the CPU keeps its obligation. The specification
keeps the forward so that the result is exact and the testbench can predict it. Test: a capability
to chunk A in the heap, and a free of A during a pass timed so that its paint write is captured at
the edge after the sweeper's port 1 address for that word. The tag must be cleared in that pass
and counted in PASS_CLEARS.
