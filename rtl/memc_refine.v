// ----------------------------------------------------------------------
// memc_refine.v   Half-pel refinement and final choice
// ----------------------------------------------------------------------

module memc_refine #(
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
    input  wire [17:0]  winner,
    input  wire [13:0]  winner_sad,
    input  wire [5:0]   x_min,
    input  wire [5:0]   x_max,
    input  wire [4:0]   y_min,
    input  wire [4:0]   y_max,
    input  wire [319:0] rows,
    input  wire [511:0] block,
    output wire         patch_read,
    output wire [3:0]   patch_rows,
    output wire [2:0]   patch_word,
    output wire [3:0]   patch_offset,
    output wire [4:0]   patch_line,
    output wire         block_taken,
    output wire [15:0]  final_vector,
    output wire [13:0]  final_sad
);

    // REFINE_LANES is 8 (one pass) or 4 (two passes)
    localparam PASSES = 8 / REFINE_LANES;

    // winner fields as in the candidate list
    wire [5:0] winner_x      = winner[5:0];
    wire [4:0] winner_y      = winner[10:6];
    wire [2:0] winner_word   = winner[13:11];
    wire [3:0] winner_offset = winner[17:14];

    // ==================================================================
    // Slot decode
    // ==================================================================

    // Decodes are taken one enabled cycle early and registered, as in
    // memc_search; the search flag of the next slot is known at t = 44.
    // The lane samples load at cycle 31, and at 32 for the second pass;
    // the passes are one cycle apart through every stage.
    function [5:0] ahead(input [5:0] cycle);
        begin
            ahead = (cycle == 6'd0) ? 6'd44 : cycle - 6'd1;
        end
    endfunction

    wire       slot_end   = slot_cycle == 6'd44;
    wire [5:0] step_next  = slot_cycle - ahead(6'd22);
    wire       two_passes = PASSES == 2;

    // patch loads at cycles 25 to 30
    reg [5:0] patch_next;
    integer   patch_index;

    always @* begin
        for (patch_index = 0; patch_index < 6; patch_index = patch_index + 1)
            patch_next[patch_index] = search_slot & (slot_cycle == ahead(6'd25 + patch_index[5:0]));
    end

    wire [16:0] decode_next = {
        slot_end & (lead_in | next_block_valid),
        search_slot & (slot_cycle == ahead(6'd22)),
        search_slot & (slot_cycle >= ahead(6'd22)) & (slot_cycle <= ahead(6'd27)),
        step_next[2:0],
        patch_next,
        search_slot & (slot_cycle == ahead(6'd31)),
        search_slot & ((slot_cycle == ahead(6'd35)) | (two_passes & (slot_cycle == ahead(6'd36)))),
        search_slot & ((slot_cycle == ahead(6'd36)) | (two_passes & (slot_cycle == ahead(6'd37)))),
        two_passes & (slot_cycle == ahead(6'd36)),
        search_slot & (slot_cycle == ahead(6'd38))
    };

    wire       slot_start;
    wire       scored_load;
    wire       read_cycle;
    wire [1:0] read_group;
    wire       read_right;
    wire [5:0] patch_load;
    wire       best_start;
    wire       merge_stage;
    wire       choice_stage;
    wire       second_pass;
    wire       final_load;

    memc_gated_reg #(.WIDTH(17), .HAS_RESET(1)) u_slot_decode (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (decode_next),
        .q       ({slot_start, scored_load, read_cycle, read_group, read_right, patch_load,
                   best_start, merge_stage, choice_stage, second_pass, final_load})
    );

    // ==================================================================
    // Patch reads
    // ==================================================================

    // Cycles 22 to 27 read three groups of four lines, each first for the
    // left column, then for columns 1 to 9. The left column needs its own
    // word only when x0 is a multiple of 8 and the left neighbours count.
    wire       need_left  = (winner_offset == 4'd0) & (winner_x != x_min);
    wire [3:0] group_rows = (read_group == 2'd2) ? 4'b0011 : 4'b1111;

    assign patch_read   = read_cycle;
    assign patch_rows   = (read_right | need_left) ? group_rows : 4'b0000;
    assign patch_word   = read_right ? winner_word : winner_word - 3'd1;
    assign patch_offset = read_right ? winner_offset : 4'd8;
    assign patch_line   = winner_y + 5'd11 + {1'b0, read_group, 2'b00};

    // ==================================================================
    // Patch register
    // ==================================================================

    // Rows of group g arrive at cycle 25+2g (left column) and 26+2g.
    wire [799:0] patch;

    genvar line;
    generate
        for (line = 0; line < 10; line = line + 1) begin : g_line
            localparam integer LEFT_STEP  = 2 * (line / 4);
            localparam integer RIGHT_STEP = LEFT_STEP + 1;

            wire [79:0] span = rows[80*(line % 4) +: 80];

            wire left_load  = enable & (need_left ? patch_load[LEFT_STEP] : patch_load[RIGHT_STEP]);
            wire right_load = enable & patch_load[RIGHT_STEP];

            memc_gated_reg #(.WIDTH(8)) u_left (
                .clk     (clk),
                .load    (left_load),
                .rst     (rst),
                .scan_en (scan_en),
                .d       (span[7:0]),
                .q       (patch[80*line +: 8])
            );

            memc_gated_reg #(.WIDTH(72)) u_right (
                .clk     (clk),
                .load    (right_load),
                .rst     (rst),
                .scan_en (scan_en),
                .d       (span[79:8]),
                .q       (patch[80*line+8 +: 72])
            );
        end
    endgenerate

    // ==================================================================
    // Neighbours in range and frame
    // ==================================================================

    wire left_free  = $signed(winner_x) > $signed(x_min);
    wire right_free = $signed(winner_x) < $signed(x_max);
    wire upper_free = $signed(winner_y) > $signed(y_min);
    wire lower_free = $signed(winner_y) < $signed(y_max);

    wire [7:0] scored_next = {
        right_free & lower_free,
        lower_free,
        left_free & lower_free,
        right_free,
        left_free,
        right_free & upper_free,
        upper_free,
        left_free & upper_free
    };

    wire [7:0] scored;

    memc_gated_reg #(.WIDTH(8)) u_scored (
        .clk     (clk),
        .load    (enable & scored_load),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (scored_next),
        .q       (scored)
    );

    // ==================================================================
    // Lanes
    // ==================================================================

    // Lane stage k of pass p loads at cycle 31+k+p. The strobes shift
    // along from the last patch load, so they take no slot-cycle compare.
    wire [3:0] strobes;
    wire       samples_next = patch_load[5] | (two_passes & strobes[0] & ~strobes[1]);

    memc_gated_reg #(.WIDTH(4), .HAS_RESET(1)) u_strobes (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({strobes[2:0], samples_next}),
        .q       (strobes)
    );

    wire [3:0]                 stage_load = {4{enable}} & strobes;
    wire [8*REFINE_LANES-1:0]  pass_copies;
    wire [14*REFINE_LANES-1:0] lane_sads;

    // Each lane has eight pass flops, one per sample row, behind the
    // lane's own clock gate, so the pass select stays short. Every copy
    // clears itself, which keeps synthesis from merging the copies.
    genvar lane;
    generate
        for (lane = 0; lane < REFINE_LANES; lane = lane + 1) begin : g_lane
            wire [7:0] pass;

            memc_gated_reg #(.WIDTH(8), .HAS_RESET(1)) u_pass (
                .clk     (clk),
                .load    (enable),
                .rst     (rst),
                .scan_en (scan_en),
                .d       ({8{two_passes & strobes[0]}} & ~pass),
                .q       (pass)
            );

            assign pass_copies[8*lane +: 8] = pass;

            memc_sad_lane #(
                .FIRST_NEIGHBOUR  (lane),
                .SECOND_NEIGHBOUR ((PASSES == 2) ? lane + 4 : lane)
            ) u_lane (
                .clk        (clk),
                .rst        (rst),
                .scan_en    (scan_en),
                .stage_load (stage_load),
                .pass       (pass),
                .patch      (patch),
                .block      (block),
                .sad        (lane_sads[14*lane +: 14])
            );
        end
    endgenerate

    // Set when the differences of the last pass load, which is the last
    // use of the current block; cleared at the slot start.
    wire lanes_took = strobes[1] & ~strobes[0];

    memc_gated_reg #(.WIDTH(1), .HAS_RESET(1)) u_block_taken (
        .clk     (clk),
        .load    (enable & (slot_start | lanes_took)),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (lanes_took),
        .q       (block_taken)
    );

    // ==================================================================
    // Final choice
    // ==================================================================

    // Entries are {key, neighbour[2:0]} with the key {~scored, sad}, so an
    // unscored neighbour loses every compare against a scored one. The
    // lower neighbour index goes first and keeps a tie.
    wire [2:0] index_base = second_pass ? 3'd4 : 3'd0;

    wire [18*REFINE_LANES-1:0] entries;

    generate
        for (lane = 0; lane < REFINE_LANES; lane = lane + 1) begin : g_entry
            wire [2:0] index = index_base + lane;

            assign entries[18*lane +: 18] = {~scored[index], lane_sads[14*lane +: 14], index};
        end
    endgenerate

    function [17:0] pick(input [17:0] first, input [17:0] second);
        begin
            pick = (second[17:3] < first[17:3]) ? second : first;
        end
    endfunction

    // The best of four takes all six compares side by side.
    function [17:0] pick_four(input [71:0] four);
        reg [3:0] wins;
        integer   one;
        integer   other;
        begin
            for (one = 0; one < 4; one = one + 1) begin
                wins[one] = 1'b1;
                for (other = 0; other < 4; other = other + 1) begin
                    if (other < one)
                        wins[one] = wins[one] & (four[18*one+3 +: 15] < four[18*other+3 +: 15]);
                    else if (other > one)
                        wins[one] = wins[one] & ~(four[18*other+3 +: 15] < four[18*one+3 +: 15]);
                end
            end
            pick_four = ({18{wins[0]}} & four[0 +: 18]) | ({18{wins[1]}} & four[18 +: 18]) |
                        ({18{wins[2]}} & four[36 +: 18]) | ({18{wins[3]}} & four[54 +: 18]);
        end
    endfunction

    wire [35:0] halves_next;

    generate
        if (REFINE_LANES == 8) begin : g_merge_8
            assign halves_next[17:0]  = pick_four(entries[0 +: 72]);
            assign halves_next[35:18] = pick_four(entries[72 +: 72]);
        end else begin : g_merge_4
            assign halves_next[17:0]  = pick(entries[0 +: 18], entries[18 +: 18]);
            assign halves_next[35:18] = pick(entries[36 +: 18], entries[54 +: 18]);
        end
    endgenerate

    wire [35:0] halves;

    memc_gated_reg #(.WIDTH(36)) u_halves (
        .clk     (clk),
        .load    (enable & merge_stage),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (halves_next),
        .q       (halves)
    );

    // The kept entry and both halves are compared side by side. The kept
    // entry starts as the search winner and wins every tie.
    wire [13:0] best_sad;
    wire [2:0]  best_neighbour;
    wire        best_moved;

    wire [14:0] lower_key  = halves[17:3];
    wire [14:0] upper_key  = halves[35:21];
    wire [14:0] best_key   = {1'b0, best_sad};
    wire        upper_wins = upper_key < lower_key;
    wire        take_lower = (lower_key < best_key) & ~upper_wins;
    wire        take_upper = (upper_key < best_key) & upper_wins;

    // The compares select the data, so they stay off the clock-gate enable.
    wire [17:0] best_kept = {best_moved, best_neighbour, best_sad};
    wire [17:0] best_next = best_start ? {1'b0, 3'd0, winner_sad} :
                            take_lower ? {1'b1, halves[2:0], halves[16:3]} :
                            take_upper ? {1'b1, halves[20:18], halves[34:21]} : best_kept;

    memc_gated_reg #(.WIDTH(18)) u_best (
        .clk     (clk),
        .load    (enable & (best_start | choice_stage)),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (best_next),
        .q       ({best_moved, best_neighbour, best_sad})
    );

    // ==================================================================
    // Final vector
    // ==================================================================

    wire [1:0] step_x = ~best_moved ? 2'b00 :
                        (best_neighbour == 3'd1 || best_neighbour == 3'd6) ? 2'b00 :
                        (best_neighbour == 3'd2 || best_neighbour == 3'd4 || best_neighbour == 3'd7) ? 2'b01 : 2'b11;
    wire [1:0] step_y = ~best_moved ? 2'b00 :
                        (best_neighbour <= 3'd2) ? 2'b11 :
                        (best_neighbour <= 3'd4) ? 2'b00 : 2'b01;

    wire [7:0] vector_x = {winner_x[5], winner_x, 1'b0} + {{6{step_x[1]}}, step_x};
    wire [7:0] vector_y = {{2{winner_y[4]}}, winner_y, 1'b0} + {{6{step_y[1]}}, step_y};

    memc_gated_reg #(.WIDTH(30), .HAS_RESET(1)) u_final (
        .clk     (clk),
        .load    (enable & final_load),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({best_sad, vector_y, vector_x}),
        .q       ({final_sad, final_vector})
    );

    // ==================================================================
    // Checks
    // ==================================================================

    // registered decodes against the slot signals of their own cycle
    wire [5:0] read_step  = slot_cycle - 6'd22;
    wire       first_due  = search_slot & ((slot_cycle == 6'd31) | (two_passes & (slot_cycle == 6'd32)));
    wire       second_due = search_slot & ((slot_cycle == 6'd32) | (two_passes & (slot_cycle == 6'd33)));
    wire       third_due  = search_slot & ((slot_cycle == 6'd33) | (two_passes & (slot_cycle == 6'd34)));
    wire       fourth_due = search_slot & ((slot_cycle == 6'd34) | (two_passes & (slot_cycle == 6'd35)));
    wire       last_due   = search_slot & (slot_cycle == (two_passes ? 6'd33 : 6'd32));

    always @(posedge clk) begin
        if (!rst && enable) begin
            assert (slot_start == (search_slot & (slot_cycle == 6'd0))) else $error("memc_refine: slot start decode");
            assert (scored_load == (search_slot & (slot_cycle == 6'd22))) else $error("memc_refine: scored decode");
            assert (read_cycle == (search_slot & (slot_cycle >= 6'd22) & (slot_cycle <= 6'd27))) else $error("memc_refine: patch read decode");
            assert (patch_load == ({6{search_slot}} & (6'd1 << (slot_cycle - 6'd25)) & {6{slot_cycle >= 6'd25}})) else $error("memc_refine: patch decode");
            assert (best_start == (search_slot & (slot_cycle == 6'd31))) else $error("memc_refine: best start decode");
            assert (merge_stage == (search_slot & ((slot_cycle == 6'd35) | (two_passes & (slot_cycle == 6'd36))))) else $error("memc_refine: merge decode");
            assert (choice_stage == (search_slot & ((slot_cycle == 6'd36) | (two_passes & (slot_cycle == 6'd37))))) else $error("memc_refine: choice decode");
            assert (final_load == (search_slot & (slot_cycle == 6'd38))) else $error("memc_refine: final decode");
            assert (strobes == {fourth_due, third_due, second_due, first_due}) else $error("memc_refine: lane strobes");
            assert (pass_copies == {8*REFINE_LANES{search_slot & two_passes & (slot_cycle == 6'd32)}}) else $error("memc_refine: lane pass");
            assert (lanes_took == last_due) else $error("memc_refine: block taken at the last differences");
            if (read_cycle)
                assert (read_group == read_step[2:1] && read_right == read_step[0]) else $error("memc_refine: patch read group");
            if (merge_stage)
                assert (second_pass == (two_passes & (slot_cycle == 6'd36))) else $error("memc_refine: pass index");
        end
    end

endmodule
