# Cuyahoga-NTM

Cuyahoga-NTM is the neutral-territory import and match unit of a molecular-dynamics node ASIC. It
takes tower and plate atom records from the network, tests every tower atom of a group against every
plate atom of a set in 12 match lanes, issues the pairs that this node owns to the force pipelines
(one 256-bit pair per cycle), and adds the returned forces into tower and plate sums that leave as
export records. It is one flat hard macro on ASAP7 at 1.125 GHz, with ten SRAM macros (four
`fakeram_256x128`, two `fakeregfile_64x64`, four `fakeregfile_128x64`), an AXI4-Lite register port on a
562.5 MHz `aclk`, and full scan.

![Routed layout of run 20b, cells by unit](runs/ntm_routed.png)

The picture is the final database of run 20b (flow 5304059, RTL 82f21e4; see runs/run20.rst),
drawn from its DEF by flow/routed_image.py (`make routed-picture`). The standard cells are coloured
by their top-level unit, and the ten SRAM macros are outlined and labelled with the instances that
wrap them. Every pin is marked on the die edge, and each interface has its own labelled row of
marks beside its edge, with its pin count. Wires are not drawn. The script's `--metals` option
draws the routing layers from the GDS instead. runs/ntm_placed.png is the placed database of run
2, cells coloured by unit. Release run 17's picture is in the history at b5999db.

## RTL freeze

The RTL was frozen at commit 641f0e8. After freeze an RTL change needs a reason from a report, a
design review finding or a failing test. One change has been made since (design review R18): run
8's global route missed setup by 122.4 ps on the pair_ready path, whose combined load enable put
eight cells between the pin and each output bit. Each ready input now chooses between two early next
values of its output register in one multiplexer (rtl/late_select.v), in the pair formatter and the
export stage. The floorplan settings hold the frozen outline, which the changed netlist starts at
52.43% utilization (run 9's floorplan stage). Every figure below that names RTL 641f0e8 predates the
change. The frozen outline (the specification, section RTL freeze)
is a core of 233.280 x 166.860 um (38,925.1 um²) in a die of 237.600 x 171.180 um (40,672.4 um²),
from 52% utilization at an aspect of 1.4.

## Targets and results

Figures resting on the abstract SRAM models (their timing and power views) are estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Issued pairs and force sums equal the reference model | pair for pair, bit-exact | all 12 bench runs pass, which play the 16 cases (bench 16 of 16 items: the 12 runs, the dut, both clocks and the reset); the synthesised and the final netlist pass gatesim (24 of 24 items, each run from three random starts and from all ones) | run 20b, sign-off run, bench and gatesim; release run 20, runs 19b, 19c, 17 and release 1.0 the same | 5304059 (RTL 82f21e4); a87c047; 7be9dbf; ae540ab; 90de6b1 |
| Candidate rate over the sustained workload | at least 94% (at 12 lanes) | 96.21%, with the tower atoms of each dz box dealt over the groups as the interface requires (run 19c the same) | run 20b, sign-off run, goals | 5304059 (RTL 82f21e4) |
| Pair port bubbles | 0 | 0 | run 20b, sign-off run, goals | 5304059 (RTL 82f21e4) |
| Return stall cycles, same-atom burst | 0 | 0 | run 20b, sign-off run, goals | 5304059 (RTL 82f21e4) |
| Back-to-back returns to one atom at full rate, testbench | no stall cycle, sums bit-exact | the burst run accepts all 64 returns of one tower atom and all 24 of one plate atom on consecutive cycles, frc_ready stays high and every sum equals the model's, on the RTL and on the synthesised and final netlists | run 20b, sign-off run, bench and gatesim | 5304059 (RTL 82f21e4) |
| Line and branch coverage | at least 90% each | 100.0% of lines (1,219 of 1,219), 99.8% of branches (501 of 502) | run 20b, sign-off run, coverage | 5304059 (RTL 82f21e4) |
| Setup, routed and extracted, func mode | met at every corner | met: SS +2.2 ps (u_export/taken into exp_data[67]), TT +84.0 ps, FF +126.0 ps. Release run 20: SS +2.2 ps. Run 19b: SS +6.9 ps. Run 19: SS -46.7 ps at 20 endpoints. Release run 17: SS -46.2 ps at 19. Release 1.0 run: SS -9.3 ps at 7 (run 6: -190.2 ps at 402) | run 20b, sign-off run, slack; release run 20; run 19b; run 19; release run 17; release 1.0 run | 5304059 (RTL 82f21e4); a87c047; 7be9dbf; 1bbc14d; ae540ab; 90de6b1 |
| Setup, shift mode (10 ns) | met at every corner | met, +5.98 ns at SS, +6.55 ns at FF, on the scan_en paths, which the shift mode times (21,363 endpoints) | run 20b, sign-off run, slack | 5304059 (RTL 82f21e4) |
| Hold, routed and extracted, both modes | met at every corner | met: FF +3.4 ps (frc_data[18] into u_export/frc_data_q[18]), TT +7.8 ps, SS +16.2 ps, in both modes; the scan_en paths +37.3 ps at FF and +133.8 ps at SS. Release run 20: FF +4.2 ps. Run 19b: FF +6.0 ps. Release run 17: FF +4.4 ps. Release 1.0 run: FF -19.0 ps at 86 (run 6: -45.9, -18.2, -3.0 ps) | run 20b, sign-off run, slack; release run 20; run 19b; release run 17; release 1.0 run | 5304059 (RTL 82f21e4); a87c047; 7be9dbf; ae540ab; 90de6b1 |
| Clock slew at the registers | at most 60 ps (sign-off's bar) | met, worst 52.5 ps at TT (run 6: 391.5 ps, 1,422 pins). Port registers within 44.4 ps of the mean: met, SS 40.7 ps (gen_lane[3].u_lane/fifo_entry[3][9]), TT 33.4, FF 30.3 ps; in the shift mode, whose bar is 500 ps, 201.6 ps at SS over 19,137 registers. Release run 20: SS 46.9 ps (u_plate_acc/gen_directory[44].epoch_bit), not met. Release run 17: SS 47.3 ps, not met | run 20b, sign-off run, clocks; release run 20; release run 17 | 5304059 (RTL 82f21e4); a87c047; ae540ab |
| Slew and capacitance | within Liberty's and the SDC's limits | met: worst slew 309.6 ps at SS, 296.6 ps at TT, 309.7 ps at FF; capacitance 18.19 fF worst against 23.04. Release run 17: 6 pins at FF over 320 ps (320.9 ps). Release 1.0 run: 325 / 162 / 279 pins over | run 20b, sign-off run, electrical; release run 17; release 1.0 run | 5304059 (RTL 82f21e4); ae540ab; 90de6b1 |
| SLVT share | at most 28% of cells | 12.33% (12,988 of 105,339 standard cells) | run 20b, slvt_share check on the final database | 5304059 (RTL 82f21e4) |
| Power on the workload | reported | 142.8 mW at TT on the workload run (estimate: the macros' power is their Liberty power with the specification's additions): 70.9 mW in the ten macros, 39.6 mW in the clock trees and clock gates, 20.1 mW in flops and latches, 12.3 mW in other cells, 1.5 mW of it leakage (split by instance name from sign-off's table of instances, runs/run19.rst; run 20b's split is the same to 0.1 mW) | run 20b, sign-off run, power; run 19c | 5304059 (RTL 82f21e4); 860c9b3 |
| Static IR drop | at most 2% per rail | VDD 1.67% (11.7 mV), VSS 1.62% (11.3 mV) (estimate, on the macros' Liberty power with the specification's additions, 70.9 mW for the ten in the power result of runs 19c and 20b); the drop maps in runs/ are run 20b's. Release 1.0 run: VDD 2.04% (14.3 mV) at the plate accumulator's macro clock buffer; run 13c moved those buffers into the channel (1.67%) | run 20b, sign-off run, ir; release 1.0 run, ir | 5304059 (RTL 82f21e4); 90de6b1 |
| DRC (the kit's deck) | none | none, 258 rules run (run 6: 58 markers) | run 20b, sign-off run, drc | 5304059 (RTL 82f21e4) |
| LVS (metal and vias traced to the cells' pins; the kit has no LVS deck) | no open or short | none (run 6: 112 shorts) | run 20b, sign-off run, lvs | 5304059 (RTL 82f21e4) |
| Router's markers after detailed route | none | none: the detailed route, ECO and trim stages' routers converged (28,323, 28,327 and 28,216 markers after the first iteration); the swap stage routes nothing; none in sign-off's trace (run 6: 3,416 and 2,460) | release run 20, stage logs; run 20b, sign-off run, routing | a87c047; 5304059 (RTL 82f21e4) |
| Congestion after global route | no overflow | overflow 0, 32.30% usage | release run 20, global_route log | a87c047 (RTL 82f21e4) |
| Forwarding loops, register to register in one cycle | met at SS and FF | +170.6 ps at SS, +502.5 ps at FF (plate accumulator; tower accumulator +305.8 and +552.9 ps), every loaded net on sign-off's parasitics (run 6: +315.8 and +552.4 ps) | run 20b, forwarding_loop check | 5304059 (RTL 82f21e4) |
| Scan shift through every chain | every chain shifts | 16 chains of 19,232 flops shift on the final netlist, and scan_en holds each value for 11 clk and 5 aclk cycles | run 20b, scan_shift check | 5304059 (RTL 82f21e4) |
| No control output unknown after reset | none | 0 unknown of 600 samples on the final netlist and on the RTL | run 20b, four_state check | 5304059 (RTL 82f21e4) |
| Starting utilization | 52% | 52.44% (cells at scan size and macros over the frozen 38,925.1 um² core; run 6: 52.05%) | run 20b, start_utilization check on its scan database (release run 20's) | 5304059 (RTL 82f21e4) |
| Placed cells | about 50,000 (planned) | 82,000 at the start of placement, 105,339 standard cells in the final database (with the clock trees, the delay cells of global route's hold repair, the ECO stage's 1,492 cells and the trim stage's 41; the swap stage changed the threshold flavour of 25 cells and added none), at LANES = 12 | run 20b | 5304059 (RTL 82f21e4) |
| Synthesised size against the plan of the locked limits (100,000 cells) | at most 1.5 times | 81,961 logic cells (88,541 synthesised cells with buffers and ties) | run 20b, sign-off run, size | 5304059 (RTL 82f21e4) |

## Status

The flow at the head (5304059) gave `SIGNOFF PASS ntm: 29 passed` on run 20b's database, with
signoff/pending empty, and the project's own checks pass on that database (runs/run20.rst). Run 20b
is release run 20's build folder with the swap stage and what follows built again: release run 20
was `make signoff` from an empty build folder with an empty HOME (a87c047, whose inputs to every
stage up to the trim stage 5304059 keeps), and its verdict was `SIGNOFF FAIL ntm (not signed off):
28 passed; failed: clocks, rebuilt`: one port register, u_plate_acc/gen_directory[44].epoch_bit,
46.9 ps before the mean at SS against 44.4 ps, which the trim stage's drive walk could not close,
and Liberty views that differ from the committed ones, since the ECO stage's route does not repeat.
The swap stage's new port-skew step (5304059) gives such a register's clock buffers a slower or a
faster threshold flavour, which keeps every wire; on release run 20's trim database it took the
register to 39.5 ps before the mean in its session, and sign-off read the worst port register at SS
40.7 ps from the mean. The block is **not yet signed off by one release run**: no `make signoff` of
5304059 has run from an empty build folder in one go, and a release run can route the ECO stage
differently (see Open). The figures above are run 20b's unless a row names another run; the
committed Liberty views and runs/signoff.csv are run 20b's.

Run 19c (runs/run19.rst) ran the full sign-off run on run 19b's database and views with the
sustained workload dealt as the interface requires (860c9b3): `SIGNOFF PASS ntm: 29 passed`,
candidate rate 96.21%, power 142.8 mW and static drop VDD 1.67% / VSS 1.62% (estimates). Run 19b
(7be9dbf) had given `SIGNOFF PASS ntm: 29 passed` with setup +6.9 ps at SS and hold +6.0 ps at FF.

Run 19 built the flow of 1bbc14d from an empty build folder to the GDS, with the shift mode
leaving scan_en free, then the views, the full sign-off run and the project's checks. Its verdict
was `SIGNOFF FAIL ntm (not signed off): 26 passed; failed: clocks; open: slack`: setup at SS -46.7
ps at 20 endpoints, and clocks failed only on the pending row for port skew, under which nothing
failed any more (41.3 ps). Slew at FF passed (305.3 ps), and the scan_en paths passed at every
corner. The setup miss was one net: the trim stage's setup repair resized a load of
u_export/net4703, a 190 um net from the export stage's taken buffer, and the incremental global
route then put the net's trunk on M2 to M5 instead of M6, 52 ps slower at SS, where the session
timed the old wire. Run 19b took run 19's ECO database through the trim stage again with every
cell on a net whose pins span over 100 um held at its size in that repair (7be9dbf): the session
read the same +5.38 ps, the reroute left -0.65 ps, and the swap stage +4.36 ps. Sign-off read
setup +6.9 ps at SS and hold +6.0 ps at FF.

Release run 17 (runs/run17.rst) was `make signoff` in a clean clone of ae540ab, beside the lock
folder, from an empty build folder with an empty HOME (3 h 15 min). Its verdict was `SIGNOFF FAIL
ntm (not signed off): 25 passed; failed: slack, clocks, electrical, rebuilt, record`: setup at SS
-46.2 ps through the same buffer (wire4703), port-register skew at SS 47.3 ps and 6 scan-enable
pins at FF 0.9 ps over the slew limit. Run 16's full sign-off run (flow 5897c1e) was `SIGNOFF PASS
ntm: 29 passed`, on a database built stage by stage in copied build folders; run 17 showed that
it did not rebuild.

Run 16 added the swap stage after the trim stage (flow/swap.tcl, flow/vt_swap.tcl). The kit's
three threshold flavours of a cell share one abstract, so a cell that takes another flavour keeps
its place and every wire, and no routing follows. On the trim stage's routed database and its own
extraction, where the session's timing is sign-off's, cells on paths under 10 ps of setup slack
take a faster flavour and cells on paths under 5 ps of hold slack a slower one, each kept only if
its paths keep their margins; a guard stops the stage if any cell changed drive or function, moved
or was added, or any wire changed. In run 16 it changed 21 cells (10 faster, 11 slower): setup at
SS went from -6.0 ps at one endpoint to +6.4 ps (its session read +6.42 ps), and hold at FF from
+1.5 to +4.3 ps.

Run 15 added the trim stage after the ECO stage (flow/trim.tcl). It reads the ECO stage's routed
database on that database's own extraction, where the session's timing equals sign-off's (on run
14d's ECO database it read -57.99 ps of setup and -3.00 ps of hold, as sign-off did), and makes
edits that keep the nets: clock buffers resized for port-register skew (flow/trim_skew.tcl), smaller
delay cells where hold allows, sizing for setup, larger and then new delay cells for hold, larger
drivers and scan-enable splits for slew (flow/eco_trim.tcl); then it legalizes and routes every net
again along the guides. The ECO stage now reads its constraints after its extraction, so that the
port budgets count from the register that sign-off picks, puts the pair_ready group buffers behind
four region buffers, and speeds only the clock leaves that clock a late port register, with port
registers taken as sign-off takes them. From run 14d to 15d: setup at SS -58.0 ps at 93 endpoints to
-6.0 ps at 1; hold at FF -3.0 ps at 3 to +1.5 ps; slew 5 pins at FF to none; port skew at SS 46.6
to 41.4 ps. What 15d left came from the trim stage's reroute: a path through two long-wire buffers
whose routes came back slower (its session read at least +8.6 ps on every path before routing).
Keeping the wire of the nets that the stage did not touch (15e and 15f) stopped the router on pins
without access points and then left 1,065 markers, so the trim stage routes every net, and the
swap stage, which routes nothing, closes what the reroute leaves.

The release 1.0 run (runs/release-1.0.rst, doc/release-1.0.rst) was `make signoff` in a clean
clone of the release commit 90de6b1, beside the lock folder, with an empty build folder and an
empty HOME: every stage from synthesis to the GDS, the ECO stage, the hand-off views, the full
sign-off run and the project's own checks in 5 h 30 min (19,832 s). Its verdict was `SIGNOFF OPEN
ntm (not signed off): 26 passed; open: ir, slack, clocks, electrical`; with --release, `SIGNOFF
FAIL` on the same four.

Run 14 (runs/run14.rst) built the flow of 6dd620d from an empty build folder through detailed
route (the stages of run 13d) and took its routed database through four versions of the ECO stage,
each followed by `signoff run signoff/ntm.toml --only slack,clocks,electrical,ir,routing,drc,lvs`.
Its last version, 14d (d78a66d), read setup at SS -58.0 ps at 93 endpoints (TT and FF met), hold at FF -3.0 ps at 3 (TT and SS
met), slew 5 pins at FF only (worst 321.0 ps), port skew 46.6 ps at SS (2 of 742; TT and FF
within), VDD 1.67%, and routing, DRC and LVS clean. The ECO stage now rebuilds the pair_ready
fan-out with one depth for every select pin (flow/eco_ready.tcl), resizes weak drivers, cuts the
clock gates' and scan flops' scan-enable nets into small groups behind buffers of their own and
buffers loads far from their driver (flow/eco_slew.tcl), speeds up slow clock leaves
(flow/eco_clock.tcl), reads each delay cell's setup reserve again before it goes in, and keeps 60
ps of setup slack in its hold repair. 14c (dcc42ca), without that last margin, met slew at every
corner and had setup at SS -52.9 ps at 206 endpoints.

Run 13 (runs/run13.rst) took the release run's routed database through new versions of the ECO
stage. In 13c (5ca5aad) the macro clock buffers move from their pins into the channel in front of
them, and hold is repaired with the smallest of four delay cells (HB1 to HB4) that covers each
shortfall: sign-off read VDD 1.67% and VSS 1.61% (2.04% and 1.62% before), hold at FF -0.9 ps at
2 endpoints (-19.0 at 86) with TT and SS met, and routing, DRC and LVS clean; its slew repair split
the pair_ready fan-out and took setup at SS to -64.1 ps, and left 224, 218 and 280 slew pins. The
ECO stage at the head of the flow (2211339, 13d) is 13c without the slew repair; it was stopped
twice in its router for memory beside the release run and has no sign-off figures yet. 13a, a
trial of the tree stage (branch nets with far sinks split), was judged at the tree stage and by
`make tree-probe` (global route without repair) and taken back. No full run has been made of the
flow at the head, which differs from 90de6b1 in the ECO stage (13d), the port-register lines of the
clock tree report and the tree probe.

Run 12 (runs/run12.rst) rebuilt the ECO stage on run 11's routed database: the stage now routes
every signal net again in detail, so its router converges (run 11's stopped on DRT-1231), puts
delay cells on the short branch of hold paths, and repairs setup by sizing only, since its session
times the nets that it makes without wire (a slew repair there took setup to -60.8 ps at sign-off).

Run 11 (RTL 82f21e4, flow b4c21e5; runs/run11.rst) was the previous full run, without the ECO
stage. Run 9 (flow 4acfccb; runs/run9.rst) was the one before.

Run 6 (RTL 641f0e8, flow d174f22; runs/run6.rst) was the full run before run 9; its figures stand
in runs/run6.rst and in parentheses above.

The flow has changed since run 6. Runs 7 and 8 took it to global route and run 8 into detailed
route (runs/run7.rst, runs/run8.rst); run 9 took it to the sign-off run. What changed:
- Clock gates are copied once for every cluster of at most 16 of their registers within 20 um, and
  each copy drives its cluster directly, so the tree builder balances all gates and free leaves in
  one clk tree. Wide leaves are split, and each macro clock pin gets a buffer of its own. At the tree
  stage of run 8 the register arrivals spread over 63.3 ps at FF and 91.7 ps at SS (run 6: 133.2
  and 160.2), and the worst register clock-pin slew of the slow and fast corners is 47.4 ps (run 6:
  231.3 ps, 1,532 pins over 60 ps; sign-off's bar of 60 ps applies at TT, which the flow does not
  load). reports/clock_tree_STAGE.txt gives these figures at the tree and global-route stages.
- No clock net takes a non-default rule (from run 9). With the gate copies, run 8's tree gave 3,952
  clock nets double spacing (run 6: 320), and its router's first iteration took 2 h 40 min at
  fourteen threads and left 40,357 markers; on the same database with the rules cleared it took
  58 minutes at six threads and left 32,046.
- Scan chains order the leaves within each 20 um window from the latest clock to the earliest, so
  that a hop between leaves does not launch before it captures (run 8's tree stage: 2,086 delay
  cells on shift paths, run 7's 3,052 without the order).
- clk, aclk and scan_en stand above the middle of the registers on the north edge, and each scan
  chain's pins above its region of flops. The export and pair output registers and the ready
  inputs' fan-out stand at their pin edges, in a 30 um band around the ready pin. Runs 7 and 8 also
  clocked them 20 ps after the mean register arrival; from run 9 they hang on the tree's leaves,
  since the late select (RTL freeze, above) left their minimum paths short.
- Flops keep a free site on each side (run 6's first router iteration was mostly M2 end-of-line
  markers between flops). M8 and M9 straps stand every 5 um instead of 10. From run 9 the global
  route offers a third of M2 and half of M3.
- Global route repairs setup with every cell free, then hold, then slew after the last
  legalization; run 7's stage ended where its setup repair did, where run 6 lost 117 ps in the
  closing legalization.
- Detailed route runs until the router converges, and an ECO stage (flow/eco.tcl, with its
  extraction in flow/eco_extract.tcl and its hold step in flow/eco_hold.tcl) repairs setup by
  sizing and hold with delay cells on the routed database, read on its own extraction, then
  routes the changed nets globally and every signal net again in detail along the guides, before
  fill (from run 12; runs/run12.rst).
  Its earlier form routed only the nets that it touched and their neighbours', and its router
  stopped on pins without an access point (DRT-1231) in run 11. A trim stage (flow/trim.tcl,
  from run 15) follows it on the ECO stage's routed database and that database's own extraction,
  resizes and adds cells as Status describes, and routes every net again; in run 15d it took
  1,274 s at fourteen threads after its extraction. A swap stage (flow/swap.tcl, from run 16)
  follows on the trim stage's routed database and its own extraction, changes only threshold
  flavours, and routes nothing; in run 16 it took 99 s at eight threads after its extraction.

At the end of global route, run 11 (flow b4c21e5) reached -0.4 ps of setup and -45.7 ps of hold
(run 9: -69.1 and -37.3 ps; run 6: -237.0 and -57.3 ps), with no overflow and 5,953 delay cells
(run 9: 6,557). Two changes made it. The tree builder placed each last-level branch buffer at its
point of the H-tree, up to 109 um from the leaves it drives, so one long trunk carried the whole
group's load; each such buffer now moves to its sinks' centroid (14 moved). And a last setup pass
follows global route's closing legalization: after the hold repair, the slew repair and the
legalization it found -175.1 ps at 325 endpoints and ended at -0.4 ps, at the cost of part of the
hold repair. runs/ntm_run9_placed.png draws run 9's global-route database by unit.

Run 8's detailed route was stopped in its second iteration, since at its pace the router, the ECO
stage, fill, the GDS and a sign-off run could not follow in one working day. On run 9's database
the router's first iteration took 12 min 54 s at fourteen threads and left 28,590 markers (run 8:
2 h 40 min and 40,357), and the router converged to no marker after its seventh iteration, in 42
minutes for the stage.

Closed:
- Run 20b (5304059, on release run 20's build folder from the swap stage on): SIGNOFF PASS, 29
  passed, with signoff/pending empty; port skew at SS 40.7 ps, setup +2.2 ps at SS, hold +3.4 ps at
  FF. The project's own checks pass on its final database and each broken input fails.
- Release run 20 (a87c047), `make signoff` from an empty build folder with an empty HOME, passed
  every check but clocks (one port register 2.5 ps over) and rebuilt, and its project checks passed.
- Run 19c (860c9b3's bench on run 19b's database): SIGNOFF PASS, 29 passed, with the sustained
  workload's tower atoms of each dz box dealt over a chunk's groups as the interface specification
  requires; candidate rate 96.21% against the 94% target at 12 lanes.
- Run 19b (7be9dbf): SIGNOFF PASS, 29 passed (lock, rebuilt, size, structure, design, bench 16 of
  16, placement, equiv, coverage, lvs, grid, crossings, electrical, parasitics, slack, corners,
  rtl, gatesim 24 of 24, power, macros, drc, ir, mutants 30 of 30, exceptions, clocks, constrained,
  sdc, routing, goals 4 of 4), with signoff/pending empty. Setup and hold are met at every corner
  in both modes, the scan_en paths of the shift mode among them.
- The project's own checks pass on run 19b's final database (four_state_reset, slvt_share,
  start_utilization, forwarding_loop at SS and FF, scan_shift), and each broken input fails, the
  swap stage's guard among them (`make swap-guard-broken`).
- Sign-off times scan_en in the shift mode (21,363 endpoints; run 19 and 19b). Until b8251ed the
  shift constraints held it at 1 and no path from it was timed in any mode.
- Release run 17 (ae540ab), from an empty build folder, passed every check but slack, clocks and
  electrical (and rebuilt and record against run 16's records), and its project checks passed.
- Run 16's full sign-off run (flow 5897c1e) was SIGNOFF PASS, 29 passed, on a database built stage
  by stage; it does not rebuild (Status, above), so it stands as a record and not as the head's
  sign-off.
- The release run's final database has no router marker, short or open in sign-off's trace, no
  marker of the kit's DRC deck and no LVS short or open; its sign-off run passes size, structure,
  design, placement, bench (16 of 16), equiv, coverage, crossings, grid, lvs, gatesim (24 of 24),
  rtl, parasitics, corners, macros, power, mutants, drc, routing, exceptions, constrained, sdc and
  goals (4 of 4, the die area among them), and no register clock pin is over the 60 ps slew bar at
  TT. Run 11's did the same.
- One `make signoff` in a clean clone of the release commit 90de6b1, from an empty build folder,
  ran every stage, the ECO stage, the views, the full sign-off run and the project's own checks in
  5 h 30 min (19,832 s), beside run 13's ECO-stage runs, and exited 0: sign-off's verdict was SIGNOFF
  OPEN, every failing item on the pending list (runs/release-1.0.rst). The first release run took
  4 h 52 min.
- Specification, interface and integration notes, and the design review table (doc/), with the
  four cases of the second review (R13 to R16), their runs, and the surviving mutant (R17).
- Reference model with a property test of exactly-once pair ownership, and the generated test cases.
- Full RTL at LANES = 12, frozen at 641f0e8, with the self-checking testbench. The design file holds
  its 12 runs, and four of them play a review case after their own (specification, Testbench), so a
  release counts every case.
- Sign-off's function and logic checks pass in run 6: lock, design, bench (16 of 16), coverage
  (100.0% of lines, 99.8% of branches), mutants, gatesim on the synthesised and the final netlist
  (24 of 24), size, equiv, rtl, structure (with the fixed and ignored bits of the record formats
  listed), crossings. Coverage runs in CI. One mutant survives (below).
- With the review cases folded into the design file's runs (9c08ff7), `signoff run signoff/ntm.toml
  --only lock,design,bench,coverage,mutants -j 3` passes design, bench (16 of 16 items), coverage
  (100.0% of lines, 1,217 of 1,217, and 99.8% of branches, 492 of 493) and mutants (30 of 30 over
  all modules, 19 of 20 in control logic, with one more proved equivalent), and lock is N/A without
  the lock folder. `signoff run signoff/ntm.toml --only gatesim -j 3 -D build=<run 6's flow folder>`
  runs the same 12 runs on run 6's synthesised and final netlists, and all 24 items pass from
  three random starts and from all ones.
- Sign-off's layout and timing set-up checks pass in run 6: placement, macros, grid, parasitics,
  corners, sdc, constrained, exceptions, and power. Antenna is N/A: the kit has no antenna rules.
- The flow from RTL to GDS (run 6): synthesis, floorplan, taps, power grid to M9, scan flop swap,
  placement, scan stitching into 16 chains (15 on clk, 1 on aclk, none ending on a synchronizer),
  regrouped by clock leaf at the tree stage, clock trees for clk and aclk balanced to each other,
  repair of setup and hold on the tree and on global-route parasitics, global route with no
  overflow, detailed route (two iterations), fill, and the GDS streamed with the platform's layer
  map. Signals use M2 to M7 only; M8 and M9 carry power only.
- The project's own checks on run 6's final database pass, and each failed on its bad input:
  four_state_reset (0 unknown), slvt_share (14.19%), start_utilization (52.05%), forwarding_loop
  (+315.8 ps at SS, +552.4 ps at FF on sign-off parasitics), scan_shift (16 chains, 19,226 flops;
  chain 7 cut fails alone).
- `make views` in the release run (flow/views.sh, on its own extraction of the final database,
  since `make signoff` builds the views before the sign-off run) wrote the abstract LEF, the
  Liberty views at SS, TT and FF (one corner a session, without the driving cell), the netlist,
  GDS, SPEF and the SDC of each mode in 607 s, and read each back: the LEF with 913 signal pins on
  their edges and layers and the supply pins on 46 VDD and 47 VSS M9 straps, and each Liberty with
  its ports timed against their budgets (setup +118.9 ps and hold +93.8 ps at SS, +44.5 ps hold at
  FF; 835 of 913 signal ports have arcs, the rest are constant or unused bits and scan_en; see the
  weakness below). On run 6's views a truncated Liberty, a LEF with a pin on the wrong layer and a
  truncated LEF each failed the read-back. The LEF and the Liberty views are committed under
  views/ as hand-off views, and sign-off's rebuilt check passed on them against the release build.
  The committed Liberty views are now run 20b's (its `make views`, on its own extraction; the LEF
  came out unchanged); since the ECO stage's route does not repeat, another build of the same flow
  gives other Liberty views (rebuilt failed on run 16's in run 17).
- The interface notes (doc/interface.rst) give every place where two requests meet on one address
  or resource in one cycle, with its outcome and the register that decides it; the integration notes
  (doc/integration.rst) give each hand-off view with its corner and what it rests on, the pins by
  edge, the clocking, the resets, the bump plan and the block's share of the drop limit.
- The static drop maps of VDD and VSS (runs/ntm_ir_vdd.png, runs/ntm_ir_vss.png), the routed
  picture (runs/ntm_routed.png) and the timing excerpt (runs/run6_timing.txt: worst setup and hold
  path of each mode and corner, written by scripts/timing_excerpt.py).

Open (signoff/pending is empty; run 20b's sign-off run passed every check):
- No release run of the flow at the head in one go: run 20b's database was built by release run
  20 (every stage from an empty build folder to the trim stage, from inputs that 5304059 keeps)
  and run 20b's swap, final and GDS stages, not by one `make signoff` of 5304059 from a clean
  checkout. Release run 20 itself failed port skew by 2.5 ps, which the port-skew step answers.
- Setup margin at SS is thin: +2.2 ps on u_export/taken into exp_data[67] (run 19b: +6.9 ps),
  whose 190 um net u_export/net4703 crosses the die from the west edge to the export registers
  beside the accumulators. In release run 20 the trim stage's session read +5.34 ps and the swap
  stage's session -0.20 ps after the reroute, and the swap stage's setup step won back 2.4 ps.
- The ECO stage's route does not repeat: from the same routed database and the same placement, at
  the same thread count, two runs left 33,902 of 105,128 signal nets with different wires (run 17
  and its repeat). Run 18 (runs/run18.rst) found the cause: in the editing session the global
  route gives other guides on each run to the 31 to 38 nets that the session itself made (its
  scan-enable and pair_ready group nets), and the detailed router's result then varies over a
  third of the design. Read back in a session of its own, the edited database routed to
  byte-identical databases twice (0573667); but that session's full global route, with the global
  route stage's M2 and M3 adjustments, left the trim stage's session at -84.6 ps (with the set-up's
  adjustment on every layer, -94.4 ps), and the change was taken back (ced9b92). The trim stage's route is built the same way and has not been probed.
  Until the route repeats, a release run can differ from the run whose figures are recorded.
- Hold margins are thin: FF +3.4 ps (frc_data[18] into u_export/frc_data_q[18]), TT +7.8 ps (run
  19b: +6.0 and +8.1 ps).
- Static IR drop: VDD 1.67% and VSS 1.62% (run 20b; estimate, on the macros' Liberty power with the
  specification's additions), both within 2%; the release run's 2.04% on VDD stands for that release.
- Weaknesses found in runs 15 and 16: the trim and swap stages' sessions load the slow and fast
  corners only, so the trim stage balances port registers, and the swap stage judges hold, without
  the typical corner that sign-off also checks (run 16 read TT hold +9.5 ps at sign-off); in one session
  (15b) report_worst_slack read -542.5 ps right after the delay-cell step, where the setup repair's
  own timing a moment later read -8.04 ps and the final reading +3.09 ps, and the cause was not
  found (release run 20's trim session read -515.67 ps at the same point); the clock tree's leaves differ by up to 61 ps at FF inside one lane (lane 1's
  clkbuf_leaf_114_clk against clkbuf_leaf_106_clk), the skew that the delay cells of hold repair
  answer, and the tree was not rebuilt.
- The candidate rate is measured on one draw of the sustained workload (one seed, 96.21%). Another
  workload, with the towers of a column in three dz boxes dealt over the groups and returns after 40
  to 160 cycles, measured 91.9% to 97.6% over 34 columns in RTL simulation (specification,
  Throughput), so the target is not held on every workload of that kind.
- The clk_reset bench run applies a one-cycle rst_n pulse, which the interface specification now
  rules out (rst_n low for at least two cycles).
- The swap stage's slew step (drivers over 316 ps take a faster flavour) made no change in runs 19,
  19b, 20 and 20b, where no net was over its bar, so it has not been seen to act on a layout. Its
  port-skew step has acted once (run 20b, two clock buffers); its guard reads setup and hold at the
  slow and fast corners only, and sign-off read hold 0.8 ps lower at FF and 0.9 ps lower at TT than
  before it.
- Run 15g (e529ec4, taken back): sizing without pin swaps with the extraction read again read +1.85
  ps in the trim session and -63.5 ps at 71 endpoints at sign-off (u_export/taken into exp_data);
  the cause was not found. The gap between the trim session and sign-off on the export stage's
  taken paths is not understood. Run 15d's -6.0 ps came after the trim stage's reroute, and on the
  routed database's own extraction the swap stage's session and sign-off agreed (+6.42 and +6.4
  ps).
- Detailed routing converged on run 9's and run 11's databases, and sign-off's trace, the kit's
  deck and LVS agree (none). The first iteration's markers are still mostly on M2 beside cell pins
  (run 11: 28,323 after the first iteration). Run 8's first iteration took 2 h 40 min with the double-spacing rules on 3,952 clock nets
  (runs/run8.rst).
- The placed size: 12 lanes is the smallest legal value, and the block places about 82,000 cells
  (103,806 after the trees and repair in run 11) against the planned 50,000. The planned size is corrected in
  the specification; function was not cut.
- One mutant survives the bench and stays listed (design review, item R17). It sticks
  u_plate_acc.s1_valid at 1 in the select of plate directory entry 181, and no input sequence with
  scan_en low shows it at a port. The directory's clock gate is enabled by s1_valid or reset, so the
  mutant acts only in reset cycles. There the live bit is cleared, and only the entry's epoch bit
  can change. Every use of that epoch bit is qualified by the live bit or changes nothing while the
  entry is not live, and the live bit is set only by a return that writes the epoch bit in the same
  cycle. The mutant shows only with scan_en
  high outside reset, where the specification defines no function. Sign-off's proof of this mutant
  did not finish, so it stays a survivor. In run 15d's full run sign-off set it aside by its own
  rule, without proof (a mutant that changes only scan mode, among others), and drew another; it
  stays listed here and in the design review table.
- The flow's own SDC gives scan_en paths the tester's cycle, a multicycle of 11 clk cycles (hold 10)
  and 5 aclk cycles (hold 4). The assertion for it stands in the scan-shift simulation, which fails
  unless scan_en holds each new value for at least 11 clk and 5 aclk edges. On run 6's final
  netlist it passed (3 changes, fewest 11 edges of each clock), and with scan_en low for only 4
  cycles between the loads it failed (`scripts/scan_shift.py --capture-cycles 4`, the run that
  `make scan-sim-enable-broken` makes). The bench clocks both at the tester's 10 ns, so it checks
  the count of edges and not the tester's timing. Sign-off times those paths in the shift mode at
  100 MHz without an exception: the shift constraints leave scan_en free (the func constraints hold
  it at 0, and no other port is held by case analysis in either mode), so its change between shift
  and capture is timed into the 21,363 SE pins and clock-gate test enables. In run 19 (flow
  1bbc14d) the worst of them read setup +5.98 ns at SS and +6.57 ns at FF, hold +135.8 ps at SS and
  +41.5 ps at FF (u_reset_aclk/stage[0], runs/run19_timing.txt). Before b8251ed the shift
  constraints held scan_en at 1, and no path from it was timed in any sign-off mode. The Liberty
  views are written from the func constraints and so carry no scan_en arc; the chip meets the
  interface specification's 2000 ps budget at the pin.
- The fill stage places plain fillers only (about 500,000 of them), no decap cells.
- The forwarding-loop check read sign-off's SPEF with the slash as divider where the file names
  the bar, and so timed run 11's loops with 7,837 drivers unannotated and 1,986 in part (the same
  worst slack, +168.5 ps at SS); it now takes the file's divider and stops on any loaded net
  without parasitics, which a SPEF with one clock net removed made it do (both corners FAIL). Its
  figure for run 6 was read the old way.
- Known weaknesses of the project checks: the four-state simulation checks only that no control
  output is unknown after reset, not its value; the scan-shift simulation is zero-delay with 50 ps
  on flop outputs, so it proves connectivity and order, not shift timing. The port budgets that
  `make views` reads back from the Liberty views alone pass where sign-off fails the same ports
  (run 6 at SS: exp_ready +4.1 ps from the view, -141.6 ps at sign-off), because the timer moves the
  block's clock pin early by the model's shortest clock path, not by the mean register arrival that
  the budgets count from; the read-back catches a broken view, not a port miss of that size.
- In run 6 the scan pins sat together at the north-east of the north edge, with long wires to the
  chains; the flow now places each chain's pins above its region (runs 7 and 8).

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

It builds the flow to the GDS, the hand-off views, runs `signoff run signoff/ntm.toml` in full, then
the project's own checks and their broken-input runs. In the first release 1.0 run, alone on the
machine, it took 4 h 52 min (17,502 s; the release commit's run, beside other runs, 5 h 30 min):
synthesis 3 minutes, floorplan to the stitched database 25, the clock trees 18, global route 74,
detailed route 48 at fourteen threads, the ECO stage 39 (its extraction, repair, and the router
again at fourteen), fill and the GDS 1, the views 10, the sign-off run 44 minutes at eight jobs
(`make signoff` gives it NUM_CORES jobs, beside a second sign-off run) and the project's checks
29 minutes. The trim stage, added since, took 1,274 s in run 15d, and run 15d's full sign-off run about 33
minutes at six jobs; the swap stage took 99 s in run 16 after a two-minute extraction, and run 16's
full sign-off run about 27 minutes at six jobs. Release run 17 (ae540ab), beside a CI run at its
start only, reached the GDS in 2 h 8 min (global route 38 minutes, detailed route 16, the ECO stage
21, the trim stage 23, the swap stage 2), the views in 8 more, its sign-off run took 31 minutes at
eight jobs, and the whole `make signoff` with the project's checks and their broken inputs took
3 h 15 min (11,714 s).

signoff/pending lists what sign-off does not pass yet, one row each: `ntm:CHECK:ITEM` and the
figure with its cause. A row whose key has no colon is one of the project's own checks.
scripts/timing_excerpt.py writes the worst setup and hold path of each mode and corner from a
sign-off run's timing reports (runs/run6_timing.txt).

Other targets:

| Target | What it does |
|---|---|
| `make model` | regenerates tests/cases from the reference model and runs its property test |
| `make test` | builds the testbench with Verilator and runs every run |
| `make synth` | ORFS synthesis at the slow corner |
| `make floorplan` ... `make final` | our own stages (floorplan, tapcell, pdn, scan, global_place, detail_place, scan_stitch, cts, global_route, detail_route, eco, trim, swap, final), each saving a database under build/flow; the cts and global_route stages also write reports/clock_tree_STAGE.txt |
| `make gds` | the GDS from the final database, with the platform's layer map |
| `make sources` | the supply feed points under the bump plan (signoff/ntm.sources.toml), from the power grid |
| `make timing` | the slow-corner report after placement, by unit, with congestion |
| `make picture` | the placed layout picture |
| `make routed-picture RUN=n FLOW=commit` | the routed layout picture from the final database, titled with the run and the flow's commit |
| `make check-floorplan` | the floorplan and scan target check |
| `make project-checks` | four-state simulation, SLVT share, starting utilization, forwarding-loop report, scan-shift simulation |
| `make checks-broken` | each project check on a bad input, which it must fail |
| `make drop-map` | the static drop maps of VDD and VSS from the last sign-off run |
| `make views` | the hand-off views from the final database into build/views (abstract LEF, Liberty at SS, TT and FF, netlist, GDS, SPEF, the SDC of each mode), each read back in OpenROAD, with the ports timed against their budgets from each Liberty |

build/ is a work area and is not part of the repository. Each stage reruns when the content of its
inputs changes. The flow runs at a fixed eight threads (NUM_CORES in the Makefile) and the detailed
router, which runs alone, at a fixed fourteen (ROUTE_CORES), since the router and the placer repeat
exactly only at a fixed thread count. Runs 1 to 5 routed at eight, run 6 at fourteen.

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
