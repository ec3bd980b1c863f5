Run 17: release run of the flow at ae540ab (not signed off)
============================================================

Run 17 was ``make signoff`` in a clean clone of ae540ab (the flow of 5897c1e with the swap stage's
guard as procedures, 135e3ad, and run 16's records), beside the lock folder, with an empty build
folder, an empty HOME and only PATH, PYTHON_EXE and TMPDIR set: every stage from synthesis to the
GDS, the hand-off views, the full sign-off run and the project's own checks with their broken
inputs. Nothing else ran beside it but a CI run of the same commit (596 s, passed) and, from the
ECO stage on, the repeat of the ECO stage below.

Stages
------

Synthesis 1.5 minutes; floorplan 25 s, taps 13 s, grid 90 s, scan 16 s, global placement 121 s,
detailed placement 494 s, scan stitching 37 s; the tree stage 578 s; global route 2,297 s (setup
-0.38 ps, hold -45.73 ps before the delay cells, no overflow); detailed route 982 s (28,323
markers after the first iteration, none after the seventh; the same count as run 14's from the
same inputs); the ECO stage 1,279 s (1,492 cells added, 28,330 markers after the first iteration,
none after the seventh); the trim stage 1,354 s (15 cells added, 28,455 markers after the first
iteration, none after the seventh); the swap stage 123 s; fill and the GDS by 06:26, 2 h 8 min
after the start; the views 7 minutes; the sign-off run 31 minutes at eight jobs; the whole ``make signoff``, with
the project's checks and their broken inputs, 3 h 15 min (11,714 s). It exited 2, for the sign-off
run's verdict: the project's checks passed and each broken input failed as it must.

Verdict
-------

``SIGNOFF FAIL ntm (not signed off): 25 passed; failed: slack, clocks, electrical, rebuilt,
record; not applicable: frozen, antenna, levels, faults``.

- slack: setup at SS -46.2 ps at 19 of 41,435 endpoints, 297.9 ps in all, every one of them
  u_export/taken into an exp_data register (exp_data[67], [20], [24], [71], [15] worst); TT +86.7
  and FF +127.6 ps. Hold met in both modes: SS +13.5, TT +8.8, FF +4.4 ps (pair_ready into
  u_formatter's output registers). Shift setup +7.62 ns at SS.
- clocks: port-register skew at SS 47.3 ps against 44.4 (1 of 742:
  u_plate_acc/gen_directory[44].epoch_bit, early); TT 35.2 ps, FF 31.0 ps; clock slew 54.4 ps at TT
  (bar 60).
- electrical: slew at FF 6 pins over 320 ps, in both modes, worst 320.9 ps, the scan-enable pins
  of u_csr/cfg_chunk_sequence; SS 308.5 ps and TT 307.8 ps within; capacitance met (17.89 fF worst).
- rebuilt: the committed Liberty views (run 16's) differ from this database's (exp_ready's
  constraint arcs by about 1 ps, port capacitances); the LEF is equal.
- record: setup slack -0.046 ns against run 16's recorded +0.006 ns.
- Passed: lock, size, placement, structure, design, bench (16 of 16), equiv, coverage (100.0% of
  lines, 99.8% of branches), grid, lvs (no short, no open), rtl, gatesim (24 of 24), crossings,
  power (142.6 mW, estimate), parasitics, corners, macros, ir (VDD 1.666%, VSS 1.617%; estimate),
  drc (258 rules, no marker), mutants (30 of 30; control 20 of 20), exceptions, constrained, sdc,
  routing (no marker, short or open) and goals (4 of 4).

A second full run on the same database, ``signoff run signoff/ntm.toml -D build=build/flow -j 8
--record`` with this run's views in place of run 16's (and signoff/pending still empty), read the
same figures: ``SIGNOFF FAIL ntm (not signed off): 26 passed; failed: slack, clocks, electrical``,
rebuilt passing. It wrote runs/signoff.csv. signoff/pending now lists the three checks' failing
items.

The project's own checks pass on its final database: four_state_reset (0 unknown of 600, on the
final netlist and the RTL), slvt_share 12.46% (13,122 of 105,313), start_utilization 52.44%,
forwarding_loop +167.5 ps at SS and +501.2 ps at FF, scan_shift (16 chains of 19,232 flops).

Cause: the ECO stage's route does not repeat
--------------------------------------------

Up to detailed route the run repeated run 14 (the same global-route figures and the same 28,323
markers after the router's first iteration). The ECO stage, whose scripts are those that built run 15c's
ECO database (no line of them differs from 22fdf6f), added 1,492 cells as 15c's did (its session:
setup -26.16 ps and hold -46.16 ps on its extraction, +5.18 and +1.08 ps before routing), but its
router left 28,330 markers after the first iteration where 15c's left 28,100, and the trim stage's session then read setup -8.60 ps on the new ECO database (15c's:
-9.31 ps).

The ECO stage was run a second time on a copy of this run's detailed-route database, with the same
scripts and the same fourteen threads (`make eco` in a build folder of its own). Its session read
the same figures, and every instance had the same master, place and orientation as in this run's
ECO database (the two lists of instances were equal), but its router left 27,966 markers after the
first iteration, and 33,902 of 105,128 signal nets came out with another wire. So the ECO stage's
incremental global route and detailed route, run again along the guides, give another routing on
each run from the same database and placement at a fixed thread count, where the detailed route
stage repeats. Run 18 (runs/run18.rst) traced it to the global route of the nets that the editing
session makes.

The trim stage sized for setup to +7.33 ps in its session and then routed every net again. On the
routed trim database's own extraction the swap stage read setup -49.59 ps, 57 ps below the trim
session (run 15d: +8.56 ps to -6.04 ps, 15 ps below). The swap stage made 239 cells faster in four rounds (and 11 slower
for hold) and read -46.23 ps, sign-off's figure: the worst paths' cells had no faster flavour left. The worst
path (runs/run17_timing.txt) runs from u_export/taken through the long-wire buffer wire4703
(BUFx16f, 39.0 fF; 79.6 ps of wire to rebuffer9875, 240.8 ps of slew there; its net about 160 um
on M4 in the final DEF), a chain of seven BUFx12f slew buffers in series (load_slew2107 to
load_slew2096, about 19 ps each) and the long-wire pair wire1618 and wire1617 (68.7 ps of wire
between them, 208.6 ps of slew). In run 15d the same start point's worst path read -6.0 ps at
sign-off, through two long-wire buffers of 66 and 61 ps (runs/run15.rst); which of this path's
wires came back slower than in 15d's routing was not measured, since 15d's database is no longer on
the machine.
The trim and swap stages' figures are read after their routes; the flow has no margin against a
reroute that moves a long net by that much.

What it means
-------------

Run 16's SIGNOFF PASS was made on a database that a release run of the same scripts does not
rebuild: the result rests on one routing of the ECO and trim stages. Run 16's build folder is no
longer on the machine; its picture, drop maps, timing excerpt and Liberty views are in the
history at ae540ab. The head's records are this run's: the routed picture, the drop maps, the
timing excerpt, the Liberty views, runs/signoff.csv (from a second full sign-off run of this
database with --record) and the pending rows for the three failing checks.

Open after run 17: setup at SS on the export stage's taken fan-out (a structure that needs margin
against a reroute, or an edit after the last reroute that keeps the wires and gains more than a
flavour), port-register skew at SS on one epoch bit, and slew at FF on six scan-enable pins; and a
release run that repeats from an empty build folder.
