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
    // Lane stage 1 runs at cycle 30, and at 31 for the second pass; the
    // passes are one cycle apart through every stage.
    function [5:0] ahead(input [5:0] cycle);
        begin
            ahead = (cycle == 6'd0) ? 6'd44 : cycle - 6'd1;
        end
    endfunction

    wire       slot_end   = slot_cycle == 6'd44;
    wire [5:0] step_next  = slot_cycle - ahead(6'd21);
    wire       two_passes = PASSES == 2;

    // patch loads at cycles 24 to 29
    reg [5:0] patch_next;
    integer   patch_index;

    always @* begin
        for (patch_index = 0; patch_index < 6; patch_index = patch_index + 1)
            patch_next[patch_index] = search_slot & (slot_cycle == ahead(6'd24 + patch_index[5:0]));
    end

    wire [16:0] decode_next = {
        slot_end & (lead_in | next_block_valid),
        search_slot & (slot_cycle == ahead(6'd21)),
        search_slot & (slot_cycle >= ahead(6'd21)) & (slot_cycle <= ahead(6'd26)),
        step_next[2:0],
        patch_next,
        search_slot & (slot_cycle == ahead(6'd30)),
        search_slot & ((slot_cycle == ahead(6'd33)) | (two_passes & (slot_cycle == ahead(6'd34)))),
        search_slot & ((slot_cycle == ahead(6'd34)) | (two_passes & (slot_cycle == ahead(6'd35)))),
        two_passes & (slot_cycle == ahead(6'd34)),
        search_slot & (slot_cycle == ahead(6'd37))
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

    // Cycles 21 to 26 read three groups of four lines, each first for the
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

    // Rows of group g arrive at cycle 24+2g (left column) and 25+2g.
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

    // The lane strobes come from the slot decode of the previous cycle like
    // every other decode. Each lane has its own pass flop behind its own
    // clock gate, so the wide pass select stays inside the lane.
    wire first_next  = (slot_cycle == ahead(6'd30)) | (two_passes & (slot_cycle == ahead(6'd31)));
    wire second_next = (slot_cycle == ahead(6'd31)) | (two_passes & (slot_cycle == ahead(6'd32)));
    wire third_next  = (slot_cycle == ahead(6'd32)) | (two_passes & (slot_cycle == ahead(6'd33)));
    wire pass_next   = search_slot & two_passes & (slot_cycle == ahead(6'd31));

    wire [2:0] strobes;

    memc_gated_reg #(.WIDTH(3), .HAS_RESET(1)) u_strobes (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({3{search_slot}} & {third_next, second_next, first_next}),
        .q       (strobes)
    );

    wire [2:0]              stage_load = {3{enable}} & strobes;
    wire [REFINE_LANES-1:0] lane_pass;

    wire [14*REFINE_LANES-1:0] lane_sads;

    genvar lane;
    generate
        for (lane = 0; lane < REFINE_LANES; lane = lane + 1) begin : g_lane
            memc_gated_reg #(.WIDTH(1), .HAS_RESET(1)) u_pass (
                .clk     (clk),
                .load    (enable),
                .rst     (rst),
                .scan_en (scan_en),
                .d       (pass_next),
                .q       (lane_pass[lane])
            );

            memc_sad_lane #(
                .FIRST_NEIGHBOUR  (lane),
                .SECOND_NEIGHBOUR ((PASSES == 2) ? lane + 4 : lane)
            ) u_lane (
                .clk        (clk),
                .rst        (rst),
                .scan_en    (scan_en),
                .stage_load (stage_load),
                .pass       (lane_pass[lane]),
                .patch      (patch),
                .block      (block),
                .sad        (lane_sads[14*lane +: 14])
            );
        end
    endgenerate

    // set when stage 1 of the last pass loads, cleared at the slot start
    wire lanes_took = strobes[0] & ((PASSES == 1) | lane_pass[0]);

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

    // Entries are {scored, neighbour[2:0], sad[13:0]}. The lower neighbour
    // index goes first and keeps a tie.
    function [17:0] pick(input [17:0] first, input [17:0] second);
        begin
            if (second[17] & (~first[17] | (second[13:0] < first[13:0])))
                pick = second;
            else
                pick = first;
        end
    endfunction

    wire [2:0] index_base = second_pass ? 3'd4 : 3'd0;

    wire [18*REFINE_LANES-1:0] entries;

    generate
        for (lane = 0; lane < REFINE_LANES; lane = lane + 1) begin : g_entry
            wire [2:0] index = index_base + lane;

            assign entries[18*lane +: 18] = {scored[index], index, lane_sads[14*lane +: 14]};
        end
    endgenerate

    wire [35:0] halves_next;

    generate
        if (REFINE_LANES == 8) begin : g_merge_8
            assign halves_next[17:0]  = pick(pick(entries[0 +: 18], entries[18 +: 18]),
                                             pick(entries[36 +: 18], entries[54 +: 18]));
            assign halves_next[35:18] = pick(pick(entries[72 +: 18], entries[90 +: 18]),
                                             pick(entries[108 +: 18], entries[126 +: 18]));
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

    // The winner starts as the best entry and wins every tie.
    wire [17:0] contender = pick(halves[17:0], halves[35:18]);

    wire [13:0] best_sad;
    wire [2:0]  best_neighbour;
    wire        best_moved;

    // The compare selects the data, so it stays off the clock-gate enable.
    wire        improve    = contender[17] & (contender[13:0] < best_sad);
    wire [17:0] best_kept  = {best_moved, best_neighbour, best_sad};
    wire [17:0] best_next  = best_start ? {1'b0, 3'd0, winner_sad} : improve ? contender : best_kept;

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
    wire [5:0] read_step = slot_cycle - 6'd21;

    always @(posedge clk) begin
        if (!rst && enable) begin
            assert (slot_start == (search_slot & (slot_cycle == 6'd0))) else $error("memc_refine: slot start decode");
            assert (scored_load == (search_slot & (slot_cycle == 6'd21))) else $error("memc_refine: scored decode");
            assert (read_cycle == (search_slot & (slot_cycle >= 6'd21) & (slot_cycle <= 6'd26))) else $error("memc_refine: patch read decode");
            assert (patch_load == ({6{search_slot}} & (6'd1 << (slot_cycle - 6'd24)) & {6{slot_cycle >= 6'd24}})) else $error("memc_refine: patch decode");
            assert (best_start == (search_slot & (slot_cycle == 6'd30))) else $error("memc_refine: best start decode");
            assert (merge_stage == (search_slot & ((slot_cycle == 6'd33) | (two_passes & (slot_cycle == 6'd34))))) else $error("memc_refine: merge decode");
            assert (choice_stage == (search_slot & ((slot_cycle == 6'd34) | (two_passes & (slot_cycle == 6'd35))))) else $error("memc_refine: choice decode");
            assert (final_load == (search_slot & (slot_cycle == 6'd37))) else $error("memc_refine: final decode");
            assert (strobes[0] == (search_slot & ((slot_cycle == 6'd30) | (two_passes & (slot_cycle == 6'd31))))) else $error("memc_refine: lane strobe");
            assert (lane_pass == {REFINE_LANES{search_slot & two_passes & (slot_cycle == 6'd31)}}) else $error("memc_refine: lane pass");
            if (read_cycle)
                assert (read_group == read_step[2:1] && read_right == read_step[0]) else $error("memc_refine: patch read group");
            if (merge_stage)
                assert (second_pass == (two_passes & (slot_cycle == 6'd34))) else $error("memc_refine: pass index");
        end
    end

endmodule
