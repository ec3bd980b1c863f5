// Configuration and counter registers on clk, reached from the AXI slave through timed paths.
module csr #(
    parameter LANES = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        csr_request,
    input  wire        csr_write,
    input  wire [7:2]  csr_address,
    input  wire [31:0] csr_write_data,
    input  wire [3:0]  csr_write_strobe,
    output reg  [31:0] csr_read_data,
    output reg         csr_error,
    output reg         csr_ready,
    output reg         cfg_enable,
    output reg  [17:0] cfg_cutoff,
    output reg  [4:0]  cfg_shift,
    output reg  [3:0]  cfg_tower_dz_min,
    output reg  [3:0]  cfg_tower_dz_max,
    output reg  [3:0]  cfg_plate_dx_min,
    output reg  [3:0]  cfg_plate_dx_max,
    output reg  [3:0]  cfg_plate_dy_min,
    output reg  [3:0]  cfg_plate_dy_max,
    output reg         cfg_group_sequence_write,
    output reg  [15:0] cfg_group_sequence,
    output reg         cfg_chunk_sequence_write,
    output reg  [15:0] cfg_chunk_sequence,
    input  wire        event_candidate,
    input  wire        event_stall,
    input  wire        event_pass,
    input  wire [1:0]  event_region_miss,
    input  wire        event_pair,
    input  wire        event_return,
    input  wire        event_stray_return,
    input  wire        event_export,
    input  wire        issue_idle,
    input  wire        pair_idle,
    input  wire        return_idle,
    input  wire [15:0] next_group_sequence,
    input  wire [15:0] next_chunk_sequence
);

    localparam [5:0] ADDRESS_ID = 6'h00;
    localparam [5:0] ADDRESS_CTRL = 6'h01;
    localparam [5:0] ADDRESS_STATUS = 6'h02;
    localparam [5:0] ADDRESS_CUTOFF = 6'h03;
    localparam [5:0] ADDRESS_TOWER_REGION = 6'h04;
    localparam [5:0] ADDRESS_PLATE_REGION = 6'h05;
    localparam [5:0] ADDRESS_GROUP_SEQ = 6'h06;
    localparam [5:0] ADDRESS_CHUNK_SEQ = 6'h07;
    localparam [5:0] ADDRESS_COUNTER_CLEAR = 6'h08;
    localparam [5:0] ADDRESS_CANDIDATE_CYCLES = 6'h10;
    localparam [5:0] ADDRESS_STALL_CYCLES = 6'h11;
    localparam [5:0] ADDRESS_PAIRS = 6'h12;
    localparam [5:0] ADDRESS_RETURNS = 6'h13;
    localparam [5:0] ADDRESS_STRAY_RETURNS = 6'h14;
    localparam [5:0] ADDRESS_REGION_MISSES = 6'h15;
    localparam [5:0] ADDRESS_EXPORTS = 6'h16;
    localparam [5:0] ADDRESS_PASSES = 6'h17;
    localparam [7:0] LANE_COUNT = LANES[7:0];
    localparam [31:0] ID_VALUE = {16'h4E54, LANE_COUNT, 8'h01};

    // ACCESS DETECTION
    // request_seen resets to 1, so a request already high when either reset ends is not an access.
    reg request_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            request_seen <= 1'b1;
            csr_ready <= 1'b0;
        end else begin
            request_seen <= csr_request;
            csr_ready <= 1'b1;
        end
    end

    wire access;
    wire write_access;
    wire read_access;

    assign access = csr_request && !request_seen;
    assign write_access = access && csr_write;
    assign read_access = access && !csr_write;

    // COUNTERS
    reg  [31:0] candidate_cycles;
    reg  [31:0] stall_cycles;
    reg  [31:0] pairs;
    reg  [31:0] returns;
    reg  [31:0] stray_returns;
    reg  [31:0] region_misses;
    reg  [31:0] exports;
    reg  [31:0] passes;
    reg         status_idle;

    // READ VALUE
    reg  [31:0] read_value;
    reg         mapped;

    always @* begin
        read_value = 32'd0;
        mapped = 1'b1;
        case (csr_address)
            ADDRESS_ID: read_value = ID_VALUE;
            ADDRESS_CTRL: read_value = {31'd0, cfg_enable};
            ADDRESS_STATUS: read_value = {31'd0, status_idle};
            ADDRESS_CUTOFF: read_value = {3'd0, cfg_shift, 6'd0, cfg_cutoff};
            ADDRESS_TOWER_REGION: read_value = {24'd0, cfg_tower_dz_max, cfg_tower_dz_min};
            ADDRESS_PLATE_REGION: read_value = {16'd0, cfg_plate_dy_max, cfg_plate_dy_min, cfg_plate_dx_max, cfg_plate_dx_min};
            ADDRESS_GROUP_SEQ: read_value = {16'd0, next_group_sequence};
            ADDRESS_CHUNK_SEQ: read_value = {16'd0, next_chunk_sequence};
            ADDRESS_COUNTER_CLEAR: read_value = 32'd0;
            ADDRESS_CANDIDATE_CYCLES: read_value = candidate_cycles;
            ADDRESS_STALL_CYCLES: read_value = stall_cycles;
            ADDRESS_PAIRS: read_value = pairs;
            ADDRESS_RETURNS: read_value = returns;
            ADDRESS_STRAY_RETURNS: read_value = stray_returns;
            ADDRESS_REGION_MISSES: read_value = region_misses;
            ADDRESS_EXPORTS: read_value = exports;
            ADDRESS_PASSES: read_value = passes;
            default: mapped = 1'b0;
        endcase
    end

    // RESPONSE
    // Reset leaves an error pending, so an access that the reset swallowed answers SLVERR.
    always @(posedge clk) begin
        if (!rst_n) begin
            csr_read_data <= 32'd0;
            csr_error <= 1'b1;
        end else if (read_access) begin
            csr_read_data <= mapped ? read_value : 32'd0;
            csr_error <= !mapped;
        end else if (write_access) begin
            csr_read_data <= 32'd0;
            csr_error <= !mapped;
        end
    end

    // WRITE MERGE
    // A byte with its strobe low keeps the value that a read returns. Each register merges with its
    // own value rather than the read mux, to keep the path from the aclk flops short.
    function [31:0] merge_bytes;
        input [31:0] current;
        input [31:0] data;
        input [3:0]  strobe;
        integer      byte_index;
        begin
            merge_bytes = current;
            for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
                if (strobe[byte_index]) begin
                    merge_bytes[8*byte_index +: 8] = data[8*byte_index +: 8];
                end
            end
        end
    endfunction

    // Reserved bits are dropped from the merged words.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] ctrl_merged;
    wire [31:0] cutoff_merged;
    wire [31:0] tower_region_merged;
    wire [31:0] plate_region_merged;
    wire [31:0] group_sequence_merged;
    wire [31:0] chunk_sequence_merged;
    /* verilator lint_on UNUSEDSIGNAL */

    assign ctrl_merged = merge_bytes({31'd0, cfg_enable}, csr_write_data, csr_write_strobe);
    assign cutoff_merged = merge_bytes({3'd0, cfg_shift, 6'd0, cfg_cutoff}, csr_write_data, csr_write_strobe);
    assign tower_region_merged = merge_bytes({24'd0, cfg_tower_dz_max, cfg_tower_dz_min}, csr_write_data, csr_write_strobe);
    assign plate_region_merged = merge_bytes({16'd0, cfg_plate_dy_max, cfg_plate_dy_min, cfg_plate_dx_max, cfg_plate_dx_min}, csr_write_data, csr_write_strobe);
    assign group_sequence_merged = merge_bytes({16'd0, next_group_sequence}, csr_write_data, csr_write_strobe);
    assign chunk_sequence_merged = merge_bytes({16'd0, next_chunk_sequence}, csr_write_data, csr_write_strobe);

    wire write_ctrl;
    wire write_cutoff;
    wire write_tower_region;
    wire write_plate_region;
    wire write_group_sequence;
    wire write_chunk_sequence;
    wire counter_clear;

    assign write_ctrl = write_access && (csr_address == ADDRESS_CTRL);
    assign write_cutoff = write_access && (csr_address == ADDRESS_CUTOFF);
    assign write_tower_region = write_access && (csr_address == ADDRESS_TOWER_REGION);
    assign write_plate_region = write_access && (csr_address == ADDRESS_PLATE_REGION);
    assign write_group_sequence = write_access && (csr_address == ADDRESS_GROUP_SEQ) && (csr_write_strobe[0] || csr_write_strobe[1]);
    assign write_chunk_sequence = write_access && (csr_address == ADDRESS_CHUNK_SEQ) && (csr_write_strobe[0] || csr_write_strobe[1]);
    assign counter_clear = write_access && (csr_address == ADDRESS_COUNTER_CLEAR) && csr_write_strobe[0] && csr_write_data[0];

    // CONFIGURATION
    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_enable <= 1'b0;
            cfg_cutoff <= 18'd0;
            cfg_shift <= 5'd0;
            cfg_tower_dz_min <= 4'd0;
            cfg_tower_dz_max <= 4'd0;
            cfg_plate_dx_min <= 4'd0;
            cfg_plate_dx_max <= 4'd0;
            cfg_plate_dy_min <= 4'd0;
            cfg_plate_dy_max <= 4'd0;
        end else begin
            if (write_ctrl) begin
                cfg_enable <= ctrl_merged[0];
            end
            if (write_cutoff) begin
                cfg_cutoff <= cutoff_merged[17:0];
                cfg_shift <= cutoff_merged[28:24];
            end
            if (write_tower_region) begin
                cfg_tower_dz_min <= tower_region_merged[3:0];
                cfg_tower_dz_max <= tower_region_merged[7:4];
            end
            if (write_plate_region) begin
                cfg_plate_dx_min <= plate_region_merged[3:0];
                cfg_plate_dx_max <= plate_region_merged[7:4];
                cfg_plate_dy_min <= plate_region_merged[11:8];
                cfg_plate_dy_max <= plate_region_merged[15:12];
            end
        end
    end

    // SEQUENCE PRESETS
    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_group_sequence_write <= 1'b0;
            cfg_group_sequence <= 16'd0;
            cfg_chunk_sequence_write <= 1'b0;
            cfg_chunk_sequence <= 16'd0;
        end else begin
            cfg_group_sequence_write <= write_group_sequence;
            cfg_chunk_sequence_write <= write_chunk_sequence;
            if (write_group_sequence) begin
                cfg_group_sequence <= group_sequence_merged[15:0];
            end
            if (write_chunk_sequence) begin
                cfg_chunk_sequence <= chunk_sequence_merged[15:0];
            end
        end
    end

    // COUNTER CLEAR
    // The clear is registered to keep the aclk-launched decode off the 256 counter flops.
    reg clear_counters;

    always @(posedge clk) begin
        if (!rst_n) begin
            clear_counters <= 1'b0;
        end else begin
            clear_counters <= counter_clear;
        end
    end

    // EVENT REGISTERS
    // A clear also drops the events registered at its edge, so the clear wins over an event in its cycle.
    reg       candidate_seen;
    reg       stall_seen;
    reg       pass_seen;
    reg [1:0] region_miss_seen;
    reg       pair_seen;
    reg       return_seen;
    reg       stray_return_seen;
    reg       export_seen;

    always @(posedge clk) begin
        if (!rst_n || clear_counters) begin
            candidate_seen <= 1'b0;
            stall_seen <= 1'b0;
            pass_seen <= 1'b0;
            region_miss_seen <= 2'b00;
            pair_seen <= 1'b0;
            return_seen <= 1'b0;
            stray_return_seen <= 1'b0;
            export_seen <= 1'b0;
        end else begin
            candidate_seen <= event_candidate;
            stall_seen <= event_stall;
            pass_seen <= event_pass;
            region_miss_seen <= event_region_miss;
            pair_seen <= event_pair;
            return_seen <= event_return;
            stray_return_seen <= event_stray_return;
            export_seen <= event_export;
        end
    end

    // COUNTER UPDATE
    always @(posedge clk) begin
        if (!rst_n || clear_counters) begin
            candidate_cycles <= 32'd0;
            stall_cycles <= 32'd0;
            pairs <= 32'd0;
            returns <= 32'd0;
            stray_returns <= 32'd0;
            region_misses <= 32'd0;
            exports <= 32'd0;
            passes <= 32'd0;
        end else begin
            candidate_cycles <= candidate_cycles + {31'd0, candidate_seen};
            stall_cycles <= stall_cycles + {31'd0, stall_seen};
            pairs <= pairs + {31'd0, pair_seen};
            returns <= returns + {31'd0, return_seen};
            stray_returns <= stray_returns + {31'd0, stray_return_seen};
            region_misses <= region_misses + {31'd0, region_miss_seen[0]} + {31'd0, region_miss_seen[1]};
            exports <= exports + {31'd0, export_seen};
            passes <= passes + {31'd0, pass_seen};
        end
    end

    // STATUS
    always @(posedge clk) begin
        if (!rst_n) begin
            status_idle <= 1'b1;
        end else begin
            status_idle <= issue_idle && pair_idle && return_idle;
        end
    end

endmodule
