// ------------------------------------------------------------------
// bank_miter.sv  Clean and mutated bank unit side by side
// ------------------------------------------------------------------

module bank_miter (
    clk,
    rst,
    wr_valid,
    wr_addr,
    wr_data,
    rd_req_valid,
    rd_req_odd,
    rd_req_slot,
    rd_req_offset,
    rd_req_frac,
    rd_req_hit,
    rd_go
);

    localparam [4:0] STEP_LAST = 5'd20;

    // ------------------------------------------------------------------
    // Inputs
    // ------------------------------------------------------------------

    input wire         clk;
    input wire         rst;
    input wire         wr_valid;
    input wire [7:0]   wr_addr;
    input wire [127:0] wr_data;
    input wire         rd_req_valid;
    input wire         rd_req_odd;
    input wire         rd_req_slot;
    input wire [7:0]   rd_req_offset;
    input wire [7:0]   rd_req_frac;
    input wire         rd_req_hit;
    input wire         rd_go;

    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @*
        if (!started)
            assume (rst);

    // The delay generator sends a bank its even request only outside steps
    // 1 to 10 of a pixel, and the lockstep run counts any that come inside.
    wire [4:0] clean_step_q, mutant_step_q;

    always @*
        if (rd_req_valid && !rd_req_odd && !rd_go)
            assume (clean_step_q == 5'd0 || clean_step_q > 5'd10);

    // ------------------------------------------------------------------
    // Bank units
    // ------------------------------------------------------------------
    // The proof assumes scan_en at 0, as the sign-off simulation holds it,
    // and ties it there. With scan_en at 1 the clean unit disables its
    // macro while the mutated one still reads, and that is not covered.

    wire        clean_ready, mutant_ready;
    wire [63:0] clean_out,   mutant_out;

    bank_unit u_clean (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .wr_valid      (wr_valid),
        .wr_ready      (clean_ready),
        .wr_addr       (wr_addr),
        .wr_data       (wr_data),
        .rd_req_valid  (rd_req_valid),
        .rd_req_odd    (rd_req_odd),
        .rd_req_slot   (rd_req_slot),
        .rd_req_offset (rd_req_offset),
        .rd_req_frac   (rd_req_frac),
        .rd_req_hit    (rd_req_hit),
        .rd_go         (rd_go),
        .out_samples   (clean_out)
    );

    bank_unit_mutant #(.MUTATED(1'b1)) u_mutant (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .wr_valid      (wr_valid),
        .wr_ready      (mutant_ready),
        .wr_addr       (wr_addr),
        .wr_data       (wr_data),
        .rd_req_valid  (rd_req_valid),
        .rd_req_odd    (rd_req_odd),
        .rd_req_slot   (rd_req_slot),
        .rd_req_offset (rd_req_offset),
        .rd_req_frac   (rd_req_frac),
        .rd_req_hit    (rd_req_hit),
        .rd_go         (rd_go),
        .out_samples   (mutant_out)
    );

    // ------------------------------------------------------------------
    // Unit internals
    // ------------------------------------------------------------------

    // The proof script connects each of these to the net of the same name
    // in u_clean or u_mutant, or in its macro, after flattening.
    wire         clean_slot_q,      mutant_slot_q;
    wire [5:0]   clean_even_word_q, mutant_even_word_q;
    wire [1:0]   clean_even_sel_q,  mutant_even_sel_q;
    wire [7:0]   clean_even_frac_q, mutant_even_frac_q;
    wire         clean_even_hit_q,  mutant_even_hit_q;
    wire [5:0]   clean_odd_word_q,  mutant_odd_word_q;
    wire [1:0]   clean_next_sel_q,  mutant_next_sel_q;
    wire [7:0]   clean_next_frac_q, mutant_next_frac_q;
    wire         clean_next_hit_q,  mutant_next_hit_q;
    wire [1:0]   clean_odd_sel_q,   mutant_odd_sel_q;
    wire [7:0]   clean_odd_frac_q,  mutant_odd_frac_q;
    wire         clean_odd_hit_q,   mutant_odd_hit_q;
    wire [127:0] clean_rdata_q,     mutant_rdata_q;
    wire [31:0]  clean_upper_q,     mutant_upper_q;
    wire [21:0]  clean_acc_q,       mutant_acc_q;
    wire [63:0]  clean_out_n_q,     mutant_out_n_q;

    wire         clean_ce_in,       mutant_ce_in;
    wire         clean_we_in,       mutant_we_in;
    wire [7:0]   clean_addr_in,     mutant_addr_in;
    wire [127:0] clean_wd_in,       mutant_wd_in;
    wire [127:0] clean_word,        mutant_word;
    wire [127:0] clean_rd_out,      mutant_rd_out;

    // ------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------

    // Both macros return the same word for a read of the same address in
    // the same cycle, since the write assertions below keep the two
    // memories alike.
    always @*
        if (clean_ce_in && mutant_ce_in && clean_addr_in == mutant_addr_in)
            assume (clean_word == mutant_word);

    // Writes alike
    always @* begin
        assert ((clean_ce_in && clean_we_in) == (mutant_ce_in && mutant_we_in));
        if (clean_ce_in && clean_we_in)
            assert (clean_addr_in == mutant_addr_in && clean_wd_in == mutant_wd_in);
    end

    // ------------------------------------------------------------------
    // Read path
    // ------------------------------------------------------------------
    // These make the proof inductive. Each register of the read path is
    // alike in both units from the read that fills it to its last use,
    // whenever the clean unit made that read.

    always @*
        assert ({clean_step_q, clean_slot_q, clean_even_word_q, clean_even_sel_q,
                 clean_even_frac_q, clean_even_hit_q, clean_odd_word_q, clean_next_sel_q,
                 clean_next_frac_q, clean_next_hit_q, clean_odd_sel_q, clean_odd_frac_q,
                 clean_odd_hit_q}
             == {mutant_step_q, mutant_slot_q, mutant_even_word_q, mutant_even_sel_q,
                 mutant_even_frac_q, mutant_even_hit_q, mutant_odd_word_q, mutant_next_sel_q,
                 mutant_next_frac_q, mutant_next_hit_q, mutant_odd_sel_q, mutant_odd_frac_q,
                 mutant_odd_hit_q});

    // Plain aliases of the connected nets would lose their driver, so the
    // conditions name the nets themselves.
    wire even_cross = clean_even_hit_q && clean_even_sel_q == 2'd3;
    wire odd_cross  = clean_odd_hit_q && clean_odd_sel_q == 2'd3;

    always @* begin
        if ((clean_step_q == 5'd2 && even_cross) || (clean_step_q == 5'd3 && clean_even_hit_q)
                || (clean_step_q == 5'd11 && odd_cross) || (clean_step_q == 5'd12 && clean_odd_hit_q))
            assert (clean_rd_out == mutant_rd_out);
        if ((clean_step_q >= 5'd3 && clean_step_q <= 5'd11 && even_cross)
                || (clean_step_q >= 5'd12 && clean_step_q <= 5'd20 && odd_cross))
            assert (clean_upper_q == mutant_upper_q);
        if ((clean_step_q >= 5'd4 && clean_step_q <= 5'd11 && clean_even_hit_q)
                || (clean_step_q >= 5'd13 && clean_step_q <= 5'd20 && clean_odd_hit_q))
            assert (clean_rdata_q == mutant_rdata_q);
        if ((clean_step_q >= 5'd5 && clean_step_q <= 5'd11 && clean_even_hit_q)
                || (clean_step_q >= 5'd14 && clean_step_q <= 5'd20 && clean_odd_hit_q))
            assert (clean_acc_q == mutant_acc_q);
    end

    // ------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------
    // The pixel bus is taken only after a pixel has run from rd_go to its
    // last step, and it holds until the next rd_go. Before that, reads of
    // an idle macro can reach it through the read registers, which a core
    // reset clocks.

    reg done = 1'b0;

    always @(posedge clk)
        if (rst || rd_go)
            done <= 1'b0;
        else if (clean_step_q == STEP_LAST)
            done <= 1'b1;

    // Parts land at steps 7, 11, 16 and 20
    always @* begin
        if (done)
            assert (clean_step_q == 5'd0);
        if (done || (clean_step_q >= 5'd8 && clean_step_q <= 5'd20))
            assert (clean_out_n_q[15:0] == mutant_out_n_q[15:0]);
        if (done || (clean_step_q >= 5'd12 && clean_step_q <= 5'd20))
            assert (clean_out_n_q[31:16] == mutant_out_n_q[31:16]);
        if (done || (clean_step_q >= 5'd17 && clean_step_q <= 5'd20))
            assert (clean_out_n_q[47:32] == mutant_out_n_q[47:32]);
    end

    always @* begin
        assert (clean_ready == mutant_ready);
        if (done)
            assert (clean_out == mutant_out);
    end

endmodule

// A macro returns any word after every cycle, an idle one included, which
// covers the unknown word of the simulation model.
module fakeram_256x128 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg  [127:0] rd_out;
    input  wire [7:0]   addr_in;
    input  wire         we_in;
    input  wire [127:0] wd_in;
    input  wire         clk;
    input  wire         ce_in;

    wire [127:0] word = $anyseq;

    always @(posedge clk)
        rd_out <= word;

endmodule
