# Bintulu-HAE

Bintulu-HAE is the heap allocation and revocation engine of a capability
microcontroller. It hands out and takes back chunks of a 256 KB tagged heap in
8-byte granules over a valid/ready port from the CPU, holds freed chunks in a
quarantine ring while a painter marks their granules in a revocation bitmap,
and sweeps the heap over a 128-bit AXI4 port, clearing the tag of every
capability whose base is painted. A chunk is reused only after a full sweep
pass that began after its paint. APB gives configuration and status.

The block is one flat level, `bintulu_hae`, in sky130 (sky130_fd_sc_hd and
seven of the kit's SRAM macros), at 80 MHz on `core_clk`, to be taken to
83 MHz by timing ECO on the routed database. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst).

![Final 80 MHz layout, run R18](runs/images/r18_final.png)

## Status

Neither database is signed off. Both end **SIGNOFF OPEN**, and every open row
is listed in signoff/pending: slew and capacitance limits (17 pins over the
slew limit at ss on the 80 MHz database, 21 on the 83 MHz one, and one
bank read-data pin over its capacitance limit by 1.05 fF), the die-area goal
and the utilization row. Setup, hold, routing, antennas, DRC, LVS, clocks, IR
drop, equivalence and the benches pass on both.

The figures below come from run R18 (record of run R18): `make signoff
RECORD=1` in a fresh clone with an empty build folder, next to the locked
limits. It began at commit c4a81b1, and the clone moved on while it ran,
each time before a stage read what changed: to 8093b1e (the electrical
repair's trial fixes), to f06f1a3 when that stage's second round stalled
(one round; the same command ran again in the same folder and redid only
that stage and what follows), to 573d732 (the 80 MHz electrical row of
signoff/pending), to 8ce9ae0 when the 83 MHz rounds stopped with RSZ-0074,
and to aed105b (sizing-only rounds), where `make signoff-eco83 RECORD=1`
built and signed off the 83 MHz database. Every flow input of the 80 MHz
database is as at f06f1a3 and of the 83 MHz one as at aed105b; the stages up
to the routed repair gave R17's databases bit for bit.

Since R18 an electrical repair of the routed database (`make drv`) follows the
routed repair: it puts buffers on the detailed route of the nets whose wire
breaks the slew limit (nets that the global route sent round the bank
macros, up to 1.65 mm for 0.5 mm between their pins, some with 29 antenna
diodes), buffers macro outputs over their capacitance limit, and sizes or
buffers weak drivers, then routes the change incrementally in the nets' old
guides. One round changed 201 cells and took R17's 130 slew and 2
capacitance misses at ss to 17 and 1, with setup from +0.069 to +0.083 ns.
The 83 MHz rounds now size and swap pins only, with a 0.15 ns margin on
their estimate: two rounds met 12.048 ns (+0.096 ns) with 117 changed cells.
The earlier rounds' buffering moves had stopped with RSZ-0074 and left a
partial edit. The hand-off views were built from these databases at aed105b.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| core_clk setup at ss_100C_1v60 with OCV | 12.5 ns, slack >= 0 | +0.083 ns, u_free_list.a1_mask[8] to DESC_LO addr0[2] | R18 | met |
| core_clk after ECO | 12.048 ns, at most 1,000 cells changed | +0.096 ns after two rounds (from -0.369 ns on 10 endpoints), 117 cells changed (75 resized, 42 moved); each round equivalent and within the frozen table | R18 | met |
| hold at ss, tt and ff | slack >= 0 | met in both modes on both databases, worst +0.120 ns at ff | R18 | met |
| uncertainty, derates, port budgets in the SDC | 0.4 / 0.6 / 0.05 ns; 4.8, 6.0, 9 ns | `signoff` sdc check passes | R18 | met |
| core_clk insertion delay, macros included | at most 3.5 ns at ss | 80 MHz: latest sink 3.358 ns, mean 3.042 ns, none over (own check); 83 MHz: latest sink 3.358 ns, mean 3.042 ns, none over (own check) | R18 | met |
| clock slew, port skew | 150 ps at tt; 500 ps with macros | 131.7 ps at tt; 0.142 ns at ss on core_clk (0 of 536 port registers over) | R18 | met |
| outline | rectangle at 1.6:1 | 2,344.8 x 1,465.5 um, 1.600:1, band 522.2 um | R18 | met |
| die area at RTL freeze (locked goal) | at most 2,430,000 um2 | 3,436,304 um2; three outline attempts missed (R07 to R10, R11, R12) | R18 | open, listed in signoff/pending |
| starting utilization (cells and taps over the placeable core) | 46% | 22.8% planned at the floorplan, 27.68% on the final database | R18 | open, listed in signoff/pending |
| pin sides, macro rows and orientation | alloc west, AXI east, APB and scan south; R0 | as required on the final database | R18 | met |
| signal layers | met1 to met4 | met1 to met4 | R18 | met |
| routing and antennas | no violation | no global-route overflow, no router violation, no antenna violation, no open | R18 | met |
| DRC and LVS | clean | clean on both databases | R18 | met |
| slew, capacitance, fanout | Liberty and SDC limits | 17 slew misses at ss (worst 0.630 ns against 0.5 ns), none at tt, from R17's 130 (worst 0.905 ns) and 75; 1 capacitance miss at a bank read-data pin (28.61 fF against 27.56 fF); 21 and 1 at 83 MHz | R18 | open, listed in signoff/pending |
| static IR drop | at most 3% a rail, 5 mW a macro | 0.036% on VPWR, 0.039% on VGND; 84.1 mW in the workload run (86.0 mW at 83 MHz) | R18 | met |
| equivalence, comparison with the RTL, structure, crossings, gate-level bench | pass | all pass | R18 | met |
| size | about 35,000 cells, CLASS_COUNT 56, 60 or 72 | 34,825 cells at CLASS_COUNT 72 (33,239 logic, 1,584 buffers) | R18 | met as an estimate |
| allocation rate | op_interval_cycles at most 2.0 | 2.000 | R18 bench | met |
| sweep pass less bank conflicts | at most 16,400 cycles | 16,390 (16,718 with 328 conflicts) | R18 bench | met |
| long-run free rate | at most 64.06 cycles a free | 64.043 | R18 bench | met |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | all runs pass; 99.4% lines, 98.4% branches; 30 of 30 and 20 of 20 | R18 | met |
| scan shift, four-state | every chain flushes; no unknown control output | 8 chains flushed on the final netlist; none unknown | R18 | met |
| protocol models | no error | both pass, each protection shown needed | make model | met |

Every slack through an SRAM is an estimate: the kit gives the macros a typical
Liberty only, and the flow scales its slow and fast views by the kit's own
cells (the plan's timing budget). Both setup margins are thin (+0.083 and
+0.096 ns) and both end on the descriptor SRAM's address pins, so they rest
on that estimate.

What is open:

- Slew and capacitance. The electrical repair's one round left 17 slew misses
  at ss and one capacitance miss. Some are its own doing: two `o21ai_0`
  cells miss at 0.62 and 0.63 ns because the round upsized the cell they
  drive, and an `a2111oi_4` misses at 0.51 ns because its load was upsized;
  the other `a2111oi_4` is slow at ss whatever it drives (0.51 ns into one
  `buf_8`); three buffers are one size short (0.51 to 0.61 ns); the third
  bank read-data pin is 1.05 fF over. A second round selects them all (record
  of run R18), but in R18 its detailed route (16 cells, 38 nets rerouted)
  spent over 25 minutes on one worker of its third iteration and was stopped,
  so the stage runs one round. At 83 MHz the rounds size for setup only, and 21 pins miss.
- The die-area goal and the utilization row (below).
- Release 1.0 is not made: R18 is the run that a release would rest on, but
  neither database is signed off.

The hand-off views of both databases were built from R18 (`make handoff` at
aed105b) and read back by `make handoff-check`, which also failed its bad
case as it must. The timing models are written with each input port's
measured transition in place of the driving cell, which `write_timing_model`
had counted into every input arc, and each input check is shifted by what the
SDC's on-chip-variation derates change in that port's worst slack, since
`write_timing_model` sets derates aside. `make handoff-compare` on R18's views
finds the output arcs and the input hold arcs within 2 ps and 3 ps of flat
timing at every corner of both databases (the largest differences that it
reports), and fails the input setup on the two reset inputs (`core_rst_n`
2.97, 1.66 and 1.10 ns better than flat at ss, tt and ff, as in R17): they are
bounded latency-free, and no Liberty arc can carry that, so the integration
notes give the margin that the top adds (Bintulu-HAE integration, timing
models against flat timing). That check therefore fails on the resets, a
listed miss of the views. The other input setup arcs were read within 3 ps
of flat timing on R17's views; on R18's, only the largest difference, the
reset's, was read.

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

### RTL freeze

RTL is frozen at commit 353276f, at CLASS_COUNT 72, with the outline
2,119.2 x 1,324.5 um (2,806,880 um2, 1.600:1) that the north macro row sets. The
outline that 46% would give (about 1.97 x 1.23 mm) cannot hold the macro rows,
so the frozen outline was the smallest that does. After R07 the outline grew to
2,344.8 x 1,465.5 um (3,436,304 um2, 1.600:1) for the band's routing, with the
RTL unchanged (the plan's floorplan section gives the figures). A later RTL change needs a
reason from a report, a review finding or a failing test, written in its commit.

### Own checks

`signoff` does not trace scan chains, simulate in four-state logic or hold the
insertion delay to a limit, so the project's own scripts stand in, each with
bad cases in tests/cases that it must fail:

| Script | What it checks |
|---|---|
| tests/scan_shift.sh | flushes all eight chains of the final netlist in Icarus and traces each against the stitching report |
| tests/four_state.sh | four-state RTL simulation in Icarus: no control output unknown from reset on, through start-up and a first request |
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
| `make eco` | the routed repair on the way to the final database (through `make drv`): extraction of the detailed route at each corner with the kit's deck of that corner, electrical, setup and hold repair on those parasitics with an incremental route, then extraction of the result |
| `make drv` | the electrical repair of the routed database, after `make eco`: up to three rounds, each on the previous one's extracted parasitics, of buffers on the detailed route of nets whose wire breaks the slew limit, buffers at macro outputs over their capacitance limit, drivers one size up or buffered, and an incremental route; then extraction of the result |
| `make layer-rc` | fits each layer's wire resistance and capacitance to the kit's extraction of the detailed route at ss and ff and rewrites flow/layer_rc_slow.tcl and flow/layer_rc_fast.tcl, which the route stage reads (committed; made on demand) |
| `make signoff` | the flow to GDS, the whole `signoff` run, tests/own_checks.sh, then the 83 MHz ECO rounds and their own sign-off (`RECORD=1` renews runs/signoff.csv) |
| `make eco83` | 83 MHz timing ECO rounds on a copy of the final database in build/eco83, each proved equivalent and held to the frozen table |
| `make signoff-eco83` | `make eco83`, the whole `signoff` run of signoff/bintulu_hae_eco83.toml and the insertion check on the ECO database |
| `make handoff`, `make handoff-check` | GDS, LEF abstract, netlist, SPEF, SDC of each mode and a Liberty model a corner for both databases in build/handoff, after `make signoff`; then each view read back |
| `make handoff-compare` | each timing model's port slacks against the flat netlist with its SPEF, within 20 ps, at each corner, with a bad case; after `make handoff` |
| `make model` | the two Murphi models (outside CI, about two minutes) |

`.ci/run` runs `make ci`. Open items stand in `signoff/pending`.
`DETAIL_ROUTE_ITERATIONS` (default 64) is the index of the last
detailed-routing iteration (so 4 gives five, 0 to 4), and 64 lets the router go
on until it converges or gives up; `ECO_ROUTE_ITERATIONS` (default the same) does
so for `make eco` and each round of `make drv`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbench, reference model, bench models of the SRAM macros |
| model/ | Murphi models |
| constraints/ | SDC for the flow and for the modes func and shift |
| flow/ | ORFS synthesis settings and the Tcl stages after it |
| eco/ | the 83 MHz timing ECO rounds on a copy of the routed 80 MHz database |
| signoff/ | sign-off configurations, locked limits, open items |
| tests/ | the project's own checks and their bad cases |
| doc/ | specification, interface, design review, integration notes, model checking |
| runs/ | run table and records |
