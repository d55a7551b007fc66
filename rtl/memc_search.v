// ----------------------------------------------------------------------
// memc_search.v   Block search: candidate SAD, winner and refinement
// ----------------------------------------------------------------------

module memc_search #(
    parameter REFINE_LANES = 8
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         enable,
    input  wire         scan_en,
    input  wire [5:0]   slot_cycle,
    input  wire         lead_in,
    input  wire         search_slot,
    input  wire         next_block_valid,
    input  wire [8:0]   search_bx,
    input  wire [7:0]   search_by,
    input  wire [8:0]   width_blocks,
    input  wire [7:0]   height_blocks,
    input  wire [9:0]   penalty,
    input  wire [15:0]  seed,
    input  wire [255:0] beat_data,
    input  wire [15:0]  upper_vector,
    output wire [15:0]  final_vector,
    output wire [13:0]  final_sad
);

    // ==================================================================
    // Slot decode
    // ==================================================================

    // Every decode is made one enabled cycle early, on the slot cycle before
    // its own (ahead), and registered here, so the slot signals of the
    // control unit only reach a few local flops. The block beats of a slot
    // carry a block exactly when the next slot searches, which gives the
    // search flag of the next slot at t = 44. The lead-in flag is seen from
    // t = 2 only, because the idle state leaves on a beat the search never
    // sees, and no decode here falls on t = 1 of the lead-in.
    function [5:0] ahead(input [5:0] cycle);
        begin
            ahead = (cycle == 6'd0) ? 6'd44 : cycle - 6'd1;
        end
    endfunction

    wire next_search = lead_in | next_block_valid;
    wire slot_end    = slot_cycle == 6'd44;
    wire lead_next   = lead_in & ~slot_end;
    wire swap_next   = next_search & (slot_cycle == ahead(6'd44));

    // block buffer rows 0 to 7 at cycles 22 to 29 (write) and 30 to 37 (read)
    wire [5:0] row_next   = slot_cycle - ahead(6'd22);
    wire       write_next = next_search & (slot_cycle >= ahead(6'd22)) & (slot_cycle <= ahead(6'd29));
    wire       read_next  = next_search & (slot_cycle >= ahead(6'd30)) & (slot_cycle <= ahead(6'd37));
    wire       beat_next  = (slot_cycle == ahead(6'd22)) | (slot_cycle == ahead(6'd23));

    // shadow row r takes its block beat at 22 or 23 and the buffer at 31+r
    reg [7:0] shadow_next;
    integer   shadow_index;

    always @* begin
        for (shadow_index = 0; shadow_index < 8; shadow_index = shadow_index + 1)
            shadow_next[shadow_index] = next_search & ((slot_cycle == ahead((shadow_index < 4) ? 6'd22 : 6'd23)) |
                                                       (slot_cycle == ahead(6'd31 + shadow_index[5:0])));
    end

    wire       lead_seen;
    wire [2:0] buffer_row;
    wire       buffer_write;
    wire       buffer_read;
    wire       buffer_first;
    wire       beat_rows;
    wire [7:0] shadow_load;
    wire       block_swap;

    memc_gated_reg #(.WIDTH(17), .HAS_RESET(1)) u_block_decode (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({lead_next, row_next[2:0], write_next, read_next, row_next[2:0] == 3'd0, beat_next, shadow_next, swap_next}),
        .q       ({lead_seen, buffer_row, buffer_write, buffer_read, buffer_first, beat_rows, shadow_load, block_swap})
    );

    // Candidate c, half h is read at cycle 2c+h, so its command goes out
    // at 2c+h-1 (cycles 0 to 14); candidate 0 of the next block goes out
    // at cycle 44. The command of cycle 0 is decoded at t = 44.
    wire [3:0] step_next      = slot_cycle[3:0] + 4'd2;
    wire       command_start  = slot_end & next_search;
    wire       candidate_next = swap_next | command_start | (search_slot & (slot_cycle <= ahead(6'd14)));
    wire [2:0] index_next     = (swap_next | slot_end) ? 3'd0 : step_next[3:1];
    wire       command_upper  = slot_end | (~swap_next & step_next[0]);

    wire       candidate_read;
    wire [2:0] command_index;
    wire       command_half;

    memc_gated_reg #(.WIDTH(5), .HAS_RESET(1)) u_command_decode (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({candidate_next, index_next, command_upper}),
        .q       ({candidate_read, command_index, command_half})
    );

    // The rows of candidate c, half h are in the window at cycle 2c+h+2,
    // and the winner takes candidate c at cycle 2c+6.
    wire [5:0] choice_next = slot_cycle - ahead(6'd6);
    wire [2:0] taken_next  = choice_next[3:1];
    wire       odd_next    = ~slot_cycle[0];

    wire [10:0] score_next = {
        search_slot & (slot_cycle >= ahead(6'd2)) & (slot_cycle <= ahead(6'd17)),
        search_slot & (slot_cycle >= ahead(6'd3)) & (slot_cycle <= ahead(6'd18)),
        search_slot & (slot_cycle >= ahead(6'd4)) & (slot_cycle <= ahead(6'd18)) & ~odd_next,
        search_slot & (slot_cycle >= ahead(6'd5)) & (slot_cycle <= ahead(6'd19)) & odd_next,
        search_slot & (slot_cycle >= ahead(6'd6)) & (slot_cycle <= ahead(6'd20)) & ~odd_next,
        odd_next,
        taken_next == 3'd0,
        (taken_next == 3'd4) | (taken_next == 3'd6) | (taken_next == 3'd7),
        taken_next
    };

    wire       score_first;
    wire       score_second;
    wire       score_half;
    wire       score_total;
    wire       score_choice;
    wire       upper_half;
    wire       choice_first;
    wire       penalised;
    wire [2:0] choice_index;

    memc_gated_reg #(.WIDTH(11), .HAS_RESET(1)) u_score_decode (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (score_next),
        .q       ({score_first, score_second, score_half, score_total, score_choice,
                   upper_half, choice_first, penalised, choice_index})
    );

    // ==================================================================
    // Block buffer
    // ==================================================================

    // Rows are written at cycles 22 to 29 and read back into the shadow
    // register at cycles 30 to 37. Row 0 goes to the macro straight from
    // the fill register, rows 1 to 7 from the shadow register, which
    // holds both block beats from cycle 23 and 24.
    wire [4:0] block_index;
    wire [4:0] buffer_block = lead_seen ? 5'd0 : block_index;

    memc_gated_reg #(.WIDTH(5), .HAS_RESET(1)) u_block_index (
        .clk     (clk),
        .load    (enable & block_swap),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (buffer_block + 5'd1),
        .q       (block_index)
    );

    wire [511:0] shadow_block;
    wire [63:0]  buffer_data;
    wire [63:0]  shadow_row   = shadow_block[64*buffer_row +: 64];
    wire [63:0]  buffer_wdata = buffer_first ? beat_data[63:0] : shadow_row;

    memc_sram_256x64 u_block_buffer (
        .clk          (clk),
        .clock_enable (enable & ~rst),
        .scan_en      (scan_en),
        .ce           (buffer_write | buffer_read),
        .we           (buffer_write),
        .addr         ({buffer_block, buffer_row}),
        .wdata        (buffer_wdata),
        .rdata        (buffer_data)
    );

    // ==================================================================
    // Shadow and current block
    // ==================================================================

    genvar row;
    generate
        for (row = 0; row < 8; row = row + 1) begin : g_shadow
            memc_gated_reg #(.WIDTH(64)) u_row (
                .clk     (clk),
                .load    (enable & shadow_load[row]),
                .rst     (rst),
                .scan_en (scan_en),
                .d       (beat_rows ? beat_data[64*(row % 4) +: 64] : buffer_data),
                .q       (shadow_block[64*row +: 64])
            );
        end
    endgenerate

    wire [511:0] current_block;

    memc_gated_reg #(.WIDTH(512)) u_current_block (
        .clk     (clk),
        .load    (enable & block_swap),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (shadow_block),
        .q       (current_block)
    );

    // ==================================================================
    // Candidates
    // ==================================================================

    wire [143:0] candidates;
    wire [5:0]   x_min;
    wire [5:0]   x_max;
    wire [4:0]   y_min;
    wire [4:0]   y_max;

    memc_candidates u_candidates (
        .clk              (clk),
        .rst              (rst),
        .enable           (enable),
        .scan_en          (scan_en),
        .slot_cycle       (slot_cycle),
        .lead_in          (lead_in),
        .search_slot      (search_slot),
        .next_block_valid (next_block_valid),
        .search_bx        (search_bx),
        .search_by        (search_by),
        .width_blocks     (width_blocks),
        .height_blocks    (height_blocks),
        .seed             (seed),
        .candidate_beat   (beat_data[31:0]),
        .upper_vector     (upper_vector),
        .left_vector      (final_vector),
        .candidates       (candidates),
        .x_min            (x_min),
        .x_max            (x_max),
        .y_min            (y_min),
        .y_max            (y_max)
    );

    // ==================================================================
    // Window reads
    // ==================================================================

    wire [11:0] command_fields = candidates[18*command_index+6 +: 12];
    wire [4:0]  command_line   = command_fields[4:0] + 5'd12 + {2'b00, command_half, 2'b00};

    wire       patch_read;
    wire [3:0] patch_rows;
    wire [2:0] patch_word;
    wire [3:0] patch_offset;
    wire [4:0] patch_line;

    wire [3:0] read_rows   = patch_read ? patch_rows : candidate_read ? 4'b1111 : 4'b0000;
    wire [2:0] read_word   = patch_read ? patch_word : command_fields[7:5];
    wire [3:0] read_offset = patch_read ? patch_offset : command_fields[11:8];
    wire [4:0] read_line   = patch_read ? patch_line : command_line;

    wire [319:0] window_rows;

    memc_luma_window u_luma_window (
        .clk           (clk),
        .rst           (rst),
        .enable        (enable),
        .scan_en       (scan_en),
        .slot_cycle    (slot_cycle),
        .lead_in       (lead_in),
        .search_slot   (search_slot),
        .search_bx     (search_bx),
        .search_by     (search_by),
        .width_blocks  (width_blocks),
        .height_blocks (height_blocks),
        .beat_data     (beat_data),
        .read_rows     (read_rows),
        .read_word     (read_word),
        .read_offset   (read_offset),
        .read_line     (read_line),
        .rows          (window_rows)
    );

    // ==================================================================
    // Candidate SAD
    // ==================================================================

    // Stage 1 takes differences and pair sums, stage 2 two sums of 16,
    // stage 3 the half and the candidate sum, stage 4 the winner.
    function [7:0] absolute_difference(input [7:0] first, input [7:0] second);
        reg [8:0] delta;
        begin
            delta = {1'b0, first} - {1'b0, second};
            absolute_difference = delta[8] ? 8'd0 - delta[7:0] : delta[7:0];
        end
    endfunction

    wire [255:0] block_half = upper_half ? current_block[511:256] : current_block[255:0];
    wire [143:0] pair_sums;

    genvar pair;
    generate
        for (pair = 0; pair < 16; pair = pair + 1) begin : g_pair
            localparam integer LINE   = pair / 4;
            localparam integer COLUMN = 2 * (pair % 4);

            wire [7:0] first_difference  = absolute_difference(window_rows[80*LINE + 8*(COLUMN+1) +: 8],
                                                               block_half[64*LINE + 8*COLUMN +: 8]);
            wire [7:0] second_difference = absolute_difference(window_rows[80*LINE + 8*(COLUMN+2) +: 8],
                                                               block_half[64*LINE + 8*(COLUMN+1) +: 8]);

            assign pair_sums[9*pair +: 9] = {1'b0, first_difference} + {1'b0, second_difference};
        end
    endgenerate

    wire [143:0] stage_1;

    memc_gated_reg #(.WIDTH(144)) u_stage_1 (
        .clk     (clk),
        .load    (enable & score_first),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (pair_sums),
        .q       (stage_1)
    );

    wire [23:0] group_sums;

    memc_sum_tree #(.LEVELS(3), .WIDTH(9)) u_tree_low (
        .terms   (stage_1[71:0]),
        .carries (7'd0),
        .sum     (group_sums[11:0])
    );

    memc_sum_tree #(.LEVELS(3), .WIDTH(9)) u_tree_high (
        .terms   (stage_1[143:72]),
        .carries (7'd0),
        .sum     (group_sums[23:12])
    );

    wire [23:0] stage_2;

    memc_gated_reg #(.WIDTH(24)) u_stage_2 (
        .clk     (clk),
        .load    (enable & score_second),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (group_sums),
        .q       (stage_2)
    );

    wire [12:0] half_next = {1'b0, stage_2[11:0]} + {1'b0, stage_2[23:12]};
    wire [12:0] half_sum;
    wire [13:0] candidate_sum;

    memc_gated_reg #(.WIDTH(13)) u_half (
        .clk     (clk),
        .load    (enable & score_half),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (half_next),
        .q       (half_sum)
    );

    memc_gated_reg #(.WIDTH(14)) u_candidate_sum (
        .clk     (clk),
        .load    (enable & score_total),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({1'b0, half_sum} + {1'b0, half_next}),
        .q       (candidate_sum)
    );

    // ==================================================================
    // Winner
    // ==================================================================

    // Candidates 4, 6 and 7 carry the penalty; a tie keeps the lower index.
    wire [14:0] score       = {1'b0, candidate_sum} + (penalised ? {5'd0, penalty} : 15'd0);

    wire [46:0] winner_kept;
    wire [14:0] best_score  = winner_kept[46:32];
    wire [13:0] winner_sad  = winner_kept[31:18];
    wire [17:0] winner      = winner_kept[17:0];

    // The compare selects the data, so it stays off the clock-gate enable.
    wire        take        = choice_first | (score < best_score);
    wire [46:0] winner_next = take ? {score, candidate_sum, candidates[18*choice_index +: 18]} : winner_kept;

    memc_gated_reg #(.WIDTH(47)) u_winner (
        .clk     (clk),
        .load    (enable & score_choice),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (winner_next),
        .q       (winner_kept)
    );

    // ==================================================================
    // Refinement
    // ==================================================================

    wire block_taken;

    memc_refine #(.REFINE_LANES(REFINE_LANES)) u_refine (
        .clk              (clk),
        .rst              (rst),
        .enable           (enable),
        .scan_en          (scan_en),
        .slot_cycle       (slot_cycle),
        .lead_in          (lead_in),
        .search_slot      (search_slot),
        .next_block_valid (next_block_valid),
        .winner           (winner),
        .winner_sad       (winner_sad),
        .x_min            (x_min),
        .x_max            (x_max),
        .y_min            (y_min),
        .y_max            (y_max),
        .rows             (window_rows),
        .block            (current_block),
        .patch_read       (patch_read),
        .patch_rows       (patch_rows),
        .patch_word       (patch_word),
        .patch_offset     (patch_offset),
        .patch_line       (patch_line),
        .block_taken      (block_taken),
        .final_vector     (final_vector),
        .final_sad        (final_sad)
    );

    // ==================================================================
    // Checks
    // ==================================================================

    always @(posedge clk) begin
        if (!rst && block_swap && search_slot)
            assert (block_taken) else $error("memc_search: block register swaps before the lanes took the block");
    end

    // registered decodes against the slot signals of their own cycle
    wire buffer_due = next_search & (slot_cycle >= 6'd22) & (slot_cycle <= 6'd37);
    wire rows_due   = (slot_cycle == 6'd22) | (slot_cycle == 6'd23) | ((slot_cycle >= 6'd31) & (slot_cycle <= 6'd38));
    wire read_due   = (next_search & slot_end) | (search_slot & (slot_cycle <= 6'd14));
    wire [3:0] command_step = slot_cycle[3:0] + 4'd1;
    wire [5:0] choice_step  = slot_cycle - 6'd6;

    always @(posedge clk) begin
        if (!rst && enable) begin
            assert (lead_seen == lead_in || slot_cycle == 6'd1) else $error("memc_search: lead-in flag");
            assert (block_swap == (next_search & slot_end)) else $error("memc_search: block swap decode");
            assert ((buffer_write | buffer_read) == buffer_due) else $error("memc_search: block buffer decode");
            assert (buffer_write == (buffer_due & (slot_cycle <= 6'd29))) else $error("memc_search: block buffer write decode");
            assert ((|shadow_load) == (next_search & rows_due)) else $error("memc_search: shadow decode");
            assert (candidate_read == read_due) else $error("memc_search: command decode");
            assert (score_first == (search_slot & (slot_cycle >= 6'd2) & (slot_cycle <= 6'd17))) else $error("memc_search: stage 1 decode");
            assert (score_second == (search_slot & (slot_cycle >= 6'd3) & (slot_cycle <= 6'd18))) else $error("memc_search: stage 2 decode");
            assert (score_half == (search_slot & (slot_cycle >= 6'd4) & (slot_cycle <= 6'd18) & ~slot_cycle[0])) else $error("memc_search: half decode");
            assert (score_total == (search_slot & (slot_cycle >= 6'd5) & (slot_cycle <= 6'd19) & slot_cycle[0])) else $error("memc_search: total decode");
            assert (score_choice == (search_slot & (slot_cycle >= 6'd6) & (slot_cycle <= 6'd20) & ~slot_cycle[0])) else $error("memc_search: winner decode");
            if (buffer_write | buffer_read)
                assert (buffer_row == slot_cycle[2:0] + 3'd2 && buffer_first == (slot_cycle == 6'd22 || slot_cycle == 6'd30)) else $error("memc_search: block buffer row");
            if (|shadow_load)
                assert (beat_rows == (slot_cycle <= 6'd23)) else $error("memc_search: shadow source");
            if (candidate_read)
                assert (command_index == (slot_end ? 3'd0 : command_step[3:1]) && command_half == (~slot_end & command_step[0])) else $error("memc_search: command index");
            if (score_first)
                assert (upper_half == slot_cycle[0]) else $error("memc_search: block half");
            if (score_choice)
                assert (choice_index == choice_step[3:1] && choice_first == (choice_index == 3'd0) &&
                        penalised == (choice_index == 3'd4 || choice_index == 3'd6 || choice_index == 3'd7)) else $error("memc_search: winner index");
        end
    end

endmodule
