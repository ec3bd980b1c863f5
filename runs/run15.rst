Run 15: the trim stage on the ECO stage's routed and extracted database
======================================================================

Run 15 took the routed database of the flow of 6dd620d (run 14's build of the stages up to
detailed route, kept in its build area) through a new stage after the ECO stage: the trim stage
(flow/trim.tcl), which reads the ECO stage's routed database on that database's own extraction and
makes edits that keep every net. Each version ran in a build folder of its own; each sign-off run
was ``signoff run signoff/ntm.toml --only slack,clocks,electrical,ir,routing,drc,lvs -j 6`` on the
version's final database and GDS, with its own --out folder. Thread counts stayed at the flow's
fixed fourteen for the ECO and trim stages and their routers.

Diagnosis
---------

Read on run 14d's ECO-stage database (the flow at d78a66d) in a session of its own, with an
extraction of that database by the flow's own extraction script and the flow's constraints:

- The session's figures were sign-off's: setup -57.99 ps at the slow corner
  (gen_lane[1].u_lane/operand_position[63] to stage_1_z[23], sign-off -58.0 ps at SS), hold -3.00
  ps at the fast corner (lane 1's operand_position[5] to stage_1_x[6], sign-off -3.0 ps at FF), and
  the same five scan-enable pins over 320 ps (320.99 against sign-off's 321.0 ps). What the ECO
  stage's own session could not see was the wire of the nets that it makes, since it times them
  without wire; on the database's own extraction nothing is unseen.
- Only pair_ready differed, by 13 ps: the session's port budgets counted from a register chosen
  when the constraints were read, before the extraction, and sign-off's from the register nearest
  the mean arrival on its extraction. The ECO and trim stages now read the constraints after the
  extraction.
- Lane 1's worst path carried four HB4 delay cells (about 450 ps at SS): two from global route's
  hold repair and two from the ECO stage's, each judged on estimates; on the extraction, each could
  take a smaller cell and keep its paths' hold (15a below).
- The early port register at SS (u_plate_acc/gen_directory[42].epoch_bit, -46.6 ps in 14d) and the
  late export FIFO slot 7 registers (+55.6 ps in 14a) were not on the flow's list of port
  registers (flow/clock_report.tcl follows at most 12 nets from a port); sign-off takes every
  register that a timing path joins to a port. The new list (flow/eco_trim.tcl) takes them the same
  way: 829 registers on the routed database, with the slot 7 record[91] register at +57.7 ps and
  the epoch bits at -50.8 ps at the slow corner.
- The ECO stage's faster clock leaf clkbuf_leaf_114_clk clocked lane 1's operand registers early,
  and their paths into stage_1_x were the hold misses of 14c and 14d.

The trim stage
--------------

On the ECO stage's database and its extraction (flow/trim.tcl, flow/eco_trim.tcl):

1. Port skew: a port register more than 42 ps from the mean at a loaded corner has its clock
   buffer (through a clock gate, the buffer in front of it) resized one drive down for an early
   register or up for a late one, kept only if the register moves towards the mean and no port
   register goes over the bar.
2. Delay cells on paths under the setup margin take the next smaller delay cell where every path
   through the cell keeps 4 ps of hold slack.
3. Setup repair by sizing and pin swaps only.
4. Delay cells on hold misses take the next larger cell where setup allows; what remains takes a
   new delay cell in front of one pin of the path (flow/eco_hold.tcl).
5. Drivers of nets over 312 ps take a larger cell, scan-enable nets included, and scan-enable nets
   still over it are cut into groups behind buffers of their own.
6. The changed cells are legalized and every net is routed again along the guides, as in the ECO
   stage (flow/eco_route.tcl).

15a: the trim stage on 14d's ECO database
-----------------------------------------

The first version of the stage, run by hand (openroad flow/trim.tcl, then flow/final.tcl and
flow/gds.sh) on a copy of 14d's build folder, with the extraction above. Its scripts were those of
the working tree just before 4565462: without step 5's scan-enable split, and with the port-skew
step on flow/clock_report.tcl's port registers (none over the bar there). Margins: 2 ps of setup for
delay-cell trimming, 3 ps for sizing, 5 ps for larger delay cells, 4 ps of hold.

The session read setup -57.99 ps and hold -3.00 ps, trimmed 141 delay-cell steps in four rounds
(setup -37.0 ps after them; no step was kept back for hold), sized 25 cells and swapped pins on 5
(setup +3.04 ps), and added 6 delay cells (hold +4.85 ps); TNS 0. Two nets over 312 ps had drivers
already at their largest cell (scan_en_u_merge, a BUFx24, at 321.0 ps). 6 cells added; the router
converged after its eighth iteration (28,161 markers after the first).

Sign-off (15a): SIGNOFF FAIL for the --only set: ir, routing, drc, lvs pass; slack fails because
the pending hold row has nothing left to excuse, and setup at SS reads -2.4 ps at 3 endpoints
(u_export/taken to exp_data[67]; 3 of 41,435, 4.8 ps in all); electrical fails because the pending
slew row has nothing left to excuse (worst 307.9 / 300.5 / 313.5 ps at SS / TT / FF); clocks open:
port skew at SS 46.7 ps (2 of 742, u_plate_acc/gen_directory[42].epoch_bit early). Hold met at every
corner (FF +4.7 ps, TT +15.9, SS +23.8); setup TT +66.5, FF +99.0 ps; clock slew 52.0 ps at TT;
VDD 1.67%.

Before and after the trim stage on the same ECO database: setup at SS -58.0 ps at 93 endpoints to
-2.4 ps at 3; hold at FF -3.0 ps at 3 to +4.7 ps; slew pins at FF 5 to none.

15b: the ECO stage of 4565462
-----------------------------

The flow of 4565462 from a copy of the routed database: the ECO stage now reads its constraints
after the extraction, puts the pair_ready group buffers behind four region buffers (22 group
buffers, at most 6 within 14 um each), and speeds a slow clock leaf only if it clocks a port
register over 30 ps after the mean. With flow/clock_report.tcl's list of port registers no slow
leaf qualified (32 registers over 30 ps, all frc_data_q inputs), so none was resized. 1,488 cells
added; the router converged after its eighth iteration (28,164 markers after the first); 1,548 s.

Its trim stage's session read the ECO database on its own extraction: setup -8.04 ps, hold -1.51
ps, TNS -21.5 ps (14d's ECO database: -57.99 ps, -3.00 ps). The run was stopped by hand before the
trim stage's router, so that 15c's routers had the memory; it has no sign-off run.

15c: port registers as sign-off takes them (22fdf6f)
----------------------------------------------------

The port registers are every register that a timing path joins to a port (flow/eco_trim.tcl). The
ECO stage found 34 over 30 ps after the mean and sped clkbuf_leaf_71_clk (BUFx8 to BUFx10, stage
80.4 to 70.7 ps), the slot 7 record registers' leaf, and no other. 1,492 cells added; the router
converged after its seventh iteration (28,100 markers after the first); 1,271 s.

The trim stage's session read setup -9.31 ps, hold -8.45 ps and TNS -31.0 ps on the ECO database,
and 742 port registers from -49.9 to +22.7 ps of the mean at the slow corner (-32.8 to +17.2 at the
fast). The port-skew step's one drive down of the epoch bits' buffer (BUFx12 to BUFx10) did not move
them and was taken back. 20 delay cells took a smaller cell (none kept back for hold), sizing took
setup to +8.56 ps (22 cells resized, 8 pin swaps), 13 new delay cells took hold to +3.49 ps, and two
scan-enable nets over 312 ps (BUFx24 drivers at 327.0 and 342.1 ps, in the merge queue) were cut
into 16 groups. The stage then stopped: its incremental global route ended on GRT-0116 (global
routing finished with congestion), with no overflow figure in the log. No sign-off run.

15d: port skew over several drives and buffers, and a global route that may end congested (047fb51)
-------------------------------------------------------------------------------------------------

- The port-skew step walks the register's three nearest clock buffers (through clock gates), each
  over up to six drives, and keeps the drive that brings the register nearest the mean while no
  port register goes over the bar (flow/trim_skew.tcl, 12e9397).
- The trim stage's incremental global route may end with congestion, and the detailed router
  resolves it (flow/trim_route.tcl, 047fb51).

A run of 12e9397 on a copy of 15c's ECO database was stopped by hand in its trim session once 15c
had stopped on GRT-0116, since it would have met the same stop; its session's figures up to that
point were those of 15d below. 15d ran the flow of 047fb51 on a copy of 15c's build folder: only
the trim stage's inputs had changed, so make ran the trim stage, fill and the GDS.

The trim session read what 15c's did, and the port-skew step resized four clock buffers: the epoch
bits' gated subtree (clkbuf_1_1__f and clkbuf_0 of u_plate_acc/directory_clk_clone_23, BUFx12 to
BUFx4: gen_directory[42].epoch_bit from -49.9 to -36.1 ps), clkbuf_1_0__f of the same clone (BUFx12
to BUFx8: gen_directory[44].epoch_bit from -42.1 to -41.3 ps) and lane 0's write-pointer subtree
buffer (BUFx12 to BUFx4: -45.3 to -41.1 ps). The later steps read as in 15c: setup +8.56 ps, hold
+3.49 ps, TNS 0 before routing. The global route warned of congestion (GRT-0115); the router
converged after its seventh iteration (28,179 markers after the first). 29 cells added; 1,274 s.

Sign-off (15d): SIGNOFF FAIL for the --only set: ir, routing, drc, lvs pass; clocks and electrical
fail only because the pending port-skew and slew rows had nothing left to excuse; slack fails on
setup at SS, -6.0 ps at one endpoint of 41,435 (u_export/taken to exp_data[24]), and on the pending
hold row, which had nothing left to excuse. Every other item passes:

- Setup TT +87.3 ps, FF +127.5 ps; hold SS +11.8, TT +5.2, FF +1.5 ps (frc_data[0] into
  u_export/frc_data_q[0], one of the two endpoints for which the hold step found no pin with the
  setup reserve), in both modes.
- Port skew within the bar at every corner: SS 41.4 ps (gen_lane[3].u_lane/fifo_entry[3][9]), TT
  34.7, FF 30.8 ps; clock slew 52.4 ps at TT.
- Slew met at every corner (worst 306.1 / 306.3 / 318.9 ps at SS / TT / FF, a scan-enable pin of
  lane 5's bank_0[108]); capacitance met.
- VDD 1.67% (11.7 mV), VSS within 2% (estimates); routing, DRC and LVS clean.

The miss: u_export/taken to exp_data[24] passes two long-wire buffers (u_export/wire1545, BUFx10,
and wire1544, BUFx12f, 66 and 61 ps at SS). The trim session read at least +8.6 ps on every path
before routing; the stage then destroyed every wire and routed again along the guides, and this
path's routes came back longer.

15d's full sign-off run
-----------------------

``signoff run signoff/ntm.toml -D build=build/flow -j 6 --record`` from the repository beside the
lock folder, with the build folder pointing at 15d's, after ``make views`` had written the hand-off
views from 15d's final database on the parasitics of its --only run (the Liberty views are
committed; the LEF came out unchanged): ``SIGNOFF OPEN ntm (not signed off): 28 passed; open: slack;
not applicable: frozen, antenna, levels, faults, record``. Lock, rebuilt, size, structure, design,
placement, equiv, lvs, grid, coverage, crossings, bench (16 of 16), power (142.6 mW at TT), rtl,
electrical, parasitics, corners, ir, macros, routing, gatesim (24 of 24), exceptions, clocks,
constrained, sdc, drc, mutants and goals (4 of 4, the die area among them) pass. Slack is open on
the one pending row, setup at SS -6.0 ps at one endpoint; every other slack item passes. Record is
not applicable, since --record wrote the run's 17 figures to runs/signoff.csv. The run took about
33 minutes at six jobs, beside 15f's trim stage.

The project's own checks on 15d's final database (``make project-checks checks-broken`` with the
sign-off run's parasitics): four_state_reset (0 unknown of 600 samples, netlist and RTL),
slvt_share (12.33%, 12,990 of 105,327 standard cells), start_utilization (52.44%), forwarding_loop
(+169.6 ps at SS, +502.0 ps at FF) and scan_shift (16 chains of 19,232 flops, scan_en held 11 clk
and 5 aclk cycles) pass. The first scan_shift run could not run, since the copied build folder had
no reports/scan_chains.txt (the scan-stitch stage's chain report, which the copy had left out); with
that report copied from the build of the stages up to detailed route, whose chains the ECO and trim
stages keep, it passed.

15e and 15f: the untouched nets' wire kept (6846ce4, 6c8197f)
-------------------------------------------------------------

Since 15d's miss came from routes that changed when every wire was routed again, 6846ce4 routed
only the nets of the 91 cells that the trim stage had added or resized (210 nets; the incremental
global route had already taken their wire) and kept every other wire; sizing kept 12 ps. Both ran
the trim stage on copies of 15c's build folder; their sessions read as 15d's (sizing still ended at
+8.56 ps with 12 ps asked for).

- 15e (6846ce4): the router stopped on DRT-1231 (no access point at
  u_plate_acc/export_register[6]'s SE pin, a cell that the stage did not change) and, as written,
  every wire went; the run was stopped by hand, since it then repeated 15d.
- 15f (6c8197f): on each DRT-1231 the signal nets of the pin's cell lost their wire too and the
  router ran again. It stopped twice (u_plate_acc/export_register[6] and
  gen_lane[2].u_lane/stage_2_entry[6], both SE pins), then routed: 1,891 markers after its first
  iteration, 1,065 after its fourth, and still 1,065 after its 65th and last; the stage took
  1,734 s.

Both attempts were taken back (f20393a): the flow at the head routes every wire again, as 15d's.

15g: sizing without pin swaps, the extraction read again (e529ec4)
------------------------------------------------------------------

The setup repair times the nets of the cells that it changes without their wire. On a copy of
15c's build folder, the trim stage sized without pin swaps and read the extraction again after each
repair pass (resizing keeps every wire): the session then read +1.85 ps where the repair had left
+8.56 ps in 15d, and two more passes did not raise it. Hold +3.49 ps; 29 cells added; the router
converged after its seventh iteration (27,949 markers after the first); 1,463 s.

Sign-off (15g), the --only set: setup at SS -63.5 ps at 71 endpoints, all u_export/taken into the
exp_data registers (the worst through u_export/_08694_, an OAI22x1 into 25.7 fF with 276 ps of
slew, and the buffer tree wire2189 to load_slew2184); slew 13 pins over 320 ps at FF (worst 324.9
ps, u_merge/gen_entry[45].entry[13]'s SE pin); hold at FF +2.6 ps, port skew at SS 41.9 ps,
routing and DRC clean. Why the session's +1.85 ps came out 65 ps worse was not found in the time
left; the change was taken back (78a0708), and the flow at the head is again 15d's.

Figures
-------

Sign-off, func mode. 14d: run 14's last version, on the same routed database of the stages up to
detailed route. 15a and 15d: --only runs (slack, clocks, electrical, ir, routing, drc, lvs); 15d's
full run read the same figures.

===============================  =================  ==================  ==================
Figure                           14d (d78a66d)      15a (before         15d (047fb51)
                                                    4565462, by hand)
===============================  =================  ==================  ==================
Setup SS                         -58.0 ps, 93       -2.4 ps, 3          -6.0 ps, 1
Setup TT / FF (ps)               +38.7 / +78.2      +66.5 / +99.0       +87.3 / +127.5
Hold FF / TT / SS (ps)           -3.0 (3) / +9.0    +4.7 / +15.9        +1.5 / +5.2 / +11.8
                                 / +24.6            / +23.8
Slew pins SS / TT / FF           0 / 0 / 5          0 / 0 / 0           0 / 0 / 0
Port skew SS / TT / FF (ps)      46.6 / 35.5 /      46.7 / 35.3 /       41.4 / 34.7 / 30.8
                                 30.9               30.7
VDD drop                         1.67%              1.67%               1.67%
Routing, DRC, LVS                clean              clean               clean
===============================  =================  ==================  ==================

Port skew is against a bar of 44.4 ps; slew against 320 ps.

What it means
-------------

- On the ECO stage's routed database and its own extraction the session times as sign-off does,
  so edits that keep the nets (resizing, in place) are judged exactly there. The trim stage took
  setup at SS from -58.0 ps at 93 endpoints to a few ps at one to three, hold at FF to a pass, and
  slew and port skew within their bars.
- What it leaves comes from its own reroute: every net is routed again along the guides, and a
  path of long wires can come back 5 to 15 ps slower than the session read it (15a: +3.0 to -2.4
  ps; 15d: at least +8.6 to -6.0 ps). Sizing stopped at +8.56 ps in 15c's to 15f's sessions, so a
  larger margin alone does not cover it.
- Keeping the untouched nets' wire would keep the session's figures, but the router then met pins
  without access points beside the old wire and, once past them, held at 1,065 markers, shorts
  between rerouted nets and kept ones among them (15f).
- The ECO stage's own result improved as well: with its constraints read after the extraction and
  the pair_ready region buffers, the trim stage's session read its database at -8.04 to -9.31 ps of
  setup (15b, 15c), against -57.99 ps for 14d's.
