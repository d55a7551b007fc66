// ----------------------------------------------------------------------
// memc_luma_window.v   Luma search window, four interleaved macros
// ----------------------------------------------------------------------

module memc_luma_window (
    input  wire         clk,
    input  wire         rst,
    input  wire         enable,
    input  wire         scan_en,
    input  wire [5:0]   slot_cycle,
    input  wire         lead_in,
    input  wire         search_slot,
    input  wire [8:0]   search_bx,
    input  wire [7:0]   search_by,
    input  wire [8:0]   width_blocks,
    input  wire [7:0]   height_blocks,
    input  wire [255:0] beat_data,
    input  wire [3:0]   read_rows,
    input  wire [2:0]   read_word,
    input  wire [3:0]   read_offset,
    input  wire [4:0]   read_line,
    output wire [319:0] rows
);

    // Read command: lines read_line to read_line+3 (counted from line
    // 8s-12) under the mask read_rows, word b-3+read_word, span start
    // read_offset. Row u returns pixels read_offset-1 to read_offset+8 of
    // its word, zero outside the word, three cycles after the command.

    // ==================================================================
    // Ring context
    // ==================================================================

    // write_position is the fill position of this slot, read_base the
    // position of word b-3, read_group the line group of line 8s-12.
    // They move on at cycle 42, after the last fill write, because the
    // first read of the next slot is issued at cycle 44.
    wire [5:0] write_position;
    wire [5:0] read_base;
    wire [2:0] read_group;

    wire last_column = search_bx == width_blocks - 9'd1;
    wire last_row    = search_by == height_blocks - 8'd1;

    wire [5:0] position_step = (write_position == 6'd41) ? 6'd0 : write_position + 6'd1;
    wire [5:0] base_step     = (read_base == 6'd41) ? 6'd0 : read_base + 6'd1;
    wire [2:0] group_step    = (read_group >= 3'd4) ? read_group - 3'd4 : read_group + 3'd2;

    reg [5:0] next_position;
    reg [5:0] next_base;
    reg [2:0] next_group;

    always @* begin
        next_position = write_position;
        next_base = read_base;
        next_group = read_group;
        if (lead_in) begin
            next_position = 6'd3;
            next_base = 6'd39;
            next_group = 3'd3;
        end else if (!last_column) begin
            next_position = position_step;
            next_base = base_step;
        end else if (last_row) begin
            next_group = 3'd3;
        end else begin
            next_group = group_step;
        end
    end

    wire context_load = enable & (lead_in | search_slot) & (slot_cycle == 6'd42);

    memc_gated_reg #(.WIDTH(15), .HAS_RESET(1)) u_context (
        .clk     (clk),
        .load    (context_load),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({next_group, next_base, next_position}),
        .q       ({read_group, read_base, write_position})
    );

    // ==================================================================
    // Fill writes
    // ==================================================================

    // Words up to b = BW-5 belong to row s, later ones to the next row.
    wire       own_row      = {1'b0, search_bx} + 10'd5 <= {1'b0, width_blocks};
    wire [2:0] own_group    = (read_group == 3'd5) ? 3'd0 : read_group + 3'd1;
    wire [2:0] later_group  = (read_group >= 3'd3) ? read_group - 3'd3 : read_group + 3'd3;
    wire [2:0] slot_group   = own_row ? own_group : last_row ? 3'd4 : later_group;
    wire       slot_writes  = search_slot & ~last_column;

    wire       write_active;
    wire [2:0] write_group;

    memc_gated_reg #(.WIDTH(4), .HAS_RESET(1)) u_write_slot (
        .clk     (clk),
        .load    (enable & (slot_cycle == 6'd28)),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({slot_writes, slot_group}),
        .q       ({write_active, write_group})
    );

    // Writes are decoded in their own cycle, not registered ahead, because
    // the lead-in starts at cycle 1 straight from the idle state.

    // lead-in beat i = t-1 or t-4 carries word i div 12, pair i mod 12
    wire       lead_first  = (slot_cycle >= 6'd1) & (slot_cycle <= 6'd21);
    wire       lead_second = (slot_cycle >= 6'd25) & (slot_cycle <= 6'd39);
    wire       lead_write  = lead_in & (lead_first | lead_second);
    wire [5:0] lead_beat   = lead_first ? slot_cycle - 6'd1 : slot_cycle - 6'd4;
    wire [1:0] lead_word   = (lead_beat >= 6'd24) ? 2'd2 : (lead_beat >= 6'd12) ? 2'd1 : 2'd0;
    wire [5:0] lead_pair   = lead_beat - {lead_word, 3'd0} - {1'b0, lead_word, 2'd0};

    wire       main_write  = write_active & (slot_cycle >= 6'd29) & (slot_cycle <= 6'd40);
    wire [5:0] main_pair   = slot_cycle - 6'd29;

    wire       fill_write  = lead_write | main_write;
    wire [3:0] pair        = lead_in ? lead_pair[3:0] : main_pair[3:0];
    wire [5:0] fill_place  = lead_in ? {4'd0, lead_word} : write_position;
    wire [2:0] fill_base   = lead_in ? 3'd4 : write_group;
    wire [3:0] group_sum   = {1'b0, fill_base} + {1'b0, pair[3:1]};
    wire [2:0] fill_group  = (group_sum >= 4'd6) ? group_sum[2:0] - 3'd6 : group_sum[2:0];
    wire [7:0] fill_address = 8'd42 * {5'd0, fill_group} + {2'd0, fill_place};

    // lines L0+2i and L0+2i+1: macros 0 and 1 for even pairs, else 2 and 3
    wire [3:0] write_macros = fill_write ? (pair[0] ? 4'b1100 : 4'b0011) : 4'b0000;

    // ==================================================================
    // Read address
    // ==================================================================

    wire [5:0] position_sum  = read_base + {3'd0, read_word};
    wire [5:0] read_position = (position_sum >= 6'd42) ? position_sum - 6'd42 : position_sum;

    reg [31:0] command_address;
    reg [3:0]  command_enable;

    integer macro;
    reg [1:0] line_index;
    reg [5:0] line;
    reg [4:0] line_group_sum;
    reg [2:0] line_group;

    always @* begin
        command_address = 32'd0;
        command_enable = 4'd0;
        for (macro = 0; macro < 4; macro = macro + 1) begin
            line_index = macro[1:0] - read_line[1:0];
            line = {1'b0, read_line} + {4'd0, line_index};
            line_group_sum = {2'd0, read_group} + {1'b0, line[5:2]};
            if (line_group_sum >= 5'd12)
                line_group = line_group_sum[2:0] - 3'd4;
            else if (line_group_sum >= 5'd6)
                line_group = line_group_sum[2:0] - 3'd6;
            else
                line_group = line_group_sum[2:0];
            command_address[8*macro +: 8] = 8'd42 * {5'd0, line_group} + {2'd0, read_position};
            command_enable[macro] = |(read_rows & (4'b0001 << line_index));
        end
    end

    // The tags carry the offset, the rotation and the row mask to the data
    // cycle. Enables and tags load while a read is in flight, so they
    // clear one edge after the last one.
    wire [3:0]  read_enable;
    wire [31:0] read_address;
    wire [9:0]  tag_read;
    wire [9:0]  tag_data;

    wire issue_busy = (|read_rows) | (|tag_read[9:6]);
    wire data_busy  = (|tag_read[9:6]) | (|tag_data[9:6]);

    memc_gated_reg #(.WIDTH(14), .HAS_RESET(1)) u_read_enable (
        .clk     (clk),
        .load    (enable & issue_busy),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({command_enable, read_rows, read_line[1:0], read_offset}),
        .q       ({read_enable, tag_read})
    );

    memc_gated_reg #(.WIDTH(32)) u_read_address (
        .clk     (clk),
        .load    (enable & (|read_rows)),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (command_address),
        .q       (read_address)
    );

    memc_gated_reg #(.WIDTH(10), .HAS_RESET(1)) u_tag_data (
        .clk     (clk),
        .load    (enable & data_busy),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (tag_read),
        .q       (tag_data)
    );

    // ==================================================================
    // Macros
    // ==================================================================

    wire         macro_clock_enable = enable & ~rst;
    wire [511:0] read_data;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_macro
            wire write = write_macros[bank];

            memc_sram_256x128 u_ram (
                .clk          (clk),
                .clock_enable (macro_clock_enable),
                .scan_en      (scan_en),
                .ce           (write | read_enable[bank]),
                .we           (write),
                .addr         (write ? fill_address : read_address[8*bank +: 8]),
                .wdata        (bank[0] ? beat_data[255:128] : beat_data[127:0]),
                .rdata        (read_data[128*bank +: 128])
            );
        end
    endgenerate

    // ==================================================================
    // Row extraction
    // ==================================================================

    wire [3:0] data_offset = tag_data[3:0];
    wire [1:0] data_turn   = tag_data[5:4];
    wire [3:0] data_rows   = tag_data[9:6];

    wire [319:0] spans;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_span
            wire [143:0] padded  = {8'd0, read_data[128*bank +: 128], 8'd0};
            wire [143:0] shifted = padded >> {data_offset, 3'd0};

            assign spans[80*bank +: 80] = shifted[79:0];
        end
    endgenerate

    genvar row;
    generate
        for (row = 0; row < 4; row = row + 1) begin : g_row
            wire [1:0] source = data_turn + row[1:0];

            memc_gated_reg #(.WIDTH(80)) u_row (
                .clk     (clk),
                .load    (enable & data_rows[row]),
                .rst     (rst),
                .scan_en (scan_en),
                .d       (spans[80*source +: 80]),
                .q       (rows[80*row +: 80])
            );
        end
    endgenerate

    // ==================================================================
    // Checks
    // ==================================================================

    always @(posedge clk) begin
        if (!rst && enable)
            assert ((write_macros & read_enable) == 4'd0) else $error("memc_luma_window: read and write in one cycle");
    end

endmodule
