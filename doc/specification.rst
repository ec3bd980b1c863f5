==========================
Cuyahoga-NTM specification
==========================

Cuyahoga-NTM is the neutral-territory import and match unit of a molecular-dynamics node ASIC.
It takes tower and plate atom records from the network, tests every tower atom of a group against
every plate atom of a set, sends the pairs that this node owns to the force pipelines, and adds the
forces that come back into partial sums, which leave for the atoms' home nodes. The node carries
four of these units, and each serves a quarter of the node's import region.

The block is one flat hard macro on ASAP7, closed at 1.125 GHz (888.9 ps), planned at about 50,000
placed cells, with ten SRAM macros. The level, the top module and the sign-off configuration are all
called ``ntm``. The block implements no coherence, memory-ordering or link-replay protocol. Its
ports and registers are specified in the Cuyahoga-NTM interface specification, and what the chip has
to provide is in the Cuyahoga-NTM integration notes.

Data flow
=========

Records enter on the west edge. Plate records fill one of two plate sets while the other is matched,
and tower records load the lanes. The sequencer then starts a pass, in which the plate set's
broadcast copy is read at one address per cycle and every lane sees each plate atom once. Each lane
holds one tower atom and applies a distance test and the ownership rule. Its hits wait in the lane's
hit FIFO, and a merge moves them into the pair queue, nearly-full FIFOs first. The formatter joins
the lane's tower record with the plate's pair-formation copy and issues one 256-bit pair per cycle
on the east edge. Every pair comes back as one force return, which is added into a tower sum and,
with the opposite sign, into a plate sum. Finished sums leave as export records on the west edge.

.. list-table:: Units
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Role
   * - ``import_stage``
     - tower and plate stream registers, region check, plate set fill, tower group loading
   * - ``plate_store``
     - four ``sram_sp_256x128``, a broadcast copy and a pair-formation copy for each of two sets
   * - ``broadcast_tree``
     - first broadcast level (one copy of the plate record for every two lane rows) and the lane
       configuration registers
   * - ``match_lane`` x LANES
     - plate operand register, own configuration copies, two tower record banks and the active
       record, distance test, ownership rule, 16-entry hit FIFO
   * - ``sequencer``
     - pass scheduling, broadcast read, stall, bank and set release, hit counts and pass ends
   * - ``pair_merge``
     - merge of the hit FIFOs into the 64-entry pair queue and its head register, nearly-full
       FIFOs first
   * - ``pair_formatter``
     - lane record mux rows, pair-formation read, skid buffer and pair output register
   * - ``force_accumulator`` x 2
     - tower sums (two ``sram_1r1w_64x64``) and plate sums (four ``sram_1r1w_128x64``)
   * - ``export_stage``
     - force-return port, outstanding counts, sweep triggers, export FIFOs, arbiter, chunk-done
       record, export output register
   * - ``csr`` and ``axi_lite_slave``
     - configuration and counters on ``clk``, AXI4-Lite protocol on ``aclk``

The mapped cell counts of the units are given under Sizes and margins.

SRAMs, clock gates and the reset pipelines sit behind the wrappers ``sram_sp_256x128``,
``sram_1r1w_64x64``, ``sram_1r1w_128x64``, ``clock_gate`` and ``reset_pipeline``.

Record formats
==============

Both import streams carry 128-bit records. Bits 109:0 form the 110-bit record that is broadcast to
the lanes and stored in them.

.. list-table:: Import record
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 23:0, 47:24, 71:48
     - x, y, z, two's complement, relative to this node's box
   * - 75:72, 79:76, 83:80
     - home-box offsets dx, dy, dz, two's complement, in boxes
   * - 103:84
     - atom ID, unsigned
   * - 109:104
     - atom type
   * - 110
     - last (closes a tower group or a plate set)
   * - 111
     - chunk end (tower stream only, ignored on the plate stream)
   * - 112
     - out of region, set by the import stage (ignored on arrival)
   * - 127:113
     - reserved, ignored

The lanes keep a 111-bit record, the out-of-region bit above record bits 109:0. A plate store word
holds the record in bits 109:0, the out-of-region bit in bit 110 and zero in bits 127:111.

A pair carries both records with a return tag in place of their upper bits. The tower slot is the
ring position times LANES plus the lane (see Schedule).

.. list-table:: Pair
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 109:0
     - tower record bits 109:0
   * - 115:110
     - tower slot
   * - 116
     - tower epoch
   * - 127:117
     - zero
   * - 237:128
     - plate record bits 109:0
   * - 245:238
     - plate index
   * - 246
     - set bit
   * - 255:247
     - zero

A force return echoes the pair's tag, so bits 111:96 equal pair bits 246:238 above pair bits
116:110.

.. list-table:: Force return
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31:0, 63:32, 95:64
     - fx, fy, fz, two's complement fixed point
   * - 101:96
     - tower slot
   * - 102
     - tower epoch
   * - 110:103
     - plate index
   * - 111
     - set bit
   * - 127:112
     - ignored

.. list-table:: Export record
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31:0, 63:32, 95:64
     - sum x, y, z, wraparound two's complement (zero in a chunk-done record)
   * - 103:96
     - index, the lane for a tower sum, the plate index for a plate sum, 0 for chunk done
   * - 105:104
     - kind, 0 tower sum, 1 plate sum, 2 chunk done (3 is never sent)
   * - 111:106
     - zero
   * - 127:112
     - sequence, the group sequence for a tower sum, the chunk sequence for a plate sum or chunk done

The network resolves (kind, sequence, index) to the atom that it sent, so no atom IDs are stored
beside the sums. Tower sums add +F and plate sums add -F, both as 32-bit wraparound sums.

Schedule
========

Groups, sets and chunks
-----------------------

A tower group is up to LANES tower records. They are loaded one per cycle into the lanes' free
bank, the first record into lane 0. A group closes at its ``last`` record or at its LANES-th
record, whichever comes first, and a longer group is a network error whose extra records start a
new group. A lane left empty by a short group matches nothing. The group's chunk end is the OR of
the chunk end bits of its records.

A plate set is 1 to 256 plate records, written at indices 0, 1, 2 and so on into both copies of one
set buffer. It closes at its ``last`` record or at its 256th record.

A chunk is one plate set matched against the tower groups that the network sends for it. The k-th
plate set of the plate stream belongs to the k-th chunk of the tower stream, which is made of the
groups up to and including the k-th group with chunk end. The network sends the tower groups again
for every plate set. This costs LANES tower records per pass and saves a 64-entry tower record
store.

The group sequence counter numbers tower groups in tower-stream order and the chunk sequence counter
numbers plate sets in plate-stream order. Both are 16 bits, wrap, reset to 0 and can be preset
through the GROUP_SEQ and CHUNK_SEQ registers. A group takes its sequence when its first record is
accepted, and a set likewise.

Passes
------

One pass matches one group against one set. The broadcast copy is read at one address per cycle,
from index 0 to the set's last index, and every lane sees every plate atom of the set once. The
bank select, the set bit and an end-of-pass marker travel down the broadcast pipeline with the
records, so passes follow each other with no idle cycle when the next group and set are ready.

A pass has ended only when its marker has left the last stage of every lane. A record is written
into a hit FIFO 7 cycles after the edge at which the macro takes its read address. It passes the
first broadcast level, the lane's operand register and lane stages 1 to 4, and the seventh edge
writes the FIFO. Up to seven records of a pass are therefore still in flight after its last read.
Every release below (lane bank, set buffer, group closure, sweep) waits for the end of the pass to
avoid matching those records against a new group or freeing what they still use.

Tower sums form a ring of RING = floor(64 / LANES) group positions, 5 at 12 lanes. The tower slot
of a lane is the ring position times LANES plus the lane, at most 59 at 12 lanes. The ring position
is its own counter modulo RING, with an epoch bit that toggles at each wrap. After a ``clk`` reset
the first group takes ring position 0 with epoch 0, and the first plate set takes set bit 0. The
ring position is not derived from the group sequence, because RING need not divide 2^16.

Start rules
-----------

The sequencer starts a pass only when all of these hold:

* The group is fully loaded and the set is fully written.
* The ring position that the group will use is free, which means that its previous group has been
  swept, so a tower slot is never reused while it is live.
* For the first pass of chunk c, chunk c-2 (the same set bit) has been swept and its chunk-done
  record has been taken into the export output register.

Two further rules hold back the import streams:

* A set buffer is refilled only when its previous chunk's passes have ended and none of its pairs
  remains in the lane pipelines, the hit FIFOs, the queue or the formatter.
* A lane bank is reloaded only when its pass has ended and no unformatted hit refers to it, which
  the sequencer tracks with a count per bank.

Match lane
==========

Each lane holds two tower record banks. One is matched while the next group loads into the other.
Ahead of its four stages the lane registers its own operands:

* The plate record, with the ownership flags that the broadcast tree derives from it, taken from
  the first broadcast level. One first-level copy serves two rows of lanes, and this register is
  the second broadcast level.
* The active tower record, taken from the bank of that plate record's pass. Its bank select is
  registered one cycle earlier from the broadcast read side, in four copies that each drive a part
  of the bank mux (x, y, z, and the ID, dz and eligible bit).
* SHIFT (one copy per axis), the round mask decoded from SHIFT, and CUTOFF_LP, registered from the
  single copies in the broadcast tree.

Stage 1 therefore subtracts one flop from another, and no configuration net crosses the lane array
ahead of logic. A bank is reloaded only after its pass has ended, long after its last record has
left the active record. The lane pipeline has four stages:

#. 25-bit coordinate differences and the ownership rule
#. magnitudes and quantization
#. squares
#. sum, compare and hit

A hit enters the lane's 16-entry hit FIFO as the set bit, the bank and the plate index. Each lane
registers a nearly-full flag when its FIFO holds 15 entries or more, and the stall is a register
on the OR of these flags. One more hit can therefore be written after a flag rises, and it takes
the sixteenth entry. The stall freezes the broadcast read, the first broadcast level and every
lane, its operand registers included, through their clock gates, and a hit held in stage 4 is
written once the stall falls. While stalled, the broadcast macro is not enabled and holds its
output, so the word read just before the stall is still there when the first broadcast level
resumes. No hit is ever dropped.

A lane reports a hit when it holds a tower record, neither record is out of region, the pair
passes the distance test and the ownership rule keeps it.

Distance test
-------------

On each axis the lane forms d = tower coordinate minus plate coordinate and

   q = min(\|d\| >> SHIFT, 255).

The pair passes when qx² + qy² + qz² <= CUTOFF_LP. Software programs
CUTOFF_LP = floor(rc² / 4^SHIFT) for the cutoff radius rc in coordinate units.

The test never rejects a pair within rc. Take a pair with dx² + dy² + dz² <= rc². The shift rounds
down and the clamp at 255 can only lower q, so q <= \|d\| / 2^SHIFT on every axis. Then

   qx² + qy² + qz² <= (dx² + dy² + dz²) / 4^SHIFT <= rc² / 4^SHIFT.

The left side is an integer, so it is also at most floor(rc² / 4^SHIFT) = CUTOFF_LP, and the pair
passes. The test may pass pairs that lie beyond rc.

The coordinates are 24-bit two's complement, from -2^23 to 2^23 - 1, so a difference lies between
-(2^24 - 1) and 2^24 - 1 and needs 25 bits. Its magnitude fits in 24 bits. The largest sum of
squares is 3 x 255² = 195,075, which fits in the 18 bits of CUTOFF_LP. Software uses the smallest
SHIFT for which rc / 2^SHIFT is below 255, which gives the tightest test.

Ownership rule
--------------

The tower atom must have dx = dy = 0 and the plate atom dz = 0, so that the tower atom's home column
meets the plate atom's home slab. The lane then forms key = (dz, dy, dx) for each atom and compares
the keys as signed values in that order. The pair is kept when key(tower) < key(plate), or when the
keys are equal and ID(tower) < ID(plate).

Exactly one node keeps each pair. Let atom a have home box A and atom b home box B. The pair is
tested at node N = (A.x, A.y, B.z) with a as tower and b as plate, and at node
M = (B.x, B.y, A.z) with b as tower and a as plate. At N the tower offset is (0, 0, A.z - B.z) and
the plate offset is (B.x - A.x, B.y - A.y, 0). At M both offsets are the negations of these, so
both keys are negated. Negation reverses a lexicographic order, so when the keys differ exactly
one of N and M finds key(tower) < key(plate). The keys are equal only when A = B. Then N and M are
the same node, both orientations arrive there, and exactly one of them has ID(tower) < ID(plate).
A self-pair has equal IDs and is never kept. If N and M are one node for another reason (a small
periodic grid), both orientations are tested there and the same argument holds. The distance test
sees the same magnitudes at N and M, so it passes the pair at both or at neither.

The argument needs each pair to be imported at both nodes or at neither. That holds when the import
region is symmetric, with each minimum equal to minus its maximum.

Import region
-------------

A tower record is in region when its dz lies in [DZ_MIN, DZ_MAX], and a plate record when its dx
lies in [DX_MIN, DX_MAX] and its dy in [DY_MIN, DY_MAX]. The import stage checks each record with
the values that the region registers hold when the record is accepted.

A record outside the region is counted and kept in its place with its out-of-region bit set, so it
matches nothing. It keeps its index, and its ``last`` and chunk end bits still frame the group, the
set and the chunk. Dropping it instead would shift the following indices, so the sums would be
credited to the wrong atoms, and a dropped ``last`` would leave a set or a chunk open.

Pair issue
==========

The merge pops one hit per cycle from the lane FIFOs into a staging register. From there the hit
enters the 64-entry pair queue, held in flops, or goes straight into the queue's head register when
the queue is empty. The head is a registered show-ahead stage in front of the formatter. It is
loaded whenever it is empty or popped, from the queue or, with the queue empty, from the staging
register, so a hit still reaches the head one cycle after staging. An entry holds the lane, the
bank, the plate index and the set bit. The head also holds the lane and bank one-hot, as 2 x LANES
select bits.

The merge counts the hits held in the staging register, the queue and the head, and stops popping
lanes while that count is 65, so a lane is popped only when its entry is sure of a place. The read
pointer is kept one-hot. The head load, the queue read and write, and the formatter's pop (head
valid and the formatter's registered room flag) all come from flops. The merge and the pair port
both move one pair per cycle, so bursts of spatially close hits are absorbed by the hit FIFOs, and
the queue covers back-pressure at the port.

The merge serves lanes whose nearly-full flag is set first, in round-robin order among themselves.
When no such lane has a hit, it serves every lane with a hit in round-robin order. Each of the two
levels keeps its own pointer. A nearly-full lane holds the stall for every lane until it is popped,
and under plain round-robin that took up to LANES cycles (design review, item R12). An assertion in
the merge checks that a nearly-full lane with a hit is always the one served.

The formatter pops the head once per cycle while its skid buffer has room:

#. In the pop cycle the plate index addresses the pair-formation copy, and a mux for each row of
   four lanes takes the record of the hit's lane and bank into a row register. Each of the
   2 x LANES records has its own select bit in the head, so no decode sits ahead of the row muxes.
   The rows follow the lane array, and the last row is short when LANES is not a multiple of four.
   At 12 lanes three 110-bit rows converge on the east side, where 24 records (12 lanes of two
   banks) would without the row stage.
#. In the next cycle a mux over the rows, the macro output and the tag form the pair, which is
   written into the skid buffer. The tower slot and epoch come from the ring position and epoch of
   the group that was loaded in the hit's bank.
#. The skid buffer's head then loads the output register, which drives ``pair_data`` and
   ``pair_valid`` directly.

A pair is at ``pair_valid`` 3 cycles after the formatter pops it from the head. A hit that finds
the queue empty, the head free or popped and room in the formatter reaches ``pair_valid`` 5 cycles
after it is popped from the lane FIFO. A pair that is written into the skid buffer retires its
hit, which releases its lane record and plate store word.

The skid buffer has 4 entries. They cover the pair in the format stage, the pair popped in the
current cycle and the cycle of lag in the registered room flag that allows a pop. That flag is
computed as if no pair leaves, so ``pair_ready`` stays out of it, and the formatter keeps popping
the head every cycle while ``pair_ready`` is high.

The output register advances when ``pair_ready`` is high or when it holds no pair. ``pair_ready``
therefore acts on the register's load within the cycle. Each bit's next value is formed twice
from early signals, once for ``pair_ready`` high (the skid head when the skid holds a pair, else
the bit itself) and once for ``pair_ready`` low (the skid head only into an empty register), and
``pair_ready`` selects between the two in one multiplexer in front of the bit (module
``late_select``, kept as its own level in synthesis). It reaches only those selects and a few flops
(the output valid, the skid read pointer and the pair event).
This is one of the two paths where a port input feeds more than a flop, and its budget is given
under Timing budgets. One pair leaves per cycle whenever the queue holds one and ``pair_ready`` is
high.

Every issued pair returns exactly one force record, in any order.

Force accumulation
==================

Each return updates a tower entry with +F and a plate entry with -F, in two identical pipelines
that run in step. The tower sums are addressed by the tower slot (64 entries, two 64x64 macros side
by side). The plate sums are addressed by the plate index (256 entries in two banks selected by
index bit 7, each bank two 128x64 macros side by side). Each entry uses 96 of its 128 bits.

.. list-table:: Accumulator pipeline
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - S0
     - ``frc_data`` and ``frc_valid`` registered at the port, stray check, outstanding counts,
       macro read address (the return's entry, or a sweep op's entry in a cycle without a return)
   * - S1
     - directory read and update (live, epoch), macro data into the 96-bit operand register
   * - S2
     - result register or operand register, add, result register (the loop)
   * - S3
     - macro write from the result register, export register to the export FIFO
   * - S4
     - copy of the written sum, kept for one more cycle

The macro is read at the edge that loads S1, one stage ahead of the add, and it returns the old
word when it reads an address that is being written. Its read therefore misses the ops then in S2,
S3 and S4, and the pipeline forwards their sums:

* The op in S2 is forwarded in the loop itself. When it wrote the same entry, the next op takes the
  result register in S2 in place of the operand register.
* The op in S3, whose sum is in the result register, and the op in S4, whose sum is in its copy,
  are merged into the operand register at the end of S1, the newer one first.

In S2 an AND-OR select (AO22) takes the result register, the operand register or neither (an entry
that starts from zero) into the adder, whose output loads the result register. The loop is
therefore flop, AO22, adder, flop in one cycle, and the macro output sees only a mux before the
operand register. Returns to one atom on consecutive cycles add without a stall. The loop is a
full 32-bit carry chain, which cannot be split, and it sits beside its macros. Its adder is a
prefix carry tree written out in the RTL (five levels), so that synthesis keeps that structure in
the loop.

The testbench's ``burst`` run checks the loop at full rate on both accumulators. Its case gives one
tower atom 64 returns and one plate atom 24, and the testbench sends the returns of each atom back
to back with ``exp_ready`` high. The run fails unless every return of each of these two atoms is
accepted on the cycle after the one before it, ``frc_ready`` stays high outside reset, and every
sum equals the model's.

The plate pipeline subtracts without a negation in the loop. The force is inverted on its way into
S1, and the loop adder's carry-in adds the one.

A return is in its sums 4 cycles after it is accepted, where acceptance is the clock edge with
``frc_valid`` and ``frc_ready`` high. From that edge on, the macros hold it and every sweep or
eviction that reads the entry includes it. The chunk-done handshake with the network counts on 6
cycles.

Directory and epochs
--------------------

Each accumulator keeps a directory in flops with a live bit and an epoch bit per entry. The
directory is updated in order at S1. For the tower sums the epoch is the ring position's epoch, and
for the plate sums it is the set bit, since at most two chunks, one per set bit, hold plate sums at
a time.

* A return that finds its entry not live starts from zero and makes the entry live with its epoch.
* A return that finds its entry live with its own epoch adds to the sum.
* A plate return that finds its entry live with the other epoch sends the old sum, with the chunk
  sequence of the old sum's chunk, to the export FIFO and starts from zero. This eviction can split
  one atom's plate sum for a chunk into several export records, and the receiver adds records with
  equal kind, sequence and index.

Both chunks that hold plate sums can have returns outstanding, and their returns can interleave at
one index (P1, Q1, P2, Q2). Each return then evicts the other chunk's sum, which may be the newer
chunk's as well as the older one's. The record therefore takes its chunk sequence from the epoch
stored in the directory entry, never from the return that evicts it.

A tower entry is never found live with the other epoch, because the ring position is reused only
after its sweep.

Outstanding counts
------------------

The sequencer reports the hits of each pass as a count per cycle, 2 cycles after they are written
into the lane FIFOs, and reports the end of the pass one cycle after the pass's last count. The
export stage adds each count to the pass's ring position and to its set, so every hit of a pass is
counted before its end is seen. Each accepted return that is not stray subtracts one from its
group's count and one from its chunk's count at the edge that loads S1. A group holds at most
LANES x 256 hits, and at most RING groups are live, so a chunk's count never exceeds
RING x LANES x 256 (15,360 at 12 lanes).

A group is finished when its pass has ended and its count is zero. A chunk is finished when its last
pass has ended and its count is zero.

A return is stray when its tower slot is not below RING x LANES, when its group or its chunk has
nothing outstanding, when its tower epoch is not the current epoch of its ring position, or when its
set bit is not the set of its group's pass. A stray return is dropped and counted. It changes no sum
and no count, so no count goes below zero.

Sweeps and chunk done
---------------------

A finished group is swept. Each live entry of its ring position leaves as a tower sum, with the lane
as index and the group sequence, and its live bit is cleared. The ring position is then free. A
finished chunk is swept likewise over its 256 plate entries, and only entries of its own epoch
leave. Only entries that received at least one return that was not stray are exported, so an atom
with no pair exports nothing.

The export stage raises a sweep request for a finished group or chunk and holds it, with the ring
position or set bit, until the accumulator reports done. The accumulator copies that range beside
its directory and arms the request once it has been high for two cycles, so that the summary
below was taken with the copied range.

The sweep finds its entries in a registered summary of the directory. For every group of 16
entries the summary holds whether an entry of the range is live with the range's epoch, and the
first such entry. It is taken every cycle while the request is high and leaves out the entry of a
sweep op in S1, which stays live until the end of that cycle. Because the summary is one cycle old,
it can still hold the entry of the op injected in the cycle before, so that op's group sits out
for one cycle. Ops of different groups can follow each other in consecutive cycles, while ops of
one group are at least a cycle apart.

A sweep op is injected in the S0 slot, in a cycle in which no return is accepted and the registered
sweep room of its export FIFO allows it (see Export). A stray return takes the slot as well. The op
travels the same S1 to S3 pipeline as a return, so that the forwarding also covers a return still in
flight for the entry. Returns delay a sweep but are never delayed by it.

Done is a register. It is set when a summary taken while the request was armed is empty and no
sweep op is left in S1 to S3. Once a group or chunk is finished every further return for it is
stray, so its range only loses entries and an empty summary is final. An assertion checks that no
live entry of the range remains when done is seen. The export stage takes done in the cycle in
which it is high, and the ring position is free, or the plate sweep counted as done, from the next
edge.

.. list-table:: Sweep timing with no returns, while the sweep room admits every op
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Cycles after the request rises
   * - first op injected
     - 2
   * - done, N live entries whose ops alternate between groups
     - N + 6
   * - done, N live entries all in one group of 16
     - 2N + 5
   * - done, empty range
     - 3

Done always follows the last op by 5 cycles. The table holds only while the sweep room admits every
op. A sweep op waits for room in its export FIFO (see Export), and the 8-entry FIFO drains one
record per cycle, so a long sweep cannot inject an op every cycle. In RTL simulation with
``exp_ready`` high and no other traffic, a plate sweep of all 256 entries is done 369 cycles after
its request rises. Its sums leave in runs of about five records with two idle cycles between runs,
and the chunk-done record leaves 374 cycles after the chunk's last return. A ring position spans
LANES tower entries in one or two groups, and a tower sweep is done within 30 cycles at 12 lanes
and within 44 at 20 lanes.

The chunk-done record for chunk c is formed in the export stage and is not queued. It may leave once
the last pass of c has ended, its plate sweep is done, every ring position used by its groups has
been swept, and no record of c remains in either export FIFO. Chunk-done records leave in chunk
order. A sweep is done only after its last export op has left S3, and an eviction of one of c's sums
has entered the plate FIFO before c's plate sweep can be done, so no sum of c is left in the
accumulator pipelines either. The arbiter offers the chunk-done record last. It is therefore the last
record of c, however long ``exp_ready`` is held low. The set bit of c is free for chunk c + 2 (``plate_epoch_free``) once the chunk-done record
has been taken into the export output register.

Export
======

The export stage holds an 8-entry FIFO for each accumulator, the chunk-done record, an arbiter and
the export output register. The arbiter takes plate sums first, then tower sums, then the chunk-done
record. Plate sums go first because returns can refill that FIFO every cycle, while tower sums come
only from sweeps. The register drives ``exp_data`` and ``exp_valid``, and ``exp_ready`` acts on its
load within the cycle, as ``pair_ready`` does at the pair port, through a late select of the same
kind (the reset folded into both early values). A taken FIFO head is retired one cycle later, so
``exp_ready`` reaches only the output register's selects and a few flops (the output valid, the
taken flag and the export event). One record leaves per cycle whenever one is
waiting and ``exp_ready`` is high. Apart from the chunk-done order above, the order of export
records is free.

``frc_ready`` is a register that is high while each export FIFO has free entries for the ops in S1
to S3 and three more returns, the last of them accepted at the edge that registers the fall. It is
low only under export back-pressure and in reset.

A sweep op needs more room than a return. Its room flag is registered, so the flag must cover the
op itself and one more op that can enter S1 while the flag is registered. A plate sweep op therefore
needs free entries for the ops in S1 to S3 and five more. The tower FIFO, which can wait behind
plate sums, keeps one entry more and needs six. Sweeps never lower ``frc_ready``.

Configuration and counters
==========================

The configuration and counter registers live on ``clk`` in ``csr``, and the AXI4-Lite protocol runs
on ``aclk`` in ``axi_lite_slave``. They meet through single-cycle timed paths with no synchronizer,
which is possible because ``aclk`` is divided from the same source as ``clk``.

#. The AXI slave takes one access at a time, as the interface specification describes.
#. Once ``csr_ready`` is high, the slave holds ``csr_request`` high for exactly one ``aclk`` cycle,
   with ``csr_write``, ``csr_address[7:2]``, ``csr_write_data`` and ``csr_write_strobe`` stable.
#. The CSR acts on the rising edge of ``csr_request`` as its own ``request_seen`` flop sees it. It
   writes the register or reads it into ``csr_read_data`` and ``csr_error``.
#. The slave samples ``csr_read_data`` and ``csr_error`` at the next ``aclk`` edge and returns the
   response.

``request_seen`` resets to 1, so neither reset alone creates an access. ``csr_ready`` is a ``clk``
flop that is low in reset. It tells the slave that the ``clk`` domain is out of reset.
``csr_error`` resets to 1, so an access whose request a ``clk`` reset swallows is answered with
SLVERR.

The configuration reaches the import stage and the lanes as static signals, with no handshake.
The broadcast tree registers SHIFT, the round mask decoded from it and CUTOFF_LP once, and every
lane registers its own copy of these, so a new value reaches the lanes two cycles after the CSR
register changes, later while the lanes are stalled.

Clocks and resets
=================

``clk`` runs at 1.125 GHz. ``aclk`` runs at 562.5 MHz, is divided outside the block from the same
source and is synchronous to ``clk``, so every ``aclk`` edge falls just after a ``clk`` edge. The
divider puts ``aclk`` behind ``clk`` at the pins by its clock-to-output and routing, within the
window that the integration notes give. The constraints give ``aclk`` the middle of that window (55 ps) as
source latency and add its half-width (35 ps) to the uncertainty of the paths between the two
clocks, so that only the crossings see the window. The two trees are balanced inside the block,
and the crossings are repaired against both ends of the window.

Resets are synchronous and active low. ``rst_n`` enters a three-flop ``reset_pipeline`` on ``clk``,
whose first flop sits at the pin, and the pipeline's output resets every ``clk`` unit. The ready
flops of the import and return ports (``twr_ready``, ``plt_ready``, ``frc_ready``) follow the
pipeline's second flop, one stage ahead of that output, so they are low at every edge at which the
logic behind them is in reset. ``aresetn`` enters a two-flop ``reset_pipeline`` on ``aclk``.

* A ``clk`` reset alone clears the datapath, the directories, the counts, the counters and the
  registers.
* An ``aclk`` reset alone clears only the AXI slave's protocol state. Configuration, counters and
  traffic on ``clk`` carry on.

While a domain is in reset its ports accept no transfer, and the AXI slave hands no access to the
CSR while the ``clk`` domain is in reset. The interface specification gives the cycles. The node
resets the force pipelines and the network channels with ``rst_n``, so no return from before a
reset arrives after it. A stray one is dropped and counted as above.

Modes and scan
==============

The block has two modes. In ``func`` both clocks run at their functional rates and ``scan_en`` is
low. In ``shift`` both clocks run at 100 MHz from the tester, and ``scan_en`` is high while the
chains shift and low in the capture cycles between loads.

Every flop is a scan flop. The chains are stitched by location after placement, in 16 chains, 15
on ``clk`` (``scan_in[14:0]`` to ``scan_out[14:0]``) and one on ``aclk`` (``scan_in[15]`` to
``scan_out[15]``). Keeping the ``aclk`` flops in their own chain avoids a lock-up latch between
the domains. The scan ports stand in the RTL, with the outputs tied low until stitching.

Clock gates (``ICGx1_ASAP7_75t_L`` behind ``clock_gate``) gate each lane, the first broadcast
level, the tower record banks, which load once per pass, the import skids, the queue and formatter,
the accumulators and the export FIFOs. Their test enable is ``scan_en``, so every gated flop
shifts.

In the layout each clock gate is copied once for every cluster of at most 16 of its flops within
20 um, as an ``ICGx3_ASAP7_75t_L`` placed in its cluster, and every copy takes the gate's enable and
test enable. The copies and the leaf buffers of the free flops hang on one ``clk`` tree, which the
tree builder balances, so gated and free flops are clocked together. Each last-level branch
buffer of that tree stands at the centroid of the leaves that it drives, so that the long wire
from the branch point is the buffer's own input and carries one load. Each SRAM clock pin has a
buffer of its own on that tree. Clock nets are routed at the default width and spacing, without a
non-default rule. The ``aclk`` tree is balanced to the mean ``clk`` arrival plus the
middle of the ``aclk`` window by a chain of buffers at its root. The pair and export output
registers hang on the tree's leaves like any other flop. (Runs 7 and 8 clocked them 20 ps after the
mean arrival to give the ready paths time; through the late select they need none, and the lag
broke hold on the ports' short minimum paths.)

Floorplan
=========

The outline is a rectangle 1.4 times as wide as it is high. It is sized at RTL freeze from the cell
and macro area at 52% utilization and then stays fixed, and the flow computes it from the netlist
with every flop counted at its scan size. The first 12-lane netlist holds about 11,500 um² of cells
before scan insertion (a synthesis estimate), and the macros take 7,210 um², so the core comes to
roughly 230 x 165 um. We set the floorplan before RTL freeze from the rules below and the first
placement's congestion map.

RTL freeze
----------

The RTL was frozen at commit 641f0e8 (the export and pair output registers with plain load
enables). One change has been made since, for a timing report (design review R18): the ready inputs
reach their output registers through a late select. From here on an RTL change needs a reason from a report, a design review
finding or a failing test, and the outline below stays as it is. The floorplan settings hold the
frozen core's width and height, and the floorplan stage builds that core; it still sizes a core from
the netlist and prints it beside the frozen one. A change to the RTL after freeze must keep the
starting utilization within the floorplan check's tolerance of 52%.

The frozen outline comes from the netlist of that commit, with every flop at its scan size:
13,049.1 um² of standard cells and 7,209.7 um² of macros, at 52% utilization and an aspect of 1.4,
rounded to whole rows and placement sites.

.. list-table:: Frozen outline
   :header-rows: 1
   :widths: 20 20 20 20

   * -
     - Width (um)
     - Height (um)
     - Area (um²)
   * - Core
     - 233.280
     - 166.860
     - 38,925.1
   * - Die
     - 237.600
     - 171.180
     - 40,672.4

The core sits 2.16 um inside the die on every side.

.. list-table:: Macros
   :header-rows: 1
   :widths: 30 10 30 30

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
     - plate store
   * - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28.0
     - tower sums
   * - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
     - plate sums

The ten macros take 7,210 um². Each has all its signal pins on one long edge, on M4.

We simulate the three macros with our own behavioural models. A write is a plain write, read data
is registered at the clock edge, a read of the address being written returns the old word, and the
output holds its value in a cycle without a read. The kit's single-port model ORs each write into
the old word and drives unknowns when not enabled, and its register-file models have single-port
pins, so they are not used. The design relies on the held output while the lanes are stalled.

Bands
-----

Data flows from west to east, and the bands follow it:

* The west band holds the import and export port registers, the import stage and the export FIFOs.
* West of centre, the two broadcast copies abut the south edge at the root of the broadcast tree.
* The centre holds the lanes in rows of four, three rows at 12 lanes. The broadcast
  enters from the west, and hits and record rows leave to the east.
* The east group holds the six register files in two columns that face each other, with the
  accumulators between them beside the force-return registers, then the queue and formatter, and
  the east port registers in a band along the edge. Each column is one 64x64 and two 128x64
  macros, 95.2 um high. The group needs about 100 um of the width.
* The pair-formation copies sit south of centre-east, since their read has a full cycle to reach
  the pair register.
* The AXI slave and the CSR sit just below the north edge.

The registers of the 388 force-pipeline pins sit within about 20 um of the east edge, because those
ports leave little time inside the block (see Timing budgets). The integration notes list the pin
edges.

Macro rules
-----------

* A macro's pin edge always faces a channel of logic at least 5 to 8 um wide, never another macro.
* Macros abut the core edge, so that no thin row forms between a macro and the edge.
* Every macro output is registered within the next cycle, and no macro output feeds a port.

Layers and power grid
---------------------

Signals route on M1 to M7. M8 and M9 carry the power mesh and nothing else. The grid runs M1 and M2
rails, straps on M5 to M7 (denser over the SRAMs and register files, where the local power density
is highest) and an M8 and M9 mesh of wide straps, with macro grids reaching the SRAMs' M4 power
pins. The power sources are the points on the M9 straps under each of the chip's bump pads, which
the integration notes describe. One feed point per bump is too weak at this power density (design
review, item R9).

Sizes and margins
=================

Lane count
----------

LANES is the sizing parameter, legal from 12 to 20, and every unit works at any value in that
range. It is set once, after the first synthesis, to bring the placed cell count nearest 50,000
within the throughput bound below. The plan estimated about 46,000 mapped cells at 16 lanes. The
first synthesis at 16 lanes (the flow's Yosys run, ASAP7, hierarchical, before scan insertion)
mapped about 101,000 cells, about twice the plan's per-unit estimates. We therefore set
LANES = 12, the smallest legal value, which brings the count nearest 50,000. It gives RING = 5 and
13.5 billion candidate tests per second. The workload keeps about 4% of its candidates, so 12 lanes
issue about 0.5 pairs per cycle, well under the 0.85 bound below.

.. list-table:: Mapped cells (synthesis estimates, before scan insertion, clock tree and repair)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - Plan at 16 lanes
     - Synthesis at 16 lanes
     - Synthesis at 12 lanes
   * - ``import_stage``
     - 1,500
     - 2,677
     - 2,680
   * - ``plate_store`` (logic)
     - not estimated
     - 591
     - 591
   * - ``broadcast_tree``
     - 1,000
     - 1,518
     - 1,305
   * - ``match_lane``, each
     - 1,700
     - 3,868
     - 3,939
   * - ``match_lane``, all
     - 27,200
     - 61,888
     - 47,268
   * - ``sequencer``
     - 1,500
     - 1,728
     - 1,725
   * - ``pair_merge``
     - 2,500
     - 3,581
     - 3,606
   * - ``pair_formatter``
     - 4,500
     - 9,470
     - 7,878
   * - ``force_accumulator``, tower
     - 2,000
     - 3,314
     - 3,529
   * - ``force_accumulator``, plate
     - 2,000
     - 7,267
     - 7,802
   * - ``export_stage``
     - 2,000
     - 6,271
     - 6,457
   * - ``csr`` and ``axi_lite_slave``
     - 1,500
     - 2,656
     - 2,639
   * - top level, reset pipelines and macros
     -
     - 210
     - 196
   * - ``ntm``
     - about 46,000
     - 101,171
     - 85,676

The 12-lane figures come from the first 12-lane netlist, which predates the merge priority of
design review item R12, the plate negation in the adder's carry-in, and the changes that followed
the first placement (the queue head, the lanes' own operand and configuration registers, and the
accumulators' operand register and sweep summary). At about 85,700 mapped cells
the block is still well above the 50,000 of the plan, and the lane count cannot go lower. The
placed count is the one that the flow reports for the final netlist.

.. list-table:: Sizes against LANES
   :header-rows: 1
   :widths: 12 12 16 30 30

   * - LANES
     - RING
     - Tower slots
     - Candidate tests (10^9 per second)
     - Pairs per cycle at 1 kept in 20
   * - 12
     - 5
     - 60
     - 13.5
     - 0.60
   * - 13
     - 4
     - 52
     - 14.6
     - 0.65
   * - 14
     - 4
     - 56
     - 15.8
     - 0.70
   * - 15
     - 4
     - 60
     - 16.9
     - 0.75
   * - 16
     - 4
     - 64
     - 18.0
     - 0.80
   * - 17
     - 3
     - 51
     - 19.1
     - 0.85
   * - 18
     - 3
     - 54
     - 20.3
     - 0.90
   * - 19
     - 3
     - 57
     - 21.4
     - 0.95
   * - 20
     - 3
     - 60
     - 22.5
     - 1.00

RING = floor(64 / LANES), so the tower slots always fit in the 64-entry tower sums and the 6-bit
slot field. Each lane tests one candidate per cycle, so the block tests 1.125 GHz x LANES
candidates per second.

Throughput
----------

The target is at least 94% of LANES candidate tests per cycle over the sustained workload, which
the testbench's ``workload`` run plays. The candidate rate is CANDIDATE_CYCLES over the ``clk``
cycles from the first record accepted at an import port to the last pair taken at the pair port, in
percent, and the testbench reports it as ``candidate_rate_pct``. Pass and set changes cost no cycle
by design, so the 6% allowance covers hit-FIFO stalls and start-up.

The workload is built as follows:

* Boxes are 2^20 coordinate units on a side, and the cutoff radius is 0.7 box sides (SHIFT = 12).
* There are 8 chunks, each of 4 groups and one plate set, with new atoms in every chunk.
* Each plate set holds 256 plates at random positions over the 3 x 3 slab, 28 or 29 in each box,
  sent in box order.
* The home column holds 4 x LANES tower atoms: the 28 plates of the home box, sent as towers as
  well, and the rest split evenly between the boxes below and above it (10 in each at 12 lanes).
  For each of those two boxes, four times as many atoms are placed at random and the quarter
  nearest the home box is kept.
* The tower atoms are taken in random order within each box and in box order from below to above,
  and dealt over the chunk's four groups in turn, as the interface specification requires
  (section Tower group order): atom n, counting from 0, goes to group n mod 4, so that each group
  holds LANES atoms and its share of every box.
* Every pair is returned 6 cycles after it is taken, in issue order, and ``pair_ready`` and
  ``exp_ready`` stay high.

The target is held on this workload at 12 lanes. Other workloads with plate sets in box order and
under one candidate in twenty kept measure lower. In one, the 4 x LANES towers of a column lie in
three dz boxes and are dealt over the groups in turn, each set holds 256 plates over the 3 x 3 slab
in box order, and returns come back after 40 to 160 cycles. In RTL simulation at 12 lanes it gave
91.9% to 97.6% over 34 random columns (mean 95.8%) at 4.9% kept, and 87.0% to 92.8% at 6.7% kept
(0.8 pairs per cycle).

The pair port takes one pair per cycle, so LANES times the kept fraction must stay under about
0.85. Staying under that bound is needed for the target but does not ensure it. At one kept
candidate in twenty the bound limits LANES to 17. The measured candidate rate at 12 lanes is in the
design review (items R4 and R12).

The same bound holds for each pass, not only on average. Tower atoms above the plate slab own no
pair, so groups that each hold one dz box in box order leave every pair of a chunk to its first
passes. A pass that keeps more pairs than its set has records still sends pairs after its broadcast,
and its lane bank cannot take the group after next until they have left. The interface
specification therefore requires the network to spread each dz box over a chunk's groups. The
testbench's tower-order case, sent that way, meets the target (design review, item R15), but the
spread workload above shows that the order alone does not ensure it.

The tower stream carries LANES records per pass, which is about 5% of its cycles at 12 lanes and
256-record sets. The plate stream carries one set per chunk, a quarter of its cycles at 4 groups
per set.

FIFOs and queue
---------------

In box order about 13 consecutive plates can hit all 16 lanes of a compact group, and only the hit
FIFOs absorb such a burst. A one-pass queue model put the candidate rate in box order at 67 to 72%
with 4-entry hit FIFOs and at 97 to 99% with 16 entries, so the hit FIFOs have 16 entries.

The pair queue has 64 entries of LANE_W + 10 bits (14 at 12 lanes), and the head register is a
65th place. At the workload's 0.5 pairs per cycle they absorb about 130 cycles of ``pair_ready``
low before the hit FIFOs start to fill.

Timing budgets
--------------

The clock period is 888.9 ps, with 27 ps of setup uncertainty and 5% OCV at SS (0.63 V, 100 C).
Hold is checked at SS and FF with 8 ps of uncertainty.

The force pipelines take 578 ps of the period on each side, which leaves 888.9 - 578 = 311 ps
inside the block for every pair and force-return port. The ``pair_ready`` and ``exp_ready`` paths to
their output registers' load enables are budgeted at about 250 ps of that. The network ports leave
489 ps inside the block.

The SRAM clock-to-output is 218 ps in the macros' typical-only view, and 240 ps with the 10% derate
that a typical-only view gets, which leaves about 620 ps for the logic and setup behind a macro
output. The macro inputs need about 50 ps of hold at every corner, a few buffers per pin over
roughly 620 pins. These SRAM figures rest on the abstract macro models and are estimates.

SLVT cells are at most 28% of the cells. Synthesis maps with LVT first, so flops and clock gates are
LVT, and draws on RVT and SLVT cells in the logic. The first 12-lane netlist has 24% SLVT cells
(a synthesis estimate), which leaves little of the cap for repair. The accumulator loop has to
close within that cap.

IR budget
---------

The static drop limit is 2% of the supply on each rail, 14 mV at the typical 0.70 V. This is the
block's part of the node's budget. It covers the drop from the feed points under the pads to every
cell and macro pin, and the chip level budgets the drop above the pads, which adds to it.

We estimate the block's power density at 1.3 to 1.6 W/mm², and 5.7 W/mm² over the register
files. The drop analysis takes the ten macros at 70.9 mW, their power in run 19c's power
result with the additions that the integration notes give (section Power). The denser straps
over the macros and the feed points on the M9 straps under each pad are sized for that density.
These power figures rest on the abstract macro models and are estimates.

Testbench
=========

The testbench is self-checking. It drives every port from the case files that the reference model
writes (``make model``) and checks each pair, each export record, the counters and the port rules
against them. The design file lists twelve runs. A run plays one case, or two in turn with both
resets asserted between them, so that the second case starts from reset as its model does. Each case
keeps all of its own checks.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 16 22 62

   * - Run
     - Cases
     - Checks
   * - ``workload``
     - ``workload``
     - sustained workload, ``candidate_rate_pct`` at least 94, activity for power
   * - ``backpressure``
     - ``backpressure``, ``done_last``
     - random ``pair_ready`` and ``exp_ready`` over dense hits, ``pair_port_bubbles`` = 0, then
       chunk done as the last record of its chunk with ``exp_ready`` held low (R13)
   * - ``burst``
     - ``burst``, ``sweep_returns``
     - returns to one atom back to back on both accumulators (the loop above), then the newer
       chunk's returns at full rate while the older chunk is swept, with no stall (R16)
   * - ``short``
     - ``short``
     - 1-record sets and groups, hits on plates 250 to 255 of back-to-back passes (R3)
   * - ``region``
     - ``region``, ``tower_order``
     - out-of-region records and an asymmetric region (R6), then tower groups in box order and
       spread over dz, the spread order at least 94 (R15)
   * - ``order``
     - ``order``
     - returns in random order, stray returns in traffic and at idle (R7)
   * - ``clk_reset``
     - ``clk_reset``
     - ``rst_n`` alone in traffic and for one cycle while stalled, accesses after it (R7)
   * - ``axi_reset``
     - ``axi_reset``
     - ``aresetn`` alone in traffic, accesses after it (R7)
   * - ``registers``
     - ``registers``
     - reset values, strobes, unmapped offsets, counter clear, ENABLE and configuration writes in
       traffic
   * - ``wrap``
     - ``wrap``
     - group and chunk sequences preset near their wrap (R5)
   * - ``lanes``
     - ``lanes``
     - distance test at CUTOFF_LP and CUTOFF_LP + 1 for several SHIFT values, merge order
   * - ``epochs``
     - ``epochs``, ``interleave``
     - a newer chunk's returns while the older chunk is swept, and an older chunk that finishes
       last, then returns of two outstanding chunks alternating at each index (R14)
