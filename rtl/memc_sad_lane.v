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
    input  wire [3:0]   stage_load,
    input  wire [7:0]   pass,
    input  wire [799:0] patch,
    input  wire [511:0] block,
    output wire [13:0]  sad
);

    // Patch pixel (column c, row r) covers x0-1+c, y0-1+r. The second
    // neighbour is scored when pass is high; pass[j] serves sample row j.

    localparam integer FIRST_X  = (FIRST_NEIGHBOUR == 1 || FIRST_NEIGHBOUR == 6) ? 0 :
                                  (FIRST_NEIGHBOUR == 2 || FIRST_NEIGHBOUR == 4 || FIRST_NEIGHBOUR == 7) ? 1 : -1;
    localparam integer FIRST_Y  = (FIRST_NEIGHBOUR <= 2) ? -1 : (FIRST_NEIGHBOUR <= 4) ? 0 : 1;
    localparam integer SECOND_X = (SECOND_NEIGHBOUR == 1 || SECOND_NEIGHBOUR == 6) ? 0 :
                                  (SECOND_NEIGHBOUR == 2 || SECOND_NEIGHBOUR == 4 || SECOND_NEIGHBOUR == 7) ? 1 : -1;
    localparam integer SECOND_Y = (SECOND_NEIGHBOUR <= 2) ? -1 : (SECOND_NEIGHBOUR <= 4) ? 0 : 1;

    // Compressor rows are 14 bits wide. Carries out of bit 13 are dropped,
    // which is exact because a block SAD is below 64 * 256.
    localparam integer ROW = 14;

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
    // Samples
    // ==================================================================

    wire [511:0] samples;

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

                wire [8:0] term       = pass[j] ? second_term : first_term;
                wire [8:0] other_term = pass[j] ? second_other : first_other;

                // a horizontal step needs no second term
                if (FIRST_Y == 0 && SECOND_Y == 0) begin : g_horizontal
                    assign samples[(j * 8 + i) * 8 +: 8] = term[8:1];
                end else begin : g_box
                    wire [9:0] total = {1'b0, term} + {1'b0, other_term};

                    assign samples[(j * 8 + i) * 8 +: 8] = total[9:2];
                end
            end
        end
    endgenerate

    wire [511:0] held_samples;

    memc_gated_reg #(.WIDTH(512)) u_samples (
        .clk     (clk),
        .load    (stage_load[0]),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (samples),
        .q       (held_samples)
    );

    // ==================================================================
    // Differences
    // ==================================================================

    // |a - s| = (low ^ {8{~carry}}) + carry with {carry, low} = a + ~s.
    // The carries of pixels 0 to 62 enter the compressor tree in its free
    // low bits; pixel 63 adds its own, because the tree has one free bit
    // fewer than pixels.
    wire [ROW*64-1:0] differences;
    wire [62:0]       difference_carries;

    genvar pixel;
    generate
        for (pixel = 0; pixel < 64; pixel = pixel + 1) begin : g_pixel
            wire [8:0] fold = {1'b0, block[8*pixel +: 8]} + {1'b0, ~held_samples[8*pixel +: 8]};
            wire [7:0] low  = fold[7:0] ^ {8{~fold[8]}};

            if (pixel == 63) begin : g_full
                assign differences[ROW*pixel +: ROW] = {6'd0, low + {7'd0, fold[8]}};
            end else begin : g_fold
                assign differences[ROW*pixel +: ROW] = {6'd0, low};
                assign difference_carries[pixel]     = fold[8];
            end
        end
    endgenerate

    // ==================================================================
    // Compressor tree
    // ==================================================================

    // Five levels of 4:2 compressors take the 64 differences to two rows.
    // Stage 1 ends after level 1 (32 rows below 1024, kept as 10 bits) and
    // stage 2 after level 5; stage 3 adds the two rows. Compressor k of
    // level l takes carries 64 - 2^(7-l) + 2k and the next one, at its
    // first carry-in and at the low bit of its carry row. The final adder
    // takes carry 62, and later carries wait in the stage registers.
    localparam integer LEVELS        = 5;
    localparam integer FIRST_CUT     = 1;
    localparam integer FIRST_CARRIES = 32;

    wire [10*32-1:0]          stage_1;
    wire [62-FIRST_CARRIES:0] stage_1_carries;
    wire [ROW*2-1:0]          stage_2;
    wire                      stage_2_carry;

    genvar level;
    genvar group;
    genvar row;
    generate
        for (level = 0; level <= LEVELS; level = level + 1) begin : g_level
            localparam integer COUNT  = 64 >> level;
            localparam integer GROUPS = COUNT / 2;
            localparam integer SLOT   = 64 - (128 >> level);

            wire [ROW*COUNT-1:0] value;

            if (level == 0) begin : g_leaf
                assign value = differences;
            end else begin : g_compressors
                wire [ROW*2*COUNT-1:0] rows;
                wire [2*GROUPS-1:0]    carries_in;

                if (level == FIRST_CUT + 1) begin : g_after_first
                    for (row = 0; row < 2 * COUNT; row = row + 1) begin : g_row
                        assign rows[ROW*row +: ROW] = {{(ROW-10){1'b0}}, stage_1[10*row +: 10]};
                    end
                    assign carries_in = stage_1_carries[SLOT - FIRST_CARRIES +: 2*GROUPS];
                end else if (level == FIRST_CUT) begin : g_first
                    assign rows       = g_level[level-1].value;
                    assign carries_in = difference_carries[SLOT +: 2*GROUPS];
                end else begin : g_chain
                    assign rows       = g_level[level-1].value;
                    assign carries_in = stage_1_carries[SLOT - FIRST_CARRIES +: 2*GROUPS];
                end

                for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                    wire [ROW-1:0] first  = rows[ROW*(4*group) +: ROW];
                    wire [ROW-1:0] second = rows[ROW*(4*group+1) +: ROW];
                    wire [ROW-1:0] third  = rows[ROW*(4*group+2) +: ROW];
                    wire [ROW-1:0] fourth = rows[ROW*(4*group+3) +: ROW];

                    wire [ROW-1:0] partial = first ^ second ^ third;
                    wire [ROW-1:0] across  = (first & second) | (first & third) | (second & third);
                    wire [ROW-1:0] inward  = {across[ROW-2:0], carries_in[2*group]};
                    wire [ROW-1:0] carry   = (partial & fourth) | (partial & inward) | (fourth & inward);

                    assign value[ROW*(2*group) +: ROW]   = partial ^ fourth ^ inward;
                    assign value[ROW*(2*group+1) +: ROW] = {carry[ROW-2:0], carries_in[2*group+1]};
                end
            end
        end
    endgenerate

    // ==================================================================
    // Stage registers
    // ==================================================================

    wire [10*32-1:0] stage_1_next;

    generate
        for (row = 0; row < 32; row = row + 1) begin : g_first_row
            assign stage_1_next[10*row +: 10] = g_level[FIRST_CUT].value[ROW*row +: 10];
        end
    endgenerate

    memc_gated_reg #(.WIDTH(10 * 32 + 63 - FIRST_CARRIES)) u_stage_1 (
        .clk     (clk),
        .load    (stage_load[1]),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({difference_carries[62:FIRST_CARRIES], stage_1_next}),
        .q       ({stage_1_carries, stage_1})
    );

    memc_gated_reg #(.WIDTH(ROW * 2 + 1)) u_stage_2 (
        .clk     (clk),
        .load    (stage_load[2]),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({stage_1_carries[62-FIRST_CARRIES], g_level[LEVELS].value}),
        .q       ({stage_2_carry, stage_2})
    );

    wire [13:0] block_sum = stage_2[0 +: ROW] + stage_2[ROW +: ROW] + {13'd0, stage_2_carry};

    memc_gated_reg #(.WIDTH(14)) u_stage_3 (
        .clk     (clk),
        .load    (stage_load[3]),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (block_sum),
        .q       (sad)
    );

endmodule
