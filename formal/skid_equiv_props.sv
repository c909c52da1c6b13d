// Proof harness of the 125 MHz grade's drain port at setting 0 against release 2.0's out_stage.
module skid_equiv_props (
    input  logic         clk_core,
    input  logic         reset_n,                           // reset pin, any waveform
    input  logic         test_mode,
    input  logic [127:0] record,
    input  logic         record_toggle,
    input  logic [3:0]   site_flags,
    input  logic [3:0]   site_flags_next,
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

    // GRADE AT SETTING 0
    logic        grade_taken_toggle;
    logic        grade_div_phase;
    logic        grade_port_skid;
    logic        grade_clk_out;
    logic [15:0] grade_log_data;
    logic        grade_log_valid;
    logic [3:0]  grade_site_fail;

    out_stage u_grade (
        .clk_core        (clk_core),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode),
        .record          (record),
        .record_toggle   (record_toggle),
        .taken_toggle    (grade_taken_toggle),
        .div_phase       (grade_div_phase),
        .site_flags      (site_flags),
        .site_flags_next (site_flags_next),
        .log_hold        (log_hold),
        .log_skid        (1'b0),
        .port_skid       (grade_port_skid),
        .clk_out         (grade_clk_out),
        .log_data        (grade_log_data),
        .log_valid       (grade_log_valid),
        .site_fail       (grade_site_fail)
    );

    // RELEASE 2.0
    logic        release_taken_toggle;
    logic        release_div_phase;
    logic        release_clk_out;
    logic [15:0] release_log_data;
    logic        release_log_valid;
    logic [3:0]  release_site_fail;

    out_stage_release u_release (
        .clk_core        (clk_core),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode),
        .record          (record),
        .record_toggle   (record_toggle),
        .taken_toggle    (release_taken_toggle),
        .div_phase       (release_div_phase),
        .site_flags      (site_flags),
        .site_flags_next (site_flags_next),
        .log_hold        (log_hold),
        .clk_out         (release_clk_out),
        .log_data        (release_log_data),
        .log_valid       (release_log_valid),
        .site_fail       (release_site_fail)
    );

    // PINS AND REGISTERS
    always_comb begin
        assert (!grade_port_skid);
        assert (grade_clk_out == release_clk_out);
        assert (grade_div_phase == release_div_phase);
        assert (grade_taken_toggle == release_taken_toggle);
        assert (grade_log_data == release_log_data);
        assert (grade_log_valid == release_log_valid);
        assert (grade_site_fail == release_site_fail);
        assert (u_grade.divider == u_release.divider);
        assert (u_grade.div_rst_n == u_release.div_rst_n);
        assert (u_grade.beat == u_release.beat);
        assert (u_grade.site_flags_pair == u_release.site_flags_pair);
    end

    // A HELD BEAT
    always_comb begin
        cover (!test_mode && grade_log_valid && log_hold && (u_grade.beat == 3'd2) && u_grade.hold_late);
    end

endmodule
