Run 12: an ECO stage that routes every net again
================================================

Run 12 took run 11's routed database (RTL 82f21e4, flow b4c21e5; runs/run11.rst) through three
versions of the ECO stage, each in a build folder of its own that began from a copy of that
database and of its extraction (eco_before.spef, written by flow/eco_extract.tcl). Only the ECO
stage changed; the flow before it is run 11's.

Diagnosis
---------

Run 11's ECO stage (2d4aebc) destroyed the wires of the nets that its repair touched and of every
cell within a micron of a changed cell, and routed those again. Its router stopped on DRT-1231, a
pin without an access point, at a pin of an unchanged flop in each of two attempts (about 25
minutes each). With the wires of every signal net destroyed and the guides kept, the router meets
the same pins that the detailed route stage met, from guides alone.

The same stage also left hold at -18.2 ps by its own reading: repair_timing -hold buffers the net
that drives the endpoint, so every path into that endpoint gets the delay, and it stops where a
slow path shares the endpoint (RSZ-0064).

12a: every net routed again, a slew margin and delay cells on short branches (caef445)
---------------------------------------------------------------------------------------

- Every signal net's wires are destroyed after the incremental global route, and the detailed
  router routes the whole design again along the guides. One attempt; no DRT-1231 record is
  needed any more.
- A delay cell (HB4xp67) goes in front of one input pin on each failing hold path, the pin whose
  setup slack is largest and at least 120 ps (flow/eco_hold.tcl). Only the paths through that pin
  get slower.
- repair_design with a 20% slew margin, since its own estimate had found 39 nets where the
  extracted parasitics put the lane clock gates' scan-enable pins at up to 378 ps.
- Setup repair keeps a 5 ps margin.

The repair: 433 slew violations found, 448 buffers in 332 nets; setup -26.2 to +3.7 ps; hold -46.2
to -18.8 ps by repair_timing, then 13 delay cells on short branches, with 162 endpoints left that
had no pin with 120 ps of setup slack (all of them the force-return inputs into u_export's
frc_data_q registers). 675 cells added, 102,218 nets routed again. The router converged in seven
iterations (28,677, 3,128, 1,880, 35, 4, 4, 0 markers) in 39 minutes beside another flow run.

Full ``signoff run signoff/ntm.toml -j 6`` on its final database and GDS (53 minutes): SIGNOFF FAIL,
25 passed; failed: record (setup and hold moved more than 2% of the period from runs/signoff.csv);
open: ir, slack, clocks, electrical. Routing, DRC and LVS passed.

=========================================  =====================  =====================
Figure (sign-off, func mode)               Run 11, no ECO stage   12a
=========================================  =====================  =====================
Setup SS                                   -26.2 ps, 108          -60.8 ps, 174
Setup TT / FF                              +50.9 / +79.4 ps       +30.1 / +56.9 ps
Hold FF                                    -46.2 ps, 83           -12.2 ps, 59
Hold TT / SS                               -24.0 ps / +7.3 ps     +0.0 / +16.0 ps
Slew pins over 320 ps, SS / TT / FF        296 / 93 / 231         192 / 178 / 279
Worst slew                                 370.5 ps               420.9 ps (FF)
Port-register skew at SS                   57.7 ps, 4 of 742      57.7 ps, 4 of 742
VDD drop                                   2.04%                  2.04%
Router markers, DRC, LVS                   0, clean, clean        0, clean, clean
=========================================  =====================  =====================

145 of the 174 setup misses start at pair_ready. The worst (into
u_formatter/gen_output[3].output_slice[26]) runs through u_formatter/load_slew4717, a BUFx16f that
the ECO's slew repair put on the pair_ready fan-out: 74.1 ps at SS. The ECO session timed it at
+3.7 ps, since it times every net that it makes with wire-load models, that is without wire,
while the rest read the extracted parasitics. The path was +34.6 ps in run 11 without the stage.

The worst slew moved to u_import's tower skid clock gates' scan-enable pins (406.9 ps at SS), on
nets that the slew repair buffered without seeing their wire.

The hold misses left are the force-return inputs. frc_data[56] is launched at the mean register
arrival (232.9 ps at FF, the constraints' reference), and u_export/frc_data_q[56] is clocked at
296.7 ps, 63.8 ps later, through clkbuf_leaf_96_clk_regs (61.7 ps); the path already holds two
delay cells from global route, and at SS it misses setup too. The window is the tree's: those
registers are clocked late at every corner.

12b: a placement estimate under the extraction (not kept)
---------------------------------------------------------

To let the repair see wire on the nets that it makes, estimate_parasitics -placement ran once, and
the extraction was read again over it, so that only the nets that the repair touches would take the
estimate. The slew repair then found 147 violations with a 10% margin, but setup repair went from
-26.2 ps to -69.3 ps by its 195th iteration (at u_export/exp_data[67]), with buffer removal and
without it. Each run was stopped there. An incremental global route beside this repair also
stopped it once with GRT-0703 (a pin that no routing segment met).

12c: setup by sizing only, no slew repair (186592e)
---------------------------------------------------

The ECO stage repairs setup by sizing and pin swaps only (no buffering, cloning or buffer removal,
each of which makes nets that the session cannot time), does not repair slew, and keeps the hold
repair, the delay cells on short branches and the full reroute of 12a. This is the ECO stage of the
release run (runs/release-1.0.rst), whose routed database is run 11's (its extraction equal line for
line), so the release run's figures are 12c's: setup SS -9.3 ps at 7 endpoints, hold FF -19.0 ps at
86 and TT -9.7 ps at 21, slew 325 / 162 / 279 pins, routing, DRC and LVS clean. A test of 12c in
its own folder was stopped at its detailed route, to leave the cores to the release run.
