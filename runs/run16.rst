Run 16: the swap stage (threshold flavours on the routed database)
==================================================================

Run 16 took run 15d's trim-stage database (the flow at 047fb51; flow/trim.tcl at the head differs
from 047fb51's in comments only) through a new stage between the trim stage and fill: the swap stage
(flow/swap.tcl, flow/vt_swap.tcl). It ran in a build folder of its own, a copy of 15d's, where make
ran only the new stage, fill and the GDS; then ``make views``, a sign-off run of slack, clocks and
electrical, the full ``signoff run signoff/ntm.toml --record`` and the project's own checks.

Cause
-----

Run 15d's one miss, setup at SS -6.0 ps at u_export/taken into exp_data[24], came from the trim
stage's reroute: its session read at least +8.6 ps on every path before it routed every net again,
and the long wires of that path came back slower (runs/run15.rst). Any edit that moves a cell or
changes a net needs routing again, and routing again moves the slack of long wires by 5 to 15 ps.
The edit that needs no routing is a change of threshold flavour: the kit's R, L and SL cells of
one function and drive have the same abstract (the three LEF libraries differ only in the implant
layers' names inside each cell's blockages; compared with the cell names' flavour suffix taken
out), so a cell that takes another flavour keeps its place, its pins and every wire. On the trim
database's own extraction the session's timing is sign-off's, and after a swap it stays so, since
nothing is routed.

The swap stage
--------------

It reads the trim stage's database on that database's own extraction (flow/swap_extract.tcl, the
ECO stage's extraction script for this database) with the slow and fast corners loaded, and:

1. Setup: each cell on the worst path of an endpoint under 10 ps of setup slack takes the next
   faster flavour (R to L, L to SL), and keeps it only if the worst setup slack through the cell
   rises, every path through it keeps 4 ps of hold slack (or more than before), and its output
   nets' loads stay under 312 ps of slew (or no worse). Rounds go on while a cell changes.
2. Hold: each cell on the worst path of an endpoint under 5 ps of hold slack takes the next slower
   flavour, kept only if the worst hold slack through it rises, every path through it keeps 10 ps
   of setup slack, and its slew stays as above.
3. Clock buffers and clock gates (cells with an output on a clock network) and delay cells keep
   their flavour.
4. A guard (ntm_check_flavour_swaps) compares the database with a snapshot taken before the edits
   and stops the stage if any instance changed function or drive, moved or was added, or any net's
   wire changed. ``make swap-guard-broken`` (among the broken-input checks) shows it stopping on
   each of those four edits, made in memory on the final database, and passing the database as
   read.

Run 16
------

The session read setup -6.04 ps and hold +1.88 ps on the trim database (sign-off had read -6.0 and
+1.5 ps on the final database of 15d). Setup rounds: 15 endpoints under 10 ps with 147 cells on
them, 9 made faster; then 9 endpoints, 1 more; then 8 endpoints and no cell left that could take a
faster flavour. Setup +6.42 ps. Hold round: 16 endpoints under 5 ps, 37 cells, 11 made slower (one
kept as it was); hold +5.24 ps. 21 cells changed flavour, none added, none moved, no wire changed:

- faster for setup: u_export/load_slew2204, wire2185, load_slew2184, wire2251, load_slew2250
  (BUFx6f L to SL), u_export/rebuffer9819 (BUFx2 L to SL), u_export/_08617_ (OA222x2 R to L),
  u_export/_08672_ and _08618_ (OA22x2 R to L), u_plate_acc/load_slew3215 (BUFx16f R to L);
- slower for hold: the input buffers input3, input22, input24, input79 and input103 (BUFx2 L to R),
  hold5430, hold5443 and hold5449 (BUFx4 SL to L), the pair_ready region and group buffers
  eco_pair_ready_region_112861 and u_formatter/gen_output[2].u_select/eco_pair_ready_112839
  (BUFx12f SL to L), and gen_lane[1].u_lane/active_position[67] (SDFHx1 L to R).

The stage took 99 s, its extraction about 2 minutes. The flow of 5897c1e built it; the guard's
move into procedures (135e3ad) was run again on a copy of the same trim database and gave the same
final DEF and netlist.

Sign-off
--------

``signoff run signoff/ntm.toml --only slack,clocks,electrical -j 6`` on run 16's final database:
clocks and electrical pass; slack fails only because the pending setup row had nothing left to
excuse (``remove the row``), with every one of its other 36 items passing. The row was removed.

Then ``make views`` (the first corner extracted its own parasitics, the same as sign-off's but for
the date line; the LEF came out unchanged, the Liberty views changed and are committed) and the
full run, ``signoff run signoff/ntm.toml -D build=build/flow -j 6 --record``, beside the release
run's early stages: ``SIGNOFF PASS ntm: 29 passed; not applicable: frozen, antenna, levels,
faults, record``, in about 27 minutes.

- Slack (36 of 36): setup SS +6.4 ps (u_export/taken into exp_data[67]), TT +87.4, FF +127.6 ps;
  hold SS +15.2, TT +9.5, FF +4.3 ps (pair_ready into u_formatter's output registers), both modes;
  shift mode setup +7.63 ns at SS.
- Clocks (16 of 16): port skew SS 41.4 ps, TT 34.7, FF 30.8 ps against 44.4; clock slew 52.4 ps at
  TT against 60.
- Electrical (13 of 13): worst slew 306.1 / 306.3 / 318.9 ps at SS / TT / FF against 320 (a
  scan-enable pin of lane 5's bank_0[108]); worst capacitance 17.0 fF against 23.0.
- IR (estimate, on the specification's macro power): VDD 1.67% (11.7 mV), VSS 1.62% (11.3 mV).
- Routing (no marker, short or open), DRC (the kit's deck, 258 rules), LVS, bench 16 of 16,
  gatesim 24 of 24, coverage 100% of lines and 99.8% of branches, mutants 30 of 30 (control 20 of
  20; 1 proved equivalent, 1 set aside by sign-off's rule), goals 4 of 4 (candidate rate 96.74%,
  no pair-port bubble, no return stall, die area 40,672 um2), power 142.6 mW at TT on the workload
  (estimate) pass, as do the other checks.

The project's own checks on the same database are in the table below.

Figures
-------

Sign-off, func mode; 15d from its full run, 16 from run 16's full run.

===============================  ==================  ==================
Figure                           15d (047fb51)       16 (5897c1e)
===============================  ==================  ==================
Verdict                          SIGNOFF OPEN        SIGNOFF PASS
Setup SS                         -6.0 ps, 1          +6.4 ps
Setup TT / FF (ps)               +87.3 / +127.5      +87.4 / +127.6
Hold FF / TT / SS (ps)           +1.5 / +5.2 /       +4.3 / +9.5 /
                                 +11.8               +15.2
Slew, worst SS / TT / FF (ps)    306.1 / 306.3 /     306.1 / 306.3 /
                                 318.9               318.9
Port skew SS / TT / FF (ps)      41.4 / 34.7 / 30.8  41.4 / 34.7 / 30.8
VDD / VSS drop                   1.67% / 1.62%       1.67% / 1.62%
Power at TT                      142.6 mW            142.6 mW
Routing, DRC, LVS                clean               clean
===============================  ==================  ==================

What it means
-------------

- On a routed database and its own extraction, a threshold swap is judged exactly: the session
  read +6.42 ps of setup and sign-off +6.4 ps. It cannot reach every path, since most cells on the
  worst paths already had the fastest flavour: eight endpoints stayed under 10 ps.
- Hold at the fast corner read +5.24 ps in the session and +4.3 ps at sign-off; the worst hold path
  starts at the pair_ready port, whose budget counts from a reference register that sign-off picks
  on its own extraction (runs/run15.rst).
- The stage does not load the typical corner; sign-off read TT hold +9.5 ps after it.
- The margins that remain are thin: setup at SS +6.4 ps, hold at FF +4.3 ps, port skew at SS 41.4
  of 44.4 ps, slew at FF 318.9 of 320 ps.
