  // HOLD AT A JOIN
  // Lane 2 waits with its clock stopped, and a CONTROL write that resets lanes 0 and 2 races its first
  // join. Only site 0 sees lane 2's channels, and every lane fails in every beat. Lane 1 runs on lane
  // 2's clock, so it joins at the step at which lane 2 would. Lane 0 leaves at edge E+1, so its last
  // step is the last one popped up to that edge. Every pass repeats the same clock phases and moves
  // the write half a core cycle later. The first pass in which lane 1's first step is no later than
  // lane 0's last is the one whose edge E ends the cycle before that step, so lane 2's hold lands in
  // its join cycle there. Lane 2 must take part in no step of any pass.
  localparam int HOLD_JOIN_PASSES = 16;
  localparam longint HOLD_JOIN_PASS_PS = 60000000;

  function automatic longint common_multiple(longint a, longint b);
    longint x;
    longint y;
    longint r;
    x = a;
    y = b;
    while (y != 0) begin
      r = x % y;
      x = y;
      y = r;
    end
    return a / x * b;
  endfunction

  task automatic test_hold_join();
    longint repeat_ps;
    longint base;
    longint pass_start;
    longint first_write;
    logic [31:0] info;
    logic [31:0] first;
    longint joined_first;
    longint held_last;
    bit found;

    power_up();
    start_session(24'h000300);
    write_masks(24'hFF0000, 24'h000000, 24'h000000, 24'h000000);

    // lanes 1 and 2 out, on one stopped clock
    write_control(3'b001, 3'b000);
    for (int l = 1; l < 3; l++) begin
      lane_event(l, step_now(), LANE_OUT, 0);
      lane_status[l] = LANE_OUT;
    end
    lane_run[1] = 1'b0;
    lane_run[2] = 1'b0;
    wait_words(20);
    lane_phase[2] = phase_near_sequencer(3000);
    lane_phase[1] = lane_phase[2];

    // The model takes lanes 0 and 1 as out, since their channels are in no site mask and their pin
    // results are read unchecked. STATUS is not judged on their joined bits.
    for (int l = 0; l < 2; l++) begin
      lane_event(l, step_now(), LANE_OUT, 0);
      lane_status[l] = LANE_UNKNOWN;
    end

    // every beat fails
    for (int l = 0; l < 3; l++) begin
      lane_source[l] = SOURCE_RAW;
      raw_ppm[l] = 1000000;
    end
    global_quiet = 1'b0;

    // Every clock repeats its phase after repeat_ps, and lanes 1 and 2 start on an edge of lane 2 in
    // every pass. Lane 2's first entry is written at its third edge, and the write lands about 79 SPI
    // half periods after its frame starts.
    repeat_ps = common_multiple(LANE_PERIOD, core_period);
    repeat_ps = (HOLD_JOIN_PASS_PS + repeat_ps - 1) / repeat_ps * repeat_ps;
    base = lane_phase[2] + (longint'(word_at(2, now_ps())) + 3000) * LANE_PERIOD;
    first_write = 2 * LANE_PERIOD - 79 * SPI_HALF - 3 * core_period;
    found = 1'b0;

    for (int pass = 0; pass < HOLD_JOIN_PASSES && !found; pass++) begin
      pass_start = base + longint'(pass) * repeat_ps;

      // lane 0 joined, lanes 1 and 2 waiting, results clear
      wait_until(pass_start - 24000000);
      write_control(3'b111, 3'b111);
      lane_run[1] = 1'b0;
      lane_run[2] = 1'b0;
      wait_until(pass_start - 19000000);
      write_control(3'b111, 3'b000);
      wait_until(pass_start - 10000000);
      reg_write(REG_COMMAND, 32'h1);

      // the race
      wait_until(pass_start + first_write + longint'(pass) * core_half);
      fork
        write_control(3'b111, 3'b101);
        begin
          wait_until(pass_start - 1000);
          lane_run[1] = 1'b1;
          lane_run[2] = 1'b1;
        end
      join

      // what each lane took part in
      wait_until(pass_start + 2000000);
      reg_read(REG_PIN_INFO + 16, info);
      if (info[31] || info[15:0] != 0)
        fail($sformatf("pass %0d: PIN_INFO[16] %08h, but lane 2 never joined", pass, info));
      if (site_high_cycles(pass_start - 20000000, now_ps(), 0) != 0)
        fail($sformatf("pass %0d: site_fail[0] rose, but lane 2 never joined", pass));
      read_status(1'b0);
      reg_peek(REG_PIN_INFO + 8, info);
      reg_peek(REG_PIN_FIRST_LO + 8, first);
      if (!info[31]) fail($sformatf("pass %0d: lane 1 did not join", pass));
      joined_first = longint'(first);
      reg_peek(REG_PIN_INFO + 0, info);
      reg_peek(REG_PIN_FIRST_LO + 0, first);
      held_last = longint'(first) + longint'(info[15:0]) - 1;
      note($sformatf("pass %0d: lane 1 first in step %0d, lane 0 last in step %0d", pass, joined_first, held_last));
      if (joined_first <= held_last) begin
        if (pass == 0) fail("hold_join: the first write already lands after lane 1 joins");
        found = 1'b1;
      end
    end
    if (!found) fail($sformatf("hold_join: no write in %0d passes landed in lane 1's join cycle", HOLD_JOIN_PASSES));
    global_quiet = 1'b1;
    finish_run();
  endtask

  // COMMON PAUSE
  // Every lane clock leaves out the edges of the same steps, so no lane moves against another. The
  // word that each lane captures last before the pause is written at its first edge after it, so the
  // site flags of that step are not judged.
  task automatic pause_all_clocks(int cycles);
    int first;
    blackout_from.push_back(now_ps());
    blackout_to.push_back(FOREVER);
    first = step_now() + 10;
    fork
      stop_clock(0, first + lane_offset[0], cycles);
      stop_clock(1, first + lane_offset[1], cycles);
      stop_clock(2, first + lane_offset[2], cycles);
      stop_clock(3, first, cycles);
    join
    blackout_to[blackout_to.size() - 1] = now_ps() + 50 * core_period;
    step_of_start = step_of_start + cycles;
  endtask

  task automatic check_slipped(logic [2:0] want, string what);
    logic [31:0] value;
    reg_peek(REG_STATUS, value);
    note($sformatf("STATUS %08h after %s", value, what));
    if (value[ST_LANE_SLIPPED +: 3] !== want)
      fail($sformatf("STATUS %08h after %s: lane_slipped %03b, want %03b", value, what, value[ST_LANE_SLIPPED +: 3],
                     want));
    read_status(1'b0);
  endtask

  // A session with each compare lane rising the given time from clk_seq, past every reference window.
  task automatic pause_session(int offset0, int offset1, int offset2, longint release_delay = 0);
    longint watching;
    reset_assert();
    lane_phase[0] = phase_near_sequencer(offset0);
    lane_phase[1] = phase_near_sequencer(offset1);
    lane_phase[2] = phase_near_sequencer(offset2);
    wait_until(now_ps() + RESET_MIN + release_delay);
    reset_release();
    start_session(24'h000A00);
    write_masks(24'h0000FF, 24'h00FF00, 24'hFF0000, 24'h924924);
    traffic(1500);
    watching = 0;
    for (int l = 0; l < 3; l++) if (slip_watching_from[l] > watching) watching = slip_watching_from[l];
    wait_until(watching);
    wait_words(300);
  endtask

  task automatic common_pause(int cycles);
    pause_all_clocks(cycles);
    wait_until(now_ps() + 600 * core_period);
    check_slipped(3'b000, $sformatf("a pause of all lane clocks for %0d cycles", cycles));
    wait_words(random_range(0, 200));
  endtask

  task automatic test_common_pause();
    int l;
    int first;
    power_up();

    // lanes 8 ns and 4 ns ahead of clk_seq and 2 ns behind it
    pause_session(-8000, -4000, 2000);
    common_pause(300);
    common_pause(1);
    common_pause(4);
    common_pause(40);
    common_pause(1000);

    // lanes near clk_seq and one far ahead
    pause_session(-1000, 1100, -6000);
    common_pause(300);
    common_pause(2);
    common_pause(12);

    // a clk_seq pause of one cycle slips every compare lane
    blackout_from.push_back(now_ps());
    blackout_to.push_back(FOREVER);
    first = step_now() + 3;
    for (int n = 0; n < 3; n++) begin
      lane_offset[n] = lane_offset[n] - 1;
      lane_event(n, first, LANE_IN, lane_offset[n]);
    end
    stop_clock(3, first, 1);
    for (int n = 0; n < 3; n++) note_slip(n);
    step_of_start = step_of_start + 1;
    wait_slip_judged(3'b111);
    check_slipped(3'b111, "a clk_seq pause of one cycle");
    recalibrate(3'b111);

    // a pause of one compare lane slips that lane alone
    l = 1;
    blackout_from.push_back(now_ps());
    blackout_to.push_back(FOREVER);
    first = word_at(l, now_ps()) + 3;
    lane_event(l, first - lane_offset[l], LANE_IN, lane_offset[l] + 1);
    lane_offset[l] = lane_offset[l] + 1;
    stop_clock(l, first, 1);
    note_slip(l);
    wait_slip_judged(3'b010);
    check_slipped(3'b010, "a pause of lane 1's clock for one cycle");
    recalibrate(3'b010);

    // recalibrated lanes hold through a common pause too
    common_pause(300);
    finish_run();
  endtask

  // SPLIT PAUSE
  // Every lane clock stops at one instant and leaves out the same number of edges, with the instant
  // between an edge of one side and the edge of the other side that writes the paired beat. The FIFO
  // that took the first edge keeps its beat for the whole pause, and the step that this beat makes
  // takes its other words from after the pause. The feed is told the words of that one step, and it
  // waits for them where they come after its sequencer word.
  localparam longint SPLIT_LANE_LEAD = 2360;         // placement A, lane 1's edge to the stop
  localparam longint SPLIT_LANE_FOLLOW = 1640;       // and the stop to the paired clk_seq edge
  localparam longint SPLIT_SEQUENCER_LEAD = 1720;    // placement B, clk_seq's edge to the stop
  localparam longint SPLIT_SEQUENCER_FOLLOW = 280;   // and the stop to the paired edges of lanes 0 and 2
  localparam int SPLIT_SESSIONS = 16;
  localparam longint SPLIT_RELEASE_STEP = 250;

  longint clock_rise [4];

  always @(posedge clk_rx0) clock_rise[0] = now_ps();
  always @(posedge clk_rx1) clock_rise[1] = now_ps();
  always @(posedge clk_rx2) clock_rise[2] = now_ps();
  always @(posedge clk_seq) clock_rise[3] = now_ps();

  function automatic longint edge_time(int lane, int word);
    return lane_phase[lane] + longint'(word) * LANE_PERIOD;
  endfunction

  function automatic longint rise_from_sequencer(int lane);
    return ((lane_phase[lane] - lane_phase[3] + LANE_HALF) % LANE_PERIOD + LANE_PERIOD) % LANE_PERIOD - LANE_HALF;
  endfunction

  // Time from a compare lane's edge to the clk_seq edge that writes the paired beat.
  function automatic longint pair_lead(int lane);
    return edge_time(3, -lane_offset[lane]) - edge_time(lane, 0);
  endfunction

  // Steps by which lane l's last beat before the instant t leads clk_seq's last beat before it: a
  // positive count of beats that wait in lane l's FIFO for clk_seq, or a negative count of beats that
  // wait in the seq FIFO for lane l.
  function automatic int beats_ahead(int lane, longint t);
    return word_at(lane, t) - lane_offset[lane] - word_at(3, t);
  endfunction

  // Every lane clock stops at pause_at and leaves out the given number of edges. A step that pairs a
  // beat from before the stop with one from after it takes the older beat's word, and the feed is
  // told so. It waits where a beat of a compare lane comes after its sequencer word. STATUS is read
  // 600 core cycles after the restart and must show no slip.
  task automatic pause_at_instant(string what, longint pause_at, int edges);
    longint restart_at;
    int last_word [4];
    int ahead;
    int sequencer_word;
    int hold_step;
    int hold_lane;
    int hold_words;

    restart_at = pause_at + longint'(edges) * LANE_PERIOD;
    for (int l = 0; l < 4; l++) last_word[l] = word_at(l, pause_at);
    sequencer_word = last_word[3];
    hold_step = NEVER;
    hold_lane = 0;
    hold_words = 0;
    for (int l = 0; l < 3; l++) begin
      ahead = beats_ahead(l, pause_at);
      if (ahead > 0) begin
        lane_event(l, sequencer_word + edges + 1, LANE_IN, lane_offset[l] - edges);
        lane_event(l, sequencer_word + edges + 1 + ahead, LANE_IN, lane_offset[l]);
      end else if (ahead < 0) begin
        lane_event(l, sequencer_word + ahead + 1, LANE_IN, lane_offset[l] + edges);
        lane_event(l, sequencer_word + 1, LANE_IN, lane_offset[l]);
        if (sequencer_word + ahead + 1 < hold_step) begin
          hold_step = sequencer_word + ahead + 1;
          hold_lane = l;
          hold_words = -ahead;
        end
      end
    end
    if (hold_step != NEVER) feed_limit = hold_step;

    // the pause, checked against the clock pins
    wait_until(pause_at);
    for (int l = 0; l < 4; l++) lane_run[l] = 1'b0;
    for (int l = 0; l < 4; l++)
      if (clock_rise[l] != edge_time(l, last_word[l]))
        fail($sformatf("%s: lane %0d last rose at %0t ps, want its edge of word %0d at %0t ps", what, l, clock_rise[l],
                       last_word[l], edge_time(l, last_word[l])));
    wait_until(restart_at);
    for (int l = 0; l < 4; l++) lane_run[l] = 1'b1;
    wait_until(restart_at + LANE_PERIOD + 1);
    for (int l = 0; l < 4; l++)
      if (clock_rise[l] != edge_time(l, last_word[l] + edges + 1))
        fail($sformatf("%s: lane %0d rose at %0t ps after the pause, want %0t ps, %0d edges left out", what, l,
                       clock_rise[l], edge_time(l, last_word[l] + edges + 1), edges));
    if (hold_step != NEVER) begin
      wait_until(edge_time(hold_lane, last_word[hold_lane] + edges + hold_words) + LANE_HALF + 1);
      feed_limit = NEVER;
    end
    blackout_to[blackout_to.size() - 1] = restart_at + 50 * core_period;
    step_of_start = step_of_start + edges;

    wait_until(restart_at + 600 * core_period);
    check_slipped(3'b000, $sformatf("%s of all lane clocks for %0d edges", what, edges));

    // a flag from one pause must not hide the outcome of the next
    reg_write(REG_STATUS, 32'h7 << ST_LANE_SLIPPED);
    wait_words(random_range(0, 200));
  endtask

  // sequencer_first 0 is placement A, where lane 1's beat waits for clk_seq's, and 1 is placement B,
  // where clk_seq's beat waits for those of lanes 0 and 2.
  task automatic split_pause(bit sequencer_first, int edges);
    string placement;
    longint pause_at;
    longint first_edge;
    longint paired_edge;
    int last_word [4];
    int ahead [3];
    int want [3];
    int sequencer_word;

    placement = sequencer_first ? "B" : "A";
    blackout_from.push_back(now_ps());
    blackout_to.push_back(FOREVER);
    if (sequencer_first) pause_at = edge_time(3, step_now() + 10) + SPLIT_SEQUENCER_LEAD;
    else pause_at = edge_time(1, word_at(1, now_ps()) + 10) + SPLIT_LANE_LEAD;

    // lockstep pairs at the stop
    for (int l = 0; l < 4; l++) last_word[l] = word_at(l, pause_at);
    sequencer_word = last_word[3];
    for (int l = 0; l < 3; l++) begin
      ahead[l] = beats_ahead(l, pause_at);
      want[l] = (sequencer_first && l != 1) ? -1 : (!sequencer_first && l == 1) ? 1 : 0;
      if (ahead[l] != want[l])
        fail($sformatf("split pause %s: lane %0d's last beat before the stop is %0d steps ahead of clk_seq's, want %0d",
                       placement, l, ahead[l], want[l]));
    end
    note($sformatf("split pause %s, %0d edges: lanes rise %0d, %0d and %0d ps from clk_seq, word offsets %0d, %0d and %0d",
                   placement, edges, rise_from_sequencer(0), rise_from_sequencer(1), rise_from_sequencer(2),
                   lane_offset[0], lane_offset[1], lane_offset[2]));
    if (sequencer_first) begin
      first_edge = edge_time(3, sequencer_word);
      for (int l = 0; l < 3; l += 2) begin
        paired_edge = edge_time(l, sequencer_word + lane_offset[l]);
        note($sformatf("split pause %s: stop at %0t ps, %0d ps after clk_seq's edge of step %0d and %0d ps before lane %0d's edge of its pair, word %0d",
                       placement, pause_at, pause_at - first_edge, sequencer_word, paired_edge - pause_at, l,
                       sequencer_word + lane_offset[l]));
        if (pause_at - first_edge != SPLIT_SEQUENCER_LEAD || paired_edge - pause_at != SPLIT_SEQUENCER_FOLLOW)
          fail($sformatf("split pause %s: the stop does not lie between clk_seq's edge and lane %0d's paired edge",
                         placement, l));
      end
      note($sformatf("split pause %s: the seq FIFO keeps the beat written at clk_seq's edge of step %0d, and lanes 0 and 2 have none",
                     placement, sequencer_word));
    end else begin
      first_edge = edge_time(1, last_word[1]);
      paired_edge = edge_time(3, last_word[1] - lane_offset[1]);
      note($sformatf("split pause %s: stop at %0t ps, %0d ps after lane 1's edge of word %0d and %0d ps before clk_seq's edge of its pair, step %0d",
                     placement, pause_at, pause_at - first_edge, last_word[1], paired_edge - pause_at,
                     last_word[1] - lane_offset[1]));
      if (pause_at - first_edge != SPLIT_LANE_LEAD || paired_edge - pause_at != SPLIT_LANE_FOLLOW)
        fail($sformatf("split pause %s: the stop does not lie between lane 1's edge and clk_seq's paired edge", placement));
      note($sformatf("split pause %s: lane 1's FIFO keeps the beat written at its edge of word %0d, and the seq FIFO has none",
                     placement, last_word[1]));
    end
    pause_at_instant($sformatf("split pause %s", placement), pause_at, edges);
  endtask

  task automatic test_split_pause();
    bit found;
    power_up();

    // Lanes 0 and 2 rise 2 ns after clk_seq and lane 1 4 ns before it. The clk_seq edge that each lane
    // pairs with is set where the lanes join after rst_n, so the release moves until lanes 0 and 2
    // pair with the clk_seq edge before their own and lane 1 with the one after.
    found = 1'b0;
    for (int session = 0; session < SPLIT_SESSIONS && !found; session++) begin
      pause_session(2000, -4000, 2000, longint'(session) * SPLIT_RELEASE_STEP);
      note($sformatf("session %0d: lanes 0, 1 and 2 rise %0d, %0d and %0d ps before the clk_seq edge that they pair with",
                     session, pair_lead(0), pair_lead(1), pair_lead(2)));
      found = pair_lead(0) == -2000 && pair_lead(1) == 4000 && pair_lead(2) == -2000;
    end
    if (!found) fail($sformatf("split_pause: no session of %0d paired lanes 0 and 2 2 ns after clk_seq and lane 1 4 ns before it",
                               SPLIT_SESSIONS));

    split_pause(1'b0, 300);
    split_pause(1'b1, 300);
    split_pause(1'b0, 400);
    split_pause(1'b1, 500);
    finish_run();
  endtask

  // PAUSE AFTER A REJOIN
  // A lane takes at its join the newest entry that it held one core cycle before the step, so a lane
  // that rises shortly before clk_seq can pair with the clk_seq beat after the next one, more than a
  // lane period later. Such a lane holds two entries from its edge until the next clk_seq edge, and
  // every lane clock stops at one instant in that interval. The three compare lanes rise 2, 3 and 4 ns
  // before clk_seq and are reset and rejoin until one pairs that way.
  localparam int REJOIN_TRIES = 12;
  localparam longint REJOIN_STOP_DELAY = 500;        // the far lane's edge to the stop
  localparam longint REJOIN_EDGE_GAP = 400;          // no clock edge this close to the stop

  task automatic rejoin_pause(int lane, int edges);
    longint pause_at;
    longint lane_edge;
    longint sequencer_edge;
    int ahead;
    int waiting;

    blackout_from.push_back(now_ps());
    blackout_to.push_back(FOREVER);
    lane_edge = edge_time(lane, word_at(lane, now_ps()) + 10);
    sequencer_edge = edge_time(3, word_at(3, lane_edge) + 1);
    pause_at = lane_edge + REJOIN_STOP_DELAY;
    note($sformatf("rejoin pause, %0d edges: lanes rise %0d, %0d and %0d ps before the clk_seq edges that they pair with",
                   edges, pair_lead(0), pair_lead(1), pair_lead(2)));
    note($sformatf("rejoin pause: stop at %0t ps, %0d ps after lane %0d's edge of word %0d and %0d ps before clk_seq's next edge",
                   pause_at, pause_at - lane_edge, lane, word_at(lane, lane_edge), sequencer_edge - pause_at));
    // the beats that wait for clk_seq, from the word offsets and again from the edge times
    for (int l = 0; l < 4; l++)
      for (int k = -1; k <= 1; k++)
        if (edge_time(l, word_at(l, pause_at) + k) > pause_at - REJOIN_EDGE_GAP
            && edge_time(l, word_at(l, pause_at) + k) < pause_at + REJOIN_EDGE_GAP)
          fail($sformatf("rejoin pause: lane %0d has an edge within %0d ps of the stop", l, REJOIN_EDGE_GAP));
    for (int l = 0; l < 3; l++) begin
      ahead = beats_ahead(l, pause_at);
      waiting = 0;
      for (longint rise = edge_time(l, word_at(l, pause_at)); rise + pair_lead(l) > pause_at; rise -= LANE_PERIOD)
        waiting++;
      note($sformatf("rejoin pause: lane %0d's FIFO keeps %0d beats for clk_seq", l, ahead));
      if (ahead != waiting)
        fail($sformatf("rejoin pause: lane %0d keeps %0d beats at the stop, but %0d of its edges pair after it", l,
                       ahead, waiting));
    end
    if (beats_ahead(lane, pause_at) != 2)
      fail($sformatf("rejoin pause: lane %0d keeps %0d beats at the stop, want 2", lane, beats_ahead(lane, pause_at)));
    pause_at_instant("rejoin pause", pause_at, edges);
  endtask

  task automatic test_rejoin_pause();
    longint watching;
    int far;
    power_up();
    pause_session(-2000, -3000, -4000);

    far = -1;
    for (int attempt = 0; attempt < REJOIN_TRIES && far < 0; attempt++) begin
      wait_words(random_range(0, 50));
      recalibrate(3'b111);
      note($sformatf("rejoin %0d: lanes 0, 1 and 2 rise %0d, %0d and %0d ps before the clk_seq edge that they pair with",
                     attempt, pair_lead(0), pair_lead(1), pair_lead(2)));
      for (int l = 0; l < 3; l++) if (far < 0 && pair_lead(l) > LANE_PERIOD) far = l;
    end
    if (far < 0) fail($sformatf("rejoin_pause: no lane paired more than a lane period ahead in %0d rejoins", REJOIN_TRIES));

    // every monitor has its reference, and nothing is flagged before the pause
    watching = 0;
    for (int l = 0; l < 3; l++) if (slip_watching_from[l] > watching) watching = slip_watching_from[l];
    wait_until(watching);
    wait_words(100);
    check_slipped(3'b000, "the rejoin");

    rejoin_pause(far, 300);
    rejoin_pause(far, 400);
    rejoin_pause(far, 500);
    finish_run();
  endtask

  // SLIP FLAG TIME
  // lane_slipped must be set at most 256 core cycles after a slip from cycle 144 on. Lane 1 rises
  // 100 ps after clk_seq, so its count and the seq lane's change in the same core cycles, and its
  // clock leaves out one edge at eight instants spread over a window. STATUS is taken in the core
  // cycle in which the 8th rising edge of the read's frame is seen, so the frame starts SPI_TAKE
  // before that cycle. The limit adds the count's synchronizer, the flag and the SPI input's
  // synchronizer to the bound.
  localparam int SLIP_TIME_SLIPS = 8;
  localparam int SLIP_TIME_LIMIT = 256 + 12;
  localparam longint SPI_TAKE = 15 * SPI_HALF;

  task automatic test_slip_time();
    logic [31:0] value;
    longint skipped;
    int first;
    int l;

    power_up();
    pause_session(-3000, 100, 2000);
    l = 1;
    for (int slip = 0; slip < SLIP_TIME_SLIPS; slip++) begin
      wait_words(14 * slip);
      blackout_from.push_back(now_ps());
      blackout_to.push_back(FOREVER);
      first = word_at(l, now_ps()) + 3;
      lane_event(l, first - lane_offset[l], LANE_IN, lane_offset[l] + 1);
      lane_offset[l] = lane_offset[l] + 1;
      skipped = edge_time(l, first);
      stop_clock(l, first, 1);
      note_slip(l);

      wait_until(skipped + SLIP_TIME_LIMIT * core_period - SPI_TAKE);
      reg_peek(REG_STATUS, value);
      note($sformatf("slip %0d: STATUS %08h taken %0d core cycles after lane 1's left-out edge", slip, value,
                     SLIP_TIME_LIMIT));
      if (!value[ST_LANE_SLIPPED + l])
        fail($sformatf("slip_time: lane_slipped[1] still 0 %0d core cycles after lane 1 left out an edge (slip %0d)",
                       SLIP_TIME_LIMIT, slip));
      wait_slip_judged(3'b010);
      check_slipped(3'b010, "a pause of lane 1's clock for one cycle");
      recalibrate(3'b010);
      wait_until(slip_watching_from[l]);
    end
    finish_run();
  endtask
