// ----------------------------------------------------------------------
// poteau_memc_tb.sv   Self-checking top-level testbench
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module poteau_memc_tb;

    // ==================================================================
    // Sizes and limits
    // ==================================================================

    localparam int FILL_DEPTH      = 81920;
    localparam int VECTOR_DEPTH    = 2048;
    localparam int PIXEL_DEPTH     = 45056;
    localparam int SLOT_CYCLES     = 45;
    localparam int FLUSH_BEATS     = 45;
    localparam int CORE_RESET_MIN  = 16;
    localparam int CFG_RESET_MIN   = 8;
    localparam int HANDSHAKE_LIMIT = 400;
    localparam int ERROR_LIMIT     = 20;

    // Inputs change this long after the clock edge that they follow, so that
    // no flop, gated clock or synchroniser can see them on that same edge.
    localparam realtime DRIVE_DELAY = 0.1;

    // register map
    localparam logic [7:0]  ADDR_ID         = 8'h00;
    localparam logic [7:0]  ADDR_FRAME_SIZE = 8'h04;
    localparam logic [7:0]  ADDR_PENALTY    = 8'h08;
    localparam logic [7:0]  ADDR_SEED       = 8'h0C;
    localparam logic [7:0]  ADDR_STATUS     = 8'h10;

    localparam logic [31:0] RESET_ID         = 32'h4D45_4D43;
    localparam logic [31:0] RESET_FRAME_SIZE = 32'h00B4_0140;
    localparam logic [31:0] RESET_PENALTY    = 32'h0000_0020;
    localparam logic [31:0] RESET_SEED       = 32'h0000_ACE1;
    localparam logic [31:0] RESET_STATUS     = 32'h0000_0000;

    // only the documented fields are compared
    localparam logic [31:0] MASK_FRAME_SIZE  = 32'h00FF_01FF;
    localparam logic [31:0] MASK_PENALTY     = 32'h0000_03FF;
    localparam logic [31:0] MASK_SEED        = 32'h0000_FFFF;

    // fill command kinds
    localparam int FILL_CASE  = 0;
    localparam int FILL_FLUSH = 1;
    localparam int FILL_GAP   = 2;
    localparam int FILL_NOISE = 3;

    // pixel sink modes
    localparam int READY_ALWAYS      = 0;
    localparam int READY_RANDOM      = 1;
    localparam int READY_AFTER_VALID = 2;
    localparam int READY_LOW         = 3;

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

    poteau_memc dut (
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

    string  test_name;
    int     test_seed;
    int     error_count;
    bit     run_complete;
    bit     run_finished;
    longint watchdog_cycles;

    function automatic void report_error(input string message);
        error_count++;
        if (!run_finished && error_count <= ERROR_LIMIT)
            $display("ERROR at %0.3f ns: %s", $realtime, message);
        if (!run_finished && error_count == ERROR_LIMIT) begin
            $display("error limit reached, run stopped");
            run_finished = 1;
            $finish;
        end
    endfunction

    // $finish ends the run at the end of the time step, so stop here
    task automatic finish_run();
        run_complete = 1;
        run_finished = 1;
        $finish;
        #1;
    endtask

    // the verdict is the last line whatever ended the run
    final begin
        if (run_complete && error_count == 0)
            $display("BENCH PASS");
        else if (run_complete)
            $display("BENCH FAIL (%0d errors)", error_count);
        else
            $display("BENCH FAIL (%0d errors, run not completed)", error_count);
    end

    // ==================================================================
    // Clocks
    // ==================================================================

    real    period_ns;
    real    core_high_ns;
    real    core_low_ns;
    longint core_edge_count;
    longint cfg_edge_count;

    initial begin
        core_clk = 1'b0;
        cfg_clk = 1'b0;
        core_edge_count = 0;
        cfg_edge_count = 0;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.941176;
            $display("note: no +period_ns, core clock at %0.6f ns", period_ns);
        end

        // split the period on the 1 ps grid so that it sums exactly
        core_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
        core_low_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - core_high_ns;

        fork
            forever begin
                #(core_low_ns);
                core_edge_count = core_edge_count + 1;
                core_clk = 1'b1;
                #(core_high_ns);
                core_clk = 1'b0;
            end

            // cfg_clk at 5 ns, first edge off any multiple of the core period
            begin
                #(1.37);
                forever begin
                    cfg_edge_count = cfg_edge_count + 1;
                    cfg_clk = 1'b1;
                    #(2.5);
                    cfg_clk = 1'b0;
                    #(2.5);
                end
            end
        join_none
    end

    // ==================================================================
    // Random sources
    // ==================================================================

    logic [31:0] fill_random_state;
    logic [31:0] pixel_random_state;
    logic [31:0] fabric_random_state;
    logic [31:0] test_random_state;

    function automatic logic [31:0] xorshift(input logic [31:0] value);
        logic [31:0] x;
        x = value;
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        return x;
    endfunction

    function automatic logic [31:0] fill_random();
        fill_random_state = xorshift(fill_random_state);
        return fill_random_state;
    endfunction

    function automatic logic [31:0] pixel_random();
        pixel_random_state = xorshift(pixel_random_state);
        return pixel_random_state;
    endfunction

    function automatic logic [31:0] fabric_random();
        fabric_random_state = xorshift(fabric_random_state);
        return fabric_random_state;
    endfunction

    function automatic logic [31:0] test_random();
        test_random_state = xorshift(test_random_state);
        return test_random_state;
    endfunction

    function automatic logic [255:0] fill_random_beat();
        logic [255:0] beat;
        for (int word = 0; word < 8; word++)
            beat[32*word +: 32] = fill_random();
        return beat;
    endfunction

    // ==================================================================
    // Test case data
    // ==================================================================

    logic [31:0]  case_config  [0:5];
    logic [259:0] case_fill    [0:FILL_DEPTH-1];
    logic [31:0]  case_vectors [0:VECTOR_DEPTH-1];
    logic [51:0]  case_pixels  [0:PIXEL_DEPTH-1];

    string       case_name;
    logic [31:0] case_frame_size;
    logic [31:0] case_penalty;
    logic [31:0] case_seed;
    int          width_blocks;
    int          height_blocks;
    int          fill_count;
    int          vector_count;
    int          pixel_count;

    task automatic load_case(input string name);
        string folder;
        int    slots;
        bit    bad;

        case_name = name;
        folder = {"tests/cases/", name, "/"};

        // unwritten entries keep a value that no file holds
        for (int i = 0; i < 6; i++)
            case_config[i] = 32'hFFFF_FFFF;
        for (int i = 0; i < FILL_DEPTH; i++)
            case_fill[i] = {4'hF, 256'h0};
        for (int i = 0; i < VECTOR_DEPTH; i++)
            case_vectors[i] = 32'hFFFF_FFFF;
        for (int i = 0; i < PIXEL_DEPTH; i++)
            case_pixels[i] = {4'hF, 48'h0};

        $readmemh({folder, "config.hex"}, case_config);
        $readmemh({folder, "fill.hex"}, case_fill);
        $readmemh({folder, "vectors.hex"}, case_vectors);
        $readmemh({folder, "pixels.hex"}, case_pixels);

        case_frame_size = case_config[0];
        case_penalty = case_config[1];
        case_seed = case_config[2];
        fill_count = int'(case_config[3]);
        vector_count = int'(case_config[4]);
        pixel_count = int'(case_config[5]);
        width_blocks = int'(case_frame_size[8:0]);
        height_blocks = int'(case_frame_size[23:16]);

        // configuration
        bad = 0;
        for (int i = 0; i < 6; i++)
            if (case_config[i] === 32'hFFFF_FFFF)
                bad = 1;
        if (bad) begin
            report_error($sformatf("case %s: config.hex missing or short", name));
            finish_run();
        end
        if ((case_frame_size & ~MASK_FRAME_SIZE) != 0 || (case_penalty & ~MASK_PENALTY) != 0 || (case_seed & ~MASK_SEED) != 0)
            report_error($sformatf("case %s: register value outside its fields", name));
        if (width_blocks < 32 || width_blocks > 320 || width_blocks % 4 != 0 || height_blocks < 2 || height_blocks > 180) begin
            report_error($sformatf("case %s: frame size %0d x %0d blocks out of range", name, width_blocks, height_blocks));
            finish_run();
        end

        // counts follow from the frame size
        slots = 1 + 2 * width_blocks * height_blocks + 3 * width_blocks / 2;
        if (fill_count != SLOT_CYCLES * slots)
            report_error($sformatf("case %s: %0d fill beats, %0d slots need %0d", name, fill_count, slots, SLOT_CYCLES * slots));
        if (vector_count != 2 * width_blocks * height_blocks)
            report_error($sformatf("case %s: %0d vector words, expected %0d", name, vector_count, 2 * width_blocks * height_blocks));
        if (pixel_count != 64 * width_blocks * height_blocks)
            report_error($sformatf("case %s: %0d pixel beats, expected %0d", name, pixel_count, 64 * width_blocks * height_blocks));
        if (fill_count > FILL_DEPTH || vector_count > VECTOR_DEPTH || pixel_count > PIXEL_DEPTH) begin
            report_error($sformatf("case %s: larger than the testbench arrays", name));
            finish_run();
        end

        // files hold exactly the stated number of entries
        for (int i = 0; i < fill_count; i++)
            if (case_fill[i][259:257] != 3'b000 || case_fill[i][256] != (i == 0))
                bad = 1;
        if (fill_count < FILL_DEPTH && case_fill[fill_count][259:256] != 4'hF)
            bad = 1;
        if (bad)
            report_error($sformatf("case %s: fill.hex does not hold %0d beats with fill_tuser on the first only", name, fill_count));

        for (int i = 0; i < vector_count; i++)
            if (case_vectors[i][31])
                bad = 1;
        if (vector_count < VECTOR_DEPTH && case_vectors[vector_count] != 32'hFFFF_FFFF)
            bad = 1;
        if (bad)
            report_error($sformatf("case %s: vectors.hex does not hold %0d words", name, vector_count));

        for (int i = 0; i < pixel_count; i++)
            if (case_pixels[i][51:50] != 2'b00)
                bad = 1;
        if (pixel_count < PIXEL_DEPTH && case_pixels[pixel_count][51:48] != 4'hF)
            bad = 1;
        if (bad)
            report_error($sformatf("case %s: pixels.hex does not hold %0d beats", name, pixel_count));

        if (error_count != 0)
            finish_run();

        $display("case %s: %0d x %0d blocks, penalty %0d, seed 0x%04h, %0d fill beats, %0d vectors, %0d pixel beats",
                 name, width_blocks, height_blocks, case_penalty, case_seed, fill_count, vector_count, pixel_count);
    endtask

    // ==================================================================
    // Core-side state
    // ==================================================================

    // checking
    bit     checking;
    bit     passthrough_checking;
    bit     outputs_forbidden;
    bit     restart_on_frame_start;
    bit     drain_before_next_frame;
    int     expected_frames;

    // fill driver
    int     fill_command_kind  [$];
    int     fill_command_first [$];
    int     fill_command_count [$];
    bit     fill_busy;
    int     fill_kind;
    int     fill_index;
    int     fill_left;
    bit     fill_presented_case;
    bit     fill_paused;
    bit     fill_drop;
    int     fill_stall_percent;
    longint fill_accepted;
    longint fill_case_accepted;
    int     frame_starts;

    // pixel sink
    int     pixel_mode;
    int     pixel_stall_percent;
    int     pixel_ready_wait;

    // output monitors
    longint vec_received;
    longint pix_received;
    bit     vec_valid_last;
    longint first_vector_edge;
    longint last_vector_edge;
    bit     pix_hold_pending;
    logic [49:0] pix_hold_beat;

    // core reset window
    bit     core_reset_tracked;
    bit     core_reset_low;
    longint core_reset_assert_edge;
    longint core_reset_release_edge;
    realtime core_reset_assert_time;
    realtime core_reset_release_time;

    // pass-through history
    logic [527:0] fabric_history_1;
    logic [527:0] fabric_history_2;
    int           fabric_history_depth;
    bit           fabric_random_enable;

    function automatic bit fill_idle();
        return !fill_busy && fill_command_kind.size() == 0 && !fill_tvalid;
    endfunction

    function automatic void fill_push(input int kind, input int first, input int count);
        fill_command_kind.push_back(kind);
        fill_command_first.push_back(first);
        fill_command_count.push_back(count);
    endfunction

    function automatic void fill_clear();
        fill_command_kind.delete();
        fill_command_first.delete();
        fill_command_count.delete();
        fill_busy = 0;
    endfunction

    // also withdraws an offered beat, for use in reset only
    function automatic void fill_abort();
        fill_clear();
        fill_drop = 1;
    endfunction

    function automatic void send_frame_pair();
        fill_push(FILL_CASE, 0, fill_count);
        fill_push(FILL_FLUSH, 0, FLUSH_BEATS);
    endfunction

    function automatic void restart_outputs();
        vec_received = 0;
        pix_received = 0;
        pix_hold_pending = 0;
    endfunction

    // ==================================================================
    // Output checks
    // ==================================================================

    function automatic bit in_core_reset_window(input longint edge_number);
        return core_reset_tracked && edge_number >= core_reset_assert_edge
               && (core_reset_low || edge_number <= core_reset_release_edge + 3);
    endfunction

    function automatic void check_vector_port();
        int          index;
        logic [31:0] expected;
        bit          last;

        if (vec_tvalid && vec_valid_last)
            report_error("vec_tvalid high on two cycles running");

        if (!vec_tvalid)
            return;
        if (outputs_forbidden) begin
            report_error($sformatf("vector word 0x%08h after a reset, before a new frame pair", vec_tdata));
            return;
        end
        if (vec_received >= longint'(expected_frames) * vector_count) begin
            report_error($sformatf("vector word 0x%08h beyond the expected %0d", vec_tdata, expected_frames * vector_count));
            return;
        end

        index = int'(vec_received % vector_count);
        expected = case_vectors[index];
        last = ((index + 1) % (width_blocks * height_blocks)) == 0;
        if (vec_tdata !== expected || vec_tlast !== last)
            report_error($sformatf("vector %0d: got 0x%08h last %0b, expected 0x%08h last %0b",
                                   vec_received, vec_tdata, vec_tlast, expected, last));
        if (vec_received == 0)
            first_vector_edge = core_edge_count;
        last_vector_edge = core_edge_count;
        vec_received++;
    endfunction

    function automatic void check_pixel_port();
        int          index;
        logic [51:0] expected;
        bit          holding;

        holding = !in_core_reset_window(core_edge_count);

        // AXI4-Stream: a beat offered and not taken stays unchanged
        if (holding && pix_hold_pending && (pix_tvalid !== 1'b1 || {pix_tlast, pix_tuser, pix_tdata} !== pix_hold_beat))
            report_error($sformatf("pixel beat %0d changed or withdrawn while not accepted", pix_received));
        pix_hold_pending = holding && pix_tvalid && !pix_tready;
        pix_hold_beat = {pix_tlast, pix_tuser, pix_tdata};

        if (!(pix_tvalid && pix_tready))
            return;
        if (outputs_forbidden) begin
            report_error("pixel beat after a reset, before a new frame pair");
            return;
        end
        if (pix_received >= longint'(expected_frames) * pixel_count) begin
            report_error($sformatf("pixel beat beyond the expected %0d", expected_frames * pixel_count));
            return;
        end

        index = int'(pix_received % pixel_count);
        expected = case_pixels[index];
        if ({pix_tlast, pix_tuser, pix_tdata} !== expected[49:0])
            report_error($sformatf("pixel beat %0d: got last %0b user %0b data %012h, expected last %0b user %0b data %012h",
                                   pix_received, pix_tlast, pix_tuser, pix_tdata,
                                   expected[49], expected[48], expected[47:0]));
        pix_received++;
    endfunction

    // from when the reset has surely acted until the synchroniser lets go
    function automatic void check_reset_quiet();
        if (!core_reset_tracked || core_edge_count < core_reset_assert_edge + 6)
            return;
        if (!core_reset_low && core_edge_count > core_reset_release_edge + 2)
            return;
        if (fill_tready !== 1'b0)
            report_error("fill_tready high during core reset");
        if (pix_tvalid !== 1'b0)
            report_error("pix_tvalid high during core reset");
        if (vec_tvalid !== 1'b0)
            report_error("vec_tvalid high during core reset");
    endfunction

    function automatic void check_passthrough();
        if (passthrough_checking && fabric_history_depth >= 2 && fabric_out !== fabric_history_2)
            report_error($sformatf("fabric_out differs from fabric_in two cycles earlier (bits %0d set)",
                                   $countones(fabric_out ^ fabric_history_2)));
        fabric_history_2 = fabric_history_1;
        fabric_history_1 = fabric_in;
        if (fabric_history_depth < 2)
            fabric_history_depth++;
    endfunction

    // ==================================================================
    // Drivers
    // ==================================================================

    logic         next_fill_tvalid;
    logic         next_fill_tuser;
    logic [255:0] next_fill_tdata;
    logic         next_fill_tlast;
    logic         next_pix_tready;
    logic [527:0] next_fabric_in;

    function automatic void drive_fill();
        bit          accepted;
        bit          present;
        logic        user;
        logic [255:0] data;

        accepted = fill_tvalid && fill_tready;
        if (accepted) begin
            fill_accepted++;
            if (fill_presented_case)
                fill_case_accepted++;
            if (fill_tuser) begin
                if (drain_before_next_frame && frame_starts > 0
                    && (pix_received < longint'(frame_starts) * pixel_count || vec_received < longint'(frame_starts) * vector_count))
                    report_error($sformatf("frame pair %0d started with %0d of %0d pixel beats of the previous one delivered",
                                           frame_starts + 1, pix_received, longint'(frame_starts) * pixel_count));
                frame_starts++;
                if (restart_on_frame_start) begin
                    restart_on_frame_start = 0;
                    outputs_forbidden = 0;
                    restart_outputs();
                end
            end
        end

        next_fill_tlast = fill_random_state[7];

        if (fill_drop) begin
            fill_drop = 0;
            fill_presented_case = 0;
            next_fill_tvalid = 1'b0;
            return;
        end

        // AXI4-Stream: hold an offered beat until it is taken
        if (fill_tvalid && !accepted)
            return;

        present = 0;
        user = 0;
        data = '0;

        if (!fill_busy && !fill_paused && fill_command_kind.size() != 0) begin
            fill_kind = fill_command_kind.pop_front();
            fill_index = fill_command_first.pop_front();
            fill_left = fill_command_count.pop_front();
            fill_busy = fill_left > 0;
        end

        if (fill_busy && !fill_paused) begin
            case (fill_kind)
                FILL_GAP: begin
                    fill_left--;
                end
                FILL_NOISE: begin
                    if (fill_random() % 3 != 0) begin
                        present = 1;
                        data = fill_random_beat();
                        fill_left--;
                    end
                end
                default: begin
                    if (fill_stall_percent == 0 || fill_random() % 100 >= fill_stall_percent) begin
                        present = 1;
                        if (fill_kind == FILL_CASE) begin
                            user = case_fill[fill_index][256];
                            data = case_fill[fill_index][255:0];
                        end else begin
                            data = fill_random_beat();
                        end
                        fill_index++;
                        fill_left--;
                    end
                end
            endcase
            if (fill_left == 0)
                fill_busy = 0;
        end

        fill_presented_case = present && fill_kind == FILL_CASE;
        next_fill_tvalid = present;
        if (present) begin
            next_fill_tuser = user;
            next_fill_tdata = data;
        end else begin
            // content of an idle cycle is ignored, so vary it
            next_fill_tuser = fill_random_state[3];
        end
    endfunction

    function automatic void drive_pixel_ready();
        bit accepted;
        accepted = pix_tvalid && pix_tready;
        case (pixel_mode)
            READY_ALWAYS:
                next_pix_tready = 1'b1;
            READY_RANDOM:
                next_pix_tready = (pixel_random() % 100) >= pixel_stall_percent;
            READY_AFTER_VALID: begin
                // raise only on a seen valid, drop after every transfer
                if (accepted) begin
                    next_pix_tready = 1'b0;
                    pixel_ready_wait = int'(pixel_random() % 4);
                end else if (!pix_tready) begin
                    if (pixel_ready_wait > 0)
                        pixel_ready_wait--;
                    else if (pix_tvalid)
                        next_pix_tready = 1'b1;
                end
            end
            default:
                next_pix_tready = 1'b0;
        endcase
    endfunction

    function automatic void drive_fabric();
        logic [527:0] value;
        if (!fabric_random_enable)
            return;
        for (int word = 0; word < 16; word++)
            value[32*word +: 32] = fabric_random();
        value[527:512] = fabric_random() >> 16;
        next_fabric_in = value;
    endfunction

    always @(posedge core_clk) begin
        if (core_edge_count > watchdog_cycles) begin
            report_error($sformatf("watchdog: run not finished after %0d core cycles (%0d of %0d vectors, %0d of %0d pixel beats)",
                                   watchdog_cycles, vec_received, expected_frames * vector_count,
                                   pix_received, expected_frames * pixel_count));
            finish_run();
        end

        if (checking) begin
            check_vector_port();
            check_pixel_port();
        end
        check_reset_quiet();
        check_passthrough();
        vec_valid_last = checking && vec_tvalid;

        drive_fill();
        drive_pixel_ready();
        drive_fabric();

        fill_tvalid <= #(DRIVE_DELAY) next_fill_tvalid;
        fill_tuser <= #(DRIVE_DELAY) next_fill_tuser;
        fill_tdata <= #(DRIVE_DELAY) next_fill_tdata;
        fill_tlast <= #(DRIVE_DELAY) next_fill_tlast;
        pix_tready <= #(DRIVE_DELAY) next_pix_tready;
        fabric_in <= #(DRIVE_DELAY) next_fabric_in;
    end

    // ==================================================================
    // Resets
    // ==================================================================

    // core_rst_n low for exactly the given number of core cycles
    task automatic pulse_core_reset(input int cycles);
        @(posedge core_clk);
        core_rst_n <= #(DRIVE_DELAY) 1'b0;
        core_reset_tracked = 1;
        core_reset_low = 1;
        core_reset_assert_edge = core_edge_count;
        core_reset_assert_time = $realtime;
        repeat (cycles)
            @(posedge core_clk);
        core_rst_n <= #(DRIVE_DELAY) 1'b1;
        core_reset_low = 0;
        core_reset_release_edge = core_edge_count;
        core_reset_release_time = $realtime;
    endtask

    longint  cfg_reset_assert_edge;
    longint  cfg_reset_release_edge;

    // cfg_rst_n low for exactly the given number of cfg cycles, from the current cfg edge
    task automatic pulse_cfg_reset_now(input int cycles);
        cfg_rst_n <= #(DRIVE_DELAY) 1'b0;
        cfg_reset_assert_edge = cfg_edge_count;
        repeat (cycles)
            @(posedge cfg_clk);
        cfg_rst_n <= #(DRIVE_DELAY) 1'b1;
        cfg_reset_release_edge = cfg_edge_count;
    endtask

    task automatic wait_core_cycles(input int cycles);
        repeat (cycles)
            @(posedge core_clk);
    endtask

    task automatic initial_reset();
        core_rst_n <= #(DRIVE_DELAY) 1'b0;
        cfg_rst_n <= #(DRIVE_DELAY) 1'b0;
        core_reset_tracked = 1;
        core_reset_low = 1;
        core_reset_assert_edge = 0;
        repeat (12)
            @(posedge cfg_clk);
        @(posedge core_clk);
        core_rst_n <= #(DRIVE_DELAY) 1'b1;
        core_reset_low = 0;
        core_reset_release_edge = core_edge_count;
        @(posedge cfg_clk);
        cfg_rst_n <= #(DRIVE_DELAY) 1'b1;
        cfg_reset_release_edge = cfg_edge_count;
        repeat (4)
            @(posedge cfg_clk);
        @(posedge core_clk);
        checking = 1;
        passthrough_checking = 1;
    endtask

    // ==================================================================
    // Register port host
    // ==================================================================

    logic [31:0] host_rdata;
    bit          host_aborted;
    realtime     host_ack_time;
    longint      host_length;
    bit          ack_checking;
    bit          reg_ack_last;

    // an acknowledge may only rise while a request is up
    always @(posedge cfg_clk) begin
        if (ack_checking && cfg_rst_n && cfg_edge_count > cfg_reset_release_edge + 3
            && reg_ack === 1'b1 && !reg_ack_last && !reg_req)
            report_error("reg_ack rose with no request");
        reg_ack_last = reg_ack === 1'b1;
    end

    // Four-phase access. With at_edge set the request rises at the current
    // cfg edge, else at the next. A cfg reset ends the access at once.
    task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data, input bit at_edge);
        longint start_edge;
        int     waited;
        bit     done;

        host_aborted = 0;
        if (!at_edge)
            @(posedge cfg_clk);
        reg_write <= #(DRIVE_DELAY) write;
        reg_addr <= #(DRIVE_DELAY) address;
        reg_wdata <= #(DRIVE_DELAY) data;
        reg_req <= #(DRIVE_DELAY) 1'b1;
        start_edge = cfg_edge_count;

        // acknowledge
        waited = 0;
        done = 0;
        while (!done) begin
            @(posedge cfg_clk);
            if (!cfg_rst_n) begin
                reg_req <= #(DRIVE_DELAY) 1'b0;
                host_aborted = 1;
                return;
            end
            if (reg_ack === 1'b1) begin
                done = 1;
            end else begin
                waited++;
                if (waited > HANDSHAKE_LIMIT) begin
                    report_error($sformatf("no reg_ack for %s of 0x%02h", write ? "write" : "read", address));
                    reg_req <= #(DRIVE_DELAY) 1'b0;
                    host_aborted = 1;
                    return;
                end
            end
        end
        host_ack_time = $realtime;
        host_rdata = reg_rdata;
        reg_req <= #(DRIVE_DELAY) 1'b0;
        // The bus is free once the request is down. A write to a live register
        // is left on it, so that an access the host never made shows up.
        reg_write <= #(DRIVE_DELAY) 1'b1;
        reg_addr <= #(DRIVE_DELAY) 8'h04 + 8'(test_random() % 12);
        reg_wdata <= #(DRIVE_DELAY) test_random();

        // acknowledge falls
        waited = 0;
        done = 0;
        while (!done) begin
            @(posedge cfg_clk);
            if (!cfg_rst_n) begin
                host_aborted = 1;
                return;
            end
            if (reg_ack === 1'b0) begin
                done = 1;
            end else begin
                if (!write && reg_rdata !== host_rdata)
                    report_error($sformatf("reg_rdata of 0x%02h changed while reg_ack high", address));
                waited++;
                if (waited > HANDSHAKE_LIMIT) begin
                    report_error($sformatf("reg_ack stuck high after %s of 0x%02h", write ? "write" : "read", address));
                    host_aborted = 1;
                    return;
                end
            end
        end
        host_length = cfg_edge_count - start_edge;
    endtask

    task automatic register_write(input logic [7:0] address, input logic [31:0] data);
        register_access(1'b1, address, data, 1'b0);
        if (host_aborted)
            report_error($sformatf("write of 0x%02h did not complete", address));
    endtask

    task automatic register_read(input logic [7:0] address, output logic [31:0] data);
        register_access(1'b0, address, 32'h0, 1'b0);
        if (host_aborted)
            report_error($sformatf("read of 0x%02h did not complete", address));
        data = host_rdata;
    endtask

    task automatic register_check(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask);
        logic [31:0] value;
        register_read(address, value);
        if ((value & mask) !== (expected & mask))
            report_error($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, value, expected, mask));
    endtask

    task automatic check_reset_values();
        register_check(ADDR_ID, RESET_ID, 32'hFFFF_FFFF);
        register_check(ADDR_FRAME_SIZE, RESET_FRAME_SIZE, MASK_FRAME_SIZE);
        register_check(ADDR_PENALTY, RESET_PENALTY, MASK_PENALTY);
        register_check(ADDR_SEED, RESET_SEED, MASK_SEED);
        register_check(ADDR_STATUS, RESET_STATUS, 32'hFFFF_FFFF);
    endtask

    task automatic program_case();
        register_write(ADDR_FRAME_SIZE, case_frame_size);
        register_write(ADDR_PENALTY, case_penalty);
        register_write(ADDR_SEED, case_seed);
        register_check(ADDR_FRAME_SIZE, case_frame_size, MASK_FRAME_SIZE);
        register_check(ADDR_PENALTY, case_penalty, MASK_PENALTY);
        register_check(ADDR_SEED, case_seed, MASK_SEED);
    endtask

    // ==================================================================
    // Common steps
    // ==================================================================

    task automatic wait_fill_progress(input longint beats);
        while (fill_case_accepted < beats)
            @(posedge core_clk);
    endtask

    task automatic wait_fill_idle();
        @(posedge core_clk);
        while (!fill_idle())
            @(posedge core_clk);
    endtask

    // all expected words and beats in, then nothing more for a while
    task automatic wait_outputs_done();
        while (vec_received < longint'(expected_frames) * vector_count || pix_received < longint'(expected_frames) * pixel_count)
            @(posedge core_clk);
        wait_fill_idle();
        wait_core_cycles(4 * SLOT_CYCLES);
        if (vec_received != longint'(expected_frames) * vector_count)
            report_error($sformatf("%0d vector words, expected %0d", vec_received, expected_frames * vector_count));
        if (pix_received != longint'(expected_frames) * pixel_count)
            report_error($sformatf("%0d pixel beats, expected %0d", pix_received, expected_frames * pixel_count));
    endtask

    task automatic frame_pair_run(input string label);
        longint start_edge;
        start_edge = core_edge_count;
        expected_frames = 1;
        restart_outputs();
        send_frame_pair();
        wait_outputs_done();
        $display("%s: frame pair of %s in %0d core cycles", label, case_name, core_edge_count - start_edge);
    endtask

    // A core reset clears the registers. An access acknowledged before the
    // reset came first, so it sees the old value or is lost. One acknowledged
    // more than 10 ns after the release was performed after it (the
    // acknowledge needs two cfg_clk cycles to come back). Either is allowed in between.
    function automatic bit access_order_ok(input logic [31:0] value, input logic [31:0] before_reset, input logic [31:0] after_reset,
                                           input logic [31:0] mask, input realtime ack_time);
        if (ack_time < core_reset_assert_time)
            return (value & mask) == (before_reset & mask);
        if (ack_time > core_reset_release_time + 10.0)
            return (value & mask) == (after_reset & mask);
        return (value & mask) == (before_reset & mask) || (value & mask) == (after_reset & mask);
    endfunction

    function automatic string reset_timing(input realtime ack_time);
        return $sformatf("core reset %0.3f to %0.3f ns, acknowledge seen at %0.3f ns",
                         core_reset_assert_time, core_reset_release_time, ack_time);
    endfunction

    // ==================================================================
    // Frame size flag
    // ==================================================================

    function automatic logic [31:0] frame_size_word(input int width, input int height);
        return {8'd0, 8'(height), 7'd0, 9'(width)};
    endfunction

    // width a multiple of 4 from 32 to 320, height from 2 to 180
    function automatic bit frame_size_invalid(input logic [31:0] frame_size);
        int width;
        int height;
        width = int'(frame_size[8:0]);
        height = int'(frame_size[23:16]);
        return width % 4 != 0 || width < 32 || width > 320 || height < 2 || height > 180;
    endfunction

    // STATUS with bit 1 taken from the frame size
    function automatic logic [31:0] status_with_size(input logic [31:0] status, input logic [31:0] frame_size);
        return {status[31:2], frame_size_invalid(frame_size), status[0]};
    endfunction

    function automatic void check_size_status(input logic [31:0] value, input logic [31:0] status,
                                              input logic [31:0] frame_size, input string access);
        logic [31:0] expected;
        expected = status_with_size(status, frame_size);
        if (value !== expected)
            report_error($sformatf("STATUS 0x%08h on the %s with FRAME_SIZE 0x%08h (%0d x %0d), expected 0x%08h",
                                   value, access, frame_size, frame_size[8:0], frame_size[23:16], expected));
    endfunction

    task automatic write_size_read_status(input logic [31:0] frame_size, input logic [31:0] status);
        logic [31:0] value;
        register_write(ADDR_FRAME_SIZE, frame_size);
        register_read(ADDR_STATUS, value);
        check_size_status(value, status, frame_size, "first read after the write");
    endtask

    // The read's request rises DRIVE_DELAY after reg_ack of the write falls,
    // two cfg cycles ahead of register_read, which is as early as the
    // handshake allows.
    task automatic write_size_read_status_early(input logic [31:0] frame_size, input logic [31:0] status);
        bit read_done;
        read_done = 0;
        fork
            register_write(ADDR_FRAME_SIZE, frame_size);
            begin
                wait (reg_ack === 1'b1);
                wait (reg_ack === 1'b0);
                register_access(1'b0, ADDR_STATUS, 32'h0, 1'b1);
                read_done = !host_aborted;
            end
        join
        if (!read_done)
            report_error("early read of STATUS did not complete");
        else
            check_size_status(host_rdata, status, frame_size, "early read after the write");
    endtask

    task automatic check_registers_beside_status(input logic [31:0] frame_size, input logic [31:0] penalty, input logic [31:0] seed);
        register_check(ADDR_ID, RESET_ID, 32'hFFFF_FFFF);
        register_check(ADDR_FRAME_SIZE, frame_size, MASK_FRAME_SIZE);
        register_check(ADDR_PENALTY, penalty, MASK_PENALTY);
        register_check(ADDR_SEED, seed, MASK_SEED);
    endtask

    // ==================================================================
    // Tests
    // ==================================================================

    task automatic test_stream(input string name, input int fill_stall, input int pixel_mode_value, input int pixel_stall);
        load_case(name);
        initial_reset();
        program_case();
        fill_stall_percent = fill_stall;
        pixel_mode = pixel_mode_value;
        pixel_stall_percent = pixel_stall;
        frame_pair_run(test_name);
        register_check(ADDR_STATUS, 32'h0001_0000, 32'hFFFF_0001);
    endtask

    task automatic test_workload();
        longint span;
        longint block_cycles;
        fabric_random_enable = 0;
        test_stream("workload", 0, READY_ALWAYS, 0);
        span = last_vector_edge - first_vector_edge;
        block_cycles = (span + (vector_count - 1) / 2) / (vector_count - 1);
        $display("vectors %0d, first at cycle %0d, last at cycle %0d", vec_received, first_vector_edge, last_vector_edge);
        $display("FIGURE block_cycles %0d", block_cycles);
    endtask

    task automatic test_gap();
        load_case("small");
        initial_reset();
        program_case();
        expected_frames = 2;
        drain_before_next_frame = 1;
        send_frame_pair();

        // writes during a frame pair take effect at the next one
        wait_fill_progress(fill_count / 3);
        register_write(ADDR_FRAME_SIZE, RESET_FRAME_SIZE);
        register_write(ADDR_PENALTY, case_penalty ^ 32'h0000_0155);
        register_write(ADDR_SEED, case_seed ^ 32'h0000_5A5A);
        register_check(ADDR_STATUS, 32'h0000_0001, 32'hFFFF_0001);
        wait_fill_idle();

        // idle time, restore, then noise beats ahead of the next frame pair
        fill_push(FILL_GAP, 0, 3000);
        program_case();
        fill_push(FILL_NOISE, 0, 200);
        wait_fill_idle();
        if (pix_received != pixel_count || vec_received != vector_count)
            report_error($sformatf("first frame pair incomplete after its flush beats and gap: %0d pixel beats, %0d vectors",
                                   pix_received, vec_received));
        register_check(ADDR_STATUS, 32'h0001_0000, 32'hFFFF_0001);

        fill_stall_percent = 30;
        send_frame_pair();
        wait_outputs_done();
        register_check(ADDR_STATUS, 32'h0002_0000, 32'hFFFF_0001);
    endtask

    task automatic test_reset_core();
        logic [31:0] value;
        realtime     ack_time;
        load_case("small");
        initial_reset();
        program_case();
        expected_frames = 1;
        send_frame_pair();

        // core reset in mid-traffic; a write raised just after it must wait
        wait_fill_progress(fill_count * 45 / 100);
        if (pix_received == 0 || vec_received == 0)
            report_error("no output yet at the mid-traffic reset");
        fork
            begin
                pulse_core_reset(CORE_RESET_MIN);
                outputs_forbidden = 1;
                restart_on_frame_start = 1;
            end
            begin
                @(negedge core_rst_n);
                @(posedge cfg_clk);
                register_access(1'b1, ADDR_SEED, 32'h0000_1234, 1'b1);
            end
        join
        if (host_aborted)
            report_error("write in flight during the core reset did not complete");
        ack_time = host_ack_time;
        wait_core_cycles(4);
        register_read(ADDR_SEED, value);
        if (!access_order_ok(value, RESET_SEED, 32'h0000_1234, MASK_SEED, ack_time))
            report_error($sformatf("SEED 0x%08h after the write that the core reset overlapped (%s)", value, reset_timing(ack_time)));
        register_check(ADDR_FRAME_SIZE, RESET_FRAME_SIZE, MASK_FRAME_SIZE);
        register_check(ADDR_PENALTY, RESET_PENALTY, MASK_PENALTY);
        register_check(ADDR_STATUS, RESET_STATUS, 32'hFFFF_FFFF);

        // the rest of the interrupted frame pair is discarded
        wait_fill_idle();
        wait_core_cycles(4 * SLOT_CYCLES);

        // an access in the first cfg cycle after a core reset
        pulse_core_reset(CORE_RESET_MIN);
        @(posedge cfg_clk);
        register_access(1'b1, ADDR_FRAME_SIZE, case_frame_size, 1'b1);
        if (host_aborted)
            report_error("write issued right after the core reset did not complete");
        register_check(ADDR_FRAME_SIZE, case_frame_size, MASK_FRAME_SIZE);

        program_case();
        frame_pair_run("after reset");
        register_check(ADDR_STATUS, 32'h0001_0000, 32'hFFFF_0001);
    endtask

    task automatic test_reset_cfg();
        logic [31:0] seed_value;
        int          offset;
        load_case("small");
        initial_reset();
        program_case();

        // nominal access length
        register_write(ADDR_SEED, case_seed);
        offset = int'(host_length / 2);

        expected_frames = 1;
        restart_outputs();
        send_frame_pair();

        // cfg reset in mid-write, then a read in the first cycle after release
        wait_fill_progress(fill_count * 3 / 10);
        fork
            register_access(1'b1, ADDR_SEED, 32'h0000_3C3C, 1'b0);
            begin
                @(posedge cfg_clk);
                repeat (offset)
                    @(posedge cfg_clk);
                pulse_cfg_reset_now(CFG_RESET_MIN);
                register_access(1'b0, ADDR_FRAME_SIZE, 32'h0, 1'b1);
                if (host_aborted)
                    report_error("read right after the cfg reset did not complete");
                else if ((host_rdata & MASK_FRAME_SIZE) != (case_frame_size & MASK_FRAME_SIZE))
                    report_error($sformatf("read right after the cfg reset returned 0x%08h, FRAME_SIZE is 0x%08h",
                                           host_rdata, case_frame_size));
            end
        join
        register_read(ADDR_SEED, seed_value);
        if ((seed_value & MASK_SEED) != (case_seed & MASK_SEED) && (seed_value & MASK_SEED) != 32'h0000_3C3C)
            report_error($sformatf("SEED 0x%08h after a write cut by the cfg reset", seed_value));

        // cfg reset in mid-read, then a write in the first cycle after release
        wait_fill_progress(fill_count * 6 / 10);
        fork
            register_access(1'b0, ADDR_PENALTY, 32'h0, 1'b0);
            begin
                @(posedge cfg_clk);
                repeat (offset)
                    @(posedge cfg_clk);
                pulse_cfg_reset_now(CFG_RESET_MIN);
                register_access(1'b1, ADDR_PENALTY, case_penalty ^ 32'h0000_0201, 1'b1);
                if (host_aborted)
                    report_error("write right after the cfg reset did not complete");
            end
        join

        // register values kept
        register_check(ADDR_PENALTY, case_penalty ^ 32'h0000_0201, MASK_PENALTY);
        register_check(ADDR_SEED, seed_value, MASK_SEED);
        register_check(ADDR_FRAME_SIZE, case_frame_size, MASK_FRAME_SIZE);
        register_check(ADDR_ID, RESET_ID, 32'hFFFF_FFFF);
        if (pix_received >= pixel_count)
            report_error("frame pair already complete when the cfg resets ended");

        wait_outputs_done();
        register_check(ADDR_STATUS, 32'h0001_0000, 32'hFFFF_0001);
    endtask

    task automatic test_reset_both();
        int          activity_cycles;
        logic [31:0] random_word;
        load_case("small");

        // random activity from an unknown state, nothing judged
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        activity_cycles = 300 + int'(test_random() % 700);
        fill_stall_percent = 40;
        pixel_mode = READY_RANDOM;
        pixel_stall_percent = 50;
        for (int i = 0; i < activity_cycles / 5; i++) begin
            @(posedge cfg_clk);
            random_word = test_random();
            reg_req <= #(DRIVE_DELAY) random_word[0];
            reg_write <= #(DRIVE_DELAY) random_word[1];
            reg_addr <= #(DRIVE_DELAY) {3'b000, random_word[4:2], 2'b00};
            reg_wdata <= #(DRIVE_DELAY) test_random();
            // a frame pair start now and then
            if (fill_command_kind.size() < 4) begin
                if (random_word[9:8] == 2'b00)
                    fill_push(FILL_CASE, 0, 1 + int'(random_word[31:24]));
                else
                    fill_push(FILL_NOISE, 0, 4);
            end
        end

        // both resets at their minimum lengths, together
        @(posedge cfg_clk);
        reg_req <= #(DRIVE_DELAY) 1'b0;
        fill_abort();
        fork
            pulse_cfg_reset_now(CFG_RESET_MIN);
            pulse_core_reset(CORE_RESET_MIN);
        join
        pixel_mode = READY_ALWAYS;
        fill_stall_percent = 0;
        wait_core_cycles(3);
        checking = 1;
        passthrough_checking = 1;
        ack_checking = 1;
        repeat (3)
            @(posedge cfg_clk);

        check_reset_values();
        program_case();
        outputs_forbidden = 1;
        restart_on_frame_start = 1;
        expected_frames = 1;
        send_frame_pair();
        wait_outputs_done();
        register_check(ADDR_STATUS, 32'h0001_0000, 32'hFFFF_0001);
    endtask

    task automatic test_reset_held();
        load_case("small");
        initial_reset();
        program_case();
        expected_frames = 1;
        send_frame_pair();

        // stop both streams, so that the enable is low, then a long reset
        wait_fill_progress(fill_count / 2);
        fill_paused = 1;
        while (fill_tvalid)
            @(posedge core_clk);
        pixel_mode = READY_LOW;
        wait_core_cycles(3 * SLOT_CYCLES);
        pulse_core_reset(3000);
        outputs_forbidden = 1;
        restart_on_frame_start = 1;
        wait_core_cycles(8);
        fill_clear();
        fill_paused = 0;
        wait_core_cycles(100);
        check_reset_values();
        pixel_mode = READY_ALWAYS;
        program_case();
        frame_pair_run("after reset");
        register_check(ADDR_STATUS, 32'h0001_0000, 32'hFFFF_0001);
    endtask

    task automatic test_reset_xfer();
        int          length;
        logic [31:0] value;
        logic [31:0] written;
        logic [31:0] before_value;
        logic [31:0] rdata;
        realtime     ack_time;
        bit          write;
        int          kept;
        int          cleared;
        string       outcome;
        load_case("small");
        initial_reset();

        // nominal access length in cfg cycles
        register_write(ADDR_PENALTY, RESET_PENALTY);
        length = int'(host_length);
        register_check(ADDR_PENALTY, RESET_PENALTY, MASK_PENALTY);
        if (int'(host_length) > length)
            length = int'(host_length);
        $display("access length %0d cfg cycles", length);

        // core reset at every offset of a write and of a read
        kept = 0;
        cleared = 0;
        for (int kind = 0; kind < 2; kind++) begin
            write = kind == 0;
            for (int offset = 0; offset <= length; offset++) begin
                written = 32'h0000_0100 + 32'(offset * 32'h0000_1111 + kind * 32'h0000_0808);
                if (!write) begin
                    register_write(ADDR_SEED, written);
                    register_check(ADDR_SEED, written, MASK_SEED);
                end
                fork
                    register_access(write, ADDR_SEED, written, 1'b0);
                    begin
                        @(posedge cfg_clk);
                        repeat (offset)
                            @(posedge cfg_clk);
                        pulse_core_reset(CORE_RESET_MIN);
                    end
                join
                rdata = host_rdata;
                ack_time = host_ack_time;
                if (host_aborted)
                    report_error($sformatf("%s with a core reset at cfg offset %0d did not complete", write ? "write" : "read", offset));
                wait_core_cycles(4);
                register_read(ADDR_SEED, value);
                if (write) begin
                    if ((value & MASK_SEED) == (written & MASK_SEED)) begin
                        kept++;
                        outcome = "kept";
                    end else begin
                        cleared++;
                        outcome = "cleared";
                    end
                    $display("write, core reset at cfg offset %0d: acknowledged %0.1f ns after the reset edge, value %s",
                             offset, ack_time - core_reset_assert_time, outcome);
                    if (!access_order_ok(value, RESET_SEED, written, MASK_SEED, ack_time))
                        report_error($sformatf("write with a core reset at cfg offset %0d: SEED reads 0x%08h, wrote 0x%08h (%s)",
                                               offset, value, written, reset_timing(ack_time)));
                end else begin
                    if (!access_order_ok(rdata, written, RESET_SEED, MASK_SEED, ack_time))
                        report_error($sformatf("read with a core reset at cfg offset %0d returned 0x%08h, SEED was 0x%08h (%s)",
                                               offset, rdata, written, reset_timing(ack_time)));
                    if ((value & MASK_SEED) != (RESET_SEED & MASK_SEED))
                        report_error($sformatf("SEED 0x%08h after a read and a core reset", value));
                end
                register_check(ADDR_FRAME_SIZE, RESET_FRAME_SIZE, MASK_FRAME_SIZE);
                register_check(ADDR_PENALTY, RESET_PENALTY, MASK_PENALTY);
                register_check(ADDR_STATUS, RESET_STATUS, 32'hFFFF_FFFF);
            end
        end

        $display("writes under a core reset: %0d kept, %0d cleared by the reset", kept, cleared);

        // cfg reset at every offset, with a frame pair in flight
        program_case();
        expected_frames = 1;
        restart_outputs();
        fill_stall_percent = 30;
        send_frame_pair();
        wait_fill_progress(SLOT_CYCLES * 4);
        before_value = case_seed;
        for (int kind = 0; kind < 2; kind++) begin
            write = kind == 0;
            for (int offset = 0; offset <= length; offset++) begin
                written = 32'h0000_8000 + 32'(offset * 32'h0000_0101 + kind * 32'h0000_0010);
                fork
                    register_access(write, ADDR_SEED, written, 1'b0);
                    begin
                        @(posedge cfg_clk);
                        repeat (offset)
                            @(posedge cfg_clk);
                        pulse_cfg_reset_now(CFG_RESET_MIN);
                        // first cfg cycle after release: read back
                        register_access(1'b0, ADDR_SEED, 32'h0, 1'b1);
                        value = host_rdata;
                        if (host_aborted)
                            report_error($sformatf("read after a cfg reset at offset %0d did not complete", offset));
                    end
                join
                if (write) begin
                    if ((value & MASK_SEED) != (before_value & MASK_SEED) && (value & MASK_SEED) != (written & MASK_SEED))
                        report_error($sformatf("write cut by a cfg reset at offset %0d: SEED 0x%08h, was 0x%08h, wrote 0x%08h",
                                               offset, value, before_value, written));
                end else if ((value & MASK_SEED) != (before_value & MASK_SEED)) begin
                    report_error($sformatf("read cut by a cfg reset at offset %0d changed SEED to 0x%08h from 0x%08h",
                                           offset, value, before_value));
                end
                before_value = value;
                register_check(ADDR_SEED, before_value, MASK_SEED);
                register_check(ADDR_PENALTY, case_penalty, MASK_PENALTY);
                register_check(ADDR_FRAME_SIZE, case_frame_size, MASK_FRAME_SIZE);
            end
        end
        if (pix_received >= pixel_count)
            report_error("frame pair already complete when the cfg resets ended");
        wait_outputs_done();
        register_check(ADDR_STATUS, 32'h0001_0000, 32'hFFFF_0001);
    endtask

    task automatic test_regs();
        logic [31:0] pattern;
        load_case("small");
        initial_reset();

        // reset values, unused addresses, address bits 1:0 ignored
        check_reset_values();
        for (int address = 8'h14; address <= 8'hFC; address += 4)
            register_check(8'(address), 32'h0, 32'hFFFF_FFFF);
        register_check(8'h03, RESET_ID, 32'hFFFF_FFFF);
        register_check(8'h06, RESET_FRAME_SIZE, MASK_FRAME_SIZE);
        register_check(8'h09, RESET_PENALTY, MASK_PENALTY);
        register_check(8'h0F, RESET_SEED, MASK_SEED);

        // read-write registers
        for (int step = 0; step < 4; step++) begin
            case (step)
                0: pattern = 32'hFFFF_FFFF;
                1: pattern = 32'h5555_5555;
                2: pattern = 32'hAAAA_AAAA;
                default: pattern = 32'h0000_0000;
            endcase
            register_write(ADDR_FRAME_SIZE, pattern);
            register_write(ADDR_PENALTY, ~pattern);
            register_write(ADDR_SEED, pattern ^ 32'h0F0F_0F0F);
            register_check(ADDR_FRAME_SIZE, pattern, MASK_FRAME_SIZE);
            register_check(ADDR_PENALTY, ~pattern, MASK_PENALTY);
            register_check(ADDR_SEED, pattern ^ 32'h0F0F_0F0F, MASK_SEED);
        end
        register_write(8'h05, 32'h0012_0034);
        register_check(ADDR_FRAME_SIZE, 32'h0012_0034, MASK_FRAME_SIZE);

        // read-only and unused addresses ignore writes
        register_write(ADDR_ID, 32'h0000_0000);
        register_write(ADDR_STATUS, 32'hFFFF_FFFF);
        for (int address = 8'h14; address <= 8'hFC; address += 4)
            register_write(8'(address), 32'hFFFF_FFFF);
        register_check(ADDR_ID, RESET_ID, 32'hFFFF_FFFF);
        register_check(ADDR_STATUS, RESET_STATUS, 32'hFFFF_FFFF);
        register_check(ADDR_FRAME_SIZE, 32'h0012_0034, MASK_FRAME_SIZE);
        register_check(ADDR_PENALTY, 32'hFFFF_FFFF, MASK_PENALTY);
        register_check(ADDR_SEED, 32'h0F0F_0F0F, MASK_SEED);
        for (int address = 8'h14; address <= 8'hFC; address += 4)
            register_check(8'(address), 32'h0, 32'hFFFF_FFFF);

        // STATUS over a stalled frame pair, pass-through checked throughout
        program_case();
        fill_stall_percent = 30;
        pixel_mode = READY_RANDOM;
        pixel_stall_percent = 30;
        expected_frames = 1;
        restart_outputs();
        send_frame_pair();
        wait_fill_progress(fill_count / 4);
        register_check(ADDR_STATUS, 32'h0000_0001, 32'hFFFF_0001);
        wait_outputs_done();
        register_check(ADDR_STATUS, 32'h0001_0000, 32'hFFFF_0001);

        // pass-through across a core reset in traffic
        fill_push(FILL_NOISE, 0, 600);
        wait_core_cycles(100);
        pulse_core_reset(CORE_RESET_MIN);
        wait_fill_idle();
        wait_core_cycles(20);
        check_reset_values();
    endtask

    task automatic test_size_status(input bit after_regs);
        int          width_values  [11] = '{0, 28, 31, 32, 33, 34, 35, 316, 320, 324, 511};
        int          height_values [6]  = '{0, 1, 2, 180, 181, 255};
        int          legal_widths  [3]  = '{32, 160, 320};
        int          legal_heights [3]  = '{2, 90, 180};
        logic [31:0] sizes [$];
        logic [31:0] sweep_penalty;
        logic [31:0] sweep_seed;
        logic [31:0] last_size;
        logic [31:0] value;
        if (after_regs) begin
            pulse_core_reset(CORE_RESET_MIN);
            wait_core_cycles(8);
        end else begin
            load_case("small");
            initial_reset();
        end
        check_reset_values();

        // PENALTY and SEED away from their reset values
        sweep_penalty = 32'h0000_0155;
        sweep_seed = 32'h0000_5AA5;
        register_write(ADDR_PENALTY, sweep_penalty);
        register_write(ADDR_SEED, sweep_seed);

        // one dimension at a time, the other legal
        foreach (width_values[i])
            sizes.push_back(frame_size_word(width_values[i], legal_heights[i % 3]));
        foreach (height_values[i])
            sizes.push_back(frame_size_word(legal_widths[i % 3], height_values[i]));

        // both out of range, legal corners, bits outside the fields set
        sizes.push_back(frame_size_word(0, 0));
        sizes.push_back(frame_size_word(31, 1));
        sizes.push_back(frame_size_word(324, 181));
        sizes.push_back(frame_size_word(511, 255));
        sizes.push_back(frame_size_word(32, 180));
        sizes.push_back(frame_size_word(320, 2));
        sizes.push_back(32'hFFB4_FF40);
        sizes.push_back(32'h5A02_FE21);

        // each size, then the legal case size, by both kinds of read
        foreach (sizes[i]) begin
            write_size_read_status(sizes[i], RESET_STATUS);
            check_registers_beside_status(sizes[i], sweep_penalty, sweep_seed);
            write_size_read_status(case_frame_size, RESET_STATUS);
            write_size_read_status_early(sizes[i], RESET_STATUS);
            write_size_read_status_early(case_frame_size, RESET_STATUS);
        end
        $display("size_status: %0d frame sizes, %0d flagged", sizes.size(), sizes.sum() with (int'(frame_size_invalid(item))));

        // a cfg reset leaves FRAME_SIZE and the flag
        last_size = frame_size_word(324, 90);
        write_size_read_status(last_size, RESET_STATUS);
        @(posedge cfg_clk);
        pulse_cfg_reset_now(CFG_RESET_MIN);
        register_read(ADDR_STATUS, value);
        check_size_status(value, RESET_STATUS, last_size, "read after a cfg reset");
        check_registers_beside_status(last_size, sweep_penalty, sweep_seed);

        // a core reset after an illegal write
        last_size = frame_size_word(33, 181);
        write_size_read_status(last_size, RESET_STATUS);
        pulse_core_reset(CORE_RESET_MIN);
        wait_core_cycles(4);
        check_reset_values();

        // FRAME_SIZE writes during a frame pair, which keeps the size it sampled
        program_case();
        expected_frames = 1;
        restart_outputs();
        send_frame_pair();
        wait_fill_progress(fill_count / 4);
        last_size = frame_size_word(35, 0);
        write_size_read_status(last_size, 32'h0000_0001);
        check_registers_beside_status(last_size, case_penalty, case_seed);
        write_size_read_status(RESET_FRAME_SIZE, 32'h0000_0001);
        last_size = frame_size_word(320, 181);
        write_size_read_status_early(last_size, 32'h0000_0001);
        if (pix_received >= pixel_count)
            report_error("frame pair already complete after the FRAME_SIZE writes");
        wait_outputs_done();

        // the flag outlasts the frame pair until a legal write
        register_read(ADDR_STATUS, value);
        check_size_status(value, 32'h0001_0000, last_size, "read after the frame pair");
        write_size_read_status(case_frame_size, 32'h0001_0000);
        check_registers_beside_status(case_frame_size, case_penalty, case_seed);
    endtask

    // ==================================================================
    // Main
    // ==================================================================

    initial begin
        error_count = 0;
        run_complete = 0;
        run_finished = 0;
        checking = 0;
        passthrough_checking = 0;
        ack_checking = 0;
        outputs_forbidden = 0;
        restart_on_frame_start = 0;
        drain_before_next_frame = 0;
        expected_frames = 0;
        fill_busy = 0;
        fill_kind = FILL_GAP;
        fill_index = 0;
        fill_left = 0;
        fill_paused = 0;
        fill_drop = 0;
        fill_presented_case = 0;
        fill_stall_percent = 0;
        fill_accepted = 0;
        fill_case_accepted = 0;
        frame_starts = 0;
        pixel_mode = READY_ALWAYS;
        pixel_stall_percent = 0;
        pixel_ready_wait = 0;
        vec_received = 0;
        pix_received = 0;
        vec_valid_last = 0;
        first_vector_edge = 0;
        last_vector_edge = 0;
        pix_hold_pending = 0;
        pix_hold_beat = '0;
        core_reset_tracked = 0;
        core_reset_low = 0;
        core_reset_assert_edge = 0;
        core_reset_release_edge = 0;
        core_reset_assert_time = 0.0;
        core_reset_release_time = 0.0;
        cfg_reset_assert_edge = 0;
        cfg_reset_release_edge = 0;
        fabric_history_1 = '0;
        fabric_history_2 = '0;
        fabric_history_depth = 0;
        fabric_random_enable = 1;
        host_rdata = '0;
        host_aborted = 0;
        host_ack_time = 0.0;
        host_length = 0;
        reg_ack_last = 0;
        watchdog_cycles = 64'h7FFF_FFFF_FFFF_FFFF;

        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        fill_tdata = '0;
        fill_tuser = 1'b0;
        fill_tlast = 1'b0;
        fill_tvalid = 1'b0;
        pix_tready = 1'b0;
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = 8'h00;
        reg_wdata = 32'h0;
        fabric_in = '0;
        next_fill_tvalid = 1'b0;
        next_fill_tuser = 1'b0;
        next_fill_tdata = '0;
        next_fill_tlast = 1'b0;
        next_pix_tready = 1'b0;
        next_fabric_in = '0;
        scan_en = 1'b0;
        scan_in = '0;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "";
        if (!$value$plusargs("seed=%d", test_seed))
            test_seed = 1;
        fill_random_state = 32'h9E37_79B9 ^ (32'(test_seed) * 32'h0101_0101);
        pixel_random_state = 32'h7F4A_7C15 ^ (32'(test_seed) * 32'h0001_0003);
        fabric_random_state = 32'h85EB_CA6B ^ 32'(test_seed);
        test_random_state = 32'hC2B2_AE35 ^ (32'(test_seed) * 32'h0000_0107);
        $display("test %s, seed %0d", test_name, test_seed);

        // the core clock stops only when the run does
        case (test_name)
            "workload":          watchdog_cycles = 160000;
            "stall":             watchdog_cycles = 300000;
            "edges":             watchdog_cycles = 40000;
            "penalty":           watchdog_cycles = 40000;
            "ready_after_valid": watchdog_cycles = 50000;
            "gap":               watchdog_cycles = 60000;
            "reset_core":        watchdog_cycles = 45000;
            "reset_cfg":         watchdog_cycles = 25000;
            "reset_both":        watchdog_cycles = 30000;
            "reset_xfer":        watchdog_cycles = 60000;
            "reset_held":        watchdog_cycles = 40000;
            "regs":              watchdog_cycles = 140000;
            "size_status":       watchdog_cycles = 60000;
            default: begin
                report_error($sformatf("unknown test '%s'", test_name));
                finish_run();
            end
        endcase

        if (test_name != "reset_both")
            ack_checking = 1;

        case (test_name)
            "workload":          test_workload();
            "stall":             test_stream("workload", 30, READY_RANDOM, 30);
            "edges":             test_stream("edges", 0, READY_ALWAYS, 0);
            "penalty":           test_stream("penalty", 30, READY_RANDOM, 30);
            "ready_after_valid": test_stream("small", 0, READY_AFTER_VALID, 0);
            "gap":               test_gap();
            "reset_core":        test_reset_core();
            "reset_cfg":         test_reset_cfg();
            "reset_both":        test_reset_both();
            "reset_xfer":        test_reset_xfer();
            "reset_held":        test_reset_held();
            // Sign-off takes at most 12 runs, so the regs run goes on
            // into the size flag's checks after its own.
            "regs": begin
                test_regs();
                test_size_status(1);
            end
            "size_status":       test_size_status(0);
            default:             ;
        endcase

        $display("FIGURE cycles %0d", core_edge_count);
        finish_run();
    end

endmodule
