// Sequencer: pass scheduling, broadcast read, bank and set release, and the lane stall.
module sequencer #(
    parameter LANES = 16,
    parameter RING = 64 / LANES,                      // derived, never overridden
    parameter RING_W = (RING > 1) ? $clog2(RING) : 1, // derived, never overridden
    parameter LANE_W = $clog2(LANES)                  // derived, never overridden
) (
    input  wire                 clk,
    input  wire                 rst_n,

    input  wire                 load_valid,
    input  wire                 load_clear,
    input  wire                 load_bank,
    input  wire                 fill_write,
    input  wire                 fill_set,
    input  wire [7:0]           fill_index,
    input  wire                 group_close,
    input  wire                 group_close_bank,
    input  wire                 group_chunk_end,
    input  wire                 set_close,
    input  wire                 set_close_set,
    input  wire [7:0]           set_last_index,
    input  wire                 import_idle,
    output wire [1:0]           bank_free,
    output wire [1:0]           set_free,

    input  wire [LANES-1:0]     lane_nearly_full,
    input  wire [LANES-1:0]     lane_hit_written,
    output reg                  stall,

    output reg                  read_valid,
    output reg                  read_set,
    output reg                  read_bank,
    output reg  [7:0]           read_index,
    output reg                  read_end,

    input  wire                 marker_valid,
    input  wire                 marker_end,
    input  wire                 marker_bank,

    input  wire                 format_retire,
    input  wire                 format_retire_bank,
    input  wire                 format_retire_set,
    output wire [2*RING_W-1:0]  bank_ring_position,
    output wire [1:0]           bank_epoch,

    input  wire [RING-1:0]      ring_free,
    input  wire [1:0]           plate_epoch_free,
    output reg  [LANE_W:0]      hit_count,
    output reg  [RING_W-1:0]    hit_ring_position,
    output reg                  hit_set,
    output reg                  pass_start,
    output reg  [RING_W-1:0]    pass_ring_position,
    output reg                  pass_epoch,
    output reg  [15:0]          pass_group_sequence,
    output reg                  pass_set,
    output reg  [15:0]          pass_chunk_sequence,
    output reg                  pass_chunk_first,
    output reg                  pass_end,
    output reg  [RING_W-1:0]    pass_end_ring_position,
    output reg                  pass_end_set,
    output reg                  pass_end_chunk_last,

    input  wire                 cfg_group_sequence_write,
    input  wire [15:0]          cfg_group_sequence,
    input  wire                 cfg_chunk_sequence_write,
    input  wire [15:0]          cfg_chunk_sequence,
    output reg                  event_candidate,
    output wire                 event_stall,
    output wire                 event_pass,
    output reg                  issue_idle,
    output reg  [15:0]          next_group_sequence,
    output reg  [15:0]          next_chunk_sequence
);

    // Hits of one bank or set that are not yet formatted: at most 16 per
    // lane FIFO plus the queue and formatter, well inside 10 bits.
    localparam COUNT_W = 10;

    localparam [1:0] BANK_FREE = 2'd0;
    localparam [1:0] BANK_READY = 2'd1;
    localparam [1:0] BANK_ACTIVE = 2'd2;
    localparam [1:0] BANK_DRAIN = 2'd3;

    localparam [1:0] SET_FREE = 2'd0;
    localparam [1:0] SET_FULL = 2'd1;
    localparam [1:0] SET_DRAIN = 2'd2;

    localparam [31:0] LAST_RING_NUMBER = RING - 1;
    localparam [RING_W-1:0] LAST_RING = LAST_RING_NUMBER[RING_W-1:0];

    // STALL
    // Registered OR of the nearly-full flags. It freezes the broadcast read,
    // the broadcast pipeline and every lane.
    always @(posedge clk) begin
        if (!rst_n) begin
            stall <= 1'b0;
        end else begin
            stall <= |lane_nearly_full;
        end
    end

    assign event_stall = stall;

    // BANK AND SET STATE
    reg [1:0]         bank_state [0:1];
    reg [1:0]         bank_chunk_end;
    reg [1:0]         bank_set;
    reg [RING_W-1:0]  bank_ring [0:1];
    reg [1:0]         bank_epoch_bit;
    reg [COUNT_W-1:0] bank_count [0:1];

    reg [1:0]         set_state [0:1];
    reg [7:0]         set_last [0:1];
    reg [COUNT_W-1:0] set_count [0:1];

    assign bank_free[0] = (bank_state[0] == BANK_FREE);
    assign bank_free[1] = (bank_state[1] == BANK_FREE);
    assign set_free[0] = (set_state[0] == SET_FREE);
    assign set_free[1] = (set_state[1] == SET_FREE);
    assign bank_ring_position = {bank_ring[1], bank_ring[0]};
    assign bank_epoch = bank_epoch_bit;

    // PASS START
    // The next pass may begin in the cycle that reads the last record of
    // the current one, so passes follow each other with no idle cycle.
    reg               pass_bank_pointer;
    reg               pass_set_pointer;
    reg               chunk_first;
    reg [RING_W-1:0]  ring_position;
    reg               ring_epoch;
    reg [7:0]         read_last;

    wire read_free = ~read_valid | read_end;
    wire bank_ready = (bank_state[pass_bank_pointer] == BANK_READY);
    wire set_ready = (set_state[pass_set_pointer] == SET_FULL);
    wire ring_ready = ring_free[ring_position];
    wire epoch_ready = ~chunk_first | plate_epoch_free[pass_set_pointer];
    wire start = ~stall & read_free & bank_ready & set_ready & ring_ready & epoch_ready;
    wire start_chunk_end = bank_chunk_end[pass_bank_pointer];

    always @(posedge clk) begin
        if (!rst_n) begin
            pass_bank_pointer <= 1'b0;
            pass_set_pointer <= 1'b0;
            chunk_first <= 1'b1;
            ring_position <= {RING_W{1'b0}};
            ring_epoch <= 1'b0;
        end else if (start) begin
            pass_bank_pointer <= ~pass_bank_pointer;
            if (start_chunk_end) begin
                pass_set_pointer <= ~pass_set_pointer;
            end
            chunk_first <= start_chunk_end;
            if (ring_position == LAST_RING) begin
                ring_position <= {RING_W{1'b0}};
                ring_epoch <= ~ring_epoch;
            end else begin
                ring_position <= ring_position + {{(RING_W-1){1'b0}}, 1'b1};
            end
        end
    end

    // SEQUENCE COUNTERS
    // A group takes its sequence when its first record is loaded, and a set
    // when its first record is written. A register write presets the
    // sequence of the next group or set and wins over a start in that cycle.
    reg [15:0] bank_sequence [0:1];
    reg [15:0] set_sequence [0:1];

    wire group_open = load_valid & load_clear;
    wire set_open = fill_write & (fill_index == 8'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            next_group_sequence <= 16'd0;
            next_chunk_sequence <= 16'd0;
        end else begin
            if (cfg_group_sequence_write) begin
                next_group_sequence <= cfg_group_sequence;
            end else if (group_open) begin
                next_group_sequence <= next_group_sequence + 16'd1;
            end
            if (cfg_chunk_sequence_write) begin
                next_chunk_sequence <= cfg_chunk_sequence;
            end else if (set_open) begin
                next_chunk_sequence <= next_chunk_sequence + 16'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (group_open) begin
            bank_sequence[load_bank] <= next_group_sequence;
        end
        if (set_open) begin
            set_sequence[fill_set] <= next_chunk_sequence;
        end
    end

    // PASS START OUTPUTS
    always @(posedge clk) begin
        if (!rst_n) begin
            pass_start <= 1'b0;
        end else begin
            pass_start <= start;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pass_ring_position <= {RING_W{1'b0}};
            pass_epoch <= 1'b0;
            pass_group_sequence <= 16'd0;
            pass_set <= 1'b0;
            pass_chunk_sequence <= 16'd0;
            pass_chunk_first <= 1'b0;
        end else if (start) begin
            pass_ring_position <= ring_position;
            pass_epoch <= ring_epoch;
            pass_group_sequence <= bank_sequence[pass_bank_pointer];
            pass_set <= pass_set_pointer;
            pass_chunk_sequence <= set_sequence[pass_set_pointer];
            pass_chunk_first <= chunk_first;
        end
    end

    // BROADCAST READ
    // One address per cycle from 0 to the set's last index. The bank, the
    // set and the end-of-pass marker go with each read.
    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_end <= 1'b0;
        end else if (!stall) begin
            if (start) begin
                read_valid <= 1'b1;
                read_end <= (set_last[pass_set_pointer] == 8'd0);
            end else if (read_valid && !read_end) begin
                read_end <= (read_index + 8'd1 == read_last);
            end else begin
                read_valid <= 1'b0;
                read_end <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_set <= 1'b0;
            read_bank <= 1'b0;
        end else if (!stall && start) begin
            read_set <= pass_set_pointer;
            read_bank <= pass_bank_pointer;
        end
    end

    always @(posedge clk) begin
        if (!stall) begin
            if (start) begin
                read_index <= 8'd0;
                read_last <= set_last[pass_set_pointer];
            end else if (read_valid && !read_end) begin
                read_index <= read_index + 8'd1;
            end
        end
    end

    // LANE PIPELINE SHADOW
    // The lanes advance in lockstep, so the marker is followed here through
    // their four stages with the same enable.
    reg [3:0] shadow_end;
    reg [3:0] shadow_bank;

    always @(posedge clk) begin
        if (!rst_n) begin
            shadow_end <= 4'd0;
            shadow_bank <= 4'd0;
        end else if (!stall) begin
            shadow_end <= {shadow_end[2:0], marker_end};
            shadow_bank <= {shadow_bank[2:0], marker_bank};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            event_candidate <= 1'b0;
        end else begin
            event_candidate <= marker_valid & ~stall;
        end
    end

    // HIT COUNT
    // lane_hit_written shows the FIFO writes one cycle late. The count goes
    // out one cycle after that, and pass_end one cycle after the pass's last
    // count, so every hit of a pass is counted before its end is seen.
    reg written_end;
    reg written_bank;
    reg counted_end;
    reg counted_bank;
    reg hit_bank;
    reg pass_end_bank;

    reg [LANE_W:0] written_total;

    always @(*) begin : count_written
        integer index;

        written_total = {(LANE_W+1){1'b0}};
        for (index = 0; index < LANES; index = index + 1) begin
            written_total = written_total + {{LANE_W{1'b0}}, lane_hit_written[index]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            written_end <= 1'b0;
            written_bank <= 1'b0;
            counted_end <= 1'b0;
            counted_bank <= 1'b0;
            hit_count <= {(LANE_W+1){1'b0}};
            hit_bank <= 1'b0;
            hit_ring_position <= {RING_W{1'b0}};
            hit_set <= 1'b0;
            pass_end <= 1'b0;
            pass_end_bank <= 1'b0;
            pass_end_ring_position <= {RING_W{1'b0}};
            pass_end_set <= 1'b0;
            pass_end_chunk_last <= 1'b0;
        end else begin
            written_end <= shadow_end[3] & ~stall;
            written_bank <= shadow_bank[3];
            counted_end <= written_end;
            counted_bank <= written_bank;
            hit_count <= written_total;
            hit_bank <= written_bank;
            hit_ring_position <= bank_ring[written_bank];
            hit_set <= bank_set[written_bank];
            pass_end <= counted_end;
            pass_end_bank <= counted_bank;
            pass_end_ring_position <= bank_ring[counted_bank];
            pass_end_set <= bank_set[counted_bank];
            pass_end_chunk_last <= bank_chunk_end[counted_bank];
        end
    end

    assign event_pass = pass_end;

    // UNFORMATTED HIT COUNTS
    // Hits written minus hits retired by the formatter, per bank and per set.
    reg [COUNT_W-1:0] bank_add [0:1];
    reg [COUNT_W-1:0] set_add [0:1];

    always @(*) begin : count_add
        integer index;

        for (index = 0; index < 2; index = index + 1) begin
            bank_add[index] = (hit_bank == index[0]) ? {{(COUNT_W-LANE_W-1){1'b0}}, hit_count} : {COUNT_W{1'b0}};
            set_add[index] = (hit_set == index[0]) ? {{(COUNT_W-LANE_W-1){1'b0}}, hit_count} : {COUNT_W{1'b0}};
        end
    end

    always @(posedge clk) begin : count_update
        integer index;

        if (!rst_n) begin
            for (index = 0; index < 2; index = index + 1) begin
                bank_count[index] <= {COUNT_W{1'b0}};
                set_count[index] <= {COUNT_W{1'b0}};
            end
        end else begin
            for (index = 0; index < 2; index = index + 1) begin
                bank_count[index] <= bank_count[index] + bank_add[index]
                                   - {{(COUNT_W-1){1'b0}}, format_retire & (format_retire_bank == index[0])};
                set_count[index] <= set_count[index] + set_add[index]
                                  - {{(COUNT_W-1){1'b0}}, format_retire & (format_retire_set == index[0])};
            end
        end
    end

    // BANK RELEASE
    // A bank is reloaded only after its pass has ended and no unformatted
    // hit refers to it, because the formatter reads the lane records.
    always @(posedge clk) begin : bank_release
        integer index;

        if (!rst_n) begin
            for (index = 0; index < 2; index = index + 1) begin
                bank_state[index] <= BANK_FREE;
            end
        end else begin
            for (index = 0; index < 2; index = index + 1) begin
                case (bank_state[index])
                    BANK_FREE: begin
                        if (group_close && group_close_bank == index[0]) begin
                            bank_state[index] <= BANK_READY;
                        end
                    end
                    BANK_READY: begin
                        if (start && pass_bank_pointer == index[0]) begin
                            bank_state[index] <= BANK_ACTIVE;
                        end
                    end
                    BANK_ACTIVE: begin
                        if (pass_end && pass_end_bank == index[0]) begin
                            bank_state[index] <= BANK_DRAIN;
                        end
                    end
                    default: begin
                        if (bank_count[index] == {COUNT_W{1'b0}}) begin
                            bank_state[index] <= BANK_FREE;
                        end
                    end
                endcase
            end
        end
    end

    always @(posedge clk) begin : bank_capture
        integer index;

        for (index = 0; index < 2; index = index + 1) begin
            if (!rst_n) begin
                bank_chunk_end[index] <= 1'b0;
                bank_set[index] <= 1'b0;
                bank_ring[index] <= {RING_W{1'b0}};
                bank_epoch_bit[index] <= 1'b0;
            end else begin
                if (group_close && group_close_bank == index[0]) begin
                    bank_chunk_end[index] <= group_chunk_end;
                end
                if (start && pass_bank_pointer == index[0]) begin
                    bank_set[index] <= pass_set_pointer;
                    bank_ring[index] <= ring_position;
                    bank_epoch_bit[index] <= ring_epoch;
                end
            end
        end
    end

    // SET RELEASE
    // A set is refilled only after the last pass of its chunk has ended and
    // none of its hits is left unformatted.
    always @(posedge clk) begin : set_release
        integer index;

        if (!rst_n) begin
            for (index = 0; index < 2; index = index + 1) begin
                set_state[index] <= SET_FREE;
            end
        end else begin
            for (index = 0; index < 2; index = index + 1) begin
                case (set_state[index])
                    SET_FREE: begin
                        if (set_close && set_close_set == index[0]) begin
                            set_state[index] <= SET_FULL;
                        end
                    end
                    SET_FULL: begin
                        if (pass_end && pass_end_chunk_last && pass_end_set == index[0]) begin
                            set_state[index] <= SET_DRAIN;
                        end
                    end
                    default: begin
                        if (set_count[index] == {COUNT_W{1'b0}}) begin
                            set_state[index] <= SET_FREE;
                        end
                    end
                endcase
            end
        end
    end

    always @(posedge clk) begin : set_capture
        integer index;

        for (index = 0; index < 2; index = index + 1) begin
            if (set_close && set_close_set == index[0]) begin
                set_last[index] <= set_last_index;
            end
        end
    end

    // IDLE
    always @(posedge clk) begin
        if (!rst_n) begin
            issue_idle <= 1'b0;
        end else begin
            issue_idle <= import_idle & ~read_valid
                        & bank_free[0] & bank_free[1] & set_free[0] & set_free[1];
        end
    end

    // CHECKS
    always @(posedge clk) begin
        if (rst_n && format_retire) begin
            assert (bank_count[format_retire_bank] + bank_add[format_retire_bank] != {COUNT_W{1'b0}});
            assert (set_count[format_retire_set] + set_add[format_retire_set] != {COUNT_W{1'b0}});
        end
        if (rst_n && group_close) begin
            assert (bank_state[group_close_bank] == BANK_FREE);
        end
        if (rst_n && set_close) begin
            assert (set_state[set_close_set] == SET_FREE);
        end
    end

endmodule
