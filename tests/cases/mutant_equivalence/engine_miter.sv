// ------------------------------------------------------------------
// engine_miter.sv  Clean and mutated engine side by side
// ------------------------------------------------------------------

module engine_miter (
    clk,
    rst,
    offered,
    eng_ready,
    cov_a,
    cov_z,
    cov_flags
);

    `include "mvbf_params.vh"

    localparam integer L = SUBARRAY_LEN;
    localparam integer E = MATRIX_ENTRIES;
    localparam integer QUIET = 8;

    // ------------------------------------------------------------------
    // Inputs
    // ------------------------------------------------------------------

    input wire            clk;
    input wire            rst;
    input wire            offered;
    input wire            eng_ready;
    input wire [E*48-1:0] cov_a;
    input wire [L*42-1:0] cov_z;
    input wire [2:0]      cov_flags;

    reg       started = 1'b0;
    reg [3:0] since_reset = 4'd0;

    always @(posedge clk) begin
        started     <= 1'b1;
        since_reset <= rst ? 4'd0 : since_reset + {3'd0, since_reset < QUIET};
    end

    always @*
        if (!started)
            assume (rst);

    // The covariance unit gives no result in the first eight cycles after a
    // core reset, so the engine is offered none there.
    wire cov_valid = offered && (rst || since_reset >= QUIET);

    // ------------------------------------------------------------------
    // Engines
    // ------------------------------------------------------------------

    wire            clean_ready,  mutant_ready;
    wire            clean_valid,  mutant_valid;
    wire [L*48-1:0] clean_w,      mutant_w;
    wire [L*42-1:0] clean_z,      mutant_z;
    wire [2:0]      clean_flags,  mutant_flags;

    factorization_engine u_clean (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (1'b0),
        .cov_valid (cov_valid),
        .cov_ready (clean_ready),
        .cov_a     (cov_a),
        .cov_z     (cov_z),
        .cov_bad   (cov_flags[0]),
        .cov_first (cov_flags[1]),
        .cov_last  (cov_flags[2]),
        .eng_valid (clean_valid),
        .eng_ready (eng_ready),
        .eng_w     (clean_w),
        .eng_z     (clean_z),
        .eng_bad   (clean_flags[0]),
        .eng_first (clean_flags[1]),
        .eng_last  (clean_flags[2])
    );

    factorization_engine_mutant u_mutant (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (1'b0),
        .cov_valid (cov_valid),
        .cov_ready (mutant_ready),
        .cov_a     (cov_a),
        .cov_z     (cov_z),
        .cov_bad   (cov_flags[0]),
        .cov_first (cov_flags[1]),
        .cov_last  (cov_flags[2]),
        .eng_valid (mutant_valid),
        .eng_ready (eng_ready),
        .eng_w     (mutant_w),
        .eng_z     (mutant_z),
        .eng_bad   (mutant_flags[0]),
        .eng_first (mutant_flags[1]),
        .eng_last  (mutant_flags[2])
    );

    // ------------------------------------------------------------------
    // Engine internals
    // ------------------------------------------------------------------

    // The proof script connects each of these to the net of the same name
    // in u_clean or u_mutant after flattening.
    wire [3:0] clean_load,         mutant_load;
    wire [3:0] clean_tail_copy,    mutant_tail_copy;
    wire [3:0] clean_gate_enable,  mutant_gate_enable;
    wire [3:0] clean_active,       mutant_active;
    wire [3:0] clean_held,         mutant_held;
    wire [3:0] clean_main_pending, mutant_main_pending;
    wire       clean_mac_write,    mutant_mac_write;
    wire [1:0] clean_mac_write_slot,   mutant_mac_write_slot;
    wire [4:0] clean_mac_write_dest,   mutant_mac_write_dest;
    wire       clean_scale_write,  mutant_scale_write;
    wire [1:0] clean_scale_write_slot, mutant_scale_write_slot;
    wire [4:0] clean_scale_write_dest, mutant_scale_write_dest;
    wire       clean_rsqrt_write,  mutant_rsqrt_write;
    wire [1:0] clean_rsqrt_write_slot, mutant_rsqrt_write_slot;
    wire [4:0] clean_rsqrt_write_dest, mutant_rsqrt_write_dest;

    // ------------------------------------------------------------------
    // Slot writes
    // ------------------------------------------------------------------

    wire [3:0] clean_write, mutant_write, clean_idle, mutant_idle;

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
            assign clean_write[slot] = clean_load[slot] || clean_tail_copy[slot]
                || (clean_mac_write && clean_mac_write_slot == slot)
                || (clean_scale_write && clean_scale_write_slot == slot)
                || (clean_rsqrt_write && clean_rsqrt_write_slot == slot);
            assign mutant_write[slot] = mutant_load[slot] || mutant_tail_copy[slot]
                || (mutant_mac_write && mutant_mac_write_slot == slot)
                || (mutant_scale_write && mutant_scale_write_slot == slot)
                || (mutant_rsqrt_write && mutant_rsqrt_write_slot == slot);

            // A slot holds nothing that a later read can reach before its next load.
            assign clean_idle[slot] = !clean_active[slot] && !clean_held[slot]
                && !clean_main_pending[slot] && !clean_load[slot];
            assign mutant_idle[slot] = !mutant_active[slot] && !mutant_held[slot]
                && !mutant_main_pending[slot] && !mutant_load[slot];

            // Gate enables differ only where the slot takes no write
            always @*
                if (!rst)
                    assert (clean_gate_enable[slot] == mutant_gate_enable[slot]
                            || !(clean_write[slot] || mutant_write[slot]));
        end
    endgenerate

    // Unit results differ only in where they land in an idle slot
    wire [7:0] clean_mac    = clean_mac_write ? {1'b1, clean_mac_write_slot, clean_mac_write_dest} : 8'd0;
    wire [7:0] mutant_mac   = mutant_mac_write ? {1'b1, mutant_mac_write_slot, mutant_mac_write_dest} : 8'd0;
    wire [7:0] clean_scale  = clean_scale_write ? {1'b1, clean_scale_write_slot, clean_scale_write_dest} : 8'd0;
    wire [7:0] mutant_scale = mutant_scale_write ? {1'b1, mutant_scale_write_slot, mutant_scale_write_dest} : 8'd0;
    wire [7:0] clean_rsqrt  = clean_rsqrt_write ? {1'b1, clean_rsqrt_write_slot, clean_rsqrt_write_dest} : 8'd0;
    wire [7:0] mutant_rsqrt = mutant_rsqrt_write ? {1'b1, mutant_rsqrt_write_slot, mutant_rsqrt_write_dest} : 8'd0;

    function landed_idle;
        input [7:0] clean_target;
        input [7:0] mutant_target;
        begin
            landed_idle = (!clean_target[7] || clean_idle[clean_target[6:5]])
                       && (!mutant_target[7] || mutant_idle[mutant_target[6:5]]);
        end
    endfunction

    always @*
        if (!rst) begin
            assert (clean_mac == mutant_mac || landed_idle(clean_mac, mutant_mac));
            assert (clean_scale == mutant_scale || landed_idle(clean_scale, mutant_scale));
            assert (clean_rsqrt == mutant_rsqrt || landed_idle(clean_rsqrt, mutant_rsqrt));
        end

    // ------------------------------------------------------------------
    // Control and outputs
    // ------------------------------------------------------------------

    always @*
        if (started) begin
            assert ({clean_active, clean_held, clean_main_pending}
                    == {mutant_active, mutant_held, mutant_main_pending});
            assert ({clean_ready, clean_valid} == {mutant_ready, mutant_valid});
        end

endmodule

// The slot clocks run free in the proof, and the gate enables are compared instead.
module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    assign GCLK = CLK;

endmodule
