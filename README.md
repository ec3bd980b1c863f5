# Cuyahoga-NTM

Cuyahoga-NTM is the neutral-territory import and match unit of a molecular-dynamics node ASIC. It
takes tower and plate atom records from the network, tests every tower atom of a group against every
plate atom of a set in 12 match lanes, issues the pairs that this node owns to the force pipelines
(one 256-bit pair per cycle), and adds the returned forces into tower and plate sums that leave as
export records. It is one flat hard macro on ASAP7 at 1.125 GHz, with ten SRAM macros (four
`fakeram_256x128`, two `fakeregfile_64x64`, four `fakeregfile_128x64`), an AXI4-Lite register port on a
562.5 MHz `aclk`, and full scan.

![Placed layout, cells coloured by unit](runs/ntm_placed.png)

The picture is the placed database of run 2 (see runs/runs.rst). Dark blocks are the SRAM macros,
with their pin edges in yellow. No run has reached a routed database yet (runs 4 and 5 were
stopped in detailed routing), so there is no routed picture.

## RTL freeze

The RTL is frozen at commit 641f0e8. After freeze an RTL change needs a reason from a report, a
design review finding or a failing test. The frozen outline (the specification, section RTL freeze)
is a core of 233.280 x 166.860 um (38,925.1 um²) in a die of 237.600 x 171.180 um (40,672.4 um²),
from 52% utilization at an aspect of 1.4.

## Targets and results

Figures resting on the abstract SRAM models (their timing and power views) are estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Issued pairs and force sums equal the reference model | pair for pair, bit-exact | all 12 bench runs and the 4 extra review-case runs pass | `--only lock,design,bench,mutants,coverage` | 326b644 (RTL 641f0e8) |
| Candidate rate over the sustained workload | at least 94% | 96.74% | workload run | 326b644 (RTL 641f0e8) |
| Pair port bubbles | 0 | 0 | backpressure run | 326b644 (RTL 641f0e8) |
| Return stall cycles, same-atom burst | 0 | 0 | burst run | 326b644 (RTL 641f0e8) |
| Line and branch coverage | at least 90% each | 100.0% lines, 99.8% branches | `--only coverage` | 326b644 (RTL 641f0e8) |
| Setup at SS, 5% OCV, after the tree and global route | met at sign-off | WNS -328.1 ps, TNS -27,046 ps on global-route parasitics (run 4: -168.5 ps, -30,673 ps) | run 5 | 156e0a4 (RTL 641f0e8) |
| Hold at SS and FF | met at sign-off | -33.7 ps after repair at global route, with 11,324 delay cells placed by the tree stage's repair (run 4: -18.5 ps) | run 5 | 156e0a4 (RTL 641f0e8) |
| Setup and hold, routed and extracted, both modes | met | not run: no routed database yet | | |
| SLVT share | at most 28% of cells | 13.20% (13,726 of 104,024 cells) after global route | run 4, slvt_share check | 326b644 (RTL 641f0e8) |
| Static IR drop | at most 2% per rail | not run yet (needs the routed database) | | |
| Starting utilization | 52% | 52.05% (cells at scan size and macros over the 38,925.1 um² core) | run 4, start_utilization check | 326b644 (RTL 641f0e8) |
| Placed cells | about 50,000 (planned) | 80,477 at the start of placement, 104,024 after the tree and repair, at LANES = 12 | run 4 | 326b644 (RTL 641f0e8) |
| Synthesised size against the plan of the locked limits (100,000 cells) | at most 1.5 times | 80,438 logic cells (sign-off size check, on the stitched netlist) | run 5, partial sign-off run | 156e0a4 (RTL 641f0e8) |

## Status

The figures below name their runs; runs 4 and 5 were made with the flow of 326b644 and 156e0a4 on
the RTL of 641f0e8, and the function checks on 326b644. The tree stage's scan regrouping and the
global route stage's repair after hold came later and have not yet run in a full flow.

Closed:
- Specification, interface and integration notes, and the design review table (doc/), with the
  four cases of the second review (R13 to R16) and their runs.
- Reference model with a property test of exactly-once pair ownership, and the generated test cases.
- Full RTL at LANES = 12, frozen at 641f0e8, with the self-checking testbench (12 runs in the design
  file and 4 review-case runs as an extra bench).
- `signoff run signoff/ntm.toml --only lock,design,bench,mutants,coverage` passes on 326b644 (bench
  16 of 16 items, coverage 100.0% of lines and 99.8% of branches, mutants 2 of 2 items). Coverage
  runs in CI. One mutant survives (below).
- The flow through global route with no overflow (runs 4 and 5): synthesis, floorplan, taps, power grid to
  M9, scan flop swap, placement, scan stitching into 16 chains (15 on clk, 1 on aclk, none ending on
  a synchronizer), clock trees for clk and aclk balanced to each other, and repair of setup and hold
  on the tree and on global-route parasitics. The stages for detailed routing, fill and the GDS are
  written (flow/detail_route.tcl, final.tcl, gds.sh); detailed routing has run but not finished.
- Sign-off's logic checks on run 5's stitched database, standing in for the final netlist (a
  partial run, runs/run5.rst): size, structure (with the fixed and ignored bits of the record
  formats listed), crossings, equiv, rtl and gatesim pass.
- Project checks written and seen to fail on a bad input: the four-state simulation, the SLVT
  share, the starting utilization, the forwarding-loop report and the scan-shift simulation
  (`make project-checks`, `make checks-broken`). On run 4: start_utilization passes (52.05%),
  slvt_share passes (13.20% after global route), four_state_reset passes on the global-route
  database (no control output unknown after reset), forwarding_loop passes there with +327.0 ps at
  SS and +560.2 ps at FF (estimates on placement parasitics; runs/run4_forwarding_loop.txt), and
  scan_shift passes on the tree database (16 chains, 19,226 flops). Each broken-input run failed as
  it must on the same databases: an SLVT bar of 1%, a 60% utilization target, s_axi_awready without
  its reset, a two-cycle exception on the plate loop, and chain 7 cut (which fails alone).

Open:
- Not signed off. No run has a routed database, so neither the full `signoff run` in the func and
  shift modes, nor the GDS, the IR drop map, the DRC and LVS counts, nor the routed timing exist
  yet. Run 4 was stopped in detailed routing (36,362 markers after the router's first iteration,
  4,258 after its second), and run 5 too (31,285 after the first; its second iteration had run 40
  minutes and was a third done); signoff/pending is therefore not written yet. The detailed router
  takes over two hours on 104,000 cells with most markers on M2, which leaves no room in one
  working day for the GDS and the sign-off run after it.
- Hold repair placed 11,324 delay cells in run 5's tree stage, mostly on scan hops between flops on
  different clock leaves. The tree stage now regroups each chain by clock leaf: run again from run
  5's stitched database, it left 5,783 hold endpoints instead of 13,104 and placed 5,412 delay cells
  instead of 11,324 (runs/run5.rst, a build at four threads). No full run has used it yet.
- Setup after global route fell from -122.4 ps (after setup repair) to -328.1 ps in run 5, because
  delay cells from hold repair drive long wires at over 400 ps of slew. With the regrouped chains
  and a slew and setup repair after hold, a global route run from the regrouped tree ended at
  -140.6 ps setup but -59.7 ps hold (runs/run5.rst): setup repair had sized a delay cell into a fast
  buffer, and the lanes' gated trees are clocked up to 159 ps after their free registers at FF. The
  stage now holds the delay cells against setup repair; not yet run. The lane skew is open.
- Setup misses by 168.5 ps at global route in run 4. The pair formatter's output slices (pair_ready,
  311 ps inside the block) and the export output register (exp_ready) lead; runs/run4.rst gives the
  path, its causes (split load mux, a trunk of 77 ps from a corner clk pin, 100 ps of delay chain in
  the tree) and the fixes planned for the next run.
- Hold at the force-return inputs: their registers are clocked about 40 ps after the mean arrival
  that the port budgets count from, and 5% OCV on about 460 ps of insertion adds as much again.
- Port registers against the sign-off skew bound (5% of the period around the mean): the
  force-return input registers sit at about +40 ps at SS, near the bound; not yet judged by
  sign-off.
- `make signoff` (flow to GDS, the full sign-off run, the project checks and their broken-input
  runs) is written but has not run end to end, since no run has reached the GDS.
- No ECO stage on the routed database yet.
- The placed size: 12 lanes is the smallest legal value, and the block places about 80,000 cells
  (104,000 after the tree and repair) against the planned 50,000. The planned size is corrected in
  the specification; function was not cut.
- One mutant survives the bench: it sticks u_plate_acc.s1_valid at 1 in the select of one plate
  directory entry; no port shows it in the bench's runs.
- The four review-case runs stand as an extra bench, since the design file holds at most twelve
  runs; sign-off counts the extra bench, a release does not.
- The flow's own SDC gives scan_en paths the tester's cycle (a multicycle path inside clk). Sign-off
  times those paths in the shift mode at 100 MHz without an exception.
- Known weaknesses of the project checks: the four-state simulation checks only that no control
  output is unknown after reset, not its value; the scan-shift simulation is zero-delay with 50 ps
  on flop outputs, so it proves connectivity and order, not shift timing; the forwarding-loop
  report gives estimates until it reads sign-off parasitics. The scan pins sit together at the
  north-east of the north edge, with long wires to the chains.

## Building and testing

Tools the project needs, all used where they are installed: the machine's `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog (the four-state and
scan-shift simulations), Python 3, and KLayout's Python module (`$PYTHON_EXE`) for the GDS and the
pictures.

The test command, which CI runs:

    make ci

It runs the sign-off command's function checks (lock, design, bench, mutants, coverage) beside the
flow through global placement, then the floorplan and scan check (and its deliberately broken copy,
which must fail), then `signoff run --early` on the placed database.

The whole sign-off, from a clean checkout:

    make signoff

It builds the flow to the GDS (over four hours at eight threads: runs 4 and 5 took about two hours
to global route and had spent another two in detailed routing, unfinished, when they were stopped), runs
`signoff run signoff/ntm.toml` in full, then the project's own checks and their broken-input runs.

Other targets:

| Target | What it does |
|---|---|
| `make model` | regenerates tests/cases from the reference model and runs its property test |
| `make test` | builds the testbench with Verilator and runs every run |
| `make synth` | ORFS synthesis at the slow corner |
| `make floorplan` ... `make final` | our own stages (floorplan, tapcell, pdn, scan, global_place, detail_place, scan_stitch, cts, global_route, detail_route, final), each saving a database under build/flow |
| `make gds` | the GDS from the final database, with the platform's layer map |
| `make sources` | the supply feed points under the bump plan (signoff/ntm.sources.toml), from the power grid |
| `make timing` | the slow-corner report after placement, by unit, with congestion |
| `make picture` | the placed layout picture |
| `make check-floorplan` | the floorplan and scan target check |
| `make project-checks` | four-state simulation, SLVT share, starting utilization, forwarding-loop report, scan-shift simulation |
| `make checks-broken` | each project check on a bad input, which it must fail |
| `make drop-map` | the static drop maps of VDD and VSS from the last sign-off run |

build/ is a work area and is not part of the repository. Each stage reruns when the content of its
inputs changes. The flow runs at a fixed eight threads (NUM_CORES in the Makefile) and the detailed
router, which runs alone, at a fixed fourteen (ROUTE_CORES), since the router and the placer repeat
exactly only at a fixed thread count. Runs 1 to 5 routed at eight.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the design, one module per file, top `ntm` |
| tb/ | the testbench, and behavioural models of the SRAM macros and the clock-gate cell |
| model/ | the reference model, its property test and the case generator |
| tests/cases/ | generated test cases (written by `make model`) |
| constraints/ | SDC by clock and interface for the `func`, `shift` and flow modes |
| flow/ | synthesis settings, our own stages from floorplan to fill, the GDS script and the picture scripts |
| scripts/ | the floorplan and scan check, the project checks, the bump feed points and the drop map |
| signoff/ | the sign-off configuration and its locked limits |
| doc/ | specification, interface, integration notes and design review |
| runs/ | the run table, run records, layout pictures, drop maps and report excerpts |
