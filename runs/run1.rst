Run 1: first placement at 12 lanes
==================================

The first full placement ran the RTL of 58a6d3d (LANES = 12) through the flow of 94e19e8: synthesis at
the slow corner, our floorplan, taps, power grid, scan swap, global placement, then repair_design,
repair_timing and legalization. It was judged at detailed placement. The design placed and routed
globally without trouble, but setup failed by 107 ps, well beyond the 44 ps (5% of the period) that
we accept at placement.

Report lines
------------

From the detailed-placement log and the placement report::

   worst slack max -107.22
   tns max -36741.76
   placed cells 84762, scan flops 16009, SLVT 20.3%
   Design area 20484 um^2 55% utilization.

From the global router on the placed database::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          4876242        945248           19.38%             0 /  0 /  0

Diagnosis
---------

We grouped the 850 failing endpoints by the units at either end of their worst path.

==============================  =========  ==========  ==========
Start unit -> end unit          Endpoints  Worst (ps)  Total (ps)
==============================  =========  ==========  ==========
u_merge -> u_formatter                463      -107.2     -24,601
u_broadcast -> u_lane                 246       -98.0      -8,502
u_plate_acc -> u_export                 6       -77.6        -371
u_lane -> u_lane                       96       -76.3      -2,337
u_merge -> u_merge                     18       -59.7        -532
u_tower_acc -> u_export                10       -50.4        -301
u_plate_acc -> u_plate_acc              6       -26.8         -87
u_export -> u_tower_acc                 4        -5.4         -11
u_formatter -> u_formatter              1        -0.8          -1
==============================  =========  ==========  ==========

Each worst path spends 250 to 400 ps in a chain of BUFx16f and BUFx24 repair buffers on one
high-fanout net, then 6 to 10 logic levels:

- merge to formatter: the queue's binary read pointer decodes the 64-entry flop queue, and the
  selected lane and bank then fan out to the 110-bit row registers of the formatter (12 buffers in
  the path, 290 ps before the row mux logic starts).
- broadcast to lane: one lane_shift register drives the quantization of all 12 lanes through six
  buffers in series (350 ps).
- lane to lane: each lane's bank_select drives the 220 bank record bits of its stage-1 mux (31
  loads, then about 90 more through the buffer tree, 410 ps).
- accumulators to export: the stage-1 address decodes the flop directory, and the directory
  state reaches the export stage's sweep and ring-free logic through 15 levels.

Congestion played no part. Usage was 19.4% with no overflow, and no failing path was long only
because of its wire.

The placement picture of this run showed the lanes (53% of the cells) spread over the whole core
instead of forming a central array. Lanes 8 to 11 sat in the west band, lanes 4 to 7 east of the
pair-formation copies with a spread of 45 to 60 um each, and only lanes 0 to 3 near the centre. The
export stage sat centre-north, about 120 um from its west pins, and the formatter's row registers
spread among the lanes south of centre.

Fix
---

No placement could save 250 ps of buffering, so the RTL was changed to take the select fan-out off
these cycles:

- 8541d9d: the pair queue has a registered show-ahead head with one-hot lane, bank and read-pointer
  selects, so pops and row selects come from flops.
- 3ed6b0a: every lane registers its own plate operands from the first broadcast level (the row
  registers are gone), its own SHIFT, round mask and CUTOFF_LP, and its tower fields through bank
  selects taken a level earlier, so stage 1 subtracts flop from flop.
- 6bdcd37: the accumulators sweep from a registered directory summary with a registered done, and
  the macro read data is registered, so the forwarding loop is flop, AO22, adder, flop. The export
  stage registers its sweep room.

The floorplan was left as it was for the second run, so that the RTL's effect could be seen alone.

Result
------

Run 2 placed the fixed RTL (3ed6b0a) with the same floorplan scripts:

=========================  ========  ========
Figure                     Run 1     Run 2
=========================  ========  ========
WNS at SS (ps)             -107.2    -0.5
TNS at SS (ps)             -36,742   -1.0
Failing setup endpoints    850       3
=========================  ========  ========

The unit pairs of this run no longer fail. Run 2's record has the rest.
