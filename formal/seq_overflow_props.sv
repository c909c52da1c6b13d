// Proof harness of mutant 4: lane_step against its copy whose sequencer overflow flag follows the level alone.
module seq_overflow_props #(
    parameter bit OVERFLOW_HOLDS = 1'b1                     // 0 lets the level fall, as a bad input
) (
    input  logic clk,
    input  logic reset_n,
    input  logic seq_overflow,
    input  logic clear_seq_overflow
);

    // RESET FOR THE FIRST CYCLE
    logic started = 1'b0;
    logic rst_n;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    assign rst_n = started && reset_n;

    // DESIGN AND MUTANT
    // Every other input of the pair is left open, so the proof takes it as free in every cycle.
    // The pair asserts that every signal of the same name is equal in both.
    lane_step_equiv u_equiv (
        .clk                (clk),
        .rst_n              (rst_n),
        .seq_overflow       (seq_overflow),
        .clear_seq_overflow (clear_seq_overflow)
    );

    // OVERFLOW LEVEL
    // The synchronized overflow of the sequencer lane never falls between two cycles out of
    // reset, which the sequencer lane proof shows.
    logic rst_n_before = 1'b0;
    logic overflow_before = 1'b0;

    always_ff @(posedge clk) begin
        rst_n_before <= rst_n;
        overflow_before <= seq_overflow;
    end

    always_comb begin
        if (OVERFLOW_HOLDS && rst_n_before && rst_n && overflow_before) begin
            assume (seq_overflow);
        end
    end

    // REACHED STATES
    always_comb begin
        cover (rst_n_before && rst_n && overflow_before && clear_seq_overflow);
    end

endmodule
