// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // In test mode the tester drives the reset pin directly, so scan can control it. The bypass is a
    // kept mux cell, so case analysis on test_mode cuts the raw reset out of every functional path.
    clock_mux u_bypass (
        .func_clk  (stage2),
        .test_clk  (rst_in_n),
        .test_mode (test_mode),
        .clk       (rst_out_n)
    );

endmodule
