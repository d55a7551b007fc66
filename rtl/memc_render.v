// ----------------------------------------------------------------------
// memc_render.v   RGB window, weighted cell render and pixel port
// ----------------------------------------------------------------------

module memc_render (
    input  wire         clk,
    input  wire         rst,
    input  wire         enable,
    input  wire         scan_en,
    input  wire [5:0]   slot_cycle,
    input  wire         render_slot,
    input  wire         render_eye,
    input  wire [7:0]   render_row,
    input  wire [8:0]   render_index,
    input  wire [8:0]   width_blocks,
    input  wire [7:0]   height_blocks,
    input  wire [2:0]   rgb_write_enable,
    input  wire [5:0]   rgb_write_address_r,
    input  wire [5:0]   rgb_write_address_g,
    input  wire [5:0]   rgb_write_address_b,
    input  wire [255:0] rgb_write_data_r,
    input  wire [255:0] rgb_write_data_g,
    input  wire [255:0] rgb_write_data_b,
    input  wire [63:0]  render_vectors_top,
    input  wire [63:0]  render_vectors_bottom,
    output wire [47:0]  pix_tdata,
    output wire         pix_tuser,
    output wire         pix_tlast,
    output wire         pix_tvalid,
    input  wire         pix_tready,
    output wire         pixel_room
);

    // ==================================================================
    // Schedule and encodings
    // ==================================================================

    // step i is decoded at t = 9+i, read at t = 13+i and pushed at t = 22+i
    localparam [5:0] FIRST_DECODE_CYCLE = 6'd9;
    localparam [5:0] LAST_DECODE_CYCLE  = 6'd40;
    localparam [5:0] DELTA_CYCLE        = 6'd6;
    localparam [5:0] SETUP_CYCLE        = 6'd8;

    localparam [1:0] SIDE_FIRST  = 2'd0;   // left or top block
    localparam [1:0] SIDE_SECOND = 2'd1;   // right or bottom block
    localparam [1:0] SIDE_MERGED = 2'd2;   // both blocks are the same

    // control bundle carried down the pipeline
    localparam BUNDLE_VALID = 0;
    localparam BUNDLE_READ  = 1;
    localparam BUNDLE_FIRST = 2;
    localparam BUNDLE_LAST  = 3;
    localparam BUNDLE_BEAT  = 4;   // 2 bits
    localparam BUNDLE_BANK  = 6;
    localparam BUNDLE_USER  = 7;
    localparam BUNDLE_TLAST = 8;
    localparam BUNDLE_WIDTH = 9;

    // w = 1 2 3 4 4 5 6 7 7 6 5 4 4 3 2 1
    function [3:0] window_weight;
        input [3:0] position;
        begin
            case (position)
                4'd0, 4'd15:              window_weight = 4'd1;
                4'd1, 4'd14:              window_weight = 4'd2;
                4'd2, 4'd13:              window_weight = 4'd3;
                4'd3, 4'd4, 4'd11, 4'd12: window_weight = 4'd4;
                4'd5, 4'd10:              window_weight = 4'd5;
                4'd6, 4'd9:               window_weight = 4'd6;
                default:                  window_weight = 4'd7;
            endcase
        end
    endfunction

    // x mod 3 from base-4 digits, since 4 = 1 mod 3
    function [1:0] residue3;
        input [8:0] value;
        reg   [3:0] digit_sum;
        reg   [2:0] fold;
        begin
            digit_sum = {2'b00, value[1:0]} + {2'b00, value[3:2]} + {2'b00, value[5:4]}
                      + {2'b00, value[7:6]} + {3'b000, value[8]};
            fold = {1'b0, digit_sum[1:0]} + {1'b0, digit_sum[3:2]};
            case (fold)
                3'd0:    residue3 = 2'd0;
                3'd1:    residue3 = 2'd1;
                3'd2:    residue3 = 2'd2;
                3'd3:    residue3 = 2'd0;
                3'd4:    residue3 = 2'd1;
                3'd5:    residue3 = 2'd2;
                default: residue3 = 2'd0;
            endcase
        end
    endfunction

    // d = sign(v) * ((|v| + 3) >> 2), which is floor(v / 4) for a negative
    // v, held to the range of a final vector
    function [4:0] render_delta;
        input [7:0] component;
        input [4:0] limit;
        reg   [8:0] biased;
        reg   [6:0] quarter;
        reg   [4:0] low;
        begin
            biased  = {component[7], component} + (component[7] ? 9'd0 : 9'd3);
            quarter = biased[8:2];
            low     = 5'd0 - limit;
            if (!quarter[6] && (quarter > {2'b00, limit}))
                render_delta = limit;
            else if (quarter[6] && (quarter < {2'b11, low}))
                render_delta = low;
            else
                render_delta = quarter[4:0];
        end
    endfunction

    // ==================================================================
    // Slot constants
    // ==================================================================

    wire       half_row   = (render_row == 8'd0) | (render_row == height_blocks);
    wire       top_row    = render_row == 8'd0;
    wire [8:0] last_index = half_row ? {1'b0, width_blocks[8:1]} - 9'd1 : width_blocks - 9'd1;
    wire       first_slot = render_index == 9'd0;
    wire       last_slot  = render_index == last_index;

    // rowbase mod 4 = (rho mod 4) * (NG mod 4), NG = ceil((BW - 1) / 3).
    // The last segment start W-8 reads word floor((BW - 2) / 3) of the
    // row, at byte 8 * (((BW - 2) mod 3) + 1); floor(x / 3) is taken as
    // (x * 171) >> 9, exact below 512. The two operands are registered a
    // cycle ahead of the products.
    wire [8:0] width_plus_one;
    wire [8:0] width_less_two;

    memc_gated_reg #(
        .WIDTH (18)
    ) u_frame_operands (
        .clk     (clk),
        .load    (enable & render_slot & (slot_cycle == SETUP_CYCLE - 6'd2)),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({width_blocks + 9'd1, width_blocks - 9'd2}),
        .q       ({width_plus_one, width_less_two})
    );

    wire [17:0] groups_product = width_plus_one * 9'd171;
    wire [17:0] edge_product   = width_less_two * 9'd171;
    wire [1:0]  groups_next    = groups_product[10:9];
    wire [1:0]  edge_word_next = edge_product[10:9];
    wire [1:0]  edge_span_next = residue3(width_less_two) + 2'd1;
    wire [7:0]  last_row       = height_blocks - 8'd1;
    wire [11:0] x_limit_next   = {width_blocks, 3'b000} - 12'd8;
    wire [10:0] y_limit_next   = {last_row, 3'b111};

    wire [1:0]  groups_per_row;
    wire [1:0]  edge_word;
    wire [1:0]  edge_span;
    wire [11:0] x_limit;
    wire [10:0] y_limit;

    memc_gated_reg #(
        .WIDTH (29)
    ) u_frame_constants (
        .clk     (clk),
        .load    (enable & render_slot & (slot_cycle == SETUP_CYCLE - 6'd1)),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({groups_next, edge_word_next, edge_span_next, x_limit_next, y_limit_next}),
        .q       ({groups_per_row, edge_word, edge_span, x_limit, y_limit})
    );

    wire [1:0] render_row_mod = (render_eye ? height_blocks[1:0] + 2'd1 : 2'd0) + render_row[1:0];
    wire [3:0] group_product  = groups_per_row * render_row_mod;
    wire [1:0] group_base;

    memc_gated_reg #(
        .WIDTH (2)
    ) u_group_base (
        .clk     (clk),
        .load    (enable & render_slot & (slot_cycle == SETUP_CYCLE)),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (group_product[1:0]),
        .q       (group_base)
    );

    // Segment starts of the slot's cells, x = 8 * column - 4 for the
    // column base (j, or 2j in a half-height row) plus 0, 1 or 2, and x = 0
    // for column 0. Lines split on row bit 2 so that no adder is left in
    // the step decode.
    wire [9:0]  column_base  = half_row ? {render_index, 1'b0} : {1'b0, render_index};
    wire [9:0]  column_mid   = column_base + 10'd1;
    wire [9:0]  column_right = column_base + 10'd2;
    wire [11:0] x_left_next  = first_slot ? 12'd0 : {column_base[8:0], 3'b000} - 12'd4;
    wire [11:0] x_mid_next   = {column_mid[8:0], 3'b000} - 12'd4;
    wire [11:0] x_right_next = {column_right[8:0], 3'b000} - 12'd4;

    wire        slot_half_row;
    wire        slot_top_row;
    wire        slot_first;
    wire        slot_last;
    wire [11:0] x_left;
    wire [11:0] x_mid;
    wire [11:0] x_right;
    wire [7:0]  row_upper;
    wire [7:0]  row_lower;

    memc_gated_reg #(
        .WIDTH     (56),
        .HAS_RESET (1)
    ) u_slot_setup (
        .clk     (clk),
        .load    (enable & render_slot & (slot_cycle == SETUP_CYCLE)),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({half_row, top_row, first_slot, last_slot, x_left_next, x_mid_next, x_right_next,
                   render_row, render_row - 8'd1}),
        .q       ({slot_half_row, slot_top_row, slot_first, slot_last, x_left, x_mid, x_right,
                   row_upper, row_lower})
    );

    // displacements of the slot's eight blocks, top row first
    wire [71:0] delta_next;
    wire [71:0] delta;

    genvar block;
    genvar pixel;
    genvar colour;
    generate
        for (block = 0; block < 8; block = block + 1) begin : g_delta
            wire [15:0] vector = (block < 4) ? render_vectors_top[16*(block % 4) +: 16]
                                             : render_vectors_bottom[16*(block % 4) +: 16];
            wire [4:0]  delta_x = render_delta(vector[7:0], 5'd8);
            wire [4:0]  delta_y = render_delta(vector[15:8], 5'd4);

            assign delta_next[9*block +: 9] = {delta_y[3:0], delta_x};
        end
    endgenerate

    memc_gated_reg #(
        .WIDTH (72)
    ) u_delta (
        .clk     (clk),
        .load    (enable & render_slot & (slot_cycle == DELTA_CYCLE)),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (delta_next),
        .q       (delta)
    );

    // ==================================================================
    // Step decode
    // ==================================================================

    // The step number is counted a cycle ahead, so the decode starts from
    // local flops rather than from the slot counter.
    wire       step_active;
    wire [4:0] step;
    wire [5:0] step_ahead = slot_cycle - (FIRST_DECODE_CYCLE - 6'd1);

    memc_gated_reg #(
        .WIDTH     (6),
        .HAS_RESET (1)
    ) u_step (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({render_slot & (slot_cycle >= FIRST_DECODE_CYCLE - 6'd1)
                               & (slot_cycle <= LAST_DECODE_CYCLE - 6'd1),
                   step_ahead[4:0]}),
        .q       ({step_active, step})
    );

    wire [4:0] step_late = step - 5'd8;

    // Every step is one beat. A segment (one row of one cell) takes four
    // steps, or two for an edge or corner cell, and its reads sit on its
    // leading steps except in a corner cell, whose single read is on the
    // second step. The holding banks rely on that placement.
    reg        decode_border;
    reg [1:0]  decode_relative;
    reg [2:0]  decode_row;
    reg [1:0]  decode_phase;
    reg        decode_read;
    reg [1:0]  decode_horizontal;
    reg [1:0]  decode_vertical;
    reg        decode_first;
    reg        decode_last;
    reg        decode_end;

    always @(*) begin
        decode_border     = 1'b0;
        decode_relative   = 2'd0;
        decode_row        = 3'd0;
        decode_phase      = step[1:0];
        decode_read       = 1'b0;
        decode_horizontal = SIDE_FIRST;
        decode_vertical   = SIDE_FIRST;
        decode_first      = 1'b0;
        decode_last       = 1'b0;
        decode_end        = 1'b0;

        if (!slot_half_row) begin
            // full cell row: left edge, cell j rows 4-7, cell j+1 rows 0-3, right edge
            if (slot_first && !step[4]) begin
                decode_border   = 1'b1;
                decode_relative = 2'd0;
                decode_row      = step[3:1];
                decode_phase    = {1'b0, step[0]};
            end else if (slot_last && step[4]) begin
                decode_border   = 1'b1;
                decode_relative = 2'd1;
                decode_row      = step[3:1];
                decode_phase    = {1'b0, step[0]};
            end else if (!step[4]) begin
                decode_relative = 2'd0;
                decode_row      = {1'b1, step[3:2]};
            end else begin
                decode_relative = 2'd1;
                decode_row      = {1'b0, step[3:2]};
            end

            decode_read = 1'b1;
            if (decode_border) begin
                decode_horizontal = SIDE_MERGED;
                decode_vertical   = decode_phase[0] ? SIDE_SECOND : SIDE_FIRST;
                decode_first      = !decode_phase[0];
                decode_last       = decode_phase[0];
                decode_end        = decode_phase[0];
            end else begin
                decode_horizontal = decode_phase[0] ? SIDE_SECOND : SIDE_FIRST;
                decode_vertical   = decode_phase[1] ? SIDE_SECOND : SIDE_FIRST;
                decode_first      = decode_phase == 2'd0;
                decode_last       = decode_phase == 2'd3;
                decode_end        = decode_phase == 2'd3;
            end
        end else begin
            // half-height row: cell 2j rows 2-3, cell 2j+1, cell 2j+2 rows 0-1
            if (slot_first && (step < 5'd8)) begin
                decode_border   = 1'b1;
                decode_relative = 2'd0;
                decode_row      = {slot_top_row, step[2:1]};
                decode_phase    = {1'b0, step[0]};
            end else if (slot_last && (step >= 5'd24)) begin
                decode_border   = 1'b1;
                decode_relative = 2'd2;
                decode_row      = {slot_top_row, step[2:1]};
                decode_phase    = {1'b0, step[0]};
            end else if (step < 5'd8) begin
                decode_relative = 2'd0;
                decode_row      = {slot_top_row, 1'b1, step[2]};
            end else if (step < 5'd24) begin
                decode_relative = 2'd1;
                decode_row      = {slot_top_row, step_late[3:2]};
            end else begin
                decode_relative = 2'd2;
                decode_row      = {slot_top_row, 1'b0, step[2]};
            end

            decode_vertical = SIDE_MERGED;
            if (decode_border) begin
                decode_read       = decode_phase[0];
                decode_horizontal = SIDE_MERGED;
                decode_first      = 1'b1;
                decode_last       = 1'b1;
                decode_end        = decode_phase[0];
            end else begin
                decode_read       = !decode_phase[1];
                decode_horizontal = decode_phase[0] ? SIDE_SECOND : SIDE_FIRST;
                decode_first      = decode_phase == 2'd0;
                decode_last       = decode_phase == 2'd1;
                decode_end        = decode_phase == 2'd3;
            end
        end
    end

    // segment position in the frame
    wire [11:0] decode_x = (decode_relative == 2'd0) ? x_left
                         : (decode_relative == 2'd1) ? x_mid : x_right;
    wire [10:0] decode_y = decode_row[2] ? {row_upper, 1'b0, decode_row[1:0]}
                                         : {row_lower, 1'b1, decode_row[1:0]};

    // displacement of the read's block inside the slot's 4x2 vector window
    wire [1:0] decode_block_column = decode_relative + {1'b0, decode_horizontal != SIDE_FIRST};
    wire       decode_block_row    = decode_vertical == SIDE_SECOND;
    wire [8:0] decode_delta        = delta[9*{decode_block_row, decode_block_column} +: 9];

    wire decode_user  = slot_top_row & slot_first & (step == 5'd0);
    wire decode_tlast = slot_last & (step == 5'd31);

    // the two holding banks alternate by segment
    wire bank;

    memc_gated_reg #(
        .WIDTH     (1),
        .HAS_RESET (1)
    ) u_bank (
        .clk     (clk),
        .load    (enable & step_active & decode_end),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (~bank),
        .q       (bank)
    );

    wire [BUNDLE_WIDTH-1:0] decode_bundle = {decode_tlast, decode_user, bank, decode_phase,
                                             decode_last, decode_first, decode_read & step_active,
                                             step_active};

    // ==================================================================
    // Stage D (t = 10+i): decoded step
    // ==================================================================

    wire [BUNDLE_WIDTH-1:0] d_bundle;
    wire [1:0]              d_horizontal;
    wire [1:0]              d_vertical;
    wire [2:0]              d_row;
    wire [8:0]              d_delta;
    wire [11:0]             d_x;
    wire [10:0]             d_y;

    memc_gated_reg #(
        .WIDTH     (BUNDLE_WIDTH),
        .HAS_RESET (1)
    ) u_d_bundle (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (decode_bundle),
        .q       (d_bundle)
    );

    memc_gated_reg #(
        .WIDTH (39)
    ) u_d_step (
        .clk     (clk),
        .load    (enable & step_active),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({decode_horizontal, decode_vertical, decode_row,
                   decode_delta, decode_x, decode_y}),
        .q       ({d_horizontal, d_vertical, d_row, d_delta, d_x, d_y})
    );

    // ==================================================================
    // Stage A1 (t = 11+i): displaced segment start and line, row weight
    // ==================================================================

    wire [4:0] d_delta_x = d_delta[4:0];
    wire [3:0] d_delta_y = d_delta[8:5];

    wire [12:0] d_x_moved = {1'b0, d_x} + {{8{d_delta_x[4]}}, d_delta_x};
    wire [11:0] d_y_moved = {1'b0, d_y} + {{8{d_delta_y[3]}}, d_delta_y};

    wire [3:0] d_row_weight = (d_vertical == SIDE_MERGED) ? 4'd8
                            : (d_vertical == SIDE_SECOND) ? window_weight({1'b0, d_row})
                            : window_weight({1'b1, d_row});

    wire [BUNDLE_WIDTH-1:0] a1_bundle;
    wire [1:0]              a1_horizontal;
    wire [3:0]              a1_row_weight;
    wire [12:0]             a1_x;
    wire [11:0]             a1_y;

    memc_gated_reg #(
        .WIDTH     (BUNDLE_WIDTH),
        .HAS_RESET (1)
    ) u_a1_bundle (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (d_bundle),
        .q       (a1_bundle)
    );

    memc_gated_reg #(
        .WIDTH (31)
    ) u_a1_step (
        .clk     (clk),
        .load    (enable & d_bundle[BUNDLE_READ]),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({d_horizontal, d_row_weight, d_x_moved, d_y_moved}),
        .q       ({a1_horizontal, a1_row_weight, a1_x, a1_y})
    );

    // ==================================================================
    // Stage A2 (t = 12+i): clamp, word and offsets
    // ==================================================================

    // The word is min(floor(xc / 24), NG-1) with xc = clamp(xs, 0, W-8).
    // The read keeps bytes 8*s to 8*s+14 of it (s = xc/8 - 3*word), and
    // f = xs - xc + 8*s is the offset of the segment start in those. From
    // W-8 on the frame's edge word is used, so the division runs beside
    // the compare.
    wire        a1_x_low       = a1_x[12];
    wire        a1_x_high      = !a1_x[12] && (a1_x[11:0] >= x_limit);
    wire [8:0]  a1_eighth      = a1_x[11:3];
    wire [17:0] a1_product     = a1_eighth * 9'd171;
    wire [12:0] a1_edge_offset = a1_x - {1'b0, x_limit};

    wire [1:0]  a1_word   = a1_x_low ? 2'd0 : a1_x_high ? edge_word : a1_product[10:9];
    wire [1:0]  a1_span   = a1_x_low ? 2'd0 : a1_x_high ? edge_span : residue3(a1_eighth);
    wire [4:0]  a1_offset = a1_x_low ? a1_x[4:0] : a1_x_high ? a1_edge_offset[4:0] : {2'b00, a1_x[2:0]};

    wire        a1_y_low  = a1_y[11];
    wire        a1_y_high = !a1_y[11] && (a1_y[10:0] > y_limit);
    wire [3:0]  a1_line   = a1_y_low ? 4'd0 : a1_y_high ? y_limit[3:0] : a1_y[3:0];

    wire [BUNDLE_WIDTH-1:0] a2_bundle;
    wire [1:0]              a2_horizontal;
    wire [3:0]              a2_row_weight;
    wire [1:0]              a2_word;
    wire [1:0]              a2_span;
    wire [4:0]              a2_offset;
    wire                    a2_x_high;
    wire [3:0]              a2_line;

    memc_gated_reg #(
        .WIDTH     (BUNDLE_WIDTH),
        .HAS_RESET (1)
    ) u_a2_bundle (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (a1_bundle),
        .q       (a2_bundle)
    );

    memc_gated_reg #(
        .WIDTH (20)
    ) u_a2_step (
        .clk     (clk),
        .load    (enable & a1_bundle[BUNDLE_READ]),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({a1_horizontal, a1_row_weight, a1_word, a1_span, a1_offset, a1_x_high, a1_line}),
        .q       ({a2_horizontal, a2_row_weight, a2_word, a2_span, a2_offset, a2_x_high, a2_line})
    );

    // ==================================================================
    // Stage RD (t = 13+i): read address, byte shift
    // ==================================================================

    wire [1:0] a2_group   = group_base + a2_word;
    wire [5:0] a2_address = {a2_line, a2_group};

    // Pixel p takes byte f+p of the window extended by eight copies of
    // byte 0 below it. From W-8 on, bytes 8 to 14 are replaced by byte 7
    // (pixel W-1), so an offset beyond 7 can be held at 7.
    wire [4:0] a2_offset_held = (a2_x_high && (a2_offset > 5'd7)) ? 5'd7 : a2_offset;
    wire [4:0] a2_shift_wide  = a2_offset_held + 5'd8;
    wire [3:0] a2_shift       = a2_shift_wide[3:0];

    wire [BUNDLE_WIDTH-1:0] rd_bundle;
    wire [5:0]              rd_address;
    wire [1:0]              rd_span;
    wire [3:0]              rd_shift;
    wire                    rd_x_high;
    wire [1:0]              rd_horizontal;
    wire [3:0]              rd_row_weight;

    memc_gated_reg #(
        .WIDTH     (BUNDLE_WIDTH),
        .HAS_RESET (1)
    ) u_rd_bundle (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (a2_bundle),
        .q       (rd_bundle)
    );

    memc_gated_reg #(
        .WIDTH (19)
    ) u_rd_step (
        .clk     (clk),
        .load    (enable & a2_bundle[BUNDLE_READ]),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({a2_address, a2_span, a2_shift, a2_x_high, a2_horizontal, a2_row_weight}),
        .q       ({rd_address, rd_span, rd_shift, rd_x_high, rd_horizontal, rd_row_weight})
    );

    // ==================================================================
    // RGB macros
    // ==================================================================

    // The write port arrives a cycle ahead and is registered here, beside
    // the macros, so the long route from the fill unit ends at a flop.
    wire         rd_read = rd_bundle[BUNDLE_READ];
    wire [767:0] ram_rdata;
    wire [2:0]   write_enable;

    wire [17:0]  write_address_next = {rgb_write_address_b, rgb_write_address_g, rgb_write_address_r};
    wire [767:0] write_data_next    = {rgb_write_data_b, rgb_write_data_g, rgb_write_data_r};

    memc_gated_reg #(
        .WIDTH     (3),
        .HAS_RESET (1)
    ) u_write_enable (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (rgb_write_enable),
        .q       (write_enable)
    );

    generate
        for (colour = 0; colour < 3; colour = colour + 1) begin : g_ram
            wire [5:0]   write_address;
            wire [255:0] write_data;

            memc_gated_reg #(
                .WIDTH (262)
            ) u_write (
                .clk     (clk),
                .load    (enable),
                .rst     (rst),
                .scan_en (scan_en),
                .d       ({write_address_next[6*colour +: 6], write_data_next[256*colour +: 256]}),
                .q       ({write_address, write_data})
            );

            memc_sram_64x256 u_ram (
                .clk          (clk),
                .clock_enable (enable & ~rst),
                .scan_en      (scan_en),
                .ce           (rd_read | write_enable[colour]),
                .we           (write_enable[colour]),
                .addr         (write_enable[colour] ? write_address : rd_address),
                .wdata        (write_data),
                .rdata        (ram_rdata[256*colour +: 256])
            );

            // the macro has one port, so a write on a read edge loses the read
            always @(posedge clk) begin
                if (!rst) begin
                    assert (!(enable && rd_read && write_enable[colour]))
                        else $error("render: RGB macro %0d read and written on the same edge", colour);
                end
            end
        end
    endgenerate

    // ==================================================================
    // Stage DT (t = 14+i): read data, keep 15 bytes
    // ==================================================================

    wire [BUNDLE_WIDTH-1:0] dt_bundle;
    wire [1:0]              dt_span;
    wire [3:0]              dt_shift;
    wire                    dt_x_high;
    wire [1:0]              dt_horizontal;
    wire [3:0]              dt_row_weight;

    memc_gated_reg #(
        .WIDTH     (BUNDLE_WIDTH),
        .HAS_RESET (1)
    ) u_dt_bundle (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (rd_bundle),
        .q       (dt_bundle)
    );

    memc_gated_reg #(
        .WIDTH (13)
    ) u_dt_step (
        .clk     (clk),
        .load    (enable & rd_read),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({rd_span, rd_shift, rd_x_high, rd_horizontal, rd_row_weight}),
        .q       ({dt_span, dt_shift, dt_x_high, dt_horizontal, dt_row_weight})
    );

    wire [359:0] dt_window;

    generate
        for (colour = 0; colour < 3; colour = colour + 1) begin : g_window
            wire [255:0] word = ram_rdata[256*colour +: 256];

            // span 3 only occurs at the frame edge, where bytes 8 to 14 are unused
            wire [119:0] bytes = (dt_span == 2'd0) ? word[119:0]
                               : (dt_span == 2'd1) ? word[183:64]
                               : (dt_span == 2'd2) ? word[247:128]
                               : {56'd0, word[255:192]};

            // from W-8 on byte 7 is pixel W-1, so it stands in for 8 to 14
            assign dt_window[120*colour +: 120] = dt_x_high ? {{7{bytes[63:56]}}, bytes[63:0]} : bytes;
        end
    endgenerate

    // ==================================================================
    // Stage WN (t = 15+i): 15-byte window, byte shift
    // ==================================================================

    wire [BUNDLE_WIDTH-1:0] wn_bundle;
    wire [1:0]              wn_horizontal;
    wire [3:0]              wn_row_weight;

    memc_gated_reg #(
        .WIDTH     (BUNDLE_WIDTH),
        .HAS_RESET (1)
    ) u_wn_bundle (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (dt_bundle),
        .q       (wn_bundle)
    );

    memc_gated_reg #(
        .WIDTH (6)
    ) u_wn_step (
        .clk     (clk),
        .load    (enable & dt_bundle[BUNDLE_READ]),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({dt_horizontal, dt_row_weight}),
        .q       ({wn_horizontal, wn_row_weight})
    );

    // each colour keeps its own copy of the shift to split its fanout
    wire [191:0] wn_sample;

    generate
        for (colour = 0; colour < 3; colour = colour + 1) begin : g_extract
            wire [119:0] bytes;
            wire [3:0]   shift;

            memc_gated_reg #(
                .WIDTH (124)
            ) u_wn_window (
                .clk     (clk),
                .load    (enable & dt_bundle[BUNDLE_READ]),
                .rst     (rst),
                .scan_en (scan_en),
                .d       ({dt_shift, dt_window[120*colour +: 120]}),
                .q       ({shift, bytes})
            );

            wire [183:0] extended = {bytes, {8{bytes[7:0]}}};
            wire [183:0] shifted  = extended >> {shift, 3'b000};

            assign wn_sample[64*colour +: 64] = shifted[63:0];
        end
    endgenerate

    // ==================================================================
    // Stage SP (t = 16+i): samples, column factor
    // ==================================================================

    // Each pixel's weight w[i] * w[j] is applied in two steps: the column
    // factor (w[p], w[p+8] or the merged 8) as a constant multiple here,
    // then the row factor as a product of its own.
    wire [BUNDLE_WIDTH-1:0] sp_bundle;
    wire [3:0]              sp_row_weight;
    wire [263:0]            sp_column;

    memc_gated_reg #(
        .WIDTH     (BUNDLE_WIDTH),
        .HAS_RESET (1)
    ) u_sp_bundle (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (wn_bundle),
        .q       (sp_bundle)
    );

    memc_gated_reg #(
        .WIDTH (4)
    ) u_sp_step (
        .clk     (clk),
        .load    (enable & wn_bundle[BUNDLE_READ]),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (wn_row_weight),
        .q       (sp_row_weight)
    );

    generate
        for (colour = 0; colour < 3; colour = colour + 1) begin : g_column
            wire [63:0] samples;
            wire [1:0]  horizontal;

            memc_gated_reg #(
                .WIDTH (66)
            ) u_sp_sample (
                .clk     (clk),
                .load    (enable & wn_bundle[BUNDLE_READ]),
                .rst     (rst),
                .scan_en (scan_en),
                .d       ({wn_horizontal, wn_sample[64*colour +: 64]}),
                .q       ({horizontal, samples})
            );

            for (pixel = 0; pixel < 8; pixel = pixel + 1) begin : g_pixel
                localparam [3:0] LANE = pixel;
                localparam [3:0] RIGHT_WEIGHT = (LANE == 4'd0) ? 4'd1 : (LANE == 4'd1) ? 4'd2
                                              : (LANE == 4'd2) ? 4'd3 : (LANE == 4'd5) ? 4'd5
                                              : (LANE == 4'd6) ? 4'd6 : (LANE == 4'd7) ? 4'd7 : 4'd4;
                localparam [3:0] LEFT_WEIGHT  = 4'd8 - RIGHT_WEIGHT;

                wire [7:0]  sample = samples[8*pixel +: 8];
                wire [10:0] right  = sample * RIGHT_WEIGHT;
                wire [10:0] left   = sample * LEFT_WEIGHT;

                assign sp_column[88*colour + 11*pixel +: 11] = (horizontal == SIDE_MERGED) ? {sample, 3'b000}
                                                             : (horizontal == SIDE_SECOND) ? right
                                                             : left;
            end
        end
    endgenerate

    // ==================================================================
    // Stage SM (t = 17+i): column-weighted samples, row factor
    // ==================================================================

    wire [BUNDLE_WIDTH-1:0] sm_bundle;
    wire [335:0]            sm_product;

    memc_gated_reg #(
        .WIDTH     (BUNDLE_WIDTH),
        .HAS_RESET (1)
    ) u_sm_bundle (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (sp_bundle),
        .q       (sm_bundle)
    );

    generate
        for (colour = 0; colour < 3; colour = colour + 1) begin : g_row
            wire [87:0] columns;
            wire [3:0]  row_weight;

            memc_gated_reg #(
                .WIDTH (92)
            ) u_sm_step (
                .clk     (clk),
                .load    (enable & sp_bundle[BUNDLE_READ]),
                .rst     (rst),
                .scan_en (scan_en),
                .d       ({sp_row_weight, sp_column[88*colour +: 88]}),
                .q       ({row_weight, columns})
            );

            for (pixel = 0; pixel < 8; pixel = pixel + 1) begin : g_pixel
                wire [10:0] column = columns[11*pixel +: 11];

                // the row factor is 1 to 8, so eight shares a term with one
                wire [13:0] term_one  = row_weight[3] ? {column, 3'b000}
                                      : row_weight[0] ? {3'b000, column} : 14'd0;
                wire [13:0] term_two  = row_weight[1] ? {2'b00, column, 1'b0} : 14'd0;
                wire [13:0] term_four = row_weight[2] ? {1'b0, column, 2'b00} : 14'd0;

                assign sm_product[112*colour + 14*pixel +: 14] = term_one + term_two + term_four;
            end
        end
    endgenerate

    // ==================================================================
    // Stage PR (t = 18+i): weighted samples, sums and holding banks
    // ==================================================================

    wire [BUNDLE_WIDTH-1:0] pr_bundle;
    wire [335:0]            sum;
    wire [335:0]            sum_next;
    wire [191:0]            rounded;

    memc_gated_reg #(
        .WIDTH     (BUNDLE_WIDTH),
        .HAS_RESET (1)
    ) u_pr_bundle (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (sm_bundle),
        .q       (pr_bundle)
    );

    generate
        for (colour = 0; colour < 3; colour = colour + 1) begin : g_sum
            wire [111:0] products;
            wire         first;

            memc_gated_reg #(
                .WIDTH (113)
            ) u_pr_step (
                .clk     (clk),
                .load    (enable & sm_bundle[BUNDLE_READ]),
                .rst     (rst),
                .scan_en (scan_en),
                .d       ({sm_bundle[BUNDLE_FIRST], sm_product[112*colour +: 112]}),
                .q       ({first, products})
            );

            for (pixel = 0; pixel < 8; pixel = pixel + 1) begin : g_pixel
                wire [13:0] base  = first ? 14'd32 : sum[112*colour + 14*pixel +: 14];
                wire [13:0] total = base + products[14*pixel +: 14];

                assign sum_next[112*colour + 14*pixel +: 14] = total;

                // pixel p of a bank is {B, G, R} in bits 24p+23:24p
                assign rounded[24*pixel + 8*colour +: 8] = total[13:6];
            end
        end
    endgenerate

    wire pr_read = pr_bundle[BUNDLE_READ];
    wire pr_done = pr_read & pr_bundle[BUNDLE_LAST];

    memc_gated_reg #(
        .WIDTH (336)
    ) u_sum (
        .clk     (clk),
        .load    (enable & pr_read),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (sum_next),
        .q       (sum)
    );

    wire [191:0] bank_zero;
    wire [191:0] bank_one;

    memc_gated_reg #(
        .WIDTH (192)
    ) u_bank_zero (
        .clk     (clk),
        .load    (enable & pr_done & ~pr_bundle[BUNDLE_BANK]),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (rounded),
        .q       (bank_zero)
    );

    memc_gated_reg #(
        .WIDTH (192)
    ) u_bank_one (
        .clk     (clk),
        .load    (enable & pr_done & pr_bundle[BUNDLE_BANK]),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (rounded),
        .q       (bank_one)
    );

    // ==================================================================
    // Stages E1 to E3 (t = 20+i to 22+i), push at t = 22+i
    // ==================================================================

    // A segment's bank is complete by its first beat (last read + 4 <= 7
    // cycles) and is not refilled before its last beat, because the next
    // segment but one ends its reads at least three steps later.
    wire [BUNDLE_WIDTH-1:0] ac_bundle;
    wire [BUNDLE_WIDTH-1:0] e1_bundle;
    wire [BUNDLE_WIDTH-1:0] e2_bundle;
    wire [BUNDLE_WIDTH-1:0] e3_bundle;

    memc_gated_reg #(
        .WIDTH     (4*BUNDLE_WIDTH),
        .HAS_RESET (1)
    ) u_beat_delay (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({pr_bundle, ac_bundle, e1_bundle, e2_bundle}),
        .q       ({ac_bundle, e1_bundle, e2_bundle, e3_bundle})
    );

    wire [191:0] beat_bank  = e3_bundle[BUNDLE_BANK] ? bank_one : bank_zero;
    wire [1:0]   beat_index = e3_bundle[BUNDLE_BEAT +: 2];
    wire [47:0]  beat_data  = beat_bank[48*beat_index +: 48];
    wire         beat_push  = enable & e3_bundle[BUNDLE_VALID];

    // ==================================================================
    // Pixel skid buffer
    // ==================================================================

    // Two entries, written in turn by the pushes and read through a
    // pointer, so pix_tready only reaches the occupancy, room and pointer
    // flops and never the 100 entry flops. The room flag is registered and
    // only set while at most one entry is full, so a beat pushed in the
    // next cycle always fits whatever the compositor does.
    reg       head_valid;
    reg       tail_valid;
    reg       room;
    reg       write_one;
    reg [4:0] read_select;

    wire [49:0] push_beat = {e3_bundle[BUNDLE_TLAST], e3_bundle[BUNDLE_USER], beat_data};
    wire        pop       = head_valid & pix_tready;

    wire head_valid_next = tail_valid | (head_valid & ~pop) | beat_push;
    wire tail_valid_next = (tail_valid & ~pop) | (beat_push & head_valid & ~(pop & ~tail_valid));

    // The read pointer is kept in five copies, each selecting ten bits of
    // the beat on the pix_tdata output path. Odd copies hold the pointer
    // inverted. Each copy toggles from its own output, so synthesis
    // cannot merge them.
    localparam [4:0] SELECT_INVERTED = 5'b01010;

    always @(posedge clk) begin
        if (rst) begin
            head_valid  <= 1'b0;
            tail_valid  <= 1'b0;
            room        <= 1'b0;
            write_one   <= 1'b0;
            read_select <= SELECT_INVERTED;
        end else begin
            head_valid  <= head_valid_next;
            tail_valid  <= tail_valid_next;
            room        <= ~tail_valid_next;
            write_one   <= write_one ^ beat_push;
            read_select <= read_select ^ {5{pop}};
        end
    end

    wire [49:0] entry_zero;
    wire [49:0] entry_one;

    memc_gated_reg #(
        .WIDTH     (50),
        .HAS_RESET (1)
    ) u_entry_zero (
        .clk     (clk),
        .load    (beat_push & ~write_one),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (push_beat),
        .q       (entry_zero)
    );

    memc_gated_reg #(
        .WIDTH     (50),
        .HAS_RESET (1)
    ) u_entry_one (
        .clk     (clk),
        .load    (beat_push & write_one),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (push_beat),
        .q       (entry_one)
    );

    wire [49:0] head_beat;

    genvar part;
    generate
        for (part = 0; part < 5; part = part + 1) begin : g_head_part
            wire from_one = read_select[part] ^ SELECT_INVERTED[part];

            assign head_beat[10*part +: 10] = from_one ? entry_one[10*part +: 10] : entry_zero[10*part +: 10];
        end
    endgenerate

    assign pix_tdata  = head_beat[47:0];
    assign pix_tuser  = head_beat[48];
    assign pix_tlast  = head_beat[49];
    assign pix_tvalid = head_valid;
    assign pixel_room = room;

    // pointer copies and the entry a push writes
    wire read_one = read_select[0];

    always @(posedge clk) begin
        if (!rst) begin
            assert (((read_select ^ SELECT_INVERTED) == 5'b00000) || ((read_select ^ SELECT_INVERTED) == 5'b11111))
                else $error("render: pixel skid read pointer copies disagree");
            assert (write_one == (read_one ^ (head_valid && !tail_valid)))
                else $error("render: pixel skid write pointer off its entry");
        end
    end

    // ==================================================================
    // Checks
    // ==================================================================

    wire [5:0] slot_reads;

    memc_gated_reg #(
        .WIDTH     (6),
        .HAS_RESET (1)
    ) u_slot_reads (
        .clk     (clk),
        .load    (enable & ((slot_cycle == 6'd0) | rd_read)),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ((slot_cycle == 6'd0) ? {5'd0, rd_read} : slot_reads + 6'd1),
        .q       (slot_reads)
    );

    always @(posedge clk) begin
        if (!rst) begin
            assert (!beat_push || room)
                else $error("render: beat pushed without room in the pixel skid buffer");
            assert (!(beat_push && tail_valid && !pop))
                else $error("render: pixel skid buffer overflow");
            assert (!(enable && rd_read && (slot_reads >= 6'd32)))
                else $error("render: more than 32 reads in one slot");
        end
    end

endmodule
