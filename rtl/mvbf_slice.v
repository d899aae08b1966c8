// ------------------------------------------------------------------
// mvbf_slice.v  MVBF compounding beamformer slice, top level
// ------------------------------------------------------------------

module mvbf_slice (
    input  wire         core_clk,
    input  wire         core_rst_n,

    input  wire [63:0]  s_axis_tdata,
    input  wire         s_axis_tvalid,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tuser,
    output wire         s_axis_tready,

    output wire [31:0]  m_axis_tdata,
    output wire         m_axis_tvalid,
    output wire         m_axis_tlast,
    output wire         m_axis_tuser,
    input  wire         m_axis_tready,

    input  wire         cfg_clk,
    input  wire         cfg_rst_n,
    input  wire         cfg_req,
    input  wire         cfg_we,
    input  wire [7:0]   cfg_addr,
    input  wire [31:0]  cfg_wdata,
    output wire         cfg_ack,
    output wire [31:0]  cfg_rdata,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    `include "mvbf_params.vh"

    localparam integer BANKS = ANGLES / 2;

    // ------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------
    wire                              cfg_clk_int;
    wire                              core_rst;
    wire                              cfg_rst;

    clock_mux u_cfg_clk_mux (
        .clk0    (cfg_clk),
        .clk1    (core_clk),
        .sel     (test_mode),
        .clk_out (cfg_clk_int)
    );

    reset_sync u_core_rst_sync (
        .clk      (core_clk),
        .rst_n_in (core_rst_n),
        .rst_out  (core_rst)
    );

    reset_sync u_cfg_rst_sync (
        .clk      (cfg_clk_int),
        .rst_n_in (cfg_rst_n),
        .rst_out  (cfg_rst)
    );

    // Scan chains are stitched after placement
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------
    // Register port and register file
    // ------------------------------------------------------------------
    wire                              xreq_level;
    wire                              xreq_we;
    wire [7:0]                        xreq_addr;
    wire [31:0]                       xreq_wdata;
    wire                              xack_level;
    wire [31:0]                       xack_rdata;
    wire                              xretry_level;

    wire [7:0]                        act_pixels;
    wire [15:0]                       act_load;
    wire [31:0]                       act_z0;
    wire [31:0]                       act_dz;
    wire [31:0]                       act_x0;
    wire [31:0]                       act_dx;
    wire [16*ANGLES-1:0]              act_cos;
    wire [16*ANGLES-1:0]              act_sin;

    wire                              frame_start;
    wire [4:0]                        miss_count;
    wire                              bad_tile;

    config_port u_cfg (
        .clk          (cfg_clk_int),
        .rst          (cfg_rst),
        .cfg_req      (cfg_req),
        .cfg_we       (cfg_we),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_ack      (cfg_ack),
        .cfg_rdata    (cfg_rdata),
        .xreq_level   (xreq_level),
        .xreq_we      (xreq_we),
        .xreq_addr    (xreq_addr),
        .xreq_wdata   (xreq_wdata),
        .xack_level   (xack_level),
        .xack_rdata   (xack_rdata),
        .xretry_level (xretry_level)
    );

    register_file u_regs (
        .clk          (core_clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .xreq_level   (xreq_level),
        .xreq_we      (xreq_we),
        .xreq_addr    (xreq_addr),
        .xreq_wdata   (xreq_wdata),
        .xack_level   (xack_level),
        .xack_rdata   (xack_rdata),
        .xretry_level (xretry_level),
        .frame_start  (frame_start),
        .miss_count   (miss_count),
        .bad_tile     (bad_tile),
        .act_pixels   (act_pixels),
        .act_load     (act_load),
        .act_z0       (act_z0),
        .act_dz       (act_dz),
        .act_x0       (act_x0),
        .act_dx       (act_dx),
        .act_cos      (act_cos),
        .act_sin      (act_sin)
    );

    // ------------------------------------------------------------------
    // Sample packer
    // ------------------------------------------------------------------
    wire                              packer_tready;

    wire [BANKS-1:0]                  wr_valid;
    wire [BANKS-1:0]                  wr_ready;
    wire [7:0]                        wr_addr;
    wire [127:0]                      wr_data;

    wire [1:0]                        tile_ready;
    wire [1:0]                        tile_bad;
    wire [1:0]                        tile_column_first;
    wire [1:0]                        tile_frame_first;
    wire [1:0]                        tile_column_last;
    wire                              tile_release;
    wire                              tile_release_slot;

    wire                              base_valid;
    wire                              base_slot;
    wire [15:0]                       base_value;

    sample_packer u_packer (
        .clk               (core_clk),
        .rst               (core_rst),
        .scan_en           (scan_en),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tlast      (s_axis_tlast),
        .s_axis_tuser      (s_axis_tuser),
        .s_axis_tready     (packer_tready),
        .wr_valid          (wr_valid),
        .wr_ready          (wr_ready),
        .wr_addr           (wr_addr),
        .wr_data           (wr_data),
        .tile_ready        (tile_ready),
        .tile_bad          (tile_bad),
        .tile_column_first (tile_column_first),
        .tile_frame_first  (tile_frame_first),
        .tile_column_last  (tile_column_last),
        .tile_release      (tile_release),
        .tile_release_slot (tile_release_slot),
        .base_valid        (base_valid),
        .base_slot         (base_slot),
        .base_value        (base_value),
        .bad_tile          (bad_tile)
    );

    // Masked so that the port is low from the first cycle of a core reset
    assign s_axis_tready = packer_tready & ~core_rst;

    // ------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------
    wire [BANKS-1:0]                  rd_req_valid;
    wire                              rd_req_odd;
    wire                              rd_req_slot;
    wire [7:0]                        rd_req_offset;
    wire [7:0]                        rd_req_frac;
    wire                              rd_req_hit;
    wire                              rd_go;
    wire [16*32-1:0]                  pix_samples;

    genvar bank;

    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
            bank_unit u_bank (
                .clk           (core_clk),
                .rst           (core_rst),
                .scan_en       (scan_en),
                .wr_valid      (wr_valid[bank]),
                .wr_ready      (wr_ready[bank]),
                .wr_addr       (wr_addr),
                .wr_data       (wr_data),
                .rd_req_valid  (rd_req_valid[bank]),
                .rd_req_odd    (rd_req_odd),
                .rd_req_slot   (rd_req_slot),
                .rd_req_offset (rd_req_offset),
                .rd_req_frac   (rd_req_frac),
                .rd_req_hit    (rd_req_hit),
                .rd_go         (rd_go),
                .out_samples   (pix_samples[64*bank +: 64])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // Delay generator
    // ------------------------------------------------------------------
    wire                              pix_valid;
    wire                              pix_ready;
    wire                              pix_bad;
    wire                              pix_first;
    wire                              pix_last;
    wire [15:0]                       pix_load;

    delay_generator u_delay (
        .clk               (core_clk),
        .rst               (core_rst),
        .scan_en           (scan_en),
        .act_pixels        (act_pixels),
        .act_load          (act_load),
        .act_z0            (act_z0),
        .act_dz            (act_dz),
        .act_x0            (act_x0),
        .act_dx            (act_dx),
        .act_cos           (act_cos),
        .act_sin           (act_sin),
        .frame_start       (frame_start),
        .miss_count        (miss_count),
        .tile_ready        (tile_ready),
        .tile_bad          (tile_bad),
        .tile_column_first (tile_column_first),
        .tile_frame_first  (tile_frame_first),
        .tile_column_last  (tile_column_last),
        .tile_release      (tile_release),
        .tile_release_slot (tile_release_slot),
        .base_valid        (base_valid),
        .base_slot         (base_slot),
        .base_value        (base_value),
        .rd_req_valid      (rd_req_valid),
        .rd_req_odd        (rd_req_odd),
        .rd_req_slot       (rd_req_slot),
        .rd_req_offset     (rd_req_offset),
        .rd_req_frac       (rd_req_frac),
        .rd_req_hit        (rd_req_hit),
        .rd_go             (rd_go),
        .pix_valid         (pix_valid),
        .pix_ready         (pix_ready),
        .pix_bad           (pix_bad),
        .pix_first         (pix_first),
        .pix_last          (pix_last),
        .pix_load          (pix_load)
    );

    // ------------------------------------------------------------------
    // Covariance unit
    // ------------------------------------------------------------------
    wire                              cov_valid;
    wire                              cov_ready;
    wire [MATRIX_ENTRIES*48-1:0]      cov_a;
    wire [SUBARRAY_LEN*42-1:0]        cov_z;
    wire                              cov_bad;
    wire                              cov_first;
    wire                              cov_last;

    covariance_unit u_cov (
        .clk         (core_clk),
        .rst         (core_rst),
        .scan_en     (scan_en),
        .pix_valid   (pix_valid),
        .pix_ready   (pix_ready),
        .pix_samples (pix_samples),
        .pix_bad     (pix_bad),
        .pix_first   (pix_first),
        .pix_last    (pix_last),
        .pix_load    (pix_load),
        .cov_valid   (cov_valid),
        .cov_ready   (cov_ready),
        .cov_a       (cov_a),
        .cov_z       (cov_z),
        .cov_bad     (cov_bad),
        .cov_first   (cov_first),
        .cov_last    (cov_last)
    );

    // ------------------------------------------------------------------
    // Factorization engine
    // ------------------------------------------------------------------
    wire                              eng_valid;
    wire                              eng_ready;
    wire [SUBARRAY_LEN*48-1:0]        eng_w;
    wire [SUBARRAY_LEN*42-1:0]        eng_z;
    wire                              eng_bad;
    wire                              eng_first;
    wire                              eng_last;

    factorization_engine u_engine (
        .clk       (core_clk),
        .rst       (core_rst),
        .scan_en   (scan_en),
        .cov_valid (cov_valid),
        .cov_ready (cov_ready),
        .cov_a     (cov_a),
        .cov_z     (cov_z),
        .cov_bad   (cov_bad),
        .cov_first (cov_first),
        .cov_last  (cov_last),
        .eng_valid (eng_valid),
        .eng_ready (eng_ready),
        .eng_w     (eng_w),
        .eng_z     (eng_z),
        .eng_bad   (eng_bad),
        .eng_first (eng_first),
        .eng_last  (eng_last)
    );

    // ------------------------------------------------------------------
    // Weight apply and pixel output
    // ------------------------------------------------------------------
    wire                              wa_valid;
    wire                              wa_ready;
    wire [31:0]                       wa_data;
    wire                              wa_first;
    wire                              wa_last;
    wire                              out_tvalid;

    weight_apply u_apply (
        .clk       (core_clk),
        .rst       (core_rst),
        .scan_en   (scan_en),
        .eng_valid (eng_valid),
        .eng_ready (eng_ready),
        .eng_w     (eng_w),
        .eng_z     (eng_z),
        .eng_bad   (eng_bad),
        .eng_first (eng_first),
        .eng_last  (eng_last),
        .wa_valid  (wa_valid),
        .wa_ready  (wa_ready),
        .wa_data   (wa_data),
        .wa_first  (wa_first),
        .wa_last   (wa_last)
    );

    pixel_output u_out (
        .clk           (core_clk),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .wa_valid      (wa_valid),
        .wa_ready      (wa_ready),
        .wa_data       (wa_data),
        .wa_first      (wa_first),
        .wa_last       (wa_last),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (out_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser)
    );

    // Masked like s_axis_tready
    assign m_axis_tvalid = out_tvalid & ~core_rst;

endmodule
