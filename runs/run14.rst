Run 14: the ECO stage's pair_ready fan-out, slew edits and clock leaves
=======================================================================

Run 14 built the flow of 6dd620d (whose stages up to detailed route are those of b20fd36 and of run
13d) from an empty build folder through detailed route, and took that routed database through
versions of the ECO stage, each in a build folder of its own that began from a copy of the
database. Only the ECO stage changed. Each ECO run used the flow's fixed fourteen threads; each
sign-off run was ``signoff run signoff/ntm.toml --only slack,clocks,electrical,ir,routing,drc,lvs -j
6`` on the version's final database and GDS, with its own --out folder.

The stages up to detailed route repeated run 13d: the tree stage took 546 s, global route 2,616 s
(setup -0.38 ps, hold -45.73 ps, 5,953 delay cells, no overflow) and detailed route 1,012 s
(28,323 markers after the first iteration, none after the seventh).

Diagnosis
---------

Read on the routed database in a session of its own, with the ECO stage's extraction of it and the
flow's constraints (both corners loaded):

- pair_ready (setup at SS -47.5 ps in 13d). The input's budget counts from the reference register
  nearest the mean arrival, u_export/gen_fifo[0].gen_slot[3].record[96] (444.1 ps at SS). The pair
  output slices are clocked about 32 ps before it at SS (411.7 ps) but 52 ps after it at FF (279.8
  against 227.4 ps), so each path has at most about 233 ps at SS and needs at least about 65 ps at
  FF. The fan-out that repair had built was uneven: the port's input buffer (input116, BUFx12f)
  drove 68 select pins directly and five branch cells, and one branch (u_formatter/load_slew4717,
  BUFx16f, 89 loads over 26 um) had 44.7 ps of wire delay and 138.9 ps of slew at its far pins at
  SS, where the select gate then took 69.9 ps. The direct branches missed hold at FF (-12.1 ps
  before the stage's repair) and carried HB4 delay cells from global route (about 105 ps each at
  SS); the long branches missed setup at SS.
- Slew (301 / 110 / 227 pins at SS / TT / FF in 13d): the session read 150 signal nets over 288 ps,
  most of them scan-enable nets of 50 to 94 clock-gate and scan-flop SE pins behind one buffer, and
  weak drivers (INVx2, SDFHx1) of long data nets.
- Port-register skew (56.5 ps at SS in 13d): the export FIFO's slot 7 record registers are clocked
  through clkbuf_leaf_71_clk, a BUFx8 driving 15 clock-gate copies and a buffer (38.4 fF), whose
  stage took 80 to 115 ps at SS against about 45 ps for most leaves. Six clk leaves took over 75 ps.

14a: pair_ready fan-out and slew edits (2f4e00b)
------------------------------------------------

- flow/eco_ready.tcl rebuilds the pair_ready fan-out with one depth for every select pin: the four
  select inverters are copied for each group of at most 16 of their pins within 10 um (20 copies),
  the three old branch buffers and the 38 delay cells behind the select gates go, and the input
  buffer drives a BUFx12f for each group of select pins and inverter inputs (22 buffers).
- flow/eco_slew.tcl: drivers of data nets over 288 ps take the next larger cell of their function
  while the slew falls (94 resized; a step that does not lower it is taken back, since XNOR2x1 is
  the larger and slower cell of XNOR2x2's function); scan-enable nets over 260 ps are cut by place
  into groups of at most 12 pins within 15 um, each behind a BUFx4f (724 buffers on 87 nets).
- The stage added 1,279 cells; its session read setup -80.5 ps after hold repair, since two
  endpoints had put an HB3 and an HB4 on one pair_ready path in the same round (the HB3 at a select
  inverter's input, shared by 14 endpoints). Its router went from 28,075 markers to none in seven
  iterations; the stage took 1,164 s.

Sign-off (14a): SIGNOFF FAIL, 4 passed (ir, routing, drc, lvs); failed: slack (setup, and the
pending hold row now has nothing to excuse); open: clocks, electrical.
Setup at SS read -140.2 ps at 221 endpoints (pair_ready into gen_output[2]'s slices, through the
stacked HB3 and HB4), at TT -23.1 ps at 12; FF met. Hold was met at every corner (FF +0.6 ps).
Slew: 1, 1 and 11 pins over 320 ps at SS, TT and FF (from 301, 110, 227), all on two formatter nets
whose driver stands far from its loads (u_formatter/net4659, a BUFx24 40 to 60 um from 21 gates;
u_formatter/_02190_, an OA222x2 100 um from one inverter). Port skew unchanged (55.6 ps at SS).
VDD 1.67%; routing, DRC and LVS clean.

14b: hold cells read against the setup slack they leave (0ff5d13)
-----------------------------------------------------------------

The delay-cell step reads each chosen pin's setup slack again before its cell goes in, after the
cells already placed in the round (one choice dropped in the first round). The session read setup
+0.51 ps and hold -3.08 ps before routing; 1,280 cells added, the router converged in seven
iterations (28,183 markers after the first), 1,231 s.

Sign-off (14b): setup at SS -56.4 ps at 212 endpoints (each of the 5 worst through an HB4 that the
stage's repair_timing -hold put behind a pair_ready select gate; in sign-off's path the group
buffer's stage takes 75 ps, against 22.9 ps in the session, which times the new nets without wire);
TT +36.4 ps, FF +82.2 ps. Hold at FF -0.2 ps at 1 endpoint (u_export/frc_data_q[86] to
u_tower_acc/s1_force[86]); TT and SS met. Slew 2 / 0 / 0 pins (worst 326.8 ps at SS,
u_formatter/_06023_/A). Port skew 56.7 ps at SS (4 of 742), 48.7 at TT (1), FF within. VDD 1.67%;
routing, DRC and LVS clean. (The first attempt of this version stopped at the router's marker file,
since its copied build folder had no reports folder; the stage now makes it.)

14c: far loads and slow clock leaves (dcc42ca)
----------------------------------------------

- Loads of a data net still over 288 ps whose driver stands over 25 um from them get a BUFx12f at
  their centre, or halfway for one load (22 nets, among them u_formatter/net4659 and six lane
  difference nets driven from 46 to 72 um away).
- Clock leaf buffers whose stage takes over 75 ps in the session take a larger buffer while the
  stage shortens (flow/eco_clock.tcl): ten leaves, BUFx8 to BUFx10 or BUFx12, each stage 8 to 12 ps
  shorter (clkbuf_leaf_71_clk, the slot 7 record registers' leaf: 80.7 to 71.0 ps).
- 1,297 cells added; session setup +0.44 ps, hold -2.87 ps; the router converged in seven
  iterations (28,095 markers after the first); 1,537 s beside 14b's sign-off run.

Sign-off (14c): SIGNOFF FAIL, 4 passed (ir, routing, drc, lvs); failed: electrical, because slew is
met at every corner and mode and the pending slew row has nothing left to excuse (worst 301.9 ps at
SS, 294.1 at TT, 305.9 at FF); open: slack, clocks. Setup at SS -52.9 ps at 206 endpoints (the same
pair_ready paths and HB4 cells), TT +40.5, FF +84.1 ps. Hold at FF -1.5 ps at 3 endpoints
(gen_lane[1].u_lane/operand_position[5] to stage_1_x[6]); TT +8.8, SS +19.4 ps. Port skew at SS
46.0 ps (2 of 742; the latest slot 7 register is now within, and the worst is an early one,
u_plate_acc/gen_directory[42].epoch_bit at -46.0 ps), TT 35.9 and FF 31.2 ps, both within. VDD
1.67%; routing, DRC and LVS clean.

14d: hold repair that keeps setup slack for the unseen wire (d78a66d)
---------------------------------------------------------------------

repair_timing -hold keeps 60 ps of setup slack (-setup_margin 60). It then inserted 10 buffers and
left hold at -36.8 ps in the session, and the delay-cell step put 592 cells in (21 choices dropped
in its first round; 182 endpoints had no pin with the smallest cell's reserve). The session read
setup +5.17 ps and hold -2.87 ps; 1,447 cells added; the router converged in seven iterations
(28,107 markers after the first); 1,305 s. The flow at the head is this version.

Sign-off (14d): SIGNOFF PARTIAL for the --only set, 4 passed (ir, routing, drc, lvs); open: slack,
clocks, electrical. Timing excerpt: runs/run14_timing.txt; drop maps and routed picture in runs/.

- Setup at SS -58.0 ps at 93 endpoints, 1.617 ns in all (212 and 5.36 ns in 14b). The worst is now
  inside lane 1: gen_lane[1].u_lane/operand_position[63] to stage_1_z[23], through four HB4 delay
  cells (two from global route's hold repair, two from the stage's repair_timing -hold) and an
  XNOR2x2 that drives a far D pin (26.9 fF, 47.5 ps of wire, 202 ps of slew at the pin). Whether
  these lane paths missed in 14c as well was not read (sign-off's report lists the worst five).
  pair_ready into gen_output[2]'s slices reads -39.2 ps: its group buffer takes 88 ps, behind the
  input buffer's net of 22 loads over some 50 um, and two HB1 cells of the delay-cell step follow
  it. TT +38.7 ps, FF +78.2 ps.
- Hold at FF -3.0 ps at 3 endpoints (lane 1's operand_position to stage_1_x); TT +9.0, SS +24.6.
- Slew: 5 pins over 320 ps at FF (worst 321.0 ps, u_merge/gen_entry[45].entry[13]'s SE pin, on a
  scan-enable net that the stage did not split); SS and TT met (307.7 and 306.6 ps).
- Port skew at SS 46.6 ps (2 of 742, the worst the early u_plate_acc/gen_directory[42].epoch_bit);
  TT 35.5 and FF 30.9 ps within. Clock slew 52.3 ps at TT.
- VDD 1.67% (11.7 mV), VSS 1.61% (estimates, on the specification's macro power); routing, DRC
  and LVS clean.

Figures
-------

Sign-off, func mode, each ECO version on the same routed database (13d: the flow at b20fd36, its
own build of the same stages).

===============================  ===============  ===============  ===============  ===============  ===============
Figure                           13d              14a (2f4e00b)    14b (0ff5d13)    14c (dcc42ca)    14d (d78a66d)
===============================  ===============  ===============  ===============  ===============  ===============
Setup SS                         -47.5 ps, 111    -140.2 ps, 221   -56.4 ps, 212    -52.9 ps, 206    -58.0 ps, 93
Setup TT / FF                    +11.5 / +36.6    -23.1 / +35.2    +36.4 / +82.2    +40.5 / +84.1    +38.7 / +78.2
Hold FF                          -16.6 ps, 4      +0.6             -0.2 ps, 1       -1.5 ps, 3       -3.0 ps, 3
Hold TT / SS                     -1.6 / +16.4     +18.5 / +23.5    +15.7 / +23.7    +8.8 / +19.4     +9.0 / +24.6
Slew pins SS / TT / FF           301 / 110 / 227  1 / 1 / 11       2 / 0 / 0        0 / 0 / 0        0 / 0 / 5
Port skew SS / TT / FF (ps)      56.5 / 48.5 / -  55.6 / 47.8 / -  56.7 / 48.7 / -  46.0 / - / -     46.6 / - / -
VDD drop                         1.67%            1.67%            1.67%            1.67%            1.67%
Routing, DRC, LVS                clean            clean            clean            clean            clean
===============================  ===============  ===============  ===============  ===============  ===============

"-" under port skew: within 44.4 ps.

What it means
-------------

- Slew: the ECO stage's edits that need no timing of the new wire (scan-enable nets cut into
  groups, weak drivers resized, far loads buffered) took 301 / 110 / 227 pins to none
  (14c). The 5 pins of 14d at FF, 1 ps over, are on a scan-enable net left whole.
- Hold: the graded delay cells hold FF to a few ps at every version; what 14c and 14d leave are
  lane 1's paths, within 3 ps.
- Setup: the stage's session times its own new nets without wire, and that gap (the group
  buffer's stage: 23 ps in the session, 75 to 88 ps at sign-off) is what each version's hold cells
  then spend. The even pair_ready tree met setup at TT and FF and hold at every corner, and the
  SS misses went from 111 endpoints to 93; its top net (the input buffer's 22 loads over 50 um) needs
  a level of its own, or the new nets need a wire estimate in the session. The lane 1 paths carry
  four HB4 cells on one path, two from global route's hold repair and two from the ECO stage's
  repair_timing -hold, which its session judged against setup slack that the wire then took.
- Port skew: the faster clock leaves brought the late slot 7 registers within the bar at every
  corner; an early register (-46.6 ps at SS) is now the worst, on the other side of the mean.
