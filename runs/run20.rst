Release run 20 and run 20b: the flow from an empty build folder, and the swap stage's port-skew step
=====================================================================================================

Release run 20 was `make signoff` in a clean clone of the commit that deals the sustained workload
over the groups (860c9b3; before its sign-off step the clone was moved on to a87c047, which changes
only the README, the run records, runs/signoff.csv and the documents, none of them an input of a
flow stage), beside the lock folder, from an empty build folder and with an empty HOME, from 22:42
to 02:05 (about 3 h 23 min, with run 19c's sign-off run and one CI run beside its first hour).

Stages
------

Floorplan 30 s, taps 15 s, power grid 86 s, scan 19 s, global placement 146 s, detailed placement
491 s, scan stitching 34 s, the tree stage 597 s; global route 3,118 s (setup -0.38 ps and hold
-45.73 ps before the delay cells, overflow 0, 32.30% usage, as in runs 17 and 19); detailed route
1,230 s (28,323 markers after the first iteration, as in runs 14, 17 and 19; none at the end); the
ECO stage 1,343 s (its session -26.16 ps of setup before its edits and +5.18 ps after; 28,327
markers after the first iteration, run 19: 28,046, so its route differed from run 19's again; none
after the eighth); the trim stage 1,309 s (1,314 long-net cells held, 742 port registers from -49.1
to +22.2 ps of the mean at the slow corner, 6 clock buffers resized, gen_directory[44].epoch_bit
left at -46.3 ps; -10.09 ps of setup before its edits and +5.34 ps after, 41 cells added, 104,734
nets routed again, 28,216 markers after the first iteration, none after the seventh); the swap
stage 117 s (setup -0.20 ps on the trim database's own extraction, 13 cells faster and 10 slower,
+2.18 ps of setup and +5.07 ps of hold); final 29 s; then `make views` (the five timing sessions
in 439 s).

Verdict of release run 20
-------------------------

``SIGNOFF FAIL ntm (not signed off): 28 passed; failed: clocks, rebuilt; not applicable: frozen,
antenna, levels, faults``.

- clocks: port skew at SS 46.9 ps against 44.4, at one of 742 port registers,
  u_plate_acc/gen_directory[44].epoch_bit (clocked at 375.0 ps against the mean 421.9 ps); TT 34.9
  and FF 30.3 ps passed. Run 19b read 41.4 ps at the same register.
- rebuilt: the built Liberty views differ from the committed ones (run 19b's) in 255 to 352
  entries a corner, since the ECO stage's route does not repeat; the LEF was equal.
- Passed: slack (setup SS +2.2 ps, TT +84.9, FF +126.8 ps; hold SS +16.4, TT +8.7, FF +4.2 ps; the
  shift mode's scan_en paths +5.98 ns setup at SS), record (19 of 19 within their tolerance of run
  19c's figures), electrical, ir (VDD 1.666%, VSS 1.619%; estimate), power (142.8 mW; estimate),
  drc, lvs, routing, mutants, goals (candidate rate 96.21%) and the rest.

The project's checks passed on release run 20's final database (four_state_reset 0 unknown,
slvt_share 12.33% of 105,339, start_utilization 52.44%, forwarding_loop +170.6 ps at SS and +502.5
ps at FF, scan_shift 16 chains), and every broken input failed as it must. `make signoff` exited 1,
from sign-off's verdict.

Cause of the port-skew miss
---------------------------

The trim stage walks a port register's three nearest clock buffers over their drives. For
gen_directory[44].epoch_bit it took clkbuf_1_0__f_u_plate_acc/directory_clk_clone_23 from BUFx12 to
BUFx8 (-47.5 to -46.3 ps), and no further drive brought the register nearer without putting another
port register over its 42 ps bar, so it left the register over (FLW-0113). In run 19 the ECO route
had left the same subtree at an offset that the walk could close.

The fix (5304059) adds a step to the swap stage: a port register over 42 ps from the mean at a loaded
corner has its nearest clock buffers take a slower flavour (early) or a faster one (late), one step
at a time, each kept only if the register comes nearer the mean, no other port register goes over
42 ps, and the worst setup and hold slack keep 4 ps or what they had. A flavour keeps the buffer's
place and every wire, so the stage still routes nothing, and its guard still checks that.

Run 20b: the swap stage again with the port-skew step
------------------------------------------------------

Run 20b copied release run 20's build folder and ran `make gds` in a clone of 5304059 beside the
lock folder: only the swap stage had new inputs, so every database up to the trim stage's is
release run 20's. Then `make views`, the built Liberty views copied over the committed ones (the LEF
came out equal), ``signoff run signoff/ntm.toml -D build=build/flow -j 8 --record`` (1,625 s) with
signoff/pending empty, and the project's checks with their broken inputs.

In the swap stage's session, two port registers were over 42 ps: gen_directory[44].epoch_bit went
from -46.9 to -39.5 ps (clkbuf_1_0__f_u_plate_acc/directory_clk_clone_23, BUFx8 from L to R) and
gen_directory[42].epoch_bit from -42.2 to -33.1 ps (clkbuf_1_1__f_..., BUFx4 from L to R), with the
worst setup and hold slack unchanged. The setup and hold swaps then made the same 23 changes as in
release run 20.

``SIGNOFF PASS ntm: 29 passed; not applicable: frozen, antenna, levels, faults, record``.

.. list-table:: Release run 20 and run 20b, same trim database
   :header-rows: 1

   * - Figure
     - Release run 20 (a87c047)
     - Run 20b (5304059)
   * - Port-register skew at SS / TT / FF
     - 46.9 (fail) / 34.9 / 30.3 ps
     - 40.7 / 33.4 / 30.3 ps (worst at SS gen_lane[3].u_lane/fifo_entry[3][9])
   * - Setup at SS / TT / FF (func)
     - +2.2 / +84.9 / +126.8 ps
     - +2.2 / +84.0 / +126.0 ps (SS: u_export/taken into exp_data[67])
   * - Hold at SS / TT / FF
     - +16.4 / +8.7 / +4.2 ps
     - +16.2 / +7.8 / +3.4 ps (FF: frc_data[18] into u_export/frc_data_q[18])
   * - scan_en, shift mode: setup SS / FF, hold SS / FF
     - +5.98 / +6.55 ns
     - +5.98 / +6.55 ns, +133.8 / +37.3 ps
   * - Worst slew SS / TT / FF
     - within 320 ps
     - 309.6 / 296.6 / 309.7 ps
   * - Static drop VDD / VSS (estimate)
     - 1.666% / 1.619%
     - 1.666% (11.7 mV) / 1.619% (11.3 mV)
   * - Power at TT on the workload run (estimate)
     - 142.8 mW
     - 142.8 mW

Every other check passed: bench 16 of 16, gatesim 24 of 24, coverage 100.0% of lines (1,219) and
99.8% of branches (501 of 502), mutants 30 of 30 (control 20 of 20), drc (258 rules), lvs,
routing, size (81,961 cells), goals 4 of 4 (candidate rate 96.21%). The worst setup and hold paths
of each mode and corner are in runs/run20b_timing.txt; the drop maps and the routed picture in
runs/ are run 20b's.

The project's checks passed on run 20b's final database: four_state_reset (0 unknown of 600 on the
final netlist and on the RTL), slvt_share 12.33% (12,988 of 105,339), start_utilization 52.44%,
forwarding_loop +170.6 ps at SS and +502.5 ps at FF on sign-off's parasitics, scan_shift (16 chains
of 19,232 flops, scan_en held 11 clk and 5 aclk cycles); each broken input failed as it must, the
swap stage's guard on each of its 4 forbidden edits among them (`make project-checks
checks-broken`, exit 0).

What this is not: one `make signoff` of 5304059 from an empty build folder. Every stage up to the
trim stage was built from an empty build folder by release run 20, whose inputs to those stages
5304059 keeps unchanged, and only the swap stage onward was built again. The ECO stage's route still
does not repeat, so another build can route differently. Setup at SS (+2.2 ps, on the 190 um export
net u_export/net4703 again) and hold at FF (+3.4 ps) are thinner than in run 19b (+6.9 and +6.0 ps).
Against release run 20, hold at sign-off came out 0.8 ps lower at FF and 0.9 ps lower at TT, where
the step's session read the worst hold slack unchanged (+2.98 ps before the hold swaps); the session
loads the slow and fast corners only.
