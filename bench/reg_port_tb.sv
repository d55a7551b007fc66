// ----------------------------------------------------------------------
// reg_port_tb.sv   Register-port handshake under swept resets
// ----------------------------------------------------------------------

`timescale 1ns/1fs

module reg_port_tb #(
    parameter int REFINE_LANES = 4
);

    // ==================================================================
    // Timing and limits
    // ==================================================================

    localparam realtime CFG_PERIOD      = 5.0;
    localparam realtime CFG_PHASE       = 1.7313;
    localparam realtime DRIVE_DELAY     = 0.1;
    localparam int      HANDSHAKE_LIMIT = 200;
    localparam int      LEAD_CYCLES     = 6;
    localparam int      SETTLE_CYCLES   = 4;

    localparam int      CORE_RESET_SHORT = 16;
    localparam int      CORE_RESET_LONG  = 64;
    localparam int      CFG_RESET_CYCLES = 8;
    localparam int      HELD_CYCLES      = 20;

    localparam realtime CORE_SWEEP_MARGIN = 20.0;
    localparam realtime CORE_SWEEP_STEP   = 0.4;
    localparam realtime CFG_SWEEP_END     = 20.0;
    localparam realtime CFG_SWEEP_STEP    = 0.5;

    // Poteau-MEMC interface specification, section 4.3
    localparam realtime ACK_SYNC_WINDOW   = 3 * CFG_PERIOD;
    localparam realtime LOSS_WINDOW       = 2 * CFG_PERIOD;
    localparam realtime CFG_ACK_EXEMPTION = 3 * CFG_PERIOD;

    // register map
    localparam logic [7:0]  ADDR_FRAME_SIZE = 8'h04;
    localparam logic [7:0]  ADDR_PENALTY    = 8'h08;
    localparam logic [7:0]  ADDR_SEED       = 8'h0C;
    localparam logic [7:0]  ADDR_STATUS     = 8'h10;

    localparam logic [31:0] RESET_PENALTY   = 32'h0000_0020;

    // ==================================================================
    // Design under test
    // ==================================================================

    logic         core_clk;
    logic         cfg_clk;
    logic         core_rst_n;
    logic         cfg_rst_n;
    logic [255:0] fill_tdata;
    logic         fill_tuser;
    logic         fill_tlast;
    logic         fill_tvalid;
    wire          fill_tready;
    wire  [31:0]  vec_tdata;
    wire          vec_tlast;
    wire          vec_tvalid;
    wire  [47:0]  pix_tdata;
    wire          pix_tuser;
    wire          pix_tlast;
    wire          pix_tvalid;
    logic         pix_tready;
    logic         reg_req;
    logic         reg_write;
    logic [7:0]   reg_addr;
    logic [31:0]  reg_wdata;
    wire          reg_ack;
    wire  [31:0]  reg_rdata;
    logic [527:0] fabric_in;
    wire  [527:0] fabric_out;
    logic         scan_en;
    logic [16:0]  scan_in;
    wire  [16:0]  scan_out;

    poteau_memc #(
        .REFINE_LANES (REFINE_LANES)
    ) dut (
        .core_clk    (core_clk),
        .cfg_clk     (cfg_clk),
        .core_rst_n  (core_rst_n),
        .cfg_rst_n   (cfg_rst_n),
        .fill_tdata  (fill_tdata),
        .fill_tuser  (fill_tuser),
        .fill_tlast  (fill_tlast),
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
        .reg_req     (reg_req),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .fabric_in   (fabric_in),
        .fabric_out  (fabric_out),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ==================================================================
    // Run state and verdict
    // ==================================================================

    string test_name;
    string run_label;
    int    failures;
    bit    run_complete;

    final begin
        if (run_complete && failures == 0)
            $display("reg_port_tb PASS");
        else if (run_complete)
            $display("reg_port_tb FAIL (%0d failing points)", failures);
        else
            $display("reg_port_tb FAIL (run not completed)");
    end

    task automatic abandon_run(input string message);
        $display("ERROR %s: %s", run_label, message);
        failures++;
        $finish;
        #1;
    endtask

    // ==================================================================
    // Clocks
    // ==================================================================

    real     period_ns;
    realtime core_period;
    realtime core_high;
    realtime core_low;

    // reg_ack and reg_rdata as the host sees them at each cfg_clk edge
    bit          ack_at_edge;
    logic [31:0] rdata_at_edge;

    task automatic start_clocks();
        longint period_fs;

        period_fs = longint'(period_ns * 1.0e6);
        core_high = realtime'(period_fs / 2) / 1.0e6;
        core_low = realtime'(period_fs - period_fs / 2) / 1.0e6;
        core_period = core_high + core_low;

        fork
            forever begin
                #(core_low);
                core_clk = 1'b1;
                #(core_high);
                core_clk = 1'b0;
            end

            begin
                #(CFG_PHASE);
                forever begin
                    // Sample in the same step before the edge, so the host
                    // never races the flops that drive reg_ack.
                    ack_at_edge = reg_ack === 1'b1;
                    rdata_at_edge = reg_rdata;
                    cfg_clk = 1'b1;
                    #(CFG_PERIOD / 2);
                    cfg_clk = 1'b0;
                    #(CFG_PERIOD / 2);
                end
            end
        join_none
    endtask

    // ==================================================================
    // Handshake monitor
    // ==================================================================

    realtime ack_rises[$];
    realtime ack_fall_time;
    realtime cfg_release_time;
    int      stray_acks;
    realtime stray_time;

    always @(posedge reg_ack) begin
        ack_rises.push_back($realtime);
        if (reg_req !== 1'b1 && cfg_rst_n === 1'b1 && $realtime > cfg_release_time + CFG_ACK_EXEMPTION) begin
            stray_acks++;
            stray_time = $realtime;
        end
    end

    always @(negedge reg_ack)
        ack_fall_time = $realtime;

    always @(posedge cfg_rst_n)
        cfg_release_time = $realtime;

    // ==================================================================
    // Resets
    // ==================================================================

    bit      core_reset_busy;
    realtime core_reset_fall;
    realtime core_reset_rise;
    bit      cfg_reset_busy;
    realtime cfg_reset_fall;
    realtime cfg_reset_rise;

    task automatic power_up();
        @(posedge cfg_clk);
        #(DRIVE_DELAY);
        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        drive_port(1'b0, 1'b0, 8'h00, 32'h0);
        repeat (10)
            @(posedge cfg_clk);
        #(DRIVE_DELAY);
        cfg_rst_n = 1'b1;
        repeat (4)
            @(posedge core_clk);
        #(DRIVE_DELAY);
        core_rst_n = 1'b1;

        repeat (SETTLE_CYCLES)
            @(posedge cfg_clk);
        repeat (SETTLE_CYCLES)
            @(posedge core_clk);
        ack_rises.delete();
        stray_acks = 0;
    endtask

    // Swept resets fall at any time, off both clocks, and last a whole
    // number of periods so that they span exactly that many edges.
    task automatic pulse_core_reset(input realtime delay, input int cycles);
        core_reset_busy = 1;
        #(delay);
        core_rst_n = 1'b0;
        core_reset_fall = $realtime;
        #(cycles * core_period);
        core_rst_n = 1'b1;
        core_reset_rise = $realtime;
        core_reset_busy = 0;
    endtask

    task automatic pulse_cfg_reset(input realtime delay, input int cycles);
        cfg_reset_busy = 1;
        #(delay);
        cfg_rst_n = 1'b0;
        cfg_reset_fall = $realtime;
        #(cycles * CFG_PERIOD);
        cfg_rst_n = 1'b1;
        cfg_reset_rise = $realtime;
        cfg_reset_busy = 0;
    endtask

    // ==================================================================
    // Register port host
    // ==================================================================

    // Callers wait DRIVE_DELAY after the edge first. An intra-assignment
    // delay on a nonblocking assignment stalled the calling process in
    // this Verilator, so the bench uses plain delays throughout.
    task automatic drive_port(input bit request, input bit write, input logic [7:0] address,
                              input logic [31:0] data);
        reg_req = request;
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
    endtask

    typedef struct {
        bit          complete;
        int          acks;
        logic [31:0] rdata;
        realtime     request_rise;
        realtime     ack_rise;
        realtime     request_fall;
        realtime     ack_fall;
    } access_t;

    // Four-phase access whose request rises at the next cfg edge once
    // reg_ack is low. With hold set, reg_req stays up that many cycles
    // after the host has seen reg_ack.
    task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                          input int hold, output access_t result);
        int waited;
        int first_rise;

        result = '{complete: 0, acks: 0, rdata: 32'h0, request_rise: 0.0, ack_rise: 0.0,
                   request_fall: 0.0, ack_fall: 0.0};

        // earlier acknowledge down
        waited = 0;
        @(posedge cfg_clk);
        while (ack_at_edge) begin
            if (++waited > HANDSHAKE_LIMIT)
                return;
            @(posedge cfg_clk);
        end

        // request
        first_rise = ack_rises.size();
        #(DRIVE_DELAY);
        drive_port(1'b1, write, address, data);
        result.request_rise = $realtime;

        // acknowledge
        waited = 0;
        do begin
            @(posedge cfg_clk);
            waited++;
        end while (!ack_at_edge && waited <= HANDSHAKE_LIMIT);
        if (!ack_at_edge) begin
            #(DRIVE_DELAY);
            reg_req = 1'b0;
            return;
        end
        result.rdata = rdata_at_edge;
        repeat (hold)
            @(posedge cfg_clk);
        #(DRIVE_DELAY);
        reg_req = 1'b0;
        result.request_fall = $realtime;

        // acknowledge falls
        waited = 0;
        do begin
            @(posedge cfg_clk);
            waited++;
        end while (ack_at_edge && waited <= HANDSHAKE_LIMIT);
        if (ack_at_edge)
            return;

        result.acks = ack_rises.size() - first_rise;
        if (result.acks > 0)
            result.ack_rise = ack_rises[first_rise];
        result.ack_fall = ack_fall_time;
        result.complete = 1;
    endtask

    // ==================================================================
    // Reporting
    // ==================================================================

    function automatic string at(input realtime time_ns, input realtime origin);
        if (time_ns < origin)
            return $sformatf("%0.3f", time_ns - origin);
        return $sformatf("+%0.3f", time_ns - origin);
    endfunction

    function automatic string host_name(input bit prompt);
        if (prompt)
            return "prompt";
        return "held";
    endfunction

    function automatic longint femto(input realtime time_ns);
        return longint'(time_ns * 1.0e6);
    endfunction

    // ==================================================================
    // Test core_reset_write
    // ==================================================================

    localparam int EXPECT_WRITTEN = 0;
    localparam int EXPECT_CLEARED = 1;
    localparam int EXPECT_EITHER  = 2;

    typedef struct {
        bit          reset_on;
        realtime     offset;
        bit          complete;
        bit          on_time;
        int          stray;
        realtime     stray_time;
        logic [31:0] readback;
        access_t     write;
        realtime     reset_fall;
        realtime     reset_rise;
    } core_point_t;

    task automatic core_write_point(input bit prompt, input bit reset_on, input realtime offset,
                                    output core_point_t point);
        access_t setup;
        access_t check;
        realtime planned;

        power_up();
        access(1'b1, ADDR_PENALTY, 32'h155, 0, setup);

        // reset scheduled against the coming request
        @(posedge cfg_clk);
        planned = $realtime + LEAD_CYCLES * CFG_PERIOD + DRIVE_DELAY;
        core_reset_fall = 0.0;
        core_reset_rise = 0.0;
        if (reset_on) begin
            core_reset_busy = 1;
            fork
                pulse_core_reset(planned + offset - $realtime, prompt ? CORE_RESET_LONG : CORE_RESET_SHORT);
            join_none
        end
        repeat (LEAD_CYCLES - 1)
            @(posedge cfg_clk);

        // swept write
        access(1'b1, ADDR_PENALTY, 32'h2AA, prompt ? 0 : HELD_CYCLES, point.write);
        wait (!core_reset_busy);

        // readback
        repeat (SETTLE_CYCLES)
            @(posedge cfg_clk);
        access(1'b0, ADDR_PENALTY, 32'h0, 0, check);

        point.reset_on = reset_on;
        point.offset = offset;
        point.complete = setup.complete && point.write.complete && check.complete;
        point.on_time = femto(point.write.request_rise) == femto(planned);
        point.stray = stray_acks;
        point.stray_time = stray_time;
        point.readback = check.rdata;
        point.reset_fall = core_reset_fall;
        point.reset_rise = core_reset_rise;
    endtask

    // Poteau-MEMC interface specification, section 4.3, rows on a core reset
    function automatic int core_expectation(input bit prompt, input core_point_t point);
        longint request_fall;
        longint ack_rise;
        longint reset_fall;
        longint reset_rise;

        if (!point.reset_on)
            return EXPECT_WRITTEN;
        request_fall = femto(point.write.request_fall);
        ack_rise = femto(point.write.ack_rise);
        reset_fall = femto(point.reset_fall);
        reset_rise = femto(point.reset_rise);

        if (reset_rise < request_fall)
            return EXPECT_WRITTEN;
        if (prompt && ack_rise - reset_fall >= femto(ACK_SYNC_WINDOW))
            return EXPECT_WRITTEN;
        if (reset_fall > ack_rise && reset_rise - request_fall >= femto(LOSS_WINDOW))
            return EXPECT_CLEARED;
        return EXPECT_EITHER;
    endfunction

    int      core_points;
    int      core_passes;
    int      core_either;
    int      core_fails;
    bit      loss_seen;
    realtime latest_loss;

    task automatic judge_core_point(input bit prompt, input core_point_t point);
        int      expectation;
        bit      value_ok;
        string   expected;
        string   problem;
        realtime origin;

        expectation = core_expectation(prompt, point);
        case (expectation)
            EXPECT_WRITTEN: begin
                expected = "0x2aa";
                value_ok = point.readback == 32'h2AA;
            end
            EXPECT_CLEARED: begin
                expected = "0x020";
                value_ok = point.readback == RESET_PENALTY;
            end
            default: begin
                expected = "0x2aa|0x020";
                value_ok = point.readback == 32'h2AA || point.readback == RESET_PENALTY;
            end
        endcase

        problem = "";
        if (!point.complete)
            problem = {problem, " handshake_timeout"};
        if (!point.on_time)
            problem = {problem, " request_late"};
        if (point.write.acks != 1)
            problem = {problem, $sformatf(" acks=%0d", point.write.acks)};
        if (point.reset_on && point.write.ack_rise > point.reset_fall && point.write.ack_rise < point.reset_rise
                && femto(point.write.ack_rise) - femto(point.reset_fall) > femto(ACK_SYNC_WINDOW))
            problem = {problem, " ack_in_core_reset"};
        if (point.stray != 0)
            problem = {problem, $sformatf(" ack_without_request=%0d", point.stray)};
        if (!value_ok)
            problem = {problem, " value"};

        if (point.readback == RESET_PENALTY && point.reset_on
                && point.reset_fall < point.write.ack_rise && prompt) begin
            if (!loss_seen || point.write.ack_rise - point.reset_fall > latest_loss)
                latest_loss = point.write.ack_rise - point.reset_fall;
            loss_seen = 1;
        end

        core_points++;
        if (problem != "") begin
            core_fails++;
            origin = point.write.request_rise;
            $display("FAIL core_reset_write %s host=%s d=%0.1f expected=%s read=0x%03h%s req_rise=%0.3f ack_rise=%s req_fall=%s ack_fall=%s reset=%s..%s stray_ack=%s",
                     run_label, host_name(prompt), point.offset, expected, point.readback, problem,
                     origin, at(point.write.ack_rise, origin), at(point.write.request_fall, origin),
                     at(point.write.ack_fall, origin),
                     point.reset_on ? at(point.reset_fall, origin) : "none",
                     point.reset_on ? at(point.reset_rise, origin) : "none",
                     point.stray != 0 ? at(point.stray_time, origin) : "none");
        end else if (expectation == EXPECT_EITHER) begin
            core_either++;
        end else begin
            core_passes++;
        end
    endtask

    task automatic sweep_core(input bit prompt);
        core_point_t point;
        realtime     ack_end;
        realtime     offset;
        int          steps;

        // undisturbed handshake sets the end of the sweep
        core_write_point(prompt, 1'b0, 0.0, point);
        judge_core_point(prompt, point);
        if (!point.complete)
            abandon_run($sformatf("undisturbed %s write did not complete", host_name(prompt)));
        ack_end = point.write.ack_fall - point.write.request_rise;
        steps = $rtoi($ceil((ack_end + 2 * CORE_SWEEP_MARGIN) / CORE_SWEEP_STEP - 1.0e-6));
        $display("note: core_reset_write %s host=%s undisturbed ack_rise=%s ack_fall=%s, d from %0.1f to %0.1f ns",
                 run_label, host_name(prompt),
                 at(point.write.ack_rise, point.write.request_rise), at(ack_end, 0.0),
                 -CORE_SWEEP_MARGIN, -CORE_SWEEP_MARGIN + steps * CORE_SWEEP_STEP);

        for (int step = 0; step <= steps; step++) begin
            offset = -CORE_SWEEP_MARGIN + step * CORE_SWEEP_STEP;
            core_write_point(prompt, 1'b1, offset, point);
            judge_core_point(prompt, point);
        end
    endtask

    task automatic run_core_reset_write();
        loss_seen = 0;
        latest_loss = 0.0;
        sweep_core(1'b0);
        sweep_core(1'b1);
        $display("core_reset_write %s points=%0d pass=%0d either=%0d fail=%0d latest_loss_before_ack=%s",
                 run_label, core_points, core_passes, core_either, core_fails,
                 loss_seen ? $sformatf("%0.1fns", latest_loss) : "none");
        failures += core_fails;
    endtask

    // ==================================================================
    // Test cfg_reset_read
    // ==================================================================

    typedef struct {
        logic [7:0]  address;
        logic [31:0] value;
        logic [31:0] fresh;
    } target_t;

    int cfg_points;
    int cfg_passes;
    int cfg_fails;

    task automatic cfg_read_point(input target_t target, input realtime offset);
        access_t     setup [3];
        access_t     reads [3];
        access_t     rewrite;
        access_t     reread;
        logic [7:0]  addresses [3];
        logic [31:0] values [3];
        realtime     planned;
        realtime     request_rise;
        int          waited;
        string       problem;
        string       readings;

        addresses = '{ADDR_SEED, ADDR_FRAME_SIZE, ADDR_PENALTY};
        values = '{32'h0000_1234, 32'h0020_0020, 32'h0000_00AA};

        power_up();
        foreach (addresses[i])
            access(1'b1, addresses[i], values[i], 0, setup[i]);

        // reset scheduled against the coming read
        @(posedge cfg_clk);
        planned = $realtime + LEAD_CYCLES * CFG_PERIOD + DRIVE_DELAY;
        cfg_reset_busy = 1;
        fork
            pulse_cfg_reset(planned + offset - $realtime, CFG_RESET_CYCLES);
        join_none
        repeat (LEAD_CYCLES)
            @(posedge cfg_clk);

        // read of STATUS held into the reset
        #(DRIVE_DELAY);
        drive_port(1'b1, 1'b0, ADDR_STATUS, 32'h0);
        request_rise = $realtime;

        // A host reset with the port drops its request at the first edge
        // in reset and puts a write on the bus that it never issues.
        waited = 0;
        do begin
            @(posedge cfg_clk);
            waited++;
        end while (cfg_rst_n && waited <= HANDSHAKE_LIMIT);
        #(DRIVE_DELAY);
        drive_port(1'b0, 1'b1, target.address, target.value);
        wait (!cfg_reset_busy);

        // values and handshake after the reset
        repeat (SETTLE_CYCLES)
            @(posedge cfg_clk);
        foreach (addresses[i])
            access(1'b0, addresses[i], 32'h0, 0, reads[i]);
        access(1'b1, target.address, target.fresh, 0, rewrite);
        access(1'b0, target.address, 32'h0, 0, reread);

        problem = "";
        if (femto(request_rise) != femto(planned))
            problem = {problem, " request_late"};
        foreach (setup[i])
            if (!setup[i].complete || setup[i].acks != 1)
                problem = {problem, $sformatf(" setup_%0d_handshake", i)};
        foreach (reads[i])
            if (!reads[i].complete || reads[i].acks != 1)
                problem = {problem, $sformatf(" read_0x%02h_handshake", addresses[i])};
        if (!rewrite.complete || rewrite.acks != 1 || !reread.complete || reread.acks != 1)
            problem = {problem, " rewrite_handshake"};
        else if (reread.rdata != target.fresh)
            problem = {problem, $sformatf(" rewrite_read=0x%08h", reread.rdata)};
        if (stray_acks != 0)
            problem = {problem, $sformatf(" ack_without_request=%0d at %s", stray_acks, at(stray_time, request_rise))};

        readings = "";
        if (reads[0].rdata != values[0] || reads[1].rdata != values[1] || reads[2].rdata != values[2])
            problem = {problem, " value"};
        foreach (reads[i]) begin
            if (i > 0)
                readings = {readings, ","};
            readings = {readings, $sformatf("0x%08h", reads[i].rdata)};
        end

        cfg_points++;
        if (problem != "") begin
            cfg_fails++;
            $display("FAIL cfg_reset_read %s target=0x%02h d=%0.1f expected=0x%08h,0x%08h,0x%08h read=%s%s reset=%s..%s",
                     run_label, target.address, offset, values[0], values[1], values[2], readings, problem,
                     at(cfg_reset_fall, request_rise), at(cfg_reset_rise, request_rise));
        end else begin
            cfg_passes++;
        end
    endtask

    task automatic run_cfg_reset_read();
        target_t targets [3];
        int      steps;

        targets = '{'{ADDR_SEED,       32'h0000_BEEF, 32'h0000_5A5A},
                    '{ADDR_FRAME_SIZE, 32'h0014_0028, 32'h0010_0040},
                    '{ADDR_PENALTY,    32'h0000_03FF, 32'h0000_0155}};
        steps = $rtoi(CFG_SWEEP_END / CFG_SWEEP_STEP + 1.0e-6);

        foreach (targets[i])
            for (int step = 0; step <= steps; step++)
                cfg_read_point(targets[i], step * CFG_SWEEP_STEP);

        $display("cfg_reset_read %s points=%0d pass=%0d fail=%0d",
                 run_label, cfg_points, cfg_passes, cfg_fails);
        failures += cfg_fails;
    endtask

    // ==================================================================
    // Run
    // ==================================================================

    initial begin
        failures = 0;
        run_complete = 0;
        core_clk = 1'b0;
        cfg_clk = 1'b0;
        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        fill_tdata = '0;
        fill_tuser = 1'b0;
        fill_tlast = 1'b0;
        fill_tvalid = 1'b0;
        pix_tready = 1'b1;
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = 8'h00;
        reg_wdata = 32'h0;
        fabric_in = '0;
        scan_en = 1'b0;
        scan_in = '0;
        ack_at_edge = 0;
        rdata_at_edge = '0;
        cfg_release_time = 0.0;
        stray_acks = 0;
        stray_time = 0.0;
        core_reset_busy = 0;
        cfg_reset_busy = 0;
        core_points = 0;
        core_passes = 0;
        core_either = 0;
        core_fails = 0;
        cfg_points = 0;
        cfg_passes = 0;
        cfg_fails = 0;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "";
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.0;
        run_label = $sformatf("period=%0.2f lanes=%0d", period_ns * 1000.0, REFINE_LANES);
        if (period_ns <= 0.0)
            abandon_run("no +period_ns");

        start_clocks();
        case (test_name)
            "core_reset_write": run_core_reset_write();
            "cfg_reset_read":   run_cfg_reset_read();
            default:            abandon_run($sformatf("unknown +test=%s", test_name));
        endcase

        run_complete = 1;
        $finish;
    end

endmodule
