// Proof harness of the drain port with LOG_SKID free and a receiver that keeps the setting order.
module skid_no_loss_props #(
    parameter bit SEES_WRITE = 1'b0                         // receiver judges the setting by LOG_SKID, not by LOG_PORT[1]
) (
    input  logic clk_core,
    input  logic log_skid,                                  // clk_core register in csr, any write at any time
    input  logic log_hold,
    input  logic record_ready,                              // log_drain has a record prefetched
    input  logic switch_now                                 // receiver changes its rule when it may
);

    localparam int NUMBER_BITS = 4;

    (* gclk *) logic global_clock;

    // CORE RESET
    // The core reset is asserted once at the start, because a reset in mid-traffic drops the
    // record on the pins by design.
    logic started = 1'b0;
    logic core_rst_n;

    always_ff @(posedge global_clock) begin
        started <= 1'b1;
    end

    reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (started),
        .test_mode (1'b0),
        .rst_out_n (core_rst_n)
    );

    // RECORD SOURCE
    // The drain's output register as log_drain loads it. Each beat carries its record number
    // and its beat number, so the receiver can tell a beat from its neighbours.
    logic [NUMBER_BITS-1:0] record_number;
    logic [127:0]           record;
    logic                   record_toggle;
    logic                   taken_toggle;
    logic                   div_phase;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            record_number <= '0;
            record_toggle <= 1'b0;
        end else if (record_ready && (record_toggle == taken_toggle) && div_phase) begin
            record_number <= record_number + 1'b1;
            record_toggle <= !record_toggle;
        end
    end

    always_comb begin
        for (int index = 0; index < 8; index++) begin
            record[16*index +: 16] = {{(13 - NUMBER_BITS){1'b0}}, record_number, 3'(index)};
        end
    end

    // PORT
    logic        port_skid;
    logic        clk_out;
    logic [15:0] log_data;
    logic        log_valid;
    logic [3:0]  site_fail;

    out_stage u_port (
        .clk_core        (clk_core),
        .rst_n           (core_rst_n),
        .test_mode       (1'b0),
        .record          (record),
        .record_toggle   (record_toggle),
        .taken_toggle    (taken_toggle),
        .div_phase       (div_phase),
        .site_flags      (4'd0),
        .site_flags_next (4'd0),
        .log_hold        (log_hold),
        .log_skid        (log_skid),
        .port_skid       (port_skid),
        .clk_out         (clk_out),
        .log_data        (log_data),
        .log_valid       (log_valid),
        .site_fail       (site_fail)
    );

    // RECEIVER
    // The receiver samples the pins and its own log_hold at each clk_out edge. Setting 0 takes
    // the beat on the pins when log_hold was low since the last edge, setting 1 when it was
    // low in the interval before that one.
    logic receiver_skid = 1'b0;                             // rule the receiver follows
    logic hold_before = 1'b0;                               // log_hold in the interval before the last one
    logic setting_seen;
    logic take;
    logic switching;

    assign setting_seen = SEES_WRITE ? log_skid : port_skid;
    assign take = log_valid && (receiver_skid ? !hold_before : !log_hold);
    assign switching = switch_now && log_hold && (receiver_skid != setting_seen);

    // It keeps log_hold high while its rule differs from the setting that it sees, and switches
    // only while holding.
    always_comb begin
        if (receiver_skid != setting_seen) begin
            assume (log_hold);
        end
    end

    always_ff @(posedge clk_out) begin
        hold_before <= log_hold;
        if (switching) begin
            receiver_skid <= setting_seen;
        end
    end

    // BEATS TAKEN
    // The port has left the beat that it showed before the last edge if log_valid fell or the
    // beat number moved. That beat must have been taken by then, and a beat still on the pins
    // after it was taken must not be taken again.
    logic [15:0]            data_before = '0;
    logic                   valid_before = 1'b0;
    logic                   taken_before = 1'b0;        // the beat shown before the last edge was taken
    logic                   left;
    logic                   taken_shown;
    logic                   repeated = 1'b0;
    logic                   out_of_order = 1'b0;
    logic [NUMBER_BITS-1:0] expected_record = NUMBER_BITS'(1);
    logic [2:0]             expected_beat = '0;

    assign left = valid_before && !(log_valid && (log_data == data_before));
    assign taken_shown = taken_before && !left;

    always_ff @(posedge clk_out) begin
        data_before <= log_data;
        valid_before <= log_valid;
        taken_before <= taken_shown || take;
        if (take) begin
            repeated <= repeated || taken_shown;
            out_of_order <= out_of_order || (log_data != {{(13 - NUMBER_BITS){1'b0}}, expected_record, expected_beat});
            expected_beat <= expected_beat + 1'b1;
            if (expected_beat == 3'd7) begin
                expected_record <= expected_record + 1'b1;
            end
        end
    end

    always_comb begin
        assert (!(left && !taken_before));
        assert (!repeated);
        assert (!out_of_order);
    end

    // SETTING CHANGES IN TRAFFIC
    // A switch to setting 1 and back, a skid beat taken with log_hold already high, and a beat
    // taken after the last switch.
    logic [1:0] switches = '0;
    logic       skid_beat = 1'b0;
    logic       taken_since_switch = 1'b0;

    always_ff @(posedge clk_out) begin
        if (switching && (switches != 2'd3)) begin
            switches <= switches + 1'b1;
        end
        if (receiver_skid && take && log_hold) begin
            skid_beat <= 1'b1;
        end
        taken_since_switch <= !switching && (taken_since_switch || take);
    end

    always_comb begin
        cover (skid_beat && (switches == 2'd2) && taken_since_switch);
    end

endmodule
