// ----------------------------------------------------------------------
// xcheck_tb.v   Four-state reset check of the control outputs
// ----------------------------------------------------------------------

`timescale 1ns / 1fs

module xcheck_tb;

    localparam real CORE_PERIOD  = 0.941176;
    localparam real CFG_PERIOD   = 5.0;
    localparam      CORE_RESET   = 16;
    localparam      CFG_RESET    = 8;
    localparam      QUIET_CYCLES = 300;
    localparam      IDLE_CYCLES  = 400;

    reg          core_clk    = 1'b0;
    reg          cfg_clk     = 1'b0;
    reg          core_rst_n  = 1'b0;
    reg          cfg_rst_n   = 1'b0;
    reg  [255:0] fill_tdata  = 256'd0;
    reg          fill_tuser  = 1'b0;
    reg          fill_tvalid = 1'b0;
    reg          pix_tready  = 1'b0;

    wire         fill_tready;
    wire [31:0]  vec_tdata;
    wire         vec_tlast;
    wire         vec_tvalid;
    wire [47:0]  pix_tdata;
    wire         pix_tuser;
    wire         pix_tlast;
    wire         pix_tvalid;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire [527:0] fabric_out;
    wire [16:0]  scan_out;

    poteau_memc dut (
        .core_clk    (core_clk),
        .cfg_clk     (cfg_clk),
        .core_rst_n  (core_rst_n),
        .cfg_rst_n   (cfg_rst_n),
        .fill_tdata  (fill_tdata),
        .fill_tuser  (fill_tuser),
        .fill_tlast  (1'b0),
        .fill_tvalid (fill_tvalid),
        .fill_tready (fill_tready),
        .vec_tdata   (vec_tdata),
        .vec_tlast   (vec_tlast),
        .vec_tvalid  (vec_tvalid),
        .pix_tdata   (pix_tdata),
        .pix_tuser   (pix_tuser),
        .pix_tlast   (pix_tlast),
        .pix_tvalid  (pix_tvalid),
        .pix_tready  (pix_tready),
        .reg_req     (1'b0),
        .reg_write   (1'b0),
        .reg_addr    (8'd0),
        .reg_wdata   (32'd0),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .fabric_in   (528'd0),
        .fabric_out  (fabric_out),
        .scan_en     (1'b0),
        .scan_in     (17'd0),
        .scan_out    (scan_out)
    );

    // ==================================================================
    // Clocks
    // ==================================================================

    // cfg_clk starts 1.3 ns late so that its edges do not meet core_clk's
    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    initial begin
        #1.3;
        forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
    end

    // ==================================================================
    // Checks
    // ==================================================================

    reg     core_armed = 1'b0;
    reg     cfg_armed  = 1'b0;
    reg     in_reset   = 1'b0;
    integer errors     = 0;
    integer core_edges = 0;
    integer seed       = 1;

    task report;
        input [8*12-1:0] name;
        input [16:0]     value;
        begin
            if (errors < 20)
                $display("xcheck_tb: %0.3f ns  %0s = %0b", $realtime, name, value);
            errors = errors + 1;
        end
    endtask

    // Outputs are sampled at the falling edge, away from the rising edge
    // that updates them. The valids must read 0 from the third edge of
    // the core reset on, as the interface specification gives.
    always @(negedge core_clk) begin
        if (core_armed) begin
            if (^fill_tready === 1'bx) report("fill_tready", fill_tready);
            if (^pix_tvalid  === 1'bx) report("pix_tvalid", pix_tvalid);
            if (^pix_tuser   === 1'bx) report("pix_tuser", pix_tuser);
            if (^pix_tlast   === 1'bx) report("pix_tlast", pix_tlast);
            if (^vec_tvalid  === 1'bx) report("vec_tvalid", vec_tvalid);
            if (^vec_tlast   === 1'bx) report("vec_tlast", vec_tlast);
            if (^scan_out    === 1'bx) report("scan_out", scan_out);
        end
        if (in_reset && core_edges >= 3) begin
            if (fill_tready !== 1'b0) report("fill_tready", fill_tready);
            if (pix_tvalid  !== 1'b0) report("pix_tvalid", pix_tvalid);
            if (vec_tvalid  !== 1'b0) report("vec_tvalid", vec_tvalid);
        end
    end

    always @(negedge cfg_clk) begin
        if (cfg_armed && ^reg_ack === 1'bx)
            report("reg_ack", reg_ack);
    end

    integer beats_taken = 0;

    always @(posedge core_clk) begin
        core_edges <= core_edges + 1;
        if (fill_tvalid === 1'b1 && fill_tready === 1'b1)
            beats_taken <= beats_taken + 1;
    end

    // ==================================================================
    // Stimulus
    // ==================================================================

    // pix_tready is random on every cycle; inputs change at the falling
    // edge.
    always @(negedge core_clk) begin
        pix_tready <= $random(seed);
    end

    integer cycle;

    initial begin
        if ($value$plusargs("seed=%d", seed))
            $display("xcheck_tb: seed %0d", seed);
        in_reset = 1'b1;

        // The flops start unknown, so fill_tready reads X before the first
        // edge. A known value here means the check is not four-state.
        #(CORE_PERIOD / 4.0);
        if (fill_tready !== 1'bx) begin
            $display("xcheck_tb: fill_tready is %b before the first edge, not X", fill_tready);
            errors = errors + 1;
        end

        // Both resets from time 0, each for its minimum length
        fork
            begin
                repeat (CORE_RESET) @(posedge core_clk);
                @(negedge core_clk);
                core_rst_n = 1'b1;
                in_reset   = 1'b0;
                core_armed = 1'b1;
                $display("xcheck_tb: %0.3f ns  core reset ends", $realtime);
            end
            begin
                repeat (CFG_RESET) @(posedge cfg_clk);
                @(negedge cfg_clk);
                cfg_rst_n = 1'b1;
                cfg_armed = 1'b1;
                $display("xcheck_tb: %0.3f ns  cfg reset ends", $realtime);
            end
        join

        // Quiet stream after the later reset
        repeat (QUIET_CYCLES) @(posedge cfg_clk);
        $display("xcheck_tb: %0.3f ns  idle beats start", $realtime);

        // Idle beats: valid with fill_tuser low and random data
        for (cycle = 0; cycle < IDLE_CYCLES; cycle = cycle + 1) begin
            @(negedge core_clk);
            fill_tvalid <= 1'b1;
            fill_tuser  <= 1'b0;
            fill_tdata  <= {8{$random(seed)}};
        end
        @(negedge core_clk);

        // The idle phase means nothing unless the block takes beats
        if (beats_taken == 0) begin
            $display("xcheck_tb: no idle beat was taken");
            errors = errors + 1;
        end

        if (errors != 0) begin
            $display("xcheck_tb: %0d unknown or wrong control samples", errors);
            $display("xcheck_tb: FAIL");
        end else begin
            $display("xcheck_tb: no unknown control output, %0d core cycles, %0d idle beats taken",
                     core_edges, beats_taken);
            $display("xcheck_tb: PASS");
        end
        $finish;
    end

endmodule
