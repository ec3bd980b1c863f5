Run 6: the first full pass to a GDS and a full sign-off run
===========================================================

The sixth run took the frozen RTL of 641f0e8 through the flow of d174f22 (build/flow; eight threads
to global route, fourteen in detailed route) to the GDS, and then through the full sign-off run in
both modes. Against run 5 it adds the scan order by clock leaf in the tree stage, the repair of slew
and setup after hold at global route with the delay cells held against setup repair, the detailed
router's two iterations, and the GDS stage's fix (KLayout chose the stream format from the file's
name, and the old name ended in .tmp). The stages from synthesis to the stitched database were run 5's (their
inputs had not changed).

=====================  ==========  ==============================================================
Stage                  Time (s)    What it gave
=====================  ==========  ==============================================================
cts                    1,308       mean clk arrival 422.3 ps at SS; 5,783 hold endpoints before
                                   repair; 5,412 delay cells; 101,188 instances
global_route           3,633       overflow 0, 27.7% usage; 6,770 delay cells; 102,841 instances
detail_route           7,082       pin access 7 min; 32,249 markers after the first iteration (46 min),
                                   3,416 after the second (63 min); peak 41.9 GB at 14 threads
final, gds             about 40    fillers of each threshold voltage; 175.6 MB GDS
=====================  ==========  ==============================================================

Report lines
------------

From the clock tree log::

   [INFO FLW-0031] scan hops between clock leaves: 13905 before the reorder, 3870 after; neighbour distance 28334 um before, 81296 um after
   [INFO FLW-0024] mean arrival clk 422.3 ps, aclk 483.3 ps
   [INFO FLW-0025] aclk root chain of 14 buffers, -6.0 ps short of balance
   worst slack max -126.93        (before repair)
   worst slack min -120.84        (before repair)
   [INFO RSZ-0046] Found 5783 endpoints with hold violations.
   worst slack max -94.95
   worst slack min -12.66
   tns max -20182.34

From the global route log (congestion, then timing)::

   M2              538875        256708           47.64%             0 /  0 /  0
   M3              882631        355095           40.23%             0 /  0 /  0
   M4              885548        282157           31.86%             0 /  0 /  0
   M5              921303        177812           19.30%             0 /  0 /  0
   M6              654986        152225           23.24%             0 /  0 /  0
   M7              657555         35048            5.33%             0 /  0 /  0
   Total          4540898       1259045           27.73%             0 /  0 /  0
   worst slack max -170.32        (before repair)
   worst slack min -61.33         (before repair)
   final |      56 |     397 |       87 |      8 |   115 |    +0.0% | -124.350 | ...   (setup repair, delay cells held)
   [INFO RSZ-0046] Found 1258 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 960 hold buffers.
   final |      56 |     166 |       27 |      0 |    71 |    +0.0% | -120.297 | ...   (setup after hold, delay cells held)
   max displacement           20.1 u                                (legalization after the repairs)
   worst slack max -236.98
   worst slack min -57.28
   tns max -17365.46

The setup repair left -120.3 ps; the stage ended at -237.0 ps after the incremental global route
and the legalization that follow the repairs. The worst path at SS, read on the global-route
database in an STA session of our own (global-route parasitics)::

   Startpoint: gen_lane[11].u_lane/operand_position[0]$_DFF_P_
   Endpoint: gen_lane[11].u_lane/stage_1_x[8]$_DFF_P_
        1    1.4   21.8   25.7  253.2 ^ gen_lane[11].u_lane/u_lane_gate/u_cell/GCLK (ICGx1_ASAP7_75t_L)
        5    4.1   16.4   45.3  423.3 ^ clkbuf_leaf_61_gen_lane[11].u_lane/lane_clk/Y (BUFx8_ASAP7_75t_L)
        2    2.0   55.1  122.9  590.0 v gen_lane[11].u_lane/hold11120/Y (HB4xp67_ASAP7_75t_R)
        2    1.9   54.3  121.5  870.4 v gen_lane[11].u_lane/hold11465/Y (HB4xp67_ASAP7_75t_R)
        1    1.2   42.1  114.0 1055.3 v gen_lane[11].u_lane/hold11544/Y (HB4xp67_ASAP7_75t_R)
        1   28.3  665.2  360.8 1484.3 ^ hold11545/Y (HB4xp67_ASAP7_75t_R)
                  675.9   49.7 1534.0 ^ gen_lane[11].u_lane/stage_1_x[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                               -237.0   slack (VIOLATED)

and the worst hold path at FF::

   Startpoint: u_import/load_record[48]$_DFF_P_
   Endpoint: gen_lane[2].u_lane/bank_1[48]$_DFF_P_
                         249.2  249.2   clock network delay (propagated)
        1    2.9   34.6   50.7  334.9 ^ u_import/hold6708/Y (HB4xp67_ASAP7_75t_R)
                                365.6   data arrival time
                         409.0  409.0   clock network delay (propagated)
                                -57.3   slack (VIOLATED)

From the detailed route log, after the first and the second iteration::

   [INFO DRT-0199]   Number of violations = 32249.
   [INFO DRT-0199]   Number of violations = 3416.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    115      0     36      0      9      0      2      0
   EOL                  0    174      0     38      0     28      0      4      0      1      0      0
   Metal Spacing       22     52      0    571      0     78      0     29      0      6      0      1
   Recheck             17    441      0    293      0     34      0      0      0      0      0      0
   Short                0     94      3     79      0     40      0      5      1      2      0      0
   eolKeepOut           0    957      0    140      0    119      0     21      0      4      0      0
   [INFO DRT-0267] cpu time = 22:54:54, elapsed time = 01:49:13, memory = 37852.11 (MB), peak = 41922.22 (MB)
   Total wire length = 725793 um.
   Total number of vias = 1041368.
   [INFO ANT-0002] Found 0 net violations.

The option -droute_end_iter 1 was meant to stop the router after its first iteration; it names the
last iteration, counted from 0, so the router ran two. The second took the markers from 32,249 to
3,416 in 63 minutes, and the stage took 118 minutes at fourteen threads.

The first try of the fill stage stopped at once (``[ERROR DPL-0050] No fillers found for RVTN``):
it named fillers and decaps of the L library only, while the rows hold cells of all three
libraries. The stage now names the plain fillers of L, R and SL and no decaps (placed after routing,
a decap's first-metal shapes can break spacing to the wires).

Diagnosis
---------

**Delay cells held against setup repair.** Four delay cells lie on the worst setup path, each
about 120 ps, and the last (hold11545, placed at the top level by the global route stage's hold
repair) drives 28.3 fF at 665 ps of slew. The stage held every delay cell against both setup
repairs (flow of 2091e90), so neither repair could size or buffer it; the global route experiment
of run 5, without the hold, ended at -140.6 ps on the same tree. The hold is to go: the experiment's
worst hold path, a delay cell sized into a fast buffer, is better met by repairing hold after the
last setup pass than by freezing the delay cells.

**The lanes' gated trees.** Both worst paths cross between a lane's gated tree and free registers:
the capture flop of the hold path is clocked 160 ps after its launch flop at FF (409.0 against
249.2 ps), and the launch flop of the setup path sits 423 ps down the tree at SS, 196 ps below
the ungated leaf that feeds the lane's clock gate. The tree builder balances the gated subtree
below the gate's output as a tree of its own and takes the gate as one sink; the hold repair then
fills the lanes' input paths with delay cells, which cost setup on the paths inside the lanes.

**Clock slew.** Sign-off's clocks check finds 1,422 of 19,226 clock pins over its 60 ps bar at TT,
worst 391.5 ps at lane 2's bank_1 registers. Their clock net (read in the final database) is driven
by one BUFx12 of the gated tree, clkbuf_3_2_0 of lane 2's bank_1 clock, and reaches 24 flops over a
box of 66 x 30 um: the bank registers of a lane are spread along the import path, and the tree
builder's sink clustering left a wide cluster under one buffer.

**Router markers, shorts and DRC.** The router's second iteration left 3,416 markers, most of them
end-of-line keep-out and recheck markers on M2 and spacing on M3. Sign-off's lvs check finds 112
shorts in the GDS (some of them clock nets of the gated trees to VDD or VSS), and the kit's deck 58
markers in six rules of M4, M6, V4 and V5 on the 87 windows that it ran on. No run has gone past the
router's second iteration yet (run 4's left 4,258 markers), so how far later iterations bring them
down is not known; an ECO stage on the routed database is still to be written.

**IR drop.** 2.34% on VDD and 2.12% on VSS against 2%, with the worst VDD point on the plate
accumulator's high register file (u_plate_acc gen_bank[0] u_high, north-east corner) and the
worst VSS point near a clock delay buffer of the import unit. The register files draw the macro
power that power.macro_mw gives (1.5 mW each), which is an estimate; the maps are
runs/ntm_ir_vdd.png and runs/ntm_ir_vss.png.

Sign-off run
------------

``signoff run signoff/ntm.toml -j 12 --record`` on the final database and GDS of this run, in both
modes (func, shift), at the slow, typical and fast corners (49 min at up to 12 jobs); its figures
are in runs/signoff.csv, its misses in signoff/pending, which was written from this run's results
after it and so was not read by it (hence FAIL rather than OPEN). The tool's lines, each failed
item cut at 200 characters::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 77 s
   PASS  design       14 of 14 items passed, 91 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 103 s
   PASS  bench        16 of 16 items passed, 158 s
   PASS  placement    4 of 4 items passed, 181 s
   PASS  crossings    2 of 2 items passed, 308 s
   PASS  coverage     3 of 3 items passed, 312 s
   PASS  equiv        6 of 6 items passed, 338 s
   PASS  gatesim      24 of 24 items passed, 578 s
   PASS  grid         7 of 7 items passed, 619 s
   PASS  mutants      2 of 2 items passed, 653 s
   FAIL  lvs          6 of 7 items passed, 795 s
           fail shorts: 112 shorts: VSS to clknet_0_u_export/gen_fifo[0].gen_slot[0].slot_clk to clknet_0_u_merge/gen_entry[49].entry_clk to gen_lane[5].u_lane/_0662_, VDD to clknet_0_u_merge/gen_entry[4 ...
   PASS  power        4 of 4 items passed, 1058 s
   FAIL  electrical   1 of 13 items passed, 1072 s
           fail slew/func/SS: 514 pins over; worst gen_lane[10].u_lane/active_position[70]$_DFF_P_/D 0.7989 ns (at most 0.32), hold11597/Y 0.7625 ns (at most 0.32)
           fail capacitance/func/SS: 3 pins over; worst hold11597/Y 31.82 fF (at most 23.04), hold11545/Y 25.42 fF (at most 23.04)
           fail slew/func/TT: 210 pins over; worst gen_lane[10].u_lane/active_position[70]$_DFF_P_/D 0.5375 ns (at most 0.32), hold11597/Y 0.4799 ns (at most 0.32)
           fail capacitance/func/TT: 3 pins over; worst hold11597/Y 31.86 fF (at most 23.04), hold11545/Y 25.47 fF (at most 23.04)
           fail slew/func/FF: 313 pins over; worst u_export/wire1654/A 0.4588 ns (at most 0.32), u_merge/gen_entry[57].entry[7]$_DFF_P_/SE 0.4103 ns (at most 0.32)
           fail capacitance/func/FF: 3 pins over; worst hold11597/Y 31.93 fF (at most 23.04), hold11545/Y 25.53 fF (at most 23.04)
           fail slew/shift/SS: 514 pins over; worst gen_lane[10].u_lane/active_position[70]$_DFF_P_/D 0.7989 ns (at most 0.32), hold11597/Y 0.7625 ns (at most 0.32)
           fail capacitance/shift/SS: 3 pins over; worst hold11597/Y 31.82 fF (at most 23.04), hold11545/Y 25.42 fF (at most 23.04)
           fail slew/shift/TT: 210 pins over; worst gen_lane[10].u_lane/active_position[70]$_DFF_P_/D 0.5375 ns (at most 0.32), hold11597/Y 0.4799 ns (at most 0.32)
           fail capacitance/shift/TT: 3 pins over; worst hold11597/Y 31.86 fF (at most 23.04), hold11545/Y 25.47 fF (at most 23.04)
           fail slew/shift/FF: 313 pins over; worst u_export/wire1654/A 0.4588 ns (at most 0.32), u_merge/gen_entry[57].entry[7]$_DFF_P_/SE 0.4103 ns (at most 0.32)
           fail capacitance/shift/FF: 3 pins over; worst hold11597/Y 31.93 fF (at most 23.04), hold11545/Y 25.53 fF (at most 23.04)
   PASS  parasitics   3 of 3 items passed, 1076 s
   FAIL  slack        28 of 36 items passed, 1082 s
           fail setup/func/SS: -0.19019 ns (at least 0), gen_lane[11].u_lane/active_position[49]$_DFF_P_/QN to gen_lane[11].u_lane/stage_1_z[17]$_DFF_P_/D; 402 of 39439 endpoints miss, by 23.2 ns in all
           fail hold/func/SS: -0.002951 ns (at least 0), gen_lane[1].u_lane/active_id[18]$_DFF_P_/QN to gen_lane[0].u_lane/operand_id[18]$_DFF_P_/SI; 2 of 39439 endpoints miss, by 0.00344 ns in all
           fail setup/func/TT: -0.016069 ns (at least 0), exp_ready to u_export/exp_data[72]$_SDFFE_PN0P_/D; 1 of 39439 endpoints miss, by 0.01607 ns in all
           fail hold/func/TT: -0.018214 ns (at least 0), u_import/load_record[48]$_DFF_P_/QN to gen_lane[2].u_lane/bank_1[48]$_DFF_P_/D; 6 of 39439 endpoints miss, by 0.04847 ns in all
           fail hold/func/FF: -0.045892 ns (at least 0), u_import/load_record[48]$_DFF_P_/QN to gen_lane[2].u_lane/bank_1[48]$_DFF_P_/D; 35 of 39439 endpoints miss, by 0.2836 ns in all
           fail hold/shift/SS: -0.002951 ns (at least 0), gen_lane[1].u_lane/active_id[18]$_DFF_P_/QN to gen_lane[0].u_lane/operand_id[18]$_DFF_P_/SI; 2 of 39439 endpoints miss, by 0.00344 ns in all
           fail hold/shift/TT: -0.018058 ns (at least 0), u_import/load_record[48]$_DFF_P_/QN to gen_lane[2].u_lane/bank_1[48]$_DFF_P_/D; 6 of 39439 endpoints miss, by 0.04803 ns in all
           fail hold/shift/FF: -0.045892 ns (at least 0), u_import/load_record[48]$_DFF_P_/QN to gen_lane[2].u_lane/bank_1[48]$_DFF_P_/D; 35 of 39439 endpoints miss, by 0.2818 ns in all
   PASS  corners      11 of 11 items passed, 1083 s
   PASS  macros       15 of 15 items passed, 1116 s
   PASS  rtl          7 of 7 items passed, 1229 s
   FAIL  drc          3 of 9 items passed, 1515 s
           fail rule/M4.AUX.3: 12 of 'M4 may not bend' at (116.00, 153.62) in ntm, (116.10, 153.62) in ntm, (115.81, 157.68) in ntm and 9 more; stock blocks have none
           fail rule/M4.S.1: 16 of 'Min. vertical spacing between M4 : 24nm' at (110.65, 156.31) in ntm, (110.65, 156.32) in ntm, (110.46, 158.78) in ntm and 13 more; stock blocks have none
           fail rule/M4.S.2: 18 of 'Min. horizontal spacing between M4 : 40nm' at (114.50, 157.45) in ntm, (114.47, 157.45) in ntm, (114.72, 153.66) in ntm and 15 more; stock blocks have none
           fail rule/M6.AUX.3: 2 of 'M6 may not bend' at (207.53, 82.63) in ntm, (207.52, 82.66) in ntm; stock blocks have none
           fail rule/V4.S.1-2-3: 9 of 'Min. spacing between V4 : 33nm' at (106.69, 158.80) in ntm, (99.25, 157.45) in ntm, (39.68, 94.81) in ntm and 6 more; stock blocks have none
           fail rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' at (118.67, 155.63) in ntm; stock blocks have none
   FAIL  ir           0 of 2 items passed, 1736 s
           fail drop/VSS: 2.1207 % (at most 2), 14.8 mV at u_import/delaybuf_38_clk (89.532, 71.28)
           fail drop/VDD: 2.3394 % (at most 2), 16.4 mV at u_plate_acc/gen_plate_macros.gen_bank[0].u_high/u_macro (211.27, 152.352)
   PASS  exceptions   3 of 3 items passed, 2255 s
   PASS  constrained  19 of 19 items passed, 2257 s
   FAIL  clocks       14 of 16 items passed, 2257 s
           fail slew/func/TT: 391.51 ps (at most 60), gen_lane[2].u_lane/bank_1[35]$_DFF_P_/CLK; 1422 of 19226 pins over
           fail slew/shift/TT: 391.51 ps (at most 60), gen_lane[2].u_lane/bank_1[35]$_DFF_P_/CLK; 1422 of 19226 pins over
   PASS  sdc          21 of 21 items passed, 2259 s
   FAIL  routing      4 of 32 items passed, 2958 s
           fail rules/Cut_Short/V2: 3 in /var/cache/ntm-build/signoff/ntm/routing/violations.txt: clknet_1_0__leaf_u_merge/gen_entry[31].entry_clk and net9687 at 111.969 150.885 um, gen_lane[5].u_lane/_0 ...
           fail rules/Cut_Short/V5: 1 in /var/cache/ntm-build/signoff/ntm/routing/violations.txt: u_merge/_0561_ and u_merge/_0873_ at 117.132 154.576 um
           fail rules/Lef58CutSpacingTable/V3: 114 in /var/cache/ntm-build/signoff/ntm/routing/violations.txt: VDD and u_formatter/net3113 at 110.614 29.409 um, VDD and u_tower_acc/sum_result[28] at 202. ...
           fail rules/Lef58CutSpacingTable/V4: 36 in /var/cache/ntm-build/signoff/ntm/routing/violations.txt: clknet_0_gen_lane[10].u_lane/bank_1_clk at 126.396 26.772 um, clknet_0_gen_lane[11].u_lane/la ...
           fail rules/Lef58CutSpacingTable/V5: 9 in /var/cache/ntm-build/signoff/ntm/routing/violations.txt: clknet_0_u_merge/gen_entry[27].entry_clk and clknet_0_u_merge/gen_entry[50].entry_clk at 118.6 ...
           fail rules/Lef58CutSpacingTable/V6: 2 in /var/cache/ntm-build/signoff/ntm/routing/violations.txt: u_export/net1662 at 50.832 86.384 um, u_plate_store/u_pform_1/net3434 at 163.184 74.640 um
           fail rules/Lef58EolKeepOut/M2: 957 in /var/cache/ntm-build/signoff/ntm/routing/violations.txt: clknet_0_u_merge/gen_entry[38].entry_clk and inst:u_merge/gen_entry[30].entry[11]$_DFF_P_ at 121. ...
           fail rules/Lef58EolKeepOut/M3: 140 in /var/cache/ntm-build/signoff/ntm/routing/violations.txt: VDD and gen_lane[2].u_lane/net4593 at 40.407 158.514 um, VDD and gen_lane[6].u_lane/difference_y[ ...
           fail rules/Lef58EolKeepOut/M4: 119 in /var/cache/ntm-build/signoff/ntm/routing/violations.txt: VDD and clknet_3_4_0_gen_lane[10].u_lane/lane_clk at 94.504 15.915 um, VDD and u_formatter/net311 ...
           fail rules/Lef58EolKeepOut/M5: 21 in /var/cache/ntm-build/signoff/ntm/routing/violations.txt: clknet_0_gen_lane[4].u_lane/bank_1_clk and clknet_0_gen_lane[7].u_lane/bank_0_clk at 164.160 86.48 ...
           fail rules/Lef58EolKeepOut/M6: 4 in /var/cache/ntm-build/signoff/ntm/routing/violations.txt: VDD and u_tower_acc/net1754 at 207.526 82.629 um, u_merge/_0561_ and u_merge/_0873_ at 117.132 154. ...
           fail rules/Lef58SpacingEndOfLine/M2: 174 in /var/cache/ntm-build/signoff/ntm/routing/violations.txt: clknet_4_7__leaf_u_export/gen_fifo[1].gen_slot[4].slot_clk and inst:u_export/gen_fifo[1].ge ...
           and 16 more in report.json
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_candidate_rate_pct=96.74 bench_pair_port_bubbles=0 bench_return_stall_cycles=0 synth_cells=86859 die_area_um2=40672 core_area_um2=38925 cell_area_um2=15550 wire_length_um=7.2579e+05 power_mw=123.46 period_ns=0.88889 setup_slack_ns=-0.19019 hold_slack_ns=-0.045892 timed_endpoints=79714 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL ntm (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the final database: ``make slvt-share start-utilization four-state
scan-sim checks-broken`` beside the sign-off run, and ``make forwarding-loop`` with the sign-off
run's SPEF once it existed::

   PASS slvt_share 14.19% (13817 of 97393 standard cells, LVT 29438, RVT 54138; 10.00% of 15549.9 um2 by area), bar 28%
   PASS start_utilization 52.05% (80477 cells 13052.0 um2 and macros 7209.7 um2 over core 38925.1 um2, cells alone over the core less the macros 41.15%), target 52% +- 0.5 points
   PASS four_state_reset 0 unknown of 600 samples, 12 outputs over 50 cycles after a 2-cycle reset, 82 s
   PASS four_state_reset_rtl 0 unknown of 600 samples, 12 outputs over 50 cycles after a 2-cycle reset, 2 s
   PASS scan_shift 16 chains of 19226 flops shift
   PASS forwarding_loop_slow 315.8 ps worst slack over 20 paths (u_tower_acc 332.3 ps, 12 stages, u_plate_acc 315.8 ps, 11 stages; parasitics from SPEF; 150 s)
   PASS forwarding_loop_fast 552.4 ps worst slack over 20 paths (u_tower_acc 569.6 ps, 12 stages, u_plate_acc 552.4 ps, 11 stages; parasitics from SPEF; 155 s)

and their broken-input runs, each of which failed as it must (``make checks-broken``)::

   FAIL chain 7: 1276 flops, 30 of 65 bits wrong, first at cycle 1275
   PASS scan_shift_broken chain 7 was cut and fails alone
   FAIL four_state_reset 50 unknown of 600 samples, 12 outputs over 50 cycles after a 2-cycle reset, 86 s unknown on s_axi_awready
   FAIL slvt_share 14.19% (13817 of 97393 standard cells, ...), bar 1% SLVT share above the bar
   FAIL start_utilization 52.05% (...), target 60% +- 0.5 points utilization off the target
   FAIL forwarding_loop_slow 332.4 ps worst slack over 20 paths (...; parasitics estimated, no SPEF; 94 s) 10 paths not captured one period after launch

The forwarding-loop target named the sign-off SPEF files as slow.spef and fast.spef, while the
sign-off run writes SS.spef and FF.spef; the run above gave the right paths by hand, and the
Makefile now names them.

Fixes for the next run
----------------------

- Drop the hold of the delay cells against setup repair at global route (it cost about 100 ps of
  setup), and repair hold after the last setup pass instead.
- Balance the lanes' gated trees against the free registers, and bound the sink clusters'
  diameter in the tree builder, for the 160 ps of skew and the 391 ps clock slews.
- Repair slew once more after the incremental global route and legalization that close the global
  route stage (the worst path's last delay cell drove 28 fF at 665 ps after them).
- More detailed-route iterations, and an ECO stage on the routed database for the last markers and
  timing misses.
- The IR drop at the north-east register files: more M8/M9 straps or feed points over that corner.
