  // LOG STATUS UTILITIES
  // The ID register names the part, and the part fixes the log's capacity.
  task automatic read_capacity(output int records);
    logic [31:0] id;
    reg_peek(REG_ID, id);
    case (id)
      32'h46434D01, 32'h46434D02: records = 2048;
      32'h46434D03, 32'h46434D04: records = 4096;
      default: begin
        fail($sformatf("ID reads %08h, which names no part", id));
        records = 2048;
      end
    endcase
  endtask

  // log_hold is low for exactly one clk_out edge, so under either drain port setting the port
  // moves on by one beat and the receiver takes it. The beat on the pins is then beat_index.
  task automatic advance_beat();
    @(posedge clk_out);
    #1;
    hold_mode = HOLD_LOW;
    @(posedge clk_out);
    #1;
    hold_mode = HOLD_HIGH;
    repeat (3) @(posedge clk_out);
  endtask

  // LOG EMPTY
  // log_hold is high from an empty log. With one, two and three logged steps, log_empty must
  // read 0 until the last beat of the last record has been launched, which the port is
  // stepped to one beat at a time.
  task automatic check_log_empty(bit expected, string where);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if (value[ST_LOG_EMPTY] !== expected)
      fail($sformatf("log_empty %b %s, want %b (STATUS %08h)", value[ST_LOG_EMPTY], where, expected, value));
  endtask

  task automatic test_log_empty();
    logic [31:0] value;
    int first;
    int base;
    int beats;
    watchdog_ps = now_ps() + 64'd1000000000;
    power_up();
    start_session(24'h000800);
    write_masks(24'hFFFFFF, 24'hFFFFFF, 24'hFFFFFF, 24'hFFFFFF);
    hold_mode = HOLD_HIGH;
    traffic(0);
    wait_words(100);

    for (int steps = 1; steps <= 3; steps++) begin
      base = received_total;
      first = step_now() + 100;
      for (int i = 0; i < steps; i++) force_vector(first + 7 * i, 24'hFFFFFF);
      wait_step(first + 7 * steps + 60);

      // beat 0 of the first record held on the pins, two records in the drain
      check_log_empty(1'b0, $sformatf("with %0d records held and beat 0 on the pins", steps));
      reg_read(REG_LOG_LEVEL, value);
      if (value !== 32'((steps > 2) ? steps - 2 : 0))
        fail($sformatf("LOG_LEVEL %0d with %0d records held", value, steps));

      // one beat at a time to beat 6 of the last record
      beats = 0;
      while (!(received_total == base + steps - 1 && beat_index == 6) && beats < 8 * steps) begin
        advance_beat();
        beats++;
        if (beat_index == 7 && received_total < base + steps - 1)
          check_log_empty(1'b0, $sformatf("with beat 7 of record %0d of %0d launched", received_total - base + 1,
                                          steps));
      end
      if (beats >= 8 * steps) fail($sformatf("the port never showed beat 6 of record %0d", steps));
      check_log_empty(1'b0, $sformatf("with beat 6 of the last of %0d records on the pins", steps));

      // beat 7 launched, so the drain holds nothing
      advance_beat();
      check_log_empty(1'b1, $sformatf("with beat 7 of the last of %0d records launched", steps));
      reg_read(REG_LOG_LEVEL, value);
      if (value !== 32'h0) fail($sformatf("LOG_LEVEL %0d with the last record's beat 7 launched", value));

      // released
      hold_mode = HOLD_LOW;
      wait_records(64'd20000000);
      wait_words(50);
      check_log_empty(1'b1, "after the drain");
      if (received_total != base + steps) fail($sformatf("%0d records drained of %0d", received_total - base, steps));
      hold_mode = HOLD_HIGH;
      wait_words(20);
    end
    finish_run();
  endtask

  // OVERFLOW MARK
  // A full log with the flag clear, then the step that first finds it full, with a STATUS
  // write of bit 13 whose clear acts one core cycle later in each trial. A trial that ends
  // with the flag set lost the step before the clear, and the first one that ends with it
  // clear met the step at P3. Each trial then lets one record out of the port and logs one
  // more step, whose record must carry bit 123.
  localparam int SWEEP_FIRST = -1;
  localparam int SWEEP_LAST = 12;
  localparam int SWEEP_AFTER = 2;            // trials after the first that meets the step
  localparam longint SPI_LAST_RISE = 3950000; // frame start to the 40th rising spi_sclk edge

  bit mark_bit [int];                        // bit 123 by arrival order at the port

  task automatic watch_marks();
    forever begin
      @(received_total);
      mark_bit[received_total - 1] = beat_record[123];
    end
  endtask

  function automatic longint sequencer_capture(int step);
    return lane_phase[3] + longint'(step) * LANE_PERIOD + LANE_HALF;
  endfunction

  function automatic longint core_phase_of(longint t);
    longint rise;
    rise = core_phase + core_half;
    return ((t - rise) % core_period + core_period) % core_period;
  endfunction

  // The first step from first on whose words are captured within PHASE_TOLERANCE of the given
  // phase of clk_core, so that every trial's step crosses into the core in the same cycle after
  // its capture. The phases of consecutive steps repeat within about 1,100 steps at 115 MHz.
  localparam longint PHASE_TOLERANCE = 40;

  function automatic int phased_step(int first, longint phase);
    int best;
    longint distance;
    longint best_distance;
    best = first;
    best_distance = core_period;
    for (int step = first; step < first + 1200 && best_distance > PHASE_TOLERANCE; step++) begin
      distance = core_phase_of(sequencer_capture(step)) - phase;
      if (distance < 0) distance = -distance;
      if (distance > core_period / 2) distance = core_period - distance;
      if (distance < best_distance) begin
        best = step;
        best_distance = distance;
      end
    end
    return best;
  endfunction

  task automatic test_overflow_mark();
    logic [31:0] value;
    logic [31:0] lost;
    logic [31:0] lost_before;
    int records;
    int kept;
    int step;
    int hit;
    int hit_record;
    int marks [$];
    longint phase;
    longint falling;
    longint last_rise;
    watchdog_ps = now_ps() + 64'd2000000000;
    power_up();
    start_session(24'h000840);
    write_masks(24'hFFFFFF, 24'hFFFFFF, 24'hFFFFFF, 24'hFFFFFF);
    read_capacity(records);
    hold_mode = HOLD_HIGH;
    traffic(0);
    wait_words(100);
    fork
      watch_marks();
    join_none

    // full log, flag clear
    fill_fifo(records, 2);
    kept = records + 2;
    reg_read(REG_LOG_LEVEL, value);
    if (value != records) fail($sformatf("LOG_LEVEL %0d with %0d records kept", value, kept));
    reg_read(REG_LOST_COUNT, lost_before);
    if (lost_before != 0) fail($sformatf("LOST_COUNT %0d with %0d records kept", lost_before, kept));
    read_status(1'b1);

    hit = NEVER;
    hit_record = -1;
    phase = core_phase_of(sequencer_capture(step_now() + 500));
    for (int trial = SWEEP_FIRST; trial <= SWEEP_LAST && (hit == NEVER || trial <= hit + SWEEP_AFTER); trial++) begin
      // The feed stops short of the step, and the model hears of the clear only once the
      // trial shows where it acted.
      step = phased_step(step_now() + 500, phase);
      feed_limit = step;
      force_vector(step, 24'hFFFFFF);
      falling = sequencer_capture(step) - core_phase_of(sequencer_capture(step)) + core_half;
      if (falling < sequencer_capture(step)) falling = falling + core_period;
      last_rise = falling + longint'(trial) * core_period;
      wait_until(last_rise - SPI_LAST_RISE);
      raw_write(REG_STATUS, 32'h1 << ST_LOG_OVERFLOW);
      wait_step(step + 40);
      reg_peek(REG_STATUS, value);
      reg_peek(REG_LOST_COUNT, lost);
      if (lost != lost_before + 1)
        fail($sformatf("trial %0d: LOST_COUNT %0d after the step that found the log full, want %0d", trial, lost,
                       lost_before + 1));
      lost_before = lost;
      note($sformatf("trial %0d: clear %.2f core cycles after step %0d's capture, log_overflow %b", trial,
                     real'(last_rise - sequencer_capture(step)) / real'(core_period), step, value[ST_LOG_OVERFLOW]));
      if (value[ST_LOG_OVERFLOW] === 1'b0) begin
        push_event(step + 1, EVENT_CLEAR_OVERFLOW, 0, 0, step + 1);
        if (hit == NEVER) begin
          hit = trial;
          hit_record = kept;
        end
      end
      feed_limit = NEVER;
      if (value[ST_LOG_OVERFLOW] === 1'b1) quiet_write(REG_STATUS, 32'h1 << ST_LOG_OVERFLOW);

      // one record out of the port, one logged step in its place
      repeat (8) advance_beat();
      force_vector(step_now() + 60, 24'hFFFFFF);
      wait_words(150);
      marks.push_back(kept);
      kept++;
      reg_read(REG_LOG_LEVEL, value);
      if (value != records) fail($sformatf("trial %0d: LOG_LEVEL %0d after the refill, want %0d", trial, value, records));
      read_status(1'b1);
    end
    if (hit == NEVER) fail("no clear of the sweep acted at or after the step's P3 cycle");
    else if (hit == SWEEP_FIRST) fail("the first clear of the sweep did not act before the step's P3 cycle");

    // every refill record carries bit 123
    hold_mode = HOLD_LOW;
    wait_records(longint'(kept) * 16 * core_period + 20000000);
    foreach (marks[i]) begin
      if (!mark_bit.exists(marks[i])) fail($sformatf("record %0d never came out of the port", marks[i]));
      else if (mark_bit[marks[i]] !== 1'b1)
        fail($sformatf("record %0d (number %0d) has bit 123 at 0 after %s", marks[i], marks[i] % 4096,
                       (marks[i] == hit_record) ? "a clear in the P3 cycle of the step that found the log full"
                                                : "an overflow clear"));
    end
    finish_run();
  endtask
