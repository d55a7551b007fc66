// ----------------------------------------------------------------------
// memc_gated_reg.v   Register on clock gates of at most 64 flops
// ----------------------------------------------------------------------

module memc_gated_reg #(
    parameter WIDTH       = 64,
    parameter HAS_RESET   = 0,
    parameter RESET_VALUE = 0
) (
    input  wire             clk,
    input  wire             load,
    input  wire             rst,
    input  wire             scan_en,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    localparam GROUPS = (WIDTH + 63) / 64;

    // a reset opens the gate, so it is taken whatever the enable
    wire gate_enable = load | (rst & (HAS_RESET != 0));

    wire [WIDTH-1:0] reset_word = RESET_VALUE;

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : g_group
            localparam LOW  = group * 64;
            localparam HIGH = (LOW + 63 < WIDTH) ? LOW + 63 : WIDTH - 1;

            wire gated_clk;

            memc_clock_gate u_gate (
                .clk         (clk),
                .enable      (gate_enable),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                if (HAS_RESET != 0 && rst)
                    q[HIGH:LOW] <= reset_word[HIGH:LOW];
                else
                    q[HIGH:LOW] <= d[HIGH:LOW];
            end
        end
    endgenerate

endmodule
