// ------------------------------------------------------------------
// tb_scan_flush.v  Shift-mode flush of the eight scan chains
// ------------------------------------------------------------------
`timescale 1ns/10ps

module tb_scan_flush;

    // ------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------
    localparam real    PERIOD        = 10.0;
    localparam integer CHAINS        = 8;
    localparam integer RESET_CYCLES  = 8;
    localparam integer SETTLE_CYCLES = 4;
    localparam integer ZERO_START    = 48;
    localparam integer ONE_START     = 80;
    localparam integer RUN_LENGTH    = 32;
    localparam integer PATTERN_END   = 160;

    integer shift_cycles;
    integer trace;
    reg [1023:0] trace_path;

    // ------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------
    reg          core_clk      = 1'b0;
    reg          cfg_clk       = 1'b0;
    reg          core_rst_n    = 1'b0;
    reg          cfg_rst_n     = 1'b0;
    reg          scan_en       = 1'b0;
    reg          test_mode     = 1'b1;
    reg  [7:0]   scan_in       = 8'd0;
    wire [7:0]   scan_out;

    wire         cfg_ack;
    wire [31:0]  cfg_rdata;
    wire         s_axis_tready;
    wire [31:0]  m_axis_tdata;
    wire         m_axis_tvalid;
    wire         m_axis_tlast;
    wire         m_axis_tuser;

    mvbf_slice dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .cfg_clk       (cfg_clk),
        .cfg_rst_n     (cfg_rst_n),
        .cfg_req       (1'b0),
        .cfg_we        (1'b0),
        .cfg_addr      (8'd0),
        .cfg_wdata     (32'd0),
        .cfg_ack       (cfg_ack),
        .cfg_rdata     (cfg_rdata),
        .s_axis_tdata  (64'd0),
        .s_axis_tvalid (1'b0),
        .s_axis_tlast  (1'b0),
        .s_axis_tuser  (1'b0),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tready (1'b1),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // cfg_clk stays low: test_mode selects core_clk for the register port
    always #(PERIOD / 2.0) core_clk = ~core_clk;

    // ------------------------------------------------------------------
    // Pattern
    // ------------------------------------------------------------------
    // Each chain gets its own pseudo-random sequence, so that a chain that
    // shows another chain's data cannot pass. Zeros follow the pattern
    // because a constant input leaves a filled chain still and the
    // simulation runs faster.
    reg [30:0] lfsr [0:CHAINS-1];
    integer    chain;

    function [30:0] lfsr_next(input [30:0] state);
        lfsr_next = {state[29:0], state[30] ^ state[27]};
    endfunction

    function pattern_bit(input integer cycle, input [30:0] state);
        if (cycle >= PATTERN_END)
            pattern_bit = 1'b0;
        else if (cycle >= ZERO_START && cycle < ZERO_START + RUN_LENGTH)
            pattern_bit = 1'b0;
        else if (cycle >= ONE_START && cycle < ONE_START + RUN_LENGTH)
            pattern_bit = 1'b1;
        else
            pattern_bit = state[30];
    endfunction

    // ------------------------------------------------------------------
    // Reset, then shift
    // ------------------------------------------------------------------
    integer cycle;

    initial begin
        if (!$value$plusargs("cycles=%d", shift_cycles) || shift_cycles <= 0) begin
            $display("SCAN FLUSH FAIL: no +cycles=N");
            $finish;
        end
        if (!$value$plusargs("trace=%s", trace_path)) begin
            $display("SCAN FLUSH FAIL: no +trace=PATH");
            $finish;
        end
        trace = $fopen(trace_path, "w");
        if (trace == 0) begin
            $display("SCAN FLUSH FAIL: cannot write the trace");
            $finish;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            lfsr[chain] = 31'h1234_5679 * (2 * chain + 3);

        repeat (RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
        cfg_rst_n  = 1'b1;
        repeat (SETTLE_CYCLES) @(negedge core_clk);
        scan_en = 1'b1;

        // Each line holds scan_in as driven before rising edge N and
        // scan_out as seen just before it, scan_in[7] first.
        for (cycle = 0; cycle < shift_cycles; cycle = cycle + 1) begin
            @(negedge core_clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = pattern_bit(cycle, lfsr[chain]);
                lfsr[chain]    = lfsr_next(lfsr[chain]);
            end
            #(PERIOD / 4.0);
            $fdisplay(trace, "%0d %b %b", cycle, scan_in, scan_out);
        end

        $fclose(trace);
        $display("tb_scan_flush: %0d shift cycles traced", shift_cycles);
        $finish;
    end

endmodule
