  // SITE AND PIN RESULTS
  // A racing write's frame starts a set time before the capture of the step it aims at, so its
  // core cycle moves by half a core period from one trial to the next. The feed waits short of the
  // race, and the model is told the outcome that the results show.
  localparam longint FRAME_TO_LAST_EDGE = 79 * SPI_HALF;   // frame start to the 40th rising spi_sclk
  localparam int RACE_LEAD = 450;                          // steps from a trial's start to its race

  // Latest capture of the lane words of a step, the sequencer's included.
  function automatic longint step_capture(int step);
    longint latest;
    longint capture;
    latest = lane_phase[3] + longint'(step) * LANE_PERIOD + LANE_HALF;
    for (int l = 0; l < 3; l++) begin
      capture = lane_phase[l] + (longint'(step) + longint'(lane_offset[l])) * LANE_PERIOD + LANE_HALF;
      if (capture > latest) latest = capture;
    end
    return latest;
  endfunction

  task automatic race_write(int step, longint lead, int address_word, logic [31:0] value);
    wait_until(step_capture(step) - FRAME_TO_LAST_EDGE + lead);
    raw_write(address_word, value);
  endtask

  // SITE_MASK AGAINST THE FIRST FAILING STEP
  // Site 0 sees lanes 1 and 2, which fail in every step of a burst, and a write that leaves only
  // lane 0 in the mask completes around the core cycle in which the burst's first step enters P2.
  // Every step reduced with the old mask raises site 0 and is logged, and no step after them is,
  // so the records give the first step that the new mask reduces.
  localparam logic [23:0] MASK_BEFORE = 24'hFFFF00;
  localparam logic [23:0] MASK_AFTER = 24'h0000FF;
  localparam int MASK_TRIALS = 24;
  localparam int MASK_BURST = 20;

  task automatic site_mask_trial(longint lead, output int flagged);
    int first;
    int step;
    logic [23:0] first_address;
    logic [31:0] info;
    logic [31:0] low;
    logic [31:0] pins;
    logic [31:0] address;

    global_quiet = 1'b1;
    wait_words(30);
    reg_write(REG_SITE_MASK, {8'b0, MASK_BEFORE});
    reg_write(REG_COMMAND, 32'h1);
    wait_words(40);

    first = step_now() + RACE_LEAD;
    feed_limit = first;
    traffic(0);
    burst(first, MASK_BURST, MASK_BEFORE);
    race_write(first, lead, REG_SITE_MASK, {8'b0, MASK_AFTER});
    wait_step(first + MASK_BURST + 40);
    global_quiet = 1'b1;
    reg_peek(REG_SITE_INFO, info);
    reg_peek(REG_SITE_FIRST_LO, low);
    reg_peek(REG_SITE_PINS, pins);
    reg_peek(REG_SITE_ADDR, address);

    // steps raised under the old mask
    flagged = 0;
    first_address = '0;
    foreach (received[i]) begin
      step = record_step(received[i]);
      if (step != first + flagged || received[i][91:88] != 4'b0001 || received[i][87:64] != MASK_BEFORE) begin
        fail($sformatf("mask race: record of step %0d (%s) where step %0d of the burst was due", step,
                       record_text(received[i]), first + flagged));
      end else begin
        if (flagged == 0) first_address = received[i][63:40];
        flagged++;
      end
    end

    // result rule
    if (flagged == 0) begin
      if (info[31]) fail($sformatf("mask race: SITE_INFO0 %08h is valid, but no step raised site 0", info));
    end else if (!info[31]) begin
      fail($sformatf("mask race: SITE_INFO0 %08h is not valid after %0d steps raised site 0", info, flagged));
    end else begin
      if ({info[7:0], low} != 40'(first - step_of_start))
        fail($sformatf("mask race: site 0 first fail at cycle %0d, its first raised step is cycle %0d",
                       {info[7:0], low}, first - step_of_start));
      if (pins[23:0] != MASK_BEFORE)
        fail($sformatf("mask race: SITE_PINS0 %06h, but the mask that raised the flag gives %06h", pins[23:0],
                       MASK_BEFORE));
      if (address[23:0] != first_address)
        fail($sformatf("mask race: SITE_ADDR0 %06h, the first raised step's record has %06h", address[23:0],
                       first_address));
    end

    push_event(first + flagged, EVENT_MASK, 0, longint'(MASK_AFTER), first + flagged - 1);
    mask_setting[0] = MASK_AFTER;
    feed_limit = NEVER;
  endtask

  task automatic test_site_mask_pins();
    int flagged;
    int none;
    int single;
    watchdog_ps = 64'd2000000000;
    power_up();
    start_session(24'h000510);
    none = 0;
    single = 0;
    for (int trial = 0; trial < MASK_TRIALS; trial++) begin
      site_mask_trial((longint'(trial) - 64'sd8) * core_half, flagged);
      note($sformatf("mask race %0d: %0d steps reduced with the old mask", trial, flagged));
      if (flagged == 0) none++;
      if (flagged == 1) single++;
    end
    if (none == 0 || single == 0)
      fail($sformatf("mask race: the sweep missed the first step's P2 entry (%0d trials with no raised step, %0d with one)",
                     none, single));
    finish_run();
  endtask

  // RESULTS CLEAR IN TRAFFIC
  // Every channel fails in every step of a burst, and COMMAND bit 0 is written into its middle.
  // The site results count from the first step after the one in P3 in the clear's cycle. The pin
  // results lose the step in P2 as well, if there is one, so a pin's first fail is the site's or
  // the step after it, and its count takes every step from there to the end of the burst.
  localparam int CLEAR_TRIALS = 16;
  localparam int CLEAR_BURST = 60;
  localparam int CLEAR_INTO = 25;

  task automatic clear_traffic_trial(int trial, output int gap);
    int first;
    int last;
    int site;
    int site_step;
    int pin_step;
    int channel [3];
    int site_cycle;
    int pin_cycle;
    logic [31:0] info;
    logic [31:0] low;
    logic [31:0] value;

    first = step_now() + RACE_LEAD;
    last = first + CLEAR_BURST - 1;
    feed_limit = first;
    burst(first, CLEAR_BURST, 24'hFFFFFF);
    race_write(first + CLEAR_INTO, longint'(trial) * core_half, REG_COMMAND, 32'h1);
    wait_step(last + 40);

    site = trial % 4;
    reg_peek(REG_SITE_INFO + site, info);
    reg_peek(REG_SITE_FIRST_LO + site, low);
    site_cycle = int'(low);
    site_step = step_of_start + site_cycle;
    if (!info[31] || info[7:0] != 8'd0 || site_step <= first || site_step > last) begin
      fail($sformatf("clear race: site %0d first fail %0d (valid %b), outside steps %0d to %0d of the burst", site,
                     site_cycle, info[31], first + 1, last));
      site_step = first + CLEAR_INTO;
      site_cycle = site_step - step_of_start;
    end

    gap = -1;
    for (int l = 0; l < 3; l++) begin
      channel[l] = 8 * l + random_range(0, 7);
      reg_peek(REG_PIN_INFO + channel[l], info);
      reg_peek(REG_PIN_FIRST_LO + channel[l], low);
      pin_cycle = int'(low);
      if (!info[31] || info[23:16] != 8'd0 || pin_cycle < site_cycle || pin_cycle > site_cycle + 1) begin
        fail($sformatf("clear race: pin %0d first fail %0d (valid %b), site %0d first fail %0d", channel[l],
                       pin_cycle, info[31], site, site_cycle));
      end else begin
        if (info[15:0] != 16'(last - step_of_start - pin_cycle + 1))
          fail($sformatf("clear race: pin %0d counts %0d fails from cycle %0d to the burst's last cycle %0d",
                         channel[l], info[15:0], pin_cycle, last - step_of_start));
        if (gap >= 0 && gap != pin_cycle - site_cycle)
          fail($sformatf("clear race: pin %0d first fail %0d, another pin's %0d", channel[l], pin_cycle,
                         site_cycle + gap));
        gap = pin_cycle - site_cycle;
      end
    end
    if (gap < 0) gap = 0;
    pin_step = site_step + gap;

    // model at the clear's steps, then a checked read
    feed_limit = site_step;
    feed_to(site_step - 1);
    model.clear_site_results();
    if (pin_step == site_step) model.clear_pin_results();
    feed_limit = site_step + 1;
    feed_to(site_step);
    if (pin_step != site_step) model.clear_pin_results();
    feed_limit = NEVER;
    reg_read(REG_PIN_INFO + channel[trial % 3], value);
  endtask

  task automatic test_clear_traffic();
    int gap;
    int gaps [2];
    watchdog_ps = 64'd2000000000;
    power_up();
    start_session(24'h000520);
    write_masks(24'hFFFFFF, 24'hFFFFFF, 24'hFFFFFF, 24'hFFFFFF);
    quiet_write(REG_LOG_SITE_OFF, 32'hF);
    traffic(0);
    gaps = '{0, 0};
    for (int trial = 0; trial < CLEAR_TRIALS; trial++) begin
      clear_traffic_trial(trial, gap);
      note($sformatf("clear race %0d: pins count from %0d steps after the site", trial, gap));
      if (gap >= 0 && gap <= 1) gaps[gap]++;
    end
    note($sformatf("clear race: %0d clears with a step in P2, %0d without", gaps[1], gaps[0]));
    finish_run();
  endtask
