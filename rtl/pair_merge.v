// Round-robin merge of the lane hit FIFOs into the pair queue, nearly-full lanes first.

module pair_merge #(
  parameter LANES = 16
) (
  input  wire                      clk,
  input  wire                      rst_n,
  input  wire                      scan_en,

  input  wire [LANES-1:0]          lane_hit_valid,
  input  wire [LANES-1:0]          lane_nearly_full,
  input  wire [LANES*10-1:0]       lane_hit_entry,
  output wire [LANES-1:0]          lane_hit_pop,

  output wire                      queue_valid,
  output wire [$clog2(LANES)+9:0]  queue_entry,    // {lane, set, bank, plate index}
  output wire [2*LANES-1:0]        queue_record,   // one-hot of the head's lane and bank, bit 2*lane+bank
  input  wire                      queue_pop,
  output wire                      merge_idle
);

  localparam LANE_W = $clog2(LANES);
  localparam ENTRY_W = LANE_W + 10;
  localparam DEPTH = 64;

  // ARBITER
  // A nearly-full lane holds the stall for every lane until it is popped,
  // so nearly-full lanes are served ahead of the rest. Each of the two
  // levels keeps its own round-robin pointer.
  wire [LANES-1:0] urgent_request;
  wire [LANES-1:0] urgent_grant;
  wire [LANES-1:0] plain_grant;
  wire [LANES-1:0] grant;
  wire             urgent;
  wire             lane_push;
  reg  [LANES-1:0] urgent_mask;   // lanes after the last urgent grant
  reg  [LANES-1:0] plain_mask;    // lanes after the last plain grant
  reg              queue_full;

  // Bits above the lowest set bit, as a log-depth prefix OR
  function [LANES-1:0] above_lowest;
    input [LANES-1:0] request;
    integer           span;
    begin
      above_lowest = request << 1;
      for (span = 1; span < LANES; span = span * 2) begin
        above_lowest = above_lowest | (above_lowest << span);
      end
    end
  endfunction

  function [LANES-1:0] round_robin;
    input [LANES-1:0] request;
    input [LANES-1:0] after_last;
    reg   [LANES-1:0] masked;
    begin
      masked = request & after_last;
      if (|masked) begin
        round_robin = masked & ~above_lowest(masked);
      end else begin
        round_robin = request & ~above_lowest(request);
      end
    end
  endfunction

  assign urgent_request = lane_hit_valid & lane_nearly_full;
  assign urgent = |urgent_request;
  assign urgent_grant = round_robin(urgent_request, urgent_mask);
  assign plain_grant = round_robin(lane_hit_valid, plain_mask);
  assign grant = urgent ? urgent_grant : plain_grant;
  assign lane_hit_pop = queue_full ? {LANES{1'b0}} : grant;
  assign lane_push = !queue_full && (|lane_hit_valid);

  always @(posedge clk) begin
    if (!rst_n) begin
      urgent_mask <= {LANES{1'b0}};
      plain_mask <= {LANES{1'b0}};
    end else if (lane_push) begin
      if (urgent) begin
        urgent_mask <= above_lowest(urgent_grant);
      end else begin
        plain_mask <= above_lowest(plain_grant);
      end
    end
  end

  // GRANTED ENTRY
  reg [LANE_W-1:0] grant_lane;
  reg [9:0]        grant_entry;
  integer          lane;

  always @(*) begin
    grant_lane = {LANE_W{1'b0}};
    grant_entry = 10'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (grant[lane]) begin
        grant_lane = grant_lane | lane[LANE_W-1:0];
        grant_entry = grant_entry | lane_hit_entry[10*lane +: 10];
      end
    end
  end

  // STAGING REGISTER
  reg               staged_valid;
  reg [ENTRY_W-1:0] staged_entry;

  always @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= lane_push;
    end
  end

  always @(posedge clk) begin
    if (lane_push) begin
      staged_entry <= {grant_lane, grant_entry};
    end
  end

  // OCCUPANCY
  // The count covers the staging register, the queue and its head, so a lane
  // is popped only when its entry is sure of a place one cycle later.
  reg [6:0] held_count;
  reg [6:0] held_count_next;

  always @(*) begin
    case ({lane_push, queue_pop})
      2'b10:   held_count_next = held_count + 7'd1;
      2'b01:   held_count_next = held_count - 7'd1;
      default: held_count_next = held_count;
    endcase
  end

  // The queue reads full in reset, so no lane is popped while the queue is cleared.
  always @(posedge clk) begin
    if (!rst_n) begin
      held_count <= 7'd0;
      queue_full <= 1'b1;
    end else begin
      held_count <= held_count_next;
      queue_full <= (held_count_next == DEPTH + 1);
    end
  end

  // QUEUE CONTROL
  // The head register is loaded from the queue, or straight from the staging
  // register when the queue is empty, so a hit still reaches the head one cycle
  // after staging. Every decision here comes from flops.
  reg              head_valid;
  reg  [6:0]       queue_count;
  reg              queue_empty;
  reg  [6:0]       queue_count_next;
  reg  [5:0]       write_pointer;
  reg  [DEPTH-1:0] read_select;   // one-hot read pointer
  wire             head_free;
  wire             head_load;
  wire             queue_write;
  wire             queue_read;
  wire [DEPTH-1:0] write_select;

  assign head_free = !head_valid || queue_pop;
  assign head_load = head_free && (staged_valid || !queue_empty);
  assign queue_read = head_free && !queue_empty;
  assign queue_write = staged_valid && !(head_free && queue_empty);
  assign write_select = {{(DEPTH-1){1'b0}}, 1'b1} << write_pointer;

  always @(*) begin
    case ({queue_write, queue_read})
      2'b10:   queue_count_next = queue_count + 7'd1;
      2'b01:   queue_count_next = queue_count - 7'd1;
      default: queue_count_next = queue_count;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 7'd0;
      queue_empty <= 1'b1;
    end else begin
      queue_count <= queue_count_next;
      queue_empty <= (queue_count_next == 7'd0);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
    end else if (queue_write) begin
      write_pointer <= write_pointer + 6'd1;
    end
  end

  // The read pointer is kept one-hot, so no select fan-out tree sits in front
  // of the 64:1 read mux.
  always @(posedge clk) begin
    if (!rst_n) begin
      read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
    end else if (queue_read) begin
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  // QUEUE STORAGE
  // The staged entry is written at the write pointer even when it bypasses the
  // queue into the head, which keeps the entry gates off the head decision. The
  // slot is always free, because staging, queue and head together hold at most
  // DEPTH + 1 hits.
  wire [DEPTH*ENTRY_W-1:0] queue_flat;
  reg  [ENTRY_W-1:0]       queue_read_entry;
  integer                  slot;
  genvar i;

  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : gen_entry
      reg  [ENTRY_W-1:0] entry;
      wire               entry_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (staged_valid && write_select[i]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= staged_entry;
      end

      assign queue_flat[ENTRY_W*i +: ENTRY_W] = entry;
    end
  endgenerate

  always @(*) begin
    queue_read_entry = {ENTRY_W{1'b0}};
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin
      if (read_select[slot]) begin
        queue_read_entry = queue_read_entry | queue_flat[ENTRY_W*slot +: ENTRY_W];
      end
    end
  end

  // HEAD REGISTER
  // The lane and bank are kept one-hot as well, so each record select in the
  // formatter rows is a flop of its own.
  reg  [ENTRY_W-1:0] head_entry;
  reg  [2*LANES-1:0] head_record;
  wire [ENTRY_W-1:0] head_next;
  wire [LANE_W-1:0]  head_next_lane;
  wire               head_next_bank;

  assign head_next = queue_empty ? staged_entry : queue_read_entry;
  assign head_next_lane = head_next[ENTRY_W-1:10];
  assign head_next_bank = head_next[8];

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= staged_valid || !queue_empty;
    end
  end

  always @(posedge clk) begin
    if (head_load) begin
      head_entry <= head_next;
      head_record <= {{(2*LANES-1){1'b0}}, 1'b1} << {head_next_lane, head_next_bank};
    end
  end

  assign queue_valid = head_valid;
  assign queue_entry = head_entry;
  assign queue_record = head_record;
  assign merge_idle = !staged_valid && queue_empty && !head_valid;

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      queue_overflow: assert (!(queue_write && queue_count == DEPTH));
      queue_underflow: assert (!(queue_pop && !queue_valid));
      head_behind_queue: assert (head_valid || queue_empty);
      pop_without_hit: assert ((lane_hit_pop & ~lane_hit_valid) == {LANES{1'b0}});
      pop_one_lane: assert ((lane_hit_pop & (lane_hit_pop - {{(LANES-1){1'b0}}, 1'b1})) == {LANES{1'b0}});
      nearly_full_first: assert (!(urgent && lane_push) || (|(lane_hit_pop & urgent_request)));
    end
  end

endmodule
