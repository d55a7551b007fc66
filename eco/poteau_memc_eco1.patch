--- a/rtl/memc_regs.v
+++ b/rtl/memc_regs.v
@@ -177,6 +177,14 @@
         .q       (config_seed)
     );
 
+    // FRAME_SIZE outside the supported range
+    wire width_invalid = (config_width_blocks[1:0] != 2'd0)
+                       | (config_width_blocks < 9'd32)
+                       | (config_width_blocks > 9'd320);
+    wire height_invalid = (config_height_blocks < 8'd2)
+                        | (config_height_blocks > 8'd180);
+    wire size_invalid = width_invalid | height_invalid;
+
     reg [31:0] read_value;
 
     always @(*) begin
@@ -185,7 +193,7 @@
             WORD_FRAME_SIZE: read_value = {8'd0, config_height_blocks, 7'd0, config_width_blocks};
             WORD_PENALTY:    read_value = {22'd0, config_penalty};
             WORD_SEED:       read_value = {16'd0, config_seed};
-            WORD_STATUS:     read_value = {frame_pairs_completed, 15'd0, frame_pair_active};
+            WORD_STATUS:     read_value = {frame_pairs_completed, 14'd0, size_invalid, frame_pair_active};
             default:         read_value = 32'd0;
         endcase
     end
--- a/tb/poteau_memc_tb.sv
+++ b/tb/poteau_memc_tb.sv
@@ -957,6 +957,72 @@
     endfunction
 
     // ==================================================================
+    // Frame size flag
+    // ==================================================================
+
+    function automatic logic [31:0] frame_size_word(input int width, input int height);
+        return {8'd0, 8'(height), 7'd0, 9'(width)};
+    endfunction
+
+    // width a multiple of 4 from 32 to 320, height from 2 to 180
+    function automatic bit frame_size_invalid(input logic [31:0] frame_size);
+        int width;
+        int height;
+        width = int'(frame_size[8:0]);
+        height = int'(frame_size[23:16]);
+        return width % 4 != 0 || width < 32 || width > 320 || height < 2 || height > 180;
+    endfunction
+
+    // STATUS with bit 1 taken from the frame size
+    function automatic logic [31:0] status_with_size(input logic [31:0] status, input logic [31:0] frame_size);
+        return {status[31:2], frame_size_invalid(frame_size), status[0]};
+    endfunction
+
+    function automatic void check_size_status(input logic [31:0] value, input logic [31:0] status,
+                                              input logic [31:0] frame_size, input string access);
+        logic [31:0] expected;
+        expected = status_with_size(status, frame_size);
+        if (value !== expected)
+            report_error($sformatf("STATUS 0x%08h on the %s with FRAME_SIZE 0x%08h (%0d x %0d), expected 0x%08h",
+                                   value, access, frame_size, frame_size[8:0], frame_size[23:16], expected));
+    endfunction
+
+    task automatic write_size_read_status(input logic [31:0] frame_size, input logic [31:0] status);
+        logic [31:0] value;
+        register_write(ADDR_FRAME_SIZE, frame_size);
+        register_read(ADDR_STATUS, value);
+        check_size_status(value, status, frame_size, "first read after the write");
+    endtask
+
+    // The read's request rises DRIVE_DELAY after reg_ack of the write falls,
+    // two cfg cycles ahead of register_read, which is as early as the
+    // handshake allows.
+    task automatic write_size_read_status_early(input logic [31:0] frame_size, input logic [31:0] status);
+        bit read_done;
+        read_done = 0;
+        fork
+            register_write(ADDR_FRAME_SIZE, frame_size);
+            begin
+                wait (reg_ack === 1'b1);
+                wait (reg_ack === 1'b0);
+                register_access(1'b0, ADDR_STATUS, 32'h0, 1'b1);
+                read_done = !host_aborted;
+            end
+        join
+        if (!read_done)
+            report_error("early read of STATUS did not complete");
+        else
+            check_size_status(host_rdata, status, frame_size, "early read after the write");
+    endtask
+
+    task automatic check_registers_beside_status(input logic [31:0] frame_size, input logic [31:0] penalty, input logic [31:0] seed);
+        register_check(ADDR_ID, RESET_ID, 32'hFFFF_FFFF);
+        register_check(ADDR_FRAME_SIZE, frame_size, MASK_FRAME_SIZE);
+        register_check(ADDR_PENALTY, penalty, MASK_PENALTY);
+        register_check(ADDR_SEED, seed, MASK_SEED);
+    endtask
+
+    // ==================================================================
     // Tests
     // ==================================================================
 
@@ -1402,6 +1468,96 @@
         check_reset_values();
     endtask
 
+    task automatic test_size_status(input bit after_regs);
+        int          width_values  [11] = '{0, 28, 31, 32, 33, 34, 35, 316, 320, 324, 511};
+        int          height_values [6]  = '{0, 1, 2, 180, 181, 255};
+        int          legal_widths  [3]  = '{32, 160, 320};
+        int          legal_heights [3]  = '{2, 90, 180};
+        logic [31:0] sizes [$];
+        logic [31:0] sweep_penalty;
+        logic [31:0] sweep_seed;
+        logic [31:0] last_size;
+        logic [31:0] value;
+        if (after_regs) begin
+            pulse_core_reset(CORE_RESET_MIN);
+            wait_core_cycles(8);
+        end else begin
+            load_case("small");
+            initial_reset();
+        end
+        check_reset_values();
+
+        // PENALTY and SEED away from their reset values
+        sweep_penalty = 32'h0000_0155;
+        sweep_seed = 32'h0000_5AA5;
+        register_write(ADDR_PENALTY, sweep_penalty);
+        register_write(ADDR_SEED, sweep_seed);
+
+        // one dimension at a time, the other legal
+        foreach (width_values[i])
+            sizes.push_back(frame_size_word(width_values[i], legal_heights[i % 3]));
+        foreach (height_values[i])
+            sizes.push_back(frame_size_word(legal_widths[i % 3], height_values[i]));
+
+        // both out of range, legal corners, bits outside the fields set
+        sizes.push_back(frame_size_word(0, 0));
+        sizes.push_back(frame_size_word(31, 1));
+        sizes.push_back(frame_size_word(324, 181));
+        sizes.push_back(frame_size_word(511, 255));
+        sizes.push_back(frame_size_word(32, 180));
+        sizes.push_back(frame_size_word(320, 2));
+        sizes.push_back(32'hFFB4_FF40);
+        sizes.push_back(32'h5A02_FE21);
+
+        // each size, then the legal case size, by both kinds of read
+        foreach (sizes[i]) begin
+            write_size_read_status(sizes[i], RESET_STATUS);
+            check_registers_beside_status(sizes[i], sweep_penalty, sweep_seed);
+            write_size_read_status(case_frame_size, RESET_STATUS);
+            write_size_read_status_early(sizes[i], RESET_STATUS);
+            write_size_read_status_early(case_frame_size, RESET_STATUS);
+        end
+        $display("size_status: %0d frame sizes, %0d flagged", sizes.size(), sizes.sum() with (int'(frame_size_invalid(item))));
+
+        // a cfg reset leaves FRAME_SIZE and the flag
+        last_size = frame_size_word(324, 90);
+        write_size_read_status(last_size, RESET_STATUS);
+        @(posedge cfg_clk);
+        pulse_cfg_reset_now(CFG_RESET_MIN);
+        register_read(ADDR_STATUS, value);
+        check_size_status(value, RESET_STATUS, last_size, "read after a cfg reset");
+        check_registers_beside_status(last_size, sweep_penalty, sweep_seed);
+
+        // a core reset after an illegal write
+        last_size = frame_size_word(33, 181);
+        write_size_read_status(last_size, RESET_STATUS);
+        pulse_core_reset(CORE_RESET_MIN);
+        wait_core_cycles(4);
+        check_reset_values();
+
+        // FRAME_SIZE writes during a frame pair, which keeps the size it sampled
+        program_case();
+        expected_frames = 1;
+        restart_outputs();
+        send_frame_pair();
+        wait_fill_progress(fill_count / 4);
+        last_size = frame_size_word(35, 0);
+        write_size_read_status(last_size, 32'h0000_0001);
+        check_registers_beside_status(last_size, case_penalty, case_seed);
+        write_size_read_status(RESET_FRAME_SIZE, 32'h0000_0001);
+        last_size = frame_size_word(320, 181);
+        write_size_read_status_early(last_size, 32'h0000_0001);
+        if (pix_received >= pixel_count)
+            report_error("frame pair already complete after the FRAME_SIZE writes");
+        wait_outputs_done();
+
+        // the flag outlasts the frame pair until a legal write
+        register_read(ADDR_STATUS, value);
+        check_size_status(value, 32'h0001_0000, last_size, "read after the frame pair");
+        write_size_read_status(case_frame_size, 32'h0001_0000);
+        check_registers_beside_status(case_frame_size, case_penalty, case_seed);
+    endtask
+
     // ==================================================================
     // Main
     // ==================================================================
@@ -1501,7 +1657,8 @@
             "reset_both":        watchdog_cycles = 30000;
             "reset_xfer":        watchdog_cycles = 60000;
             "reset_held":        watchdog_cycles = 40000;
-            "regs":              watchdog_cycles = 80000;
+            "regs":              watchdog_cycles = 140000;
+            "size_status":       watchdog_cycles = 60000;
             default: begin
                 report_error($sformatf("unknown test '%s'", test_name));
                 finish_run();
@@ -1523,7 +1680,13 @@
             "reset_both":        test_reset_both();
             "reset_xfer":        test_reset_xfer();
             "reset_held":        test_reset_held();
-            "regs":              test_regs();
+            // Sign-off takes at most 12 runs, so the regs run goes on
+            // into the size flag's checks after its own.
+            "regs": begin
+                test_regs();
+                test_size_status(1);
+            end
+            "size_status":       test_size_status(0);
             default:             ;
         endcase
 
