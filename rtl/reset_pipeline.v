// Synchronous reset pipeline with the first flop at the pin.
module reset_pipeline #(
    parameter STAGES = 3
) (
    input  wire clk,
    input  wire reset_n_in,
    output wire reset_n
);

    reg [STAGES-1:0] stage;

    // A plain shift register, so reset reaches the logic STAGES edges after
    // the pin in both directions, and a one-cycle pulse still resets it.
    always @(posedge clk) begin
        stage <= {stage[STAGES-2:0], reset_n_in};
    end

    assign reset_n = stage[STAGES-1];

endmodule
