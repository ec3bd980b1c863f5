// Registered fan-out of the broadcast plate record and the configuration to the lanes.
module broadcast_tree #(
    parameter LANES = 16,
    parameter ROWS = (LANES + 3) / 4    // derived, never overridden
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire                 stall,

    input  wire                 broadcast_valid,
    // The atom type (bits 109:104) is not needed by the lanes.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [110:0]         broadcast_record,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire                 broadcast_bank,
    input  wire                 broadcast_set,
    input  wire [7:0]           broadcast_index,
    input  wire                 broadcast_end,

    input  wire [4:0]           cfg_shift,
    input  wire [17:0]          cfg_cutoff,

    output wire [LANES-1:0]     plate_eligible,
    output wire [LANES-1:0]     plate_key_positive,
    output wire [LANES-1:0]     plate_key_zero,
    output wire [LANES*72-1:0]  plate_position,
    output wire [LANES*20-1:0]  plate_id,
    output wire [LANES*10-1:0]  plate_entry,
    output wire                 plate_bank_early,

    output reg                  marker_valid,
    output reg                  marker_end,
    output reg                  marker_bank,

    output reg  [4:0]           lane_shift,
    output reg  [23:0]          lane_round_mask,
    output reg  [17:0]          lane_cutoff
);

    localparam FIRST = (ROWS + 1) / 2;
    localparam RAW = 2 + 12 + 72 + 20 + 10;

    // FIRST LEVEL
    // It registers the broadcast macro output directly, one copy for every
    // two lane rows. Every copy has its own clock gate, so synthesis cannot
    // merge the copies. The second level is the operand register inside each
    // lane.
    wire [RAW-1:0] root_word = {
        broadcast_valid,
        broadcast_record[110],
        broadcast_record[83:72],
        broadcast_record[71:0],
        broadcast_record[103:84],
        broadcast_set,
        broadcast_bank,
        broadcast_index
    };

    wire [FIRST-1:0]    copy_eligible;
    wire [FIRST-1:0]    copy_key_positive;
    wire [FIRST-1:0]    copy_key_zero;
    wire [FIRST*72-1:0] copy_position;
    wire [FIRST*20-1:0] copy_id;
    wire [FIRST*10-1:0] copy_entry;

    genvar copy;
    generate
        for (copy = 0; copy < FIRST; copy = copy + 1) begin : gen_first
            wire          gated_clk;
            reg           word_valid;
            reg [RAW-2:0] word_rest;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (~stall | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                if (!rst_n) begin
                    word_valid <= 1'b0;
                end else begin
                    word_valid <= root_word[RAW-1];
                end
            end

            always @(posedge gated_clk) begin
                word_rest <= root_word[RAW-2:0];
            end

            // Ownership needs the plate atom in its home slab (dz = 0).
            // Against a tower key (dz, 0, 0) only the sign of the plate's
            // (dy, dx) matters.
            wire       word_oor = word_rest[RAW-2];
            wire [3:0] plate_dz = word_rest[RAW-3:RAW-6];
            wire [3:0] plate_dy = word_rest[RAW-7:RAW-10];
            wire [3:0] plate_dx = word_rest[RAW-11:RAW-14];

            wire dx_zero = (plate_dx == 4'd0);
            wire dy_zero = (plate_dy == 4'd0);
            wire dx_positive = ~plate_dx[3] & ~dx_zero;
            wire dy_positive = ~plate_dy[3] & ~dy_zero;

            assign copy_eligible[copy] = word_valid & ~word_oor & (plate_dz == 4'd0);
            assign copy_key_positive[copy] = dy_positive | (dy_zero & dx_positive);
            assign copy_key_zero[copy] = dy_zero & dx_zero;
            assign copy_position[copy*72 +: 72] = word_rest[101:30];
            assign copy_id[copy*20 +: 20] = word_rest[29:10];
            assign copy_entry[copy*10 +: 10] = word_rest[9:0];
        end
    endgenerate

    // LANE OPERANDS
    // Lane i sits in row i / 4 and takes the copy of its pair of rows.
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
            localparam COPY = lane / 8;

            assign plate_eligible[lane] = copy_eligible[COPY];
            assign plate_key_positive[lane] = copy_key_positive[COPY];
            assign plate_key_zero[lane] = copy_key_zero[COPY];
            assign plate_position[lane*72 +: 72] = copy_position[COPY*72 +: 72];
            assign plate_id[lane*20 +: 20] = copy_id[COPY*20 +: 20];
            assign plate_entry[lane*10 +: 10] = copy_entry[COPY*10 +: 10];
        end
    endgenerate

    // The lanes register the bank bit one level ahead of the operands, so
    // it leaves the read side register directly.
    assign plate_bank_early = broadcast_bank;

    // PASS MARKER
    // Valid, end-of-pass and bank travel beside the records for the sequencer.
    wire marker_clk;
    reg  marker_valid_1;
    reg  marker_end_1;
    reg  marker_bank_1;

    clock_gate u_marker_gate (
        .clk         (clk),
        .enable      (~stall | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (marker_clk)
    );

    always @(posedge marker_clk) begin
        if (!rst_n) begin
            marker_valid_1 <= 1'b0;
            marker_end_1 <= 1'b0;
            marker_bank_1 <= 1'b0;
            marker_valid <= 1'b0;
            marker_end <= 1'b0;
            marker_bank <= 1'b0;
        end else begin
            marker_valid_1 <= broadcast_valid;
            marker_end_1 <= broadcast_valid & broadcast_end;
            marker_bank_1 <= broadcast_bank;
            marker_valid <= marker_valid_1;
            marker_end <= marker_end_1;
            marker_bank <= marker_bank_1;
        end
    end

    // LANE CONFIGURATION
    // Bit k of the round mask is set for k < SHIFT, so it marks the bits
    // that the shift drops. The lanes keep their own registered copies.
    wire [23:0] round_mask;

    genvar position;
    generate
        for (position = 0; position < 24; position = position + 1) begin : gen_mask
            localparam [4:0] POSITION = position;
            assign round_mask[position] = (POSITION < cfg_shift);
        end
    endgenerate

    always @(posedge clk) begin
        lane_shift <= cfg_shift;
        lane_round_mask <= round_mask;
        lane_cutoff <= cfg_cutoff;
    end

endmodule
