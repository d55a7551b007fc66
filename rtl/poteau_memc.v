// ----------------------------------------------------------------------
// poteau_memc.v   Motion-extrapolation engine, top level
// ----------------------------------------------------------------------

module poteau_memc #(
    parameter REFINE_LANES = 4
) (
    input  wire         core_clk,
    input  wire         cfg_clk,
    input  wire         core_rst_n,
    input  wire         cfg_rst_n,

    input  wire [255:0] fill_tdata,
    input  wire         fill_tuser,
    input  wire         fill_tlast,
    input  wire         fill_tvalid,
    output wire         fill_tready,

    output wire [31:0]  vec_tdata,
    output wire         vec_tlast,
    output wire         vec_tvalid,

    output wire [47:0]  pix_tdata,
    output wire         pix_tuser,
    output wire         pix_tlast,
    output wire         pix_tvalid,
    input  wire         pix_tready,

    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [7:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,

    input  wire [527:0] fabric_in,
    output wire [527:0] fabric_out,

    input  wire         scan_en,
    input  wire [16:0]  scan_in,
    output wire [16:0]  scan_out
);

    // ==================================================================
    // Slot signals
    // ==================================================================

    wire         rst;
    wire         enable;
    wire         frame_start;
    wire [5:0]   slot_cycle;
    wire         lead_in;
    wire         search_slot;
    wire         next_block_valid;
    wire [8:0]   search_bx;
    wire [7:0]   search_by;
    wire         search_eye;
    wire         render_slot;
    wire         render_eye;
    wire [7:0]   render_row;
    wire [8:0]   render_index;
    wire [8:0]   width_blocks;
    wire [7:0]   height_blocks;
    wire [9:0]   penalty;
    wire [15:0]  seed;
    wire [7:0]   last_group_word;
    wire [15:0]  rgb_group_limit;

    // ==================================================================
    // Unit interfaces
    // ==================================================================

    wire         fill_has_beat;
    wire         fill_head_user;
    wire         pixel_room;
    wire [255:0] beat_data;
    wire [15:0]  final_vector;
    wire [13:0]  final_sad;
    wire [15:0]  upper_vector;
    wire [2:0]   rgb_write_enable;
    wire [5:0]   rgb_write_address_r;
    wire [5:0]   rgb_write_address_g;
    wire [5:0]   rgb_write_address_b;
    wire [255:0] rgb_write_data_r;
    wire [255:0] rgb_write_data_g;
    wire [255:0] rgb_write_data_b;

    wire [8:0]   config_width_blocks;
    wire [7:0]   config_height_blocks;
    wire [9:0]   config_penalty;
    wire [15:0]  config_seed;
    wire         frame_pair_active;
    wire [15:0]  frame_pairs_completed;

    // ------------------------------------------------------------------
    // Vector bus, vector store to renderer
    // ------------------------------------------------------------------
    wire [63:0]  render_vectors_top;
    wire [63:0]  render_vectors_bottom;
    // ------------------------------------------------------------------

    // ==================================================================
    // Units
    // ==================================================================

    memc_control u_control (
        .clk                   (core_clk),
        .core_rst_n            (core_rst_n),
        .scan_en               (scan_en),
        .fill_has_beat         (fill_has_beat),
        .fill_head_user        (fill_head_user),
        .pixel_room            (pixel_room),
        .config_width_blocks   (config_width_blocks),
        .config_height_blocks  (config_height_blocks),
        .config_penalty        (config_penalty),
        .config_seed           (config_seed),
        .rst                   (rst),
        .enable                (enable),
        .frame_start           (frame_start),
        .slot_cycle            (slot_cycle),
        .lead_in               (lead_in),
        .search_slot           (search_slot),
        .next_block_valid      (next_block_valid),
        .search_bx             (search_bx),
        .search_by             (search_by),
        .search_eye            (search_eye),
        .render_slot           (render_slot),
        .render_eye            (render_eye),
        .render_row            (render_row),
        .render_index          (render_index),
        .width_blocks          (width_blocks),
        .height_blocks         (height_blocks),
        .penalty               (penalty),
        .seed                  (seed),
        .last_group_word       (last_group_word),
        .rgb_group_limit       (rgb_group_limit),
        .frame_pair_active     (frame_pair_active),
        .frame_pairs_completed (frame_pairs_completed)
    );

    memc_fill u_fill (
        .clk                 (core_clk),
        .rst                 (rst),
        .enable              (enable),
        .scan_en             (scan_en),
        .fill_tdata          (fill_tdata),
        .fill_tuser          (fill_tuser),
        .fill_tvalid         (fill_tvalid),
        .fill_tready         (fill_tready),
        .fill_has_beat       (fill_has_beat),
        .fill_head_user      (fill_head_user),
        .beat_data           (beat_data),
        .frame_start         (frame_start),
        .slot_cycle          (slot_cycle),
        .search_slot         (search_slot),
        .render_slot         (render_slot),
        .height_blocks       (height_blocks),
        .last_group_word     (last_group_word),
        .rgb_group_limit     (rgb_group_limit),
        .rgb_write_enable    (rgb_write_enable),
        .rgb_write_address_r (rgb_write_address_r),
        .rgb_write_address_g (rgb_write_address_g),
        .rgb_write_address_b (rgb_write_address_b),
        .rgb_write_data_r    (rgb_write_data_r),
        .rgb_write_data_g    (rgb_write_data_g),
        .rgb_write_data_b    (rgb_write_data_b)
    );

    memc_search #(
        .REFINE_LANES (REFINE_LANES)
    ) u_search (
        .clk              (core_clk),
        .rst              (rst),
        .enable           (enable),
        .scan_en          (scan_en),
        .slot_cycle       (slot_cycle),
        .lead_in          (lead_in),
        .search_slot      (search_slot),
        .next_block_valid (next_block_valid),
        .search_bx        (search_bx),
        .search_by        (search_by),
        .width_blocks     (width_blocks),
        .height_blocks    (height_blocks),
        .penalty          (penalty),
        .seed             (seed),
        .beat_data        (beat_data),
        .upper_vector     (upper_vector),
        .final_vector     (final_vector),
        .final_sad        (final_sad)
    );

    memc_vector_store u_vector_store (
        .clk                   (core_clk),
        .rst                   (rst),
        .enable                (enable),
        .scan_en               (scan_en),
        .slot_cycle            (slot_cycle),
        .lead_in               (lead_in),
        .search_slot           (search_slot),
        .render_slot           (render_slot),
        .search_bx             (search_bx),
        .search_by             (search_by),
        .search_eye            (search_eye),
        .render_eye            (render_eye),
        .render_row            (render_row),
        .render_index          (render_index),
        .width_blocks          (width_blocks),
        .height_blocks         (height_blocks),
        .final_vector          (final_vector),
        .final_sad             (final_sad),
        .upper_vector          (upper_vector),
        .vec_tdata             (vec_tdata),
        .vec_tlast             (vec_tlast),
        .vec_tvalid            (vec_tvalid),
        .render_vectors_top    (render_vectors_top),
        .render_vectors_bottom (render_vectors_bottom)
    );

    memc_render u_render (
        .clk                   (core_clk),
        .rst                   (rst),
        .enable                (enable),
        .scan_en               (scan_en),
        .slot_cycle            (slot_cycle),
        .render_slot           (render_slot),
        .render_eye            (render_eye),
        .render_row            (render_row),
        .render_index          (render_index),
        .width_blocks          (width_blocks),
        .height_blocks         (height_blocks),
        .rgb_write_enable      (rgb_write_enable),
        .rgb_write_address_r   (rgb_write_address_r),
        .rgb_write_address_g   (rgb_write_address_g),
        .rgb_write_address_b   (rgb_write_address_b),
        .rgb_write_data_r      (rgb_write_data_r),
        .rgb_write_data_g      (rgb_write_data_g),
        .rgb_write_data_b      (rgb_write_data_b),
        .render_vectors_top    (render_vectors_top),
        .render_vectors_bottom (render_vectors_bottom),
        .pix_tready            (pix_tready),
        .pix_tdata             (pix_tdata),
        .pix_tuser             (pix_tuser),
        .pix_tlast             (pix_tlast),
        .pix_tvalid            (pix_tvalid),
        .pixel_room            (pixel_room)
    );

    memc_regs u_regs (
        .cfg_clk               (cfg_clk),
        .cfg_rst_n             (cfg_rst_n),
        .reg_req               (reg_req),
        .reg_write             (reg_write),
        .reg_addr              (reg_addr),
        .reg_wdata             (reg_wdata),
        .reg_ack               (reg_ack),
        .reg_rdata             (reg_rdata),
        .clk                   (core_clk),
        .rst                   (rst),
        .scan_en               (scan_en),
        .frame_pair_active     (frame_pair_active),
        .frame_pairs_completed (frame_pairs_completed),
        .config_width_blocks   (config_width_blocks),
        .config_height_blocks  (config_height_blocks),
        .config_penalty        (config_penalty),
        .config_seed           (config_seed)
    );

    memc_passthrough u_passthrough (
        .clk        (core_clk),
        .fabric_in  (fabric_in),
        .fabric_out (fabric_out)
    );

    // ==================================================================
    // Scan
    // ==================================================================

    // chains are stitched after synthesis
    assign scan_out = 17'd0;

endmodule
