// Synchronous reset pipeline with the first flop at the pin.
module reset_pipeline #(
    parameter STAGES = 3
) (
    input  wire clk,
    input  wire reset_n_in,
    output wire reset_n,
    output wire reset_n_early
);

    reg [STAGES-1:0] stage;

    // A plain shift register, so reset reaches the logic STAGES edges after
    // the pin in both directions, and a one-cycle pulse still resets it.
    always @(posedge clk) begin
        stage <= {stage[STAGES-2:0], reset_n_in};
    end

    assign reset_n = stage[STAGES-1];

    // One stage ahead of reset_n, for port ready flops. A ready that follows
    // it is low at every edge at which the logic behind the port is in reset.
    assign reset_n_early = stage[STAGES-2];

endmodule
