=======================================
Cuyahoga-NTM interface specification
=======================================

The block has five valid/ready streams on ``clk``, an AXI4-Lite slave on ``aclk``, and the clock,
reset and scan pins. Every input goes straight into a flop and every output comes straight from one.
The exceptions are ``pair_ready`` and ``exp_ready``, which drive the load enables of their output
registers within the cycle, ``s_axi_bready`` and ``s_axi_rready``, which feed the response valid
flops and the slave's state as AXI requires, and ``scan_out``, which is tied low until the chains
are stitched. The block is built with LANES = 12. The record formats are given in the Cuyahoga-NTM
specification, section Record formats.

Ports
=====

The delay column gives the largest input or output delay that the far side takes, measured from
the port's clock at the pins. Every minimum delay is zero, since the far side may change a signal
at the clock edge.

.. list-table:: Ports of ``ntm``
   :header-rows: 1
   :widths: 18 6 7 7 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Delay (ps)
     - Description
   * - ``clk``
     - in
     - 1
     -
     -
     - 1.125 GHz functional clock, 100 MHz in shift mode
   * - ``rst_n``
     - in
     - 1
     - clk
     - 400
     - synchronous active-low reset of the ``clk`` domain, registered at the pin
   * - ``aclk``
     - in
     - 1
     -
     -
     - 562.5 MHz, divided from the source of ``clk`` and synchronous to it, 100 MHz in shift mode
   * - ``aresetn``
     - in
     - 1
     - aclk
     - 889
     - synchronous active-low reset of the ``aclk`` domain
   * - ``twr_data``
     - in
     - 128
     - clk
     - 400
     - tower import record
   * - ``twr_valid``
     - in
     - 1
     - clk
     - 400
     - tower record valid
   * - ``twr_ready``
     - out
     - 1
     - clk
     - 400
     - tower record taken at this edge if valid, registered
   * - ``plt_data``
     - in
     - 128
     - clk
     - 400
     - plate import record
   * - ``plt_valid``
     - in
     - 1
     - clk
     - 400
     - plate record valid
   * - ``plt_ready``
     - out
     - 1
     - clk
     - 400
     - plate record taken at this edge if valid, registered
   * - ``exp_data``
     - out
     - 128
     - clk
     - 400
     - force export record, from the export output register
   * - ``exp_valid``
     - out
     - 1
     - clk
     - 400
     - export record valid, from the export output register
   * - ``exp_ready``
     - in
     - 1
     - clk
     - 400
     - export record taken, drives the export output register's load enable within the cycle
   * - ``pair_data``
     - out
     - 256
     - clk
     - 578
     - pair, from the pair output register
   * - ``pair_valid``
     - out
     - 1
     - clk
     - 578
     - pair valid, from the pair output register
   * - ``pair_ready``
     - in
     - 1
     - clk
     - 578
     - pair taken, drives the pair output register's load enable within the cycle
   * - ``frc_data``
     - in
     - 128
     - clk
     - 578
     - force return
   * - ``frc_valid``
     - in
     - 1
     - clk
     - 578
     - force return valid
   * - ``frc_ready``
     - out
     - 1
     - clk
     - 578
     - force return taken at this edge if valid, registered
   * - ``s_axi_awaddr``
     - in
     - 8
     - aclk
     - 889
     - write address (bits 1:0 ignored)
   * - ``s_axi_awvalid``
     - in
     - 1
     - aclk
     - 889
     - write address valid
   * - ``s_axi_awready``
     - out
     - 1
     - aclk
     - 889
     - write address ready, registered
   * - ``s_axi_wdata``
     - in
     - 32
     - aclk
     - 889
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - aclk
     - 889
     - write byte strobes
   * - ``s_axi_wvalid``
     - in
     - 1
     - aclk
     - 889
     - write data valid
   * - ``s_axi_wready``
     - out
     - 1
     - aclk
     - 889
     - write data ready, registered
   * - ``s_axi_bresp``
     - out
     - 2
     - aclk
     - 889
     - write response, OKAY (0) or SLVERR (2)
   * - ``s_axi_bvalid``
     - out
     - 1
     - aclk
     - 889
     - write response valid
   * - ``s_axi_bready``
     - in
     - 1
     - aclk
     - 889
     - write response ready
   * - ``s_axi_araddr``
     - in
     - 8
     - aclk
     - 889
     - read address (bits 1:0 ignored)
   * - ``s_axi_arvalid``
     - in
     - 1
     - aclk
     - 889
     - read address valid
   * - ``s_axi_arready``
     - out
     - 1
     - aclk
     - 889
     - read address ready, registered
   * - ``s_axi_rdata``
     - out
     - 32
     - aclk
     - 889
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - aclk
     - 889
     - read response, OKAY (0) or SLVERR (2)
   * - ``s_axi_rvalid``
     - out
     - 1
     - aclk
     - 889
     - read data valid
   * - ``s_axi_rready``
     - in
     - 1
     - aclk
     - 889
     - read data ready
   * - ``scan_en``
     - in
     - 1
     - clk
     - 2000 (shift)
     - scan shift enable and test enable of every clock gate, low in functional mode
   * - ``scan_in``
     - in
     - 16
     - clk, aclk
     - 2000 (shift)
     - chain inputs, bits 14:0 on ``clk`` and bit 15 on ``aclk``, unused in the RTL
   * - ``scan_out``
     - out
     - 16
     - clk, aclk
     - 2000 (shift)
     - chain outputs, bits 14:0 on ``clk`` and bit 15 on ``aclk``, tied low in the RTL

The scan pins take 2000 ps of the 10 ns tester cycle in shift mode. For ``scan_en`` the budget
covers its change between shift and capture, which the block times to every SE pin and clock-gate
test enable. In functional mode the pins are idle and take half a ``clk`` cycle.

Streams
=======

A transfer happens at a rising edge of ``clk`` where valid and ready are both high. Valid never
waits for ready, and once valid is high the data stays unchanged until the transfer. The block
keeps this rule on ``pair_`` and ``exp_``, and the far side keeps it on ``twr_``, ``plt_`` and
``frc_``.

* One pair leaves per cycle while pairs are waiting and ``pair_ready`` is high. No pair is lost or
  sent twice.
* Between the first and the last pair of a run, a cycle in which the queue or the formatter holds a
  pair, ``pair_ready`` is high and ``pair_valid`` is low is a bubble. The testbench reports their
  number as ``pair_port_bubbles``, which must be 0.
* The export port behaves the same way for export records.
* ``frc_ready`` is low only in reset and while an export FIFO lacks room for the ops that could
  still reach it (the Cuyahoga-NTM specification, section Export, gives the rule). Sweeps never
  lower it, and with ``exp_ready`` held high it stays high.
* ``twr_ready`` and ``plt_ready`` are low while CTRL.ENABLE is 0 and in reset. Behind each import
  port sit its input registers and a two-entry skid, and the ready is high only while the skid is
  empty. It therefore falls as soon as a record has to wait for a free lane bank or set buffer, and
  the records that arrive while the fall is registered wait in the skid.

Tower group order
-----------------

Every plate key has dz = 0, so a tower atom below the plate slab (dz < 0) owns every pair that
passes the distance test and an atom above it (dz > 0) owns none. The network must deal the tower
atoms of each dz box of the column over a chunk's groups in turn, so that every group holds its
share of each box and no pass keeps more pairs than its set has records. Groups that each hold one
dz box, sent in box order, put all the pairs of a chunk into its first passes. The pair port then
falls behind, the lanes stall, and the candidate rate stays below the target of the Cuyahoga-NTM
specification.

Registers
=========

The registers are 32 bits wide at byte addresses, reached through the AXI4-Lite slave on ``aclk``,
and live on ``clk``. Address bits 1:0 are ignored. Offsets that the table does not list are
unmapped. Reserved bits read as zero and ignore writes.

.. list-table:: Registers
   :header-rows: 1
   :widths: 8 18 8 14 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4E54_LL01
     - [31:16] 0x4E54, [15:8] LANES, [7:0] version 0x01
   * - 0x04
     - CTRL
     - RW
     - 0
     - [0] ENABLE, the import streams accept records only while it is 1
   * - 0x08
     - STATUS
     - RO
     - 0x0000_0001
     - [0] IDLE, nothing loaded, in flight, queued, outstanding or waiting for export
   * - 0x0C
     - CUTOFF
     - RW
     - 0
     - [17:0] CUTOFF_LP, [28:24] SHIFT (0 to 23)
   * - 0x10
     - TOWER_REGION
     - RW
     - 0
     - [3:0] DZ_MIN, [7:4] DZ_MAX, signed
   * - 0x14
     - PLATE_REGION
     - RW
     - 0
     - [3:0] DX_MIN, [7:4] DX_MAX, [11:8] DY_MIN, [15:12] DY_MAX, signed
   * - 0x18
     - GROUP_SEQ
     - RW
     - 0
     - [15:0] sequence of the next tower group
   * - 0x1C
     - CHUNK_SEQ
     - RW
     - 0
     - [15:0] sequence of the next chunk
   * - 0x20
     - COUNTER_CLEAR
     - WO
     - 0
     - [0] write 1 to clear every counter, reads 0
   * - 0x40
     - CANDIDATE_CYCLES
     - RO
     - 0
     - cycles in which a plate record entered the lanes
   * - 0x44
     - STALL_CYCLES
     - RO
     - 0
     - cycles with the hit-FIFO stall raised
   * - 0x48
     - PAIRS
     - RO
     - 0
     - pairs transferred at the pair port
   * - 0x4C
     - RETURNS
     - RO
     - 0
     - force returns accepted at the port, stray ones included
   * - 0x50
     - STRAY_RETURNS
     - RO
     - 0
     - returns dropped as stray
   * - 0x54
     - REGION_MISSES
     - RO
     - 0
     - records marked out of region, both streams
   * - 0x58
     - EXPORTS
     - RO
     - 0
     - export records transferred at the export port, chunk-done records included
   * - 0x5C
     - PASSES
     - RO
     - 0
     - passes ended

LL in the ID is LANES in hexadecimal, so the ID reads 0x4E54_0C01 at 12 lanes.

* CANDIDATE_CYCLES counts out-of-region plate records too, since they take their cycle. Each
  counted cycle is LANES candidate tests.
* The counters are 32 bits wide and wrap.
* GROUP_SEQ and CHUNK_SEQ read back the sequence that the next group or chunk will take.
* A region register with its minimum above its maximum puts every record of its stream out of
  region. The ownership rule is exact only when each minimum equals minus its maximum.
* A SHIFT above 23 is outside the legal range, and which pairs then pass is not defined.

Access rules
------------

* The slave takes one access at a time. The write address and write data may arrive in either
  order or together, and the write is done when both have been taken.
* A read of an unmapped offset returns 0 with SLVERR. A write to one is ignored with SLVERR.
* A write to an RO register is ignored with OKAY. A read of COUNTER_CLEAR returns 0 with OKAY.
* WSTRB is honoured per byte. A byte whose strobe is low keeps the value that a read would return.
  A GROUP_SEQ or CHUNK_SEQ write acts only if the strobe of byte 0 or byte 1 is high, and a
  COUNTER_CLEAR write only if the strobe of byte 0 is high.
* AWREADY, WREADY and ARREADY are each high for one cycle at a time, and only for a valid that the
  slave has already registered. A ready is therefore high only in a cycle that ends in a transfer,
  and the earliest transfer is at the second ``aclk`` edge after the valid is first sampled high.
  When a write address or write data and a read address are all waiting as an access starts, the
  write goes first.

Where requests meet
===================

Every port moves at most one transfer per cycle, so two requests meet only inside the block, on a
register, a macro, a counter or a FIFO. The tables below give every such meeting, its outcome and
the state of the RTL that decides it (module, then register). Where the outcome is free, a
testbench must accept each of the outcomes named.

Edges are rising edges of ``clk`` unless ``aclk`` is named. A transfer at edge t is one at which
valid and ready are both high at t.

Register file
-------------

The register file acts on an access at a single ``clk`` edge, the access edge. It is the
``clk`` edge one ``clk`` cycle (half an ``aclk`` cycle) before the ``aclk`` edge that raises
BVALID or RVALID. A write changes a configuration register at the access edge, and a read returns
the value that the register holds just before it.

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - Case
     - Outcome
     - Decided by
   * - A write and a read of one register, both waiting when the slave starts an access
     - The write goes first. The read starts once the write's response has been taken, and it
       returns the written value. The register file never sees two accesses at one edge.
     - ``axi_lite_slave`` ``state`` (idle checks the write valids first), ``csr``
       ``request_seen``
   * - A read address that arrives while a write is open (its address or its data taken, the
       other still missing)
     - The read waits until the write has completed and its response has been taken. A master
       must therefore complete a write whose first half it has sent before it waits for a read.
     - ``axi_lite_slave`` ``state``
   * - Write address and write data in the same cycle, or in either order
     - One write, done once both have been taken.
     - ``axi_lite_slave`` ``address_taken``, ``data_taken``
   * - A new access while a response waits for BREADY or RREADY
     - The access waits until the response has been taken.
     - ``axi_lite_slave`` ``state``
   * - COUNTER_CLEAR written while the counters count
     - The clear wins over every event at its edge, and after it each counter holds only the
       events that follow. PAIRS and EXPORTS count the transfers after the access edge. RETURNS
       and STRAY_RETURNS count the returns accepted at the access edge or after it. For
       CANDIDATE_CYCLES, STALL_CYCLES, REGION_MISSES and PASSES the first event counted falls
       within the two cycles after the access edge, and which one it is is free.
     - ``csr`` ``clear_counters`` over the event registers (``pair_seen`` and the others) and the
       counters
   * - A counter read while it counts
     - The read returns the counter as it stands at the access edge. Each event passes two
       registers before it is added, so PAIRS and EXPORTS include the transfers up to three edges
       before the access edge, and RETURNS and STRAY_RETURNS the returns accepted up to four edges
       before it.
     - ``pair_formatter`` ``event_pair_reg``, ``export_stage`` ``event_return`` and
       ``event_export``, ``csr`` event registers
   * - CTRL.ENABLE written while records arrive
     - ``twr_ready`` and ``plt_ready`` follow ENABLE at the edge after the access edge. After a
       clear a record can therefore still be transferred at that edge. Records already transferred
       are matched and their pairs issued, and an open group or set waits until ENABLE is set
       again. After a set the readies rise at the edge after the access edge if the skids are
       empty.
     - ``import_stage`` ``twr_ready``, ``plt_ready`` from ``csr`` ``cfg_enable``
   * - TOWER_REGION or PLATE_REGION written while records arrive
     - A record is checked when it leaves its import skid for a lane bank or a set buffer. A record
       transferred at the access edge or later is checked against the new value. A record
       transferred earlier is checked against the old or the new value, depending on how long it
       waited, and which is free.
     - ``import_stage`` region check of ``tower_head`` and ``plate_head``
   * - CUTOFF written during a pass
     - The lanes take SHIFT and CUTOFF_LP two edges after the access edge, later while they are
       stalled. A candidate already in a lane pipeline may then be tested with the old values,
       the new ones, or the old SHIFT with the new CUTOFF_LP, and which is free. Every candidate of
       a pass that starts after the access edge is tested with the new values. Software that needs
       a predictable result writes CUTOFF only while STATUS.IDLE is 1.
     - ``broadcast_tree`` ``lane_shift``, ``lane_cutoff``, ``match_lane`` ``shift_x``,
       ``cutoff``
   * - GROUP_SEQ written as a group opens
     - A group takes the next sequence two edges after its first record is transferred, or later
       if that record waits in the skid. The write wins over the increment for a group that takes its
       sequence at the edge after the access edge. That group keeps the old sequence, and the
       written value goes to the group after it. In port terms, the first group whose first record
       is transferred at the access edge or later takes the written value, unless a group whose
       first record waited in the skid takes its sequence first, which is free. Of two writes
       before the next group, the later one counts.
     - ``sequencer`` ``next_group_sequence`` and ``cfg_group_sequence_write``
   * - CHUNK_SEQ written as a set opens
     - The same as GROUP_SEQ, for the first record of a plate set.
     - ``sequencer`` ``next_chunk_sequence``
   * - GROUP_SEQ or CHUNK_SEQ read as a group or set opens
     - The read returns the sequence that the next group or set will take, as it stands at the
       access edge.
     - ``sequencer`` ``next_group_sequence``, ``next_chunk_sequence``
   * - STATUS read while records arrive
     - IDLE passes three registers, so a record transferred at an import port at the access edge
       or in the three edges before it may not show yet. Software that waits for IDLE after its
       last record reads STATUS once more after the first read of 1.
     - ``import_stage`` ``import_idle``, ``sequencer`` ``issue_idle``, ``csr`` ``status_idle``

Import streams and the stores
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - Case
     - Outcome
     - Decided by
   * - A plate record for a set that the lanes or the formatter still read
     - The record waits in the port register and the skid, and ``plt_ready`` falls. The set is
       refilled only after its chunk's last pass has ended and none of its hits is left before
       the pair register. A fill therefore never meets a read of its own set.
     - ``sequencer`` ``set_state``, ``set_count``
   * - A fill of one set and the broadcast or pair-formation read of the other in the same cycle
     - All of them proceed. Each set has its own broadcast and pair-formation macros, so the write
       and the reads use different macros.
     - ``plate_store`` macro selects
   * - A tower record for a lane bank that a pass or the formatter still reads
     - The record waits and ``twr_ready`` falls. The bank is reloaded only after its pass has ended
       and no unformatted hit refers to it.
     - ``sequencer`` ``bank_state``, ``bank_count``
   * - A group loading into one bank while a pass matches the other
     - Both proceed. Each lane's active record follows the bank of the plate record in its operand
       register.
     - ``match_lane`` ``bank_0``, ``bank_1``, ``select_key``
   * - A record leaving the skid and another arriving in the same cycle
     - Both happen. With the skid empty, an arriving record goes straight on to its lane bank or set
       buffer. The ready is registered from the skid's next count, so once both lane banks (or both
       set buffers) are taken, the port takes at most two more records, and the skid never holds a
       third.
     - ``import_stage`` ``tower_skid_count``, ``plate_skid_count``
   * - A tower group longer than LANES records
     - The group closes at its LANES-th record, and the extra records start a new group with the
       next group sequence.
     - ``import_stage`` ``load_lane``
   * - A plate set longer than 256 records
     - The set closes at its 256th record, and the extra records start the next set.
     - ``import_stage`` ``fill_count``
   * - A tower stream ahead of the plate stream, or the reverse
     - The k-th plate set is matched against the k-th chunk of tower groups. The stream that is
       ahead waits with its ready low once both of its banks or sets are taken. No record is
       dropped.
     - ``sequencer`` start rules
   * - A record out of region
     - It is counted in REGION_MISSES, keeps its index and matches nothing. Its ``last`` and chunk
       end bits still act.
     - ``import_stage`` ``load_eligible``, ``fill_record``
   * - Chunk end on the plate stream, or bits 127:112 of any import record
     - Ignored.
     -

Lanes, merge and pair queue
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - Case
     - Outcome
     - Decided by
   * - A hit written into a hit FIFO and a pop by the merge in the same cycle
     - Both happen. A hit can be popped from the cycle after its write, never in the cycle of the
       write.
     - ``match_lane`` ``fill``, ``hit_valid``
   * - A hit FIFO reaching 15 entries
     - The lane's nearly-full flag rises, and the stall follows one edge later. At most one more
       hit can be written in between, into the sixteenth entry. A full FIFO is never written. A hit
       that reaches stage 4 during the stall is held there and written once the stall falls.
     - ``match_lane`` ``nearly_full``, ``sequencer`` ``stall``
   * - Hits in several lanes in one cycle
     - The merge pops one hit per cycle. Lanes whose nearly-full flag is set go first, in
       round-robin order among themselves, and otherwise every lane with a hit in round-robin order.
       Each of the two levels keeps its own pointer.
     - ``pair_merge`` ``urgent_mask``, ``plain_mask``
   * - A hit staged while the queue is empty and the head is free or popped
     - The hit goes straight into the head register, one cycle after staging.
     - ``pair_merge`` ``queue_empty``, ``head_valid``
   * - The head popped by the formatter
     - The head is reloaded at the same edge from the queue, or from the staging register when
       the queue is empty, so one pair leaves the queue per cycle.
     - ``pair_merge`` ``head_valid``
   * - Staging register, queue and head holding 65 hits while the formatter pops
     - No lane is popped in that cycle. The merge pops a lane again from the next cycle.
     - ``pair_merge`` ``held_count``, ``queue_full``
   * - A pair written into the formatter's skid buffer and one leaving it in the same cycle
     - Both happen. The room flag that allows a pop of the head is registered as if no pair
       leaves, so ``pair_ready`` does not reach it. With ``pair_ready`` high the formatter pops
       every cycle.
     - ``pair_formatter`` ``format_room``
   * - ``pair_ready`` high at an edge with ``pair_valid`` high
     - The pair is taken, and the output register loads the next pair from the skid at the same
       edge. A pair written into an empty skid reaches the output register at the next edge.
     - ``pair_formatter`` ``output_valid``, ``skid_read_pointer``
   * - ``pair_ready`` low for a long time
     - Pairs wait in the skid, the queue and then the hit FIFOs, and the lanes stall. No hit or pair
       is lost.
     - ``sequencer`` ``stall``
   * - Order of pairs
     - Free. Every kept pair is issued exactly once.
     -

Force returns and sums
----------------------

The force-return port takes at most one return per cycle, and each return updates one tower entry
(+F) and one plate entry (-F) in two ``force_accumulator`` pipelines that run in step. Two returns
therefore never reach one entry at the same edge. When they follow each other within three cycles,
the second one's macro read misses the first one's sum, and the pipeline forwards it.

.. list-table:: Two returns to one entry
   :header-rows: 1
   :widths: 20 80

   * - Second accepted after the first
     - Where the second finds the first one's sum
   * - 1 cycle
     - in the result register (``sum_result``), taken through the AND-OR select into the adder
       (``loop_result``)
   * - 2 cycles
     - in the result register, merged into the operand register at the end of S1
       (``match_written``)
   * - 3 cycles
     - in the copy of the written sum (``sum_written``), merged likewise (``match_held``). The
       second one's macro read fell on the edge of the first one's write and returned the old word.
   * - 4 cycles or more
     - in the macro, written before the second one's read

In every case both returns are added with no stall, and each sum is the 32-bit wraparound sum of
all returns to its entry, in any order. A return accepted at edge n is in the macros from edge
n + 4 on.

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - Case
     - Outcome
     - Decided by
   * - A directory update by the op in S1 and the lookup by the next op
     - The next op sees the update. The directory is updated in order at S1.
     - ``force_accumulator`` live and epoch bits
   * - A return and a sweep op for the same cycle
     - The return takes the slot, and the sweep op waits. A stray return takes the slot too.
       Returns are never delayed by a sweep.
     - ``force_accumulator`` ``sweep_inject``
   * - A sweep op for an entry whose last returns are still in S1 to S4
     - The sweep op reads through the same forwarding, so the exported sum includes those returns.
     - ``force_accumulator`` ``match_result``, ``match_written``, ``match_held``
   * - Returns of two chunks for one plate index
     - The chunks share the entry, and a return of either chunk evicts the other chunk's sum to
       the export FIFO and starts from zero. The evicted sum includes that chunk's returns still in
       S2 to S4. With returns interleaved (P1, Q1, P2, Q2) both chunks' sums leave in parts. Each
       record carries the sequence of the chunk whose returns it holds, taken from the epoch in the
       directory, and every part leaves before that chunk's chunk-done record. The receiver adds
       records with equal kind, sequence and index.
     - ``force_accumulator`` ``s1_evict``, ``export_register``
   * - A plate sweep op of chunk c and a return of chunk c + 1 for one index
     - The one that reaches S1 first decides. A sweep op first exports c's sum and clears the entry,
       and the return then starts from zero. A return first evicts c's sum, and the sweep op then
       finds the entry live with the other epoch and leaves it.
     - ``force_accumulator`` ``s1_sweep_hit``, ``s1_evict``
   * - Hits counted and a return subtracted for one group or chunk at the same edge
     - Both apply.
     - ``export_stage`` ``count`` of the ring position and of the set
   * - A return and the count of its own hit
     - The hit is counted 2 edges after its FIFO write, while its pair reaches ``pair_valid`` 5
       edges after that write at the earliest. A return therefore never precedes its count.
     - ``sequencer`` ``hit_count``
   * - A return and the end of its group's pass at the same edge
     - Both apply. The group is finished once its pass has ended and its count is zero, and every
       later return for it is stray.
     - ``export_stage`` ``ended``, ``count``
   * - Stray return (tower slot not below RING x LANES, group or chunk with nothing outstanding,
       tower epoch not the current epoch of its ring position, or set bit not the set of its
       group's pass)
     - Accepted, counted in RETURNS and STRAY_RETURNS, and otherwise dropped. It changes no sum and
       no count and causes no export.
     - ``export_stage`` ``return_ok``
   * - Two ring positions finished at once
     - The lower-numbered position is swept first.
     - ``export_stage`` ``next_tower_position``
   * - Both chunks finished at once
     - The older chunk is swept first.
     - ``export_stage`` ``older_set``, ``plate_sweep_epoch``
   * - A return transferred at the edge that registers the fall of ``frc_ready``
     - Accepted. Each export FIFO keeps room for it.
     - ``export_stage`` ``fifo_room``

Export port
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - Case
     - Outcome
     - Decided by
   * - A plate sum, a tower sum and a chunk-done record all waiting
     - Plate sums go first, then tower sums, then the chunk-done record.
     - ``export_stage`` ``choice``
   * - A record pushed into an export FIFO and one taken from it in the same cycle
     - Both happen. A pushed record can reach the output register at the next edge. A taken head
       is retired at the edge after its take, and its entry counts as free from the take. A full
       FIFO is written only at an edge that also retires its head.
     - ``export_stage`` FIFO ``count``, ``taken``
   * - ``exp_ready`` high at an edge with ``exp_valid`` high
     - The record is taken, and the output register loads the next record at the same edge.
     - ``export_stage`` ``exp_valid``, ``advance``
   * - Sweeps under export back-pressure
     - A sweep op is injected only while its export FIFO has room for the ops in S1 to S3 and five
       more entries (six for the tower FIFO), a registered flag. Under back-pressure the sweep
       pauses, and the returns keep their own room. Sweeps never lower ``frc_ready``.
     - ``export_stage`` ``tower_sweep_allow``, ``plate_sweep_allow``
   * - ``exp_ready`` low for a long time
     - Export records wait, and ``frc_ready`` falls once an export FIFO could overflow. Nothing is
       lost, and the 4-cycle bound counts from acceptance.
     - ``export_stage`` ``frc_ready``
   * - The chunk-done record of chunk c and the sums of c
     - The chunk-done record is the last record of c. It is offered only once c's sweeps are done
       and no record of c is left in either FIFO, so it follows every tower sum of c's groups and
       every plate sum of c, swept or evicted, however long ``exp_ready`` was low. Chunk-done
       records leave in chunk order. Otherwise the order of export records is free.
     - ``export_stage`` ``chunk_complete``
   * - The chunk-done record of chunk c and the first pass of chunk c + 2
     - The set bit is free from the edge after the chunk-done record is loaded into the export
       output register, so chunk c + 2 can start before the network has taken the record.
     - ``export_stage`` ``plate_epoch_free``
   * - A ``clk`` reset with a pair or export record at its port
     - A pair or record shown at edge 3 may still be taken at edge 3, and ``pair_valid`` and
       ``exp_valid`` are low from edge 4 on. Everything still inside (hits, queued pairs, sums not
       yet exported, the FIFOs and a chunk-done record not yet sent) is cleared and never sent.
       The node resets its channels with ``rst_n`` as well.
     - reset of every ``clk`` unit

Resets
======

Each reset acts on its own domain only. For ``clk``, edge 0 is the first rising edge of ``clk`` at
which ``rst_n`` is sampled low, and edge m the first one at which it is sampled high again. For
``aclk``, edges are counted the same way with ``aresetn``. ``rst_n`` passes a three-flop pipeline
and ``aresetn`` a two-flop pipeline before they reach the logic.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - ``rst_n`` alone
     - ``aresetn`` alone
   * - Logic in reset
     - ``clk`` edges 3 to m + 2
     - ``aclk`` edges 2 to m + 1
   * - What it clears
     - datapath, directories, outstanding counts, counters, every register (CTRL.ENABLE, CUTOFF,
       regions, sequences)
     - the AXI slave's protocol state only
   * - Ports held low
     - ``twr_ready``, ``plt_ready`` and ``frc_ready`` at ``clk`` edges 3 to m + 2. ``pair_valid``
       and ``exp_valid`` at edges 4 to m + 3. ``s_axi_awready``, ``s_axi_wready`` and
       ``s_axi_arready`` from the fourth ``aclk`` edge after ``clk`` edge 0 until the ``clk`` domain
       has left reset.
     - every AXI output at ``aclk`` edges 3 to m + 2
   * - Earliest transfer afterwards
     - ``frc_`` at ``clk`` edge m + 3. ``twr_`` and ``plt_`` once CTRL.ENABLE has been written 1.
     - at ``aclk`` edge m + 3
   * - Unaffected
     - the AXI slave's state, and a response that it owes
     - configuration, counters and all ``clk`` traffic

``twr_ready``, ``plt_ready`` and ``frc_ready`` are registered from the ``clk`` pipeline's second
flop, one stage ahead of the reset that reaches the logic. They are therefore low at exactly the
edges at which the logic behind them is in reset.

``rst_n`` must be low for at least two cycles. ``aresetn`` may be low for a single cycle, and
neither reset creates an access on its own.

Outcomes around a ``clk`` reset:

* A pair may still leave at edge 3. The node resets the force pipelines with ``rst_n``, so its
  return is not expected.
* A return presented in the first cycle after the reset ends is taken once ``frc_ready`` rises. It
  is stray, so RETURNS and STRAY_RETURNS then read 1.
* An AXI access presented in the first cycle after the reset ends waits until the readies rise and
  then completes normally, reading reset values.
* An AXI access in progress when ``rst_n`` falls still gets its response, in one of three ways,
  and which one is free. If the register file acted on it before its reset, the response is the
  normal one, and a write is then cleared by the reset. If the request reached the register file
  while it was in reset, the response is SLVERR with read data 0, and a write is lost. If the slave
  had not yet sent the request, it waits until the ``clk`` domain has left reset, and the access
  completes normally.

Outcomes around an ``aclk`` reset:

* As AXI requires, the master holds its valids low while ``aresetn`` is low.
* An access in progress when ``aresetn`` falls gets no response. A write that already reached the
  registers stays.
* An access presented in the first cycle after the reset ends is taken from edge m + 3 and
  completes normally.
