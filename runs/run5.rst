Run 5: global route with less of M2 and M3, and the delay cells of hold repair
===============================================================================

The fifth run took the frozen RTL of 641f0e8 through the flow of 156e0a4 (build/flow, eight
threads), meant to go on to the GDS and the full sign-off run. Its flow differs from run 4's in two
places only: global route offers half of M2 and 60% of M3 (run 4's detailed-route markers lay
there), and the detailed router stops after 30 iterations. The detailed router was stopped in its
second iteration, 1 h 54 min after it started, when it was plain that it would not finish with time
left for the GDS and the sign-off run; no routed database, GDS or full sign-off report exists from
this run.

=====================  ==========  ==============================================================
Stage                  Time (s)    What it gave
=====================  ==========  ==============================================================
synthesis              about 180   80,438 logic cells (sign-off size check on the stitched netlist)
floorplan              34          core 233.280 x 166.860 um, die 237.600 x 171.180 um
tapcell, pdn, scan     161
global_place           285
detail_place           707
scan_stitch            58          16 chains, 19,226 flops, 28,332 um between neighbouring flops
cts                    1,117       mean clk arrival 422.3 ps at SS; 13,104 hold endpoints before repair
global_route           3,781       overflow 0, 26.3% usage
detail_route           over 6,800   stopped in its second iteration; 31,285 markers after the first
=====================  ==========  ==============================================================

Report lines
------------

From the clock tree log::

   [INFO FLW-0024] mean arrival clk 422.3 ps, aclk 483.3 ps
   [INFO FLW-0025] aclk root chain of 14 buffers, -6.0 ps short of balance
   worst slack max -126.93        (before repair)
   worst slack min -124.51        (before repair)
   [INFO RSZ-0046] Found 13104 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 439 hold buffers.
   worst slack max -94.87
   worst slack min -51.68
   tns max -21748.04

The database written by that stage holds 11,324 HB4xp67 delay cells, against none before it: the
repair's message counts far fewer than it places (read with an OpenROAD script counting masters in
scan_stitch.odb and cts.odb). Run 4's record took the message's count (2,582 in all); its true
count was not read, and was likely as large.

From the global route log (usage per layer, then timing)::

   M2              538878        248925           46.19%             0 /  0 /  0
   M3              882631        348818           39.52%             0 /  0 /  0
   M4              885548        272050           30.72%             0 /  0 /  0
   M5              921303        164994           17.91%             0 /  0 /  0
   M6              654986        134395           20.52%             0 /  0 /  0
   M7              657555         25623            3.90%             0 /  0 /  0
   Total          4540901       1194805           26.31%             0 /  0 /  0
   worst slack max -225.38        (before repair)
   worst slack min -75.99         (before repair)
   final |      31 |     311 |       52 |     11 |    78 |    +0.0% | -122.361 | ...   (setup repair)
   [INFO RSZ-0032] Inserted 29 hold buffers.
   worst slack max -328.09
   worst slack min -33.66
   tns max -27046.06

From the detailed route log::

   [INFO DRT-0199]   Number of violations = 31285.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    363      0    360      0     60      0     17      0
   EOL                  0      0   1202      0    172      0    173      0     24      0     19      0      1
   Metal Spacing      106      0    579      0   1511      0    622      0    269      0     56      0      4
   Recheck             27      0   6798      0   4330      0   1005      0    173      0     52      0      9
   Short                0      1   1890     75    555     37    509     40    277     12    113      4      8
   eolKeepOut           0      0   8100      0    689      0    916      0     93      0     31      0      3
   [INFO DRT-0267] cpu time = 07:59:06, elapsed time = 01:02:10, memory = 33084.65 (MB), peak = 35061.03 (MB)

and in the second iteration, when it was stopped (pin access had taken 11 min 45 s)::

   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 30% with 22651 violations.
       elapsed time = 00:24:34, memory = 36559.66 (MB).

Diagnosis
---------

**Hold repair on the scan paths.** 13,104 endpoints missed hold after the tree (19,226 flops).
The chains were stitched by place before the tree, so neighbouring flops hang on different leaves,
and a QN-to-SI hop with no logic between them misses hold by the skew between the leaves. The side
experiment below regrouped only the chains and cut the count to 4,894 and 5,783, so most of the
misses were shift hops. The repair then placed 11,324 delay cells, about a tenth of the design's cells, which
crowd M2 where the router's first iteration left 8,100 end-of-line keep-out and 6,798 recheck
markers.

**The setup loss after global route.** Setup repair on global-route parasitics brought the worst
path from -225.4 to -122.4 ps; the stage then ended at -328.1 ps. The worst path is in lane 11
(active_position[49] to stage_1_z[8]), and two HB4xp67 delay cells on it, placed beside their
drivers, drive long wires: 21.0 fF at 492 ps slew and 18.1 fF at 425 ps (the second sits 40 um
from the flop that it feeds). Hold repair is the stage's last repair, and no slew repair follows
it, so these slews reach the router.

Side experiment: scan order by clock leaf
-----------------------------------------

In a separate build at four threads, the clock tree stage was run again from run 5's stitched
database with the chains regrouped by the leaf net that clocks each flop (each chain keeps its own
flops; a reset pipeline moves as one unit and never ends a chain). Two orders of the groups were
tried. Figures are from the tree stage's log and from a count of HB cells in its database:

=============================  ===========  ============  ===========  ==========  ==========  ========
Order                          Leaf hops    Scan wire     Hold endpts  HB cells    Hold (ps)   Cells
=============================  ===========  ============  ===========  ==========  ==========  ========
by place (run 5)               13,905       28,334 um     13,104       11,324      -51.68      107,069
leaf groups, mean position     3,872        191,993 um    4,894        4,545       -12.68      100,583
leaf groups, centroid walk     3,870        81,296 um     5,783        5,412       -12.66      101,188
=============================  ===========  ============  ===========  ==========  ==========  ========

Leaf hops counts neighbours on different leaves; hold endpoints are those that missed hold before
the repair; hold is the worst after it, at the tree stage, on placement parasitics. Setup after the
repair was -94.87, -94.38 and -94.95 ps. The centroid walk is kept for the next run: it halves the
delay cells at under a third of the first order's scan wire. The scan-shift simulation passed on
its tree database (`make scan-sim SCAN_ODB=...`, 16 chains of 19,226 flops, 491 s), and its
broken-input run failed on chain 7 alone, as it must.

Side experiment: global route after the regrouped tree
------------------------------------------------------

The same separate build then ran the global route stage at eight threads on the centroid-walk tree
database, with the repair of slew and setup after hold (flow of b6919bd). From its log::

   Total          4540898       1259045           27.73%             0 /  0 /  0
   worst slack max -170.32        (before repair)
   worst slack min -61.33         (before repair)
   final |      63 |     487 |       78 |      8 |   145 |    +0.0% | -124.350 | ...   (setup repair)
   [INFO RSZ-0046] Found 1266 endpoints with hold violations.
   [INFO RSZ-0034] Found 1 slew violations.                             (slew repair after hold)
   final |      63 |     114 |       14 |      1 |    43 |    +0.0% | -120.297 | ...   (setup after hold)
   worst slack max -140.56
   worst slack min -59.68
   tns max -16798.93
   stage global_route took 4653 s

Against run 5 the stage ended 187.5 ps better in setup (-140.6 against -328.1 ps) and 10,248 ps
better in TNS, with 6,690 delay cells against 13,457 in run 5's global-route database (counted in
both), and 102,817 instances; but hold
ended at -59.7 ps against -33.7. The worst hold path, read on its database in an STA session of our
own (fast corner, global-route parasitics)::

   Startpoint: gen_lane[10].u_lane/active_position[23]$_DFF_P_
   Endpoint: gen_lane[10].u_lane/stage_1_x[24]$_DFF_P_
                         233.0  233.0   clock network delay (propagated)
      3    2.9   23.4   35.3  268.2 ^ gen_lane[10].u_lane/active_position[23]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      1    1.2   11.7    9.5  277.8 v gen_lane[10].u_lane/_4429_/Y (INVx1_ASAP7_75t_R)
      1    4.1   14.2   16.9  294.7 v gen_lane[10].u_lane/_4522_/Y (MAJx2_ASAP7_75t_SL)
      1   12.6   20.7   20.3  315.0 v hold7539/Y (BUFx4_ASAP7_75t_SL)
                                321.1   data arrival time
                         392.2  392.2   clock network delay (propagated)
                           8.0  400.2   clock uncertainty
                         -24.4  375.8   clock reconvergence pessimism
                           5.0  380.8   library hold time
                                -59.7   slack (VIOLATED)

Two causes show. hold7539 was placed by hold repair as an HB4xp67 and is now a BUFx4 of SLVT: a
setup repair sized it up, which undoes the hold fix. And the capture flop is clocked 159 ps after
the launch flop in the same lane, a skew between the lane's gated tree and its free registers that
the tree builder leaves.

Fixes for the next run
----------------------

- The global route stage holds the delay cells (HB*) against both of its setup repairs and frees
  them after each (flow/global_route.tcl, hold_delay_cells). Not yet run.
- The skew between the lanes' gated trees and their free registers (159 ps at FF on the path
  above) is open.
- Chains regrouped by clock leaf in the clock tree stage (the side experiment's centroid walk).
- After hold repair in the global route stage, a slew repair and a setup pass again (in b6919bd,
  and judged by the experiment above).
- The export and pair ready paths, the clock pin at the north-east corner and the late force-return
  input registers of run 4's record are still open.

Partial sign-off runs on this run's databases
---------------------------------------------

With no final database, sign-off's logic checks ran on a copy of the stitched database in place of
it (`signoff run signoff/ntm.toml -D build=build/early --only size,structure,crossings,equiv,rtl,gatesim
--out build/signoff/early`): size passed (80,438 logic cells against at most 150,000), crossings,
equiv (scan_en held at 0), rtl (24 of 59,601 points rest on random cycles) and gatesim (24 of 24)
passed. structure failed on 28 constant outputs and 53 unread inputs, all of them bits that the
record formats fix at zero or ignore; they are now listed with their reasons, and structure then
passed on the same database. On a copy of the tree database, placement and macros passed and grid
failed on the supply pins of cells added after the last global_connect, which the fill stage
connects; the timing checks could not run without routed wires. These are not a sign-off of the
routed block.
