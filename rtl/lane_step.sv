// Lockstep of the four lane FIFOs, in which one step pops the same vector from every joined lane.
module lane_step (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic [2:0]  lane_enable,
    input  logic [2:0]  lane_reset,

    // compare lanes
    output logic [2:0]  lane_rst_n,       // core-side reset of each compare lane FIFO
    input  logic [14:0] rx_count,         // lane l at [5l+4:5l]
    input  logic [2:0]  rx_not_empty,
    input  logic [2:0]  rx_deep,          // four or more entries
    input  logic [23:0] rx_head,
    input  logic [2:0]  rx_overflow,
    output logic [2:0]  rx_pop,

    // sequencer lane
    input  logic [4:0]  seq_count,
    input  logic        seq_not_empty,
    input  logic        seq_deep,
    input  logic [3:0]  seq_head,
    input  logic        seq_overflow,
    output logic        seq_pop,

    // P0
    output logic        step_valid,
    output logic [3:0]  nibble,
    output logic [23:0] fails,
    output logic [2:0]  joined,           // compare lanes in this step

    // status
    input  logic [2:0]  clear_dropped,
    input  logic [2:0]  clear_overflow,
    input  logic        clear_seq_overflow,
    input  logic [2:0]  clear_slipped,
    output logic [2:0]  lane_joined,
    output logic [2:0]  lane_dropped,
    output logic [2:0]  lane_overflow,
    output logic        seq_overflowed,
    output logic [2:0]  lane_slipped
);

    // LANE VIEW
    // Index 3 is the sequencer lane.
    logic [4:0] lane_count [4];
    logic [3:0] not_empty;
    logic [3:0] lane_deep;
    logic [3:0] joined_now;               // joined lanes
    logic [3:0] seen;                     // non-empty one cycle before
    logic [3:0] trim;
    logic [3:0] take;
    logic [2:0] hold_next;                // held from the next edge
    logic [3:0] deep;
    logic [2:0] ready;
    logic       seq_ready;
    logic       step;

    always_comb begin
        for (int l = 0; l < 3; l++) begin
            lane_count[l] = rx_count[5 * l +: 5];
        end
        lane_count[3] = seq_count;
    end

    assign not_empty = {seq_not_empty, rx_not_empty};
    assign lane_deep = {seq_deep, rx_deep};

    // STEP
    // A lane that is not joined is trimmed to its newest visible entry, one entry per cycle, so the
    // entry at its read pointer is always the newest one seen the cycle before and it joins with one pop.
    // An empty lane dropped in this cycle no longer holds the step back; waiting one more cycle for it
    // overflows a lane that lags by one vector. A lane whose hold lands in its join cycle does not join.
    always_comb begin
        for (int l = 0; l < 4; l++) begin
            trim[l] = !joined_now[l] && lane_count[l] >= 5'd2;
            deep[l] = joined_now[l] && lane_deep[l];
        end
        for (int l = 0; l < 3; l++) begin
            ready[l] = !joined_now[l] || not_empty[l] || (|deep);
        end
    end

    assign seq_ready = joined_now[3] ? not_empty[3] : seen[3];
    assign step = seq_ready && (&ready);
    assign take = {4{step}} & not_empty & (joined_now | (seen & {1'b1, ~hold_next}));
    assign rx_pop = take[2:0] | trim[2:0];
    assign seq_pop = take[3] | trim[3];

    // DROP AND HOLD
    logic [2:0] drop;
    logic [2:0] kept_out;                 // dropped and not yet reset or re-enabled
    logic [2:0] kept_out_next;
    logic [2:0] run;                      // FIFO out of reset

    always_comb begin
        for (int l = 0; l < 3; l++) begin
            drop[l] = joined_now[l] && (rx_overflow[l] || (!not_empty[l] && (|deep)));
        end
    end

    assign kept_out_next = (kept_out | drop) & lane_enable & ~lane_reset;
    assign hold_next = kept_out_next | ~lane_enable | lane_reset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kept_out <= '0;
            run <= '0;
            joined_now <= '0;
            seen <= '0;
        end else begin
            kept_out <= kept_out_next;
            run <= ~hold_next;
            joined_now <= {joined_now[3] | step, (joined_now[2:0] | take[2:0]) & ~hold_next};
            seen <= not_empty & {1'b1, ~hold_next};
        end
    end

    // The lane FIFO reset comes straight from a register so that it cannot glitch. In test mode the
    // FIFOs take the core reset, which is then the reset pin, so scan keeps control of them.
    assign lane_rst_n = test_mode ? {3{rst_n}} : run;

    // P0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
            nibble <= '0;
            fails <= '0;
            joined <= '0;
        end else begin
            step_valid <= step;
            if (step) begin
                nibble <= seq_head;
                for (int l = 0; l < 3; l++) begin
                    fails[8 * l +: 8] <= take[l] ? rx_head[8 * l +: 8] : 8'h00;
                end
                joined <= take[2:0];
            end
        end
    end

    // STATUS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_dropped <= '0;
            lane_overflow <= '0;
            seq_overflowed <= 1'b0;
        end else begin
            lane_dropped <= (lane_dropped & ~clear_dropped) | drop;
            lane_overflow <= (lane_overflow & ~clear_overflow) | rx_overflow;
            seq_overflowed <= (seq_overflowed & ~clear_seq_overflow) | seq_overflow;
        end
    end

    assign lane_joined = joined_now[2:0];

    // SLIP MONITOR
    // Joined lanes pop together, so d = count(lane) - count(seq lane) moves only when one of the two
    // gains or loses a write, and a slip of N vectors moves its mean by exactly N. The sampling phase
    // of the lane clocks drifts against clk_core, so single values of d are not compared. From each
    // join the monitor skips 16 cycles, sums d over one window as the reference and then compares the
    // sum of every later window with it. The flag beats a clear in the same cycle.
    // When every lane clock pauses, no step is popped and no FIFO gains or loses an entry, so d
    // stands still for the whole pause at a value that depends on where the stop fell and may lie
    // off the mean of the lane's reference. A lane that joined up to a lane period ahead of the
    // latest lane keeps its last entry, and one that joined further ahead keeps two. The monitor of
    // lane n therefore holds, window position and sum alike, in every cycle in which no step is
    // popped and neither the count of lane n nor that of the seq lane has changed from the cycle
    // before, once that has lasted for more than PAUSE_CYCLES cycles, which it never does in normal
    // running. A pause of clk_seq alone or of one compare lane fills the other FIFOs, so it is not
    // held.
    localparam int         WINDOW = 128;
    localparam logic [6:0] JOIN_POSITION = 7'(WINDOW - 16);
    localparam logic [1:0] SETTLE = 2'd0;
    localparam logic [1:0] REFERENCE = 2'd1;
    localparam logic [1:0] WATCH = 2'd2;
    localparam logic [1:0] PAUSE_CYCLES = 2'd3;

    logic signed [5:0]  offset [3];           // d of each compare lane, -16 to 16
    logic [6:0]         window_position [3];
    logic [1:0]         monitor_phase [3];
    logic signed [12:0] window_sum [3];       // 128 values of d
    logic signed [12:0] reference_sum [3];
    logic signed [12:0] window_total [3];     // sum including this cycle
    logic signed [13:0] window_shift [3];
    logic [2:0]         window_end;
    logic [2:0]         slip;
    logic [4:0]         last_count [4];       // lane counts of the cycle before
    logic [2:0]         quiet;                // no step, counts of lane n and seq lane unchanged
    logic [1:0]         quiet_run [3];        // earlier quiet cycles, up to PAUSE_CYCLES
    logic [2:0]         paused;

    always_comb begin
        for (int l = 0; l < 3; l++) begin
            offset[l] = $signed({1'b0, lane_count[l]}) - $signed({1'b0, lane_count[3]});
            window_total[l] = window_sum[l] + 13'(offset[l]);
            window_shift[l] = 14'(window_total[l]) - 14'(reference_sum[l]);
            quiet[l] = !step && lane_count[l] == last_count[l] && lane_count[3] == last_count[3];
            paused[l] = quiet[l] && quiet_run[l] == PAUSE_CYCLES;
            window_end[l] = joined_now[l] && !paused[l] && window_position[l] == 7'(WINDOW - 1);
            slip[l] = window_end[l] && monitor_phase[l] == WATCH
                      && (window_shift[l] >= 14'(WINDOW / 2) || window_shift[l] <= -14'(WINDOW / 2));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int l = 0; l < 3; l++) begin
                window_position[l] <= JOIN_POSITION;
                monitor_phase[l] <= SETTLE;
                window_sum[l] <= '0;
                reference_sum[l] <= '0;
                quiet_run[l] <= '0;
            end
            for (int l = 0; l < 4; l++) begin
                last_count[l] <= '0;
            end
            lane_slipped <= '0;
        end else begin
            for (int l = 0; l < 4; l++) begin
                last_count[l] <= lane_count[l];
            end
            for (int l = 0; l < 3; l++) begin
                if (!quiet[l]) begin
                    quiet_run[l] <= '0;
                end else if (!paused[l]) begin
                    quiet_run[l] <= quiet_run[l] + 2'd1;
                end
                if (!joined_now[l]) begin
                    window_position[l] <= JOIN_POSITION;
                    monitor_phase[l] <= SETTLE;
                    window_sum[l] <= '0;
                end else begin
                    if (!paused[l]) begin
                        window_position[l] <= window_position[l] + 7'd1;
                        window_sum[l] <= window_end[l] ? 13'sd0 : window_total[l];
                    end
                    if (window_end[l] && monitor_phase[l] == REFERENCE) begin
                        reference_sum[l] <= window_total[l];
                    end
                    if (window_end[l] && monitor_phase[l] != WATCH) begin
                        monitor_phase[l] <= monitor_phase[l] + 2'd1;
                    end
                end
            end
            lane_slipped <= (lane_slipped & ~clear_slipped) | slip;
        end
    end

    // SHALLOW FIFOS
    // Once the set of joined lanes has stayed the same for 20 cycles and steps keep coming, every
    // joined FIFO holds three entries or fewer unless a lane is being dropped; a deeper one is a
    // backlog that adds site-flag latency and never drains. While clk_seq stops there is no step, and
    // the compare lanes fill until they overflow and are dropped. Once the seq FIFO has overflowed
    // (its flag holds until rst_n) its backlog drains only at the rate difference of the clocks, so
    // from then on a seq FIFO deeper than three must be shallower than it was eight cycles before,
    // unless it held three or fewer then: a stopped clk_core fills it at once.
    // A slip leaves a backlog for good: a compare lane that slipped ahead holds it itself, and one that
    // slipped behind leaves it in the seq lane and the other joined lanes. The check therefore skips a
    // compare lane in every cycle in which its d stands a whole vector or more above the mean of its
    // reference window, and every other lane while some d stands that far below. A slip of one vector
    // keeps every FIFO within the bound, so the cycles in which its d comes back within a vector of the
    // mean need no exclusion. Nothing else reads these terms, so synthesis leaves them out.
    // The assertion reads rst_n only as its disable condition, and its 20-cycle history is small.
    logic signed [15:0] excess [3];       // WINDOW * d - reference sum
    logic [3:0]         ahead;
    logic [2:0]         behind;

    always_comb begin
        ahead[3] = 1'b0;
        for (int l = 0; l < 3; l++) begin
            excess[l] = 16'(offset[l]) * 16'(WINDOW) - 16'(reference_sum[l]);
            ahead[l] = monitor_phase[l] == WATCH && excess[l] >= 16'(WINDOW);
            behind[l] = monitor_phase[l] == WATCH && excess[l] <= -16'(WINDOW);
        end
    end

    /* verilator lint_off SYNCASYNCNET */
    /* verilator lint_off TICKCOUNT */
    for (genvar l = 0; l < 4; l++) begin : g_shallow
        assert property (@(posedge clk) disable iff (!rst_n)
            !(joined_now[l] && joined_now == $past(joined_now, 20) && !(|drop) && (step || $past(step))
              && !ahead[l] && !(|(behind & ~3'(1 << l))))
            || lane_count[l] <= 5'd3
            || (l == 3 && seq_overflow
                && ($past(lane_count[3], 8) <= 5'd3 || lane_count[3] < $past(lane_count[3], 8))));
    end
    /* verilator lint_on TICKCOUNT */
    /* verilator lint_on SYNCASYNCNET */

endmodule
