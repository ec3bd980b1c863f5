// Match lane: tower record banks, distance test, ownership rule and hit FIFO.
module match_lane (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         stall,

    input  wire         load_valid,
    input  wire         load_strobe,
    input  wire         load_clear,
    input  wire         load_bank,
    input  wire [109:0] load_record,
    input  wire         load_eligible,

    input  wire         plate_eligible,
    input  wire         plate_key_positive,
    input  wire         plate_key_zero,
    input  wire [71:0]  plate_position,
    input  wire [19:0]  plate_id,
    input  wire [9:0]   plate_entry,
    input  wire         plate_bank_early,

    input  wire [4:0]   cfg_shift,
    input  wire [23:0]  cfg_round_mask,
    input  wire [17:0]  cfg_cutoff,

    output reg          hit_valid,
    output wire [9:0]   hit_entry,
    input  wire         hit_pop,
    output reg          hit_written,
    output reg          nearly_full,

    output wire [219:0] bank_record
);

    localparam DEPTH = 16;

    // TOWER RECORD BANKS
    // Each bank is clocked only when its own record is loaded. The eligible
    // bit is cleared in every lane at the start of a group, so a lane left
    // empty by a short group matches nothing.
    reg [109:0] bank_0;
    reg [109:0] bank_1;
    reg [1:0]   bank_eligible;
    wire        bank_0_clk;
    wire        bank_1_clk;

    clock_gate u_bank_0_gate (
        .clk         (clk),
        .enable      (load_valid & load_strobe & ~load_bank),
        .test_enable (scan_en),
        .gated_clk   (bank_0_clk)
    );

    clock_gate u_bank_1_gate (
        .clk         (clk),
        .enable      (load_valid & load_strobe & load_bank),
        .test_enable (scan_en),
        .gated_clk   (bank_1_clk)
    );

    always @(posedge bank_0_clk) begin
        bank_0 <= load_record;
    end

    always @(posedge bank_1_clk) begin
        bank_1 <= load_record;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bank_eligible <= 2'b00;
        end else if (load_valid && (load_strobe || load_clear)) begin
            bank_eligible[load_bank] <= load_strobe & load_eligible;
        end
    end

    assign bank_record = {bank_1, bank_0};

    // LANE PIPELINE CLOCK
    wire lane_clk;

    clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (~stall | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // CONFIGURATION
    // Every lane keeps its own copy of the quantizer and cutoff settings, so
    // no configuration net crosses the array ahead of logic. Each axis has
    // its own kept copy of SHIFT for the fan-out of its shifter. Bit k of
    // round_mask is set for k < SHIFT, and saturation starts at SHIFT + 8.
    reg  [4:0]  shift_x;
    reg  [4:0]  shift_y;
    reg  [4:0]  shift_z;
    reg  [23:0] round_mask;
    reg  [17:0] cutoff;
    wire [23:0] saturate_mask = {~round_mask[15:0], 8'h00};

    (* keep *)
    always @(posedge lane_clk) begin
        shift_x <= cfg_shift;
    end

    (* keep *)
    always @(posedge lane_clk) begin
        shift_y <= cfg_shift;
    end

    (* keep *)
    always @(posedge lane_clk) begin
        shift_z <= cfg_shift;
    end

    always @(posedge lane_clk) begin
        round_mask <= cfg_round_mask;
        cutoff <= cfg_cutoff;
    end

    // BANK SELECT
    // The bank bit comes from the broadcast read side at the edge that loads
    // the first broadcast level, one cycle ahead of the operands below. Four
    // copies each drive a quarter of the active record mux, and the keep
    // attribute stops synthesis from merging them.
    reg select_x;
    reg select_y;
    reg select_z;
    reg select_key;

    (* keep *)
    always @(posedge lane_clk) begin
        select_x <= plate_bank_early;
    end

    (* keep *)
    always @(posedge lane_clk) begin
        select_y <= plate_bank_early;
    end

    (* keep *)
    always @(posedge lane_clk) begin
        select_z <= plate_bank_early;
    end

    (* keep *)
    always @(posedge lane_clk) begin
        select_key <= plate_bank_early;
    end

    // OPERANDS
    // The lane's own copy of the plate record, and the active tower record
    // taken from the bank of that plate record's pass. A bank is reloaded
    // only after its pass has ended, which is long after its last record
    // left this stage. Only operand_eligible is reset, and that is enough to
    // keep the unreset bank select and active record from matching.
    reg         operand_eligible;
    reg         operand_key_positive;
    reg         operand_key_zero;
    reg  [71:0] operand_position;
    reg  [19:0] operand_id;
    reg  [9:0]  operand_entry;

    always @(posedge lane_clk) begin
        if (!rst_n) begin
            operand_eligible <= 1'b0;
        end else begin
            operand_eligible <= plate_eligible;
        end
    end

    always @(posedge lane_clk) begin
        operand_key_positive <= plate_key_positive;
        operand_key_zero <= plate_key_zero;
        operand_position <= plate_position;
        operand_id <= plate_id;
        operand_entry <= plate_entry;
    end

    wire [3:0] select_dz = select_key ? bank_1[83:80] : bank_0[83:80];

    reg         active_eligible;
    reg  [71:0] active_position;
    reg  [19:0] active_id;
    reg         active_dz_negative;
    reg         active_dz_zero;

    always @(posedge lane_clk) begin
        active_eligible <= bank_eligible[select_key];
        active_position[23:0] <= select_x ? bank_1[23:0] : bank_0[23:0];
        active_position[47:24] <= select_y ? bank_1[47:24] : bank_0[47:24];
        active_position[71:48] <= select_z ? bank_1[71:48] : bank_0[71:48];
        active_id <= select_key ? bank_1[103:84] : bank_0[103:84];
        active_dz_negative <= select_dz[3];
        active_dz_zero <= (select_dz == 4'd0);
    end

    // STAGE 1: DIFFERENCES AND OWNERSHIP
    wire [24:0] difference_x = {active_position[23], active_position[23:0]} - {operand_position[23], operand_position[23:0]};
    wire [24:0] difference_y = {active_position[47], active_position[47:24]} - {operand_position[47], operand_position[47:24]};
    wire [24:0] difference_z = {active_position[71], active_position[71:48]} - {operand_position[71], operand_position[71:48]};

    // The tower key is (dz, 0, 0) and the plate key (0, dy, dx), so only the
    // sign of the tower dz and the plate flags decide before the ID.
    wire id_less = (active_id < operand_id);
    wire key_less = active_dz_negative | (active_dz_zero & operand_key_positive);
    wire key_equal = active_dz_zero & operand_key_zero;
    wire owned = operand_eligible & active_eligible & (key_less | (key_equal & id_less));

    reg [24:0] stage_1_x;
    reg [24:0] stage_1_y;
    reg [24:0] stage_1_z;
    reg        stage_1_owned;
    reg [9:0]  stage_1_entry;

    always @(posedge lane_clk) begin
        if (!rst_n) begin
            stage_1_owned <= 1'b0;
        end else begin
            stage_1_owned <= owned;
        end
    end

    always @(posedge lane_clk) begin
        stage_1_x <= difference_x;
        stage_1_y <= difference_y;
        stage_1_z <= difference_z;
        stage_1_entry <= operand_entry;
    end

    // STAGE 2: MAGNITUDES AND QUANTIZATION
    // A negative difference is shifted in one's complement, which is its
    // magnitude minus one, and the lost one is added back after the shift
    // when the bits shifted out of the difference are all zero. This avoids
    // a 24-bit negation ahead of the shifter. The shift is arithmetic and the
    // complement follows it, so the sign bit's fan-out stays off the shifter
    // path.
    /* verilator lint_off UNUSEDSIGNAL */
    function [7:0] quantize;
        input [24:0] difference;
        input [4:0]  amount;
        input [23:0] over_mask;
        input [23:0] under_mask;
        reg          negative;
        reg   signed [31:0] extended;
        reg   signed [31:0] shifted;
        reg   [7:0]  folded;
        reg          over;
        reg          round_up;
        reg   [8:0]  raised;
        begin
            negative = difference[24];
            extended = {{8{negative}}, difference[23:0]};
            shifted = extended >>> amount;
            folded = shifted[7:0] ^ {8{negative}};
            over = negative ? |(~difference[23:0] & over_mask) : |(difference[23:0] & over_mask);
            round_up = negative & ~|(difference[23:0] & under_mask);
            raised = {1'b0, folded} + {8'd0, round_up};
            quantize = raised[7:0] | {8{over | raised[8]}};
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    reg [7:0] stage_2_x;
    reg [7:0] stage_2_y;
    reg [7:0] stage_2_z;
    reg       stage_2_owned;
    reg [9:0] stage_2_entry;

    always @(posedge lane_clk) begin
        if (!rst_n) begin
            stage_2_owned <= 1'b0;
        end else begin
            stage_2_owned <= stage_1_owned;
        end
    end

    always @(posedge lane_clk) begin
        stage_2_x <= quantize(stage_1_x, shift_x, saturate_mask, round_mask);
        stage_2_y <= quantize(stage_1_y, shift_y, saturate_mask, round_mask);
        stage_2_z <= quantize(stage_1_z, shift_z, saturate_mask, round_mask);
        stage_2_entry <= stage_1_entry;
    end

    // STAGE 3: SQUARES
    // Each cross product of a square appears twice, so it is added once at
    // double weight, which leaves 36 partial products instead of 64.
    function [15:0] square;
        input [7:0] value;
        integer     low;
        integer     high;
        begin
            square = 16'd0;
            for (low = 0; low < 8; low = low + 1) begin
                square = square + ({15'd0, value[low]} << (2 * low));
                for (high = low + 1; high < 8; high = high + 1) begin
                    square = square + ({15'd0, value[low] & value[high]} << (low + high + 1));
                end
            end
        end
    endfunction

    reg [15:0] stage_3_x;
    reg [15:0] stage_3_y;
    reg [15:0] stage_3_z;
    reg        stage_3_owned;
    reg [9:0]  stage_3_entry;

    always @(posedge lane_clk) begin
        if (!rst_n) begin
            stage_3_owned <= 1'b0;
        end else begin
            stage_3_owned <= stage_2_owned;
        end
    end

    always @(posedge lane_clk) begin
        stage_3_x <= square(stage_2_x);
        stage_3_y <= square(stage_2_y);
        stage_3_z <= square(stage_2_z);
        stage_3_entry <= stage_2_entry;
    end

    // STAGE 4: SUM, COMPARE AND HIT
    // The three squares are reduced to two words, and the compare takes the
    // sign of CUTOFF_LP minus both, so no full sum is formed.
    wire [15:0] partial = stage_3_x ^ stage_3_y ^ stage_3_z;
    wire [15:0] carries = (stage_3_x & stage_3_y) | (stage_3_x & stage_3_z) | (stage_3_y & stage_3_z);
    /* verilator lint_off UNUSEDSIGNAL */
    wire [18:0] margin = {1'b0, cutoff} + ~{3'b000, partial} + ~{2'b00, carries, 1'b0} + 19'd2;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        within_cutoff = ~margin[18];

    reg       stage_4_hit;
    reg [9:0] stage_4_entry;

    always @(posedge lane_clk) begin
        if (!rst_n) begin
            stage_4_hit <= 1'b0;
        end else begin
            stage_4_hit <= stage_3_owned & within_cutoff;
        end
    end

    always @(posedge lane_clk) begin
        stage_4_entry <= stage_3_entry;
    end

    // HIT FIFO WRITE SIDE
    // Entries and the write pointer are on the lane clock, so a stalled hit
    // stays in stage 4 and is written when the stall falls.
    reg [9:0] fifo_entry [0:DEPTH-1];
    reg [3:0] write_pointer;

    always @(posedge lane_clk) begin
        if (stage_4_hit) begin
            fifo_entry[write_pointer] <= stage_4_entry;
        end
    end

    always @(posedge lane_clk) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
        end else if (stage_4_hit) begin
            write_pointer <= write_pointer + 4'd1;
        end
    end

    // HIT FIFO READ SIDE
    // The stall is one register behind nearly_full, so one more hit can be
    // written after nearly_full is seen. Raising it at 15 entries keeps
    // that hit inside the 16.
    wire       fifo_write = stage_4_hit & ~stall;
    reg  [3:0] read_pointer;
    reg  [4:0] fill;
    wire [4:0] fill_next = fill + {4'd0, fifo_write} - {4'd0, hit_pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pointer <= 4'd0;
            fill <= 5'd0;
            hit_valid <= 1'b0;
            nearly_full <= 1'b0;
            hit_written <= 1'b0;
        end else begin
            if (hit_pop) begin
                read_pointer <= read_pointer + 4'd1;
            end
            fill <= fill_next;
            hit_valid <= (fill_next != 5'd0);
            nearly_full <= (fill_next >= DEPTH - 1);
            hit_written <= fifo_write;
        end
    end

    assign hit_entry = fifo_entry[read_pointer];

    // CHECKS
    always @(posedge clk) begin
        if (rst_n && fifo_write) begin
            assert (fill != DEPTH);
        end
        if (rst_n && hit_pop) begin
            assert (hit_valid);
        end
        if (rst_n && plate_eligible) begin
            assert (select_key == plate_entry[8]);
        end
    end

endmodule
