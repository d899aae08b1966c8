// ------------------------------------------------------------------
// covariance_quiet.sv  No covariance result just after reset
// ------------------------------------------------------------------

module covariance_quiet (
    clk,
    rst,
    pix_valid,
    pix_samples,
    pix_flags,
    pix_load,
    cov_ready
);

    `include "mvbf_params.vh"

    localparam integer QUIET = 8;

    input wire                 clk;
    input wire                 rst;
    input wire                 pix_valid;
    input wire [ANGLES*32-1:0] pix_samples;
    input wire [2:0]           pix_flags;
    input wire [15:0]          pix_load;
    input wire                 cov_ready;

    wire cov_valid;

    covariance_unit u_cov (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (1'b0),
        .pix_valid   (pix_valid),
        .pix_ready   (),
        .pix_samples (pix_samples),
        .pix_bad     (pix_flags[0]),
        .pix_first   (pix_flags[1]),
        .pix_last    (pix_flags[2]),
        .pix_load    (pix_load),
        .cov_valid   (cov_valid),
        .cov_ready   (cov_ready),
        .cov_a       (),
        .cov_z       (),
        .cov_bad     (),
        .cov_first   (),
        .cov_last    ()
    );

    reg       started = 1'b0;
    reg [3:0] since_reset = 4'd0;

    always @(posedge clk) begin
        started     <= 1'b1;
        since_reset <= rst ? 4'd0 : since_reset + {3'd0, since_reset < QUIET};
    end

    always @*
        if (!started)
            assume (rst);

    // Premise of the engine proof
    always @*
        if (started && !rst && since_reset < QUIET)
            assert (!cov_valid);

endmodule
