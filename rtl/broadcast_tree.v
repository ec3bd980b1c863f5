// Registered fan-out of the broadcast plate record to the lane rows.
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

    output wire [ROWS-1:0]      row_eligible,
    output wire [ROWS-1:0]      row_key_positive,
    output wire [ROWS-1:0]      row_key_zero,
    output wire [ROWS*72-1:0]   row_position,
    output wire [ROWS*20-1:0]   row_id,
    output wire [ROWS*10-1:0]   row_entry,
    output wire [ROWS-1:0]      row_bank_early,

    output reg                  marker_valid,
    output reg                  marker_end,
    output reg                  marker_bank,

    output reg  [4:0]           lane_shift,
    output reg  [23:0]          lane_saturate_mask,
    output reg  [23:0]          lane_round_mask,
    output reg  [17:0]          lane_cutoff
);

    localparam FIRST = (ROWS + 1) / 2;
    localparam RAW = 2 + 12 + 72 + 20 + 10;
    localparam WIDTH = 3 + 72 + 20 + 10;

    // FIRST LEVEL
    // It registers the broadcast macro output directly. Every copy has its
    // own clock gate, so synthesis cannot merge the copies.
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

    wire [RAW-1:0] first_word [0:FIRST-1];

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

            assign first_word[copy] = {word_valid, word_rest};
        end
    endgenerate

    // SECOND LEVEL
    // Ownership needs the plate atom in its home slab (dz = 0). Against a
    // tower key (dz, 0, 0) only the sign of the plate's (dy, dx) matters.
    genvar row;
    generate
        for (row = 0; row < ROWS; row = row + 1) begin : gen_row
            wire            gated_clk;
            reg             word_eligible;
            reg [WIDTH-2:0] word_rest;
            wire [RAW-1:0]  source = first_word[row / 2];

            wire       source_valid = source[RAW-1];
            wire       source_oor = source[RAW-2];
            wire [3:0] plate_dz = source[RAW-3:RAW-6];
            wire [3:0] plate_dy = source[RAW-7:RAW-10];
            wire [3:0] plate_dx = source[RAW-11:RAW-14];

            wire dx_zero = (plate_dx == 4'd0);
            wire dy_zero = (plate_dy == 4'd0);
            wire dx_positive = ~plate_dx[3] & ~dx_zero;
            wire dy_positive = ~plate_dy[3] & ~dy_zero;

            wire eligible = source_valid & ~source_oor & (plate_dz == 4'd0);
            wire key_positive = dy_positive | (dy_zero & dx_positive);
            wire key_zero = dy_zero & dx_zero;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (~stall | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                if (!rst_n) begin
                    word_eligible <= 1'b0;
                end else begin
                    word_eligible <= eligible;
                end
            end

            always @(posedge gated_clk) begin
                word_rest <= {key_positive, key_zero, source[RAW-15:0]};
            end

            assign row_eligible[row] = word_eligible;
            assign row_key_positive[row] = word_rest[WIDTH-2];
            assign row_key_zero[row] = word_rest[WIDTH-3];
            assign row_position[row*72 +: 72] = word_rest[101:30];
            assign row_id[row*20 +: 20] = word_rest[29:10];
            assign row_entry[row*10 +: 10] = word_rest[9:0];
            assign row_bank_early[row] = source[8];
        end
    endgenerate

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
    // The lanes quantize with two masks decoded once here. A difference bit
    // at or above SHIFT + 8 saturates the result, and the bits below SHIFT
    // are the ones shifted out.
    wire [5:0]  saturate_from = {1'b0, cfg_shift} + 6'd8;
    wire [23:0] saturate_mask;
    wire [23:0] round_mask;

    genvar position;
    generate
        for (position = 0; position < 24; position = position + 1) begin : gen_mask
            localparam [5:0] POSITION = position;
            assign saturate_mask[position] = (POSITION >= saturate_from);
            assign round_mask[position] = (POSITION < {1'b0, cfg_shift});
        end
    endgenerate

    always @(posedge clk) begin
        lane_shift <= cfg_shift;
        lane_saturate_mask <= saturate_mask;
        lane_round_mask <= round_mask;
        lane_cutoff <= cfg_cutoff;
    end

endmodule
