// ----------------------------------------------------------------------
// memc_vector_store.v   Vector macro, word assembly and vector port
// ----------------------------------------------------------------------

module memc_vector_store (
    input  wire        clk,
    input  wire        rst,
    input  wire        enable,
    input  wire        scan_en,
    input  wire [5:0]  slot_cycle,
    input  wire        lead_in,
    input  wire        search_slot,
    input  wire        render_slot,
    input  wire [8:0]  search_bx,
    input  wire [7:0]  search_by,
    input  wire        search_eye,
    input  wire        render_eye,
    input  wire [7:0]  render_row,
    input  wire [8:0]  render_index,
    input  wire [8:0]  width_blocks,
    input  wire [7:0]  height_blocks,
    input  wire [15:0] final_vector,
    input  wire [13:0] final_sad,
    output wire [15:0] upper_vector,
    output wire [31:0] vec_tdata,
    output wire        vec_tlast,
    output wire        vec_tvalid,
    output wire [63:0] render_vectors_top,
    output wire [63:0] render_vectors_bottom
);

    // ==================================================================
    // Schedule
    // ==================================================================

    // Slot cycles of the steps before the macro accesses. Each access is
    // decoded two cycles ahead and its port registers load in the cycle
    // before it.
    localparam [5:0] COPY_CYCLE        = 6'd0;
    localparam [5:0] DECODE_CYCLE      = 6'd1;
    localparam [5:0] PLAN_CYCLE        = 6'd1;
    localparam [5:0] UPPER_PLAN_CYCLE  = 6'd2;
    localparam [5:0] POSITION_CYCLE    = 6'd2;
    localparam [5:0] SELECT_CYCLE      = 6'd3;
    localparam [5:0] READ_TOP_CYCLE    = 6'd3;
    localparam [5:0] READ_BOTTOM_CYCLE = 6'd4;
    localparam [5:0] READ_UPPER_CYCLE  = 6'd5;
    localparam [5:0] WRITE_CYCLE       = 6'd6;
    localparam [5:0] LAST_CYCLE        = 6'd44;

    // row mod 3 from base-4 digits, since 4 = 1 mod 3
    function [1:0] residue3;
        input [9:0] value;
        reg   [3:0] digit_sum;
        reg   [2:0] fold;
        begin
            digit_sum = {2'b00, value[1:0]} + {2'b00, value[3:2]} + {2'b00, value[5:4]}
                      + {2'b00, value[7:6]} + {2'b00, value[9:8]};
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

    // address 80 * (row mod 3) + word
    function [7:0] store_address;
        input [1:0] row_residue;
        input [6:0] word;
        begin
            case (row_residue)
                2'd0:    store_address = {1'b0, word};
                2'd1:    store_address = 8'd80 + {1'b0, word};
                default: store_address = 8'd160 + {1'b0, word};
            endcase
        end
    endfunction

    // (a + b) mod 3 and (a - 1) mod 3 of residues
    function [1:0] residue_sum;
        input [1:0] first;
        input [1:0] second;
        reg   [2:0] total;
        begin
            total       = {1'b0, first} + {1'b0, second};
            residue_sum = (total >= 3'd3) ? total[1:0] - 2'd3 : total[1:0];
        end
    endfunction

    function [1:0] residue_less_one;
        input [1:0] value;
        begin
            residue_less_one = (value == 2'd0) ? 2'd2 : value - 2'd1;
        end
    endfunction

    wire slot_end    = enable & (slot_cycle == LAST_CYCLE);
    wire search_done = slot_end & search_slot;

    wire [63:0] ram_rdata;

    // ==================================================================
    // Local copies
    // ==================================================================

    // The frame-pair size and the slot positions of memc_control, which
    // sits far away, feed no logic here but these copies. The size is
    // copied and then decoded on every enabled cycle of the lead-in, so
    // both registers hold it from the second one, and it is first used at
    // t = 1 of main slot 0. The positions are copied at t = 0 and hold to
    // the slot end; in the lead-in they still describe the previous slot,
    // which no step of the lead-in uses.
    wire [8:0] block_columns;
    wire [7:0] block_rows;

    memc_gated_reg #(
        .WIDTH       (17),
        .HAS_RESET   (1),
        .RESET_VALUE ({9'd320, 8'd180})
    ) u_frame_size (
        .clk     (clk),
        .load    (enable & lead_in),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({width_blocks, height_blocks}),
        .q       ({block_columns, block_rows})
    );

    wire [8:0] last_column;
    wire [7:0] last_row;
    wire [1:0] block_rows_residue;

    memc_gated_reg #(
        .WIDTH       (19),
        .HAS_RESET   (1),
        .RESET_VALUE ({9'd319, 8'd179, 2'd0})
    ) u_frame_limits (
        .clk     (clk),
        .load    (enable & lead_in),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({block_columns - 9'd1, block_rows - 8'd1, residue3({2'b00, block_rows})}),
        .q       ({last_column, last_row, block_rows_residue})
    );

    wire [8:0] block_column;
    wire [7:0] block_row;
    wire       block_eye;
    wire [8:0] cell_index;
    wire [7:0] cell_row;
    wire       cell_eye;

    memc_gated_reg #(
        .WIDTH     (36),
        .HAS_RESET (1)
    ) u_position_copy (
        .clk     (clk),
        .load    (enable & (slot_cycle == COPY_CYCLE)),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({search_bx, search_by, search_eye, render_index, render_row, render_eye}),
        .q       ({block_column, block_row, block_eye, cell_index, cell_row, cell_eye})
    );

    // ==================================================================
    // Search position decode
    // ==================================================================

    wire       search_last_column;
    wire       search_second_last_column;
    wire       search_last_row;
    wire       search_first_row;
    wire [1:0] search_row_residue;

    wire [1:0] block_row_residue = residue3({2'b00, block_row});

    memc_gated_reg #(
        .WIDTH     (6),
        .HAS_RESET (1)
    ) u_search_decode (
        .clk     (clk),
        .load    (enable & (slot_cycle == DECODE_CYCLE)),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({block_column == last_column, block_column + 9'd1 == last_column,
                   block_row == last_row, block_row == 8'd0,
                   block_eye ? residue_sum(block_row_residue, block_rows_residue) : block_row_residue}),
        .q       ({search_last_column, search_second_last_column,
                   search_last_row, search_first_row, search_row_residue})
    );

    // ==================================================================
    // Word assembly
    // ==================================================================

    wire [63:0] store_word;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            memc_gated_reg #(
                .WIDTH (16)
            ) u_lane (
                .clk     (clk),
                .load    (search_done & (block_column[1:0] == lane)),
                .rst     (rst),
                .scan_en (scan_en),
                .d       (final_vector),
                .q       (store_word[16*lane +: 16])
            );
        end
    endgenerate

    // the full word is written in the next slot
    wire       word_complete = search_done & (block_column[1:0] == 2'd3);
    wire       write_pending;
    wire [1:0] write_residue;
    wire [6:0] write_word;
    wire       port_write;
    wire       write_due     = enable & port_write;

    memc_gated_reg #(
        .WIDTH (9)
    ) u_write_word (
        .clk     (clk),
        .load    (word_complete),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({search_row_residue, block_column[8:2]}),
        .q       ({write_residue, write_word})
    );

    memc_gated_reg #(
        .WIDTH     (1),
        .HAS_RESET (1)
    ) u_write_pending (
        .clk     (clk),
        .load    (word_complete | write_due),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (word_complete),
        .q       (write_pending)
    );

    // ==================================================================
    // Upper vector for the search
    // ==================================================================

    // The word for the next block's candidate 3 is read in this slot and
    // presented from t = 0 of the next one. The next block lies in row 0
    // of an eye, which has no upper vector, after a block of row 0 other
    // than the last one and after the last block of an eye. Its column
    // b + 2 is clamped to the last column, which b + 2 only passes for
    // the last two columns.
    wire       next_in_row_zero  = search_last_column ? search_last_row : search_first_row;
    wire [8:0] upper_column      = search_last_column        ? 9'd1
                                 : search_second_last_column ? last_column
                                 : block_column + 9'd2;
    wire [1:0] upper_row_residue = search_last_column ? search_row_residue
                                 : residue_less_one(search_row_residue);

    wire       upper_planned;
    wire [1:0] upper_residue;
    wire [6:0] upper_word;
    wire [1:0] upper_lane;

    memc_gated_reg #(
        .WIDTH     (1),
        .HAS_RESET (1)
    ) u_upper_planned (
        .clk     (clk),
        .load    (enable & (slot_cycle == UPPER_PLAN_CYCLE)),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (search_slot & ~next_in_row_zero),
        .q       (upper_planned)
    );

    memc_gated_reg #(
        .WIDTH (11)
    ) u_upper_plan (
        .clk     (clk),
        .load    (enable & (slot_cycle == UPPER_PLAN_CYCLE) & search_slot),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({upper_row_residue, upper_column}),
        .q       ({upper_residue, upper_word, upper_lane})
    );

    wire [15:0] upper_next;

    memc_gated_reg #(
        .WIDTH (16)
    ) u_upper_next (
        .clk     (clk),
        .load    (enable & (slot_cycle == READ_UPPER_CYCLE + 6'd1) & upper_planned),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (ram_rdata[16*upper_lane +: 16]),
        .q       (upper_next)
    );

    memc_gated_reg #(
        .WIDTH     (16),
        .HAS_RESET (1)
    ) u_upper_vector (
        .clk     (clk),
        .load    (slot_end & (lead_in | search_slot)),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ((lead_in | next_in_row_zero) ? 16'd0 : upper_next),
        .q       (upper_vector)
    );

    // ==================================================================
    // Render window plan
    // ==================================================================

    // Each of the two block rows keeps two words (previous and current),
    // enough for the three columns of a full cell row slot and the four of
    // a half-height one. A word is read only when the window moves on.
    wire render_half_row = (cell_row == 8'd0) | (cell_row == block_rows);

    // Row residues over both eyes (row = eye * BH + row in eye). The top
    // block row is r - 1, or 0 for r = 0, and the bottom one is r, or
    // BH - 1 for r = BH.
    wire [1:0] cell_row_residue      = residue3({2'b00, cell_row});
    wire [1:0] top_in_eye_residue    = (cell_row == 8'd0) ? 2'd0 : residue_less_one(cell_row_residue);
    wire [1:0] bottom_in_eye_residue = (cell_row == block_rows) ? residue_less_one(cell_row_residue)
                                                                : cell_row_residue;
    wire [1:0] top_residue_next      = cell_eye ? residue_sum(top_in_eye_residue, block_rows_residue)
                                                : top_in_eye_residue;
    wire [1:0] bottom_residue_next   = cell_eye ? residue_sum(bottom_in_eye_residue, block_rows_residue)
                                                : bottom_in_eye_residue;

    // rightmost column of the slot, clamped
    wire [9:0] right_column_raw = render_half_row ? {cell_index, 1'b0} + 10'd2 : {1'b0, cell_index} + 10'd1;
    wire [6:0] window_word_next = (right_column_raw > {1'b0, last_column}) ? last_column[8:2] : right_column_raw[8:2];

    // columns c0 .. c0+3 of the slot start at c0 = j-1 (full row) or 2j-1
    wire signed [10:0] first_column_next = render_half_row ? $signed({1'b0, cell_index, 1'b0}) - 11'sd1
                                                           : $signed({2'b00, cell_index}) - 11'sd1;

    wire        [6:0]  window_word;
    wire               window_advance;
    wire signed [10:0] first_column;
    wire        [1:0]  top_residue;
    wire        [1:0]  bottom_residue;

    memc_gated_reg #(
        .WIDTH     (1),
        .HAS_RESET (1)
    ) u_window_advance (
        .clk     (clk),
        .load    (enable & (slot_cycle == PLAN_CYCLE)),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (render_slot & ((cell_index == 9'd0) | (window_word_next != window_word))),
        .q       (window_advance)
    );

    memc_gated_reg #(
        .WIDTH (22)
    ) u_window_plan (
        .clk     (clk),
        .load    (enable & (slot_cycle == PLAN_CYCLE) & render_slot),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({window_word_next, first_column_next, top_residue_next, bottom_residue_next}),
        .q       ({window_word, first_column, top_residue, bottom_residue})
    );

    // Columns clamped to the frame, as positions in the eight-vector
    // window. Column k can only sit at positions k+1 to 7 (at most six
    // choices), which keeps the selection small. The position and its
    // offset from k+1 are registered in turn.
    wire [11:0] column_position_next;
    wire [11:0] column_position;
    wire [11:0] column_slot_next;
    wire [11:0] column_slot;

    genvar column;
    generate
        for (column = 0; column < 4; column = column + 1) begin : g_column_slot
            localparam signed [10:0] OFFSET = column;

            wire signed [10:0] column_raw     = first_column + OFFSET;
            wire        [8:0]  column_clamped = (column_raw < 0) ? 9'd0
                                              : (column_raw > $signed({2'b00, last_column})) ? last_column
                                              : column_raw[8:0];
            wire        [2:0]  position       = column_position[3*column +: 3];

            assign column_position_next[3*column +: 3] = {column_clamped[8:2] == window_word, column_clamped[1:0]};
            assign column_slot_next[3*column +: 3]     = (position > column) ? position - (column + 1) : 3'd0;
        end
    endgenerate

    memc_gated_reg #(
        .WIDTH (12)
    ) u_column_position (
        .clk     (clk),
        .load    (enable & (slot_cycle == POSITION_CYCLE) & render_slot),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (column_position_next),
        .q       (column_position)
    );

    memc_gated_reg #(
        .WIDTH (12)
    ) u_column_slot (
        .clk     (clk),
        .load    (enable & (slot_cycle == SELECT_CYCLE) & render_slot),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (column_slot_next),
        .q       (column_slot)
    );

    // ==================================================================
    // Render window
    // ==================================================================

    wire [63:0] top_previous;
    wire [63:0] top_current;
    wire [63:0] bottom_previous;
    wire [63:0] bottom_current;

    wire capture_top    = enable & (slot_cycle == READ_TOP_CYCLE + 6'd1) & window_advance;
    wire capture_bottom = enable & (slot_cycle == READ_BOTTOM_CYCLE + 6'd1) & window_advance;

    memc_gated_reg #(
        .WIDTH (64)
    ) u_top_previous (
        .clk     (clk),
        .load    (capture_top),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (top_current),
        .q       (top_previous)
    );

    memc_gated_reg #(
        .WIDTH (64)
    ) u_top_current (
        .clk     (clk),
        .load    (capture_top),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (ram_rdata),
        .q       (top_current)
    );

    memc_gated_reg #(
        .WIDTH (64)
    ) u_bottom_previous (
        .clk     (clk),
        .load    (capture_bottom),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (bottom_current),
        .q       (bottom_previous)
    );

    memc_gated_reg #(
        .WIDTH (64)
    ) u_bottom_current (
        .clk     (clk),
        .load    (capture_bottom),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (ram_rdata),
        .q       (bottom_current)
    );

    // The selection is left unregistered: both words are in place from
    // t = 6, where the renderer registers the rounded displacements.
    // Window position p is previous lane p (p < 4) or current lane p-4.
    wire [127:0] top_pair    = {top_current, top_previous};
    wire [127:0] bottom_pair = {bottom_current, bottom_previous};

    generate
        for (column = 0; column < 4; column = column + 1) begin : g_select
            wire [2:0] offset = column_slot[3*column +: 3];

            wire [16*(7-column)-1:0] top_reach    = top_pair[127:16*(column+1)];
            wire [16*(7-column)-1:0] bottom_reach = bottom_pair[127:16*(column+1)];

            assign render_vectors_top[16*column +: 16]    = top_reach[16*offset +: 16];
            assign render_vectors_bottom[16*column +: 16] = bottom_reach[16*offset +: 16];
        end
    endgenerate

    // ==================================================================
    // Macro port
    // ==================================================================

    // Accesses are decoded from the slot cycle a cycle ahead, so that the
    // port registers are loaded from local flops. The window reads are
    // qualified only here, because the window plan is registered at t = 1.
    wire port_top;
    wire port_bottom;
    wire port_upper;

    memc_gated_reg #(
        .WIDTH     (4),
        .HAS_RESET (1)
    ) u_port_phase (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({(slot_cycle == WRITE_CYCLE - 6'd2) & write_pending,
                   (slot_cycle == READ_UPPER_CYCLE - 6'd2) & upper_planned,
                   slot_cycle == READ_BOTTOM_CYCLE - 6'd2,
                   slot_cycle == READ_TOP_CYCLE - 6'd2}),
        .q       ({port_write, port_upper, port_bottom, port_top})
    );

    wire read_request  = ((port_top | port_bottom) & window_advance) | port_upper;
    wire write_request = port_write;

    wire       ram_ce_next   = read_request | write_request;
    wire       ram_we_next   = write_request;
    wire [7:0] ram_addr_next = ({8{port_top}}    & store_address(top_residue, window_word))
                             | ({8{port_bottom}} & store_address(bottom_residue, window_word))
                             | ({8{port_upper}}  & store_address(upper_residue, upper_word))
                             | ({8{port_write}}  & store_address(write_residue, write_word));

    wire       ram_ce;
    wire       ram_we;
    reg  [7:0] ram_addr;

    memc_gated_reg #(
        .WIDTH     (2),
        .HAS_RESET (1)
    ) u_ram_control (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({ram_we_next, ram_ce_next}),
        .q       ({ram_we, ram_ce})
    );

    // The address takes a load enable on its data inputs, not a clock
    // gate. A gate at the macro sees an early clock, and its enable would
    // carry the global enable, which arrives late there.
    always @(posedge clk) begin
        if (enable & ram_ce_next)
            ram_addr <= ram_addr_next;
    end

    memc_sram_256x64 u_ram (
        .clk          (clk),
        .clock_enable (enable & ~rst),
        .scan_en      (scan_en),
        .ce           (ram_ce),
        .we           (ram_we),
        .addr         (ram_addr),
        .wdata        (store_word),
        .rdata        (ram_rdata)
    );

    // ==================================================================
    // Vector port
    // ==================================================================

    memc_gated_reg #(
        .WIDTH     (33),
        .HAS_RESET (1)
    ) u_vector_word (
        .clk     (clk),
        .load    (search_done),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({search_last_column & search_last_row, 1'b0, block_eye, final_sad, final_vector}),
        .q       ({vec_tlast, vec_tdata})
    );

    // valid is ungated, so a stall never repeats a word
    reg vector_valid;

    always @(posedge clk) begin
        if (rst)
            vector_valid <= 1'b0;
        else
            vector_valid <= search_done;
    end

    assign vec_tvalid = vector_valid;

    // ==================================================================
    // Checks
    // ==================================================================

    always @(posedge clk) begin
        if (!rst && enable) begin
            assert (!(word_complete && write_pending))
                else $error("vector store: word completed while the previous write is pending");
            assert (!(ram_ce && !ram_we) || (slot_cycle == READ_TOP_CYCLE) || (slot_cycle == READ_BOTTOM_CYCLE)
                    || (slot_cycle == READ_UPPER_CYCLE))
                else $error("vector store: read outside its slot cycles");
            assert (!(ram_ce && ram_we) || (slot_cycle == WRITE_CYCLE))
                else $error("vector store: write outside its slot cycle");
            assert (!(read_request && write_request))
                else $error("vector store: read and write requested for the same edge");
        end
    end

endmodule
