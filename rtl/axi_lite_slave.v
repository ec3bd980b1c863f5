// AXI4-Lite slave on aclk that hands one access at a time to the register file on clk.
module axi_lite_slave (
    input  wire        aclk,
    input  wire        aresetn,
    input  wire [7:0]  s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output reg         s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output reg         s_axi_wready,
    output reg  [1:0]  s_axi_bresp,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [7:0]  s_axi_araddr,
    input  wire        s_axi_arvalid,
    output reg         s_axi_arready,
    output reg  [31:0] s_axi_rdata,
    output reg  [1:0]  s_axi_rresp,
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,
    input  wire        csr_ready,
    input  wire [31:0] csr_read_data,
    input  wire        csr_error,
    output reg         csr_request,
    output reg         csr_write,
    output reg  [7:2]  csr_address,
    output reg  [31:0] csr_write_data,
    output reg  [3:0]  csr_write_strobe
);

    localparam [2:0] STATE_IDLE = 3'd0;
    localparam [2:0] STATE_WRITE = 3'd1;
    localparam [2:0] STATE_READ = 3'd2;
    localparam [2:0] STATE_REQUEST = 3'd3;
    localparam [2:0] STATE_RESPONSE = 3'd4;
    localparam [1:0] RESPONSE_OKAY = 2'b00;
    localparam [1:0] RESPONSE_SLVERR = 2'b10;

    // Accesses are whole words, so the byte offset is ignored.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0] byte_offsets;
    /* verilator lint_on UNUSEDSIGNAL */

    assign byte_offsets = {s_axi_awaddr[1:0], s_axi_araddr[1:0]};

    // VALID FLOPS
    // A ready is raised only for a valid already seen here, so every ready is a one-cycle pulse
    // that always ends in a transfer, and the address and data inputs load straight into flops.
    reg awvalid_seen;
    reg wvalid_seen;
    reg arvalid_seen;

    always @(posedge aclk) begin
        awvalid_seen <= s_axi_awvalid;
        wvalid_seen <= s_axi_wvalid;
        arvalid_seen <= s_axi_arvalid;
    end

    // ACCESS STATE
    reg  [2:0] state;
    reg        address_taken;
    reg        data_taken;

    wire address_done;
    wire data_done;
    wire response_taken;

    assign address_done = address_taken || s_axi_awready;
    assign data_done = data_taken || s_axi_wready;

    // The response valids fall at the edge that takes them, so bready and rready reach these flops.
    assign response_taken = (s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready);

    always @(posedge aclk) begin
        if (!aresetn) begin
            state <= STATE_IDLE;
            address_taken <= 1'b0;
            data_taken <= 1'b0;
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_arready <= 1'b0;
            csr_request <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    address_taken <= 1'b0;
                    data_taken <= 1'b0;
                    if (csr_ready && (awvalid_seen || wvalid_seen)) begin
                        state <= STATE_WRITE;
                        s_axi_awready <= awvalid_seen;
                        s_axi_wready <= wvalid_seen;
                    end else if (csr_ready && arvalid_seen) begin
                        state <= STATE_READ;
                        s_axi_arready <= 1'b1;
                    end
                end
                STATE_WRITE: begin
                    address_taken <= address_done;
                    data_taken <= data_done;
                    s_axi_awready <= !address_done && awvalid_seen && csr_ready;
                    s_axi_wready <= !data_done && wvalid_seen && csr_ready;
                    if (address_done && data_done && csr_ready) begin
                        state <= STATE_REQUEST;
                        csr_request <= 1'b1;
                    end
                end
                STATE_READ: begin
                    s_axi_arready <= 1'b0;
                    if (csr_ready) begin
                        state <= STATE_REQUEST;
                        csr_request <= 1'b1;
                    end
                end
                STATE_REQUEST: begin
                    state <= STATE_RESPONSE;
                    csr_request <= 1'b0;
                end
                default: begin
                    if (response_taken) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // ACCESS REGISTERS
    always @(posedge aclk) begin
        if (!aresetn) begin
            csr_write <= 1'b0;
        end else if (s_axi_awready || s_axi_wready) begin
            csr_write <= 1'b1;
        end else if (s_axi_arready) begin
            csr_write <= 1'b0;
        end
    end

    always @(posedge aclk) begin
        if (s_axi_awready) begin
            csr_address <= s_axi_awaddr[7:2];
        end else if (s_axi_arready) begin
            csr_address <= s_axi_araddr[7:2];
        end
    end

    always @(posedge aclk) begin
        if (s_axi_wready) begin
            csr_write_data <= s_axi_wdata;
            csr_write_strobe <= s_axi_wstrb;
        end
    end

    // RESPONSE
    // The register file answered at the clk edge inside the request cycle, so its outputs are settled here.
    always @(posedge aclk) begin
        if (!aresetn) begin
            s_axi_bvalid <= 1'b0;
            s_axi_bresp <= RESPONSE_OKAY;
            s_axi_rvalid <= 1'b0;
            s_axi_rresp <= RESPONSE_OKAY;
            s_axi_rdata <= 32'd0;
        end else if (state == STATE_REQUEST) begin
            if (csr_write) begin
                s_axi_bvalid <= 1'b1;
                s_axi_bresp <= csr_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
            end else begin
                s_axi_rvalid <= 1'b1;
                s_axi_rresp <= csr_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
                s_axi_rdata <= csr_read_data;
            end
        end else begin
            if (s_axi_bready) begin
                s_axi_bvalid <= 1'b0;
            end
            if (s_axi_rready) begin
                s_axi_rvalid <= 1'b0;
            end
        end
    end

endmodule
