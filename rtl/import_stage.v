// Import stage: stream ports, region check, plate set fill and tower group loading.
module import_stage #(
    parameter LANES = 16
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             rst_n_early,

    input  wire [127:0]     twr_data,
    input  wire             twr_valid,
    output reg              twr_ready,

    input  wire [127:0]     plt_data,
    input  wire             plt_valid,
    output reg              plt_ready,

    input  wire             cfg_enable,
    input  wire [3:0]       cfg_tower_dz_min,
    input  wire [3:0]       cfg_tower_dz_max,
    input  wire [3:0]       cfg_plate_dx_min,
    input  wire [3:0]       cfg_plate_dx_max,
    input  wire [3:0]       cfg_plate_dy_min,
    input  wire [3:0]       cfg_plate_dy_max,

    input  wire [1:0]       bank_free,
    input  wire [1:0]       set_free,

    output reg              load_valid,
    output reg  [LANES-1:0] load_strobe,
    output reg              load_clear,
    output reg              load_bank,
    output reg  [109:0]     load_record,
    output reg              load_eligible,

    output reg              group_close,
    output reg              group_close_bank,
    output reg              group_chunk_end,

    output reg              fill_write,
    output reg              fill_set,
    output reg  [7:0]       fill_index,
    output reg  [110:0]     fill_record,

    output reg              set_close,
    output reg              set_close_set,
    output reg  [7:0]       set_last_index,

    output reg  [1:0]       event_region_miss,
    output reg              import_idle
);

    localparam LANE_W = $clog2(LANES);
    localparam [31:0] LAST_LANE_NUMBER = LANES - 1;
    localparam [LANE_W-1:0] LAST_LANE = LAST_LANE_NUMBER[LANE_W-1:0];

    // TOWER PORT REGISTERS
    // Reserved bits and bit 112 are ignored on input.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [127:0] tower_port_in = twr_data;
    wire [127:0] plate_port_in = plt_data;
    /* verilator lint_on UNUSEDSIGNAL */

    reg  [111:0] tower_port_data;
    reg          tower_port_request;
    reg          tower_port_granted;
    wire         tower_port_valid = tower_port_request & tower_port_granted;

    always @(posedge clk) begin
        tower_port_data <= tower_port_in[111:0];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tower_port_request <= 1'b0;
            tower_port_granted <= 1'b0;
        end else begin
            tower_port_request <= twr_valid;
            tower_port_granted <= twr_ready;
        end
    end

    // TOWER SKID
    // twr_ready is registered, so up to two records arrive after the head
    // stops moving. The skid holds them, and ready is high only while it is empty.
    reg  [111:0] tower_skid_0;
    reg  [111:0] tower_skid_1;
    reg          tower_skid_write;
    reg          tower_skid_read;
    reg  [1:0]   tower_skid_count;
    wire         tower_skid_empty = (tower_skid_count == 2'd0);
    wire [111:0] tower_skid_head = tower_skid_read ? tower_skid_1 : tower_skid_0;

    wire         tower_head_valid = ~tower_skid_empty | tower_port_valid;
    wire [111:0] tower_head = tower_skid_empty ? tower_port_data : tower_skid_head;
    wire         tower_take;

    wire         tower_push = tower_port_valid & ~(tower_skid_empty & tower_take);
    wire         tower_pop = ~tower_skid_empty & tower_take;
    wire [1:0]   tower_skid_count_next = tower_skid_count + {1'b0, tower_push} - {1'b0, tower_pop};

    // The skid entries are written only when the head stops, so each is
    // clocked only when it is written.
    wire tower_skid_0_clk;
    wire tower_skid_1_clk;

    clock_gate u_tower_skid_0_gate (
        .clk         (clk),
        .enable      (tower_push & ~tower_skid_write),
        .test_enable (scan_en),
        .gated_clk   (tower_skid_0_clk)
    );

    clock_gate u_tower_skid_1_gate (
        .clk         (clk),
        .enable      (tower_push & tower_skid_write),
        .test_enable (scan_en),
        .gated_clk   (tower_skid_1_clk)
    );

    always @(posedge tower_skid_0_clk) begin
        tower_skid_0 <= tower_port_data;
    end

    always @(posedge tower_skid_1_clk) begin
        tower_skid_1 <= tower_port_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tower_skid_write <= 1'b0;
            tower_skid_read <= 1'b0;
            tower_skid_count <= 2'd0;
            twr_ready <= 1'b0;
        end else begin
            if (tower_push) begin
                tower_skid_write <= ~tower_skid_write;
            end
            if (tower_pop) begin
                tower_skid_read <= ~tower_skid_read;
            end
            tower_skid_count <= tower_skid_count_next;
            twr_ready <= rst_n_early & cfg_enable & (tower_skid_count_next == 2'd0);
        end
    end

    // PLATE PORT REGISTERS
    // Bit 111 has no meaning on the plate stream.
    reg  [110:0] plate_port_data;
    reg          plate_port_request;
    reg          plate_port_granted;
    wire         plate_port_valid = plate_port_request & plate_port_granted;

    always @(posedge clk) begin
        plate_port_data <= plate_port_in[110:0];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            plate_port_request <= 1'b0;
            plate_port_granted <= 1'b0;
        end else begin
            plate_port_request <= plt_valid;
            plate_port_granted <= plt_ready;
        end
    end

    // PLATE SKID
    reg  [110:0] plate_skid_0;
    reg  [110:0] plate_skid_1;
    reg          plate_skid_write;
    reg          plate_skid_read;
    reg  [1:0]   plate_skid_count;
    wire         plate_skid_empty = (plate_skid_count == 2'd0);
    wire [110:0] plate_skid_head = plate_skid_read ? plate_skid_1 : plate_skid_0;

    wire         plate_head_valid = ~plate_skid_empty | plate_port_valid;
    wire [110:0] plate_head = plate_skid_empty ? plate_port_data : plate_skid_head;
    wire         plate_take;

    wire         plate_push = plate_port_valid & ~(plate_skid_empty & plate_take);
    wire         plate_pop = ~plate_skid_empty & plate_take;
    wire [1:0]   plate_skid_count_next = plate_skid_count + {1'b0, plate_push} - {1'b0, plate_pop};

    wire plate_skid_0_clk;
    wire plate_skid_1_clk;

    clock_gate u_plate_skid_0_gate (
        .clk         (clk),
        .enable      (plate_push & ~plate_skid_write),
        .test_enable (scan_en),
        .gated_clk   (plate_skid_0_clk)
    );

    clock_gate u_plate_skid_1_gate (
        .clk         (clk),
        .enable      (plate_push & plate_skid_write),
        .test_enable (scan_en),
        .gated_clk   (plate_skid_1_clk)
    );

    always @(posedge plate_skid_0_clk) begin
        plate_skid_0 <= plate_port_data;
    end

    always @(posedge plate_skid_1_clk) begin
        plate_skid_1 <= plate_port_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            plate_skid_write <= 1'b0;
            plate_skid_read <= 1'b0;
            plate_skid_count <= 2'd0;
            plt_ready <= 1'b0;
        end else begin
            if (plate_push) begin
                plate_skid_write <= ~plate_skid_write;
            end
            if (plate_pop) begin
                plate_skid_read <= ~plate_skid_read;
            end
            plate_skid_count <= plate_skid_count_next;
            plt_ready <= rst_n_early & cfg_enable & (plate_skid_count_next == 2'd0);
        end
    end

    // REGION CHECK
    wire signed [3:0] tower_dz = tower_head[83:80];
    wire signed [3:0] plate_dx = plate_head[75:72];
    wire signed [3:0] plate_dy = plate_head[79:76];

    wire tower_outside = (tower_dz < $signed(cfg_tower_dz_min)) | (tower_dz > $signed(cfg_tower_dz_max));
    wire plate_outside = (plate_dx < $signed(cfg_plate_dx_min)) | (plate_dx > $signed(cfg_plate_dx_max))
                       | (plate_dy < $signed(cfg_plate_dy_min)) | (plate_dy > $signed(cfg_plate_dy_max));

    // TOWER GROUP LOADING
    // Groups fill the two lane banks in turn. A group closes at its last
    // record or at its LANES-th record.
    reg  [LANE_W-1:0] load_lane;
    reg               load_pointer;
    reg               chunk_end_seen;

    wire tower_last = tower_head[110];
    wire tower_chunk_end = tower_head[111];
    wire tower_closes = tower_last | (load_lane == LAST_LANE);
    wire tower_column = (tower_head[75:72] == 4'd0) & (tower_head[79:76] == 4'd0);

    assign tower_take = tower_head_valid & bank_free[load_pointer];

    always @(posedge clk) begin
        if (!rst_n) begin
            load_lane <= {LANE_W{1'b0}};
            load_pointer <= 1'b0;
            chunk_end_seen <= 1'b0;
        end else if (tower_take) begin
            if (tower_closes) begin
                load_lane <= {LANE_W{1'b0}};
                load_pointer <= ~load_pointer;
                chunk_end_seen <= 1'b0;
            end else begin
                load_lane <= load_lane + {{(LANE_W-1){1'b0}}, 1'b1};
                chunk_end_seen <= chunk_end_seen | tower_chunk_end;
            end
        end
    end

    integer lane;

    always @(posedge clk) begin
        if (!rst_n) begin
            load_valid <= 1'b0;
            load_strobe <= {LANES{1'b0}};
            load_clear <= 1'b0;
            group_close <= 1'b0;
            group_chunk_end <= 1'b0;
        end else begin
            load_valid <= tower_take;
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                load_strobe[lane] <= tower_take & (load_lane == lane[LANE_W-1:0]);
            end
            load_clear <= tower_take & (load_lane == {LANE_W{1'b0}});
            group_close <= tower_take & tower_closes;
            group_chunk_end <= chunk_end_seen | tower_chunk_end;
        end
    end

    // The load bus carries the head every cycle and is only used with load_valid.
    always @(posedge clk) begin
        load_bank <= load_pointer;
        load_record <= tower_head[109:0];
        load_eligible <= ~tower_outside & tower_column;
        group_close_bank <= load_pointer;
    end

    // PLATE SET FILL
    // Sets fill in turn. A set closes at its last record or at its 256th.
    reg [7:0] fill_count;
    reg       fill_pointer;

    wire plate_last = plate_head[110];
    wire plate_closes = plate_last | (fill_count == 8'd255);

    assign plate_take = plate_head_valid & set_free[fill_pointer];

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_count <= 8'd0;
            fill_pointer <= 1'b0;
        end else if (plate_take) begin
            if (plate_closes) begin
                fill_count <= 8'd0;
                fill_pointer <= ~fill_pointer;
            end else begin
                fill_count <= fill_count + 8'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_write <= 1'b0;
            set_close <= 1'b0;
        end else begin
            fill_write <= plate_take;
            set_close <= plate_take & plate_closes;
        end
    end

    // The fill word follows the head every cycle and is only used with fill_write.
    always @(posedge clk) begin
        fill_set <= fill_pointer;
        fill_index <= fill_count;
        fill_record <= {plate_outside, plate_head[109:0]};
        set_close_set <= fill_pointer;
        set_last_index <= fill_count;
    end

    // EVENTS AND IDLE
    always @(posedge clk) begin
        if (!rst_n) begin
            event_region_miss <= 2'b00;
            import_idle <= 1'b0;
        end else begin
            event_region_miss[0] <= tower_take & tower_outside;
            event_region_miss[1] <= plate_take & plate_outside;
            import_idle <= ~tower_head_valid & ~plate_head_valid
                         & (load_lane == {LANE_W{1'b0}}) & (fill_count == 8'd0)
                         & ~load_valid & ~fill_write;
        end
    end

    // CHECKS
    always @(posedge clk) begin
        if (rst_n) begin
            assert (tower_skid_count_next != 2'd3);
            assert (plate_skid_count_next != 2'd3);
        end
    end

endmodule
