// ----------------------------------------------------------------------
// memc_sram_256x64.v   SRAM wrapper, fakeram_256x64 with gated clock
// ----------------------------------------------------------------------

module memc_sram_256x64 (
    input  wire         clk,
    input  wire         clock_enable,
    input  wire         scan_en,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata
);

    wire ram_clk;

    memc_clock_gate u_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (ram_clk)
    );

    fakeram_256x64 u_ram (
        .clk     (ram_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
