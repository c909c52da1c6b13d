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
    // overflows a lane that lags by one vector.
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
    assign take = {4{step}} & not_empty & (joined_now | seen);
    assign rx_pop = take[2:0] | trim[2:0];
    assign seq_pop = take[3] | trim[3];

    // DROP AND HOLD
    logic [2:0] drop;
    logic [2:0] kept_out;                 // dropped and not yet reset or re-enabled
    logic [2:0] kept_out_next;
    logic [2:0] hold_next;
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
    // gains or loses a write. From each join the monitor skips 16 cycles, learns the range of d over
    // the next 256 and then flags every cycle outside it. The flag beats a clear in the same cycle.
    localparam logic [8:0] LEARN_START = 9'd16;
    localparam logic [8:0] WATCH_START = 9'd272;

    logic signed [5:0] offset [3];         // d of each compare lane
    logic [8:0]        joined_cycles [3];  // cycles since the join, saturating
    logic signed [5:0] offset_min [3];
    logic signed [5:0] offset_max [3];
    logic [2:0]        learning;
    logic [2:0]        watching;
    logic [2:0]        outside;            // watching and d outside the learned range

    always_comb begin
        for (int l = 0; l < 3; l++) begin
            offset[l] = $signed({1'b0, lane_count[l]}) - $signed({1'b0, lane_count[3]});
            learning[l] = joined_now[l] && joined_cycles[l] >= LEARN_START && joined_cycles[l] < WATCH_START;
            watching[l] = joined_now[l] && joined_cycles[l] == WATCH_START;
            outside[l] = watching[l] && (offset[l] < offset_min[l] || offset[l] > offset_max[l]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int l = 0; l < 3; l++) begin
                joined_cycles[l] <= '0;
                offset_min[l] <= '0;
                offset_max[l] <= '0;
            end
            lane_slipped <= '0;
        end else begin
            for (int l = 0; l < 3; l++) begin
                if (!joined_now[l]) begin
                    joined_cycles[l] <= '0;
                end else if (joined_cycles[l] != WATCH_START) begin
                    joined_cycles[l] <= joined_cycles[l] + 9'd1;
                end
                if (learning[l] && (joined_cycles[l] == LEARN_START || offset[l] < offset_min[l])) begin
                    offset_min[l] <= offset[l];
                end
                if (learning[l] && (joined_cycles[l] == LEARN_START || offset[l] > offset_max[l])) begin
                    offset_max[l] <= offset[l];
                end
            end
            lane_slipped <= (lane_slipped & ~clear_slipped) | outside;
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
    // A slip leaves a backlog for good: a compare lane that slips ahead holds it itself, and one that
    // slips behind leaves it in the seq lane and the other joined lanes. The check therefore skips
    // every lane while any compare lane is outside its learned range or has its lane_slipped bit set,
    // and checks every lane again once the slipped lanes have been reset and their bits cleared.
    // The assertion reads rst_n only as its disable condition, and its 20-cycle history is small.
    logic slip_excluded;

    assign slip_excluded = |(outside | lane_slipped);

    /* verilator lint_off SYNCASYNCNET */
    /* verilator lint_off TICKCOUNT */
    for (genvar l = 0; l < 4; l++) begin : g_shallow
        assert property (@(posedge clk) disable iff (!rst_n)
            !(joined_now[l] && joined_now == $past(joined_now, 20) && !(|drop) && (step || $past(step))
              && !slip_excluded)
            || lane_count[l] <= 5'd3
            || (l == 3 && seq_overflow
                && ($past(lane_count[3], 8) <= 5'd3 || lane_count[3] < $past(lane_count[3], 8))));
    end
    /* verilator lint_on TICKCOUNT */
    /* verilator lint_on SYNCASYNCNET */

endmodule
