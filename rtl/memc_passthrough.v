// ----------------------------------------------------------------------
// memc_passthrough.v   Two free-running 528-bit register stages
// ----------------------------------------------------------------------

module memc_passthrough (
    input  wire         clk,
    input  wire [527:0] fabric_in,
    output wire [527:0] fabric_out
);

    reg [527:0] stage1;
    reg [527:0] stage2;

    // never gated, stalled or reset
    always @(posedge clk) begin
        stage1 <= fabric_in;
        stage2 <= stage1;
    end

    assign fabric_out = stage2;

endmodule
