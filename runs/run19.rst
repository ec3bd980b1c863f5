Run 19: the flow at 1bbc14d from an empty build folder, with scan_en timed in the shift mode
============================================================================================

Run 19 built the flow of 1bbc14d from an empty build folder (`make gds` in a clone, 16:50 to
19:21, with short probes and one CI run beside it), then `make views`, copied the built LEF and
Liberty views over the committed ones, and ran ``signoff run signoff/ntm.toml -D build=build/flow
-j 8 --record`` (1,648 s) and the project's checks with their broken inputs. The clone did not
stand beside the lock folder, so sign-off's lock check had nothing to compare (N/A); CI compares
the lock on every landing.

What changed from release run 17's flow (ae540ab):

- The shift constraints no longer hold scan_en at 1 by case analysis (b8251ed). With the port held,
  no path from it was timed in either sign-off mode, so the switch between shift and capture had no
  setup or hold check at any corner. The func constraints still hold it at 0, and no other port is
  held by case analysis in either mode (the sign-off run's effective SDC of the shift mode has no
  set_case_analysis, that of the func mode only the one on scan_en).
- The swap stage makes the driver of each net over 316 ps a faster flavour where that lowers the
  slew at its loads and keeps hold (1de5e3a), for the FF slew miss of run 17.
- The unused port-skew step of the ECO stage's edits was removed (1bbc14d).

Stages
------

The tree stage 460 s; global route 2,728 s (setup -0.38 ps and hold -45.73 ps before the delay
cells, as in run 17); detailed route 1,248 s (28,323 markers after the first iteration, as in runs
14 and 17; none after the seventh); the ECO stage 1,539 s (28,046 markers after the first
iteration, run 17: 28,330; none after the eighth); the trim stage 1,457 s (its session -11.26 ps
of setup on the ECO database, +5.38 ps after its edits, 27 cells added, 104,723 nets routed again,
28,326 markers after the first iteration, none after the seventh); the swap stage 138 s (setup
-53.06 ps on the trim database's own extraction, 249 cells faster and 7 slower, -46.72 ps; no net
over 316 ps, so the new slew step changed nothing).

Verdict
-------

``SIGNOFF FAIL ntm (not signed off): 26 passed; failed: clocks; open: slack; not applicable: lock,
frozen, antenna, levels, faults, record``.

- slack (open): setup at SS -46.7 ps at 20 of 41,435 endpoints (353.2 ps in all), u_export/taken
  into exp_data[20] and the other exp_data registers; TT +85.6 ps, FF +127.2 ps. Hold SS +16.3, TT
  +8.3, FF +4.2 ps (frc_data[8] into u_export/frc_data_q[8]).
- clocks failed only on the pending row for port skew, under which nothing failed: port skew at SS
  41.3 ps against 44.4 (TT 34.7, FF 30.9), clock slew 52.7 ps at TT.
- electrical passed: worst slew at FF 305.3 ps (run 17: 320.9 ps), with no swap made for it.
- Passed as well: rebuilt (run 19's views copied in), size, structure, design, equiv, crossings,
  bench (16 of 16), coverage, placement, lvs, grid, gatesim (24 of 24), rtl, parasitics, corners,
  macros, power (142.6 mW, estimate), ir (VDD 1.666%, VSS 1.620%; estimate), drc, mutants,
  routing, exceptions, constrained, sdc and goals (4 of 4).

The project's checks passed on run 19's final database (four_state_reset, slvt_share 12.47%,
start_utilization 52.44%, forwarding_loop +168.7 ps at SS and +501.6 ps at FF, scan_shift 16
chains), and each broken input failed as it must.

scan_en in the shift mode
-------------------------

Sign-off's shift mode now times 21,363 endpoints from scan_en: the SE pins of the 19,232 scan
flops and the test enables of the clock gates. From its timing facts (runs/run19_timing.txt, by
scripts/timing_excerpt.py, which fails when the shift mode has no setup or no hold endpoint
started by scan_en, as it did on a copy of these facts with those rows removed):

.. code-block:: text

   shift SS setup    5982.0 ps  scan_en -> gen_lane[11].u_lane/fifo_entry[1][1]$_DFFE_PP_/SE  (21363 endpoints)
   shift SS hold      135.8 ps  scan_en -> gen_lane[5].u_lane/stage_4_hit$_SDFF_PN0_/SE  (21363 endpoints)
   shift FF setup    6565.7 ps  scan_en -> u_formatter/gen_row[2].row_record[53]$_DFF_P_/SE  (21363 endpoints)
   shift FF hold       41.5 ps  scan_en -> u_reset_aclk/stage[0]$_DFF_P_/SE  (21363 endpoints)

The scan_en paths are now the worst setup paths of the shift mode at every corner, so setup.rpt
of the shift mode shows them in full. The shift mode's port-skew check now also takes the 19,137
clk registers that scan_en reaches: 201.4 ps at SS against its 500 ps bar. No ECO was needed.

Cause of the setup miss
-----------------------

The worst path was timed in a session of its own on the ECO database with its own extraction
(trim_before.spef, the trim stage's input) and on the trim database with its own extraction
(swap_before.spef, the swap stage's input). Every cell on it is the same in both, and every stage
but one is within 2 ps. The one that moved is the wire of u_export/net4703, from the long-wire
buffer wire4703 (x = 9.8 um) to its five loads at x = 170 to 201 um:

.. code-block:: text

   ECO database:   5   33.0   15.9   25.1  513.8 v u_export/wire4703/Y (BUFx16f_ASAP7_75t_SL)
                   1    0.8   16.5   77.8  591.6 v u_export/rebuffer9857/Y (BUFx2_ASAP7_75t_SL)
                   slack -1.4 ps into exp_data[20]
   trim database:  5   39.2   13.1   23.7  512.8 v u_export/wire4703/Y (BUFx16f_ASAP7_75t_SL)
                   1    0.7   22.4  130.0  642.8 v u_export/rebuffer9857/Y (BUFx2_ASAP7_75t_SL)
                   slack -53.1 ps into exp_data[20]

The trim stage's setup repair had resized one of the net's loads, u_export/rebuffer9875, from
BUFx3 to BUFx6f, and legalization moved it by 1.3 um. The changed pin sent the net through the
trim stage's incremental global route again. The ECO database's guides of the net lie on M6 (332
of its 372 guide boxes); the trim database's are 29 boxes on M2 to M5 with one on M6. The 190 um
trunk came back on lower metal with 6 fF more and 52 ps more delay at SS, which the session, timing
the old wire, could not see. The trim stage's session read +5.38 ps before the reroute; sign-off
read -46.7 ps after it and the swap stage. Release run 17's path ran through the same buffer
(wire4703, 79.6 ps of wire there).

The fix that followed (7be9dbf) holds the size and pins of every cell on a net whose pins span over
100 um during the trim stage's setup repair. On this run's ECO database its session held 1,314
cells, changed none of them (rebuffer9875 stayed BUFx3) and still read +5.38 ps after the repair.

Run 19b: the trim stage again with long nets held
-------------------------------------------------

Run 19b copied run 19's build folder and ran `make gds` in a clone of 7be9dbf beside the lock
folder. Only the stages from trim on had new inputs, so the ECO database is run 19's. Then
`make views`, the built LEF and Liberty views copied over the committed ones, ``signoff run
signoff/ntm.toml -D build=build/flow -j 8 --record`` (1,531 s) with signoff/pending empty, and the
project's checks with their broken inputs.

The trim stage (1,560 s) held 1,314 cells, read +5.38 ps in its session as before, added 27 cells
and routed 104,743 nets again (28,093 markers after the first iteration, none after the seventh).
On the trim database's own extraction the swap stage read setup -0.65 ps (run 19: -53.06 ps), made
11 cells faster and 11 slower and read +4.36 ps of setup and +5.00 ps of hold.

``SIGNOFF PASS ntm: 29 passed; not applicable: frozen, antenna, levels, faults, record``.

.. list-table:: Run 19 and run 19b, same ECO database
   :header-rows: 1

   * - Figure
     - Run 19 (1bbc14d)
     - Run 19b (7be9dbf)
   * - Setup at SS (func)
     - -46.7 ps at 20 endpoints
     - +6.9 ps (u_export/taken into exp_data[20])
   * - Setup at TT / FF
     - +85.6 / +127.2 ps
     - +84.2 / +128.0 ps
   * - Hold at SS / TT / FF
     - +16.3 / +8.3 / +4.2 ps
     - +16.6 / +8.1 / +6.0 ps
   * - scan_en, shift mode: setup SS / FF, hold SS / FF
     - +5.98 / +6.57 ns, +135.8 / +41.5 ps
     - +5.95 / +6.54 ns, +135.4 / +42.7 ps
   * - Port-register skew at SS
     - 41.3 ps
     - 41.4 ps (gen_directory[44].epoch_bit)
   * - Worst slew at FF
     - 305.3 ps
     - 294.6 ps
   * - Static drop VDD / VSS (estimate)
     - 1.666% / 1.620%
     - 1.666% / 1.618%

Every other check passed as in run 19: bench 16 of 16, gatesim 24 of 24, coverage 100.0% of lines
and 99.8% of branches, mutants 30 of 30, drc (258 rules), lvs, routing, power 142.6 mW (estimate)
and goals 4 of 4 (candidate rate 96.74%). The project's checks pass on its final database:
four_state_reset (0 unknown of 600), slvt_share 12.33% (12,990 of 105,325), start_utilization
52.44%, forwarding_loop +170.1 ps at SS and +502.1 ps at FF, scan_shift (16 chains of 19,232
flops), and each broken input fails as it must, the swap guard's included.

What was not run: a `make signoff` of 7be9dbf from an empty build folder. The database comes from
run 19's build (every stage to the ECO stage from inputs that 7be9dbf keeps unchanged) and run
19b's trim, swap, final and GDS stages. The ECO stage's route still does not repeat from one run to
the next (run 18), so a release run can route the ECO stage differently. The trim stage's own
reroute now loses about 6 ps on the worst path (+5.38 ps in its session, -0.65 ps after), and
the swap stage closes that here with 4.4 ps to spare.

Run 19c: run 19b's database on the sustained workload dealt over the groups
---------------------------------------------------------------------------

The sustained workload now deals the tower atoms of each dz box over a chunk's four groups in turn,
as the interface specification requires (860c9b3; the same atoms and plates as before, the groups
regrouped). Run 19c ran ``signoff run signoff/ntm.toml -D build=build/flow -j 6 --record --out
build/signoff/ntm28`` (1,934 s) in a clone of 860c9b3 beside the lock folder, on run 19b's build
folder and views, so the database, the parasitics and the timing are run 19b's and only the bench,
its activity and what rests on them are new. Its verdict:

``SIGNOFF PASS ntm: 29 passed; not applicable: frozen, antenna, levels, faults, record``.

.. list-table:: Run 19b and run 19c, same database
   :header-rows: 1

   * - Figure
     - Run 19b (towers in box order)
     - Run 19c (each dz box dealt over the groups)
   * - candidate_rate_pct (goals)
     - 96.74
     - 96.21
   * - Stall cycles, sustained window (RTL simulation, ``workload`` run)
     - 92, 98.82%
     - 59, 99.29%
   * - Power at TT on the workload run (estimate)
     - 142.6 mW
     - 142.8 mW
   * - Static drop VDD / VSS (estimate)
     - 1.666% / 1.618%
     - 1.666% (11.7 mV) / 1.620% (11.3 mV)

The power of run 19c, from sign-off's table of instances (power/instances.tsv), which holds the
Liberty power and leaves out the 21.0 mW that the specification adds for the ten macros: 121.8 mW,
of which 49.9 mW in the macros (70.9 mW with the additions), 39.6 mW in the clock trees' cells
(instances named clkbuf*, clkload* and delaybuf*_clk) and the ICG clock gates, 20.1 mW in flops and
latches and 12.3 mW in the other cells; by kind 99.8 mW internal, 20.5 mW switching and 1.5 mW
leakage. That split by instance name is this record's, not sign-off's.

Every other check passed with run 19b's figures: setup SS +6.9 ps, hold FF +6.0 ps, bench 16 of
16, gatesim 24 of 24, coverage, mutants 30 of 30 (control 20 of 20), drc, lvs, routing, and goals
4 of 4 (pair port bubbles 0, return stall cycles 0, die area 40,672 um²). The tower-order case of
the ``region`` run is unchanged (box order 92.88%, spread 95.79%). The drop maps in runs/ are run
19c's (`make drop-map`). The project's checks read only the database and its parasitics, which are
run 19b's, and were not run again.
