// ----------------------------------------------------------------------
// memc_fill.v   Fill skid buffer, fill register and RGB write path
// ----------------------------------------------------------------------

module memc_fill (
    input  wire         clk,
    input  wire         rst,
    input  wire         enable,
    input  wire         scan_en,

    input  wire [255:0] fill_tdata,
    input  wire         fill_tuser,
    input  wire         fill_tvalid,
    output wire         fill_tready,

    output wire         fill_has_beat,
    output wire         fill_head_user,
    output wire [255:0] beat_data,

    input  wire         frame_start,
    input  wire [5:0]   slot_cycle,
    input  wire         search_slot,
    input  wire         render_slot,
    input  wire [7:0]   height_blocks,
    input  wire [7:0]   last_group_word,
    input  wire [15:0]  rgb_group_limit,

    output wire [2:0]   rgb_write_enable,
    output wire [5:0]   rgb_write_address_r,
    output wire [5:0]   rgb_write_address_g,
    output wire [5:0]   rgb_write_address_b,
    output wire [255:0] rgb_write_data_r,
    output wire [255:0] rgb_write_data_g,
    output wire [255:0] rgb_write_data_b
);

    // ==================================================================
    // Skid buffer
    // ==================================================================

    // occupancy in two flops: empty (has_beat 0, ready 1), one beat (1, 1),
    // two beats (1, 0); reset holds both low so fill_tready stays low
    reg         skid_has_beat;
    reg         skid_ready;
    reg [255:0] head_data;
    reg         head_user;
    reg [255:0] spare_data;
    reg         spare_user;

    wire skid_push = fill_tvalid & skid_ready;
    wire skid_pop  = enable;
    wire skid_one  = skid_has_beat & skid_ready;
    wire skid_two  = skid_has_beat & ~skid_ready;

    // The data flops never look at fill_tvalid, which arrives late: the
    // spare takes the input whenever the buffer is ready, and the head
    // reloads whenever it is empty or popped. Only the two occupancy flops
    // qualify what was taken.
    wire load_head  = ~skid_has_beat | skid_pop;
    wire load_spare = skid_ready;

    reg skid_has_beat_next;
    reg skid_ready_next;

    always @(*) begin
        skid_has_beat_next = skid_has_beat;
        skid_ready_next    = 1'b1;
        if (skid_two) begin
            skid_ready_next = skid_pop;
        end else if (skid_one) begin
            skid_has_beat_next = skid_push | ~skid_pop;
            skid_ready_next    = ~(skid_push & ~skid_pop);
        end else begin
            skid_has_beat_next = skid_push;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            skid_has_beat <= 1'b0;
            skid_ready    <= 1'b0;
            head_user     <= 1'b0;
            spare_user    <= 1'b0;
        end else begin
            skid_has_beat <= skid_has_beat_next;
            skid_ready    <= skid_ready_next;
            if (load_head)
                head_user <= skid_two ? spare_user : fill_tuser;
            if (load_spare)
                spare_user <= fill_tuser;
        end
    end

    always @(posedge clk) begin
        if (load_head)
            head_data <= skid_two ? spare_data : fill_tdata;
        if (load_spare)
            spare_data <= fill_tdata;
    end

    assign fill_tready    = skid_ready;
    assign fill_has_beat  = skid_has_beat;
    assign fill_head_user = head_user;

    // ==================================================================
    // Fill register
    // ==================================================================

    memc_gated_reg #(
        .WIDTH     (256),
        .HAS_RESET (0)
    ) u_beat_data (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (head_data),
        .q       (beat_data)
    );

    // ==================================================================
    // RGB group sequence
    // ==================================================================

    wire        delivery_done;
    wire        delivery_eye;
    wire [7:0]  delivery_row;
    wire [7:0]  delivery_word;
    wire [3:0]  delivery_line;
    wire [1:0]  delivery_colour;
    wire [15:0] delivery_group;

    wire main_slot    = search_slot | render_slot;
    wire rgb_position = (slot_cycle <= 6'd11) | (slot_cycle >= 6'd40);
    wire beat_due     = main_slot & rgb_position & ~delivery_done & (delivery_group <= rgb_group_limit);
    wire beat_carried = enable & beat_due;

    wire half_row    = (delivery_row == 8'd0) | (delivery_row == height_blocks);
    wire last_row    = delivery_row == height_blocks;
    wire last_word   = delivery_word == last_group_word;
    wire last_line   = delivery_line == (half_row ? 4'd7 : 4'd15);
    wire last_colour = delivery_colour == 2'd2;

    reg        delivery_done_next;
    reg        delivery_eye_next;
    reg [7:0]  delivery_row_next;
    reg [7:0]  delivery_word_next;
    reg [3:0]  delivery_line_next;
    reg [1:0]  delivery_colour_next;
    reg [15:0] delivery_group_next;

    always @(*) begin
        delivery_done_next   = delivery_done;
        delivery_eye_next    = delivery_eye;
        delivery_row_next    = delivery_row;
        delivery_word_next   = delivery_word;
        delivery_line_next   = delivery_line;
        delivery_colour_next = delivery_colour + 2'd1;
        delivery_group_next  = delivery_group;

        if (frame_start) begin
            delivery_done_next   = 1'b0;
            delivery_eye_next    = 1'b0;
            delivery_row_next    = 8'd0;
            delivery_word_next   = 8'd0;
            delivery_line_next   = 4'd0;
            delivery_colour_next = 2'd0;
            delivery_group_next  = 16'd0;
        end else if (last_colour) begin
            delivery_colour_next = 2'd0;
            delivery_line_next   = delivery_line + 4'd1;
            if (last_line) begin
                delivery_line_next  = 4'd0;
                delivery_group_next = delivery_group + 16'd1;
                delivery_word_next  = delivery_word + 8'd1;
                if (last_word) begin
                    delivery_word_next = 8'd0;
                    delivery_row_next  = delivery_row + 8'd1;
                    if (last_row) begin
                        delivery_row_next  = 8'd0;
                        delivery_eye_next  = 1'b1;
                        delivery_done_next = delivery_eye;
                    end
                end
            end
        end
    end

    memc_gated_reg #(
        .WIDTH       (40),
        .HAS_RESET   (1),
        .RESET_VALUE (0)
    ) u_delivery (
        .clk     (clk),
        .load    (frame_start | beat_carried),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({delivery_done_next, delivery_eye_next, delivery_row_next, delivery_word_next,
                   delivery_line_next, delivery_colour_next, delivery_group_next}),
        .q       ({delivery_done, delivery_eye, delivery_row, delivery_word,
                   delivery_line, delivery_colour, delivery_group})
    );

    // line y mod 16: full row r holds y = 8r - 8 + line, the bottom row
    // y = 8 BH - 8 + line, the top row y = line
    wire       upper_half_flip = (delivery_row != 8'd0) & ~delivery_row[0];
    wire [5:0] delivery_address = {delivery_line[3] ^ upper_half_flip, delivery_line[2:0], delivery_group[1:0]};

    // ==================================================================
    // Write buffer
    // ==================================================================

    // The buffer takes each beat as it is consumed, a cycle ahead of its
    // write, and the render unit registers the write port beside the RGB
    // macros. One entry per colour takes the beats at q = 40 to 42, the
    // fourth entry the beat at q = 43. The beat at q = 44 moves into its
    // colour's entry in the cycle that issues that entry's write for t = 0,
    // so four entries hold the five late beats.
    wire [2:0]   entry_valid;
    wire [17:0]  entry_address;
    wire [255:0] entry_data [0:2];
    wire         extra_valid;
    wire [1:0]   extra_colour;
    wire [5:0]   extra_address;
    wire [255:0] extra_data;

    // writes issued at t = 44, 0 and 1 reach the macros at t = 0 to 2
    wire buffer_window = (slot_cycle <= 6'd1) | (slot_cycle >= 6'd44);
    wire beat_buffered = slot_cycle >= 6'd40;
    wire store_beat    = beat_due & beat_buffered;

    wire [2:0] direct_write;
    wire [2:0] entry_write;
    wire [2:0] extra_write;
    wire [2:0] entry_free;
    wire [2:0] store_entry;

    genvar colour;
    generate
        for (colour = 0; colour < 3; colour = colour + 1) begin : g_colour
            assign direct_write[colour] = beat_due & ~beat_buffered & (delivery_colour == colour);
            assign entry_write[colour]  = buffer_window & entry_valid[colour] & ~direct_write[colour];
            assign extra_write[colour]  = buffer_window & extra_valid & (extra_colour == colour)
                                        & ~entry_valid[colour] & ~direct_write[colour];
            assign entry_free[colour]   = ~entry_valid[colour] | entry_write[colour];
            assign store_entry[colour]  = store_beat & (delivery_colour == colour) & entry_free[colour];

            memc_gated_reg #(
                .WIDTH     (256),
                .HAS_RESET (0)
            ) u_entry_data (
                .clk     (clk),
                .load    (enable & store_entry[colour]),
                .rst     (rst),
                .scan_en (scan_en),
                .d       (head_data),
                .q       (entry_data[colour])
            );
        end
    endgenerate

    wire extra_free  = ~extra_valid | (|extra_write);
    wire store_extra = store_beat & ~(|store_entry) & extra_free;

    wire [2:0]  entry_valid_next = (entry_valid & ~entry_write) | store_entry;
    wire        extra_valid_next = (extra_valid & ~(|extra_write)) | store_extra;
    wire [17:0] entry_address_next;

    assign entry_address_next[5:0]   = store_entry[0] ? delivery_address : entry_address[5:0];
    assign entry_address_next[11:6]  = store_entry[1] ? delivery_address : entry_address[11:6];
    assign entry_address_next[17:12] = store_entry[2] ? delivery_address : entry_address[17:12];

    memc_gated_reg #(
        .WIDTH       (30),
        .HAS_RESET   (1),
        .RESET_VALUE (0)
    ) u_buffer_state (
        .clk     (clk),
        .load    (enable),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({entry_valid_next, entry_address_next, extra_valid_next,
                   store_extra ? delivery_colour : extra_colour,
                   store_extra ? delivery_address : extra_address}),
        .q       ({entry_valid, entry_address, extra_valid, extra_colour, extra_address})
    );

    memc_gated_reg #(
        .WIDTH     (256),
        .HAS_RESET (0)
    ) u_extra_data (
        .clk     (clk),
        .load    (enable & store_extra),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (head_data),
        .q       (extra_data)
    );

    // ==================================================================
    // RGB write port
    // ==================================================================

    // the port carries the write of the next enabled cycle
    assign rgb_write_enable = direct_write | entry_write | extra_write;

    assign rgb_write_data_r = direct_write[0] ? head_data : entry_valid[0] ? entry_data[0] : extra_data;
    assign rgb_write_data_g = direct_write[1] ? head_data : entry_valid[1] ? entry_data[1] : extra_data;
    assign rgb_write_data_b = direct_write[2] ? head_data : entry_valid[2] ? entry_data[2] : extra_data;

    assign rgb_write_address_r = direct_write[0] ? delivery_address : entry_valid[0] ? entry_address[5:0]   : extra_address;
    assign rgb_write_address_g = direct_write[1] ? delivery_address : entry_valid[1] ? entry_address[11:6]  : extra_address;
    assign rgb_write_address_b = direct_write[2] ? delivery_address : entry_valid[2] ? entry_address[17:12] : extra_address;

    // ==================================================================
    // Checks
    // ==================================================================

    // R, G and B are read together at t = 13 to 44, so writes must reach them in t = 0 to 12
    always @(posedge clk) begin
        if (!rst && enable) begin
            assert (!store_beat || (|store_entry) || store_extra)
                else $error("fill write buffer would hold more than four beats");
            assert (rgb_write_enable == 3'b000 || slot_cycle <= 6'd11 || slot_cycle >= 6'd44)
                else $error("RGB write issued at slot cycle %0d", slot_cycle);
            assert (!((|entry_valid) | extra_valid) || slot_cycle <= 6'd1 || slot_cycle >= 6'd41)
                else $error("fill write buffer not drained by slot cycle 1");
        end
    end

endmodule
