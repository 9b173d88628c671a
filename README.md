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

![Routed design, run R08](runs/images/r08_route.png)

## Status

The design is **not signed off**. RTL is frozen at commit 353276f (see below).
Run R08 is a whole `make signoff` from an empty build folder, at commit
4a28039 for its last stages (record of run R08): synthesis at 72 size classes,
a floorplan whose band between the macro rows is 522 um, placement, the
hand-built clock tree, global routing with antenna repair, detailed routing
cut to six iterations, GDS, one `signoff` run in both modes and every corner,
and the project's own scripts. That run ended SIGNOFF FAIL on one check only:
the pending row for the clock-arrival goal covered nothing, since the goal is
now met (mean register arrival 3.39 ns at ss against 3.5 ns). The row is
removed, and a second `signoff` run of the whole configuration on the same
databases, with the pending rows restated from R08, ends SIGNOFF OPEN (record
of run R08). Routing, antenna, DRC, LVS, slack, clocks and electrical are open, each
with its row in signoff/pending. Figures come from R08 unless a row names
another source.

Routing is still the open item that decides the rest, but it is now local. The
band between the macro rows is held to at least 520 um (the die grew to
2,344.8 x 1,465.5 um at 1.6:1), which took global-route overflow from 20,133
(R07) to 598, and detailed-route violations after the last iteration from
160,698 to 53,176. What is left sits in one square of about 400 um under the
descriptor macros, where the bin table's cells pack at the placer's density of
0.62 while the band as a whole is at about 21%. The routed-repair stage
(`make eco`) is written and ran once on R08's routed database, where its own
detailed route stopped on wire segments that are not orthogonal (DRT-1010, 78
nets); so the final database comes from the detailed route, unrepaired.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| core_clk setup at ss_100C_1v60 with OCV | 12.5 ns, slack >= 0 | -4.449 ns extracted on 59 endpoints (bin_select to the bin table's info_head through the clump); -2.03 ns at global route; +0.24 ns after the tree on placement parasitics | R08 | open |
| core_clk after ECO | 12.048 ns | not run | | open |
| hold at ss, tt and ff | slack >= 0 | -0.610 ns at ss, -0.453 ns at tt, -0.315 ns at ff, on u_painter.bitmap_row to read_row1 | R08 | open |
| uncertainty, derates, port budgets in the SDC | 0.4 / 0.6 / 0.05 ns; 4.8, 6.0, 9 ns | `signoff` sdc check passes | R08 | met |
| core_clk insertion delay, macros included | at most 3.5 ns at ss | latest sink 4.214 ns, mean 3.390 ns, 2,025 of 5,879 over (own check); `signoff`'s goal on the mean register arrival is met | R08 | open |
| clock slew, port skew | 150 ps at tt; 500 ps with macros | 259.2 ps at tt on 1 of 5,920 pins; 0.861 ns at ss (reset synchronizer early, 85 of 536 port registers over) | R08 | open |
| outline | rectangle at 1.6:1 | 2,344.8 x 1,465.5 um, 1.600:1, band 522.2 um | R08 | met |
| starting utilization (cells and taps over the placeable core) | 46% | 20.8% planned at the floorplan, 26.75% on the final database | R08 | open, listed in signoff/pending |
| pin sides, macro rows and orientation | alloc west, AXI east, APB and scan south; R0 | as required on the final database | R08 | met |
| signal layers | met1 to met4 | met1 to met4 | R08 | met |
| routing and antennas | no violation | 53,176 router violations after six iterations; `signoff`: 8,027 shorts, 9,481 spacing items; 147 antenna nets (R07: 815) | R08 | open |
| DRC and LVS | clean | about 7,970 DRC errors from the unfinished route (m1.2 4,650, m2.2 2,146); LVS: 308 shorts and one wire touching a macro's inner met2 (R07: 423 and 44,610) | R08 | open |
| static IR drop | at most 3% a rail, 5 mW a macro | `signoff` ir passes | R08 | met |
| equivalence, comparison with the RTL, structure, crossings, gate-level bench | pass | all pass | R08 | met |
| size | about 35,000 cells, CLASS_COUNT 56, 60 or 72 | 34,825 cells at CLASS_COUNT 72 (33,239 logic, 1,584 buffers) | R08 | met as an estimate |
| allocation rate | op_interval_cycles at most 2.0 | 2.000 | R08 bench | met |
| sweep pass less bank conflicts | at most 16,400 cycles | 16,390 (16,718 with 328 conflicts) | R08 bench | met |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | all runs pass; coverage and mutants pass | R08 | met |
| scan shift, four-state | every chain flushes; no unknown control output | 8 chains flushed on the final netlist; none unknown | R08 | met |
| protocol models | no error | both pass, each protection shown needed | make model | met |

Not yet done: a detailed route that converges in the bin table's clump (next:
a lower local density for the bin table alone, since R07 showed that a lower
density everywhere lengthens the wires as much as it frees tracks), the
routed-repair stage past DRT-1010, antenna repair after a converged route, and
the 83 MHz ECO. The hand-off views were built once, from the R06 database, and
are not rebuilt for R08.

The utilization miss has two causes. The two macro rows need a core about
2.1 mm wide (the north row alone is 2,049 um of macros), and the band between
them needs about 520 um for the bin table's wiring, which at 1.6:1 gives a die
of 2,344.8 x 1,465.5 um, while the logic is about 0.32 mm2 of cells with scan
and taps, not the 0.46 mm2 that the plan estimated. At 46% the die would be
about 1.97 x 1.23 mm, and neither row fits. Padding the design is not an
option, so the item stays open.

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
| `make eco` | repair on the extracted routed database and an incremental route, after the detailed route; not yet on the way to the final database (it stopped with DRT-1010 in R08) |
| `make signoff` | the flow to GDS, the whole `signoff` run, then tests/own_checks.sh (`RECORD=1` renews runs/signoff.csv) |
| `make handoff` | GDS, LEF abstract, netlist, SPEF, SDC and a Liberty model a corner in build/handoff, after `make signoff` |
| `make model` | the two Murphi models (outside CI, about two minutes) |

`.ci/run` runs `make ci`. Open items stand in `signoff/pending`.
`DETAIL_ROUTE_ITERATIONS` (default 11, twelve iterations) is the index of the last
detailed-routing iteration (so 4 gives five, 0 to 4); the route does not converge
yet, and 64 lets the router go on until it does or gives up; `ECO_ROUTE_ITERATIONS` (default the same) does so for `make eco`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbench, reference model, bench models of the SRAM macros |
| model/ | Murphi models |
| constraints/ | SDC for the flow and for the modes func and shift |
| flow/ | ORFS synthesis settings and the Tcl stages after it |
| signoff/ | sign-off configurations, locked limits, open items |
| tests/ | the project's own checks and their bad cases |
| doc/ | specification, interface, design review, integration notes, model checking |
| runs/ | run table and records |
