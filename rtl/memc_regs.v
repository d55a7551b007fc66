// ----------------------------------------------------------------------
// memc_regs.v   Register file and register-port handshake
// ----------------------------------------------------------------------

module memc_regs (
    input  wire        cfg_clk,
    input  wire        cfg_rst_n,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        frame_pair_active,
    input  wire [15:0] frame_pairs_completed,

    output wire [8:0]  config_width_blocks,
    output wire [7:0]  config_height_blocks,
    output wire [9:0]  config_penalty,
    output wire [15:0] config_seed
);

    // ==================================================================
    // cfg_clk side
    // ==================================================================

    wire cfg_reset_n_synced;
    wire cfg_rst = ~cfg_reset_n_synced;

    memc_sync u_cfg_reset_sync (
        .clk (cfg_clk),
        .d   (cfg_rst_n),
        .q   (cfg_reset_n_synced)
    );

    wire core_ack;
    wire core_ack_synced;

    memc_sync u_ack_sync (
        .clk (cfg_clk),
        .d   (core_ack),
        .q   (core_ack_synced)
    );

    reg        host_request;
    reg        cfg_request;
    reg        cfg_ack;
    reg [31:0] cfg_rdata;
    reg        cfg_write;
    reg [5:0]  cfg_word;
    reg [23:0] cfg_wdata;

    wire [31:0] core_rdata;

    // A new request starts only while the host still drives it, so the
    // fields below are the host's, and only after the acknowledge of the
    // last one has fallen, which also covers an access left in the core by
    // a cfg reset.
    wire request_start = reg_req & host_request & ~cfg_request & ~cfg_ack & ~core_ack_synced;

    // The request stays up until the host lowers reg_req, so a core reset
    // that clears a write after the core performed it sees the request
    // again and performs the write again. Read data is taken on the first
    // acknowledge only.
    always @(posedge cfg_clk) begin
        if (cfg_rst) begin
            host_request <= 1'b0;
            cfg_request  <= 1'b0;
            cfg_ack      <= 1'b0;
            cfg_rdata    <= 32'd0;
        end else begin
            host_request <= reg_req;
            if (request_start)
                cfg_request <= 1'b1;
            if (cfg_request & core_ack_synced & ~cfg_ack) begin
                cfg_ack   <= 1'b1;
                cfg_rdata <= core_rdata;
            end
            if (cfg_ack & ~host_request)
                cfg_request <= 1'b0;
            if (cfg_ack & ~host_request & ~core_ack_synced)
                cfg_ack <= 1'b0;
        end
    end

    // access fields, taken from the ports in the cycle of request_start,
    // while reg_req is still high, and held until the next request
    always @(posedge cfg_clk) begin
        if (request_start) begin
            cfg_write <= reg_write;
            cfg_word  <= reg_addr[7:2];
            cfg_wdata <= reg_wdata[23:0];
        end
    end

    assign reg_ack   = cfg_ack;
    assign reg_rdata = cfg_rdata;

    // ==================================================================
    // core_clk side: handshake
    // ==================================================================

    wire request_synced;

    memc_sync u_request_sync (
        .clk (clk),
        .d   (cfg_request),
        .q   (request_synced)
    );

    reg request_seen;
    reg ack_level;

    wire access = request_synced & ~request_seen & ~rst;

    always @(posedge clk) begin
        if (rst) begin
            request_seen <= 1'b0;
            ack_level    <= 1'b0;
        end else begin
            request_seen <= request_synced;
            if (access)
                ack_level <= 1'b1;
            else if (~request_synced)
                ack_level <= 1'b0;
        end
    end

    assign core_ack = ack_level;

    // ==================================================================
    // core_clk side: register file
    // ==================================================================

    localparam [5:0] WORD_ID         = 6'h00;
    localparam [5:0] WORD_FRAME_SIZE = 6'h01;
    localparam [5:0] WORD_PENALTY    = 6'h02;
    localparam [5:0] WORD_SEED       = 6'h03;
    localparam [5:0] WORD_STATUS     = 6'h04;

    wire write_access = access & cfg_write;

    // Register clocks open on their own accesses only, never on the global
    // enable, because the port must work while the streams are stalled.
    memc_gated_reg #(
        .WIDTH       (17),
        .HAS_RESET   (1),
        .RESET_VALUE ({8'd180, 9'd320})
    ) u_frame_size (
        .clk     (clk),
        .load    (write_access & (cfg_word == WORD_FRAME_SIZE)),
        .rst     (rst),
        .scan_en (scan_en),
        .d       ({cfg_wdata[23:16], cfg_wdata[8:0]}),
        .q       ({config_height_blocks, config_width_blocks})
    );

    memc_gated_reg #(
        .WIDTH       (10),
        .HAS_RESET   (1),
        .RESET_VALUE (10'd32)
    ) u_penalty (
        .clk     (clk),
        .load    (write_access & (cfg_word == WORD_PENALTY)),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (cfg_wdata[9:0]),
        .q       (config_penalty)
    );

    memc_gated_reg #(
        .WIDTH       (16),
        .HAS_RESET   (1),
        .RESET_VALUE (16'hACE1)
    ) u_seed (
        .clk     (clk),
        .load    (write_access & (cfg_word == WORD_SEED)),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (cfg_wdata[15:0]),
        .q       (config_seed)
    );

    // FRAME_SIZE outside the supported range
    wire width_invalid = (config_width_blocks[1:0] != 2'd0)
                       | (config_width_blocks < 9'd32)
                       | (config_width_blocks > 9'd320);
    wire height_invalid = (config_height_blocks < 8'd2)
                        | (config_height_blocks > 8'd180);
    wire size_invalid = width_invalid | height_invalid;

    reg [31:0] read_value;

    always @(*) begin
        case (cfg_word)
            WORD_ID:         read_value = 32'h4D454D43;
            WORD_FRAME_SIZE: read_value = {8'd0, config_height_blocks, 7'd0, config_width_blocks};
            WORD_PENALTY:    read_value = {22'd0, config_penalty};
            WORD_SEED:       read_value = {16'd0, config_seed};
            WORD_STATUS:     read_value = {frame_pairs_completed, 14'd0, size_invalid, frame_pair_active};
            default:         read_value = 32'd0;
        endcase
    end

    // no reset, so the word stays stable for the cfg side through a core reset
    memc_gated_reg #(
        .WIDTH     (32),
        .HAS_RESET (0)
    ) u_read_data (
        .clk     (clk),
        .load    (access),
        .rst     (rst),
        .scan_en (scan_en),
        .d       (read_value),
        .q       (core_rdata)
    );

endmodule
