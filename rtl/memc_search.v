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
    wire       beat_rows;
    wire [7:0] shadow_load;
    wire       block_swap;

    memc_gated_reg #(.WIDTH(16), .HAS_RESET(1)) u_block_decode (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({lead_next, row_next[2:0], write_next, read_next, beat_next, shadow_next, swap_next}),
        .q       ({lead_seen, buffer_row, buffer_write, buffer_read, beat_rows, shadow_load, block_swap})
    );

    // Candidate c, half h is read at cycle 2c+h, so its command goes out
    // at 2c+h-1 (cycles 0 to 14); candidate 0 of the next block goes out
    // at cycle 44. The command of cycle 0 is decoded at t = 44.
    wire command_start  = slot_end & next_search;
    wire candidate_next = swap_next | command_start | (search_slot & (slot_cycle <= ahead(6'd14)));

    wire candidate_read;

    memc_gated_reg #(.WIDTH(1), .HAS_RESET(1)) u_command_decode (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (candidate_next),
        .q       (candidate_read)
    );

    // The rows of candidate c, half h are in the window at cycle 2c+h+2
    // and pass the differences and two sum stages. The half sum of h = 0
    // is held at 2c+5, the candidate sum and score load at 2c+6, and the
    // winner takes candidate c at 2c+7.
    wire [5:0] half_step   = slot_cycle - ahead(6'd5);
    wire [5:0] choice_step = slot_cycle - ahead(6'd7);
    wire [2:0] half_index  = half_step[3:1];
    wire [2:0] taken_next  = choice_step[3:1];
    wire       odd_next    = ~slot_cycle[0];

    wire [10:0] score_next = {
        search_slot & (slot_cycle >= ahead(6'd2)) & (slot_cycle <= ahead(6'd17)),
        search_slot & (slot_cycle >= ahead(6'd3)) & (slot_cycle <= ahead(6'd18)),
        search_slot & (slot_cycle >= ahead(6'd4)) & (slot_cycle <= ahead(6'd19)),
        search_slot & (slot_cycle >= ahead(6'd5)) & (slot_cycle <= ahead(6'd19)) & odd_next,
        search_slot & (slot_cycle >= ahead(6'd6)) & (slot_cycle <= ahead(6'd20)) & ~odd_next,
        search_slot & (slot_cycle >= ahead(6'd7)) & (slot_cycle <= ahead(6'd21)) & odd_next,
        (half_index == 3'd4) | (half_index == 3'd6) | (half_index == 3'd7),
        taken_next == 3'd0,
        taken_next
    };

    wire       score_first;
    wire       score_second;
    wire       score_third;
    wire       score_half;
    wire       score_total;
    wire       score_choice;
    wire       penalised;
    wire       choice_first;
    wire [2:0] choice_index;

    memc_gated_reg #(.WIDTH(11), .HAS_RESET(1)) u_score_decode (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (score_next),
        .q       ({score_first, score_second, score_third, score_half, score_total, score_choice,
                   penalised, choice_first, choice_index})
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
    wire [63:0]  buffer_wdata;

    // Row r is written from a one-hot select decoded at 21+r. Each 16-bit
    // slice of the write data has its own copy of the select, so no
    // select net fans out across the 64 data pins.
    wire [7:0] write_select_next;

    genvar select;
    generate
        for (select = 0; select < 8; select = select + 1) begin : g_write_select
            assign write_select_next[select] = slot_cycle == ahead(6'd22 + select);
        end
    endgenerate

    genvar slice;
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : g_write_slice
            wire [7:0] write_select;

            memc_gated_reg #(.WIDTH(8), .HAS_RESET(1)) u_write_select (
                .clk     (clk),
                .load    (enable),
                .rst     (rst),
                .scan_en (scan_en),
                .d       (write_select_next),
                .q       (write_select)
            );

            reg [15:0] slice_data;
            integer    source;

            always @* begin
                slice_data = {16{write_select[0]}} & beat_data[16*slice +: 16];
                for (source = 1; source < 8; source = source + 1)
                    slice_data = slice_data | ({16{write_select[source]}} & shadow_block[64*source + 16*slice +: 16]);
            end

            assign buffer_wdata[16*slice +: 16] = slice_data;
        end
    endgenerate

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

    always @(posedge clk) begin
        if (!rst && enable)
            assert (!(buffer_write && buffer_read)) else $error("memc_search: block buffer read and write on one edge");
    end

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

    // The candidate fields of a command are selected one cycle ahead, so
    // the read address starts from a register. Their index and half are
    // decoded at t-2 for command cycle t: 2c+h is t+3 from t = 0 and t-42
    // from t = 42 to 44.
    wire [3:0] upcoming_step = (slot_cycle >= 6'd42) ? slot_cycle[3:0] - 4'd10 : slot_cycle[3:0] + 4'd3;

    wire [2:0] upcoming_index;
    wire       upcoming_half;

    memc_gated_reg #(.WIDTH(4), .HAS_RESET(1)) u_upcoming (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (upcoming_step),
        .q       ({upcoming_index, upcoming_half})
    );

    wire [11:0] upcoming_fields = candidates[18*upcoming_index+6 +: 12];
    wire [4:0]  upcoming_line   = upcoming_fields[4:0] + 5'd12 + {2'b00, upcoming_half, 2'b00};

    wire [3:0] command_offset;
    wire [2:0] command_word;
    wire [4:0] command_line;

    memc_gated_reg #(.WIDTH(12), .HAS_RESET(1)) u_command_fields (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({upcoming_fields[11:5], upcoming_line}),
        .q       ({command_offset, command_word, command_line})
    );

    wire       patch_read;
    wire [3:0] patch_rows;
    wire [2:0] patch_word;
    wire [3:0] patch_offset;
    wire [4:0] patch_line;

    wire [3:0] read_rows   = patch_read ? patch_rows : candidate_read ? 4'b1111 : 4'b0000;
    wire [2:0] read_word   = patch_read ? patch_word : command_word;
    wire [3:0] read_offset = patch_read ? patch_offset : command_offset;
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

    function [7:0] absolute_difference(input [7:0] first, input [7:0] second);
        reg [8:0] delta;
        begin
            delta = {1'b0, first} - {1'b0, second};
            absolute_difference = delta[8] ? 8'd0 - delta[7:0] : delta[7:0];
        end
    endfunction

    // Differences of the 32 pixels of a half. Each line has its own copy
    // of the half select, which would otherwise fan out to 256 muxes.
    wire [255:0] differences_next;

    genvar line;
    genvar column;
    generate
        for (line = 0; line < 4; line = line + 1) begin : g_line
            wire upper_half;

            memc_gated_reg #(.WIDTH(1), .HAS_RESET(1)) u_half_select (
                .clk     (clk),
                .load    (enable),
                .rst     (rst),
                .scan_en (scan_en),
                .d       (odd_next),
                .q       (upper_half)
            );

            wire [63:0] block_row = upper_half ? current_block[256 + 64*line +: 64] : current_block[64*line +: 64];

            for (column = 0; column < 8; column = column + 1) begin : g_column
                assign differences_next[64*line + 8*column +: 8] = absolute_difference(window_rows[80*line + 8*(column+1) +: 8],
                                                                                      block_row[8*column +: 8]);
            end
        end
    endgenerate

    wire [255:0] differences;

    memc_gated_reg #(.WIDTH(256)) u_differences (
        .clk     (clk),
        .load    (enable & score_first),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (differences_next),
        .q       (differences)
    );

    // sums of four pixels
    wire [79:0] quad_sums;

    genvar quad;
    generate
        for (quad = 0; quad < 8; quad = quad + 1) begin : g_quad
            memc_sum_tree #(.LEVELS(2), .WIDTH(8)) u_tree (
                .terms   (differences[32*quad +: 32]),
                .carries (3'd0),
                .sum     (quad_sums[10*quad +: 10])
            );
        end
    endgenerate

    wire [79:0] stage_1;

    memc_gated_reg #(.WIDTH(80)) u_stage_1 (
        .clk     (clk),
        .load    (enable & score_second),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (quad_sums),
        .q       (stage_1)
    );

    // sums of lines 0 and 1, lines 2 and 3
    wire [23:0] group_sums;

    memc_sum_tree #(.LEVELS(2), .WIDTH(10)) u_tree_low (
        .terms   (stage_1[39:0]),
        .carries (3'd0),
        .sum     (group_sums[11:0])
    );

    memc_sum_tree #(.LEVELS(2), .WIDTH(10)) u_tree_high (
        .terms   (stage_1[79:40]),
        .carries (3'd0),
        .sum     (group_sums[23:12])
    );

    wire [23:0] stage_2;

    memc_gated_reg #(.WIDTH(24)) u_stage_2 (
        .clk     (clk),
        .load    (enable & score_third),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (group_sums),
        .q       (stage_2)
    );

    // The first half is held with and without the penalty, so the score
    // is a plain sum and the winner compare starts from a register.
    wire [12:0] half_next    = {1'b0, stage_2[11:0]} + {1'b0, stage_2[23:12]};
    wire [13:0] penalty_next = {1'b0, half_next} + (penalised ? {4'd0, penalty} : 14'd0);

    wire [12:0] half_sum;
    wire [13:0] half_score;

    memc_gated_reg #(.WIDTH(27)) u_half (
        .clk     (clk),
        .load    (enable & score_half),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({penalty_next, half_next}),
        .q       ({half_score, half_sum})
    );

    wire [13:0] candidate_sum;
    wire [14:0] score;

    memc_gated_reg #(.WIDTH(29)) u_candidate_sum (
        .clk     (clk),
        .load    (enable & score_total),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({{1'b0, half_score} + {2'b00, half_next}, {1'b0, half_sum} + {1'b0, half_next}}),
        .q       ({score, candidate_sum})
    );

    // ==================================================================
    // Winner
    // ==================================================================

    // Candidates 4, 6 and 7 carry the penalty; a tie keeps the lower index.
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

    wire [3:0]  command_step   = slot_end ? 4'd0 : slot_cycle[3:0] + 4'd1;
    wire [11:0] command_source = candidates[18*command_step[3:1]+6 +: 12];
    wire [4:0]  command_due    = command_source[4:0] + 5'd12 + {2'b00, command_step[0], 2'b00};
    wire [5:0]  half_due       = slot_cycle - 6'd5;
    wire [5:0]  choice_due     = slot_cycle - 6'd7;
    wire [7:0]  select_due     = (slot_cycle >= 6'd22 && slot_cycle <= 6'd29) ? 8'd1 << (slot_cycle - 6'd22) : 8'd0;
    wire [3:0]  half_selects   = {g_line[3].upper_half, g_line[2].upper_half, g_line[1].upper_half, g_line[0].upper_half};
    wire [31:0] write_selects  = {g_write_slice[3].write_select, g_write_slice[2].write_select,
                                  g_write_slice[1].write_select, g_write_slice[0].write_select};

    always @(posedge clk) begin
        if (!rst && enable) begin
            assert (lead_seen == lead_in || slot_cycle == 6'd1) else $error("memc_search: lead-in flag");
            assert (block_swap == (next_search & slot_end)) else $error("memc_search: block swap decode");
            assert ((buffer_write | buffer_read) == buffer_due) else $error("memc_search: block buffer decode");
            assert (buffer_write == (buffer_due & (slot_cycle <= 6'd29))) else $error("memc_search: block buffer write decode");
            assert ((|shadow_load) == (next_search & rows_due)) else $error("memc_search: shadow decode");
            assert (candidate_read == read_due) else $error("memc_search: command decode");
            assert (score_first == (search_slot & (slot_cycle >= 6'd2) & (slot_cycle <= 6'd17))) else $error("memc_search: difference decode");
            assert (score_second == (search_slot & (slot_cycle >= 6'd3) & (slot_cycle <= 6'd18))) else $error("memc_search: stage 1 decode");
            assert (score_third == (search_slot & (slot_cycle >= 6'd4) & (slot_cycle <= 6'd19))) else $error("memc_search: stage 2 decode");
            assert (score_half == (search_slot & (slot_cycle >= 6'd5) & (slot_cycle <= 6'd19) & slot_cycle[0])) else $error("memc_search: half decode");
            assert (score_total == (search_slot & (slot_cycle >= 6'd6) & (slot_cycle <= 6'd20) & ~slot_cycle[0])) else $error("memc_search: total decode");
            assert (score_choice == (search_slot & (slot_cycle >= 6'd7) & (slot_cycle <= 6'd21) & slot_cycle[0])) else $error("memc_search: winner decode");
            if (buffer_write | buffer_read)
                assert (buffer_row == slot_cycle[2:0] + 3'd2) else $error("memc_search: block buffer row");
            if (buffer_write)
                assert (write_selects == {4{select_due}}) else $error("memc_search: block buffer write select");
            if (|shadow_load)
                assert (beat_rows == (slot_cycle <= 6'd23)) else $error("memc_search: shadow source");
            if (candidate_read)
                assert ({command_offset, command_word} == command_source[11:5] && command_line == command_due) else $error("memc_search: command fields");
            if (score_first)
                assert (half_selects == {4{slot_cycle[0]}}) else $error("memc_search: block half");
            if (score_half)
                assert (penalised == (half_due[3:1] == 3'd4 || half_due[3:1] == 3'd6 || half_due[3:1] == 3'd7)) else $error("memc_search: penalty index");
            if (score_choice)
                assert (choice_index == choice_due[3:1] && choice_first == (choice_index == 3'd0)) else $error("memc_search: winner index");
        end
    end

endmodule
