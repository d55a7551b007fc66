// ----------------------------------------------------------------------
// memc_sad_lane.v   Half-pel SAD of one neighbour per pass
// ----------------------------------------------------------------------

module memc_sad_lane #(
    parameter FIRST_NEIGHBOUR  = 0,
    parameter SECOND_NEIGHBOUR = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [2:0]   stage_load,
    input  wire         pass,
    input  wire [799:0] patch,
    input  wire [511:0] block,
    output wire [13:0]  sad
);

    // Patch pixel (column c, row r) covers x0-1+c, y0-1+r. The second
    // neighbour is scored when pass is high.

    localparam integer FIRST_X  = (FIRST_NEIGHBOUR == 1 || FIRST_NEIGHBOUR == 6) ? 0 :
                                  (FIRST_NEIGHBOUR == 2 || FIRST_NEIGHBOUR == 4 || FIRST_NEIGHBOUR == 7) ? 1 : -1;
    localparam integer FIRST_Y  = (FIRST_NEIGHBOUR <= 2) ? -1 : (FIRST_NEIGHBOUR <= 4) ? 0 : 1;
    localparam integer SECOND_X = (SECOND_NEIGHBOUR == 1 || SECOND_NEIGHBOUR == 6) ? 0 :
                                  (SECOND_NEIGHBOUR == 2 || SECOND_NEIGHBOUR == 4 || SECOND_NEIGHBOUR == 7) ? 1 : -1;
    localparam integer SECOND_Y = (SECOND_NEIGHBOUR <= 2) ? -1 : (SECOND_NEIGHBOUR <= 4) ? 0 : 1;

    // ==================================================================
    // Row terms
    // ==================================================================

    // Each sample is (row term + row term of line Y+ey) >> 2. A row term
    // is P(X) + P(X+ex) + 1, which is 2*P(X) + 1 for ex = 0, so the +2 of
    // the rounding comes from the two terms.
    wire [809:0] pair_sums;

    genvar r;
    genvar c;
    generate
        for (r = 0; r < 10; r = r + 1) begin : g_pair_row
            for (c = 0; c < 9; c = c + 1) begin : g_pair
                assign pair_sums[(r * 9 + c) * 9 +: 9] = {1'b0, patch[(r * 10 + c) * 8 +: 8]}
                                                        + {1'b0, patch[(r * 10 + c + 1) * 8 +: 8]}
                                                        + 9'd1;
            end
        end
    endgenerate

    // ==================================================================
    // Stage 1: samples and differences
    // ==================================================================

    // |a - s| = (low ^ {8{~carry}}) + carry with {carry, low} = a + ~s.
    // Stage 1 ends at {carry, low}; the inversion is left to stage 2, which
    // keeps the patch-to-lane path short where the broadcast is long.
    wire [575:0] folds;

    genvar i;
    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_row
            for (i = 0; i < 8; i = i + 1) begin : g_column
                localparam integer LINE         = j + 1;
                localparam integer COLUMN       = i + 1;
                localparam integer FIRST_PAIR   = COLUMN + ((FIRST_X < 0) ? -1 : 0);
                localparam integer SECOND_PAIR  = COLUMN + ((SECOND_X < 0) ? -1 : 0);
                localparam integer FIRST_OTHER  = LINE + FIRST_Y;
                localparam integer SECOND_OTHER = LINE + SECOND_Y;

                wire [8:0] first_term;
                wire [8:0] first_other;
                wire [8:0] second_term;
                wire [8:0] second_other;

                if (FIRST_X == 0) begin : g_first_vertical
                    assign first_term  = {patch[(LINE * 10 + COLUMN) * 8 +: 8], 1'b1};
                    assign first_other = {patch[(FIRST_OTHER * 10 + COLUMN) * 8 +: 8], 1'b1};
                end else begin : g_first_pair
                    assign first_term  = pair_sums[(LINE * 9 + FIRST_PAIR) * 9 +: 9];
                    assign first_other = pair_sums[(FIRST_OTHER * 9 + FIRST_PAIR) * 9 +: 9];
                end

                if (SECOND_X == 0) begin : g_second_vertical
                    assign second_term  = {patch[(LINE * 10 + COLUMN) * 8 +: 8], 1'b1};
                    assign second_other = {patch[(SECOND_OTHER * 10 + COLUMN) * 8 +: 8], 1'b1};
                end else begin : g_second_pair
                    assign second_term  = pair_sums[(LINE * 9 + SECOND_PAIR) * 9 +: 9];
                    assign second_other = pair_sums[(SECOND_OTHER * 9 + SECOND_PAIR) * 9 +: 9];
                end

                wire [8:0] term       = pass ? second_term : first_term;
                wire [8:0] other_term = pass ? second_other : first_other;
                wire [7:0] sample;

                // a horizontal step needs no second term
                if (FIRST_Y == 0 && SECOND_Y == 0) begin : g_horizontal
                    assign sample = term[8:1];
                end else begin : g_box
                    wire [9:0] total = {1'b0, term} + {1'b0, other_term};

                    assign sample = total[9:2];
                end

                wire [7:0] current = block[(j * 8 + i) * 8 +: 8];

                assign folds[(j * 8 + i) * 9 +: 9] = {1'b0, current} + {1'b0, ~sample};
            end
        end
    endgenerate

    wire [575:0] stage_1_folds;

    memc_gated_reg #(.WIDTH(576)) u_stage_1 (
        .clk     (clk),
        .load    (stage_load[0]),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (folds),
        .q       (stage_1_folds)
    );

    // ==================================================================
    // Stage 2: eight sums of eight
    // ==================================================================

    // The carries go to the adder trees as carry-ins. The last pixel adds
    // its own, because the trees have one carry-in fewer than pixels.
    wire [511:0] differences;
    wire [62:0]  difference_carries;

    genvar pixel;
    generate
        for (pixel = 0; pixel < 64; pixel = pixel + 1) begin : g_pixel
            wire [7:0] low   = stage_1_folds[9*pixel +: 8];
            wire       carry = stage_1_folds[9*pixel+8];

            if (pixel == 63) begin : g_full
                assign differences[8*pixel +: 8] = (low ^ {8{~carry}}) + {7'd0, carry};
            end else begin : g_fold
                assign differences[8*pixel +: 8] = low ^ {8{~carry}};
                assign difference_carries[pixel] = carry;
            end
        end
    endgenerate

    // Group g takes the carries of its first seven pixels and hands the
    // eighth on to stage 3.
    wire [87:0] partial_sums;
    wire [6:0]  late_carries;

    genvar group;
    generate
        for (group = 0; group < 8; group = group + 1) begin : g_group
            memc_sum_tree #(.LEVELS(3), .WIDTH(8)) u_tree (
                .terms   (differences[64*group +: 64]),
                .carries (difference_carries[8*group +: 7]),
                .sum     (partial_sums[11*group +: 11])
            );

            if (group < 7) begin : g_late
                assign late_carries[group] = difference_carries[8*group+7];
            end
        end
    endgenerate

    wire [87:0] stage_2;
    wire [6:0]  stage_2_carries;

    memc_gated_reg #(.WIDTH(95)) u_stage_2 (
        .clk     (clk),
        .load    (stage_load[1]),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({late_carries, partial_sums}),
        .q       ({stage_2_carries, stage_2})
    );

    // ==================================================================
    // Stage 3: block sum
    // ==================================================================

    wire [13:0] block_sum;

    memc_sum_tree #(.LEVELS(3), .WIDTH(11)) u_tree (
        .terms   (stage_2),
        .carries (stage_2_carries),
        .sum     (block_sum)
    );

    memc_gated_reg #(.WIDTH(14)) u_stage_3 (
        .clk     (clk),
        .load    (stage_load[2]),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (block_sum),
        .q       (sad)
    );

endmodule
