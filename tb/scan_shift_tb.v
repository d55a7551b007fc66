// ----------------------------------------------------------------------
// scan_shift_tb.v   Scan-shift flush of the stitched netlist
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam CHAINS     = 17;
    localparam MAX_CYCLES = 8192;

    reg          core_clk = 1'b0;
    reg          cfg_clk  = 1'b0;
    reg          scan_en  = 1'b1;
    reg  [16:0]  scan_in  = 17'd0;
    wire [16:0]  scan_out;

    wire         fill_tready;
    wire         reg_ack;
    wire         pix_tlast;
    wire         pix_tuser;
    wire         pix_tvalid;
    wire         vec_tlast;
    wire         vec_tvalid;
    wire [527:0] fabric_out;
    wire [47:0]  pix_tdata;
    wire [31:0]  reg_rdata;
    wire [31:0]  vec_tdata;

    poteau_memc dut (
        .cfg_clk     (cfg_clk),
        .cfg_rst_n   (1'b1),
        .core_clk    (core_clk),
        .core_rst_n  (1'b1),
        .fill_tlast  (1'b0),
        .fill_tuser  (1'b0),
        .fill_tvalid (1'b0),
        .pix_tready  (1'b0),
        .reg_req     (1'b0),
        .reg_write   (1'b0),
        .scan_en     (scan_en),
        .fill_tready (fill_tready),
        .reg_ack     (reg_ack),
        .pix_tlast   (pix_tlast),
        .pix_tuser   (pix_tuser),
        .pix_tvalid  (pix_tvalid),
        .vec_tlast   (vec_tlast),
        .vec_tvalid  (vec_tvalid),
        .fabric_in   (528'd0),
        .fabric_out  (fabric_out),
        .fill_tdata  (256'd0),
        .pix_tdata   (pix_tdata),
        .reg_addr    (8'd0),
        .reg_rdata   (reg_rdata),
        .reg_wdata   (32'd0),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .vec_tdata   (vec_tdata)
    );

    // ==================================================================
    // Chains and patterns
    // ==================================================================

    integer length [0:CHAINS-1];
    integer invert [0:CHAINS-1];
    reg     pattern [0:CHAINS-1][0:MAX_CYCLES-1];

    integer file;
    integer status;
    integer chain;
    integer cycle;
    integer index;
    integer longest;
    integer segment;
    integer cycles;
    integer errors;
    integer chain_errors;
    integer seen_at;
    reg     expected;
    reg     [15:0] lfsr;
    reg     [1023:0] chain_file;

    // Three segments a chain, each longer than the longest chain:
    // alternating bits, a walking one and LFSR bits. The phase, the
    // position of the one and the seed differ by chain, so two chains
    // crossed over each other cannot give each other's sequence.
    initial begin
        if (!$value$plusargs("chains=%s", chain_file))
            $fatal(1, "scan_shift_tb: no +chains=FILE");
        file = $fopen(chain_file, "r");
        if (file == 0)
            $fatal(1, "scan_shift_tb: cannot open %0s", chain_file);
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            status = $fscanf(file, "%d %d %d\n", index, length[chain], invert[chain]);
            if (status != 3 || index != chain || length[chain] < 1)
                $fatal(1, "scan_shift_tb: bad line for chain %0d in %0s", chain, chain_file);
            if (length[chain] > longest)
                longest = length[chain];
        end
        $fclose(file);

        segment = longest + 16;
        cycles  = 3 * segment + longest + 8;
        if (cycles > MAX_CYCLES)
            $fatal(1, "scan_shift_tb: %0d cycles exceed %0d", cycles, MAX_CYCLES);

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            lfsr = 16'hACE1 ^ (16'h0101 * chain[7:0]) ^ 16'h5A00;
            for (cycle = 0; cycle < MAX_CYCLES; cycle = cycle + 1) begin
                if (cycle < segment)
                    pattern[chain][cycle] = cycle[0] ^ chain[0];
                else if (cycle < 2 * segment)
                    pattern[chain][cycle] = (cycle == segment + 3 + 5 * chain);
                else begin
                    pattern[chain][cycle] = lfsr[0];
                    lfsr = (lfsr >> 1) ^ (lfsr[0] ? 16'hB400 : 16'h0000);
                end
            end
        end
    end

    // ==================================================================
    // Shift
    // ==================================================================

    // Both clocks run at 100 MHz in phase. scan_in changes and scan_out
    // is sampled at the falling edge, midway between rising edges.
    always #5 core_clk = ~core_clk;
    always #5 cfg_clk  = ~cfg_clk;

    reg observed [0:CHAINS-1][0:MAX_CYCLES-1];

    initial begin
        #1;
        errors = 0;
        for (cycle = 0; cycle <= cycles; cycle = cycle + 1) begin
            @(negedge core_clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                observed[chain][cycle] = scan_out[chain];
                scan_in[chain] = pattern[chain][cycle];
            end
        end

        // The sample of cycle k is the input of cycle k-N, inverted when
        // the path holds an odd number of inverting stages.
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            chain_errors = 0;
            seen_at = -1;
            for (cycle = length[chain]; cycle <= cycles; cycle = cycle + 1) begin
                expected = pattern[chain][cycle - length[chain]] ^ invert[chain][0];
                if (observed[chain][cycle] !== expected) begin
                    if (chain_errors < 4)
                        $display("scan_shift_tb: chain %0d cycle %0d: scan_out %b, expected %b",
                                 chain, cycle, observed[chain][cycle], expected);
                    chain_errors = chain_errors + 1;
                end
                if (cycle > segment + length[chain] && cycle < 2 * segment + length[chain]
                        && seen_at < 0 && (observed[chain][cycle] ^ invert[chain][0]))
                    seen_at = cycle - (segment + 3 + 5 * chain);
            end
            $display("scan_shift_tb: chain %2d  length %4d  invert %0d  walking one after %0d  mismatches %0d",
                     chain, length[chain], invert[chain], seen_at, chain_errors);
            errors = errors + chain_errors;
        end

        if (errors != 0) begin
            $display("scan_shift_tb: %0d mismatches over %0d cycles", errors, cycles);
            $fatal(1, "scan_shift_tb: FAIL");
        end
        $display("scan_shift_tb: %0d chains, %0d cycles, no mismatch", CHAINS, cycles);
        $finish;
    end

endmodule
