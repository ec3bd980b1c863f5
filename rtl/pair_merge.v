// Round-robin merge of the lane hit FIFOs into the pair queue.

module pair_merge #(
  parameter LANES = 16
) (
  input  wire                      clk,
  input  wire                      rst_n,
  input  wire                      scan_en,

  input  wire [LANES-1:0]          lane_hit_valid,
  input  wire [LANES*10-1:0]       lane_hit_entry,
  output wire [LANES-1:0]          lane_hit_pop,

  output wire                      queue_valid,
  output wire [$clog2(LANES)+9:0]  queue_entry,   // {lane, set, bank, plate index}
  input  wire                      queue_pop,
  output wire                      merge_idle
);

  localparam LANE_W = $clog2(LANES);
  localparam ENTRY_W = LANE_W + 10;
  localparam DEPTH = 64;

  // ARBITER
  wire [LANES-1:0] lowest_lane;
  wire [LANES-1:0] masked_request;
  wire [LANES-1:0] masked_grant;
  wire [LANES-1:0] plain_grant;
  wire [LANES-1:0] grant;
  wire             lane_push;
  reg  [LANES-1:0] priority_mask;   // lanes after the last grant
  reg              queue_full;

  assign lowest_lane = {{(LANES-1){1'b0}}, 1'b1};
  assign masked_request = lane_hit_valid & priority_mask;
  assign masked_grant = masked_request & (~masked_request + lowest_lane);
  assign plain_grant = lane_hit_valid & (~lane_hit_valid + lowest_lane);
  assign grant = (|masked_request) ? masked_grant : plain_grant;
  assign lane_hit_pop = queue_full ? {LANES{1'b0}} : grant;
  assign lane_push = !queue_full && (|lane_hit_valid);

  always @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= {LANES{1'b0}};
    end else if (lane_push) begin
      priority_mask <= ~(grant | (grant - lowest_lane));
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
  // The count covers the staging register as well as the queue, so a lane is
  // popped only when its entry is sure of a queue slot one cycle later.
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
      queue_full <= (held_count_next == DEPTH);
    end
  end

  // QUEUE POINTERS
  reg  [6:0]       write_pointer;
  reg  [6:0]       read_pointer;
  wire [6:0]       queue_count;
  wire [DEPTH-1:0] write_select;

  assign queue_count = write_pointer - read_pointer;
  assign queue_valid = (write_pointer != read_pointer);
  assign write_select = {{(DEPTH-1){1'b0}}, 1'b1} << write_pointer[5:0];
  assign merge_idle = !staged_valid && !queue_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
    end else if (staged_valid) begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 7'd0;
    end else if (queue_pop) begin
      read_pointer <= read_pointer + 7'd1;
    end
  end

  // QUEUE STORAGE
  wire [DEPTH*ENTRY_W-1:0] queue_flat;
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

  assign queue_entry = queue_flat[ENTRY_W*read_pointer[5:0] +: ENTRY_W];

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      queue_overflow: assert (!(staged_valid && queue_count == DEPTH));
      queue_underflow: assert (!(queue_pop && !queue_valid));
      pop_without_hit: assert ((lane_hit_pop & ~lane_hit_valid) == {LANES{1'b0}});
    end
  end

endmodule
