// ----------------------------------------------------------------------
// memc_control.v   Frame-pair and slot sequencing, global enable
// ----------------------------------------------------------------------

module memc_control (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        scan_en,

    input  wire        fill_has_beat,
    input  wire        fill_head_user,
    input  wire        pixel_room,

    input  wire [8:0]  config_width_blocks,
    input  wire [7:0]  config_height_blocks,
    input  wire [9:0]  config_penalty,
    input  wire [15:0] config_seed,

    output wire        rst,
    output wire        enable,
    output wire        frame_start,

    output wire [5:0]  slot_cycle,
    output wire        lead_in,
    output wire        search_slot,
    output wire        next_block_valid,
    output wire [8:0]  search_bx,
    output wire [7:0]  search_by,
    output wire        search_eye,
    output wire        render_slot,
    output wire        render_eye,
    output wire [7:0]  render_row,
    output wire [8:0]  render_index,
    output wire [8:0]  width_blocks,
    output wire [7:0]  height_blocks,
    output wire [9:0]  penalty,
    output wire [15:0] seed,

    output wire [7:0]  last_group_word,
    output wire [15:0] rgb_group_limit,

    output wire        frame_pair_active,
    output wire [15:0] frame_pairs_completed
);

    // ==================================================================
    // Reset synchroniser and global enable
    // ==================================================================

    wire reset_n_synced;

    memc_sync u_reset_sync (
        .clk (clk),
        .d   (core_rst_n),
        .q   (reset_n_synced)
    );

    assign rst = ~reset_n_synced;

    assign enable = fill_has_beat & pixel_room;

    // ==================================================================
    // Slot cycle
    // ==================================================================

    wire active;

    // registered t = 44 flag, since slot_end fans out to every slot register
    wire slot_end;

    // the tuser beat is consumed in the idle cycle, which is t = 0 of the lead-in
    assign frame_start = enable & ~active & fill_head_user;

    reg [5:0] slot_cycle_next;

    always @(*) begin
        if (frame_start)
            slot_cycle_next = 6'd1;
        else if (~active | slot_end)
            slot_cycle_next = 6'd0;
        else
            slot_cycle_next = slot_cycle + 6'd1;
    end

    memc_gated_reg #(
        .WIDTH       (7),
        .HAS_RESET   (1),
        .RESET_VALUE (0)
    ) u_slot_cycle (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({active & (slot_cycle == 6'd43), slot_cycle_next}),
        .q       ({slot_end, slot_cycle})
    );

    // ==================================================================
    // Frame-pair settings
    // ==================================================================

    wire [9:0] config_render_start = {1'b0, config_width_blocks} + {2'b00, config_width_blocks[8:1]};
    wire [9:0] render_start;

    memc_gated_reg #(
        .WIDTH       (53),
        .HAS_RESET   (1),
        .RESET_VALUE ({10'd480, 16'hACE1, 10'd32, 8'd180, 9'd320})
    ) u_settings (
        .clk     (clk),
        .load    (frame_start),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({config_render_start, config_seed, config_penalty, config_height_blocks, config_width_blocks}),
        .q       ({render_start, seed, penalty, height_blocks, width_blocks})
    );

    // end values of the position counters, kept off the slot-end paths
    wire [8:0] width_less_one;
    wire [8:0] width_less_two;
    wire [8:0] half_width_less_one;
    wire [7:0] height_less_one;

    memc_gated_reg #(
        .WIDTH       (35),
        .HAS_RESET   (1),
        .RESET_VALUE ({9'd319, 9'd318, 9'd159, 8'd179})
    ) u_settings_limits (
        .clk     (clk),
        .load    (frame_start),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({config_width_blocks - 9'd1, config_width_blocks - 9'd2,
                   {1'b0, config_width_blocks[8:1]} - 9'd1, config_height_blocks - 8'd1}),
        .q       ({width_less_one, width_less_two, half_width_less_one, height_less_one})
    );

    // Last group word K = NG - 1 = ceil((W - 8) / 24) - 1 = floor((BW - 2) / 3),
    // as ((BW - 2) * 171) >> 9, which is exact for 9-bit values. It takes two
    // register steps during the lead-in and is first used in main slot 0.
    wire [16:0] third_high;
    wire [12:0] third_low;
    wire [16:0] third_sum = third_high + {4'd0, third_low};

    memc_gated_reg #(
        .WIDTH       (38),
        .HAS_RESET   (1),
        .RESET_VALUE ({17'd50880, 13'd3498, 8'd106})
    ) u_last_word (
        .clk     (clk),
        .load    (enable & lead_in),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({{1'b0, width_less_two, 7'd0} + {3'd0, width_less_two, 5'd0},
                   {1'b0, width_less_two, 3'd0} + {3'd0, width_less_two, 1'b0} + {4'd0, width_less_two},
                   third_sum[16:9]}),
        .q       ({third_high, third_low, last_group_word})
    );

    // ==================================================================
    // Position decode
    // ==================================================================

    // The positions only move at the end of a slot, so their end tests and
    // the group-limit sums are registered on every enabled edge and are
    // valid from t = 2, well before the slot end at t = 44. This keeps the
    // comparators off the slot-end paths.
    wire [9:0]  slot_number;
    wire [15:0] row_base_limit;
    wire [4:0]  residue;

    wire render_half_row_now = (render_row == 8'd0) | (render_row == height_blocks);

    reg  [4:0]  residue_step;

    always @(*) begin
        if (render_half_row_now)
            residue_step = (render_index == 9'd0) ? 5'd4 : 5'd16;
        else if (render_index == 9'd0)
            residue_step = 5'd0;
        else if (render_index == 9'd1)
            residue_step = 5'd4;
        else
            residue_step = 5'd8;
    end

    wire [5:0] residue_sum       = {1'b0, residue} + {1'b0, residue_step};
    wire       residue_carry_now = residue_sum >= 6'd24;
    wire [4:0] residue_after_now = residue_carry_now ? residue_sum[4:0] - 5'd24 : residue_sum[4:0];

    wire        search_last_column;
    wire        search_last_row;
    wire        search_done;
    wire        search_next_is_last;
    wire        render_last_index;
    wire        render_last_row;
    wire        render_done;
    wire        render_start_due;
    wire        residue_carry;
    wire [4:0]  residue_after;
    wire [15:0] next_row_base;

    wire search_last_column_now = search_bx == width_less_one;
    wire search_last_row_now    = search_by == height_less_one;
    wire render_last_index_now  = render_half_row_now ? (render_index == half_width_less_one)
                                                      : (render_index == width_less_one);
    wire render_last_row_now    = render_row == height_blocks;

    memc_gated_reg #(
        .WIDTH       (30),
        .HAS_RESET   (1),
        .RESET_VALUE (0)
    ) u_position_decode (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({search_last_column_now,
                   search_last_row_now,
                   search_last_column_now & search_last_row_now & search_eye,
                   search_eye & search_last_row_now & (search_bx == width_less_two),
                   render_last_index_now,
                   render_last_row_now,
                   render_last_index_now & render_last_row_now & render_eye,
                   slot_number + 10'd1 == render_start,
                   residue_carry_now,
                   residue_after_now,
                   row_base_limit + {8'd0, last_group_word} + 16'd1}),
        .q       ({search_last_column,
                   search_last_row,
                   search_done,
                   search_next_is_last,
                   render_last_index,
                   render_last_row,
                   render_done,
                   render_start_due,
                   residue_carry,
                   residue_after,
                   next_row_base})
    );

    // ==================================================================
    // Slot state
    // ==================================================================

    wire main_slot = active & ~lead_in;
    wire frame_end = slot_end & main_slot & render_slot & render_done;

    reg        active_next;
    reg        lead_in_next;
    reg        search_slot_next;
    reg        render_slot_next;
    reg [9:0]  slot_number_next;
    reg [8:0]  search_bx_next;
    reg [7:0]  search_by_next;
    reg        search_eye_next;
    reg        render_eye_next;
    reg [7:0]  render_row_next;
    reg [8:0]  render_index_next;

    always @(*) begin
        active_next       = active;
        lead_in_next      = lead_in;
        search_slot_next  = search_slot;
        render_slot_next  = render_slot;
        slot_number_next  = slot_number;
        search_bx_next    = search_bx;
        search_by_next    = search_by;
        search_eye_next   = search_eye;
        render_eye_next   = render_eye;
        render_row_next   = render_row;
        render_index_next = render_index;

        if (frame_start) begin
            active_next       = 1'b1;
            lead_in_next      = 1'b1;
            search_slot_next  = 1'b0;
            render_slot_next  = 1'b0;
            slot_number_next  = 10'd0;
            search_bx_next    = 9'd0;
            search_by_next    = 8'd0;
            search_eye_next   = 1'b0;
            render_eye_next   = 1'b0;
            render_row_next   = 8'd0;
            render_index_next = 9'd0;
        end else if (slot_end) begin
            lead_in_next = 1'b0;

            // search walks blocks in raster order, eye 0 first
            if (lead_in) begin
                search_slot_next = 1'b1;
            end else if (search_slot) begin
                if (search_done)
                    search_slot_next = 1'b0;
                if (search_last_column) begin
                    search_bx_next = 9'd0;
                    if (search_last_row) begin
                        search_by_next  = 8'd0;
                        search_eye_next = 1'b1;
                    end else begin
                        search_by_next = search_by + 8'd1;
                    end
                end else begin
                    search_bx_next = search_bx + 9'd1;
                end
            end

            // render starts 1.5 block rows behind the search
            if (lead_in) begin
                slot_number_next = 10'd0;
                render_slot_next = render_start == 10'd0;
            end else if (~render_slot) begin
                slot_number_next = slot_number + 10'd1;
                render_slot_next = render_start_due;
            end else if (render_last_index) begin
                render_index_next = 9'd0;
                if (render_last_row) begin
                    render_row_next = 8'd0;
                    render_eye_next = 1'b1;
                end else begin
                    render_row_next = render_row + 8'd1;
                end
            end else begin
                render_index_next = render_index + 9'd1;
            end

            if (frame_end) begin
                active_next      = 1'b0;
                search_slot_next = 1'b0;
                render_slot_next = 1'b0;
            end
        end
    end

    reg next_block_valid_next;

    always @(*) begin
        if (frame_start)
            next_block_valid_next = 1'b1;
        else if (lead_in)
            next_block_valid_next = 1'b1;
        else
            next_block_valid_next = search_slot_next & ~search_next_is_last;
    end

    wire slot_load = frame_start | (enable & slot_end);

    memc_gated_reg #(
        .WIDTH       (51),
        .HAS_RESET   (1),
        .RESET_VALUE (0)
    ) u_slot_state (
        .clk     (clk),
        .load    (slot_load),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({active_next, lead_in_next, search_slot_next, next_block_valid_next,
                   render_slot_next, slot_number_next,
                   search_eye_next, search_by_next, search_bx_next,
                   render_eye_next, render_row_next, render_index_next}),
        .q       ({active, lead_in, search_slot, next_block_valid,
                   render_slot, slot_number,
                   search_eye, search_by, search_bx,
                   render_eye, render_row, render_index})
    );

    // ==================================================================
    // RGB group limit
    // ==================================================================

    // The limit lo(n) + 3 is kept as a register that moves with the
    // render position. Inside a cell row lo grows by at most one group a
    // slot, so only the offset of x_first - 8 into its 24-pixel word is
    // tracked (residue); a new row starts at the next row base.
    reg [15:0] row_base_limit_next;
    reg [15:0] group_limit_next;
    reg [4:0]  residue_next;

    always @(*) begin
        row_base_limit_next = row_base_limit;
        group_limit_next    = rgb_group_limit;
        residue_next        = residue;

        if (frame_start) begin
            row_base_limit_next = 16'd3;
            group_limit_next    = 16'd3;
            residue_next        = 5'd0;
        end else if (slot_end & main_slot & render_slot) begin
            if (render_last_index) begin
                row_base_limit_next = next_row_base;
                group_limit_next    = next_row_base;
                residue_next        = 5'd0;
            end else begin
                group_limit_next = rgb_group_limit + {15'd0, residue_carry};
                residue_next     = residue_after;
            end
        end
    end

    memc_gated_reg #(
        .WIDTH       (37),
        .HAS_RESET   (1),
        .RESET_VALUE ({16'd3, 16'd3, 5'd0})
    ) u_group_limit (
        .clk     (clk),
        .load    (slot_load),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({row_base_limit_next, group_limit_next, residue_next}),
        .q       ({row_base_limit, rgb_group_limit, residue})
    );

    // ==================================================================
    // Status
    // ==================================================================

    assign frame_pair_active = active;

    memc_gated_reg #(
        .WIDTH       (16),
        .HAS_RESET   (1),
        .RESET_VALUE (0)
    ) u_frame_pairs (
        .clk     (clk),
        .load    (enable & frame_end),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (frame_pairs_completed + 16'd1),
        .q       (frame_pairs_completed)
    );

endmodule
