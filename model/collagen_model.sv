package collagen_model_pkg;

  localparam int CHANNELS = 24;
  localparam int SITES = 4;
  localparam int LANES = 3;
  localparam int ALIGN_DEPTH = 80;           // the chip's default, never overridden
  localparam int LOG_RECORDS = 2048;
  localparam logic [31:0] CHIP_ID = 32'h46434D02;

  // SEQUENCER CODES
  localparam logic [3:0] CODE_IDLE = 4'h0;
  localparam logic [3:0] CODE_START = 4'h1;
  localparam logic [3:0] CODE_STOP = 4'h2;
  localparam logic [3:0] CODE_RELOAD = 4'h3;

  // REGISTER ADDRESSES
  localparam int REG_ID = 'h00;
  localparam int REG_CONTROL = 'h01;
  localparam int REG_STATUS = 'h02;
  localparam int REG_LOG_LEVEL = 'h03;
  localparam int REG_LOST_COUNT = 'h04;
  localparam int REG_COMMAND = 'h05;
  localparam int REG_LOG_SITE_OFF = 'h06;
  localparam int REG_SITE_MASK = 'h08;
  localparam int REG_DELAY = 'h10;
  localparam int REG_PIN_FIRST_LO = 'h20;
  localparam int REG_PIN_INFO = 'h38;
  localparam int REG_SITE_FIRST_LO = 'h50;
  localparam int REG_SITE_INFO = 'h54;
  localparam int REG_SITE_ADDR = 'h58;
  localparam int REG_SITE_PINS = 'h5C;

  // STATUS BITS
  localparam int ST_RUNNING = 12;
  localparam int ST_LOG_OVERFLOW = 13;
  localparam int ST_LOG_EMPTY = 14;
  localparam int ST_SEQ_SYNCED = 15;
  localparam int ST_LANE_SLIPPED = 16;

  // SLIP MONITOR (core cycles)
  localparam int SLIP_SETTLE = 16;
  localparam int SLIP_WINDOW = 128;

  // Window kinds: what must not happen while the step of a register write is uncertain
  localparam int WINDOW_CONFIG = 0;
  localparam int WINDOW_CLEAR_RESULTS = 1;
  localparam int WINDOW_CLEAR_LOST = 2;
  localparam int WINDOW_CLEAR_OVERFLOW = 3;
  localparam int WINDOW_SITE_OFF = 4;

  typedef struct {
    logic [127:0] bits;
    logic [127:0] care;
    int step;
  } record_t;

  typedef struct {
    logic [3:0] nibble;
    logic [23:0] raw;             // fail bits as popped, zero for lanes that are out
    logic [23:0] raw_known;
    logic [2:0] joined;
    logic [2:0] joined_known;
  } step_in_t;

  typedef struct {
    bit running;
    logic [39:0] cycle;
    logic [23:0] address;
    bit address_known;
    logic [23:0] aligned;
    logic [3:0] flags;
    bit failing;
    bit logged;
    bit lost;
  } step_out_t;

  typedef struct {
    int kind;
    int first;
    int last;
  } window_t;

  typedef struct {
    int address;
    int first;
    int last;
    bit have_value;
    logic [31:0] value;
    logic [31:0] bench_value;     // bits that the bench knows better than the model
    logic [31:0] bench_care;
    logic [31:0] ignore;
    logic [31:0] candidates [64];
    logic [31:0] candidate_care [64];
    int count;
    bit done;
  } read_t;

  class collagen_model;

    // CONFIGURATION
    logic [23:0] site_mask [SITES];
    logic [6:0] delay [CHANNELS];
    logic [23:0] old_mask [SITES];
    logic [6:0] old_delay [CHANNELS];
    logic [6:0] control;
    logic [3:0] site_off;          // sites left out of the log decision
    logic [3:0] old_site_off;

    // ALIGNMENT ROWS
    logic [23:0] row_bits [ALIGN_DEPTH];
    logic [23:0] row_known [ALIGN_DEPTH];
    int row_head;
    int steps;
    int step_index;

    // SEQUENCER DECODE
    int idle_run;
    bit synced;
    int beats_left;
    logic [23:0] reload_value;
    bit reload_pending;
    bit running;
    logic [39:0] cycle_next;
    logic [23:0] address;
    bit address_known;

    // LOCATE RESULTS
    logic [39:0] pin_first [CHANNELS];
    logic [15:0] pin_count [CHANNELS];
    bit pin_valid [CHANNELS];
    bit pin_stale [CHANNELS];
    logic [39:0] site_first [SITES];
    logic [23:0] site_address [SITES];
    bit site_address_known [SITES];
    logic [23:0] site_pins [SITES];
    bit site_valid [SITES];
    bit site_stale [SITES];

    // LOG
    // A record leaves the banks when the drain reads it, and the drain holds at
    // most two: it reads again once the last beat of the one it sends is launched.
    int written;
    int released;
    bit overflow;
    logic [23:0] lost;
    bit first_after_clear;
    bit first_after_clear_known;
    int lost_total;
    record_t expected [$];

    window_t windows [$];
    read_t reads [$];
    int read_serial;
    int read_base;

    // Faults found: stimulus that broke a bench rule, and design outputs that differ
    string bench_messages [$];
    string design_messages [$];

    function new();
      read_serial = 0;
      read_base = 0;
      reset();
    endfunction

    function void reset();
      foreach (site_mask[s]) begin
        site_mask[s] = '0;
        old_mask[s] = '0;
        site_first[s] = '0;
        site_address[s] = '0;
        site_address_known[s] = 1'b1;
        site_pins[s] = '0;
        site_valid[s] = 1'b0;
        site_stale[s] = 1'b0;
      end
      foreach (delay[c]) begin
        delay[c] = '0;
        old_delay[c] = '0;
        pin_first[c] = '0;
        pin_count[c] = '0;
        pin_valid[c] = 1'b0;
        pin_stale[c] = 1'b0;
      end
      foreach (row_bits[i]) begin
        row_bits[i] = '0;
        row_known[i] = '0;
      end
      control = 7'h07;
      site_off = '0;
      old_site_off = '0;
      row_head = 0;
      steps = 0;
      step_index = 0;
      idle_run = 0;
      synced = 1'b0;
      beats_left = 0;
      reload_value = '0;
      reload_pending = 1'b0;
      running = 1'b0;
      cycle_next = '0;
      address = '0;
      address_known = 1'b0;
      written = 0;
      released = 0;
      overflow = 1'b0;
      lost = '0;
      lost_total = 0;
      first_after_clear = 1'b0;
      first_after_clear_known = 1'b1;
      expected.delete();
      windows.delete();
      reads.delete();
      read_base = read_serial;
    endfunction

    function void bench_error(string text);
      bench_messages.push_back(text);
    endfunction

    function void design_error(string text);
      design_messages.push_back(text);
    endfunction

    // CONFIGURATION WRITES
    // The step at which a register write lands is known only to within a window,
    // so the new value is applied at its first step and every step up to its last
    // must give the same outputs with the old value.

    function void open_config_window(int first, int last);
      bit open;
      open = 1'b0;
      foreach (windows[i]) if (windows[i].kind == WINDOW_CONFIG) open = 1'b1;
      if (!open) begin
        foreach (site_mask[s]) old_mask[s] = site_mask[s];
        foreach (delay[c]) old_delay[c] = delay[c];
      end
      windows.push_back('{WINDOW_CONFIG, first, last});
    endfunction

    function void write_mask(int site, logic [23:0] value, int last);
      open_config_window(step_index, last);
      site_mask[site] = value;
    endfunction

    function void write_delay(int channel, logic [6:0] value, int last);
      open_config_window(step_index, last);
      delay[channel] = value;
    endfunction

    function void write_control(logic [6:0] value);
      control = value & 7'h77;
    endfunction

    // LOG_SITE_OFF is read by the log decision of the step at P3, so a write
    // whose step is uncertain must not meet a step that the new value judges
    // otherwise, unless the bench has found the switch step from the records.
    function void write_site_off(logic [3:0] value, int last);
      bit open;
      open = 1'b0;
      foreach (windows[i]) if (windows[i].kind == WINDOW_SITE_OFF) open = 1'b1;
      if (!open) old_site_off = site_off;
      windows.push_back('{WINDOW_SITE_OFF, step_index, last});
      site_off = value;
    endfunction

    function void set_site_off(logic [3:0] value);
      site_off = value;
    endfunction

    function automatic bit log_decision(logic [3:0] flags, logic [3:0] off);
      return (flags & ~off) != 4'b0;
    endfunction

    function void clear_results(int last);
      windows.push_back('{WINDOW_CLEAR_RESULTS, step_index, last});
      foreach (pin_valid[c]) begin
        pin_stale[c] = pin_stale[c] | pin_valid[c];
        pin_valid[c] = 1'b0;
        pin_count[c] = '0;
      end
      foreach (site_valid[s]) begin
        site_stale[s] = site_stale[s] | site_valid[s];
        site_valid[s] = 1'b0;
      end
    endfunction

    // A clear in traffic, placed by the bench from the results read back. Each kind of
    // result counts again from the next step fed. The pin results start one step after
    // the site results when a step was in P2 in the clear's cycle.
    function void clear_pin_results();
      foreach (pin_valid[c]) begin
        pin_stale[c] = pin_stale[c] | pin_valid[c];
        pin_valid[c] = 1'b0;
        pin_count[c] = '0;
      end
    endfunction

    function void clear_site_results();
      foreach (site_valid[s]) begin
        site_stale[s] = site_stale[s] | site_valid[s];
        site_valid[s] = 1'b0;
      end
    endfunction

    function void clear_lost(int last);
      windows.push_back('{WINDOW_CLEAR_LOST, step_index, last});
      lost = '0;
    endfunction

    // Writing the flag bit while the flag is low clears nothing, and the
    // next record's first-after-clear bit is then not checked.
    function void clear_overflow(int last);
      windows.push_back('{WINDOW_CLEAR_OVERFLOW, step_index, last});
      if (overflow) begin
        overflow = 1'b0;
        first_after_clear = 1'b1;
        first_after_clear_known = 1'b1;
      end else begin
        first_after_clear_known = 1'b0;
      end
    endfunction

    // ALIGNMENT AND REDUCTION
    function automatic void evaluate(bit use_old, bit run, output logic [23:0] aligned,
                                     output logic [23:0] known, output logic [3:0] flags);
      int d;
      int row;
      for (int c = 0; c < CHANNELS; c++) begin
        d = use_old ? int'(old_delay[c]) : int'(delay[c]);
        if (d > ALIGN_DEPTH - 1) d = ALIGN_DEPTH - 1;
        row = (row_head - d + ALIGN_DEPTH) % ALIGN_DEPTH;
        aligned[c] = row_bits[row][c];
        // rows from before the first step after rst_n read as passing
        if (d >= steps) begin
          aligned[c] = 1'b0;
          known[c] = 1'b1;
        end else begin
          known[c] = row_known[row][c];
        end
      end
      for (int s = 0; s < SITES; s++) begin
        flags[s] = run && |(aligned & known & (use_old ? old_mask[s] : site_mask[s]));
      end
    endfunction

    // SEQUENCER DECODE
    function automatic void decode(logic [3:0] nibble, output bit run, output logic [39:0] cycle,
                                   output logic [23:0] step_address, output bit step_address_known);
      if (reload_pending) begin
        address = reload_value;
        address_known = 1'b1;
        reload_pending = 1'b0;
      end else if (steps > 0) begin
        address = address + 24'd1;
      end
      step_address = address;
      step_address_known = address_known;

      if (beats_left > 0) begin
        reload_value = {reload_value[19:0], nibble};
        beats_left--;
        if (beats_left == 0) reload_pending = 1'b1;
      end else if (!synced) begin
        if (nibble == CODE_IDLE) idle_run++;
        else idle_run = 0;
        if (idle_run >= 7) synced = 1'b1;
      end else begin
        case (nibble)
          CODE_START: begin
            running = 1'b1;
            cycle_next = '0;
          end
          CODE_STOP: running = 1'b0;
          CODE_RELOAD: beats_left = 6;
          default: ;
        endcase
      end

      run = running;
      cycle = cycle_next;
      if (running) cycle_next = cycle_next + 40'd1;
    endfunction

    // ONE VECTOR STEP
    function automatic step_out_t step(step_in_t in);
      step_out_t out;
      logic [23:0] known;
      logic [23:0] old_aligned;
      logic [23:0] old_known;
      logic [3:0] old_flags;
      logic [127:0] bits;
      logic [127:0] care;
      bit locate_update;

      row_head = (row_head + 1) % ALIGN_DEPTH;
      row_bits[row_head] = in.raw & in.raw_known;
      row_known[row_head] = in.raw_known;
      steps++;

      decode(in.nibble, out.running, out.cycle, out.address, out.address_known);
      evaluate(1'b0, out.running, out.aligned, known, out.flags);
      if (out.running && known != 24'hFFFFFF)
        bench_error($sformatf("step %0d: running step reads unknown alignment bits %06h",
                              step_index, ~known & 24'hFFFFFF));

      foreach (windows[i]) begin
        if (windows[i].kind == WINDOW_CONFIG && step_index <= windows[i].last) begin
          evaluate(1'b1, out.running, old_aligned, old_known, old_flags);
          if (out.running && (old_aligned != out.aligned || old_flags != out.flags))
            bench_error($sformatf("step %0d: a mask or delay write lands where it changes a running step",
                                  step_index));
          for (int s = 0; s < SITES; s++)
            if (out.flags[s] && !site_valid[s] && (out.aligned & (old_mask[s] ^ site_mask[s])) != 24'b0)
              bench_error($sformatf("step %0d: a mask write lands where it changes the pins of site %0d's result",
                                    step_index, s));
        end
      end

      out.failing = out.running && (out.flags != 4'b0);
      foreach (windows[i])
        if (windows[i].kind == WINDOW_SITE_OFF && step_index <= windows[i].last && out.failing
            && log_decision(out.flags, old_site_off) != log_decision(out.flags, site_off))
          bench_error($sformatf("step %0d: a LOG_SITE_OFF write lands where it changes the log decision",
                                step_index));
      out.logged = 1'b0;
      out.lost = 1'b0;

      // locate results
      locate_update = 1'b0;
      if (out.running) begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (out.aligned[c]) begin
            locate_update = 1'b1;
            if (!pin_valid[c]) begin
              pin_first[c] = out.cycle;
              pin_valid[c] = 1'b1;
              pin_stale[c] = 1'b0;
            end
            if (pin_count[c] != 16'hFFFF) pin_count[c] = pin_count[c] + 16'd1;
          end
        end
        for (int s = 0; s < SITES; s++) begin
          if (out.flags[s] && !site_valid[s]) begin
            site_first[s] = out.cycle;
            site_address[s] = out.address;
            site_address_known[s] = out.address_known;
            site_pins[s] = out.aligned & site_mask[s];
            site_valid[s] = 1'b1;
            site_stale[s] = 1'b0;
          end
        end
      end

      // log
      if (out.failing && log_decision(out.flags, site_off)) begin
        if (overflow || stored() >= LOG_RECORDS) begin
          overflow = 1'b1;
          if (lost != 24'hFFFFFF) lost = lost + 24'd1;
          lost_total++;
          out.lost = 1'b1;
        end else begin
          bits = '0;
          care = '1;
          bits[39:0] = out.cycle;
          bits[63:40] = out.address;
          if (!out.address_known) care[63:40] = '0;
          bits[87:64] = out.aligned;
          bits[91:88] = out.flags;
          bits[103:92] = written[11:0];
          bits[119:104] = lost[15:0];
          bits[122:120] = in.joined;
          care[122:120] = in.joined_known;
          bits[123] = first_after_clear;
          care[123] = first_after_clear_known;
          bits[127:124] = in.nibble;
          expected.push_back('{bits, care, step_index});
          written++;
          first_after_clear = 1'b0;
          first_after_clear_known = 1'b1;
          out.logged = 1'b1;
        end
      end

      foreach (windows[i]) begin
        if (step_index <= windows[i].last) begin
          case (windows[i].kind)
            WINDOW_CLEAR_RESULTS:
              if (locate_update)
                bench_error($sformatf("step %0d: a results clear lands beside a locate update", step_index));
            WINDOW_CLEAR_LOST:
              if (out.lost)
                bench_error($sformatf("step %0d: a lost-count clear lands beside a lost record", step_index));
            WINDOW_CLEAR_OVERFLOW:
              if (out.failing && log_decision(out.flags, site_off))
                bench_error($sformatf("step %0d: an overflow clear lands beside a logged step", step_index));
            default: ;
          endcase
        end
      end
      for (int i = windows.size() - 1; i >= 0; i--)
        if (windows[i].last <= step_index) windows.delete(i);

      sample_reads();
      step_index++;
      return out;
    endfunction

    // A step that the design never saw still advances the step index.
    function void skip_to(int index);
      while (step_index < index) begin
        sample_reads();
        step_index++;
      end
      step_index = index;
    endfunction

    function int stored();
      int reads;
      reads = (released + 2 < written) ? released + 2 : written;
      return written - reads;
    endfunction

    // REGISTERS
    function automatic logic [31:0] register_value(int address_word, output logic [31:0] care);
      logic [31:0] value;
      int p;
      value = '0;
      care = '1;
      case (address_word)
        REG_ID: value = CHIP_ID;
        REG_CONTROL: value = {25'b0, control};
        REG_STATUS: begin
          care[11:0] = '0;                  // lane bits come from the bench
          care[18:16] = '0;
          value[ST_RUNNING] = running;
          value[ST_LOG_OVERFLOW] = overflow;
          value[ST_LOG_EMPTY] = (written == released);
          value[ST_SEQ_SYNCED] = synced;
        end
        REG_LOG_LEVEL: value = stored();
        REG_LOST_COUNT: value = {8'b0, lost};
        REG_COMMAND: value = '0;
        REG_LOG_SITE_OFF: value = {28'b0, site_off};
        default: begin
          if (address_word >= REG_SITE_MASK && address_word < REG_SITE_MASK + SITES) begin
            value = {8'b0, site_mask[address_word - REG_SITE_MASK]};
          end else if (address_word >= REG_DELAY && address_word < REG_DELAY + 6) begin
            p = 4 * (address_word - REG_DELAY);
            value = {1'b0, delay[p + 3], 1'b0, delay[p + 2], 1'b0, delay[p + 1], 1'b0, delay[p]};
          end else if (address_word >= REG_PIN_FIRST_LO && address_word < REG_PIN_FIRST_LO + CHANNELS) begin
            p = address_word - REG_PIN_FIRST_LO;
            value = pin_first[p][31:0];
            if (pin_stale[p]) care = '0;
          end else if (address_word >= REG_PIN_INFO && address_word < REG_PIN_INFO + CHANNELS) begin
            p = address_word - REG_PIN_INFO;
            value = {pin_valid[p], 7'b0, pin_first[p][39:32], pin_count[p]};
            if (pin_stale[p]) care[23:16] = '0;
          end else if (address_word >= REG_SITE_FIRST_LO && address_word < REG_SITE_FIRST_LO + SITES) begin
            p = address_word - REG_SITE_FIRST_LO;
            value = site_first[p][31:0];
            if (site_stale[p]) care = '0;
          end else if (address_word >= REG_SITE_INFO && address_word < REG_SITE_INFO + SITES) begin
            p = address_word - REG_SITE_INFO;
            value = {site_valid[p], 23'b0, site_first[p][39:32]};
            if (site_stale[p]) care[7:0] = '0;
          end else if (address_word >= REG_SITE_ADDR && address_word < REG_SITE_ADDR + SITES) begin
            p = address_word - REG_SITE_ADDR;
            value = {8'b0, site_address[p]};
            if (site_stale[p] || !site_address_known[p]) care[23:0] = '0;
          end else if (address_word >= REG_SITE_PINS && address_word < REG_SITE_PINS + SITES) begin
            p = address_word - REG_SITE_PINS;
            value = {8'b0, site_pins[p]};
            if (site_stale[p]) care[23:0] = '0;
          end
        end
      endcase
      return value;
    endfunction

    // SPI READS
    // A read is captured at a step known only to within a window: the value read
    // must be one that the register held at some step of that window.
    function int open_read(int address_word, int first, int last);
      read_t r;
      r.address = address_word;
      r.first = first;
      r.last = last;
      r.have_value = 1'b0;
      r.value = '0;
      r.bench_value = '0;
      r.bench_care = '0;
      r.ignore = '0;
      r.count = 0;
      r.done = 1'b0;
      foreach (r.candidates[k]) begin
        r.candidates[k] = '0;
        r.candidate_care[k] = '0;
      end
      reads.push_back(r);
      read_serial++;
      return read_serial - 1;
    endfunction

    function void close_read(int serial, logic [31:0] value, logic [31:0] bench_value, logic [31:0] bench_care,
                             logic [31:0] ignore);
      int i;
      if (serial < read_base) return;
      i = serial - (read_serial - reads.size());
      if (i < 0 || i >= reads.size()) begin
        bench_error($sformatf("read %0d is no longer open", serial));
        return;
      end
      reads[i].have_value = 1'b1;
      reads[i].value = value;
      reads[i].bench_value = bench_value;
      reads[i].bench_care = bench_care;
      reads[i].ignore = ignore;
      settle_reads();
    endfunction

    function void sample_reads();
      logic [31:0] value;
      logic [31:0] care;
      foreach (reads[i]) begin
        if (!reads[i].done && step_index >= reads[i].first) begin
          value = register_value(reads[i].address, care);
          if (reads[i].count < 64) begin
            reads[i].candidates[reads[i].count] = value;
            reads[i].candidate_care[reads[i].count] = care;
            reads[i].count++;
          end
          if (step_index >= reads[i].last) reads[i].done = 1'b1;
        end
      end
      settle_reads();
    endfunction

    function void settle_reads();
      bit matched;
      logic [31:0] mask;
      logic [31:0] want;
      string seen;
      while (reads.size() > 0 && reads[0].done && reads[0].have_value) begin
        matched = 1'b0;
        seen = "";
        for (int k = 0; k < reads[0].count; k++) begin
          want = (reads[0].candidates[k] & ~reads[0].bench_care) | (reads[0].bench_value & reads[0].bench_care);
          mask = ((reads[0].candidate_care[k] & ~reads[0].bench_care) | reads[0].bench_care) & ~reads[0].ignore;
          if ((reads[0].value & mask) == (want & mask)) matched = 1'b1;
          if (k == 0 || reads[0].candidates[k] != reads[0].candidates[k - 1])
            seen = {seen, $sformatf(" %08h/%08h", want, mask)};
        end
        if (!matched)
          design_error($sformatf("SPI read of register %02h gave %08h, expected (value/care)%s",
                                 reads[0].address, reads[0].value, seen));
        reads.pop_front();
      end
    endfunction

    // Reads still waiting at a reset are dropped with the rest of the state.
    function int pending_reads();
      return reads.size();
    endfunction

  endclass

endpackage
