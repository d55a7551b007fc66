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
    // Slot decode
    // ==================================================================

    // Decodes are taken one enabled cycle early and registered, as in
    // memc_search, and the lead-in flag of the next cycle is exact from
    // t = 2. The position tests hold for a whole slot, so their copies
    // are exact from t = 1 and are used at cycles 27 and 42.
    function [5:0] ahead(input [5:0] cycle);
        begin
            ahead = (cycle == 6'd0) ? 6'd44 : cycle - 6'd1;
        end
    endfunction

    wire slot_end  = slot_cycle == 6'd44;
    wire lead_next = lead_in & ~slot_end;

    wire lead_seen;
    wire context_load;
    wire write_slot_load;
    wire last_column;
    wire last_row;
    wire own_row;

    memc_gated_reg #(.WIDTH(6), .HAS_RESET(1)) u_slot_decode (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({lead_next, (lead_in | search_slot) & (slot_cycle == ahead(6'd42)), slot_cycle == ahead(6'd27),
                   search_bx == width_blocks - 9'd1,
                   search_by == height_blocks - 8'd1,
                   {1'b0, search_bx} + 10'd5 <= {1'b0, width_blocks}}),
        .q       ({lead_seen, context_load, write_slot_load, last_column, last_row, own_row})
    );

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
        if (lead_seen) begin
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

    memc_gated_reg #(.WIDTH(15), .HAS_RESET(1)) u_context (
        .clk     (clk),
        .load    (enable & context_load),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({next_group, next_base, next_position}),
        .q       ({read_group, read_base, write_position})
    );

    // ==================================================================
    // Fill writes
    // ==================================================================

    // Words up to b = BW-5 belong to row s, later ones to the next row.
    wire [2:0] own_group    = (read_group == 3'd5) ? 3'd0 : read_group + 3'd1;
    wire [2:0] later_group  = (read_group >= 3'd3) ? read_group - 3'd3 : read_group + 3'd3;
    wire [2:0] slot_group   = own_row ? own_group : last_row ? 3'd4 : later_group;
    wire       slot_writes  = search_slot & ~last_column;

    wire       write_active;
    wire [2:0] write_group;
    wire [2:0] write_line_group;

    // loaded at cycle 27, so the write decode of cycle 28 can use it
    memc_gated_reg #(.WIDTH(4), .HAS_RESET(1)) u_write_slot (
        .clk     (clk),
        .load    (enable & write_slot_load),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({slot_writes, slot_group}),
        .q       ({write_active, write_group})
    );

    // The writes of the next cycle are decoded and registered as macro
    // pair, line group with its row offset (42 words a group) and word
    // position, so only one adder is left ahead of the macro pins. The
    // first lead-in write (t = 1) cannot be foreseen from the idle state,
    // so its strobes come straight from lead_in, which drives only those
    // two pins. Its place (group 4, word 0) is registered whenever no
    // write is due.

    // lead-in beat i at t = i+1 or i+4 carries word i div 12, pair i mod 12
    wire       lead_first  = (slot_cycle >= ahead(6'd1)) & (slot_cycle <= ahead(6'd21));
    wire       lead_second = (slot_cycle >= ahead(6'd25)) & (slot_cycle <= ahead(6'd39));
    wire       lead_write  = lead_next & (lead_first | lead_second);
    wire [5:0] lead_beat   = lead_first ? slot_cycle - ahead(6'd1) : slot_cycle - ahead(6'd4);
    wire [1:0] lead_word   = (lead_beat >= 6'd24) ? 2'd2 : (lead_beat >= 6'd12) ? 2'd1 : 2'd0;
    wire [5:0] lead_pair   = lead_beat - {lead_word, 3'd0} - {1'b0, lead_word, 2'd0};
    wire [2:0] lead_half   = lead_pair[3:1];
    wire [2:0] lead_group  = (lead_half >= 3'd2) ? lead_half - 3'd2 : lead_half + 3'd4;

    // Main pair p at t = 29+p goes to group write_group + p div 2, which
    // moves on by one after every odd pair.
    wire       main_write  = write_active & (slot_cycle >= ahead(6'd29)) & (slot_cycle <= ahead(6'd40));
    wire       main_first  = slot_cycle == ahead(6'd29);
    wire       main_odd    = slot_cycle[0];
    wire [2:0] main_step   = (write_line_group == 3'd5) ? 3'd0 : write_line_group + 3'd1;
    wire [2:0] main_group  = main_first ? write_group : main_odd ? write_line_group : main_step;

    wire       write_next  = lead_write | main_write;
    wire       pair_odd    = lead_next ? lead_pair[0] : main_odd;
    wire [2:0] fill_group  = lead_next ? lead_group : main_group;
    wire [5:0] fill_place  = lead_next ? {4'd0, lead_word} : write_position;

    // lines L0+2i and L0+2i+1: macros 0 and 1 for even pairs, else 2 and 3
    wire [3:0] macros_next = write_next ? (pair_odd ? 4'b1100 : 4'b0011) : 4'b0000;

    wire [2:0] group_next = write_next ? fill_group : 3'd4;
    wire [5:0] place_next = write_next ? fill_place : 6'd0;

    wire [3:0] write_due;
    wire [7:0] group_base;
    wire [5:0] write_place;

    memc_gated_reg #(.WIDTH(21), .HAS_RESET(1), .RESET_VALUE({4'd0, 3'd4, 8'd168, 6'd0})) u_write_due (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({macros_next, group_next, 8'd42 * {5'd0, group_next}, place_next}),
        .q       ({write_due, write_line_group, group_base, write_place})
    );

    wire [7:0] fill_address = group_base + {2'd0, write_place};
    wire       lead_start   = lead_in & ~lead_seen;
    wire [3:0] write_macros = write_due | {2'b00, lead_start, lead_start};

    // ==================================================================
    // Read address
    // ==================================================================

    wire [5:0] position_sum  = read_base + {3'd0, read_word};
    wire [5:0] read_position = (position_sum >= 6'd42) ? position_sum - 6'd42 : position_sum;

    // Lines read_line to read_line+3 span at most two line groups. Macro m
    // holds a line of the second group when m < read_line mod 4, so both
    // addresses are formed once and each macro picks one.
    wire [3:0] group_sum    = {1'b0, read_group} + {1'b0, read_line[4:2]};
    wire [2:0] first_group  = (group_sum >= 4'd12) ? group_sum[2:0] - 3'd4 :
                              (group_sum >= 4'd6) ? group_sum[2:0] - 3'd6 : group_sum[2:0];
    wire [2:0] second_group = (first_group == 3'd5) ? 3'd0 : first_group + 3'd1;

    wire [7:0] first_address  = 8'd42 * {5'd0, first_group} + {2'd0, read_position};
    wire [7:0] second_address = 8'd42 * {5'd0, second_group} + {2'd0, read_position};

    reg [31:0] command_address;
    reg [3:0]  command_enable;

    integer macro;
    reg [1:0] line_index;

    always @* begin
        for (macro = 0; macro < 4; macro = macro + 1) begin
            line_index = macro[1:0] - read_line[1:0];
            command_address[8*macro +: 8] = (macro[1:0] < read_line[1:0]) ? second_address : first_address;
            command_enable[macro] = |(read_rows & (4'b0001 << line_index));
        end
    end

    // The tags carry the offset, the rotation and the row mask to the data
    // cycle. Enables and tags load while a read is in flight, so they
    // clear one edge after the last one.
    wire [3:0]  read_enable;
    wire [31:0] read_address;
    wire [9:0]  tag_read;
    wire [3:0]  tag_data;

    wire issue_busy = (|read_rows) | (|tag_read[9:6]);
    wire data_busy  = (|tag_read[9:6]) | (|tag_data);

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

    memc_gated_reg #(.WIDTH(4), .HAS_RESET(1)) u_tag_data (
        .clk     (clk),
        .load    (enable & data_busy),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (tag_read[9:6]),
        .q       (tag_data)
    );

    // Offset and row source are held once for every half of every bank
    // and row, close to their muxes, so that none of them drives more than
    // about forty span bits. Row u of a read comes from macro turn+u.
    wire [1:0] tag_turn   = tag_read[5:4];
    wire [3:0] tag_offset = tag_read[3:0];

    genvar copy;
    genvar part;
    generate
        for (copy = 0; copy < 4; copy = copy + 1) begin : g_tag
            for (part = 0; part < 2; part = part + 1) begin : g_part
                wire [3:0] offset;
                wire [1:0] source;

                memc_gated_reg #(.WIDTH(6), .HAS_RESET(1)) u_tag (
                    .clk     (clk),
                    .load    (enable & data_busy),
                    .rst     (rst),
                    .scan_en (scan_en),
                    .d       ({tag_offset, tag_turn + copy[1:0]}),
                    .q       ({offset, source})
                );
            end
        end
    endgenerate

    // ==================================================================
    // Macros
    // ==================================================================

    wire         macro_clock_enable = enable & ~rst;
    wire [511:0] read_data;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_macro
            // a read and a write never share a cycle, so the registered
            // read enable selects the address
            wire write = write_macros[bank];

            memc_sram_256x128 u_ram (
                .clk          (clk),
                .clock_enable (macro_clock_enable),
                .scan_en      (scan_en),
                .ce           (write | read_enable[bank]),
                .we           (write),
                .addr         (read_enable[bank] ? read_address[8*bank +: 8] : fill_address),
                .wdata        (bank[0] ? beat_data[255:128] : beat_data[127:0]),
                .rdata        (read_data[128*bank +: 128])
            );

            always @(posedge clk) begin
                if (macro_clock_enable)
                    assert (!(write && read_enable[bank])) else $error("memc_luma_window: macro %0d read and written on one edge", bank);
            end
        end
    endgenerate

    // ==================================================================
    // Row extraction
    // ==================================================================

    wire [319:0] spans;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_span
            wire [143:0] padded = {8'd0, read_data[128*bank +: 128], 8'd0};

            for (part = 0; part < 2; part = part + 1) begin : g_part
                wire [143:0] shifted = padded >> {g_tag[bank].g_part[part].offset, 3'd0};

                assign spans[80*bank + 40*part +: 40] = shifted[40*part +: 40];
            end
        end
    endgenerate

    genvar row;
    generate
        for (row = 0; row < 4; row = row + 1) begin : g_row
            wire [79:0] row_next;

            for (part = 0; part < 2; part = part + 1) begin : g_part
                wire [1:0] source = g_tag[row].g_part[part].source;

                assign row_next[40*part +: 40] = spans[80*source + 40*part +: 40];
            end

            memc_gated_reg #(.WIDTH(80)) u_row (
                .clk     (clk),
                .load    (enable & tag_data[row]),
                .rst     (rst),
                .scan_en (scan_en),
                .d       (row_next),
                .q       (rows[80*row +: 80])
            );
        end
    endgenerate

    // ==================================================================
    // Checks
    // ==================================================================

    // registered decodes against the slot signals of their own cycle
    wire lead_write_due = lead_in & (((slot_cycle >= 6'd1) & (slot_cycle <= 6'd21)) | ((slot_cycle >= 6'd25) & (slot_cycle <= 6'd39)));
    wire main_write_due = write_active & (slot_cycle >= 6'd29) & (slot_cycle <= 6'd40);

    always @(posedge clk) begin
        if (!rst && enable) begin
            assert (lead_seen == lead_in || slot_cycle == 6'd1) else $error("memc_luma_window: lead-in flag");
            assert (context_load == ((lead_in | search_slot) & (slot_cycle == 6'd42))) else $error("memc_luma_window: context decode");
            if (lead_in | search_slot)
                assert (write_slot_load == (slot_cycle == 6'd27)) else $error("memc_luma_window: write slot decode");
            assert ((|write_macros) == (lead_write_due | main_write_due)) else $error("memc_luma_window: write decode");
        end
    end

endmodule
