Run 13: the ECO stage's delay cells, slew repair and macro clock buffers; a tree-stage trial
============================================================================================

Run 13 took the routed database of the release 1.0 run (flow 186592e, RTL 82f21e4; the literal
release run of 90de6b1 repeated it, runs/release-1.0.rst) through new versions of the ECO stage,
each in a build folder of its own that began from a copy of that database and of its extraction
(eco_before.spef). Only the ECO stage changed; every stage before it is the release run's. Each
version ran at the flow's fixed fourteen threads, beside the release run's own stages. A trial of
the tree stage was judged at the tree stage and by the new tree probe.

Diagnosis
---------

From the release 1.0 run's sign-off reports and its final database:

- Hold at FF (-19.0 ps, 86 endpoints) and setup at SS (-9.3 ps): the force-return inputs frc_data
  reach u_export's frc_data_q registers through one or two HB4 delay cells. With one, hold at FF
  is 19 ps short; with two (each about 103 ps at SS), setup at SS is 9 ps short. The ECO stage's
  delay-cell step had only HB4, and found no pin with its 120 ps setup reserve (142 paths).
- VDD drop (2.04%, 14.3 mV): the worst points are the two BUFx12 macro clock buffers of the north
  register file u_plate_acc/gen_plate_macros.gen_bank[0].u_high, placed at the macro's clock pins in
  the top row of the core, in the channel between the register-file columns. The channel's floor is
  about 9.5 mV and the two buffers add 4.7 mV there (the maps binned by 4 um).
- Slew (325 / 162 / 279 pins at SS / TT / FF): 160 of the 325 pins at SS and 267 of the 279 at FF
  are clock-gate scan-enable pins. The worst net, net5306, is one BUFx16f (wire5306) driving the
  SE pins of 68 clock-gate copies of lanes 8 to 11, 67 to 72 fF (39 fF of wire) over about 25 x 50
  um. The SE nets are constant in the func mode; the global-route stage's repair judged them
  within the limit on its own estimate.
- Port skew (57.9 ps at SS) and the frc_data_q registers' late clock: the leaves that clock them lie
  35 to 48 um from their branch buffer, on branch nets of 11 to 18 loads (38 to 53 fF). The leaf's
  stage from the branch buffer's output takes 59 ps at FF at the east edge against about 20 for a
  near leaf. The tree stage's report, on placement estimates, put the force-return registers at
  +39.7 ps from the mean at SS; on global-route parasitics (tree probe, below) they read +57.9, as
  at sign-off.

13a: a tree-stage trial (25fa9f8, taken back in 1ff1ae3)
--------------------------------------------------------

Branch nets (driven by a last-level branch buffer, a leaf buffer or a delay buffer, with no
register among their sinks) that reach a sink over 25 um away are cut into parts of at most 30 um
and 12 sinks, and each part gets a copy of the branch buffer on the same input net. The macro clock
buffers were also placed in the channel in front of their pins. The tree stage split 33 nets and
added 69 buffers (the farthest sink had been 101.2 um away).

``make tree-probe`` (flow/tree_probe.tcl, new) routes a tree-stage database globally, without
repair, and writes the clock tree report on global-route parasitics; the report now gives the port
registers' arrival against the mean of the clock's registers.

===========================================  ==========================  ==========================
Figure                                       Release 1.0 tree            13a
===========================================  ==========================  ==========================
Tree stage: setup / hold after its repair    -3.8 / -17.0 ps             -9.4 / -25.3 ps
Tree stage: delay cells of hold repair       3,721                       4,221
Tree stage: port registers, SS (placement)   -2.3 to +39.7 ps, 0 over    +3.3 to +62.4 ps, 272 over
Probe: register arrival spread, FF / SS      175.0 / 230.9 ps            147.7 / 176.6 ps
Probe: port registers, FF                    -6.3 to +47.7 ps, 15 over   -14.0 to +39.3 ps, 0 over
Probe: port registers, SS                    -9.3 to +57.9 ps, 32 over   -15.2 to +53.8 ps, 97 over
===========================================  ==========================  ==========================

"Over" counts port registers more than 44.4 ps from the mean. The split narrowed the spread on
global-route parasitics and brought every port register within the bar at FF, but left more over
it at SS, now the pair output slices at the east edge. It was taken back; the flow's tree is the
release run's. Not routed.

13b: slew repair in the ECO stage (a9296b6, stopped)
----------------------------------------------------

repair_design with a 20% margin on the nets over their limits whose driver kept 80 ps of setup
slack: its table gave 428 slew violations, 445 buffers in 327 nets, since the margin takes in nets
within 20% of the limit as well. Stopped in its router; 13c keeps every net with a driver under
80 ps of setup slack out of the repair.

13c: slew repair, graded delay cells and macro clock buffers (5ca5aad)
----------------------------------------------------------------------

- The macro clock buffers move into the channel in front of their pins, the second of a macro 2 um
  further out, at least 4 um inside the core's top and bottom edges (16 buffers).
- Slew repair as in 13b, with every net whose driver had under 80 ps of setup slack kept out (6,479
  nets; 5 of the 39 nets over a limit among them): 386 violations found, 406 buffers in 291 nets,
  110 cells resized.
- Setup by sizing (100 cells resized, 11 pin swaps), hold by repair_timing (RSZ-0064), then the
  delay-cell step with four cells: for each failing hold endpoint, the smallest of HB1 to HB4 whose
  fast-corner delay covers the shortfall and whose setup reserve (75, 90, 105, 120 ps) the pin has.
  171 cells in six rounds; the session read setup +0.4 ps and hold -3.1 ps (-18.8 ps with HB4 alone).
- 786 cells added; the router converged in seven iterations (28,969, 3,215, 1,832, 31, 4, 4, 0
  markers); the stage took 56 minutes beside the release run's global and detailed route.

``signoff run signoff/ntm.toml --only slack,clocks,electrical,ir,routing,drc,lvs -j 6`` on its final
database and GDS (58 minutes): SIGNOFF FAIL, 3 passed (routing, drc, lvs); failed: ir (the pending
VDD row has nothing left to excuse); open: slack, clocks, electrical.

13d: no slew repair (2211339), measured from an empty build folder
------------------------------------------------------------------

13c's slew repair split the pair_ready fan-out (162 loads) with a BUFx16f, whose driver had more
than 80 ps in the session, and setup fell to -64.1 ps at SS; its slew counts moved both ways and its
worst pin got worse. 13d is 13c without the slew repair: macro clock buffers, setup by sizing, hold
by repair_timing and the graded delay cells. It is the ECO stage of the flow at b20fd36.

``make gds`` ran b20fd36 from an empty build folder (synthesis to detailed route in 77 minutes;
global route 39 min, detailed route 17 min). The global-route stage read setup -0.38 ps and hold
-45.73 ps, and the detailed router 28,323 markers after its first iteration and none after its
sixth, as in the release run. The ECO stage (19 min 24 s) moved 16 macro clock buffers, added 274
cells, read setup -6.47 ps and hold -1.46 ps in its session before routing, and its router went
from 28,547 markers to none in eight iterations. ``signoff run signoff/ntm.toml --only
slack,clocks,electrical,ir,routing,drc,lvs -j 6`` on its final database and GDS (22 minutes):
SIGNOFF FAIL, 3 passed (routing, drc, lvs); failed: ir (the pending VDD row had nothing left to
excuse; VDD and VSS both within 2%); open: slack, clocks, electrical.

The worst setup paths at SS are pair_ready into the formatter's output slices (111 endpoints, by
2.947 ns in all). Their input delay counts from the clock of the export FIFO's slot 7 record
registers (0.453 ns at SS), 44 ps after the capture registers' (0.409 ns), the same registers that
lead the port skew; the path's second buffer stage, u_formatter/load_slew4717 (BUFx16f, 89 loads),
takes 104 ps. Why the release run's ECO stage left these paths at no worse than -9.3 ps was not
read.

=========================================  =====================  =====================  =====================
Figure (sign-off, func mode)               Release 1.0            13c                    13d
=========================================  =====================  =====================  =====================
Setup SS                                   -9.3 ps, 7             -64.1 ps, 202          -47.5 ps, 111
Setup TT / FF                              +63.7 / +88.4 ps       +13.0 / +38.1 ps       +11.5 / +36.6 ps
Hold FF                                    -19.0 ps, 86           -0.9 ps, 2             -16.6 ps, 4
Hold TT / SS                               -9.7 ps, 21 / +8.5     +9.3 / +19.1 ps        -1.6 ps, 1 / +16.4
Slew pins over 320 ps, SS / TT / FF        325 / 162 / 279        224 / 218 / 280        301 / 110 / 227
Worst slew                                 394.6 ps (FF)          427.2 ps (FF)          370.4 ps (FF)
Port-register skew at SS                   57.9 ps, 4 of 742      57.7 ps, 4 of 742      56.5 ps, 4 of 742
VDD / VSS drop                             2.04% / 1.62%          1.67% / 1.61%          1.67% / 1.62%
Routing, DRC, LVS                          clean                  clean                  clean
=========================================  =====================  =====================  =====================

In 13c the worst VDD point moved from the macro clock buffers to the register file's own supply
pins (u_plate_acc/gen_plate_macros.gen_bank[0].u_high/u_macro, 11.7 mV), whose current is the
specification's macro power (estimate).

What it means
-------------

- IR drop: the move of the macro clock buffers brought VDD under the bar; the grid's one earlier
  change for it, M8 and M9 straps every 5 um instead of 10 (from run 7's flow, measured in run 9),
  had taken it from 2.34% to 2.04%. The tree stage should place the buffers there in the next full
  run, as 13a did.
- Hold: with the graded delay cells, 13c's FF hold was -0.9 ps at 2 endpoints (from -19.0 at 86),
  and TT and SS hold were met.
- Slew: the ECO stage cannot repair slew while its session times new nets without wire (run 12's
  12a and 13c). The scan-enable nets of the clock gates need buffering before detailed route,
  with a bound that allows for the estimate's shortfall on them.
- Port skew and the late force-return registers need a tree that reaches the east edge's leaves
  without long branch wires; 13a's split is one answer, whose slow-corner result has to be read
  after a full route.
