// Drain port and site flags in the divided clock domain, with clk_out forwarded beside them.
module out_stage (
    input  logic         clk_core,
    input  logic         rst_n,                             // clk_core domain, synchronized
    input  logic         test_mode,

    // log_drain, clk_core
    input  logic [127:0] record,
    input  logic         record_toggle,
    output logic         taken_toggle,                      // clk_div register
    output logic         div_phase,                         // next clk_core edge is not a clk_div edge

    // P3
    input  logic [3:0]   site_flags,
    input  logic [3:0]   site_flags_next,                   // D input of the P3 site flag register

    // pins
    input  logic         log_hold,
    output logic         clk_out,
    output logic [15:0]  log_data,
    output logic         log_valid,
    output logic [3:0]   site_fail
);

    logic       divider;
    logic       clk_div;
    logic       div_rst_n;
    logic [3:0] site_flags_pair;                            // two core cycles before a clk_div edge
    logic       beat_enable;
    logic       beat_available;
    logic [2:0] beat;                                       // beat on the pins
    logic [2:0] next_beat;

    // CLOCK DIVIDER
    // clk_div rises where the divider rises, so the divider is high in every core cycle that
    // ends with a core edge alone. div_phase is a copy that keeps data loads off the clock
    // source net.
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            divider <= 1'b0;
            div_phase <= 1'b0;
        end else begin
            divider <= !divider;
            div_phase <= !div_phase;
        end
    end

    clock_mux u_div_mux (
        .func_clk  (divider),
        .test_clk  (clk_core),
        .test_mode (test_mode),
        .clk       (clk_div)
    );

    clock_delay u_out_delay (
        .clk_in  (clk_div),
        .clk_out (clk_out)
    );

    // The clk_div reset follows the core reset, so it is asserted by a clock edge even when
    // the pad reset was low from power-up, and released only once clk_div runs again.
    reset_sync u_div_reset (
        .clk       (clk_div),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (div_rst_n)
    );

    // BEATS
    // log_hold reaches the enable without a register, so a held beat stays on the pins at
    // the next edge. A new record may start when the drain has loaded one that is not yet
    // taken (different toggles).
    assign beat_enable = !(log_valid && log_hold);
    assign beat_available = (log_valid && (beat != 3'd7)) || (record_toggle != taken_toggle);
    assign next_beat = log_valid ? beat + 1'b1 : 3'd0;

    always_ff @(posedge clk_div or negedge div_rst_n) begin
        if (!div_rst_n) begin
            log_data <= '0;
            log_valid <= 1'b0;
            beat <= '0;
            taken_toggle <= 1'b0;
        end else if (beat_enable) begin
            log_data <= record[16*next_beat +: 16];
            log_valid <= beat_available;
            if (beat_available) begin
                beat <= next_beat;
            end
            if (beat_available && (next_beat == 3'd7)) begin
                taken_toggle <= !taken_toggle;
            end
        end
    end

    // SITE FLAGS
    // The pair register takes the flags of the core cycle now in P3 and of the one entering
    // it, at the core edge between clk_div edges, so every step is seen at exactly one clk_div
    // edge and no clk_div register samples a clk_core register at the edge where it changes.
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            site_flags_pair <= '0;
        end else if (div_phase) begin
            site_flags_pair <= site_flags | site_flags_next;
        end
    end

    always_ff @(posedge clk_div or negedge div_rst_n) begin
        if (!div_rst_n) begin
            site_fail <= '0;
        end else begin
            site_fail <= site_flags_pair;
        end
    end

endmodule
