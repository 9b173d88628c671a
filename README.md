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

![Placed design, run R03](runs/images/r03_place.png)

## Status

The design is **not signed off**. The RTL, testbench, reference model, Murphi
models, constraints and the flow through detailed placement are in place, and
the placed design at 12.5 ns meets setup at the slow corner with ideal clocks.
A first clock tree is built but misses the 3.5 ns insertion cap, and global
routing overflows (run R04). Detailed routing, GDS, the whole `signoff` run,
the 83 MHz ECO and the hand-off views are still to be done. The floorplan misses its 46% utilization
target (below). Figures come from commit 5bae5fc (runs R03 and the bench and
mutation runs on that commit), except where a row names another run.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| core_clk setup at ss_100C_1v60 with OCV | 12.5 ns, slack >= 0 | +1.88 ns placed, ideal clocks | R03 | open: not routed |
| core_clk after ECO | 12.048 ns | not run | | open |
| hold at ss and ff | slack >= 0 | +0.05 ns after the tree, before routing | R04 | open: not routed |
| uncertainty, derates, port budgets in the SDC | 0.4 / 0.6 / 0.05 ns; 4.8, 6.0, 9 ns | accepted by `signoff --early` | R03 | met in the SDC |
| core_clk insertion delay | at most 3.5 ns | 3.81 ns mean at the registers, 4.15 to 4.79 ns at the SRAM clock pins | R04 | open |
| outline | rectangle at 1.6:1 | 2,119.2 x 1,324.5 um, 1.600:1 | R03 | met |
| starting utilization (cells and taps over the placeable core) | 46% | 28.2% (69.8% with macros, `signoff`'s figure) | R03 | open, listed in signoff/pending |
| pin sides | alloc west, AXI east, APB and scan south | as required | R03 | met |
| signal layers | met1 to met4 | met1 to met4 at placement | R03 | met so far |
| static IR drop | at most 3% a rail, 5 mW a macro | not run | | open |
| size | about 35,000 cells, CLASS_COUNT 56, 60 or 72 | 29,922 logic cells at CLASS_COUNT 72 | R03 | estimate below plan |
| allocation rate | op_interval_cycles at most 2.0 | 2.000 | bench, workload | met |
| sweep pass less bank conflicts | at most 16,400 cycles | 16,390 (16,718 with 328 conflicts) | bench, workload | met |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | all 7 runs pass; 99.4% of lines, 98.4% of branches; 30 of 30 and 20 of 20 mutants caught (commit ca2748b) | bench | met |
| protocol models | no error | both pass, each protection shown needed | make model | met |

The utilization miss has one cause. The two macro rows need a core about 2.1 mm
wide (the north row alone is 2,049 um of macros), which at 1.6:1 leaves
1.04 mm2 to place, while the logic is 0.29 mm2 of cells, not the 0.46 mm2 that
the plan estimated. At 46% the core would be about 1.91 mm wide, and neither
row fits. Padding the design is not an option, so the item stays open.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator 5, Python 3, GNU make, and the sky130A PDK in `$PDK_ROOT`. `make model`
needs rumur (`model/install.sh` installs it from Debian's packages).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: synthesis, floorplan and global placement, `signoff` lock, design, bench and mutants, `signoff --early` on the placed database, and the floorplan and scan check |
| `make function` | `signoff` lock, design, bench and mutants on the RTL |
| `make place` | synthesis through detailed placement in build/flow |
| `make cts`, `make route` | clock tree and global route (work in progress, run R04) |
| `make model` | the two Murphi models (outside CI, about two minutes) |

`.ci/run` runs `make ci`. Open items stand in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbench, reference model, bench models of the SRAM macros |
| model/ | Murphi models |
| constraints/ | SDC for the flow and for the modes func and shift |
| flow/ | ORFS synthesis settings and the Tcl stages after it |
| signoff/ | sign-off configurations, locked limits, open items |
| tests/ | the floorplan and scan check and its bad case |
| doc/ | specification, interface, design review, integration notes, model checking |
| runs/ | run table and records |
