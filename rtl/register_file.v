// ------------------------------------------------------------------
// register_file.v  Configuration, status and counters, core domain
// ------------------------------------------------------------------

module register_file (
    input  wire               clk,
    input  wire               rst,
    input  wire               scan_en,

    input  wire               xreq_level,
    input  wire               xreq_we,
    input  wire [7:0]         xreq_addr,
    input  wire [31:0]        xreq_wdata,
    output reg                xack_level,
    output reg  [31:0]        xack_rdata,
    output reg                xretry_level,

    input  wire               frame_start,
    input  wire [4:0]         miss_count,
    input  wire               bad_tile,

    output wire [7:0]         act_pixels,
    output wire [15:0]        act_load,
    output wire [31:0]        act_z0,
    output wire [31:0]        act_dz,
    output wire [31:0]        act_x0,
    output wire [31:0]        act_dx,
    output wire [16*16-1:0]   act_cos,
    output wire [16*16-1:0]   act_sin
);

    `include "mvbf_params.vh"

    // ------------------------------------------------------------------
    // Address map and reset values
    // ------------------------------------------------------------------
    localparam [7:0]  ADDR_ID            = 8'h00;
    localparam [7:0]  ADDR_CONTROL       = 8'h01;
    localparam [7:0]  ADDR_STATUS        = 8'h02;
    localparam [7:0]  ADDR_TILE_PIXELS   = 8'h03;
    localparam [7:0]  ADDR_LOAD_FRAC     = 8'h04;
    localparam [7:0]  ADDR_Z0            = 8'h05;
    localparam [7:0]  ADDR_DZ            = 8'h06;
    localparam [7:0]  ADDR_X0            = 8'h07;
    localparam [7:0]  ADDR_DX            = 8'h08;
    localparam [7:0]  ADDR_WINDOW_MISSES = 8'h09;
    localparam [7:0]  ADDR_BAD_TILES     = 8'h0A;
    localparam [3:0]  PAGE_COS           = 4'h1;
    localparam [3:0]  PAGE_SIN           = 4'h2;

    localparam [31:0] ID_VALUE           = 32'h4D560100 + SUBARRAY_LEN;
    localparam [7:0]  RESET_PIXELS       = 8'h40;
    localparam [15:0] RESET_LOAD         = 16'h0100;
    localparam [31:0] RESET_DZ           = 32'h00010000;
    localparam [15:0] RESET_COS          = 16'h4000;

    // ------------------------------------------------------------------
    // Handshake, core side
    // ------------------------------------------------------------------
    // The request synchronizer and xack_level keep running through a core
    // reset, so an acknowledge the port has seen is never withdrawn. When a
    // reset hits an access that is still requested, xretry_level asks the
    // port to withdraw it and start it again after the reset. A read keeps
    // its data, because the port may be taking them.
    //
    // The port can complete a write on its acknowledge before it sees
    // xretry_level, and then holds its fields until xack_level falls. So
    // xack_level stays high through the reset while xreq_we is set, and the
    // write is applied again in the first cycle after the reset. The port
    // clears xreq_we in its own reset, which keeps power-up values out.
    wire request;

    sync_2ff u_req_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (xreq_level),
        .q   (request)
    );

    reg redo;

    wire hold   = xreq_we & (rst | redo);
    wire fresh  = ~rst & request & ~xack_level;
    wire access = fresh | (~rst & redo);
    wire write  = access & xreq_we;

    always @(posedge clk) begin
        if (fresh) begin
            xack_level <= 1'b1;
        end else if (!request && !hold) begin
            xack_level <= 1'b0;
        end
    end

    always @(posedge clk) begin
        redo <= rst & xack_level & xreq_we;
    end

    always @(posedge clk) begin
        if (rst && xack_level && request) begin
            xretry_level <= 1'b1;
        end else if (!request) begin
            xretry_level <= 1'b0;
        end
    end

    // Write decode
    wire write_control  = write & (xreq_addr == ADDR_CONTROL);
    wire write_status   = write & (xreq_addr == ADDR_STATUS);
    wire write_misses   = write & (xreq_addr == ADDR_WINDOW_MISSES);
    wire write_bad      = write & (xreq_addr == ADDR_BAD_TILES);
    wire write_cos_page = write & (xreq_addr[7:4] == PAGE_COS);
    wire write_sin_page = write & (xreq_addr[7:4] == PAGE_SIN);

    // ------------------------------------------------------------------
    // Status and counters
    // ------------------------------------------------------------------
    reg         commit_pending;
    reg         bad_tile_flag;
    reg  [15:0] window_misses;
    reg  [15:0] bad_tiles;

    wire load = frame_start & commit_pending;

    // A commit written in the cycle of a load stays pending for the next frame.
    always @(posedge clk) begin
        if (rst) begin
            commit_pending <= 1'b0;
        end else if (write_control && xreq_wdata[0]) begin
            commit_pending <= 1'b1;
        end else if (frame_start) begin
            commit_pending <= 1'b0;
        end
    end

    // A bad tile in the cycle of the clearing write keeps the flag set.
    always @(posedge clk) begin
        if (rst) begin
            bad_tile_flag <= 1'b0;
        end else if (bad_tile) begin
            bad_tile_flag <= 1'b1;
        end else if (write_status && xreq_wdata[1]) begin
            bad_tile_flag <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            window_misses <= 16'd0;
        end else if (write_misses) begin
            window_misses <= 16'd0;
        end else begin
            window_misses <= window_misses + {11'd0, miss_count};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            bad_tiles <= 16'd0;
        end else if (write_bad) begin
            bad_tiles <= 16'd0;
        end else begin
            bad_tiles <= bad_tiles + {15'd0, bad_tile};
        end
    end

    // ------------------------------------------------------------------
    // Staged configuration
    // ------------------------------------------------------------------
    // Every staged register has its own gate, so its flops need no hold mux.
    wire              pixels_clk;
    wire              load_clk;
    reg  [7:0]        staged_pixels;
    reg  [15:0]       staged_load;

    clock_gate u_gate_pixels (
        .clk     (clk),
        .en      (write & (xreq_addr == ADDR_TILE_PIXELS)),
        .test_en (scan_en),
        .rst     (rst),
        .gclk    (pixels_clk)
    );

    always @(posedge pixels_clk) begin
        staged_pixels <= rst ? RESET_PIXELS : xreq_wdata[7:0];
    end

    clock_gate u_gate_load (
        .clk     (clk),
        .en      (write & (xreq_addr == ADDR_LOAD_FRAC)),
        .test_en (scan_en),
        .rst     (rst),
        .gclk    (load_clk)
    );

    always @(posedge load_clk) begin
        staged_load <= rst ? RESET_LOAD : xreq_wdata[15:0];
    end

    // Z0, DZ, X0 and DX at consecutive addresses
    localparam [4*32-1:0] RESET_GEOMETRY = {32'd0, 32'd0, RESET_DZ, 32'd0};

    wire [4*32-1:0]   staged_geometry;
    wire [16*16-1:0]  staged_cos;
    wire [16*16-1:0]  staged_sin;

    genvar index;

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_geometry
            wire        geometry_clk;
            reg  [31:0] value;

            clock_gate u_gate (
                .clk     (clk),
                .en      (write & (xreq_addr == ADDR_Z0 + index)),
                .test_en (scan_en),
                .rst     (rst),
                .gclk    (geometry_clk)
            );

            always @(posedge geometry_clk) begin
                value <= rst ? RESET_GEOMETRY[32*index +: 32] : xreq_wdata;
            end

            assign staged_geometry[32*index +: 32] = value;
        end

        for (index = 0; index < ANGLES; index = index + 1) begin : g_angle
            wire        cos_clk;
            wire        sin_clk;
            reg  [15:0] cos_value;
            reg  [15:0] sin_value;

            clock_gate u_gate_cos (
                .clk     (clk),
                .en      (write_cos_page & (xreq_addr[3:0] == index)),
                .test_en (scan_en),
                .rst     (rst),
                .gclk    (cos_clk)
            );

            clock_gate u_gate_sin (
                .clk     (clk),
                .en      (write_sin_page & (xreq_addr[3:0] == index)),
                .test_en (scan_en),
                .rst     (rst),
                .gclk    (sin_clk)
            );

            always @(posedge cos_clk) begin
                cos_value <= rst ? RESET_COS : xreq_wdata[15:0];
            end

            always @(posedge sin_clk) begin
                sin_value <= rst ? 16'd0 : xreq_wdata[15:0];
            end

            assign staged_cos[16*index +: 16] = cos_value;
            assign staged_sin[16*index +: 16] = sin_value;
        end
    endgenerate

    wire [31:0] staged_z0 = staged_geometry[31:0];
    wire [31:0] staged_dz = staged_geometry[63:32];
    wire [31:0] staged_x0 = staged_geometry[95:64];
    wire [31:0] staged_dx = staged_geometry[127:96];

    // ------------------------------------------------------------------
    // Active configuration
    // ------------------------------------------------------------------
    // The active copy has no reset of its own. Its gate stays open for one
    // cycle past the reset, so it copies the staged reset values even after
    // a one-cycle reset.
    reg rst_delayed;

    always @(posedge clk) begin
        rst_delayed <= rst;
    end

    wire active_clk;

    clock_gate u_gate_active (
        .clk     (clk),
        .en      (load),
        .test_en (scan_en),
        .rst     (rst | rst_delayed),
        .gclk    (active_clk)
    );

    // The copy is held inverted. The kit's flops have only a QN output, so
    // this keeps an inverter off every active bit.
    localparam integer ACTIVE_BITS = 8 + 16 + 4 * 32 + 2 * 16 * ANGLES;

    reg  [ACTIVE_BITS-1:0] active_inverted;

    always @(posedge active_clk) begin
        active_inverted <= ~{staged_pixels, staged_load, staged_geometry, staged_cos, staged_sin};
    end

    assign {act_pixels, act_load, act_dx, act_x0, act_dz, act_z0, act_cos, act_sin} = ~active_inverted;

    // ------------------------------------------------------------------
    // Read
    // ------------------------------------------------------------------
    reg [31:0] read_data;

    always @(*) begin
        read_data = 32'd0;
        case (xreq_addr)
            ADDR_ID:            read_data = ID_VALUE;
            ADDR_STATUS:        read_data = {30'd0, bad_tile_flag, commit_pending};
            ADDR_TILE_PIXELS:   read_data = {24'd0, staged_pixels};
            ADDR_LOAD_FRAC:     read_data = {16'd0, staged_load};
            ADDR_Z0:            read_data = staged_z0;
            ADDR_DZ:            read_data = staged_dz;
            ADDR_X0:            read_data = staged_x0;
            ADDR_DX:            read_data = staged_dx;
            ADDR_WINDOW_MISSES: read_data = {16'd0, window_misses};
            ADDR_BAD_TILES:     read_data = {16'd0, bad_tiles};
            default: begin
                if (xreq_addr[7:4] == PAGE_COS) begin
                    read_data = {16'd0, staged_cos[16*xreq_addr[3:0] +: 16]};
                end else if (xreq_addr[7:4] == PAGE_SIN) begin
                    read_data = {16'd0, staged_sin[16*xreq_addr[3:0] +: 16]};
                end
            end
        endcase
    end

    // Read data is qualified by xack_level and needs no reset.
    always @(posedge clk) begin
        if (fresh) begin
            xack_rdata <= read_data;
        end
    end

endmodule
