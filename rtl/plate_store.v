// Plate set store: broadcast and pair-formation copies of both plate sets.
module plate_store (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         fill_write,
    input  wire         fill_set,
    input  wire [7:0]   fill_index,
    input  wire [110:0] fill_record,

    input  wire         stall,
    input  wire         read_valid,
    input  wire         read_set,
    input  wire         read_bank,
    input  wire [7:0]   read_index,
    input  wire         read_end,

    output reg          broadcast_valid,
    output wire [110:0] broadcast_record,
    output reg          broadcast_bank,
    output reg          broadcast_set,
    output reg  [7:0]   broadcast_index,
    output reg          broadcast_end,

    input  wire         pform_read_enable,
    input  wire         pform_read_set,
    input  wire [7:0]   pform_read_index,
    output wire [109:0] pform_read_data
);

    wire [127:0] fill_word = {17'd0, fill_record};
    wire         broadcast_read = read_valid & ~stall;

    // MACRO SELECTS
    wire fill_0 = fill_write & ~fill_set;
    wire fill_1 = fill_write & fill_set;
    wire broadcast_read_0 = broadcast_read & ~read_set;
    wire broadcast_read_1 = broadcast_read & read_set;
    wire pform_read_0 = pform_read_enable & ~pform_read_set;
    wire pform_read_1 = pform_read_enable & pform_read_set;

    // BROADCAST COPIES
    // Only bits 110:0 of a word are used.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [127:0] broadcast_data_0;
    wire [127:0] broadcast_data_1;
    /* verilator lint_on UNUSEDSIGNAL */

    sram_sp_256x128 u_broadcast_0 (
        .clk        (clk),
        .enable     (fill_0 | broadcast_read_0),
        .write      (fill_0),
        .address    (fill_0 ? fill_index : read_index),
        .write_data (fill_word),
        .read_data  (broadcast_data_0)
    );

    sram_sp_256x128 u_broadcast_1 (
        .clk        (clk),
        .enable     (fill_1 | broadcast_read_1),
        .write      (fill_1),
        .address    (fill_1 ? fill_index : read_index),
        .write_data (fill_word),
        .read_data  (broadcast_data_1)
    );

    // PAIR-FORMATION COPIES
    // Only bits 109:0 of a word go to the formatter.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [127:0] pform_data_0;
    wire [127:0] pform_data_1;
    /* verilator lint_on UNUSEDSIGNAL */

    sram_sp_256x128 u_pform_0 (
        .clk        (clk),
        .enable     (fill_0 | pform_read_0),
        .write      (fill_0),
        .address    (fill_0 ? fill_index : pform_read_index),
        .write_data (fill_word),
        .read_data  (pform_data_0)
    );

    sram_sp_256x128 u_pform_1 (
        .clk        (clk),
        .enable     (fill_1 | pform_read_1),
        .write      (fill_1),
        .address    (fill_1 ? fill_index : pform_read_index),
        .write_data (fill_word),
        .read_data  (pform_data_1)
    );

    // PAIR-FORMATION OUTPUT SELECT
    reg pform_last_set;

    always @(posedge clk) begin
        if (!rst_n) begin
            pform_last_set <= 1'b0;
        end else if (pform_read_enable) begin
            pform_last_set <= pform_read_set;
        end
    end

    assign pform_read_data = pform_last_set ? pform_data_1[109:0] : pform_data_0[109:0];

    // BROADCAST READ SIDE
    // The read's valid, bank, set, index and end marker are registered
    // beside the macro, so they line up with its output. The first broadcast
    // level registers that output within the cycle.
    //
    // The side registers freeze with the lanes. While stalled the macro is
    // not enabled and holds its output, so the word read just before the
    // stall is still there when the broadcast level resumes.
    wire broadcast_clk;

    clock_gate u_broadcast_gate (
        .clk         (clk),
        .enable      (~stall | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (broadcast_clk)
    );

    always @(posedge broadcast_clk) begin
        if (!rst_n) begin
            broadcast_valid <= 1'b0;
            broadcast_end <= 1'b0;
            broadcast_set <= 1'b0;
            broadcast_bank <= 1'b0;
        end else begin
            broadcast_valid <= read_valid;
            broadcast_end <= read_valid & read_end;
            broadcast_set <= read_set;
            broadcast_bank <= read_bank;
        end
    end

    always @(posedge broadcast_clk) begin
        broadcast_index <= read_index;
    end

    assign broadcast_record = broadcast_set ? broadcast_data_1[110:0] : broadcast_data_0[110:0];

    // CHECKS
    always @(posedge clk) begin
        if (rst_n && fill_write && broadcast_read) begin
            assert (fill_set != read_set);
        end
        if (rst_n && fill_write && pform_read_enable) begin
            assert (fill_set != pform_read_set);
        end
    end

endmodule
