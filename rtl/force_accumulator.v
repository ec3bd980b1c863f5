// Force sum accumulator with a one-cycle forwarding loop, for tower or plate sums.
module force_accumulator #(
    parameter PLATE = 0,
    parameter LANES = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         return_valid,
    input  wire         return_accepted,
    input  wire [111:0] return_data,
    input  wire         sweep_request,
    input  wire [2:0]   sweep_position,
    input  wire         sweep_epoch,
    input  wire         sweep_allow,
    output wire         sweep_done,
    output wire         export_valid,
    output wire [7:0]   export_address,
    output wire         export_epoch,
    output wire [95:0]  export_sum,
    output wire [1:0]   export_pending
);

    localparam ENTRIES = PLATE ? 256 : 64;
    localparam ADDRESS_W = PLATE ? 8 : 6;
    localparam [0:0] NEGATE = PLATE ? 1'b1 : 1'b0;

    // Each side reads only its own half of the tag, and the plate side has no ring position.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [111:0] tag_and_force;
    wire [2:0]   ring_position;
    /* verilator lint_on UNUSEDSIGNAL */

    assign tag_and_force = return_data;
    assign ring_position = sweep_position;

    // PREFIX ADDER
    // The carry tree is written out so that the loop keeps five prefix levels whatever adder synthesis would pick.
    function [31:0] prefix_add;
        input [31:0] left;
        input [31:0] right;
        input        carry_in;
        reg   [31:0] half_sum;
        reg   [31:0] carry_generate;
        reg   [31:0] carry_propagate;
        reg   [31:0] next_generate;
        reg   [31:0] next_propagate;
        integer      span;
        integer      position;
        begin
            half_sum = left ^ right;
            carry_generate = left & right;
            carry_generate[0] = carry_generate[0] | (half_sum[0] & carry_in);
            carry_propagate = half_sum;
            for (span = 1; span < 32; span = span * 2) begin
                next_generate = carry_generate;
                next_propagate = carry_propagate;
                for (position = span; position < 32; position = position + 1) begin
                    next_generate[position] = carry_generate[position] | (carry_propagate[position] & carry_generate[position-span]);
                    next_propagate[position] = carry_propagate[position] & carry_propagate[position-span];
                end
                carry_generate = next_generate;
                carry_propagate = next_propagate;
            end
            prefix_add = half_sum ^ {carry_generate[30:0], carry_in};
        end
    endfunction

    // RETURN FIELDS
    // Plate sums subtract the force. The operand is stored inverted and the adder's carry-in adds the one.
    wire [ADDRESS_W-1:0] return_address;
    wire                 return_epoch;
    wire [95:0]          return_force;

    generate
        if (PLATE) begin : gen_plate_fields
            assign return_address = tag_and_force[110:103];
            assign return_epoch = tag_and_force[111];
            assign return_force = ~tag_and_force[95:0];
        end else begin : gen_tower_fields
            assign return_address = tag_and_force[101:96];
            assign return_epoch = tag_and_force[102];
            assign return_force = tag_and_force[95:0];
        end
    endgenerate

    // DIRECTORY
    wire [ENTRIES-1:0] live;
    wire [ENTRIES-1:0] epoch;

    // S1 REGISTERS
    reg                  s1_valid;
    reg                  s1_sweep;
    reg [ADDRESS_W-1:0]  s1_address;
    reg                  s1_epoch;
    reg [95:0]           s1_force;

    // SWEEP RANGE
    // The range is copied beside the directory. The request is armed once it has been high for
    // two cycles, so that the summary below was taken with the copied range.
    reg       request_seen;
    reg       sweep_armed;
    reg       range_epoch;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [2:0] range_position;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        range_epoch <= sweep_epoch;
        range_position <= ring_position;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            request_seen <= 1'b0;
            sweep_armed <= 1'b0;
        end else begin
            request_seen <= sweep_request;
            sweep_armed <= sweep_request && request_seen;
        end
    end

    // SWEEP SUMMARY
    // The sweep looks at a registered summary of the directory, one cycle old: per group of 16
    // entries, whether an entry of the sweep's range and epoch is live, and the first such entry.
    // The entry of a sweep op in S1 is still live until the end of the cycle, so it is left out.
    localparam GROUPS = ENTRIES / 16;

    wire [ENTRIES-1:0]   sweep_range_live;
    wire [ENTRIES-1:0]   in_flight_entry;
    wire [ENTRIES-1:0]   candidates;
    wire                 summary_clk;
    reg  [GROUPS-1:0]    group_any;
    reg  [GROUPS*4-1:0]  group_first;

    assign in_flight_entry = (s1_valid && s1_sweep) ? ({{(ENTRIES-1){1'b0}}, 1'b1} << s1_address) : {ENTRIES{1'b0}};
    assign candidates = sweep_range_live & ~in_flight_entry;

    genvar entry;
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : gen_entry
            if (PLATE) begin : gen_plate_range
                assign sweep_range_live[entry] = live[entry] && (epoch[entry] == range_epoch);
            end else begin : gen_tower_range
                localparam integer POSITION = entry / LANES;
                assign sweep_range_live[entry] = live[entry] && (epoch[entry] == range_epoch) && (range_position == POSITION[2:0]);
            end
        end
    endgenerate

    // First valid position of 16 and the 4-bit field that it carries.
    function [8:0] first_valid;
        input [15:0] valid;
        input [63:0] field;
        reg   [15:0] any;
        reg   [127:0] found;
        integer       span;
        integer       node;
        begin
            any = valid;
            for (node = 0; node < 16; node = node + 1) begin
                found[8*node +: 8] = {node[3:0], field[4*node +: 4]};
            end
            for (span = 1; span < 16; span = span * 2) begin
                for (node = 0; node < 16; node = node + 2 * span) begin
                    found[8*node +: 8] = any[node] ? found[8*node +: 8] : found[8*(node+span) +: 8];
                    any[node] = any[node] || any[node+span];
                end
            end
            first_valid = {any[0], found[7:0]};
        end
    endfunction

    clock_gate u_gate_summary (
        .clk         (clk),
        .enable      (sweep_request),
        .test_enable (scan_en),
        .gated_clk   (summary_clk)
    );

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : gen_group
            /* verilator lint_off UNUSEDSIGNAL */
            wire [8:0] summary;
            /* verilator lint_on UNUSEDSIGNAL */

            assign summary = first_valid(candidates[16*group +: 16], 64'd0);

            always @(posedge summary_clk) begin
                group_any[group] <= summary[8];
                group_first[4*group +: 4] <= summary[7:4];
            end
        end
    endgenerate

    // NEXT SWEEP ENTRY
    // The summary may still hold the entry of the op now in S1, so that op's group sits out for a
    // cycle. Groups then take turns, and a sweep confined to one group issues every other cycle.
    reg  [GROUPS-1:0]    sweep_group;           // group of the sweep op in S1
    wire [GROUPS-1:0]    offered;
    wire [GROUPS-1:0]    lowest_offered;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [8:0]           offer;                 // the tower reads two group bits of four
    /* verilator lint_on UNUSEDSIGNAL */
    wire                 candidate_found;
    wire [ADDRESS_W-1:0] candidate_address;

    assign offered = group_any & ~sweep_group;
    assign lowest_offered = offered & (~offered + 1'b1);
    assign offer = first_valid({{(16-GROUPS){1'b0}}, offered}, {{(64-4*GROUPS){1'b0}}, group_first});
    assign candidate_found = sweep_armed && offer[8];
    assign candidate_address = offer[ADDRESS_W-1:0];

    // S1 ENTRY
    // A sweep op takes a slot only when no return is presented, so returns never stall. The S1
    // registers and the macro read follow every presented return, and only s1_valid tells a stray
    // one apart.
    wire                 sweep_inject;
    wire                 op_valid;
    wire                 op_load;
    wire [ADDRESS_W-1:0] op_address;

    assign sweep_inject = sweep_request && sweep_allow && candidate_found && !return_accepted;
    assign op_valid = return_valid || sweep_inject;
    assign op_load = return_accepted || sweep_inject;
    assign op_address = return_accepted ? return_address : candidate_address;

    wire s1_clk;

    clock_gate u_gate_s1 (
        .clk         (clk),
        .enable      (op_load),
        .test_enable (scan_en),
        .gated_clk   (s1_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_sweep <= 1'b0;
            sweep_group <= {GROUPS{1'b0}};
        end else begin
            s1_valid <= op_valid;
            s1_sweep <= sweep_inject;
            sweep_group <= sweep_inject ? lowest_offered : {GROUPS{1'b0}};
        end
    end

    always @(posedge s1_clk) begin
        s1_address <= op_address;
        s1_epoch <= return_accepted ? return_epoch : range_epoch;
        s1_force <= return_force;
    end

    // S1 DIRECTORY LOOKUP
    reg                  s2_valid;
    reg                  s2_write;
    reg                  s2_export;
    reg [ADDRESS_W-1:0]  s2_address;
    reg                  s2_export_epoch;
    reg [95:0]           s2_force;
    reg                  s3_write;
    reg                  s3_export;
    reg [ADDRESS_W-1:0]  s3_address;
    reg                  s3_export_epoch;

    reg                  s4_write;
    reg [ADDRESS_W-1:0]  s4_address;

    wire entry_live;
    wire entry_epoch;
    wire epoch_match;
    wire s1_return;
    wire s1_sweep_hit;
    wire s1_evict;
    wire s1_start_zero;
    wire match_result;
    wire match_written;
    wire match_held;

    assign entry_live = live[s1_address];
    assign entry_epoch = epoch[s1_address];
    assign epoch_match = entry_epoch == s1_epoch;
    assign s1_return = s1_valid && !s1_sweep;
    assign s1_sweep_hit = s1_valid && s1_sweep && entry_live && epoch_match;
    assign s1_evict = s1_return && entry_live && !epoch_match;
    assign s1_start_zero = !entry_live || !epoch_match;

    // The macro was read at the S1 edge, so it misses the ops now in S2, S3 and S4. The op in S2
    // is forwarded in the loop, the ops in S3 and S4 into the operand register.
    assign match_result = s2_write && (s2_address == s1_address);
    assign match_written = s3_write && (s3_address == s1_address);
    assign match_held = s4_write && (s4_address == s1_address);

    // DIRECTORY UPDATE
    // Each entry compares its own epoch for a sweep, so the update does not wait for the read mux.
    wire directory_clk;

    clock_gate u_gate_directory (
        .clk         (clk),
        .enable      (s1_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (directory_clk)
    );

    genvar slot;
    generate
        for (slot = 0; slot < ENTRIES; slot = slot + 1) begin : gen_directory
            localparam [ADDRESS_W-1:0] SLOT = slot;

            reg  live_bit;
            reg  epoch_bit;
            wire selected;

            assign selected = s1_valid && (s1_address == SLOT);

            always @(posedge directory_clk) begin
                if (!rst_n) begin
                    live_bit <= 1'b0;
                end else if (selected && !s1_sweep) begin
                    live_bit <= 1'b1;
                end else if (selected && (epoch_bit == s1_epoch)) begin
                    live_bit <= 1'b0;
                end
            end

            always @(posedge directory_clk) begin
                if (selected && !s1_sweep) begin
                    epoch_bit <= s1_epoch;
                end
            end

            assign live[slot] = live_bit;
            assign epoch[slot] = epoch_bit;
        end
    endgenerate

    // SUM MACROS
    // Sums use 96 of the 128 bits across the two macros of a bank, and the upper 32 are written as zero.
    reg  [95:0] sum_result;
    reg  [95:0] sum_written;
    wire [95:0] bank0_data;
    wire [95:0] bank1_data;
    wire        s1_bank;

    assign s1_bank = PLATE ? s1_address[ADDRESS_W-1] : 1'b0;

    generate
        if (PLATE) begin : gen_plate_macros
            genvar bank;
            for (bank = 0; bank < 2; bank = bank + 1) begin : gen_bank
                localparam [0:0] BANK = bank;
                wire [63:0] low_data;
                /* verilator lint_off UNUSEDSIGNAL */
                wire [63:0] high_data;
                /* verilator lint_on UNUSEDSIGNAL */
                wire        read_bank;
                wire        write_bank;

                assign read_bank = op_load && (op_address[ADDRESS_W-1] == BANK);
                assign write_bank = s3_write && (s3_address[ADDRESS_W-1] == BANK);

                sram_1r1w_128x64 u_low (
                    .clk           (clk),
                    .read_enable   (read_bank),
                    .read_address  (op_address[6:0]),
                    .read_data     (low_data),
                    .write_enable  (write_bank),
                    .write_address (s3_address[6:0]),
                    .write_data    (sum_result[63:0])
                );

                sram_1r1w_128x64 u_high (
                    .clk           (clk),
                    .read_enable   (read_bank),
                    .read_address  (op_address[6:0]),
                    .read_data     (high_data),
                    .write_enable  (write_bank),
                    .write_address (s3_address[6:0]),
                    .write_data    ({32'd0, sum_result[95:64]})
                );
            end
            assign bank0_data = {gen_bank[0].high_data[31:0], gen_bank[0].low_data};
            assign bank1_data = {gen_bank[1].high_data[31:0], gen_bank[1].low_data};
        end else begin : gen_tower_macros
            wire [63:0] low_data;
            /* verilator lint_off UNUSEDSIGNAL */
            wire [63:0] high_data;
            /* verilator lint_on UNUSEDSIGNAL */

            sram_1r1w_64x64 u_low (
                .clk           (clk),
                .read_enable   (op_load),
                .read_address  (op_address),
                .read_data     (low_data),
                .write_enable  (s3_write),
                .write_address (s3_address),
                .write_data    (sum_result[63:0])
            );

            sram_1r1w_64x64 u_high (
                .clk           (clk),
                .read_enable   (op_load),
                .read_address  (op_address),
                .read_data     (high_data),
                .write_enable  (s3_write),
                .write_address (s3_address),
                .write_data    ({32'd0, sum_result[95:64]})
            );

            assign bank0_data = {high_data[31:0], low_data};
            assign bank1_data = 96'd0;
        end
    endgenerate

    // S2 REGISTERS
    // The old sum is registered at the end of S1, so the macro output sees only a mux before a flop.
    reg  [95:0] stored_sum;
    reg         capture_result;
    reg         loop_result;
    reg         loop_stored;
    wire [95:0] s1_old_sum;
    wire        s2_clk;

    assign s1_old_sum = match_written ? sum_result : (match_held ? sum_written : (s1_bank ? bank1_data : bank0_data));

    clock_gate u_gate_s2 (
        .clk         (clk),
        .enable      (s1_valid),
        .test_enable (scan_en),
        .gated_clk   (s2_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
            s2_write <= 1'b0;
            s2_export <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            s2_write <= s1_return;
            s2_export <= s1_sweep_hit || s1_evict;
        end
    end

    always @(posedge s2_clk) begin
        s2_address <= s1_address;
        s2_export_epoch <= entry_epoch;
        s2_force <= s1_force;
        stored_sum <= s1_old_sum;
        capture_result <= match_result;
        loop_result <= match_result && !s1_start_zero;
        loop_stored <= !match_result && !s1_start_zero;
    end

    // S2 FORWARDING LOOP
    // Only the one-hot select and the adders lie between the result register and itself.
    wire [95:0] loop_operand;
    wire [95:0] loop_sum;
    wire [95:0] old_sum;

    assign loop_operand = ({96{loop_result}} & sum_result) | ({96{loop_stored}} & stored_sum);
    assign loop_sum[31:0] = prefix_add(loop_operand[31:0], s2_force[31:0], NEGATE);
    assign loop_sum[63:32] = prefix_add(loop_operand[63:32], s2_force[63:32], NEGATE);
    assign loop_sum[95:64] = prefix_add(loop_operand[95:64], s2_force[95:64], NEGATE);

    assign old_sum = capture_result ? sum_result : stored_sum;

    wire result_clk;
    wire written_clk;
    wire export_clk;

    clock_gate u_gate_result (
        .clk         (clk),
        .enable      (s2_write),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    clock_gate u_gate_written (
        .clk         (clk),
        .enable      (s3_write),
        .test_enable (scan_en),
        .gated_clk   (written_clk)
    );

    clock_gate u_gate_export (
        .clk         (clk),
        .enable      (s2_export),
        .test_enable (scan_en),
        .gated_clk   (export_clk)
    );

    always @(posedge result_clk) begin
        sum_result <= loop_sum;
    end

    // S3 WRITE AND EXPORT
    reg [95:0] export_register;

    always @(posedge clk) begin
        if (!rst_n) begin
            s3_write <= 1'b0;
            s3_export <= 1'b0;
            s4_write <= 1'b0;
        end else begin
            s3_write <= s2_write;
            s3_export <= s2_export;
            s4_write <= s3_write;
        end
    end

    wire s3_clk;

    clock_gate u_gate_s3 (
        .clk         (clk),
        .enable      (s2_valid),
        .test_enable (scan_en),
        .gated_clk   (s3_clk)
    );

    always @(posedge s3_clk) begin
        s3_address <= s2_address;
    end

    always @(posedge export_clk) begin
        s3_export_epoch <= s2_export_epoch;
        export_register <= old_sum;
    end

    always @(posedge written_clk) begin
        sum_written <= sum_result;
        s4_address <= s3_address;
    end

    assign export_valid = s3_export;
    assign export_address = {{(8-ADDRESS_W){1'b0}}, s3_address};
    assign export_epoch = s3_export_epoch;
    assign export_sum = export_register;
    assign export_pending = {1'b0, s1_valid} + {1'b0, s2_export} + {1'b0, s3_export};

    // SWEEP DONE
    // Done is registered and needs an empty summary taken while the request was armed.
    // From then on the range only loses entries, because every return of a finished epoch is
    // stray, so an empty summary one cycle old is final once the ops in S1 to S3 have left.
    reg sweep_finished;

    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_finished <= 1'b0;
        end else begin
            sweep_finished <= sweep_request && sweep_armed && !(|group_any) && !(s1_valid && s1_sweep) && !s2_export && !s3_export;
        end
    end

    assign sweep_done = sweep_finished;

    // CHECKS
    reg [2:0]             check_valid;
    reg [3*ADDRESS_W-1:0] check_address;

    always @(posedge clk) begin
        if (!rst_n) begin
            check_valid <= 3'd0;
        end else begin
            check_valid <= {check_valid[1:0], return_valid};
        end
    end

    always @(posedge clk) begin
        check_address <= {check_address[2*ADDRESS_W-1:0], return_address};
    end

    always @(posedge clk) begin
        if (rst_n) begin
            if (check_valid[2]) begin
                assert (s3_write && (s3_address == check_address[3*ADDRESS_W-1:2*ADDRESS_W]));
            end
            if (s2_write && s3_write && (s2_address == s3_address)) begin
                assert (capture_result && !loop_stored);
            end
            if (sweep_request && sweep_done) begin
                assert (!(|sweep_range_live) && !s2_export && !s3_export);
            end
        end
    end

endmodule
