// Proof harness of the fast mode's case constant on the setting in use.
module skid_case_props (
    input  logic         clk_core,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic [127:0] record,
    input  logic         record_toggle,
    input  logic [3:0]   site_flags,
    input  logic [3:0]   site_flags_next,
    input  logic         log_skid,
    input  logic         first_log_hold,
    input  logic         second_log_hold
);

    (* gclk *) logic global_clock;

    // STEP COUNT
    // Every register starts from any value, so the first step stands for any state, reachable
    // or not, and the second step for its successor.
    logic first_step = 1'b1;

    always_ff @(posedge global_clock) begin
        first_step <= 1'b0;
    end

    // TWO COPIES THAT DIFFER IN LOG_HOLD ONLY
    logic        first_taken_toggle;
    logic        first_div_phase;
    logic        first_port_skid;
    logic        first_clk_out;
    logic [15:0] first_log_data;
    logic        first_log_valid;
    logic [3:0]  first_site_fail;

    out_stage u_first (
        .clk_core        (clk_core),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .record          (record),
        .record_toggle   (record_toggle),
        .taken_toggle    (first_taken_toggle),
        .div_phase       (first_div_phase),
        .site_flags      (site_flags),
        .site_flags_next (site_flags_next),
        .log_hold        (first_log_hold),
        .log_skid        (log_skid),
        .port_skid       (first_port_skid),
        .clk_out         (first_clk_out),
        .log_data        (first_log_data),
        .log_valid       (first_log_valid),
        .site_fail       (first_site_fail)
    );

    logic        second_taken_toggle;
    logic        second_div_phase;
    logic        second_port_skid;
    logic        second_clk_out;
    logic [15:0] second_log_data;
    logic        second_log_valid;
    logic [3:0]  second_site_fail;

    out_stage u_second (
        .clk_core        (clk_core),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .record          (record),
        .record_toggle   (record_toggle),
        .taken_toggle    (second_taken_toggle),
        .div_phase       (second_div_phase),
        .site_flags      (site_flags),
        .site_flags_next (site_flags_next),
        .log_hold        (second_log_hold),
        .log_skid        (log_skid),
        .port_skid       (second_port_skid),
        .clk_out         (second_clk_out),
        .log_data        (second_log_data),
        .log_valid       (second_log_valid),
        .site_fail       (second_site_fail)
    );

    // EQUAL STATE WITH THE SETTING IN USE AT 1
    always_comb begin
        if (first_step) begin
            assume (first_port_skid && second_port_skid);
            assume (u_first.hold_late == u_second.hold_late);
            assume (u_first.divider == u_second.divider);
            assume (first_div_phase == second_div_phase);
            assume (u_first.u_div_reset.stage1 == u_second.u_div_reset.stage1);
            assume (u_first.u_div_reset.stage2 == u_second.u_div_reset.stage2);
            assume (first_log_data == second_log_data);
            assume (first_log_valid == second_log_valid);
            assume (u_first.beat == u_second.beat);
            assume (first_taken_toggle == second_taken_toggle);
            assume (u_first.site_flags_pair == u_second.site_flags_pair);
            assume (first_site_fail == second_site_fail);
        end
    end

    // EQUAL SUCCESSOR BUT FOR HOLD_LATE AND PORT_SKID
    always_comb begin
        if (!first_step) begin
            assert (first_log_data == second_log_data);
            assert (first_log_valid == second_log_valid);
            assert (u_first.beat == u_second.beat);
            assert (first_taken_toggle == second_taken_toggle);
            assert (first_clk_out == second_clk_out);
            assert (u_first.divider == u_second.divider);
            assert (first_div_phase == second_div_phase);
            assert (u_first.u_div_reset.stage1 == u_second.u_div_reset.stage1);
            assert (u_first.u_div_reset.stage2 == u_second.u_div_reset.stage2);
            assert (u_first.site_flags_pair == u_second.site_flags_pair);
            assert (first_site_fail == second_site_fail);
        end
    end

    // A BEAT LOADED OR HELD WITH THE PINS APART
    always_comb begin
        if (!first_step) begin
            cover (!test_mode && first_log_valid && (u_first.hold_late != u_second.hold_late));
        end
    end

endmodule
