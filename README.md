# Bintulu-HAE

Bintulu-HAE is the heap allocation and revocation engine of a capability
microcontroller. It hands out and takes back chunks of a 256 KB tagged heap in
8-byte granules over a valid/ready port from the CPU, holds freed chunks in a
quarantine ring while a painter marks their granules in a revocation bitmap,
and sweeps the heap over a 128-bit AXI4 port, clearing the tag of every
capability whose base is painted. A chunk is reused only after a full sweep
pass that began after its paint. APB gives configuration and status.

The block is one flat level, `bintulu_hae`, in sky130 (sky130_fd_sc_hd and
seven of the kit's SRAM macros), closed at 80 MHz on `core_clk` and taken to
83 MHz by timing ECO rounds on the routed database. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and what chip integration needs is in
[doc/integration.rst](doc/integration.rst).

![Final 80 MHz layout of the mended RTL, run R29](runs/images/r29_final.png)

## State

Main holds the RTL frozen at commit 7809db3, which mends two function bugs of
release 1.0: a tag clear right after a two-lane clear (or a two-lane clear
right after any clear) cost the sweep stream a cycle that it never made up,
and a free taken with the last descriptor already due to an entry in the ring
could wait in quarantine without bound. The specification's Sweep pass and
Retry and error sections and the interface description's status table give
the mended rules, and the testbench runs `clear_rate` and `pool_retry` fail
on the RTL before the mends and pass on main (record of run R29).

**Both databases of the mended RTL exist, and each ends SIGNOFF OPEN on the
locked die-area goal alone**, with every other check of `signoff` passing
and the own checks passing (run R29). The 80 MHz database: synthesis to the
detailed route at 7809db3, the routed repair at 37352e2, the electrical
repair, GDS and sign-off at 293c057; the electrical repair ran again at
f25c55a (after 0eabaf2 had changed a comment of its script) and gave its
database bit for bit. The 83 MHz database: one ECO round on a copy of it at
f25c55a (setup met after it, 216 cells changed), then its sign-off. The
hand-off views of both were built and read back, and their timing models
match flat timing within 3.4 ps at every port but the two resets, as
release 1.0's do (below). Every stage's inputs at 299d851 have the content
that those runs read, so in a copy of R29's build folder `make signoff` at
main runs no stage again but the GDS stream-out (whose rule goes by dates),
the sign-off runs and the own checks; from an empty folder it runs every
stage (not done at main). Release 1.0 (commit dcf725e, run R20), whose RTL
has the two bugs, is superseded.

## Targets

The mended RTL's function figures come from `signoff run --only
lock,design,bench,coverage,mutants` at commit 7809db3 and from R29's sign-off
runs; its 80 MHz layout figures from run R29's `make signoff RECORD=1` (record
of run R29: synthesis to the detailed route at 7809db3, the routed repair at
37352e2, the electrical repair, GDS, the sign-off run and the own checks at
293c057), and its 83 MHz figures from R29's `make signoff-eco83 RECORD=1` and
`make handoff-83` at f25c55a. Release 1.0's come from run R20 (commits
7c9c98e and b050cd5, RTL before the mends).

| Target | Required | Mended RTL (7809db3), run R29: 80 / 83 MHz | Release 1.0 (dcf725e), R20: 80 / 83 MHz | State |
|---|---|---|---|---|
| core_clk setup at ss_100C_1v60 with OCV | slack >= 0 at 12.5 ns and at 12.048 ns | +0.010 ns at 12.5 ns (`u_painter.command_dropped`) / +0.015 ns at 12.048 ns after one ECO round (DESC_LO `addr0[3]`; -0.442 ns before it), sign-off | +0.088 ns / +0.101 ns after three ECO rounds | met |
| hold at ss, tt and ff | slack >= 0 | +0.102 ns at ff / the same | +0.120 ns at ff / the same | met |
| routing and antennas | no violation | no overflow, router violation, antenna violation or open, on both | the same | met |
| ECO size, frozen table and equivalence | at most 1,000 cells; no change; equal | 216 cells (207 by `signoff`'s count); 7 of 7 unchanged and equal | 128 cells; 7 of 7 unchanged and equal | met |
| uncertainty, derates, port budgets in the SDC | 0.4 / 0.6 / 0.05 ns; 4.8, 6.0, 9 ns | sdc check passes on both | sdc check passes | met |
| core_clk insertion delay, macros included | at most 3.5 ns at ss | latest sink 3.321 ns / 3.310 ns (DESC_HI's `clk0`), mean 3.035 ns (own check) | latest sink 3.358 ns / 3.358 ns (own check) | met |
| clock slew, port skew | 150 ps at tt; 500 ps with macros | 129.5 ps on both; 0.211 / 0.210 ns at ss | 131.7 ps; 0.143 / 0.145 ns at ss | met |
| outline | rectangle at 1.6:1 | 2,344.8 x 1,465.5 um, 1.600:1 (the frozen outline) | the same | met |
| die area at RTL freeze (locked goal) | at most 2,430,000 um2 | 3,436,304 um2 | 3,436,304 um2 | open, listed in signoff/pending |
| starting utilization (cells and taps over the placeable core) | 46% | 23.26% planned, 28.28% / 28.30% final | 22.8% planned, 27.68% / 27.69% final | open, listed in signoff/pending |
| pin sides, macro rows and orientation; signal layers | as the plan; met1 to met4 | as required (own check, both); met1 to met4 | as required (own check); met1 to met4 | met |
| DRC and LVS; slew, capacitance, fanout; static IR drop | clean; Liberty and SDC limits; at most 3% a rail | clean; no miss (worst slew 0.498 / 0.486 ns, worst macro output 27.36 fF of 27.56 on both); 0.036% and 0.039% on both | clean; no miss (worst slew 0.493 ns); 0.036% and 0.039% | met |
| equivalence, comparison with the RTL, structure, crossings, gate-level bench; scan shift, four-state | pass; every chain flushes, no unknown control output | all pass on both | all pass | met |
| hand-off views | built and read back; every port within 20 ps of flat timing | built and read back; within 3.2 / 3.4 ps but the two resets (`core_rst_n` 3.06 ns, `presetn` 1.28 ns better in the model at ss, on both) | built and read back; within 3 ps but the two resets | open (the resets) |
| size | about 35,000 cells, CLASS_COUNT 56, 60 or 72 | 35,412 cells at synthesis at CLASS_COUNT 72 (33,770 logic, 1,640 buffers, 2 ties; synthesis report of R29) | 34,825 cells (33,239 logic, 1,584 buffers) | met as an estimate |
| allocation rate | op_interval_cycles at most 2.0 | 2.000 | 2.000 | met |
| sweep pass less bank conflicts | at most 16,400 cycles | 16,390 (16,718 with 328 conflicts, workload run); against the fastest controller 16,384 at 0.5 clears a beat and 16,384 (16,583 with 199 conflicts) at about 0.42 (`clear_rate`) | 16,390 in the workload run; 19,106 and 16,608 in `clear_rate` (run on that RTL in R29) | met |
| long-run free rate | at most 64.06 cycles a free | 64.043 | 64.043 | met |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 13 of 13 bench items (nine runs); 99.4% lines, 98.4% branches; 30 of 30 and 20 of 20 | 11 of 11 (seven runs); 99.4%, 98.4%; 30 of 30 and 20 of 20 | met |
| protocol models | no error; each protection shown needed | not run again: the two Murphi models cover the revocation rules and the sweeper's lookup, which the mends do not change | all ten runs of `make model` end as expected (R20) | met (R20); not run again |

Every slack through an SRAM is an estimate: the kit gives the macros a typical
Liberty only, and the flow scales its slow and fast views by the kit's own
cells (the plan's timing budget).

## What is open

- The hand-off comparison of R29's views fails on the setup of the two reset
  inputs at both databases, as release 1.0's does (below).
- R29's margins are thin: at 80 MHz setup +0.010 ns at ss on
  `u_painter.command_dropped`, the `scan_en` budget into the AXI manager's
  write-data flops +0.01 ns (the flow's extraction of the electrical
  repair), the worst slew 0.498 ns of 0.5 and the worst SRAM read-data load
  27.36 fF of 27.56; at 83 MHz setup +0.015 ns at ss on DESC_LO `addr0[3]`
  and +0.01 ns on the `scan_en` budget (the round's extraction).
- The 83 MHz rounds' sizing loop stops when a call moves neither the worst
  slack nor the total negative slack, and the `scan_en` budget paths, which
  sizing does not move, held the worst slack at +0.010 ns: R29's round
  stopped with `command_dropped` at +0.09 ns on its estimate, short of its
  0.15 ns margin. A test on the total shortfall below the margin (commit
  4d6a4ff, reverted in 299d851 so that main rebuilds R29's database) took
  every core_clk endpoint to the margin on the estimate in one trial, which
  then read -0.015 ns extracted on DESC_LO `addr0[3]` after its round
  (record of run R29); in both rounds that endpoint lost about 0.15 ns or
  more between the estimate and the extraction.
- The painter channel below the south macro row is congested in R29's
  placement: the route stage's first global route sent 16 nets of the
  channel (the painter's range check, write data and BANK1 read data) round
  through the band, up to 2.97 mm for ends 592 um apart, with no overflow,
  and its repair buffered them along those detours. The routed repair
  removes such chains, and the electrical repair reroutes a detoured net in
  a box over its pins where its driver cannot grow (record of run R29); why
  the channel filled more than in R20 was not found.
- The router's guide-tiles iterations ran on one worker in R29's routed
  repair (11.4, 12.5, 12.1 and 22.7 minutes) and electrical repair (9.9,
  14.1, 14.9 and 2.8 minutes), most of those stages' 89 and 81 minutes;
  their worker tiles were not found. The 83 MHz round's route held 2 met1
  shorts from iteration 13 to 42 and took 116 minutes.
- The die-area goal and the utilization row (below). R29's databases, like
  release 1.0's, are not signed off because of them (the utilization row of
  signoff/pending, a locked file, still gives release 1.0's 27.68% and
  27.69%; R29's are 28.28% and 28.30%), and the area recovery (deferred) has
  not produced a smaller database that passes: its candidate on 3.222 mm2
  routed in detail with no violation (run R28), and the rest of that pass is
  open (section below).
- Release 1.0: the hand-off comparison fails on the setup of the two reset
  inputs (below).
- Release 1.0: the slew margin is thin at one pin: `_40670_/Y`, an `a2111oi_4` that is
  slow at ss whatever it drives, reads 0.493 ns against 0.5 ns on both
  databases, into a buffer beside it. Sizing the driver of its slowest input
  did not move it; replacing it by its non-inverting twin with an inverter
  (a routed trial after R19, not in the flow) left another pin at 0.49 ns
  (record of run R19).
- Release 1.0: the detailed route of the electrical repair spent 8.6
  minutes in its fifth iteration, the router's guide-tiles pass, on one
  worker (R20, as in R19); a trial ruled out the guide boxes round whole
  macros.
- Release 1.0: the 83 MHz rounds 1 and 2 were checked for equivalence and
  the frozen table only. The whole `signoff` run judges the final round's database.

The hand-off views of both databases were built by `make handoff` from R20's
databases and read back by `make handoff-check`, which also failed its
bad case as it must. The timing models are written with each input port's
measured transition in place of the driving cell, which `write_timing_model`
had counted into every input arc, and each input check is shifted by what the
SDC's on-chip-variation derates change in that port's worst slack, since
`write_timing_model` sets derates aside. `make handoff-compare` on R20's views
(each port's slacks read from its tables, record of run R20) finds every
output arc within 2 ps of flat timing and every input arc within 3 ps, at
every corner of both databases, except the setup of the two reset inputs:
`core_rst_n` reads 2.97, 1.66 and 1.10 ns and `presetn` 1.06, 0.57 and
0.37 ns better than flat at ss, tt and ff. They are bounded latency-free, and
no Liberty arc can carry that, so the integration notes give the margin that
the top adds (Bintulu-HAE integration, timing models against flat timing).
That check therefore fails on the resets, a listed miss of the views; its
bad case (the slow model at ff) fails on every kind of arc, as it must.

R29's views were built by `make handoff-80` (80 MHz, at 293c057) and `make
handoff-83` (83 MHz, at f25c55a), read back by `make handoff-check` with its
bad case (the cut slow model, which fails as it must), and compared by `make
handoff-compare` with its bad case, both at f25c55a: every output arc within
1.5 ps of flat timing and every other input arc within 3.4 ps at every corner
of both databases, and the resets' setup again better in the model
(`core_rst_n` 3.06, 1.70 and 1.12 ns, `presetn` 1.28, 0.70 and 0.46 ns at ss,
tt and ff, on both). `make handoff-compare` therefore exits with an error, on
the resets alone.

The utilization miss has two causes. The two macro rows need a core about
2.1 mm wide (the north row alone is 2,049 um of macros), and the band between
them needs about 520 um for the bin table's wiring, which at 1.6:1 gives a die
of 2,344.8 x 1,465.5 um, while the logic is about 0.33 mm2 of cells with scan
and taps, not the 0.46 mm2 that the plan estimated. The seven macros with
their halos take 1.70 mm2 of the 2.36 mm2 core that the 2.43 mm2 goal allows.
The smallest two-row die with a 380 um band overflowed 7,590 times in global
routing (R11), and QRING turned into the north-east corner of that die
overflowed 1,302 times and did not finish its route stage (R12). Padding the
design is not an option, so both items stay open.

## Area recovery

Release 1.1 is to put the block on a smaller die. That work is deferred and
not reached: main's default floorplan is the rows arrangement of release 1.0.
Its candidate patches (runs/patches) apply to commit f54ca79, before the RTL
mends of commit 7809db3, and not to main. The work so far (records of runs
R21 to R28):

- A cut table of the nets that cross 200 um lines, the gaps of each macro row
  and the necks between stacked macros, against their tracks
  (`flow/scripts/cut_table.py`, run R21). On the smallest two-row die
  (2.807 mm2, R11's) the placer moves band logic into the painter channel,
  which then carries up to 3.9 nets a micron, and 50 um side gaps carry up to
  152 nets on 156 tracks.
- Candidate outlines on the release netlist, each in its own build folder
  (`make OUTLINE=NAME route`, files in flow/outline), judged after the route
  stage's repair against the release floorplan re-run the same way (run
  R22). On R11's die every arrangement overflowed global routing by 10,973 to
  50,747, R12's turned QRING with its two fixes among them, because met1 and
  met2 reach 60 to 80% of their capacity in the space that the macros leave.
  QRING turned into the north-west corner, side gaps of 125 um and density
  0.45 without padding (outline qring_west_g125_d45) routed with no overflow
  on 2,270.6 x 1,419.1 um (3.222 mm2, 6.2% under release 1.0), at -0.64 ns
  after the route stage against the release floorplan's -1.01 ns. The same
  arrangement on 3.081 mm2 routed globally without overflow but stopped in
  legalization after the first electrical repair.
- The full pass on qring_west_g125_d45 (run R23, `make signoff` from an empty
  build folder with that outline as the default) repeated the route stage's
  figures and then converged slowly in detailed routing: 62,889 violations
  after the first iteration, 9,640 after the eighth (R20: 49,332 and 694),
  nearly all met1 shorts and spacing where the cells pack without padding. It
  was stopped there, so no smaller database exists yet. With one site of
  padding at density 0.45 the router did better (7,537 after the sixth
  iteration against 11,975, R20 1,372), but that placement's route stage
  needed a wider legalizer reach, and its AXI write-data paths lost 14 ns
  (R22), which R22 put on the reach; R24 found a global-route detour at the
  AXI corner behind a like loss, so the cause there is not settled.
- Where the router fails (run R24): after R23's fifth iteration 62% of the
  violations lie in one 200 um square below DESC_HI's south-west corner, on
  the bin table's head registers and its search and head multiplexers
  (`flow/scripts/drc_bins.py`, tables in runs/cuts). The square's cell density is no higher than
  in R20's densest square of the bin table, but it holds 1.7 times the pins
  (9,000 against 5,300). Keeping more of met1 and met2 back in global routing
  (0.6 and 0.45) overflowed it by 30,000. One site of padding on the bin
  table's registers and their fan-in and fan-out alone (about 20,000 cells)
  left the square's cells where they were, since only legalization sees such
  padding, and a second full pass with it (R24) gave R23's router counts
  within 8% (11,804 after the sixth iteration) and was stopped. That run's
  route stage lost 4.2 ns across the antenna repair, where the global route
  detoured a few nets of the AXI registers at the east edge (one joins two
  cells 70 um apart through the south row's east gap), with slews of up to
  7.39 ns on the estimate. One site on every cell
  in global placement too, at density 0.50, spread the band and lost 4 to
  19 ns, with more router violations than without it, and a density cap of
  about 0.29 over the square and the AXI corner in global placement lost
  3 ns, overflowed global routing by about 300 and routed worse (24,919
  after the fourth iteration, R24 21,197).
- The bin table's shared read (run R25), an RTL change after its own design
  review (rows B1 to B9 and C1 to C10 of the design review): one read of the
  heads serves the push's link and the bin-info register, which holds in a
  push cycle, so every head row feeds two read trees instead of three. The
  pop read on the worst path is unchanged. A proof
  (`tests/bin_table_equiv.sh`, in the patch) shows the changed bin table equal
  to release 1.0's in every register and output but for that hold and the
  link outside push cycles, and the sign-off function checks pass with
  release 1.0's bench figures. Variant A (the shared read alone) cut the nets
  across the band's busiest line from 1,374 to 1,019 and routed on 3.222 mm2
  like release 1.0 on its die (590 router violations after iteration 5,
  R20 1,372, R23 11,975), with +0.52 ns of setup before the routed repair;
  variant B (also one shared incrementer) routed a little worse.
- Both variants' full passes (clones, not on main) stopped at about 120
  router violations, 110 of them on QRING's turned data pins: turned, each
  pin is a met4 stub on a side face that the router must reach through a via
  from met3, and the macro's met3 strip 0.62 um inside the face leaves that via
  a window of 0.13 um, where no met4 track ran. Moving QRING so that the pins
  lie on met3 tracks left 82 on them after 17 iterations, and with a met4
  track 0.06 um inside the face as well 51, all at QRING, after 16 (the
  via's met4 then overlaps a stub by less than met4's width); a track
  0.145 um inside brought the router's via too near the strip (69 at QRING).
- QRING's pin access (runs R26 and R27, `make signoff` of the candidate on
  clones): with the kit's rotated via3 (M3M4_PR_R, whose met3 is 0.03 um
  shorter across the stub) as the router's default and a met4 track 0.145 um
  inside the face, the via fits, and no marker stayed on met3. The router
  then ran met4 along the face past the macro's met4 (0.325 um from it,
  against the 0.4 um that wide met4 needs), and 44 markers stayed after 64
  iterations (R26). Met4 obstructions in the strip between the face and the
  macro's met4, between the pins (`flow/scripts/qring_face.tcl`), left one,
  at a tie-off on port 1's face (R27), and obstructions on that face too
  cleared it in a trial on R27's routed database. R26's first attempt also
  showed the painter channel's clock splitter detoured on met1 and met2
  through the band (2,063 um for pins 1,011 um apart), with the west channel
  tap's SRAM clock at 3.83 ns after global routing against the 3.5 ns goal;
  a resistance-aware global route kept it on met3 (3.35 ns). R27 read
  +0.076 ns setup (the `scan_en` budget; core_clk +0.49 ns), +0.093 ns hold
  and 247 slew misses before its routed repair (R20: -0.144 ns, +0.120 ns,
  540). The via, the track and the obstructions on both faces are in the
  turned arrangement's flow on main (commit 4d22213); the resistance-aware
  global route is the setting `grt_flags`, which the candidate's patches and
  outline qring_west_g125_d45 set. Release 1.0's flow passes the same
  commands as before; its stages were not run again after that commit.
- The candidate's full pass with obstructions on both faces (run R28,
  commit 073f4d1 on a clone, then 023afa7 with the fix below; main with
  the two patches of runs/patches gives 023afa7's tree): `.ci/run` passes on
  073f4d1, and its detailed route on
  3.222 mm2 converged with no router violation after 27 iterations (R20: 17),
  and with no antenna violation after two repair rounds. Before its routed
  repair it read +0.066 ns setup (the `scan_en` budget; core_clk +0.48 ns),
  +0.091 ns hold and 241 slew and 5 capacitance misses (R20: -0.144 ns,
  +0.120 ns, 540 and 2). Its routed repair then stopped on a fault of the
  flow, which raised an error after the third route of ripped-up clock nets
  without judging that route (fixed on main, commit 197d77a). Started
  again with the fix, the routed repair judged its third route and finished
  with no clock net changed; the electrical repair, sign-off, own checks,
  83 MHz rounds and hand-off views had not run when this README was written
  (record of run R28), so release 1.1 is not reached and main's default
  stays release 1.0's.
- The change is not on main, since it lands only with a full pass that
  passes. The patch (`runs/patches/r25_shared_read.patch`) holds variant A's
  RTL, its plan text, the proof, the assertion's bad case and the candidate
  floorplan default, and `runs/patches/r28_resistance_aware.patch` the
  candidate's global-route flag.

The default flow with the outline support gives R20's databases bit for bit
through the route stage: at 12 threads on R20's netlist and views, at commit
8baf8ff (record of run R22) and again at commit 8340d80, after the outline
settings of R24, and at dc672ed, after the density caps, where global
placement gave the same database and so left the later stages' inputs
unchanged (record of run R24). The later stages' scripts are unchanged.

## RTL freeze

The RTL is frozen at commit 7809db3, at CLASS_COUNT 72, with the outline
2,344.8 x 1,465.5 um (3,436,304 um2, 1.600:1). The outline that 46% would
give (about 1.97 x 1.23 mm) cannot hold the macro rows; the smallest die that
holds the north row is 2,119.2 x 1,324.5 um, and the frozen outline is taller
and wider for the band's routing (the plan's floorplan section gives the
figures). A later RTL change needs a reason from a report, a review finding or
a failing test, written in its commit.

## Second bench

The testbench in tb/ is locked, so tests/reset_event_tb.sv is a second bench
of `bintulu_hae`. Both sign-off configurations name it as an extra bench, so
`signoff`'s coverage and mutant checks run it on the RTL next to the main
bench (in `make ci` and `make function`). Its bench and gate-level checks and
a release run take the main bench alone. The second bench drives the ports
only and uses the main bench's memory and APB models.

Each event reaches the sticky `EVENTS` register as a one-cycle pulse from a
register of its own, and a core reset that meets the pulse must clear that
register too. Each run raises its event once without a reset, to find the
cycles from the trigger edge to the end of the first `EVENTS` read that shows
it, and then again with a core reset asserted in each of those cycles. After
each reset, `EVENTS` and `DOUBLE_FREES` must read 0, their reset value (the
interface description, register map).

| Run | Trigger (edge 0) | Event pulses | Window (run B02) |
|---|---|---|---|
| reset_double_free | acceptance of a second free of one chunk | `DOUBLE_FREE` | 33 cycles |
| reset_ring_full | acceptance of a free with the quarantine ring full and every descriptor held | `RING_FULL_RETRY`, `POOL_EMPTY_RETRY` | 17 cycles |
| reset_axi_error | handshake of the fourth read beat of the initialisation pass, answered with SLVERR | `AXI_ERROR` | 17 cycles |

Each patch tests/cases/no_*_event_reset.patch removes one of the four pulse
registers' reset and must make its run fail. The record of run B02 gives the
results.

## Own checks

`signoff` does not trace scan chains, simulate in four-state logic or hold the
insertion delay to a limit, so the project's own scripts stand in, each with
bad cases in tests/cases that it must fail. `make signoff` runs them on both
databases (tests/own_checks.sh):

| Script | What it checks |
|---|---|
| tests/scan_shift.sh | flushes all eight chains of the final netlist in Icarus and traces each against the stitching report |
| tests/four_state.sh | four-state RTL simulation in Icarus from an unknown power-up state, with both resets falling at 1 ps: no control output unknown from reset on, through start-up and a first request, and `EVENTS` and `DOUBLE_FREES` read 0 during initialisation |
| tests/check_clock_latency.tcl | every core_clk sink, SRAM clock pins included, at most 3.5 ns at ss_100C_1v60 on the extracted parasitics |
| tests/check_floorplan.tcl | outline, utilization, keep-outs, pin sides, macro rows and orientation, scan chains, routing layers |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
Python 3, GNU make, and the sky130A PDK in `$PDK_ROOT`. `make model`
needs rumur (`model/install.sh` installs it from Debian's packages).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: synthesis, floorplan and global placement, `signoff` lock, design, bench, coverage and mutants, `signoff --early` on the placed database, and the floorplan and scan check |
| `make function` | `signoff` lock, design, bench, coverage and mutants on the RTL |
| `make place`, `make cts`, `make route`, `make gds` | the flow up to each stage in build/flow, each stage redone only when its inputs' content changes |
| `make eco` | the routed repair on the way to the final database (through `make drv`): extraction of the detailed route at each corner with the kit's deck of that corner, removal of buffer chains that the route stage laid along a global-route detour (their nets boxed over their pins), electrical, setup and hold repair on those parasitics with an incremental route, then extraction of the result |
| `make drv` | the electrical repair of the routed database, after `make eco`: one round (`DRV_ROUNDS`) on the routed repair's extracted parasitics of buffers on the detailed route of nets whose wire breaks the slew limit, buffers at macro outputs near their capacitance limit, drivers one size up or, at their family's largest, buffered beside the driver (from 0.15 ns of slack) or, on a detoured wire, routed again in a box over their pins, the selection made again up to three times after the edits so that the drivers of upsized cells follow, and an incremental route in the nets' old guides; then extraction of the result |
| `make layer-rc` | fits each layer's wire resistance and capacitance to the kit's extraction of the detailed route at ss and ff and rewrites flow/layer_rc_slow.tcl and flow/layer_rc_fast.tcl, which the route stage reads (committed; made on demand) |
| `make signoff` | the flow to GDS, the whole `signoff` run, tests/own_checks.sh, then the 83 MHz ECO rounds, their own sign-off and tests/own_checks.sh on the ECO database (`RECORD=1` renews runs/signoff.csv) |
| `make eco83` | 83 MHz timing ECO rounds on a copy of the final database in build/eco83 (setup repair by sizing and pin swaps, then drivers over 0.485 ns of slew one size up), each proved equivalent and held to the frozen table |
| `make signoff-eco83` | `make eco83`, the whole `signoff` run of signoff/bintulu_hae_eco83.toml and the own checks on the ECO database (`make own-checks-eco83`) |
| `make handoff`, `make handoff-check` | GDS, LEF abstract, netlist, SPEF, SDC of each mode and a Liberty model a corner for both databases in build/handoff, after `make signoff`; then each view read back |
| `make handoff-compare` | each timing model's port slacks against the flat netlist with its SPEF, within 20 ps, at each corner, with a bad case; after `make handoff` |
| `make model` | the two Murphi models (outside CI, about two minutes) |
| `make OUTLINE=NAME route` | the flow up to the route stage on the outline of flow/outline/NAME.tcl, in build/outline/NAME, from the release netlist |
| `make OUTLINE=NAME outline-report` | cut table, cell density in 50 um windows, overflow map and timing of a new global route at both periods, in build/outline/NAME/reports/outline |

An outline file sets any of the floorplan and placement settings of
flow/settings.tcl, and may also widen the route stage's legalizer reach
(`legalize_reach`), change the global router's layer adjustments
(`grt_layer_adjustment`), pad one unit's logic alone in every legalization
(`local_pad_registers`, `local_pad_sites`), or cap the global placer's
density in boxes (`density_caps`). `flow/scripts/drc_bins.py REPORT`
counts a detailed-route report's violations by layer and by 100 um window,
and `flow/scripts/cone_classes.tcl` classes the logic of one box by the
registers and macro pins that it drives (usage in its header).

The candidate (R25's variant A, run again in R26 to R28) is built from a
clean checkout of commit f54ca79 (the patches do not apply to main) with
`git apply runs/patches/r25_shared_read.patch runs/patches/r28_resistance_aware.patch`
and then `make function` (which then also runs `tests/bin_table_equiv.sh`)
or `make signoff`. The first patch switches the default floorplan to
qring_west_g125_d45, whose turned arrangement brings QRING's pin access
(R26 to R28) with it, and the second makes the global routes
resistance-aware; together they give the tree of R28's second start.

`.ci/run` runs `make ci`. Open items stand in `signoff/pending`.
`DETAIL_ROUTE_ITERATIONS` (default 64) is the index of the last
detailed-routing iteration (so 4 gives five, 0 to 4), and 64 lets the router go
on until it converges or gives up; `ECO_ROUTE_ITERATIONS` (default the same) does
so for `make eco` and `make drv`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbench, reference model, bench models of the SRAM macros |
| model/ | Murphi models |
| constraints/ | SDC for the flow and for the modes func and shift |
| flow/ | ORFS synthesis settings and the Tcl stages after it; outline candidates in flow/outline |
| eco/ | the 83 MHz timing ECO rounds on a copy of the routed 80 MHz database |
| signoff/ | sign-off configurations, locked limits, open items |
| tests/ | the project's own checks and their bad cases, and the second bench |
| doc/ | specification, interface, design review, integration notes, model checking |
| runs/ | run table and records |
