// Proof harness of mutant 4 in place: the sequencer lane feeds lane_step and its mutant, with both clocks free.
module seq_overflow_core_props #(
    parameter bit SOFT_RESET = 1'b0                         // 1 holds the lane in a reset of its own, as a bad input
) (
    input  logic       clk_core,
    input  logic       clk_seq,
    input  logic       reset_n,                             // reset pin, any waveform
    input  logic       lane_hold,
    input  logic       test_mode,
    input  logic [3:0] seq_data
);

    // Registers on global_clock take a new value at every solver step, where clk_core and
    // clk_seq may each rise or not, so both clocks run free and asynchronous.
    (* gclk *) logic global_clock;

    // RESET FOR THE FIRST STEP
    logic started = 1'b0;
    logic test_mode_before;

    always_ff @(posedge global_clock) begin
        started <= 1'b1;
        test_mode_before <= test_mode;
    end

    always_comb begin
        if (started) begin
            assume (test_mode == test_mode_before);
        end
    end

    // CORE RESET
    logic core_rst_n;

    reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (started && reset_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    // SEQUENCER LANE
    logic       lane_clk;
    logic       seq_pop;
    logic [4:0] seq_count;
    logic       seq_not_empty;
    logic       seq_deep;
    logic [3:0] seq_head;
    logic       seq_lane_overflow;

    clock_mux u_clk_seq_mux (
        .func_clk  (clk_seq),
        .test_clk  (clk_core),
        .test_mode (test_mode),
        .clk       (lane_clk)
    );

    lane_rx #(
        .WIDTH (4)
    ) u_seq (
        .lane_clk  (lane_clk),
        .data_in   (seq_data),
        .clk       (clk_core),
        .rst_n     (core_rst_n && !(SOFT_RESET && lane_hold)),
        .test_mode (test_mode),
        .pop       (seq_pop),
        .count     (seq_count),
        .not_empty (seq_not_empty),
        .deep      (seq_deep),
        .head      (seq_head),
        .overflow  (seq_lane_overflow)
    );

    // DESIGN AND MUTANT
    // The compare lanes and the csr inputs are left open, so the proof takes them as free in
    // every core cycle. The pair asserts that every signal of the same name is equal in both.
    lane_step_equiv u_equiv (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .seq_count     (seq_count),
        .seq_not_empty (seq_not_empty),
        .seq_deep      (seq_deep),
        .seq_head      (seq_head),
        .seq_overflow  (seq_lane_overflow),
        .seq_pop       (seq_pop)
    );

endmodule
