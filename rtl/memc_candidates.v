// ----------------------------------------------------------------------
// memc_candidates.v   Candidate list, LFSR, rounding and clamping
// ----------------------------------------------------------------------

module memc_candidates (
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
    input  wire [15:0]  seed,
    input  wire [31:0]  candidate_beat,
    input  wire [15:0]  upper_vector,
    input  wire [15:0]  left_vector,
    output wire [143:0] candidates,
    output wire [5:0]   x_min,
    output wire [5:0]   x_max,
    output wire [4:0]   y_min,
    output wire [4:0]   y_max
);

    // Candidate fields: offset[17:14], word[13:11], cy[10:6], cx[5:0].
    // The word counts from b-3, the offset is the pixel inside it (0 to 8).
    // Range fields: right_edge[22], y_max[21:17], y_min[16:12],
    // x_max[11:6], x_min[5:0].

    // ==================================================================
    // Functions
    // ==================================================================

    function [15:0] lfsr_step(input [15:0] state);
        begin
            lfsr_step = (state >> 1) ^ (state[0] ? 16'hB400 : 16'h0000);
        end
    endfunction

    // update table, {uy[3:0], ux[3:0]} in whole pixels
    function [7:0] update_entry(input [3:0] index);
        begin
            case (index)
                4'd0:    update_entry = { 4'sd0,  4'sd1};
                4'd1:    update_entry = { 4'sd0, -4'sd1};
                4'd2:    update_entry = { 4'sd1,  4'sd0};
                4'd3:    update_entry = {-4'sd1,  4'sd0};
                4'd4:    update_entry = { 4'sd0,  4'sd2};
                4'd5:    update_entry = { 4'sd0, -4'sd2};
                4'd6:    update_entry = { 4'sd2,  4'sd0};
                4'd7:    update_entry = {-4'sd2,  4'sd0};
                4'd8:    update_entry = { 4'sd0,  4'sd3};
                4'd9:    update_entry = { 4'sd0, -4'sd3};
                4'd10:   update_entry = { 4'sd1,  4'sd1};
                4'd11:   update_entry = {-4'sd1, -4'sd1};
                4'd12:   update_entry = {-4'sd1,  4'sd1};
                4'd13:   update_entry = { 4'sd1, -4'sd1};
                4'd14:   update_entry = { 4'sd0,  4'sd4};
                default: update_entry = { 4'sd0, -4'sd4};
            endcase
        end
    endfunction

    // Half-pel source rounded to whole pixels, half away from zero, plus
    // the update, {y[7:0], x[7:0]}. The rounding bias is the carry-in of
    // one sum with the doubled update.
    function [15:0] shift_source(input [15:0] source, input [7:0] update);
        reg [8:0] moved_x;
        reg [8:0] moved_y;
        begin
            moved_x = {source[7], source[7:0]} + {{4{update[3]}}, update[3:0], 1'b0} + {8'd0, ~source[7]};
            moved_y = {source[15], source[15:8]} + {{4{update[7]}}, update[7:4], 1'b0} + {8'd0, ~source[15]};
            shift_source = {moved_y[8:1], moved_x[8:1]};
        end
    endfunction

    // The right-edge case is told from the compares, not from the clamped
    // value, so the word and offset are a select of four precomputed pairs.
    function [17:0] clamp_candidate(input [15:0] moved, input [22:0] range);
        reg [7:0] low_x;
        reg [7:0] high_x;
        reg [7:0] low_y;
        reg [7:0] high_y;
        reg       below_x;
        reg       above_x;
        reg       at_high;
        reg [7:0] clamped_x;
        reg [7:0] clamped_y;
        reg [2:0] word;
        reg [3:0] offset;
        begin
            low_x  = {{2{range[5]}}, range[5:0]};
            high_x = {{2{range[11]}}, range[11:6]};
            low_y  = {{3{range[16]}}, range[16:12]};
            high_y = {{3{range[21]}}, range[21:17]};

            below_x = $signed(moved[7:0]) < $signed(low_x);
            above_x = $signed(moved[7:0]) > $signed(high_x);
            at_high = below_x ? (low_x == high_x) : ~($signed(moved[7:0]) < $signed(high_x));

            if (below_x)
                clamped_x = low_x;
            else if (above_x)
                clamped_x = high_x;
            else
                clamped_x = moved[7:0];

            if ($signed(moved[15:8]) < $signed(low_y))
                clamped_y = low_y;
            else if ($signed(moved[15:8]) > $signed(high_y))
                clamped_y = high_y;
            else
                clamped_y = moved[15:8];

            // word BW-1 does not exist: take word BW-2 at offset 8
            if (range[22] && at_high) begin
                word = high_x[5:3] + 3'd2;
                offset = 4'd8;
            end else if (below_x) begin
                word = low_x[5:3] + 3'd3;
                offset = {1'b0, low_x[2:0]};
            end else if (above_x) begin
                word = high_x[5:3] + 3'd3;
                offset = {1'b0, high_x[2:0]};
            end else begin
                word = moved[5:3] + 3'd3;
                offset = {1'b0, moved[2:0]};
            end

            clamp_candidate = {offset, word, clamped_y[4:0], clamped_x[5:0]};
        end
    endfunction

    // ==================================================================
    // Slot decode
    // ==================================================================

    // Decodes are taken one enabled cycle early and registered, as in
    // memc_search. The search flag of the next slot is known at t = 44,
    // and no decode here falls on t = 1 of the lead-in, where the lead-in
    // flag is not yet seen. The LFSR takes the seed from t = 2 of the
    // lead-in on, which leaves the same state at its end.
    function [5:0] ahead(input [5:0] cycle);
        begin
            ahead = (cycle == 6'd0) ? 6'd44 : cycle - 6'd1;
        end
    endfunction

    wire next_search = lead_in | next_block_valid;
    wire slot_end    = slot_cycle == 6'd44;
    wire lead_next   = lead_in & ~slot_end;
    wire upper_next  = search_slot & (slot_cycle == ahead(6'd1));
    wire last_next   = search_slot & (slot_cycle == ahead(6'd2));

    wire [9:0] decode_next = {
        next_search & (slot_cycle == ahead(6'd24)),
        next_search & (slot_cycle == ahead(6'd44)),
        next_search & slot_end,
        upper_next,
        last_next,
        search_slot & (slot_cycle == ahead(6'd3)),
        slot_cycle == ahead(6'd25),
        next_search & (slot_cycle == ahead(6'd25)),
        lead_next | (search_slot & (slot_cycle == ahead(6'd44))),
        lead_next
    };

    wire beat_step;
    wire range_swap;
    wire first_step;
    wire upper_step;
    wire last_step;
    wire last_load;
    wire clamp_next;
    wire beat_load;
    wire lfsr_load;
    wire lead_seen;

    memc_gated_reg #(.WIDTH(10), .HAS_RESET(1)) u_slot_decode (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (decode_next),
        .q       ({beat_step, range_swap, first_step, upper_step, last_step, last_load,
                   clamp_next, beat_load, lfsr_load, lead_seen})
    );

    // ==================================================================
    // Range of the next block
    // ==================================================================

    // The position tests hold for a whole slot, so registered copies are
    // exact from t = 1. The range is taken at t = 24.
    wire [7:0] position_next = {
        search_bx == width_blocks - 9'd1,
        search_by == height_blocks - 8'd1,
        search_by == height_blocks - 8'd2,
        search_by == 8'd0,
        search_bx == 9'd0,
        search_bx == width_blocks - 9'd2,
        search_bx == width_blocks - 9'd3,
        search_bx == width_blocks - 9'd4
    };

    wire last_column;
    wire last_row;
    wire next_last_row;
    wire first_row;
    wire first_column;
    wire margin_0;
    wire margin_1;
    wire margin_2;

    memc_gated_reg #(.WIDTH(8), .HAS_RESET(1)) u_position (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (position_next),
        .q       ({last_column, last_row, next_last_row, first_row, first_column, margin_0, margin_1, margin_2})
    );

    wire next_column_0 = lead_seen | last_column;
    wire next_column_1 = ~lead_seen & first_column;
    wire next_margin_0 = ~lead_seen & margin_0;
    wire next_margin_1 = ~lead_seen & margin_1;
    wire next_margin_2 = ~lead_seen & margin_2;
    wire next_row_first = lead_seen | (last_column ? last_row : first_row);
    wire next_row_last  = ~lead_seen & (last_column ? next_last_row : last_row);

    wire [5:0] next_x_min = next_column_0 ? 6'sd0 : next_column_1 ? -6'sd8 : -6'sd16;
    wire [5:0] next_x_max = next_margin_0 ? 6'sd0 : next_margin_1 ? 6'sd8 : 6'sd16;
    wire [4:0] next_y_min = next_row_first ? 5'sd0 : -5'sd8;
    wire [4:0] next_y_max = next_row_last ? 5'sd0 : 5'sd8;
    wire       next_edge  = next_margin_0 | next_margin_1 | next_margin_2;

    wire [22:0] next_range;
    wire [22:0] range;

    memc_gated_reg #(.WIDTH(23)) u_next_range (
        .clk     (clk),
        .load    (enable & beat_step),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({next_edge, next_y_max, next_y_min, next_x_max, next_x_min}),
        .q       (next_range)
    );

    memc_gated_reg #(.WIDTH(23)) u_range (
        .clk     (clk),
        .load    (enable & range_swap),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (next_range),
        .q       (range)
    );

    assign x_min = range[5:0];
    assign x_max = range[11:6];
    assign y_min = range[16:12];
    assign y_max = range[21:17];

    // ==================================================================
    // LFSR
    // ==================================================================

    wire [15:0] lfsr;
    wire [15:0] lfsr_1 = lfsr_step(lfsr);
    wire [15:0] lfsr_2 = lfsr_step(lfsr_1);
    wire [15:0] lfsr_3 = lfsr_step(lfsr_2);

    memc_gated_reg #(.WIDTH(16), .HAS_RESET(1)) u_lfsr (
        .clk     (clk),
        .load    (enable & lfsr_load),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (lead_seen ? seed : lfsr_3),
        .q       (lfsr)
    );

    // ==================================================================
    // Stage A: rounding and update
    // ==================================================================

    // Unit 0 takes candidates 1, 3 and 4, unit 1 takes 2, 5, 6 and 7.
    wire [15:0] left_source = (x_min == 6'd0) ? 16'd0 : left_vector;

    // The updates of t = 1 and 2 are looked up a cycle ahead; the state
    // holds from t = 0 of a search slot.
    wire [7:0] update_0;
    wire [7:0] update_1;

    memc_gated_reg #(.WIDTH(16), .HAS_RESET(1)) u_update (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({upper_next ? update_entry(lfsr_2[3:0]) : last_next ? update_entry(lfsr_3[3:0]) : 8'd0,
                   upper_next ? update_entry(lfsr_1[3:0]) : 8'd0}),
        .q       ({update_1, update_0})
    );

    // The temporal candidates take no update, so the fill register only
    // passes the rounding and the select.
    wire [31:0] beat_rounded = {shift_source(candidate_beat[31:16], 8'd0), shift_source(candidate_beat[15:0], 8'd0)};
    wire [31:0] vector_moved = {shift_source(left_source, update_1), shift_source(upper_vector, update_0)};
    wire [31:0] moved_next   = beat_step ? beat_rounded : vector_moved;

    wire [31:0] moved;
    wire        moved_load = enable & (beat_step | first_step | upper_step | last_step);

    memc_gated_reg #(.WIDTH(32)) u_moved (
        .clk     (clk),
        .load    (moved_load),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (moved_next),
        .q       (moved)
    );

    // ==================================================================
    // Stage B: clamping
    // ==================================================================

    wire [22:0] clamp_range = clamp_next ? next_range : range;
    wire [17:0] clamped_0   = clamp_candidate(moved[15:0], clamp_range);
    wire [17:0] clamped_1   = clamp_candidate(moved[31:16], clamp_range);
    wire [17:0] zero_vector = clamp_candidate(16'd0, next_range);

    wire [53:0] beat_candidates;
    wire [35:0] first_candidates;
    wire [35:0] second_candidates;
    wire [17:0] last_candidate;

    memc_gated_reg #(.WIDTH(54)) u_beat_candidates (
        .clk     (clk),
        .load    (enable & beat_load),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({clamped_1, clamped_0, zero_vector}),
        .q       (beat_candidates)
    );

    memc_gated_reg #(.WIDTH(36)) u_first_candidates (
        .clk     (clk),
        .load    (enable & upper_step),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({clamped_1, clamped_0}),
        .q       (first_candidates)
    );

    memc_gated_reg #(.WIDTH(36)) u_second_candidates (
        .clk     (clk),
        .load    (enable & last_step),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({clamped_1, clamped_0}),
        .q       (second_candidates)
    );

    memc_gated_reg #(.WIDTH(18)) u_last_candidate (
        .clk     (clk),
        .load    (enable & last_load),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (clamped_1),
        .q       (last_candidate)
    );

    // ==================================================================
    // Candidate list
    // ==================================================================

    assign candidates = {
        last_candidate,
        second_candidates[35:18],
        first_candidates[35:18],
        second_candidates[17:0],
        first_candidates[17:0],
        beat_candidates
    };

    // ==================================================================
    // Checks
    // ==================================================================

    // registered decodes against the slot signals of their own cycle
    wire lead_start = lead_in & (slot_cycle == 6'd1);

    always @(posedge clk) begin
        if (!rst && enable) begin
            assert (beat_step == (next_search & (slot_cycle == 6'd24))) else $error("memc_candidates: beat decode");
            assert (range_swap == (next_search & slot_end)) else $error("memc_candidates: range decode");
            assert (first_step == (search_slot & (slot_cycle == 6'd0))) else $error("memc_candidates: first step decode");
            assert (upper_step == (search_slot & (slot_cycle == 6'd1))) else $error("memc_candidates: upper step decode");
            assert (last_step == (search_slot & (slot_cycle == 6'd2))) else $error("memc_candidates: last step decode");
            assert (last_load == (search_slot & (slot_cycle == 6'd3))) else $error("memc_candidates: last candidate decode");
            assert (beat_load == (next_search & (slot_cycle == 6'd25))) else $error("memc_candidates: beat candidate decode");
            assert ((lfsr_load | lead_start) == (lead_in | (search_slot & slot_end))) else $error("memc_candidates: LFSR decode");
            if (lfsr_load | beat_step)
                assert (lead_seen == lead_in) else $error("memc_candidates: lead-in flag");
            if (lead_in | search_slot)
                assert (clamp_next == (slot_cycle == 6'd25)) else $error("memc_candidates: clamp decode");
            if (upper_step)
                assert (update_0 == update_entry(lfsr_1[3:0]) && update_1 == update_entry(lfsr_2[3:0])) else $error("memc_candidates: upper updates");
            if (last_step)
                assert (update_1 == update_entry(lfsr_3[3:0])) else $error("memc_candidates: last update");
            if (beat_step | first_step)
                assert (update_0 == 8'd0 && update_1 == 8'd0) else $error("memc_candidates: zero update");
        end
    end

endmodule
