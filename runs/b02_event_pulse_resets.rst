B02: core resets on the event pulses
====================================

Each event reaches the sticky ``EVENTS`` register as a one-cycle pulse from a
register of its own (``event_double_free``, ``event_axi_error``,
``event_ring_full_retry`` and ``event_pool_empty_retry``). A pulse register
that loses its reset holds a 1 through a core reset that meets the pulse, and
``EVENTS`` then sets the bit at the first edge after the release, with no
cause. The RTL resets all four. The tests did not show it: with any one of
those resets removed, the main bench's nine runs passed, as did
``signoff run --only coverage``, because none of the main bench's core resets
falls in a pulse's cycle. Only the four-state check, which runs outside CI,
failed (``EVENTS`` read unknown during initialisation).

The testbench in tb/ is locked, so the test is a second bench
(tests/reset_event_tb.sv), named as an extra bench in both sign-off
configurations. We added it in two steps:

- at e5a6bc6, one run for the double free;
- at aeea04d, three runs, one per trigger, covering all four pulse registers.

Each run raises its event once without a reset, to find the cycles from the
trigger edge to the end of the first ``EVENTS`` read that shows it, and then
again with a core reset asserted in each of those cycles. ``EVENTS`` and
``DOUBLE_FREES`` must read 0 after each reset.

.. list-table::
   :header-rows: 1

   * - Run
     - Trigger (edge 0)
     - Pulses
     - Window (cycles)
   * - reset_double_free
     - acceptance of a second free of one chunk
     - DOUBLE_FREE
     - 33
   * - reset_ring_full
     - acceptance of a free with 512 entries in the ring and every
       descriptor held, answered RETRY
     - RING_FULL_RETRY, POOL_EMPTY_RETRY
     - 17
   * - reset_axi_error
     - handshake of the fourth read beat of the initialisation pass,
       answered with SLVERR
     - AXI_ERROR
     - 17

The AXI error is raised in the initialisation pass that follows a reset, so
each offset costs a few hundred cycles rather than a full initialisation.

Bad inputs
----------

Each patch in tests/cases removes one reset statement. At aeea04d the bench
was built with Verilator (the options of ``signoff``'s bench check) and run on
a copy of the tree with each patch applied:

.. code-block:: text

   BENCH FAIL EVENTS after a core reset at offset 23 of the double free: read 00000008, expected 00000000 under mask 0000000f (cycle 423681)
   BENCH FAIL EVENTS after a core reset at offset 1 of the read beat with SLVERR: read 00000004, expected 00000000 under mask 0000000f (cycle 1009)
   BENCH FAIL EVENTS after a core reset at offset 4 of the free with the ring full: read 00000001, expected 00000000 under mask 0000000f (cycle 114025)
   BENCH FAIL EVENTS after a core reset at offset 4 of the free with the ring full: read 00000002, expected 00000000 under mask 0000000f (cycle 114025)

Each patch fails its own run and no other. ``signoff run
signoff/bintulu_hae.toml --only coverage`` on each patched copy:

.. list-table::
   :header-rows: 1

   * - Patch
     - without its run (main bench)
     - at aeea04d
   * - no_double_free_event_reset
     - coverage passes
     - error on reset_double_free: SIGNOFF FAIL
   * - no_axi_error_event_reset
     - coverage passes (3 of 3 items)
     - error on reset_axi_error: SIGNOFF FAIL
   * - no_ring_full_retry_event_reset
     - coverage passes (3 of 3 items)
     - error on reset_ring_full: SIGNOFF FAIL
   * - no_pool_empty_retry_event_reset
     - coverage passes (3 of 3 items)
     - error on reset_ring_full: SIGNOFF FAIL

The double free failed at offset 24 at e5a6bc6 and fails at offset 23 now.
The response handling changed (a monitor now collects responses), which moves
the second free against the painting of the first. We did not trace that
cycle further. Either way the pulse falls inside the window.

Without a patch, ``signoff run --only coverage,mutants`` at aeea04d passes:
99.384% of lines and 98.391% of branches, 30 of 30 and 20 of 20 mutants,
the same figures as before. The three runs take 5.0, 3.0 and 0.2 s.

What was not run
----------------

- ``signoff``'s [[fault]] check cannot hold these patches. A failing extra
  bench run is an error item in coverage and mutants, and that check counts
  only items that go from pass to fail. The patches are applied by hand.
- The extra bench runs only in coverage and mutants. ``signoff``'s bench and
  gate-level checks and a release run take the main bench alone.
- The mutant check was not run on the patched copies, and the 83 MHz
  configuration's coverage and mutants were not run with the three runs
  (``signoff validate`` passes on it).
- POOL_EMPTY_RETRY is raised only together with RING_FULL_RETRY. A RETRY
  with the ring not full and every descriptor held needs a revocation pass
  first, about 17,000 cycles for each offset, and was left out.
- An AXI error from a write response (BRESP) sets the same pulse register and
  is not swept.
- The four-state check (tests/four_state.sh, on the RTL) fails on each of the
  three new patches, with ``apb_prdata`` unknown in one of its seven register
  reads. It runs outside CI, and its own bad cases hold the double-free reset
  alone.
