// Proof harness of mutant 17: out_stage against its copy whose clk_div reset synchronizer keeps its first stage set.
module div_reset_props #(
    parameter int QUIET_EDGES = 3                           // core edges after the core reset with inputs at reset values
) (
    input  logic         clk_core,
    input  logic         reset_n,                           // reset pin, any waveform
    input  logic         test_mode,
    input  logic [127:0] record_next,
    input  logic         record_toggle_next,
    input  logic [3:0]   site_flags_d,
    input  logic [3:0]   site_flags_next_d,
    input  logic         log_hold
);

    // Registers on global_clock take a new value at every solver step, in which clk_core may
    // rise or not.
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

    // CLK_CORE INPUTS
    // record and record_toggle (log_drain) and site_flags (site_reduce) are clk_core registers
    // reset by the core reset, and site_flags_next is logic of such registers alone. Here each
    // is a register that loads any value, except in the first edges after the core reset,
    // where the reset quiet proof shows that they keep their reset values.
    logic [127:0] record;
    logic         record_toggle;
    logic [3:0]   site_flags;
    logic [3:0]   site_flags_next;
    logic [3:0]   edges;                                    // since the core reset, saturating

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            record <= '0;
            record_toggle <= 1'b0;
            site_flags <= '0;
            site_flags_next <= '0;
            edges <= '0;
        end else begin
            record <= record_next;
            record_toggle <= record_toggle_next;
            site_flags <= site_flags_d;
            site_flags_next <= site_flags_next_d;
            if (edges != 4'hf) begin
                edges <= edges + 1'b1;
            end
        end
    end

    always_comb begin
        if (edges < 4'(QUIET_EDGES)) begin
            assume (record == '0);
            assume (!record_toggle);
            assume (site_flags == '0);
            assume (site_flags_next == '0);
        end
    end

    // DESIGN AND MUTANT
    // The miter asserts that every output of the pair is equal in every step.
    out_stage_miter u_miter (
        .in_clk_core        (clk_core),
        .in_rst_n           (core_rst_n),
        .in_test_mode       (test_mode),
        .in_record          (record),
        .in_record_toggle   (record_toggle),
        .in_site_flags      (site_flags),
        .in_site_flags_next (site_flags_next),
        .in_log_hold        (log_hold)
    );

endmodule
