B01: first bench runs on the RTL
================================

The testbench and its reference model were written from the specification and
run on the integrated RTL at CLASS_COUNT 56.

.. code-block:: text

   BENCH FAIL RING_COUNT settles at 292, expected 0 (workload)
   BENCH FAIL 1226 tag clears in the pass, expected 1360 (workload)
   BENCH FAIL pass took 17173 cycles with 328 conflicts (workload)
   BENCH FAIL a split remainder was lost (alloc)

Causes and fixes:

* ``STATUS.PAINTER_BUSY`` showed only the painter itself. Between two entries
  it read 0 while frees still waited in the ring, so the bench started passes
  that covered part of the ring. Those entries were neither cleared nor
  released. The bit now also covers frees that wait to be painted.
* The AXI manager took one tag clear every two cycles and a beat with both
  lanes to clear held its queue slot for two cycles, so the pass took 16,610
  cycles without its conflicts, over the 16,400 goal. The manager now takes a
  clear every cycle and both clears of a beat at once, and the queue has eight
  beat slots.
* The split case asked for the remainders smallest first, so the first request
  carved the 5-granule carve register and stranded it. The RTL agreed with the
  reference model; the case now asks largest first.

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - runs passing
     - 2 of 7
     - 7 of 7
   * - sweep_pass_cycles (conflicts)
     - 17,173 (328)
     - 16,718 (328)
   * - pass cycles less conflicts
     - 16,845
     - 16,390
   * - op_interval_cycles
     - 2.000
     - 2.000
