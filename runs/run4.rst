Run 4: clock trees, global route and the first detailed route
=============================================================

The fourth run took the frozen RTL of 641f0e8 through the flow of 326b644 (build/flow, eight
threads; the detailed route stage of 1897612): synthesis, floorplan, taps, power grid, scan swap,
placement, scan stitch, clock trees with the clock gates moved to their registers, global route
with repair, and detailed route. It was meant to go on to fill, the GDS and the full sign-off run
in both modes. It did not get there: the detailed router was still in its third iteration when the
run was stopped, so that what it had shown could be recorded. No routed database, GDS or sign-off
report exists from it, and the figures below are those of the stages that finished. Setup misses
by 168 ps at global route, so the run would not have closed timing in any case.

Stages
------

=====================  ==========  ==============================================================
Stage                  Time (s)    Result
=====================  ==========  ==============================================================
floorplan              36          core 233.280 x 166.860 um, die 237.600 x 171.180 um
global_place           363
detail_place           826
scan_stitch            56          16 chains, 19,226 flops
cts                    1,024       mean clk arrival 422.3 ps at SS, aclk root chain of 14 buffers
global_route           3,985       overflow 0, 23.0% usage; 2,143 hold buffers
detail_route           over 5,400  stopped in its third iteration; 36,362 markers after the first, 4,258 after the second
=====================  ==========  ==============================================================

Report lines
------------

From the floorplan log::

   floorplan: cells 13049.1 um2, macros 7209.7 um2, core 233.280 x 166.860 um, die 237.600 x 171.180 um

From the clock tree log, after the tree, its repair and legalisation::

   [INFO FLW-0024] mean arrival clk 422.3 ps, aclk 483.3 ps
   [INFO FLW-0025] aclk root chain of 14 buffers, -6.0 ps short of balance
   [INFO RSZ-0046] Found 13104 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 439 hold buffers.
   worst slack max -94.87
   worst slack min -51.68
   tns max -21748.04

From the global route log (usage per layer, then timing after repair on global-route parasitics)::

   M2              812866        317110           39.01%             0 /  0 /  0
   M3             1152085        382144           33.17%             0 /  0 /  0
   M4              885548        214676           24.24%             0 /  0 /  0
   M5              921303        117550           12.76%             0 /  0 /  0
   M6              654986        123434           18.85%             0 /  0 /  0
   M7              657555         15299            2.33%             0 /  0 /  0
   Total          5084343       1170213           23.02%             0 /  0 /  0
   worst slack max -249.81        (before repair)
   worst slack min -82.21         (before repair)
   [INFO RSZ-0032] Inserted 2143 hold buffers.
   worst slack max -168.46
   worst slack min -18.46
   tns max -30673.42

From the detailed route log (pin access took 11 minutes, the first of the router's iterations 75;
the router held 35 GB)::

   [INFO DRT-0199]   Number of violations = 36362.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    383      0    263      0     47      0      9      0
   EOL                  0      0   1693      0    314      0    170      0     15      0     15      0      0
   Metal Spacing      100      0    809      0   1859      0    548      0    213      0     45      0      0
   Recheck             31      0   7074      0   4677      0   1070      0    189      0     57      0      6
   Short                0      1   3088    127    920     49    430     31    205     12    101      7      6
   eolKeepOut           0      0   9663      0   1134      0    900      0     87      0     14      0      0
   [INFO DRT-0267] cpu time = 09:42:36, elapsed time = 01:15:27, memory = 33617.43 (MB), peak = 35411.95 (MB)
   Total wire length = 679686 um.
   Total number of vias = 1097131.

and after the second iteration::

   [INFO DRT-0199]   Number of violations = 4258.

Most of the first iteration's markers are on M2 and M3 (end-of-line keep-out, spacing and shorts),
where the cell pins are dense: 104,024 cells after repair, 23% more than placed in run 2, with 2,582
hold buffers by the repair's messages (run 5's record shows that those messages count far fewer
delay cells than the repair places). The router's time follows the markers, so the next run should reach it with fewer
cells (less hold repair, see below) and judge the M2 and M3 load at global route.

Diagnosis
---------

Three families hold the setup misses after global route (failing endpoints among the worst 3,000
paths at SS, read on the global-route database with placement parasitics): the pair formatter's
output slices (143), the export output register (106) and the lanes (22). The worst path of the
export family (-65.7 ps there) shows why:

- exp_ready is an input with 400 ps outside the block, and it counts from the mean clock arrival
  (462 ps at SS). The export output register is clocked 37 ps before that mean.
- The port pin to its input buffer costs 71 ps, the enable logic 60 ps, and the fan-out tree of the
  load enable over the 150-bit register another 95 ps.
- The load mux of each bit is split: the AO221 that picks the FIFO head sits near the export FIFOs
  in the east, and the OA211 of the register's load and reset near the west pins; the wire between
  them costs 82 ps in two buffers.

The path, as report_checks gave it at SS on the global-route database (placement parasitics;
clock buffers left out)::

   Startpoint: exp_ready (input port clocked by clk)
   Endpoint: u_export/exp_data[73]$_SDFFE_PN0P_
     0.4  462.1 ^ u_plate_acc/export_register[39]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   400.0  862.1 ^ input external delay
    71.0  933.1 ^ exp_ready (in)
    28.1  961.2 ^ input2/Y (BUFx12f_ASAP7_75t_SL)
    19.4  980.6 v u_export/_08096_/Y (NOR2x2_ASAP7_75t_SL)
    40.4 1021.1 v u_export/_08097_/Y (AO21x2_ASAP7_75t_SL)
    23.9 1045.0 v u_export/rebuffer4619/Y (BUFx12f_ASAP7_75t_SL)
    27.2 1072.2 v u_export/load_slew1669/Y (BUFx16f_ASAP7_75t_SL)
    43.3 1115.5 v u_export/wire1667/Y (BUFx16f_ASAP7_75t_SL)
    65.5 1181.0 v u_export/_08946_/Y (AO221x2_ASAP7_75t_SL)
    38.6 1219.5 v u_export/wire1508/Y (BUFx12f_ASAP7_75t_SL)
    43.4 1262.9 v u_export/wire1507/Y (BUFx12f_ASAP7_75t_SL)
    69.8 1332.7 v u_export/_08947_/Y (OA211x2_ASAP7_75t_SL)
     0.1 1314.3 ^ u_export/exp_data[73]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
   -27.0 1287.3   clock uncertainty
   -20.2 1267.1   library setup time
          -65.7   slack (VIOLATED)

and the worst hold path there::

   Startpoint: frc_data[71] (input port clocked by clk)
   Endpoint: u_export/frc_data_q[71]$_DFF_P_
     0.3  400.9 ^ u_plate_acc/export_register[39]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0  400.9 ^ input external delay
     2.9  403.8 ^ frc_data[71] (in)
    67.3  471.1 ^ hold5562/Y (HB4xp67_ASAP7_75t_R)
    21.7  492.9 ^ input83/Y (BUFx2_ASAP7_75t_L)
     0.2  534.9 ^ u_export/frc_data_q[71]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     8.0  542.9   clock uncertainty
    -9.1  533.7   library hold time
          -40.8   slack (VIOLATED)

These were read in an STA session of our own on the database, not by a committed script; the
sign-off run's timing reports take their place once a run is routed.

The pair formatter's output slices have the same structure against pair_ready, whose budget inside
the block is 311 ps, not 489.

Hold at the ports has a second cause. With 5% OCV on a clock insertion of about 460 ps, the early
and late arrivals of one register differ by about 46 ps, so an input with no minimum delay outside
the block needs that much delay inside it even for a register clocked exactly at the mean. The
force-return input registers are clocked about 40 ps after the mean, and their inputs also carry
the pipelines' 578 ps of setup budget, so hold repair could not add the delay there without
breaking setup (-40.8 ps on frc_data[71] at SS, placement parasitics).

The insertion delay itself is larger than it needs to be. The pin placer put the clk pin at the
north-east corner of the die (234.2, 171.1 um), about 200 um of wire from the root of the tree at
(118.6, 84.0 um), and that trunk costs 77 ps in two wire buffers. The tree builder then adds a
chain of four delay buffers (100 ps) to bring the register tree level with the tree of the 147
clock gates.

A side experiment on the same placed database added chains of buffers ahead of the early leaves of
the clk tree to bring each leaf to the 80th percentile of register arrivals (three passes, 2,089
buffers). The spread of arrivals at SS went from 357.7 to 475.4 ps to 409.7 to 519.1 ps, the
hold endpoints that repair found stayed the same (13,222 against 13,104), and setup before repair
was 30 ps worse (-156.7 against -126.9 ps). The hold misses are therefore not leaf-to-leaf skew,
and the step was not kept.

A second side experiment started again from the floorplan with two of the fixes below: the clk pin
held to 16 um around the middle of the north edge, and the export stage (all but its force-return
port registers, 5,897 cells) in a 40 x 80 um region at the middle of the west edge, with the export
pins held to the same 80 um of that edge. Global placement took the region (21.6% full), but the
legaliser refused the repair buffers that landed in it, and once those joined the region's group,
the placement check after improve_placement still found 66 cells against the region
(DPL-0008). It stopped there, before the clock tree, so it says nothing yet about timing.

Next
----

- Export and pair output registers: keep the whole load mux next to the register (the FIFO head
  registered next to the output register), and place the ready pins, their input buffers and the
  registers as one group at the port edge.
- Clock: the clk and aclk pins placed at the middle of the north edge, above the root of the tree,
  and the clock gates in the register tree, so that no delay chain is needed; less insertion gives
  less OCV at the ports.
- Port registers: clocked from a leaf at or before the mean, so that input hold repair needs
  fewer buffers.
- A scripted ECO on the routed database for the last setup and hold misses.
