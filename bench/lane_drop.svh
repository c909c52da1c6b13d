  // DROP ON LANE 2'S DEPTH
  // Lane 0's clock stops for good, and lane 2 is the only joined lane that reaches four entries. Each
  // entry of lane 2 is written more than a core cycle ahead of the sequencer entry it steps with, so
  // lane 2 holds four entries in a cycle in which the sequencer lane holds three. That cycle drops lane
  // 0 and steps. Lane 1 runs on lane 2's clock edges and starts in the stall, so it joins in that step
  // with the newest entry of the cycle before, two words ahead of the entry that lane 2 pops. A step
  // held back until the cycle after the drop would let lane 1 join three words ahead.
  localparam longint DROP_DEPTH_MARGIN = 300;   // ps beyond a core period

  // Time from the sequencer lane's write to the lane's write of the entries that step together.
  function automatic longint write_gap(int lane);
    return lane_phase[lane] - lane_phase[3] + longint'(lane_offset[lane]) * LANE_PERIOD;
  endfunction

  task automatic test_drop_depth();
    longint lane0_gap;
    longint lane2_gap;
    int stop_word;
    int last_step;
    int lane2_last;
    int lead;

    // compare lane clocks stopped through reset
    power_up();
    reset_assert();
    for (int l = 0; l < 3; l++) lane_run[l] = 1'b0;
    lane_phase[0] = phase_near_sequencer(-4000);
    lane_phase[2] = phase_near_sequencer(700);
    lane_phase[1] = lane_phase[2];
    #(RESET_MIN);
    reset_release();
    start_session(24'h000600);

    // Lanes 0 and 2 start one after the other, so each joins at a step that the sequencer lane's
    // entry completes. Lane 2 then steps with the sequencer entry written 9.3 ns after its own.
    lane_run[0] = 1'b1;
    set_lane_state(0, LANE_UNKNOWN, 0);
    wait_words(30);
    lane_run[2] = 1'b1;
    set_lane_state(2, LANE_UNKNOWN, 0);
    wait_words(30);
    measure_offsets(3'b101, 1'b1);
    lane0_gap = write_gap(0);
    lane2_gap = write_gap(2);
    note($sformatf("lane 0 writes %0d ps and lane 2 %0d ps from the sequencer entry they step with",
                   lane0_gap, lane2_gap));
    if (lane0_gap >= 0 || lane2_gap > -(core_period + DROP_DEPTH_MARGIN) || lane2_gap <= -LANE_PERIOD)
      fail($sformatf("drop_depth set-up: lane 0 writes %0d ps and lane 2 %0d ps from the sequencer entry",
                     lane0_gap, lane2_gap));

    // lanes 0 and 1 unjudged through the drop and the join
    set_lane_state(0, LANE_UNKNOWN, 0);
    set_lane_state(1, LANE_UNKNOWN, 0);
    expect_dropped_care[0] = 1'b0;

    // The last step pops lane 0's word stop_word - 2, which its rise stop_word - 1 writes. Lane 1's
    // FIFO leaves reset on its first two rises, so its third writes its first entry, together with
    // lane 2's second entry after that step. Any of lane 2's first four entries after it would do.
    stop_word = word_at(0, now_ps()) + 20;
    last_step = stop_word - 2 - lane_offset[0];
    lane2_last = last_step + lane_offset[2];
    fork
      begin
        wait_until(lane_phase[0] + longint'(stop_word) * LANE_PERIOD - LANE_HALF / 2);
        lane_run[0] = 1'b0;
      end
      begin
        wait_until(lane_phase[1] + (longint'(lane2_last) + 1) * LANE_PERIOD - LANE_HALF / 2);
        lane_run[1] = 1'b1;
      end
    join

    // lane 0 dropped
    wait_words(100);
    lane_event(0, last_step, LANE_OUT, 0);
    lane_status[0] = LANE_OUT;
    expect_dropped[0] = 1'b1;
    expect_dropped_care[0] = 1'b1;
    read_status(1'b0);

    // lane 1 against lane 2
    measure_offsets(3'b110, 1'b1);
    lead = lane_offset[1] - lane_offset[2];
    note($sformatf("lane 1 joined in the stall and leads lane 2 by %0d words", lead));
    if (lead != 2)
      fail($sformatf("lane 1 leads lane 2 by %0d words: want 2 from a join in the step of the drop cycle", lead));
    finish_run();
  endtask
