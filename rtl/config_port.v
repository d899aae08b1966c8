// ------------------------------------------------------------------
// config_port.v  Register port and handshake, register-port domain
// ------------------------------------------------------------------

module config_port (
    input  wire        clk,
    input  wire        rst,

    input  wire        cfg_req,
    input  wire        cfg_we,
    input  wire [7:0]  cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_ack,
    output reg  [31:0] cfg_rdata,

    output reg         xreq_level,
    output reg         xreq_we,
    output reg  [7:0]  xreq_addr,
    output reg  [31:0] xreq_wdata,
    input  wire        xack_level,
    input  wire [31:0] xack_rdata,
    input  wire        xretry_level
);

    // ------------------------------------------------------------------
    // Handshake, register-port side
    // ------------------------------------------------------------------
    wire acknowledge;
    wire retry;

    // Resets high, so after a port reset a new access waits until the
    // core's acknowledge is seen low.
    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk (clk),
        .rst (rst),
        .d   (xack_level),
        .q   (acknowledge)
    );

    sync_2ff u_retry_sync (
        .clk (clk),
        .rst (rst),
        .d   (xretry_level),
        .q   (retry)
    );

    // A core reset that hit an acknowledged access withdraws the request
    // without cfg_ack, and the held cfg_req starts it again.
    wire start  = cfg_req & ~xreq_level & ~acknowledge;
    wire done   = xreq_level & acknowledge & ~retry;
    wire cancel = xreq_level & retry;

    always @(posedge clk) begin
        if (rst) begin
            xreq_level <= 1'b0;
        end else if (start) begin
            xreq_level <= 1'b1;
        end else if (done || cancel) begin
            xreq_level <= 1'b0;
        end
    end

    // Held request fields, qualified by xreq_level
    //
    // The core applies an acknowledged write again after a core reset while
    // xreq_we holds it. A port reset clears xreq_we, from one cycle after
    // xreq_level has fallen, so that no write is applied from power-up
    // values and the core has finished any access it was taking.
    reg rst_delayed;

    always @(posedge clk) begin
        rst_delayed <= rst;
    end

    always @(posedge clk) begin
        if (start) begin
            xreq_we    <= cfg_we;
            xreq_addr  <= cfg_addr;
            xreq_wdata <= cfg_wdata;
        end else if ((rst || rst_delayed) && !xreq_level) begin
            xreq_we    <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Port response
    // ------------------------------------------------------------------
    reg ack_pulse;

    always @(posedge clk) begin
        if (rst) begin
            ack_pulse <= 1'b0;
            cfg_rdata <= 32'd0;
        end else begin
            ack_pulse <= done;
            cfg_rdata <= {32{done & ~xreq_we}} & xack_rdata;
        end
    end

    // Masked so that cfg_ack is low from the first cycle of a port reset.
    assign cfg_ack = ack_pulse & ~rst;

endmodule
