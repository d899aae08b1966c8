// ------------------------------------------------------------------
// sync_2ff.v  Two-flop level synchronizer
// ------------------------------------------------------------------

module sync_2ff #(
    parameter [0:0] RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst,
    input  wire d,
    output wire q
);

    reg stage1_q;
    reg stage2_q;

    always @(posedge clk) begin
        if (rst) begin
            stage1_q <= RESET_VALUE;
            stage2_q <= RESET_VALUE;
        end else begin
            stage1_q <= d;
            stage2_q <= stage1_q;
        end
    end

    assign q = stage2_q;

endmodule
