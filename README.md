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
with their pin edges in yellow.

## Targets and results

Figures resting on the abstract SRAM models (their timing and power views) are estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Issued pairs and force sums equal the reference model | pair for pair, bit-exact | all 12 testbench runs pass | signoff bench, 16 of 16 items | a770eda |
| Candidate rate over the sustained workload | at least 94% | 96.74% | workload run | a770eda |
| Pair port bubbles | 0 | 0 | backpressure run | a770eda |
| Return stall cycles, same-atom burst | 0 | 0 | burst run | a770eda |
| Setup at SS, 5% OCV, after placement | WNS no worse than -44 ps (placement stage) | WNS -0.5 ps, TNS -1.0 ps, 3 endpoints | run 2 | RTL 3ed6b0a |
| Hold at SS and FF | met (after hold repair) | before hold repair: -61.0 ps (SS), -69.0 ps (FF) | run 2 | RTL 3ed6b0a |
| Setup and hold at SS and FF, routed | met | not run yet | | |
| SLVT share | at most 28% of cells | 15.4% at placement | run 2 | RTL 3ed6b0a |
| Starting utilization | 52% | 52.0% (cells and macros over a 232.848 x 166.590 um core) | run 2 | RTL 3ed6b0a |
| Static IR drop | at most 2% per rail | not run yet | | |
| Placed cells | about 50,000 (planned) | 84,157 at LANES = 12 | run 2 | RTL 3ed6b0a |

## Status

Closed:
- Specification, interface and integration notes, and the design review table (doc/).
- Reference model with a property test of exactly-once pair ownership, and the generated test cases.
- Full RTL at LANES = 12, with the self-checking testbench (12 runs, about 2 s together).
- `signoff run signoff/ntm.toml --only lock,design,bench,mutants` passes on a770eda through CI's
  own entry (bench 16 of 16 items), and `--only design,bench,mutants` again on d68a8d0, after the
  lanes run gained small-SHIFT cases; one mutant survives (below). `--only coverage` passes on
  f422f84 (the same RTL).
- Constraints for the `func` and `shift` modes; `signoff run --early` on the placed database passes
  lock, placement (taps), sdc, constrained and exceptions.
- The flow through detailed placement, with our own floorplan, taps, power grid, scan flop swap and
  placement stages, and the floorplan and scan check. Setup at SS after placement is within 5% of the
  period (run 2: WNS -0.5 ps), after the RTL fixes that run 1 called for.

Open:
- Hold is not repaired yet: the SRAM inputs need about 50 ps at every corner, which the clock tree
  stage repairs. Before repair, paths from aclk to aclk also miss (about -20 ps at SS), because the
  20 to 90 ps source-latency window of aclk is applied at both ends of a path within one clock; the
  constraints are to be checked before hold repair.
- The placed size: 12 lanes is the smallest legal value, and the block places about 85,000 cells
  against the planned 50,000. The planned size is corrected in the specification; function was not cut.
- One mutant survives the bench on d68a8d0. It sticks the select of one plate directory entry during
  reset, which changes only an epoch bit that is rewritten before it is read, so no port shows it in
  functional mode.
- The flow's own SDC gives scan_en paths the tester's cycle (a multicycle path inside clk). Sign-off
  times those paths in the shift mode at 100 MHz without an exception.
- Scan stitching, clock trees, hold repair, routing, GDS and the full sign-off run have not been run.
  The design is not signed off.

## Building and testing

Tools the project needs, all used where they are installed: the machine's `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Python 3, and KLayout's Python module
(`$PYTHON_EXE`) for the layout picture.

The test command, which CI runs:

    make ci

It runs the sign-off command's function checks (lock, design, bench, mutants) beside the flow through
global placement, then the floorplan and scan check (and its deliberately broken copy, which must
fail), then `signoff run --early` on the placed database.

Other targets:

| Target | What it does |
|---|---|
| `make model` | regenerates tests/cases from the reference model and runs its property test |
| `make test` | builds the testbench with Verilator and runs every run |
| `make synth` | ORFS synthesis at the slow corner |
| `make floorplan` ... `make detail_place` | our own stages, each saving a database under build/flow |
| `make timing` | the slow-corner report after placement, by unit, with congestion |
| `make picture` | the placed layout picture |
| `make check-floorplan` | the floorplan and scan target check |

build/ is a work area and is not part of the repository. Each stage reruns when the content of its
inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the design, one module per file, top `ntm` |
| tb/ | the testbench, and behavioural models of the SRAM macros and the clock-gate cell |
| model/ | the reference model, its property test and the case generator |
| tests/cases/ | generated test cases (written by `make model`) |
| constraints/ | SDC by clock and interface for the `func`, `shift` and flow modes |
| flow/ | synthesis settings and our own floorplan, power, scan and placement stages |
| scripts/ | the floorplan and scan target check |
| signoff/ | the sign-off configuration and its locked limits |
| doc/ | specification, interface, integration notes and design review |
| runs/ | the run table, run records and the layout picture |
