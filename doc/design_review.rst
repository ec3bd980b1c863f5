===========================
Cuyahoga-NTM design review
===========================

The plan was reviewed before any design work, against the requirements alone. Findings R1 to R11
are concrete cases that broke the plan as first written. R12 was not found by that review. The
workload run at the chosen lane count found it, and its fix changes the plan's plain round-robin
merge. R13 to R16 come from a second reading of the plan. Each was worked through the design as
built with a directed case of its own, and R15 led to a rule on the network's tower order. R17 is
the mutant that sign-off's mutants check leaves alive, worked through the RTL. R18 comes from a
timing report after RTL freeze and is the reason for the one RTL change made since. The table gives the
case, its severity, the fix that the specification now carries, and the testbench run or sign-off
check that covers it. Testbench runs carry the testbench's own names (workload, backpressure, burst,
short, region, order, clk_reset, axi_reset, registers, wrap, lanes, epochs). Four runs play a second
case after their own (specification, Testbench): backpressure plays done_last, burst plays
sweep_returns, region plays tower_order and epochs plays interleave.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 30 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``pair_ready`` only registered, the output register cannot tell whether its pair left,
       so it repeats it, drops it or idles, and the port moves one pair every two cycles
       (``exp_ready`` likewise).
     - high
     - ``pair_ready`` and ``exp_ready`` drive their output register's load enable within the
       cycle, budgeted at about 250 ps, behind a skid buffer with a registered ready.
     - The ``backpressure`` run with random ``pair_ready`` and ``exp_ready`` (no pair lost or
       repeated, ``pair_port_bubbles`` = 0), and the port paths at SS in the sign-off ``slack``
       and ``sdc`` checks.
   * - R2
     - A hit FIFO that fills while the registered stall still reads 0 loses the next hit, and its
       group never reaches zero outstanding, so the ring deadlocks.
     - high
     - The stall rises while the free entries are no more than the hits that can still arrive, and
       it freezes the broadcast read and every lane through their clock gates.
     - The ``backpressure`` run with dense hits and long pair back-pressure, checked pair for pair
       against the model, and an assertion that no hit FIFO is written when full.
   * - R3
     - A bank, set or group released at a pass's last read is reused while up to seven of its
       records are still in the broadcast and lane pipelines.
     - high
     - An end-of-pass marker travels with the records, and every release waits until it has left
       the last stage of every lane.
     - The ``short`` run with 1-record plate sets, 1-record groups and hits on plates 250 to 255
       of back-to-back passes.
   * - R4
     - Plate sets in box order make about 13 consecutive plates hit all 16 lanes, and 4-entry hit
       FIFOs then hold the candidate rate at 67 to 72%.
     - high
     - 16-entry hit FIFOs, the sustained workload in box order, and LANES times the kept fraction
       under about 0.85.
     - The ``workload`` run, ``candidate_rate_pct`` at least 94.
   * - R5
     - At LANES = 12 a ring position taken from the 16-bit group sequence repeats at the wrap while
       the earlier group is live, so a new group adds into its sums.
     - medium
     - The ring position is its own counter modulo RING, with an epoch bit that toggles at each
       wrap, and the start rule checks that position.
     - The ``wrap`` run at LANES = 12 (RING = 5) with the sequences preset near their wrap through
       GROUP_SEQ and CHUNK_SEQ, checked against the model, and the ``workload`` run, whose 32
       groups take the ring round six times.
   * - R6
     - Dropping an out-of-region plate record shifts every later index, so sums go to the wrong
       atoms, and a dropped ``last`` or chunk end leaves a set or chunk open.
     - high
     - An out-of-region record is counted and kept at its index with its out-of-region bit set, and
       its framing bits still act.
     - The ``region`` run, including a record that carries ``last`` and one that carries chunk
       end.
   * - R7
     - After a ``clk`` reset alone, a return from before the reset finds its entry not live, leaves
       a stale sum and drives its group's count below zero.
     - medium
     - The node resets the force pipelines and network channels with ``rst_n``, and a return with
       nothing outstanding is dropped and counted.
     - The ``clk_reset`` and ``axi_reset`` runs (each reset alone in mid-traffic, an access in the
       first cycle after it, a stray return after the ``clk`` reset), and the ``order`` run for
       stray returns in traffic and at idle.
   * - R8
     - With ``exp_ready`` low for a long time, ``frc_ready`` falls and the 6-cycle return bound has
       no start.
     - low
     - The bound counts from acceptance and is 4 cycles, and ``frc_ready`` falls only under export
       back-pressure.
     - An assertion in the force accumulator that every accepted return is written at S3, active
       in every run.
   * - R9
     - One feed point per bump, on a 50 um pitch per rail at 1.6 W/mm², gives about 2.7% of static
       drop against the 2% limit.
     - medium
     - The sources are the points on the M9 straps under each 16 um pad, with wide M8 and M9 straps
       and denser M5 to M7 straps over the macros.
     - The sign-off ``ir`` check, with its drop map kept under runs/.
   * - R10
     - The broadcast copies side by side with both pin edges east bury one copy's pins, and the
       east third cannot hold the pair-formation copies and the register-file columns within the
       core height.
     - medium
     - Every pin edge faces a logic channel 5 to 8 um wide, the register-file columns face each
       other, the east group gets about 100 um, and the pair-formation copies sit south of
       centre-east.
     - ``make check-floorplan`` (run in CI), the sign-off ``macros`` check, and the first
       placement's congestion map.
   * - R11
     - An ``aclk`` that leaves the divider 30 to 70 ps after ``clk`` breaks ``clk`` to ``aclk``
       hold that was repaired with balanced trees and no lag.
     - medium
     - The integration notes state the pin window, the constraints model it as source latency on
       ``aclk`` (minimum and maximum), and hold is repaired against both ends.
     - The sign-off ``slack`` check in ``func`` at SS and FF, with that latency in the
       constraints.
   * - R12
     - At LANES = 12 with plain round-robin, a lane whose FIFO reaches 15 entries stalls every lane
       until the pointer comes round to it, up to LANES cycles later. The ``workload`` run, with its
       towers then sent in box order, gave ``candidate_rate_pct`` 92.64 with 467 stall cycles
       (94.27% over the sustained window), below the target of 94.
     - medium
     - Lanes whose registered nearly-full flag is set (a fill of 15 or more) are served first, in
       round-robin order among themselves, and otherwise every lane with a hit in round-robin
       order. The ``workload`` run, with each dz box dealt over the groups, gives 96.21 with 59
       stall cycles (99.29% over the sustained window).
     - The ``workload`` run, and the merge's assertion that a nearly-full lane with a hit is the
       one served, active in every run.
   * - R13
     - With ``exp_ready`` low while a chunk's last group is swept, its tower sums wait in the tower
       FIFO after both sweeps are done. A chunk-done record released on the sweeps alone can pass
       them at the arbiter, so the network closes the chunk before those forces arrive.
     - high
     - Chunk done waits for the last pass, the plate sweep and every tower sweep of its chunk, and
       for no record of the chunk in either export FIFO. A sweep is done only after its last export
       op has left S3, evictions included, and the arbiter offers chunk done last.
     - The ``done_last`` case in the ``backpressure`` run. Each chunk's returns are released with
       ``exp_ready`` low, and ``exp_ready`` rises 0 to 40 cycles after the last one, steadily or
       one cycle in 2, 3 or 5. The testbench fails a record of a chunk after its chunk-done record,
       and a chunk-done record before every sum of its chunk.
   * - R14
     - Chunks 10 and 11 are both outstanding, and returns at plate index 5 arrive P1, Q1, P2, Q2.
       P2 evicts the newer chunk's sum -Q1, so each key leaves in two records, and a receiver that
       keeps one sum per key loses -P1 and -Q1.
     - medium
     - A key may occur in several records before its chunk-done record, and the receiver adds
       them. An evicted sum takes its sequence from the epoch stored with it.
     - The ``interleave`` case in the ``epochs`` run (chunks 10 and 11, returns alternating
       between the chunks at each index, back to back and index by index), with totals per key
       against the model and at least one sum in parts.
   * - R15
     - Plate keys have dz = 0, so tower atoms with dz > 0 own no pair. Groups at dz = -2, -1, +1,
       +2 in box order with under 1 in 20 kept leave every pair to the first two passes, the
       second pass keeps 1.7 pairs per cycle on average, and the fourth group waits for its bank.
       The ``tower_order`` case gives ``tower_box_order_rate_pct`` 92.88 at 12 lanes.
     - medium
     - The network deals the tower atoms of each dz box over a chunk's groups, so that no pass
       keeps more pairs than its set has records (interface specification, Tower group order).
       The same chunks spread this way give ``tower_spread_order_rate_pct`` 95.79.
     - The ``tower_order`` case in the ``region`` run, which measures both orders and fails when
       the spread order is below 94. The box order stays a measured case below the target.
   * - R16
     - With ``exp_ready`` high, the newer chunk's returns evict the older chunk's sums in bank 0 at
       one per cycle while a sweep op in bank 1 exports another sum, so two records enter the
       plate FIFO per cycle, it fills, and ``frc_ready`` falls with the export port free.
     - medium
     - A sweep op takes the S0 slot only in a cycle without a return, and only while its FIFO
       keeps room for the ops in S1 to S3 and five more (six for the tower FIFO), above the three
       that returns need.
     - The ``sweep_returns`` case in the ``burst`` run, four chunk changes with the newer chunk's
       returns at one per cycle or with an idle cycle in every 2, 3 or 7, ``exp_ready`` high, and
       no cycle with ``frc_valid`` high and ``frc_ready`` low.
   * - R17
     - Sign-off's mutants check leaves one survivor. It sticks ``s1_valid`` at 1 in the select of
       plate directory entry 181, so that entry's live and epoch bits load whenever the directory
       clock runs with entry 181 in ``s1_address``, with or without an op in S1.
     - none in ``func``
     - None, and none is needed. The directory clock gate is enabled by ``s1_valid`` or reset, so
       with ``scan_en`` low the mutant acts only in reset cycles. There the live bit is cleared
       first, so the mutant can change only the epoch bit, which takes the epoch of the last op
       that entered S1 before the reset (a stray return included). Every use of an entry's epoch
       (eviction, sweep summary and the exported sequence) is qualified by its live bit, a sweep
       op's clear of an entry that is not live changes nothing, and the live bit is set only by a
       return that writes the epoch bit in the same cycle. The changed epoch is therefore rewritten
       before it can be read. The mutant shows only
       with ``scan_en`` high outside reset, where the clock gates' test enable runs the directory
       clock. The specification defines no function there.
     - No run can catch it. It stays on the open list.
   * - R18
     - Run 8's global route misses setup by 122.4 ps at SS on ``pair_ready`` to the pair output
       slices (240 of 387 failing endpoints). The combined load enable puts an inverter, an AO32,
       four buffers and a two-gate hold multiplexer between the pin and each slice bit, 360 ps
       inside the block against a budget of about 250 ps. ``exp_ready`` has the same structure at
       the export register (met by 16.4 ps there, but missed by 16.1 ps at TT in run 6's
       sign-off run).
     - high
     - Each output bit's next value is formed from early signals twice, for the ready input high
       and low, and the ready input selects between them in one multiplexer (``late_select``, kept
       as its own level in synthesis). The export register's reset joins both early values. The
       outline stays frozen: the floorplan settings hold it.
     - The ``backpressure`` run (random ``pair_ready`` and ``exp_ready``, no pair or record
       lost or repeated, ``pair_port_bubbles`` = 0) and every other bench run, sign-off's
       ``equiv`` and ``gatesim`` checks, and the port paths in the ``slack`` check of the next
       full run.
