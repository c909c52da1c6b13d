// Proof harness of the sequencer lane, whose overflow flag the core must never see fall outside a core reset.
module seq_lane_props #(
    parameter bit SOFT_RESET = 1'b0                         // 1 holds the lane in a reset of its own, as a bad input
) (
    input  logic       clk_core,
    input  logic       clk_seq,
    input  logic       reset_n,                             // core reset, any waveform
    input  logic       lane_hold,
    input  logic       test_mode,
    input  logic [3:0] seq_data,
    input  logic       pop
);

    // Registers on global_clock take a new value at every solver step, where clk_core and
    // clk_seq may each rise or not, so both clocks run free and asynchronous.
    (* gclk *) logic global_clock;

    // RESET FOR THE FIRST STEP
    logic started = 1'b0;
    logic rst_n;

    always_ff @(posedge global_clock) begin
        started <= 1'b1;
    end

    assign rst_n = started && reset_n;

    // MODE PIN
    logic test_mode_before;

    always_ff @(posedge global_clock) begin
        test_mode_before <= test_mode;
    end

    always_comb begin
        if (started) begin
            assume (test_mode == test_mode_before);
        end
    end

    // SEQUENCER LANE
    // The lane is wired as collagen_core wires u_seq. The read side pops freely, which covers
    // every pattern of the lockstep.
    logic       lane_clk;
    logic       lane_rst_n;
    logic [4:0] count;
    logic       not_empty;
    logic       deep;
    logic [3:0] head;
    logic       overflow;

    assign lane_rst_n = rst_n && !(SOFT_RESET && lane_hold);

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
        .rst_n     (lane_rst_n),
        .test_mode (test_mode),
        .pop       (pop),
        .count     (count),
        .not_empty (not_empty),
        .deep      (deep),
        .head      (head),
        .overflow  (overflow)
    );

    // PROPERTY
    logic overflow_before = 1'b0;

    always_ff @(posedge global_clock) begin
        overflow_before <= overflow;
    end

    always_comb begin
        if (overflow_before && !overflow) begin
            assert (!rst_n);
        end
    end

    // REACHED STATES
    always_comb begin
        cover (rst_n && overflow);
    end

endmodule
