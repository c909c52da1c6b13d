`timescale 1ps/1ps

module collagen_tb;
  import collagen_model_pkg::*;

  // TIMING (ps)
  localparam longint LANE_PERIOD = 10000;
  localparam longint LANE_HALF = 5000;
  localparam int SKEW_MAX = 1200;
  localparam longint SPI_HALF = 50000;
  localparam longint RESET_MIN = 200000;

  // BOOKKEEPING SIZES
  localparam int HISTORY = 16384;
  localparam int LAG = 32;
  localparam int MARGIN = 16;
  localparam int OFFSET_RANGE = 4;
  localparam int MAX_ERRORS = 25;
  localparam int NEVER = 32'h7FFFFFFF;

  // LANE MODES IN THE MODEL FEED
  localparam int LANE_OUT = 0;
  localparam int LANE_IN = 1;
  localparam int LANE_UNKNOWN = 2;

  // LANE DATA SOURCES
  localparam int SOURCE_RAW = 0;
  localparam int SOURCE_VECTOR = 1;

  // HOLD PATTERNS
  localparam int HOLD_LOW = 0;
  localparam int HOLD_HIGH = 1;
  localparam int HOLD_TOGGLE = 2;
  localparam int HOLD_RANDOM = 3;

  // FEED EVENTS
  localparam int EVENT_LANE = 0;
  localparam int EVENT_MASK = 1;
  localparam int EVENT_DELAY = 2;
  localparam int EVENT_CLEAR_RESULTS = 3;
  localparam int EVENT_CLEAR_LOST = 4;
  localparam int EVENT_CLEAR_OVERFLOW = 5;
  localparam int EVENT_CONTROL = 6;

  typedef struct {
    int step;
    int kind;
    int index;
    longint value;
    int last;
  } event_t;

  typedef struct {
    longint time_ps;
    logic [3:0] bits;
  } site_entry_t;

  typedef struct {
    longint time_ps;
    logic [3:0] flags;
    int step;
  } flag_step_t;

  // DESIGN UNDER TEST
  logic clk_core;
  logic rst_n;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  logic test_mode;
  logic scan_en;
  logic log_hold;
  logic clk_rx0;
  logic clk_rx1;
  logic clk_rx2;
  logic clk_seq;
  logic [7:0] rx0_data;
  logic [7:0] rx1_data;
  logic [7:0] rx2_data;
  logic [3:0] seq_data;
  wire spi_miso;
  wire clk_out;
  wire log_valid;
  wire [15:0] log_data;
  wire [3:0] site_fail;

  collagen_chip dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .rx0_data(rx0_data),
    .clk_rx0(clk_rx0),
    .rx1_data(rx1_data),
    .clk_rx1(clk_rx1),
    .rx2_data(rx2_data),
    .clk_rx2(clk_rx2),
    .seq_data(seq_data),
    .clk_seq(clk_seq),
    .log_data(log_data),
    .clk_out(clk_out),
    .log_valid(log_valid),
    .site_fail(site_fail),
    .log_hold(log_hold)
  );

  collagen_model model;

  // RUN SETTINGS
  string test_name;
  int seed;
  real period_ns;
  longint core_period;
  longint core_half;
  longint core_phase;
  bit core_enable;
  int error_count;
  longint watchdog_ps;

  // RANDOM NUMBERS
  longint unsigned random_state;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit random_ppm(int ppm);
    return (random32() % 1000000) < ppm;
  endfunction

  // ERRORS
  function automatic void fail(string text);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("BENCH FAIL at %0t ps: %s", $time, text);
  endfunction

  function automatic void note(string text);
    $display("[%0t ps] %s", $time, text);
  endfunction

  // LANE STATE
  longint lane_phase [4];
  bit lane_run [4];
  bit lane_park_high [4];
  bit pins_held;              // lane pins driven by a test, not by the lane drivers
  bit lane_quiet [3];
  bit global_quiet;
  int lane_source [3];
  int raw_ppm [3];
  int lane_offset [3];        // lane word = step + offset, while joined
  int lane_status [3];        // what STATUS lane_joined should show now
  int channel_pipe [24];      // lane word = vector + pipe
  int delay_setting [24];
  logic [23:0] mask_setting [4];

  // Lane words as driven, by word index modulo HISTORY
  logic [7:0] word_value [4][HISTORY];
  int word_tag [4][HISTORY];
  longint capture_ps [4][HISTORY];
  bit captured [4][HISTORY];

  // Single words added on top of the traffic
  logic [7:0] force_value [3][HISTORY];
  int force_tag [3][HISTORY];

  // Vector patterns, in step coordinates when the alignment is calibrated
  logic [23:0] pattern_value [HISTORY];
  logic [23:0] pattern_sent [HISTORY];
  int pattern_tag [HISTORY];
  int fail_ppm;
  int burst_first;
  int burst_last;
  logic [23:0] burst_mask;
  int tester_shift;           // vector v lands in step v + tester_shift
  logic [23:0] silent;        // channels that never fail
  bit tester_check;

  // Sequencer lane script
  logic [3:0] seq_script [$];
  logic [3:0] seq_planned [int];  // beats fixed to sequencer words
  int seq_noise_ppm;
  int step_of_start;

  // DRAIN PORT
  int hold_mode;
  int hold_ppm;
  logic [15:0] sampled_data;
  logic sampled_valid;
  logic [3:0] sampled_site;
  bit clk_out_rose;
  longint clk_out_time;
  bit reset_seen;
  bit armed;
  bit stalled;
  logic [15:0] stalled_data;
  int beat_index;
  logic [127:0] beat_record;
  logic [127:0] received [$];
  int released_count;
  longint record_time [HISTORY];
  logic [39:0] record_cycle [HISTORY];
  int received_total;

  // SITE FLAGS
  site_entry_t site_history [$];
  int site_checked;
  flag_step_t flag_steps [$];
  longint latency_min;
  longint latency_max;
  longint worst_latency;
  longint reset_times [$];
  longint blackout_from [$];
  longint blackout_to [$];

  // MODEL FEED
  event_t feed_events [$];
  int feed_next;
  int feed_limit;
  bit feed_active;
  longint feed_time;
  int feed_mode [3];
  int feed_offset [3];
  int compared;

  // STATUS EXPECTATIONS FOR LANE BITS
  bit expect_dropped [3];
  bit expect_dropped_care [3];
  bit expect_lane_overflow [3];
  bit expect_seq_overflow;
  bit expect_overflow_care;
  bit expect_slipped [3];
  bit slip_active [3];        // joined and slipped, so every window end sets the bit again
  longint slip_judged_from [3];
  longint slip_watching_from [3];

  // TIME AND STEPS
  function automatic longint now_ps();
    return longint'($time);
  endfunction

  function automatic int word_at(int lane, longint t);
    longint offset;
    offset = t - lane_phase[lane];
    if (offset < 0) return -1;
    return int'(offset / LANE_PERIOD);
  endfunction

  function automatic int step_now();
    return word_at(3, now_ps());
  endfunction

  // SLIP MONITOR
  // A lane's bit is judged only from slip_judged_from on. Tests slip a lane only after
  // slip_watching_from, by which time its monitor has taken its reference. The margin covers the
  // pointer synchronizers and the SPI capture.
  localparam longint FOREVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int SLIP_MARGIN = 8;

  function automatic longint slip_cycles_ps(int cycles);
    return longint'(cycles) * core_period;
  endfunction

  function automatic void judge_slip_after(int lane, longint t);
    if (t > slip_judged_from[lane]) slip_judged_from[lane] = t;
  endfunction

  // A slip of a watching lane is flagged at most two windows after it ends.
  function automatic void note_slip(int lane);
    if (now_ps() < slip_watching_from[lane])
      model.bench_error($sformatf("lane %0d slipped before its slip monitor took its reference", lane));
    expect_slipped[lane] = 1'b1;
    slip_active[lane] = 1'b1;
    judge_slip_after(lane, now_ps() + slip_cycles_ps(2 * SLIP_WINDOW + SLIP_MARGIN));
  endfunction

  task automatic wait_until(longint t);
    if (t > now_ps()) #(t - now_ps());
  endtask

  // Waits end on a rising edge of the sequencer lane's clock, which is an
  // event time anyway, so that polling adds no time steps to the simulation.
  task automatic tick();
    wait_until(lane_phase[3] + longint'(step_now() + 1) * LANE_PERIOD);
  endtask

  task automatic wait_words(int count);
    if (count > 1) #(longint'(count - 1) * LANE_PERIOD);
    tick();
  endtask

  task automatic wait_step(int step);
    while (step_now() < step) tick();
  endtask

  // CORE CLOCK
  task automatic core_clock();
    #(core_phase);
    forever begin
      #(core_half);
      if (core_enable || clk_core) clk_core = ~clk_core;
    end
  endtask

  // LANE WORD GENERATION
  function automatic logic [23:0] vector_pattern(int vector);
    int slot;
    logic [23:0] bits;
    slot = ((vector % HISTORY) + HISTORY) % HISTORY;
    if (pattern_tag[slot] != vector) begin
      bits = '0;
      if (fail_ppm > 0)
        for (int c = 0; c < 24; c++) if (random_ppm(fail_ppm)) bits[c] = 1'b1;
      if (vector >= burst_first && vector <= burst_last) bits = bits | burst_mask;
      pattern_value[slot] = bits;
      pattern_sent[slot] = '0;
      pattern_tag[slot] = vector;
    end
    return pattern_value[slot];
  endfunction

  function automatic void force_vector(int vector, logic [23:0] bits);
    logic [23:0] unused;
    int slot;
    unused = vector_pattern(vector);
    slot = ((vector % HISTORY) + HISTORY) % HISTORY;
    pattern_value[slot] = pattern_value[slot] | bits;
  endfunction

  function automatic void force_word(int lane, int word, logic [7:0] bits);
    int slot;
    slot = word % HISTORY;
    if (force_tag[lane][slot] != word) begin
      force_tag[lane][slot] = word;
      force_value[lane][slot] = '0;
    end
    force_value[lane][slot] = force_value[lane][slot] | bits;
  endfunction

  function automatic logic [7:0] compare_word(int lane, int word);
    logic [7:0] bits;
    logic [23:0] pattern;
    int channel;
    int vector;
    int slot;
    bits = '0;
    if (!(global_quiet || lane_quiet[lane])) begin
      if (lane_source[lane] == SOURCE_RAW) begin
        for (int b = 0; b < 8; b++) if (random_ppm(raw_ppm[lane])) bits[b] = 1'b1;
      end else begin
        for (int b = 0; b < 8; b++) begin
          channel = 8 * lane + b;
          vector = word - channel_pipe[channel];
          pattern = vector_pattern(vector);
          if (pattern[channel] && !silent[channel]) begin
            bits[b] = 1'b1;
            slot = ((vector % HISTORY) + HISTORY) % HISTORY;
            pattern_sent[slot][channel] = 1'b1;
          end
        end
      end
    end
    slot = word % HISTORY;
    if (force_tag[lane][slot] == word) bits = bits | force_value[lane][slot];
    return bits;
  endfunction

  function automatic logic [3:0] sequencer_word();
    if (seq_script.size() > 0) return seq_script.pop_front();
    if (seq_noise_ppm > 0 && random_ppm(seq_noise_ppm)) return 4'(random_range(4, 15));
    return CODE_IDLE;
  endfunction

  task automatic set_lane_pins(int lane, logic [7:0] value);
    case (lane)
      0: rx0_data = value;
      1: rx1_data = value;
      2: rx2_data = value;
      default: seq_data = value[3:0];
    endcase
  endtask

  function automatic logic lane_clock(int lane);
    case (lane)
      0: return clk_rx0;
      1: return clk_rx1;
      2: return clk_rx2;
      default: return clk_seq;
    endcase
  endfunction

  task automatic set_lane_clock(int lane, logic value);
    case (lane)
      0: clk_rx0 = value;
      1: clk_rx1 = value;
      2: clk_rx2 = value;
      default: clk_seq = value;
    endcase
  endtask

  // One word per lane period, captured by the design on the falling edge. One
  // word in eight moves within the skew window around the rising edge and the
  // rest move with it, because every extra event time slows the simulation.
  // Each edge follows lane_run at its own time. A parked lane stops with its clock high, after the
  // rising edge that writes its last captured word, so no captured word waits for a later edge.
  task automatic lane_driver(int lane);
    longint rise;
    int word;
    int skew;
    int slot;
    logic [7:0] value;
    forever begin
      if (pins_held) wait (!pins_held);
      word = word_at(lane, now_ps()) + 1;
      rise = lane_phase[lane] + longint'(word) * LANE_PERIOD;
      skew = (random32() % 8 == 0) ? random_range(-SKEW_MAX, SKEW_MAX) : 0;
      if (lane == 3 && seq_planned.exists(word)) begin
        value = {4'b0, seq_planned[word]};
        seq_planned.delete(word);
      end else begin
        value = (lane == 3) ? {4'b0, sequencer_word()} : compare_word(lane, word);
      end
      slot = word % HISTORY;
      word_value[lane][slot] = value;
      word_tag[lane][slot] = word;
      capture_ps[lane][slot] = rise + LANE_HALF;
      captured[lane][slot] = 1'b0;
      if (skew < 0) begin
        wait_until(rise + skew);
        if (!pins_held) set_lane_pins(lane, value);
        wait_until(rise);
        if (lane_run[lane]) set_lane_clock(lane, 1'b1);
      end else begin
        wait_until(rise);
        if (lane_run[lane]) set_lane_clock(lane, 1'b1);
        wait_until(rise + skew);
        if (!pins_held) set_lane_pins(lane, value);
      end
      wait_until(rise + LANE_HALF);
      if (lane_run[lane] || !lane_park_high[lane]) begin
        captured[lane][slot] = (lane_clock(lane) === 1'b1);
        set_lane_clock(lane, 1'b0);
      end
    end
  endtask

  function automatic logic [7:0] lane_word(int lane, int word, output bit ok, output longint when);
    int slot;
    slot = ((word % HISTORY) + HISTORY) % HISTORY;
    ok = (word >= 0) && (word_tag[lane][slot] == word) && captured[lane][slot];
    when = capture_ps[lane][slot];
    if (word < 0 || word_tag[lane][slot] != word) return '0;
    return word_value[lane][slot];
  endfunction

  // SEQUENCER COMMANDS
  task automatic seq_send(logic [3:0] nibble);
    seq_script.push_back(nibble);
  endtask

  task automatic seq_flush();
    while (seq_script.size() > 0) tick();
    wait_words(2);
  endtask

  task automatic seq_reload(logic [23:0] address);
    seq_send(CODE_RELOAD);
    for (int i = 5; i >= 0; i--) seq_send(address[4 * i +: 4]);
  endtask

  // Returns the step that carries the START code.
  task automatic seq_start(output int step);
    bit ok;
    longint when;
    int word;
    seq_send(CODE_START);
    seq_flush();
    step = -1;
    word = step_now();
    for (int w = word; w > word - 20; w--)
      if (lane_word(3, w, ok, when) == {4'b0, CODE_START}) begin
        step = w;
        break;
      end
    if (step < 0) fail("bench could not find its START word");
    step_of_start = step;
  endtask

  // SPI MASTER
  // One process drives every frame, in mode 0 at 10 MHz: mosi changes after
  // falling edges and miso is sampled on rising ones.
  localparam int SPI_READ = 0;
  localparam int SPI_PEEK = 1;
  localparam int SPI_WRITE = 2;
  localparam int SPI_RAW_WRITE = 3;

  typedef struct {
    int kind;
    int address;
    logic [31:0] data;
    logic [31:0] ignore;
  } spi_request_t;

  spi_request_t spi_requests [$];
  int spi_issued;
  int spi_taken;
  int spi_done;
  logic [31:0] spi_results [64];
  event spi_kick;

  function automatic void status_expectation(output logic [31:0] value, output logic [31:0] care);
    value = '0;
    care = '0;
    for (int l = 0; l < 3; l++) begin
      if (lane_status[l] != LANE_UNKNOWN) begin
        value[l] = (lane_status[l] == LANE_IN);
        care[l] = 1'b1;
      end
      if (expect_dropped_care[l]) begin
        value[4 + l] = expect_dropped[l];
        care[4 + l] = 1'b1;
      end
      if (expect_overflow_care) begin
        value[8 + l] = expect_lane_overflow[l];
        care[8 + l] = 1'b1;
      end
    end
    if (expect_overflow_care) begin
      value[11] = expect_seq_overflow;
      care[11] = 1'b1;
    end
    for (int l = 0; l < 3; l++) begin
      value[ST_LANE_SLIPPED + l] = expect_slipped[l];
      care[ST_LANE_SLIPPED + l] = now_ps() >= slip_judged_from[l];
    end
  endfunction

  task automatic spi_server();
    spi_request_t r;
    logic [39:0] bits;
    logic [31:0] data_out;
    logic [31:0] bench_value;
    logic [31:0] bench_care;
    int serial;
    int step;
    longint time_40;
    logic miso_settled;
    forever begin
      while (spi_issued == spi_taken) @(spi_kick);
      r = spi_requests.pop_front();
      spi_taken++;
      bits = {(r.kind == SPI_READ || r.kind == SPI_PEEK), 7'(r.address), r.data};
      data_out = '0;
      serial = -1;
      bench_value = '0;
      bench_care = '0;
      time_40 = 0;
      miso_settled = 1'b0;
      spi_cs_n = 1'b0;
      for (int i = 0; i < 40; i++) begin
        spi_mosi = bits[39 - i];
        #(36000);
        miso_settled = spi_miso;
        #(SPI_HALF - 36000);
        spi_sclk = 1'b1;
        if (i < 8 || r.kind == SPI_WRITE || r.kind == SPI_RAW_WRITE) begin
          if (spi_miso !== 1'b0 && rst_n) fail($sformatf("spi_miso is %b in bit %0d of a %s frame", spi_miso, i,
                                                  (i < 8) ? "command" : "write"));
        end else begin
          data_out[39 - i] = spi_miso;
          if (spi_miso !== miso_settled && rst_n)
            fail($sformatf("spi_miso changed later than 35 ns after the falling edge before bit %0d", i));
        end
        if (i == 7 && r.kind == SPI_READ) begin
          if (r.address == REG_STATUS) status_expectation(bench_value, bench_care);
          step = step_now();
          serial = model.open_read(r.address, step - MARGIN, step + MARGIN);
        end
        if (i == 39) time_40 = now_ps();
        #(SPI_HALF);
        spi_sclk = 1'b0;
      end
      spi_mosi = 1'b0;
      #(SPI_HALF);
      spi_cs_n = 1'b1;
      if (r.kind == SPI_READ) model.close_read(serial, data_out, bench_value & bench_care, bench_care, r.ignore);
      if (r.kind == SPI_WRITE) note_write(r.address, r.data, word_at(3, time_40));
      spi_results[spi_done % 64] = data_out;
      spi_done++;
      #(2 * SPI_HALF);
    end
  endtask

  task automatic spi_request(int kind, int address_word, logic [31:0] data, logic [31:0] ignore,
                             output logic [31:0] value);
    spi_request_t r;
    int serial;
    r.kind = kind;
    r.address = address_word;
    r.data = data;
    r.ignore = ignore;
    serial = spi_issued;
    spi_requests.push_back(r);
    spi_issued++;
    -> spi_kick;
    while (spi_done <= serial) tick();
    value = spi_results[serial % 64];
  endtask

  // A checked read: the model supplies the value over the window in which the
  // design captures it. ignore names bits that are not judged here.
  task automatic reg_read(int address_word, output logic [31:0] value, input logic [31:0] ignore = '0);
    spi_request(SPI_READ, address_word, '0, ignore, value);
  endtask

  // An unchecked read, for the few places where the bench judges the value itself.
  task automatic reg_peek(int address_word, output logic [31:0] value);
    spi_request(SPI_PEEK, address_word, '0, '0, value);
  endtask

  // Returns once the steps in which the write may land have passed, so that
  // traffic started next can't meet it.
  task automatic reg_write(int address_word, logic [31:0] value);
    logic [31:0] unused;
    spi_request(SPI_WRITE, address_word, value, '0, unused);
    wait_words(MARGIN + 8);
  endtask

  // A write that the model never hears of, for frames the design must ignore.
  task automatic raw_write(int address_word, logic [31:0] value);
    logic [31:0] unused;
    spi_request(SPI_RAW_WRITE, address_word, value, '0, unused);
  endtask

  task automatic push_event(int step, int kind, int index, longint value, int last);
    event_t e;
    e.step = step;
    e.kind = kind;
    e.index = index;
    e.value = value;
    e.last = last;
    feed_events.push_back(e);
  endtask

  // The model learns of a write that the design has taken.
  task automatic note_write(int address_word, logic [31:0] value, int step);
    int first;
    int last;
    first = step - MARGIN;
    last = step + MARGIN;
    case (address_word)
      REG_CONTROL: push_event(first, EVENT_CONTROL, 0, value, last);
      REG_STATUS: begin
        if (value[ST_LOG_OVERFLOW]) push_event(first, EVENT_CLEAR_OVERFLOW, 0, 0, last);
        for (int l = 0; l < 3; l++) begin
          if (value[4 + l]) expect_dropped[l] = 1'b0;
          if (value[8 + l]) expect_lane_overflow[l] = 1'b0;
        end
        if (value[11]) expect_seq_overflow = 1'b0;
        // A slipped lane that is still joined sets its bit again at the next window end.
        for (int l = 0; l < 3; l++) begin
          if (!value[ST_LANE_SLIPPED + l]) continue;
          if (slip_active[l]) begin
            judge_slip_after(l, now_ps() + slip_cycles_ps(SLIP_WINDOW + SLIP_MARGIN));
          end else begin
            expect_slipped[l] = 1'b0;
            slip_judged_from[l] = 0;
          end
        end
      end
      REG_COMMAND: begin
        if (value[0]) push_event(first, EVENT_CLEAR_RESULTS, 0, 0, last);
        if (value[1]) push_event(first, EVENT_CLEAR_LOST, 0, 0, last);
      end
      default: begin
        if (address_word >= REG_SITE_MASK && address_word < REG_SITE_MASK + 4) begin
          push_event(first, EVENT_MASK, address_word - REG_SITE_MASK, value[23:0], last);
          mask_setting[address_word - REG_SITE_MASK] = value[23:0];
        end
        if (address_word >= REG_DELAY && address_word < REG_DELAY + 6)
          for (int j = 0; j < 4; j++) begin
            push_event(first, EVENT_DELAY, 4 * (address_word - REG_DELAY) + j, value[8 * j +: 7], last);
            delay_setting[4 * (address_word - REG_DELAY) + j] = value[8 * j +: 7];
          end
      end
    endcase
  endtask

  task automatic write_control(logic [2:0] enable, logic [2:0] lane_reset);
    reg_write(REG_CONTROL, {25'b0, lane_reset, 1'b0, enable});
  endtask

  // DRAIN RECEIVER
  // Outputs move only at clk_out rising edges, so they are sampled half a core
  // period before each one.
  always @(negedge clk_core) begin
    if (armed && !reset_seen && rst_n && !clk_out_rose) begin
      if (log_valid !== sampled_valid || log_data !== sampled_data || site_fail !== sampled_site)
        fail($sformatf("drain outputs changed between clk_out edges (valid %b data %04h site %b)",
                       log_valid, log_data, site_fail));
    end
    if (armed && clk_out_rose && rst_n) begin
      site_entry_t e;
      e.time_ps = clk_out_time;
      e.bits = site_fail;
      if ($isunknown(site_fail)) fail("site_fail is unknown");
      site_history.push_back(e);
    end
    sampled_valid = log_valid;
    sampled_data = log_data;
    sampled_site = site_fail;
    clk_out_rose = 1'b0;
    reset_seen = !rst_n;
  end

  // While rst_n is low the drain port, the site flags and spi_miso rest at 0.
  longint reset_low_since;

  always @(negedge clk_core) begin
    if (armed && !rst_n && now_ps() >= reset_low_since + core_period) begin
      if (log_valid !== 1'b0 || log_data !== 16'h0 || site_fail !== 4'h0 || clk_out !== 1'b0 || spi_miso !== 1'b0)
        fail($sformatf("outputs not at rest during rst_n (valid %b data %04h site %b clk_out %b miso %b)",
                       log_valid, log_data, site_fail, clk_out, spi_miso));
    end
  end

  always @(negedge rst_n) begin
    reset_low_since = now_ps();
    reset_seen = 1'b1;
    beat_index = 0;
    stalled = 1'b0;
  end

  function automatic bit next_hold();
    case (hold_mode)
      HOLD_LOW: return 1'b0;
      HOLD_HIGH: return 1'b1;
      HOLD_TOGGLE: return !log_hold;
      default: return random_ppm(hold_ppm);
    endcase
  endfunction

  always @(posedge clk_out) begin
    bit hold;
    bit next;
    clk_out_rose = 1'b1;
    clk_out_time = now_ps();
    hold = log_hold;
    if (armed && rst_n) begin
      if ($isunknown(sampled_valid)) fail("log_valid is unknown after reset");
      if (stalled && (sampled_valid !== 1'b1 || sampled_data !== stalled_data))
        fail($sformatf("held beat changed from %04h to %04h (valid %b)", stalled_data, sampled_data, sampled_valid));
      if (sampled_valid !== 1'b1 && beat_index != 0)
        fail($sformatf("log_valid fell after beat %0d of a record", beat_index - 1));
      if (sampled_valid === 1'b1 && !hold) take_beat(sampled_data);
      stalled = (sampled_valid === 1'b1) && hold;
      stalled_data = sampled_data;
    end
    next = next_hold();
    @(negedge clk_core);
    log_hold = next;
  end

  task automatic take_beat(logic [15:0] beat);
    int slot;
    if ($isunknown(beat)) fail($sformatf("log_data is unknown in beat %0d", beat_index));
    beat_record[16 * beat_index +: 16] = beat;
    if (beat_index == 6) released_count++;
    beat_index++;
    if (beat_index == 8) begin
      beat_index = 0;
      received.push_back(beat_record);
      slot = received_total % HISTORY;
      record_time[slot] = now_ps();
      record_cycle[slot] = beat_record[39:0];
      received_total++;
      scoreboard();
    end
  endtask

  // SCOREBOARD
  function automatic string record_text(logic [127:0] r);
    return $sformatf("cycle %0d addr %06h pins %06h sites %h num %0d lost %0d joined %b clr %b seq %h",
                     r[39:0], r[63:40], r[87:64], r[91:88], r[103:92], r[119:104], r[122:120], r[123], r[127:124]);
  endfunction

  function automatic void scoreboard();
    logic [127:0] got;
    record_t want;
    while (received.size() > 0 && model.expected.size() > 0) begin
      got = received.pop_front();
      want = model.expected.pop_front();
      compared++;
      if ((got & want.care) !== (want.bits & want.care))
        fail($sformatf("record %0d differs\n    got    %s\n    expect %s (care %032h, step %0d)",
                       compared - 1, record_text(got), record_text(want.bits), want.care, want.step));
    end
  endfunction

  // SITE FLAG CHECKS
  // A failing step must raise its site pins within the latency limit after the
  // capture of its words, and every high site pin needs such a step.
  function automatic bit blacked_out(longint t);
    foreach (blackout_from[i]) if (t >= blackout_from[i] && t <= blackout_to[i]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit straddles_reset(longint t);
    foreach (reset_times[i]) if (reset_times[i] >= t && reset_times[i] <= t + latency_max + 20000) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_flags_forward(longint t_capture, logic [3:0] flags, int step);
    bit found;
    if (blacked_out(t_capture) || straddles_reset(t_capture)) return;
    for (int s = 0; s < 4; s++) begin
      if (!flags[s]) continue;
      found = 1'b0;
      foreach (site_history[i]) begin
        if (site_history[i].time_ps > t_capture + latency_min && site_history[i].time_ps <= t_capture + latency_max
            && site_history[i].bits[s]) begin
          found = 1'b1;
          break;
        end
      end
      if (!found)
        fail($sformatf("site_fail[%0d] did not rise within %0d core cycles of step %0d (words captured at %0t ps)",
                       s, latency_max / core_period, step, t_capture));
    end
  endfunction

  function automatic void check_flags_reverse();
    bit found;
    while (site_checked < site_history.size() && site_history[site_checked].time_ps + 2 * core_period < feed_time) begin
      if (!blacked_out(site_history[site_checked].time_ps)) begin
        for (int s = 0; s < 4; s++) begin
          if (!site_history[site_checked].bits[s]) continue;
          found = 1'b0;
          foreach (flag_steps[i])
            if (flag_steps[i].flags[s] && flag_steps[i].time_ps >= site_history[site_checked].time_ps - latency_max
                && flag_steps[i].time_ps < site_history[site_checked].time_ps - latency_min) found = 1'b1;
          if (!found)
            fail($sformatf("site_fail[%0d] high at the clk_out edge of %0t ps without a failing step",
                           s, site_history[site_checked].time_ps));
        end
      end
      site_checked++;
    end
    while (site_checked > 0 && site_history.size() > 0
           && site_history[0].time_ps < feed_time - 2000 * core_period) begin
      void'(site_history.pop_front());
      site_checked--;
    end
    while (flag_steps.size() > 0 && site_checked < site_history.size()
           && flag_steps[0].time_ps < site_history[site_checked].time_ps - 2 * latency_max)
      void'(flag_steps.pop_front());
  endfunction

  // Worst latency from a step's earliest capture to its site pin, for steps
  // whose site had no failing step in the 40 steps before.
  longint last_flag_step [4];

  function automatic void measure_latency(longint t_capture, logic [3:0] flags, int step);
    for (int s = 0; s < 4; s++) begin
      if (!flags[s]) continue;
      if (step - last_flag_step[s] > 40 && !blacked_out(t_capture) && !straddles_reset(t_capture)) begin
        foreach (site_history[i])
          if (site_history[i].time_ps > t_capture && site_history[i].bits[s]) begin
            if (site_history[i].time_ps - t_capture > worst_latency)
              worst_latency = site_history[i].time_ps - t_capture;
            break;
          end
      end
      last_flag_step[s] = step;
    end
  endfunction

  // MODEL FEED
  task automatic apply_events(int step);
    for (int i = 0; i < feed_events.size(); i++) begin
      if (feed_events[i].step <= step) begin
        case (feed_events[i].kind)
          EVENT_LANE: begin
            feed_mode[feed_events[i].index] = int'(feed_events[i].value);
            feed_offset[feed_events[i].index] = feed_events[i].last;
          end
          EVENT_MASK: model.write_mask(feed_events[i].index, feed_events[i].value[23:0], feed_events[i].last);
          EVENT_DELAY: model.write_delay(feed_events[i].index, feed_events[i].value[6:0], feed_events[i].last);
          EVENT_CLEAR_RESULTS: model.clear_results(feed_events[i].last);
          EVENT_CLEAR_LOST: model.clear_lost(feed_events[i].last);
          EVENT_CLEAR_OVERFLOW: model.clear_overflow(feed_events[i].last);
          EVENT_CONTROL: model.write_control(feed_events[i].value[6:0]);
          default: ;
        endcase
        feed_events.delete(i);
        i--;
      end
    end
  endtask

  task automatic feed_step(int step);
    step_in_t in;
    step_out_t out;
    bit ok;
    bit any;
    longint when;
    longint t_capture;
    logic [7:0] word;
    logic [23:0] sent;
    int slot;

    apply_events(step);
    if (step < step_now() - HISTORY + 200)
      model.bench_error($sformatf("the feed fell %0d words behind, past the bench's lane history", step_now() - step));
    word = lane_word(3, step, ok, when);
    in.nibble = word[3:0];
    if (!ok) begin
      model.skip_to(step + 1);
      return;
    end
    t_capture = NEVER;
    any = 1'b0;
    in.raw = '0;
    in.raw_known = '1;
    in.joined = '0;
    in.joined_known = '1;
    for (int l = 0; l < 3; l++) begin
      case (feed_mode[l])
        LANE_IN: begin
          word = lane_word(l, step + feed_offset[l], ok, when);
          if (!ok) model.bench_error($sformatf("lane %0d is taken as joined but word %0d was not captured",
                                               l, step + feed_offset[l]));
          in.raw[8 * l +: 8] = word;
          in.joined[l] = 1'b1;
          if (!any || when < t_capture) t_capture = when;
          any = 1'b1;
        end
        LANE_UNKNOWN: begin
          in.joined_known[l] = 1'b0;
          for (int w = step - OFFSET_RANGE; w <= step + OFFSET_RANGE; w++) begin
            word = lane_word(l, w, ok, when);
            if (ok && word != 0) in.raw_known[8 * l +: 8] = '0;
          end
        end
        default: ;
      endcase
    end
    if (!any) begin
      void'(lane_word(3, step, ok, when));
      t_capture = when;
    end
    model.released = released_count;
    out = model.step(in);
    feed_time = t_capture;

    if (out.flags != 0) begin
      if (t_capture + latency_max + 10000 <= now_ps()) check_flags_forward(t_capture, out.flags, step);
      measure_latency(t_capture, out.flags, step);
      flag_steps.push_back('{t_capture, out.flags, step});
    end

    if (tester_check && out.running) begin
      slot = (((step - tester_shift) % HISTORY) + HISTORY) % HISTORY;
      sent = (pattern_tag[slot] == step - tester_shift) ? pattern_sent[slot] : '0;
      if (out.aligned != sent)
        fail($sformatf("step %0d (cycle %0d): aligned pins %06h but vector %0d failed on %06h",
                       step, out.cycle, out.aligned, step - tester_shift, sent));
    end
  endtask

  task automatic report_model();
    while (model.bench_messages.size() > 0) fail({"bench rule: ", model.bench_messages.pop_front()});
    while (model.design_messages.size() > 0) fail(model.design_messages.pop_front());
  endtask

  task automatic feed_to(int target);
    if (target > feed_limit - 1) target = feed_limit - 1;
    while (feed_active && feed_next <= target) begin
      feed_step(feed_next);
      feed_next++;
    end
    scoreboard();
    check_flags_reverse();
    report_model();
  endtask

  task automatic feeder();
    forever begin
      tick();
      feed_to(step_now() - LAG);
    end
  endtask

  // LANE STATE CHANGES
  // A change reaches the feed at the earliest step it can affect, and the
  // changes of one lane keep their order. A lane is made unknown before the
  // write that lets it join.
  int last_lane_event [3];

  task automatic lane_event(int lane, int step, int mode, int offset);
    if (mode == LANE_OUT) begin
      slip_active[lane] = 1'b0;
      slip_watching_from[lane] = FOREVER;
    end
    if (mode == LANE_IN && slip_watching_from[lane] == FOREVER)
      slip_watching_from[lane] = now_ps() + slip_cycles_ps(SLIP_SETTLE + SLIP_WINDOW + SLIP_MARGIN);
    if (step < last_lane_event[lane]) step = last_lane_event[lane];
    last_lane_event[lane] = step;
    push_event(step, EVENT_LANE, lane, mode, offset);
  endtask

  task automatic set_lane_state(int lane, int mode, int offset);
    lane_status[lane] = mode;
    lane_event(lane, step_now() - MARGIN, mode, offset);
  endtask

  // RESET
  task automatic reset_assert_body();
    int last;
    rst_n = 1'b0;
    reset_times.push_back(now_ps());
    last = step_now() - OFFSET_RANGE - 1;
    feed_to(last);
    feed_active = 1'b0;
    scoreboard();
    if (received.size() > 0) fail($sformatf("%0d records drained that the model did not log", received.size()));
    received.delete();
    model.reset();
    feed_events.delete();
    seq_script.delete();
    report_model();
  endtask

  task automatic reset_release_body();
    rst_n = 1'b1;
    released_count = 0;
    feed_next = step_now() + 1;
    feed_limit = NEVER;
    model.skip_to(feed_next);
    for (int l = 0; l < 3; l++) begin
      last_lane_event[l] = -NEVER;
      feed_mode[l] = lane_run[l] ? LANE_UNKNOWN : LANE_OUT;
      feed_offset[l] = 0;
      lane_status[l] = feed_mode[l];
      expect_dropped[l] = 1'b0;
      expect_dropped_care[l] = 1'b1;
      expect_lane_overflow[l] = 1'b0;
      expect_slipped[l] = 1'b0;
      slip_active[l] = 1'b0;
      slip_judged_from[l] = 0;
      slip_watching_from[l] = FOREVER;
    end
    for (int c = 0; c < 24; c++) delay_setting[c] = 0;
    for (int s = 0; s < 4; s++) mask_setting[s] = '0;
    expect_seq_overflow = 1'b0;
    expect_overflow_care = 1'b1;
    feed_active = 1'b1;
    armed = 1'b1;
  endtask

  // CALIBRATION
  // A fail on one channel per lane at a known word, then the first-fail cycle
  // of that pin gives the lane's word offset against the sequencer lane.
  task automatic measure_offsets_body(bit [2:0] lanes, bit clear_first);
    int channel [3];
    int word;
    int limit;
    int step;
    int offset;
    logic [31:0] first;
    bit prior_quiet;

    prior_quiet = global_quiet;
    global_quiet = 1'b1;
    if (clear_first) begin
      wait_words(longest_delay() + 30);
      reg_write(REG_COMMAND, 32'h1);
    end
    wait_words(longest_delay() + 30);
    word = step_now() + 30;
    limit = word - OFFSET_RANGE - 1;
    feed_limit = limit;
    for (int l = 0; l < 3; l++) begin
      if (!lanes[l]) continue;
      channel[l] = 8 * l + random_range(0, 7);
      force_word(l, word, 8'(1) << (channel[l] % 8));
    end
    wait_step(word + 90);
    global_quiet = prior_quiet;
    for (int l = 0; l < 3; l++) begin
      bit ok;
      longint capture;
      longint rise;
      logic [7:0] unused;
      if (!lanes[l]) continue;
      unused = lane_word(l, word, ok, capture);
      for (int s = 0; s < 4; s++)
        if (mask_setting[s][channel[l]]) begin
          rise = first_site_rise(capture, s);
          if (rise < 0) fail($sformatf("calibration fail on channel %0d raised no site flag", channel[l]));
          else note($sformatf("lane %0d calibration fail: site flag %.2f core cycles after capture",
                              l, real'(rise - capture) / real'(core_period)));
          break;
        end
      // a first fail this long after START is never at cycle 0
      reg_read(REG_PIN_FIRST_LO + channel[l], first);
      if (first == 0) begin
        fail($sformatf("calibration fail on channel %0d (lane %0d word %0d) never reached its pin result",
                       channel[l], l, word));
        offset = 0;
      end else begin
        step = step_of_start + int'(first);
        offset = word + effective_delay(channel[l]) - step;
      end
      if (offset < -OFFSET_RANGE || offset > OFFSET_RANGE) begin
        fail($sformatf("lane %0d word offset %0d is outside +/-%0d", l, offset, OFFSET_RANGE));
        offset = 0;
      end
      lane_offset[l] = offset;
      lane_status[l] = LANE_IN;
      lane_event(l, limit, LANE_IN, offset);
      for (int b = 0; b < 8; b++) channel_pipe[8 * l + b] = offset - effective_delay(8 * l + b);
    end
    feed_limit = NEVER;
  endtask

  // Tests use step coordinates: vector v fails in step v.
  task automatic zero_shift_pipes();
    tester_shift = 0;
    for (int c = 0; c < 24; c++) channel_pipe[c] = lane_offset[c / 8] - effective_delay(c);
  endtask

  task automatic write_masks(logic [23:0] m0, logic [23:0] m1, logic [23:0] m2, logic [23:0] m3);
    reg_write(REG_SITE_MASK + 0, {8'b0, m0});
    reg_write(REG_SITE_MASK + 1, {8'b0, m1});
    reg_write(REG_SITE_MASK + 2, {8'b0, m2});
    reg_write(REG_SITE_MASK + 3, {8'b0, m3});
  endtask

  // After rst_n: idle beats for the start-up rule and the alignment rows, an
  // address reload, START, then the offsets of every lane whose clock runs.
  task automatic start_session_body(logic [23:0] address);
    bit [2:0] lanes;
    global_quiet = 1'b1;
    wait_words(30);
    seq_reload(address);
    seq_start(step_of_start);
    lanes = {lane_run[2], lane_run[1], lane_run[0]};
    measure_offsets_body(lanes, 1'b0);
    zero_shift_pipes();
  endtask

  task automatic traffic(int ppm);
    fail_ppm = ppm;
    for (int l = 0; l < 3; l++) lane_source[l] = SOURCE_VECTOR;
    global_quiet = 1'b0;
  endtask

  // A burst of failing vectors on the channels of a mask, from a step ahead.
  task automatic burst(int first, int length, logic [23:0] mask);
    burst_first = first;
    burst_last = first + length - 1;
    burst_mask = mask;
  endtask

  // END OF A RUN
  task automatic drain_all(longint limit_ps);
    longint deadline;
    longint settled;
    deadline = now_ps() + limit_ps;
    settled = 0;
    while (now_ps() < deadline) begin
      wait_words(50);
      if (model.expected.size() == 0 && received.size() == 0 && feed_next >= step_now() - LAG - 2
          && beat_index == 0 && log_valid === 1'b0) begin
        if (settled == 0) settled = now_ps();
        if (now_ps() - settled > 1000000) break;
      end else begin
        settled = 0;
      end
    end
    if (model.expected.size() > 0)
      fail($sformatf("%0d logged records never came out of the drain port", model.expected.size()));
    if (received.size() > 0)
      fail($sformatf("%0d drained records that the model did not log", received.size()));
  endtask

  task automatic finish_run_body();
    logic [31:0] value;
    global_quiet = 1'b1;
    hold_mode = HOLD_LOW;
    seq_script.delete();
    burst_first = NEVER;
    drain_all(longint'(LOG_RECORDS) * 16 * core_period + 100000000);
    read_status(1'b1);
    reg_read(REG_LOST_COUNT, value);
    wait_words(LAG + 10);
    feed_to(step_now() - LAG);
    report_model();
    note($sformatf("%0d records compared, worst site flag latency %.2f core cycles",
                   compared, real'(worst_latency) / real'(core_period)));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  task automatic watchdog();
    #(watchdog_ps);
    fail($sformatf("watchdog: test %s still running at %0t ps", test_name, now_ps()));
    $display("BENCH FAIL watchdog");
    $finish;
  endtask

  task automatic error_limit();
    forever begin
      #(1000000);
      if (error_count > MAX_ERRORS) begin
        $display("BENCH FAIL %0d errors in test %s, stopped", error_count, test_name);
        $finish;
      end
    end
  endtask


  // PROCEDURES
  // Long procedures run in one process of their own and tests wait for them, so
  // that each has a single copy wherever a simulator expands tasks in place.
  localparam int PROCEDURE_START_SESSION = 0;
  localparam int PROCEDURE_MEASURE = 1;
  localparam int PROCEDURE_RESET_ASSERT = 2;
  localparam int PROCEDURE_RESET_RELEASE = 3;
  localparam int PROCEDURE_FINISH = 4;

  int procedure_which;
  bit procedure_pending;
  logic [23:0] procedure_address;
  bit [2:0] procedure_lanes;
  bit procedure_flag;
  event procedure_kick;

  task automatic procedure_server();
    forever begin
      while (!procedure_pending) @(procedure_kick);
      case (procedure_which)
        PROCEDURE_START_SESSION: start_session_body(procedure_address);
        PROCEDURE_MEASURE: measure_offsets_body(procedure_lanes, procedure_flag);
        PROCEDURE_RESET_ASSERT: reset_assert_body();
        PROCEDURE_RESET_RELEASE: reset_release_body();
        default: finish_run_body();
      endcase
      procedure_pending = 1'b0;
    end
  endtask

  task automatic run_procedure(int which);
    procedure_which = which;
    procedure_pending = 1'b1;
    -> procedure_kick;
    while (procedure_pending) tick();
  endtask

  task automatic start_session(logic [23:0] address);
    procedure_address = address;
    run_procedure(PROCEDURE_START_SESSION);
  endtask

  task automatic measure_offsets(bit [2:0] lanes, bit clear_first);
    procedure_lanes = lanes;
    procedure_flag = clear_first;
    run_procedure(PROCEDURE_MEASURE);
  endtask

  task automatic reset_assert();
    run_procedure(PROCEDURE_RESET_ASSERT);
  endtask

  task automatic reset_release();
    run_procedure(PROCEDURE_RESET_RELEASE);
  endtask

  task automatic finish_run();
    run_procedure(PROCEDURE_FINISH);
  endtask

  // SET-UP
  // Power-on reset: rst_n falls 1 ps after time 0, ahead of every clock edge, so asynchronous resets
  // act on a random start state as they do on silicon.
  initial begin
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
  end

  task automatic init_bench();
    int hash;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.696;
    hash = 0;
    for (int i = 0; i < test_name.len(); i++) hash = hash * 31 + int'(test_name[i]);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) << 20) ^ longint'(hash);
    for (int i = 0; i < 10; i++) void'(random32());

    core_period = longint'(period_ns * 1000.0);
    core_half = core_period / 2;
    core_period = 2 * core_half;
    core_phase = random_range(2, int'(core_period) - 1);
    core_enable = 1'b1;
    latency_min = 2 * core_period;
    latency_max = 12 * core_period;
    worst_latency = 0;
    error_count = 0;
    watchdog_ps = 64'd3000000000;

    clk_core = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    log_hold = 1'b0;
    clk_rx0 = 1'b0;
    clk_rx1 = 1'b0;
    clk_rx2 = 1'b0;
    clk_seq = 1'b0;
    rx0_data = '0;
    rx1_data = '0;
    rx2_data = '0;
    seq_data = '0;

    for (int l = 0; l < 4; l++) begin
      lane_phase[l] = random_range(0, 9999);
      lane_run[l] = 1'b1;
      lane_park_high[l] = 1'b0;
      for (int i = 0; i < HISTORY; i++) begin
        word_value[l][i] = '0;
        word_tag[l][i] = -1;
        capture_ps[l][i] = 0;
        captured[l][i] = 1'b0;
      end
    end
    for (int l = 0; l < 3; l++) begin
      lane_quiet[l] = 1'b0;
      lane_source[l] = SOURCE_RAW;
      raw_ppm[l] = 100000;
      lane_offset[l] = 0;
      lane_status[l] = LANE_UNKNOWN;
      last_lane_event[l] = -NEVER;
      feed_mode[l] = LANE_UNKNOWN;
      feed_offset[l] = 0;
      expect_dropped[l] = 1'b0;
      expect_dropped_care[l] = 1'b1;
      expect_lane_overflow[l] = 1'b0;
      expect_slipped[l] = 1'b0;
      slip_active[l] = 1'b0;
      slip_judged_from[l] = 0;
      slip_watching_from[l] = FOREVER;
      for (int i = 0; i < HISTORY; i++) begin
        force_value[l][i] = '0;
        force_tag[l][i] = -1;
      end
    end
    for (int i = 0; i < HISTORY; i++) begin
      pattern_value[i] = '0;
      pattern_sent[i] = '0;
      pattern_tag[i] = NEVER;
      record_time[i] = 0;
      record_cycle[i] = '0;
    end
    for (int c = 0; c < 24; c++) begin
      channel_pipe[c] = 0;
      delay_setting[c] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      last_flag_step[s] = -1000;
      mask_setting[s] = '0;
    end
    pins_held = 1'b0;
    global_quiet = 1'b0;
    fail_ppm = 0;
    burst_first = NEVER;
    burst_last = NEVER;
    burst_mask = '0;
    tester_shift = 0;
    tester_check = 1'b0;
    silent = '0;
    seq_noise_ppm = 0;
    step_of_start = 0;
    hold_mode = HOLD_LOW;
    hold_ppm = 0;
    reset_low_since = 0;
    sampled_data = '0;
    sampled_valid = 1'b0;
    sampled_site = '0;
    clk_out_rose = 1'b0;
    clk_out_time = 0;
    reset_seen = 1'b1;
    armed = 1'b0;
    stalled = 1'b0;
    stalled_data = '0;
    beat_index = 0;
    beat_record = '0;
    released_count = 0;
    received_total = 0;
    site_checked = 0;
    feed_next = 0;
    feed_limit = NEVER;
    feed_active = 1'b0;
    feed_time = 0;
    compared = 0;
    expect_seq_overflow = 1'b0;
    expect_overflow_care = 1'b1;
    procedure_which = 0;
    procedure_pending = 1'b0;
    procedure_address = '0;
    procedure_lanes = '0;
    procedure_flag = 1'b0;
    spi_issued = 0;
    spi_taken = 0;
    spi_done = 0;
    foreach (spi_results[i]) spi_results[i] = '0;
  endtask

  // Power-up: clocks run, rst_n held low for a random time past its minimum.
  task automatic power_up();
    #(RESET_MIN + random_range(0, 100000));
    reset_release();
  endtask

  initial begin
    init_bench();
    model = new();
    fork
      core_clock();
      lane_driver(0);
      lane_driver(1);
      lane_driver(2);
      lane_driver(3);
      feeder();
      spi_server();
      procedure_server();
      watchdog();
      error_limit();
    join_none
    run_test();
  end

  // TESTS
  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "traffic": test_traffic();
      "align": test_align();
      "overflow": test_overflow();
      "hold": test_hold();
      "lanes": test_lanes();
      "resets": test_resets();
      "burst": test_burst();
      "sequencer": test_sequencer();
      "latency": test_latency();
      "spi": test_spi();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  endtask

  // TEST UTILITIES
  function automatic int effective_delay(int channel);
    return (delay_setting[channel] > ALIGN_DEPTH - 1) ? ALIGN_DEPTH - 1 : delay_setting[channel];
  endfunction

  function automatic int longest_delay();
    int longest;
    longest = 0;
    for (int c = 0; c < 24; c++) if (effective_delay(c) > longest) longest = effective_delay(c);
    return longest;
  endfunction

  task automatic read_status(bit drain_settled);
    logic [31:0] value;
    reg_read(REG_STATUS, value, drain_settled ? 32'h0 : 32'h0000_4000);
  endtask

  task automatic wait_records(longint limit_ps);
    longint deadline;
    deadline = now_ps() + limit_ps;
    while (now_ps() < deadline) begin
      wait_words(50);
      if (model.expected.size() == 0 && received.size() == 0 && feed_next >= step_now() - LAG - 2) break;
    end
    if (model.expected.size() != 0) fail($sformatf("%0d records still expected", model.expected.size()));
  endtask

  // Quiet on every lane long enough that no aligned fail can meet a write.
  task automatic quiet_write(int address_word, logic [31:0] value);
    bit prior;
    prior = global_quiet;
    global_quiet = 1'b1;
    wait_words(longest_delay() + 30);
    reg_write(address_word, value);
    wait_words(40);
    global_quiet = prior;
  endtask

  function automatic int site_high_cycles(longint after, longint before_time, int site);
    int count;
    count = 0;
    foreach (site_history[i])
      if (site_history[i].time_ps > after && site_history[i].time_ps <= before_time && site_history[i].bits[site])
        count++;
    return count;
  endfunction

  function automatic longint first_site_rise(longint after, int site);
    foreach (site_history[i])
      if (site_history[i].time_ps > after && site_history[i].bits[site]) return site_history[i].time_ps;
    return -1;
  endfunction

  function automatic logic [23:0] random_mask(int ppm);
    logic [23:0] m;
    for (int c = 0; c < 24; c++) m[c] = random_ppm(ppm);
    return m;
  endfunction

  task automatic read_results();
    logic [31:0] value;
    reg_read(REG_PIN_INFO + random_range(0, 23), value);
    reg_read(REG_PIN_FIRST_LO + random_range(0, 23), value);
    case (random_range(0, 3))
      0: reg_read(REG_SITE_FIRST_LO + random_range(0, 3), value);
      1: reg_read(REG_SITE_INFO + random_range(0, 3), value);
      2: reg_read(REG_SITE_ADDR + random_range(0, 3), value);
      default: reg_read(REG_SITE_PINS + random_range(0, 3), value);
    endcase
  endtask

  task automatic read_all_results();
    logic [31:0] value;
    for (int p = 0; p < 24; p++) begin
      reg_read(REG_PIN_INFO + p, value);
      reg_read(REG_PIN_FIRST_LO + p, value);
    end
    for (int a = REG_SITE_FIRST_LO; a <= REG_SITE_PINS + 3; a++) reg_read(a, value);
  endtask

  // rst_n at its minimum length, a session, and one site that sees every channel
  task automatic restart(int site, logic [23:0] address);
    reset_assert();
    #(RESET_MIN);
    reset_release();
    start_session(address);
    reg_write(REG_SITE_MASK + site, 32'h00FF_FFFF);
  endtask

  // WORKLOAD
  task automatic test_workload();
    int first;
    int length;
    int index_first;
    int index_last;
    int count;
    longint cycle_first;
    longint cycle_last;
    real drain_cycles;
    real vector_cycles;
    logic [31:0] value;

    watchdog_ps = 64'd1000000000;
    power_up();
    start_session(24'h010000);
    write_masks(24'h00003F, 24'h000FC0, 24'h03F000, 24'hFC0000);
    hold_mode = HOLD_RANDOM;
    hold_ppm = 100000;
    seq_noise_ppm = 2000;
    traffic(2000);

    // pattern loops with a reload each
    for (int loop = 0; loop < 3; loop++) begin
      seq_reload(24'h010000 + 24'(loop) * 24'h001000);
      wait_words(400);
      read_status(1'b0);
      read_results();
    end

    // all-fail burst shorter than the FIFO
    hold_mode = HOLD_LOW;
    fail_ppm = 0;
    wait_records(64'd100000000);
    first = step_now() + 200;
    length = 600;
    burst(first, length, 24'hFFFFFF);
    wait_step(first + length + 100);
    fail_ppm = 100;
    wait_records(64'd300000000);
    reg_read(REG_LOST_COUNT, value);
    if (value != 0) fail($sformatf("burst shorter than the FIFO lost %0d records", value));

    cycle_first = first - step_of_start;
    cycle_last = cycle_first + length - 1;
    count = 0;
    index_first = -1;
    index_last = -1;
    for (int i = 0; i < received_total && i < HISTORY; i++) begin
      int slot;
      slot = (received_total - 1 - i) % HISTORY;
      if (record_cycle[slot] >= cycle_first && record_cycle[slot] <= cycle_last) begin
        count++;
        if (index_last < 0) index_last = received_total - 1 - i;
        index_first = received_total - 1 - i;
      end
    end
    if (count < 400) begin
      fail($sformatf("only %0d records of the throughput burst were drained", count));
    end else begin
      vector_cycles = real'(length) / real'(count);
      $display("FIGURE vector_cycles_per_record %.3f", vector_cycles);
      if (vector_cycles > 1.0) fail($sformatf("vector_cycles_per_record %.3f is over 1.0", vector_cycles));
      index_first = index_first + 100;
      index_last = index_last - 100;
      drain_cycles = real'(record_time[index_last % HISTORY] - record_time[index_first % HISTORY])
                     / real'(core_period) / real'(index_last - index_first);
      $display("FIGURE drain_cycles_per_record %.3f", drain_cycles);
      if (drain_cycles > 16.01) fail($sformatf("drain_cycles_per_record %.3f is over 16", drain_cycles));
    end

    // more traffic with the controller reading results
    hold_mode = HOLD_RANDOM;
    hold_ppm = 150000;
    fail_ppm = 2000;
    for (int loop = 0; loop < 2; loop++) begin
      seq_reload(24'h020000 + 24'(loop));
      wait_words(400);
      read_results();
    end
    finish_run();
  endtask

  // TRAFFIC
  // Each channel has a pipeline of its own on the tester side. Calibration sends
  // one known failing vector on every channel, reads each pin's first-fail cycle
  // and sets the delays that bring every channel to the sequencer's step of that
  // vector.
  task automatic full_calibration(int shift);
    int vector;
    int limit;
    int lowest;
    int target;
    int offset;
    int lane_seen [3];
    int reference [3];
    int delay_value [24];
    logic [31:0] first;
    logic [31:0] word;

    tester_shift = shift;
    for (int l = 0; l < 3; l++) begin
      reference[l] = 8 * l;
      while (silent[reference[l]]) reference[l]++;
    end
    global_quiet = 1'b1;
    wait_words(30);
    vector = step_now() + 40;
    lowest = NEVER;
    for (int c = 0; c < 24; c++) if (channel_pipe[c] < lowest) lowest = channel_pipe[c];
    limit = vector + lowest - OFFSET_RANGE - 1;
    feed_limit = limit;
    for (int c = 0; c < 24; c++)
      if (!silent[c]) force_word(c / 8, vector + channel_pipe[c], 8'(1) << (c % 8));
    wait_step(vector + 60 + 100);
    target = vector + shift - step_of_start;

    // one pin of each lane gives its word offset, so the feed can go on
    for (int l = 0; l < 3; l++) begin
      reg_read(REG_PIN_FIRST_LO + reference[l], first);
      if (first == 0) fail($sformatf("calibration vector never reached pin %0d", reference[l]));
      offset = vector + channel_pipe[reference[l]] - (step_of_start + int'(first));
      if (offset < -OFFSET_RANGE || offset > OFFSET_RANGE) begin
        fail($sformatf("lane %0d word offset %0d is outside +/-%0d", l, offset, OFFSET_RANGE));
        offset = 0;
      end
      lane_seen[l] = offset;
      lane_offset[l] = offset;
      lane_status[l] = LANE_IN;
      lane_event(l, limit, LANE_IN, offset);
      delay_value[reference[l]] = target - int'(first);
    end
    feed_limit = NEVER;

    // every other pin's first-fail cycle sets its delay
    for (int c = 0; c < 24; c++) begin
      if (silent[c]) delay_value[c] = 0;
      else if (c != reference[c / 8]) begin
        reg_read(REG_PIN_FIRST_LO + c, first);
        delay_value[c] = target - int'(first);
        offset = vector + channel_pipe[c] - (step_of_start + int'(first));
        if (offset != lane_seen[c / 8])
          fail($sformatf("pins of lane %0d disagree on its word offset (%0d, %0d)", c / 8, lane_seen[c / 8], offset));
      end
      if (delay_value[c] < 0 || delay_value[c] > ALIGN_DEPTH - 1) begin
        fail($sformatf("channel %0d needs delay %0d", c, delay_value[c]));
        delay_value[c] = 0;
      end
    end
    for (int k = 0; k < 6; k++) begin
      word = '0;
      for (int j = 0; j < 4; j++) word[8 * j +: 7] = 7'(delay_value[4 * k + j]);
      reg_write(REG_DELAY + k, word);
    end
    wait_words(ALIGN_DEPTH + 10);
  endtask

  task automatic test_traffic();
    logic [31:0] value;
    int first;
    watchdog_ps = 64'd1000000000;
    power_up();
    global_quiet = 1'b1;
    wait_words(30);
    seq_reload(24'(random32()));
    seq_start(step_of_start);
    for (int c = 0; c < 24; c++) channel_pipe[c] = random_range(0, 40);

    // one pin of each lane never fails, the lowest in odd seeds and the highest in even ones
    silent = (seed % 2 == 1) ? 24'h010101 : 24'h808080;
    full_calibration(50);
    for (int l = 0; l < 3; l++) lane_source[l] = SOURCE_VECTOR;

    // results from here on come from traffic alone
    quiet_write(REG_COMMAND, 32'h1);
    write_masks(random_mask(400000), random_mask(300000), random_mask(300000), random_mask(500000));
    tester_check = 1'b1;
    hold_mode = HOLD_RANDOM;
    hold_ppm = 100000;
    seq_noise_ppm = 5000;

    // one vector failing everywhere shows the calibration end to end
    first = step_now() + 100;
    force_vector(first - tester_shift, 24'hFFFFFF);
    traffic(random_range(1000, 4000));
    wait_step(first + 50);

    for (int phase = 0; phase < 3; phase++) begin
      wait_words(random_range(400, 900));
      case (phase)
        0: begin
          burst(step_now() + 100, random_range(50, 300), random_mask(600000));
          seq_reload(24'(random32()));
        end
        1: begin
          seq_send(CODE_STOP);
          wait_words(random_range(50, 300));
          seq_send(CODE_START);
        end
        default: read_results();
      endcase
      fail_ppm = random_range(500, 4000);
    end
    read_all_results();
    reg_read(REG_DELAY + random_range(0, 5), value);
    finish_run();
  endtask

  // ALIGN
  // Settings of 24 consecutive delays each cover every delay from 0 to
  // ALIGN_DEPTH-1 and values past it, which act as ALIGN_DEPTH-1.
  task automatic test_align();
    logic [31:0] word;
    logic [31:0] value;
    int setting [24];
    watchdog_ps = 64'd1000000000;
    power_up();
    start_session(24'h000000);
    write_masks(24'h111111, 24'h222222, 24'h444444, 24'h888888);
    for (int config_index = 0; config_index <= ALIGN_DEPTH / 24; config_index++) begin
      global_quiet = 1'b1;
      tester_check = 1'b0;
      wait_words(ALIGN_DEPTH + 30);
      for (int c = 0; c < 24; c++) setting[c] = 24 * config_index + ((c * 7 + config_index) % 24);
      if (config_index == ALIGN_DEPTH / 24) setting[random_range(0, 23)] = random_range(24 * config_index + 24, 127);
      for (int k = 0; k < 6; k++) begin
        word = '0;
        for (int j = 0; j < 4; j++) word[8 * j +: 7] = 7'(setting[4 * k + j]);
        reg_write(REG_DELAY + k, word);
      end
      wait_words(ALIGN_DEPTH + 10);
      zero_shift_pipes();
      tester_check = 1'b1;
      force_vector(step_now() + 100, 24'hFFFFFF);
      burst(step_now() + 400, 5, 24'hFFFFFF);
      traffic(2000);
      wait_words(1500);
      reg_read(REG_DELAY + random_range(0, 5), value);
      reg_read(REG_PIN_FIRST_LO + 8 * (config_index % 3) + random_range(0, 7), value);
    end
    finish_run();
  endtask

  // OVERFLOW
  task automatic fill_fifo(int records, int extra);
    int first;
    first = step_now() + 100;
    burst(first, records + extra, 24'hFFFFFF);
    wait_step(first + records + extra + 80);
    burst_first = NEVER;
    burst_last = NEVER;
  endtask

  task automatic test_overflow();
    logic [31:0] value;
    int extra;
    watchdog_ps = 64'd1000000000;
    power_up();
    start_session(24'h400000);
    write_masks(24'hFFFFFF, random_mask(500000), 24'h000000, random_mask(200000));
    hold_mode = HOLD_HIGH;
    wait_words(100);
    traffic(0);

    // fill to full with the drain held
    extra = random_range(20, 60);
    fill_fifo(LOG_RECORDS, extra);
    read_status(1'b1);
    reg_read(REG_LOG_LEVEL, value);
    reg_read(REG_LOST_COUNT, value);
    if (value != extra - 2)
      fail($sformatf("lost count %0d after %0d failing steps past 2,048 with the drain held", value, extra));

    // clearing the flag while still full loses the next one again
    quiet_write(REG_STATUS, 32'h1 << ST_LOG_OVERFLOW);
    read_status(1'b1);
    force_vector(step_now() + 100, 24'h000001);
    wait_words(200);
    read_status(1'b1);
    reg_read(REG_LOST_COUNT, value);

    // drain, then clear and resume
    hold_mode = HOLD_LOW;
    wait_records(longint'(LOG_RECORDS) * 16 * core_period + 20000000);
    wait_words(100);
    read_status(1'b1);
    reg_read(REG_LOG_LEVEL, value);
    quiet_write(REG_STATUS, 32'h1 << ST_LOG_OVERFLOW);
    for (int i = 0; i < 5; i++) force_vector(step_now() + 100 + 37 * i, 24'(1) << random_range(0, 23));
    wait_words(300);
    quiet_write(REG_COMMAND, 32'h2);
    reg_read(REG_LOST_COUNT, value);
    for (int i = 0; i < 3; i++) force_vector(step_now() + 100 + 41 * i, 24'hFFFFFF);
    wait_words(300);
    finish_run();
  endtask

  // HOLD
  task automatic test_hold();
    watchdog_ps = 64'd1000000000;
    power_up();
    start_session(24'h000010);
    write_masks(24'h0000FF, 24'h00FF00, 24'hFF0000, 24'h842108);
    traffic(800);

    hold_mode = HOLD_TOGGLE;
    wait_words(1600);
    hold_mode = HOLD_RANDOM;
    hold_ppm = 500000;
    wait_words(1600);
    hold_ppm = 850000;
    wait_words(1000);
    hold_mode = HOLD_TOGGLE;
    burst(step_now() + 100, 150, 24'hFFFFFF);
    wait_words(2000);
    hold_mode = HOLD_HIGH;
    wait_words(600);
    hold_mode = HOLD_RANDOM;
    hold_ppm = 300000;
    wait_words(1000);
    finish_run();
  endtask

  // BURST
  task automatic test_burst();
    int gaps [8];
    int first;
    int gap;
    logic [31:0] value;
    watchdog_ps = 64'd1000000000;
    gaps = '{1, 3, 6, 10, 15, 21, 28, 35};
    power_up();
    start_session(24'h000200);
    reg_write(REG_SITE_MASK, 32'h00FF_FFFF);
    traffic(0);
    hold_mode = HOLD_LOW;

    // an isolated fail, then 2,047 failing vectors 0 to 40 core cycles later
    for (int i = 0; i < 3; i++) begin
      if (i > 0) begin
        restart(0, 24'h000200 + 24'(i));
        traffic(0);
      end
      gap = gaps[3 * i + (seed % 3)];
      first = step_now() + 100;
      force_vector(first, 24'(1) << random_range(0, 23));
      burst(first + gap, LOG_RECORDS - 1, 24'hFFFFFF);
      wait_step(first + LOG_RECORDS + 60);
      reg_read(REG_LOST_COUNT, value);
      if (value != 0) fail($sformatf("burst %0d vectors after an isolated fail lost %0d records", gap, value));
      read_status(1'b0);
    end

    // held drain: ten fail, twenty pass, 2,038 fail, and all are kept. The drain
    // holds two records outside the banks, so two more are kept and the third lost.
    restart(0, 24'h000280);
    traffic(0);
    hold_mode = HOLD_HIGH;
    wait_words(100);
    first = step_now() + 100;
    burst(first, 10, 24'hFFFFFF);
    wait_step(first + 20);
    burst(first + 30, 2038, 24'hFFFFFF);
    wait_step(first + 30 + 2038 + 20);
    reg_read(REG_LOG_LEVEL, value);
    if (value != LOG_RECORDS - 2) fail($sformatf("log level %0d with 2,048 records kept", value));
    reg_read(REG_LOST_COUNT, value);
    if (value != 0) fail($sformatf("lost count %0d with 2,048 records kept", value));
    for (int i = 0; i < 3; i++) force_vector(step_now() + 60 + 20 * i, 24'h800000);
    wait_words(150);
    reg_read(REG_LOG_LEVEL, value);
    if (value != LOG_RECORDS) fail($sformatf("log level %0d with 2,050 records kept", value));
    reg_read(REG_LOST_COUNT, value);
    if (value != 1) fail($sformatf("lost count %0d after the 2,051st failing step", value));
    read_status(1'b1);

    // the held records are not drained here: the overflow run drains a full FIFO
    reset_assert();
    #(RESET_MIN);
    reset_release();
    hold_mode = HOLD_LOW;
    wait_words(100);
    finish_run();
  endtask

  // SEQUENCER
  task automatic anti_sync_pattern(int repeats);
    for (int r = 0; r < repeats; r++) begin
      for (int i = 0; i < 6; i++) seq_send(CODE_IDLE);
      case (r % 5)
        0: seq_send(CODE_START);
        1: seq_send(CODE_RELOAD);
        2: seq_send(4'h9);
        3: seq_send(CODE_STOP);
        default: seq_send(4'hF);
      endcase
      seq_send(CODE_IDLE);
      seq_send(CODE_IDLE);
      seq_send(CODE_START);
    end
  endtask

  task automatic test_sequencer();
    logic [31:0] value;
    bit ok;
    longint when;
    int reload_word;
    int release_word;
    int base;
    int first;
    logic [23:0] addresses [6];
    watchdog_ps = 64'd1000000000;
    power_up();

    // rst_n released in the middle of a reload's address beats
    for (int r = 0; r < 100; r++) begin
      seq_send(CODE_RELOAD);
      seq_send(4'h1);
      seq_send(4'h2);
      seq_send(4'h3);
      seq_send(4'h1);
      seq_send(4'h2);
      seq_send(4'h3);
    end
    wait_words(40);
    reload_word = -1;
    base = step_now();
    for (int w = base; w > base - 14; w--)
      if (lane_word(3, w, ok, when) == {4'b0, CODE_RELOAD} && lane_word(3, w + 1, ok, when) == 8'h1) begin
        reload_word = w;
        break;
      end
    if (reload_word < 0) fail("bench could not find its reload pattern");
    release_word = reload_word + 7 * 40 + 2;
    wait_until(lane_phase[3] + longint'(release_word - 30) * LANE_PERIOD);
    begin
      logic [3:0] kept [$];
      kept = seq_script;
      reset_assert();
      seq_script = kept;
    end
    wait_until(lane_phase[3] + longint'(release_word) * LANE_PERIOD);
    reset_release();
    lane_source[0] = SOURCE_RAW;
    lane_source[1] = SOURCE_RAW;
    lane_source[2] = SOURCE_RAW;
    global_quiet = 1'b0;
    wait_words(200);
    seq_script.delete();
    anti_sync_pattern(120);
    write_masks(24'hFFFFFF, 24'hFFFFFF, 24'h000000, 24'h000000);
    read_status(1'b1);
    seq_flush();

    // seven idle beats, then commands are obeyed
    start_session(24'h123456);
    traffic(0);
    addresses = '{24'hABCDEF, 24'h000000, 24'h333333, 24'h121212, 24'hFFFFFE, 24'h0F0F0F};
    for (int i = 0; i < 6; i++) begin
      first = step_now() + 80;
      burst(first, 40, 24'h00FFFF);
      wait_step(first + 5 + i);
      seq_reload(addresses[i]);
      if (i == 3) seq_reload(24'h654321);
      if (i == 4) seq_send(CODE_START);
      wait_step(first + 60);
      wait_words(200);
    end

    // START and STOP, reserved codes
    first = step_now() + 80;
    burst(first, 200, 24'h0000FF);
    wait_step(first + 10);
    for (int code = 4; code < 16; code++) seq_send(4'(code));
    seq_send(CODE_STOP);
    seq_send(CODE_IDLE);
    seq_send(CODE_STOP);
    seq_send(CODE_RELOAD);
    for (int i = 0; i < 6; i++) seq_send(CODE_START);
    for (int i = 0; i < 5; i++) seq_send(CODE_IDLE);
    seq_send(CODE_START);
    for (int i = 0; i < 9; i++) seq_send(CODE_IDLE);
    seq_send(CODE_START);
    seq_send(CODE_STOP);
    seq_send(CODE_START);
    seq_send(CODE_START);
    wait_step(first + 220);
    read_status(1'b0);
    seq_send(CODE_STOP);
    wait_words(100);
    read_status(1'b0);
    burst(step_now() + 80, 30, 24'hFFFFFF);
    wait_words(200);
    seq_send(CODE_START);
    burst(step_now() + 80, 30, 24'hFFFFFF);
    wait_words(300);

    // a reserved code breaks the idle run of the start-up rule
    reset_assert();
    for (int r = 0; r < 150; r++) begin
      seq_send(4'h4 + 4'(r % 12));
      for (int i = 0; i < 6; i++) seq_send(CODE_IDLE);
      seq_send(CODE_START);
    end
    #(RESET_MIN);
    reset_release();
    wait_words(100);
    lane_source[0] = SOURCE_RAW;
    lane_source[1] = SOURCE_RAW;
    lane_source[2] = SOURCE_RAW;
    global_quiet = 1'b0;
    reg_write(REG_SITE_MASK, 32'h00FF_FFFF);
    read_status(1'b1);
    seq_flush();
    start_session(24'h000001);
    traffic(3000);
    wait_words(800);
    read_status(1'b0);
    finish_run();
  endtask

  // LATENCY
  // Zero alignment, one site that sees every channel, isolated fails at
  // random points of the lane and core clock phases.
  task automatic test_latency();
    longint worst;
    longint capture;
    longint rise;
    int vector;
    int channel;
    int site;
    bit ok;
    logic [7:0] unused;
    watchdog_ps = 64'd1000000000;
    worst = 0;
    power_up();
    for (int config_index = 0; config_index < 4; config_index++) begin
      site = config_index;
      if (config_index > 0) begin
        reset_assert();
        for (int l = 0; l < 4; l++) lane_phase[l] = random_range(0, 9999);
        #(RESET_MIN);
        reset_release();
      end
      start_session(24'h000300);
      reg_write(REG_SITE_MASK + site, 32'h00FF_FFFF);
      traffic(0);
      for (int i = 0; i < 16; i++) begin
        channel = random_range(0, 23);
        vector = step_now() + 40;
        force_vector(vector, 24'(1) << channel);
        wait_step(vector + 30);
        unused = lane_word(channel / 8, vector + channel_pipe[channel], ok, capture);
        rise = first_site_rise(capture, site);
        if (!ok || rise < 0) begin
          fail($sformatf("no site flag for the fail on channel %0d at vector %0d", channel, vector));
        end else begin
          if (rise - capture > worst) worst = rise - capture;
          if (rise - capture > latency_max)
            fail($sformatf("site flag latency %.2f core cycles on channel %0d",
                           real'(rise - capture) / real'(core_period), channel));
          if (site_high_cycles(capture, capture + 30 * core_period, site) != 1)
            fail($sformatf("one failing step held site_fail[%0d] high for %0d clk_out cycles", site,
                           site_high_cycles(capture, capture + 30 * core_period, site)));
        end
        wait_words(random_range(0, 7));
      end
    end
    $display("FIGURE site_flag_latency_cycles %.2f", real'(worst) / real'(core_period));
    finish_run();
  endtask

  // LANES
  task automatic settle_lane_quiet(int lane);
    lane_quiet[lane] = 1'b1;
    wait_words(longest_delay() + 30);
    set_lane_state(lane, LANE_UNKNOWN, 0);
  endtask

  task automatic rejoin(int lane, string what);
    longint previous;
    wait_words(100);
    lane_status[lane] = LANE_IN;
    measure_offsets(3'b1 << lane, 1'b1);
    lane_quiet[lane] = 1'b0;
    previous = worst_latency;
    worst_latency = 0;
    wait_words(200);
    note($sformatf("lane %0d after %s: worst site flag latency %.2f core cycles", lane, what,
                   real'(worst_latency) / real'(core_period)));
    if (previous > worst_latency) worst_latency = previous;
  endtask

  task automatic lane_leave(int lane, logic [2:0] enable, logic [2:0] lane_reset);
    write_control(enable, lane_reset);
    lane_event(lane, step_now(), LANE_OUT, 0);
    lane_status[lane] = LANE_OUT;
  endtask

  // A lane that joins in the step that drops another. Lane 1 runs on lane 2's clock, so it joins with
  // the newest entry that lane 2 held in the cycle before. Lane 2 holds four entries only in a cycle
  // that steps, because the empty lane 0 is dropped in that cycle and no longer holds the step back,
  // so lane 1 leads lane 2 by two words at most.
  task automatic join_at_drop();
    int lead;

    for (int l = 0; l < 3; l++) lane_quiet[l] = 1'b1;
    wait_words(longest_delay() + 30);
    for (int l = 0; l < 3; l++) set_lane_state(l, LANE_UNKNOWN, 0);

    // lanes 1 and 2 on one clock, just ahead of the sequencer lane
    write_control(3'b001, 3'b000);
    lane_run[1] = 1'b0;
    lane_run[2] = 1'b0;
    wait_words(20);
    lane_phase[2] = (lane_phase[3] + LANE_PERIOD - 1000) % LANE_PERIOD;
    lane_phase[1] = lane_phase[2];
    lane_run[2] = 1'b1;
    wait_words(30);

    // Lane 1 is enabled with its clock stopped, so it waits without joining.
    write_control(3'b111, 3'b000);
    wait_words(100);

    // lane 0 stops as lane 1 starts
    expect_dropped_care[0] = 1'b0;
    lane_run[0] = 1'b0;
    lane_run[1] = 1'b1;
    wait_words(100);
    lane_event(0, step_now() - 50, LANE_OUT, 0);
    lane_status[0] = LANE_OUT;
    expect_dropped[0] = 1'b1;
    expect_dropped_care[0] = 1'b1;
    lane_run[0] = 1'b1;
    read_status(1'b0);

    measure_offsets(3'b110, 1'b1);
    lead = lane_offset[1] - lane_offset[2];
    note($sformatf("lane 1 joined as lane 0 was dropped and leads lane 2 by %0d words", lead));
    if (lead > 2) fail($sformatf("lane 1 leads lane 2 by %0d words after joining as lane 0 was dropped", lead));

    // lane 0 back
    reg_write(REG_STATUS, 32'h1 << 4);
    write_control(3'b111, 3'b001);
    set_lane_state(0, LANE_UNKNOWN, 0);
    write_control(3'b111, 3'b000);
    lane_quiet[1] = 1'b0;
    lane_quiet[2] = 1'b0;
    rejoin(0, "drop at a join");
  endtask

  task automatic test_lanes();
    logic [31:0] value;
    int l;
    watchdog_ps = 64'd1000000000;
    power_up();
    start_session(24'h000400);
    write_masks(24'h111111, 24'h222222, 24'h444444, 24'h888888);
    hold_mode = HOLD_RANDOM;
    hold_ppm = 50000;
    traffic(1500);
    wait_words(300);

    for (l = 0; l < 3; l++) begin
      // soft reset
      settle_lane_quiet(l);
      lane_leave(l, 3'b111, 3'b1 << l);
      set_lane_state(l, LANE_UNKNOWN, 0);
      write_control(3'b111, 3'b000);
      rejoin(l, "soft reset");

      // disable and enable
      settle_lane_quiet(l);
      lane_leave(l, 3'b111 & ~(3'b1 << l), 3'b000);
      if (l == seed % 3) read_status(1'b0);
      set_lane_state(l, LANE_UNKNOWN, 0);
      write_control(3'b111, 3'b000);
      rejoin(l, "disable");
    end

    // A stopped clock drops the lane until its reset is pulsed. The drop comes a few cycles after the
    // stop, far too soon for a window sum to move by half a window, so lane_slipped stays clear.
    l = seed % 3;
    settle_lane_quiet(l);
    blackout_from.push_back(now_ps());
    blackout_to.push_back(now_ps() + 1000000);
    expect_dropped_care[l] = 1'b0;
    lane_run[l] = 1'b0;
    wait_words(100);
    lane_event(l, step_now() - 50, LANE_OUT, 0);
    lane_status[l] = LANE_OUT;
    expect_dropped[l] = 1'b1;
    expect_dropped_care[l] = 1'b1;
    lane_run[l] = 1'b1;
    read_status(1'b0);
    reg_write(REG_STATUS, 32'h1 << (4 + l));
    read_status(1'b0);
    write_control(3'b111, 3'b1 << l);
    set_lane_state(l, LANE_UNKNOWN, 0);
    write_control(3'b111, 3'b000);
    rejoin(l, "drop");

    // joins swept over the lane's phase against the sequencer lane: the
    // joining lane must stay joined
    for (int i = 0; i < 4; i++) begin
      l = (i + seed) % 3;
      settle_lane_quiet(l);
      lane_leave(l, 3'b111 & ~(3'b1 << l), 3'b000);
      lane_run[l] = 1'b0;
      wait_words(20);
      lane_phase[l] = (lane_phase[3] + longint'(i) * LANE_PERIOD / 4 + random_range(0, 2500)) % LANE_PERIOD;
      lane_run[l] = 1'b1;
      wait_words(30);
      #(random_range(0, 10000));
      set_lane_state(l, LANE_UNKNOWN, 0);
      write_control(3'b111, 3'b000);
      wait_words(100);
      lane_status[l] = LANE_IN;
      read_status(1'b0);
    end
    for (l = 0; l < 3; l++) lane_quiet[l] = 1'b0;
    measure_offsets(3'b111, 1'b1);
    wait_words(200);

    join_at_drop();

    // lane clocks that start after rst_n, one at a time in mid-traffic
    reset_assert();
    for (l = 0; l < 3; l++) lane_run[l] = 1'b0;
    #(RESET_MIN);
    reset_release();
    start_session(24'h000500);
    reg_write(REG_SITE_MASK + seed % 4, 32'h00FF_FFFF);
    for (l = 0; l < 3; l++) lane_quiet[l] = 1'b1;
    traffic(1500);
    for (l = 0; l < 3; l++) begin
      wait_words(200);
      read_status(1'b0);
      lane_phase[l] = random_range(0, 9999);
      lane_run[l] = 1'b1;
      set_lane_state(l, LANE_UNKNOWN, 0);
      rejoin(l, "late clock start");
    end

    slips();
    finish_run();
  endtask

  // SLIPS
  // Stops a lane clock for whole cycles from the rising edge of word first, so that words first
  // to first+cycles-1 are never captured. The capture before the pause is written at the first
  // rising edge after it.
  task automatic stop_clock(int lane, int first, int cycles);
    wait_until(lane_phase[lane] + longint'(first) * LANE_PERIOD - LANE_HALF / 2);
    lane_run[lane] = 1'b0;
    wait_until(lane_phase[lane] + longint'(first + cycles - 1) * LANE_PERIOD + LANE_HALF / 2);
    lane_run[lane] = 1'b1;
  endtask

  // Reset, rejoin and calibrate the given lanes, then clear their slip flags, which must stay clear.
  task automatic recalibrate(bit [2:0] lanes);
    for (int l = 0; l < 3; l++) if (lanes[l]) settle_lane_quiet(l);
    write_control(3'b111, lanes);
    for (int l = 0; l < 3; l++)
      if (lanes[l]) begin
        lane_event(l, step_now(), LANE_OUT, 0);
        lane_status[l] = LANE_OUT;
        set_lane_state(l, LANE_UNKNOWN, 0);
      end
    write_control(3'b111, 3'b000);
    wait_words(100);
    for (int l = 0; l < 3; l++) if (lanes[l]) lane_status[l] = LANE_IN;
    measure_offsets(lanes, 1'b1);
    for (int l = 0; l < 3; l++) if (lanes[l]) lane_quiet[l] = 1'b0;
    wait_words(100);
    blackout_to[blackout_to.size() - 1] = now_ps();
    reg_write(REG_STATUS, {13'b0, lanes, 16'b0});
    read_status(1'b0);
    wait_words(300);
    read_status(1'b0);
  endtask

  // Waits until the slip bits of the given lanes are judged again.
  task automatic wait_slip_judged(bit [2:0] lanes);
    for (int l = 0; l < 3; l++) if (lanes[l] && slip_judged_from[l] != FOREVER) wait_until(slip_judged_from[l]);
    tick();
  endtask

  function automatic longint phase_near_sequencer(int offset);
    return (lane_phase[3] + longint'(offset) + LANE_PERIOD) % LANE_PERIOD;
  endfunction

  // Pauses of clk_seq leave every compare lane that many words ahead, and a pause of one compare
  // lane's clock leaves that lane one word behind. One compare lane's clock rises within 100 ps of
  // clk_seq's and another within 500 ps, and neither may be flagged without a slip. Site flag
  // latency is not judged while lanes have slipped. A pause of ten words leaves the compare FIFOs
  // short of full.
  task automatic slips();
    int pauses [3];
    int first;
    int near;
    int l;
    logic [31:0] value;
    pauses = '{1, 4, 10};
    reset_assert();
    near = random_range(0, 2);
    lane_phase[near] = phase_near_sequencer(random_range(-100, 100));
    lane_phase[(near + 1) % 3] = phase_near_sequencer((random_range(0, 1) ? 1 : -1) * random_range(100, 500));
    lane_phase[(near + 2) % 3] = random_range(0, 9999);
    for (int n = 0; n < 3; n++)
      note($sformatf("lane %0d rises %0d ps from clk_seq", n,
                     ((lane_phase[n] - lane_phase[3] + LANE_HALF) % LANE_PERIOD + LANE_PERIOD) % LANE_PERIOD - LANE_HALF));
    #(RESET_MIN);
    reset_release();
    start_session(24'h000A00);
    write_masks(24'h0000FF, 24'h00FF00, 24'hFF0000, 24'h924924);
    traffic(1500);
    wait_words(300);
    read_status(1'b0);
    note($sformatf("no slip flag over the %0d windows since lane %0d took its reference",
                   (now_ps() - slip_watching_from[near]) / slip_cycles_ps(SLIP_WINDOW), near));

    foreach (pauses[p]) begin
      blackout_from.push_back(now_ps());
      blackout_to.push_back(FOREVER);
      first = step_now() + 3;
      for (int n = 0; n < 3; n++) begin
        lane_offset[n] = lane_offset[n] - pauses[p];
        lane_event(n, first, LANE_IN, lane_offset[n]);
      end
      stop_clock(3, first, pauses[p]);
      for (int n = 0; n < 3; n++) note_slip(n);

      // cycle numbers skip the sequencer words that were never captured
      step_of_start = step_of_start + pauses[p];
      read_results();
      wait_slip_judged(3'b111);
      read_status(1'b0);

      // A clear does not last while the lanes stay joined, since the next window end sets the bits again.
      reg_write(REG_STATUS, 32'h7 << ST_LANE_SLIPPED);
      wait_slip_judged(3'b111);
      read_status(1'b0);
      recalibrate(3'b111);
    end

    // Twelve words overflow a compare FIFO at most phases. How full a FIFO is on its lane side is
    // not seen at the ports, so either outcome is taken for each lane, with the lanes quiet.
    for (int n = 0; n < 3; n++) settle_lane_quiet(n);
    blackout_from.push_back(now_ps());
    blackout_to.push_back(FOREVER);
    stop_clock(3, step_now() + 3, 12);
    step_of_start = step_of_start + 12;
    for (int n = 0; n < 3; n++) note_slip(n);
    wait_slip_judged(3'b111);
    reg_peek(REG_STATUS, value);
    for (int n = 0; n < 3; n++) begin
      case ({value[n], value[4 + n], value[8 + n]})
        3'b100: if (value[ST_LANE_SLIPPED + n] !== 1'b1)
          fail($sformatf("STATUS %08h after a 12-word clk_seq pause: lane %0d stayed joined but is not slipped",
                         value, n));
        3'b011: begin
          expect_slipped[n] = value[ST_LANE_SLIPPED + n];
          slip_active[n] = 1'b0;
        end
        default: fail($sformatf("STATUS %08h after a 12-word clk_seq pause: lane %0d must be joined or else dropped with an overflow",
                                value, n));
      endcase
      expect_dropped[n] = value[4 + n];
      expect_lane_overflow[n] = value[8 + n];
    end
    read_status(1'b0);
    reg_write(REG_STATUS, 32'h0000_0770);
    recalibrate(3'b111);

    // one compare lane
    l = random_range(0, 2);
    blackout_from.push_back(now_ps());
    blackout_to.push_back(FOREVER);
    first = word_at(l, now_ps()) + 3;
    lane_event(l, first - lane_offset[l], LANE_IN, lane_offset[l] + 1);
    lane_offset[l] = lane_offset[l] + 1;
    stop_clock(l, first, 1);
    note_slip(l);
    read_results();
    wait_slip_judged(3'b1 << l);
    read_status(1'b0);
    recalibrate(3'b1 << l);
    read_results();
  endtask

  // RESETS
  // A frame that starts in the first core cycle after a reset ends: the design
  // either takes it whole or ignores it whole.
  task automatic first_cycle_access();
    logic [31:0] value;
    @(posedge clk_core);
    #(100);
    reg_peek(REG_ID, value);
    if (value != CHIP_ID && value != 0)
      fail($sformatf("read of ID in the first cycle after reset gave %08h", value));
    note($sformatf("read in the first cycle after rst_n: %s", value == CHIP_ID ? "taken" : "ignored"));
    reg_read(REG_ID, value);
  endtask

  // TEST MODE
  // test_mode changes only while clk_core is stopped. clk_core is then the clock of every lane, so
  // the bench drives the lane pins from it, and the drain receiver's checks, which assume clk_div,
  // rest. Every clock gate is open, so every delay row loads at every edge and a channel with any
  // delay above 0 gives the bit of the step before. Each failing word is then counted exactly once.
  // The fail counts are taken to their limit here, where a step comes in every core cycle and no
  // lane clock runs, because that is several times faster to simulate than in func mode.
  localparam int TEST_FAILS = 120;
  localparam int SATURATING_FAILS = 65600;

  task automatic set_test_pins(logic [3:0] nibble, logic [7:0] bits);
    @(posedge clk_core);
    #(core_half / 2);
    seq_data = nibble;
    rx0_data = bits;
    rx1_data = bits;
    rx2_data = bits;
  endtask

  task automatic switch_test_mode(logic value);
    core_enable = 1'b0;
    #(2 * core_period);
    test_mode = value;
    core_enable = 1'b1;
  endtask

  task automatic test_mode_capture();
    logic [31:0] value;
    logic [31:0] first_cycle;
    logic [31:0] word;
    int delay_value [24];

    reset_assert();
    armed = 1'b0;
    for (int l = 0; l < 4; l++) lane_run[l] = 1'b0;
    pins_held = 1'b1;
    seq_data = CODE_IDLE;
    rx0_data = '0;
    rx1_data = '0;
    rx2_data = '0;
    switch_test_mode(1'b1);

    // clk_core at clk_out, outputs held by rst_n
    for (int i = 0; i < 20; i++) begin
      @(posedge clk_core);
      #(core_half / 2);
      if (clk_out !== 1'b1 || log_valid !== 1'b0 || log_data !== 16'h0 || site_fail !== 4'h0)
        fail($sformatf("test mode in reset: clk_out %b valid %b data %04h site %b after a clk_core rise",
                       clk_out, log_valid, log_data, site_fail));
      @(negedge clk_core);
      #(core_half / 2);
      if (clk_out !== 1'b0) fail("test mode: clk_out is high while clk_core is low");
    end
    rst_n = 1'b1;
    for (int i = 0; i < 30; i++) set_test_pins(CODE_IDLE, 8'h00);

    // delays from 1 to past the deepest row
    for (int c = 0; c < 24; c++) delay_value[c] = 1 + (c * 37) % 100;
    for (int k = 0; k < 6; k++) begin
      word = '0;
      for (int j = 0; j < 4; j++) word[8 * j +: 7] = 7'(delay_value[4 * k + j]);
      raw_write(REG_DELAY + k, word);
    end

    // START, a failing word on every channel in every other step, STOP
    for (int i = 0; i < 30; i++) set_test_pins(CODE_IDLE, 8'h00);
    set_test_pins(CODE_START, 8'h00);
    for (int i = 0; i < 20; i++) set_test_pins(CODE_IDLE, 8'h00);
    for (int i = 0; i < 2 * TEST_FAILS; i++) set_test_pins(CODE_IDLE, (i % 2 == 0) ? 8'hFF : 8'h00);
    for (int i = 0; i < 20; i++) set_test_pins(CODE_IDLE, 8'h00);
    set_test_pins(CODE_STOP, 8'h00);
    for (int i = 0; i < 20; i++) set_test_pins(CODE_IDLE, 8'h00);

    for (int c = 0; c < 24; c++) begin
      reg_peek(REG_PIN_INFO + c, value);
      if (value[31] !== 1'b1 || value[15:0] !== 16'(TEST_FAILS))
        fail($sformatf("test mode: PIN_INFO[%0d] %08h, want valid and %0d fails at delay %0d", c, value,
                       TEST_FAILS, delay_value[c]));
      reg_peek(REG_PIN_FIRST_LO + c, value);
      if (c == 0) first_cycle = value;
      else if (value !== first_cycle)
        fail($sformatf("test mode: pin %0d first fails at cycle %0d, pin 0 at %0d", c, value, first_cycle));
    end

    // fail counts stop at 65,535
    set_test_pins(CODE_START, 8'h00);
    set_test_pins(CODE_IDLE, 8'hFF);
    #(longint'(SATURATING_FAILS) * core_period);
    set_test_pins(CODE_STOP, 8'h00);
    for (int i = 0; i < 20; i++) set_test_pins(CODE_IDLE, 8'h00);
    for (int c = 0; c < 24; c++) begin
      reg_peek(REG_PIN_INFO + c, value);
      if (value[31] !== 1'b1 || value[15:0] !== 16'hFFFF)
        fail($sformatf("test mode: PIN_INFO[%0d] %08h after %0d more fails, want valid and 65,535", c, value,
                       SATURATING_FAILS));
    end
    reg_peek(REG_PIN_FIRST_LO + random_range(0, 23), value);
    if (value !== first_cycle) fail($sformatf("test mode: a restart moved a first-fail cycle to %0d", value));

    // back to func mode through rst_n
    rst_n = 1'b0;
    switch_test_mode(1'b0);
    pins_held = 1'b0;
    for (int l = 0; l < 4; l++) lane_run[l] = 1'b1;
    #(RESET_MIN);
    reset_release();
  endtask

  // RELEASE TIMING
  // rst_n rises half way through a low phase of clk_core. The core domain leaves reset at the second
  // rising edge of clk_core after it, so clk_out first rises after the third and then after every
  // second one. The drain port and the site flags read 0 at every clk_out edge until the first
  // failing step.
  task automatic check_release_pins(int edges);
    for (int e = 1; e <= 7; e++) begin
      @(posedge clk_core);
      #(core_half / 2);
      if (clk_out !== (e >= 3 && e % 2 == 1))
        fail($sformatf("clk_out is %b after clk_core edge %0d after rst_n rose (want it high after edges 3, 5 and 7)",
                       clk_out, e));
    end
    for (int e = 1; e <= edges; e++) begin
      @(posedge clk_out);
      #(core_half / 2);
      if (log_valid !== 1'b0 || log_data !== 16'h0 || site_fail !== 4'h0)
        fail($sformatf("clk_out edge %0d after rst_n: valid %b data %04h site %b before any failing step", e,
                       log_valid, log_data, site_fail));
    end
  endtask

  task automatic release_reset_timed();
    @(negedge clk_core);
    #(core_half / 2);
    fork
      check_release_pins(100);
    join_none
    reset_release();
  endtask

  function automatic longint rise_distance(int lane, longint t);
    longint offset;
    offset = ((t - lane_phase[lane]) % LANE_PERIOD + LANE_PERIOD) % LANE_PERIOD;
    return (offset < LANE_PERIOD - offset) ? offset : LANE_PERIOD - offset;
  endfunction

  // The sequencer lane leaves reset at the second rising edge of clk_seq after clk_core edge 2, and
  // the beat captured at the next falling edge is the first step. An idle run that starts at that
  // beat meets the start-up rule in time for a START seven beats later, and one that starts a beat
  // earlier loses its first idle. rst_n rises where clk_core edge 2 is well away from clk_seq.
  task automatic first_sequencer_beat(int early);
    logic [31:0] value;
    longint release_time;
    longint edge_2;
    int first;
    int idle_from;
    global_quiet = 1'b1;
    reset_assert();
    #(RESET_MIN);
    do begin
      @(negedge clk_core);
      release_time = now_ps() + core_half / 2;
      edge_2 = release_time + core_half / 2 + core_period;
    end while (rise_distance(3, edge_2) < 1000);
    first = word_at(3, edge_2) + 2;
    idle_from = first - early;
    for (int w = step_now() + 2; w < idle_from; w++) seq_planned[w] = 4'h4;
    for (int w = idle_from; w < idle_from + 7; w++) seq_planned[w] = CODE_IDLE;
    seq_planned[idle_from + 7] = CODE_START;
    wait_until(release_time);
    fork
      check_release_pins(30);
    join_none
    reset_release();
    feed_next = first;
    model.skip_to(first);
    wait_words(40);
    reg_peek(REG_STATUS, value);
    if (value[ST_RUNNING] !== (early == 0))
      fail($sformatf("STATUS %08h with the idle run from beat %0d, where the first step is beat %0d (want running %0d)",
                     value, idle_from, first, early == 0));
    read_status(1'b1);
  endtask

  // A frame counts only if spi_cs_n is high at clk_core edge 3 after rst_n rises or later. Here
  // spi_cs_n is high around one edge alone, and falls after it to start a write of SITE_MASK3.
  task automatic first_frame(int high_edge);
    logic [39:0] bits;
    logic [31:0] value;
    longint edge_time;
    reset_assert();
    spi_cs_n = 1'b0;
    #(RESET_MIN);
    @(negedge clk_core);
    #(core_half / 2);
    edge_time = now_ps() + core_half / 2 + longint'(high_edge - 1) * core_period;
    fork
      check_release_pins(30);
    join_none
    fork
      begin
        wait_until(edge_time - core_half);
        spi_cs_n = 1'b1;
        wait_until(edge_time + core_half);
        spi_cs_n = 1'b0;
        bits = {1'b0, 7'(REG_SITE_MASK + 3), 32'h00C0FFEE};
        for (int i = 0; i < 40; i++) begin
          spi_mosi = bits[39 - i];
          #(SPI_HALF);
          spi_sclk = 1'b1;
          #(SPI_HALF);
          spi_sclk = 1'b0;
        end
        spi_mosi = 1'b0;
        #(SPI_HALF);
        spi_cs_n = 1'b1;
      end
    join_none
    reset_release();
    wait_until(edge_time + 42 * 2 * SPI_HALF);
    reg_peek(REG_SITE_MASK + 3, value);
    if (value !== ((high_edge >= 3) ? 32'h00C0FFEE : 32'h0))
      fail($sformatf("SITE_MASK3 %08h after a first frame with spi_cs_n high only at clk_core edge %0d after rst_n",
                     value, high_edge));
    if (value != 0) reg_write(REG_SITE_MASK + 3, 32'h0);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int first_lane;
    logic [2:0] lanes;
    watchdog_ps = 64'd2000000000;
    power_up();
    first_cycle_access();
    start_session(24'h000600);
    write_masks(24'h111111, 24'h222222, 24'h444444, 24'h888888);
    hold_mode = HOLD_RANDOM;
    hold_ppm = 200000;
    traffic(1500);
    wait_words(500);

    // rst_n at its minimum length in mid-traffic
    for (int r = 0; r < 2; r++) begin
      burst(step_now() + 50, random_range(50, 400), random_mask(500000));
      wait_words(random_range(200, 800));
      #(random_range(0, 9999));
      if (r == 1) begin
        // the reset cuts a write frame, which must not land
        fork
          raw_write(REG_SITE_MASK + 2, 32'h00ABCDEF);
        join_none
        #(20 * 2 * SPI_HALF);
        reset_assert();
        #(RESET_MIN);
        release_reset_timed();
        #(25 * 2 * SPI_HALF);
        reg_read(REG_SITE_MASK + 2, value);
      end else begin
        reset_assert();
        #(RESET_MIN);
        release_reset_timed();
        first_cycle_access();
      end
      start_session(24'h000700 + 24'(r));
      reg_write(REG_SITE_MASK + r, 32'h00FF_FFFF);
      traffic(1500);
      wait_words(400);
    end

    // the first step and the first frame after rst_n, a clk_core edge either side
    first_sequencer_beat(0);
    first_sequencer_beat(1);
    first_frame(2);
    first_frame(3);

    // frames during rst_n are ignored
    reset_assert();
    #(RESET_MIN);
    raw_write(REG_SITE_MASK + 0, 32'h00ABCDEF);
    raw_write(REG_CONTROL, 32'h00000070);
    release_reset_timed();
    first_cycle_access();
    reg_read(REG_SITE_MASK + 0, value);
    reg_read(REG_CONTROL, value);
    start_session(24'h000800);
    reg_write(REG_SITE_MASK + 3, 32'h00FF_FFFF);
    traffic(1500);
    wait_words(300);

    // lane soft resets at their minimum length, alone and together, with the
    // reset landing at each point of a lane word's crossing
    for (int e = 0; e < 6; e++) begin
      lanes = (e % 4 == 3) ? 3'b111 : 3'b1 << (e % 4);
      first_lane = (e % 4 == 3) ? 0 : e % 4;
      for (int l = 0; l < 3; l++) if (lanes[l]) lane_quiet[l] = 1'b1;
      wait_words(longest_delay() + 30);
      for (int l = 0; l < 3; l++) if (lanes[l]) set_lane_state(l, LANE_UNKNOWN, 0);
      wait_until(lane_phase[first_lane] + longint'(word_at(first_lane, now_ps()) + 500) * LANE_PERIOD
                 + longint'(e) * 1700 - 79 * SPI_HALF);
      write_control(3'b111, lanes);
      write_control(3'b111, 3'b000);
      reg_read(REG_ID, value);
      wait_words(100);
      for (int l = 0; l < 3; l++) if (lanes[l]) lane_status[l] = LANE_IN;
    end
    read_status(1'b0);
    measure_offsets(3'b111, 1'b1);
    for (int l = 0; l < 3; l++) lane_quiet[l] = 1'b0;
    wait_words(800);
    test_mode_capture();
    finish_run();
  endtask

  // SEQUENCER FIFO FULL POINT
  // Parks a lane clock high just after a rising edge, so every captured word is written.
  task automatic park_lane(int lane);
    int word;
    word = word_at(lane, now_ps()) + 1;
    lane_park_high[lane] = 1'b1;
    wait_until(lane_phase[lane] + longint'(word) * LANE_PERIOD + LANE_HALF / 2);
    lane_run[lane] = 1'b0;
  endtask

  // Whole cycles of a parked lane, falling edge first: words first_word onwards are captured
  // and written, and the clock is parked high again.
  task automatic run_parked_lane(int lane, int first_word, int cycles);
    wait_until(lane_phase[lane] + longint'(first_word) * LANE_PERIOD + LANE_HALF / 2);
    lane_run[lane] = 1'b1;
    wait_until(lane_phase[lane] + longint'(first_word + cycles) * LANE_PERIOD + LANE_HALF / 2);
    lane_run[lane] = 1'b0;
  endtask

  // clk_seq is parked and its FIFO drained, then it runs the given number of cycles while
  // clk_core is stopped. Every word is idle but the 16th and 17th. Returns STATUS afterwards.
  // The lane side sees reads only at its own edges, so clk_seq runs freely between fills: a
  // fill straight after a parked drain would find the FIFO still full from the lane's side.
  task automatic seq_fill(int cycles, logic [3:0] word_16, logic [3:0] word_17, output logic [31:0] status);
    int first;
    park_lane(3);
    wait_words(20);
    core_enable = 1'b0;
    #(core_period);
    first = word_at(3, now_ps()) + 3;
    for (int i = 0; i < cycles; i++) seq_planned[first + i] = (i == 15) ? word_16 : (i == 16) ? word_17 : CODE_IDLE;
    run_parked_lane(3, first, cycles);
    wait_words(2);
    core_enable = 1'b1;
    wait_words(100);
    reg_peek(REG_STATUS, status);
    lane_park_high[3] = 1'b0;
    lane_run[3] = 1'b1;
    wait_words(random_range(20, 25));
  endtask

  // SPI
  task automatic test_spi();
    logic [31:0] value;
    logic [31:0] previous;
    int unmapped [6];
    int address_word;
    watchdog_ps = 64'd1000000000;
    unmapped = '{'h06, 'h0C, 'h17, 'h1F, 'h60, 'h7F};
    for (int l = 0; l < 4; l++) lane_run[l] = 1'b0;
    power_up();
    wait_words(100);

    // reset values
    for (int a = REG_ID; a <= REG_COMMAND; a++) reg_read(a, value);
    reg_read(REG_SITE_MASK + random_range(0, 3), value);
    reg_read(REG_DELAY + random_range(0, 5), value);
    for (int i = 0; i < 3; i++) reg_read(REG_PIN_FIRST_LO + 24 * i + random_range(0, 23), value);

    // read-write registers take every defined bit and no other
    reg_write(REG_CONTROL, random32());
    reg_read(REG_CONTROL, value);
    reg_write(REG_CONTROL, 32'h7);
    address_word = REG_SITE_MASK + random_range(0, 3);
    reg_write(address_word, random32());
    reg_read(address_word, value);
    address_word = REG_DELAY + random_range(0, 5);
    reg_write(address_word, random32());
    reg_read(address_word, value);

    // read-only registers keep their value, COMMAND reads 0
    reg_write(REG_ID, random32());
    reg_read(REG_ID, value);
    reg_write(REG_LOST_COUNT, random32());
    reg_write(REG_LOG_LEVEL, random32());
    reg_write(REG_STATUS, 32'hFFFF_D007);
    reg_read(REG_STATUS, value);
    address_word = REG_PIN_FIRST_LO + random_range(0, 'h5F - REG_PIN_FIRST_LO);
    reg_write(address_word, random32());
    reg_read(address_word, value);
    reg_write(REG_COMMAND, 32'h3);
    reg_read(REG_COMMAND, value);

    // unmapped addresses read 0 and take no write
    for (int i = 0; i < 2; i++) begin
      address_word = unmapped[3 * i + random_range(0, 2)];
      reg_write(address_word, random32());
      reg_read(address_word, value);
    end
    reg_read(REG_LOST_COUNT, value);

    // clocks start and lanes join
    global_quiet = 1'b1;
    for (int l = 0; l < 4; l++) lane_run[l] = 1'b1;
    for (int l = 0; l < 3; l++) set_lane_state(l, LANE_UNKNOWN, 0);
    wait_words(100);
    for (int l = 0; l < 3; l++) lane_status[l] = LANE_IN;
    read_status(1'b1);
    start_session(24'h000900);
    reg_write(REG_SITE_MASK, 32'h00FF_FFFF);

    // log_overflow is write-one-to-clear, and only bit 13 clears it
    hold_mode = HOLD_HIGH;
    traffic(0);
    fill_fifo(LOG_RECORDS, 3);
    read_status(1'b1);
    quiet_write(REG_STATUS, 32'hFFFF_DFFF);
    read_status(1'b1);
    quiet_write(REG_STATUS, 32'h0000_2000);
    read_status(1'b1);

    // a stopped sequencer clock overflows every compare lane
    global_quiet = 1'b1;
    wait_words(100);
    feed_to(step_now() - OFFSET_RANGE - 1);
    feed_active = 1'b0;
    blackout_from.push_back(now_ps());
    blackout_to.push_back(64'h7FFF_FFFF_FFFF_FFFF);
    lane_run[3] = 1'b0;
    wait_words(30);
    lane_run[3] = 1'b1;
    wait_words(200);
    // A lane's slip flag is set only where one of its windows ended in the few cycles before the drop.
    reg_peek(REG_STATUS, value);
    if (value[2:0] !== 3'b000 || value[6:4] !== 3'b111 || value[10:8] !== 3'b111 || value[11] !== 1'b0)
      fail($sformatf("STATUS %08h after the sequencer clock stopped (want joined 000, dropped 111, overflow 111, seq 0)",
                     value));
    note($sformatf("lane_slipped %b after the sequencer clock stopped", value[18:16]));

    // the lanes are out, so their slip flags now clear for good
    raw_write(REG_STATUS, 32'h7 << ST_LANE_SLIPPED);
    reg_peek(REG_STATUS, value);
    if (value[18:16] !== 3'b000) fail($sformatf("STATUS %08h after clearing lane_slipped of dropped lanes", value));
    wait_words(100);
    reg_peek(REG_STATUS, value);
    if (value[18:16] !== 3'b000) fail($sformatf("STATUS %08h: lane_slipped of dropped lanes set again", value));
    seq_send(CODE_STOP);
    wait_words(40);
    reg_peek(REG_STATUS, value);
    if (value[ST_RUNNING] !== 1'b0 || value[11] !== 1'b0)
      fail($sformatf("STATUS %08h after STOP (want running 0, seq_overflow 0)", value));

    // sixteen words fit, the seventeenth is dropped and sets seq_overflow
    seq_fill(17, CODE_START, CODE_STOP, value);
    if (value[11] !== 1'b1 || value[ST_RUNNING] !== 1'b1)
      fail($sformatf("STATUS %08h after 17 sequencer words with clk_core stopped (want seq_overflow 1, running 1)",
                     value));
    seq_fill(16, CODE_STOP, CODE_IDLE, value);
    if (value[ST_RUNNING] !== 1'b0)
      fail($sformatf("STATUS %08h after 16 sequencer words with clk_core stopped (want running 0 from the 16th word)",
                     value));
    seq_fill(16, CODE_START, CODE_IDLE, value);
    if (value[ST_RUNNING] !== 1'b1)
      fail($sformatf("STATUS %08h after 16 sequencer words with clk_core stopped (want running 1 from the 16th word)",
                     value));
    seq_fill(17, CODE_STOP, CODE_START, value);
    if (value[11] !== 1'b1 || value[ST_RUNNING] !== 1'b0)
      fail($sformatf("STATUS %08h after 17 sequencer words with clk_core stopped (want seq_overflow 1, running 0)",
                     value));
    wait_words(100);

    // each write-one-to-clear bit alone
    previous = value;
    foreach (unmapped[i]) begin
      int b;
      b = (i < 3) ? 4 + 2 * i : 9 + (i - 3);
      if (b > 11) break;
      raw_write(REG_STATUS, 32'h1 << b);
      reg_peek(REG_STATUS, value);
      previous[b] = (b == 11);
      if ((value & 32'h0000_0FF7) !== (previous & 32'h0000_0FF7))
        fail($sformatf("STATUS %08h after clearing bit %0d, expected lane bits %08h", value, b, previous & 32'h0FF7));
    end
    reg_peek(REG_LOST_COUNT, value);
    if (value != 1) fail($sformatf("LOST_COUNT %0d after 2,051 failing steps with the drain held", value));

    // rst_n brings every register back
    reset_assert();
    #(RESET_MIN);
    reset_release();
    blackout_to[blackout_to.size() - 1] = now_ps();
    hold_mode = HOLD_LOW;
    wait_words(200);
    for (int l = 0; l < 3; l++) lane_status[l] = LANE_IN;
    for (int a = REG_CONTROL; a <= REG_LOST_COUNT; a++) reg_read(a, value);
    reg_read(REG_DELAY + random_range(0, 5), value);
    finish_run();
  endtask
endmodule
