// Behavioural model of the 256x128 single-port SRAM macro.
module fakeram_256x128 (
    output reg  [127:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [127:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [127:0] memory [0:255];

    // WRITE
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
    end

    // READ
    // A read during a write returns the old word, and the output holds
    // whenever ce_in is low.
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
        end
    end

endmodule
