diff -ru a/tb/collagen_tb.sv b/tb/collagen_tb.sv
--- a/tb/collagen_tb.sv
+++ b/tb/collagen_tb.sv
@@ -41,6 +41,8 @@
   localparam int EVENT_CLEAR_LOST = 4;
   localparam int EVENT_CLEAR_OVERFLOW = 5;
   localparam int EVENT_CONTROL = 6;
+  localparam int EVENT_SITE_OFF = 7;
+  localparam int EVENT_SITE_OFF_AT = 8;
 
   typedef struct {
     int step;
@@ -165,6 +167,7 @@
   int channel_pipe [24];      // lane word = vector + pipe
   int delay_setting [24];
   logic [23:0] mask_setting [4];
+  logic [3:0] site_off_setting;
 
   // Lane words as driven, by word index modulo HISTORY
   logic [7:0] word_value [4][HISTORY];
@@ -517,6 +520,7 @@
   int spi_issued;
   int spi_taken;
   int spi_done;
+  int last_write_step;        // step of the 40th rising edge of the last write frame
   logic [31:0] spi_results [64];
   event spi_kick;
 
@@ -597,6 +601,7 @@
       spi_cs_n = 1'b1;
       if (r.kind == SPI_READ) model.close_read(serial, data_out, bench_value & bench_care, bench_care, r.ignore);
       if (r.kind == SPI_WRITE) note_write(r.address, r.data, word_at(3, time_40));
+      if (r.kind == SPI_WRITE || r.kind == SPI_RAW_WRITE) last_write_step = word_at(3, time_40);
       spi_results[spi_done % 64] = data_out;
       spi_done++;
       #(2 * SPI_HALF);
@@ -684,6 +689,10 @@
         if (value[0]) push_event(first, EVENT_CLEAR_RESULTS, 0, 0, last);
         if (value[1]) push_event(first, EVENT_CLEAR_LOST, 0, 0, last);
       end
+      REG_LOG_SITE_OFF: begin
+        push_event(first, EVENT_SITE_OFF, 0, value[3:0], last);
+        site_off_setting = value[3:0];
+      end
       default: begin
         if (address_word >= REG_SITE_MASK && address_word < REG_SITE_MASK + 4) begin
           push_event(first, EVENT_MASK, address_word - REG_SITE_MASK, value[23:0], last);
@@ -902,6 +911,8 @@
           EVENT_CLEAR_LOST: model.clear_lost(feed_events[i].last);
           EVENT_CLEAR_OVERFLOW: model.clear_overflow(feed_events[i].last);
           EVENT_CONTROL: model.write_control(feed_events[i].value[6:0]);
+          EVENT_SITE_OFF: model.write_site_off(feed_events[i].value[3:0], feed_events[i].last);
+          EVENT_SITE_OFF_AT: model.set_site_off(feed_events[i].value[3:0]);
           default: ;
         endcase
         feed_events.delete(i);
@@ -1064,6 +1075,7 @@
     end
     for (int c = 0; c < 24; c++) delay_setting[c] = 0;
     for (int s = 0; s < 4; s++) mask_setting[s] = '0;
+    site_off_setting = '0;
     expect_seq_overflow = 1'b0;
     expect_overflow_care = 1'b1;
     feed_active = 1'b1;
@@ -1390,6 +1402,8 @@
       last_flag_step[s] = -1000;
       mask_setting[s] = '0;
     end
+    site_off_setting = '0;
+    last_write_step = 0;
     pins_held = 1'b0;
     global_quiet = 1'b0;
     fail_ppm = 0;
@@ -1650,6 +1664,8 @@
       wait_words(400);
       read_results();
     end
+
+    site_off_flood();
     finish_run();
   endtask
 
@@ -1864,6 +1880,8 @@
     reg_read(REG_LOST_COUNT, value);
     for (int i = 0; i < 3; i++) force_vector(step_now() + 100 + 41 * i, 24'hFFFFFF);
     wait_words(300);
+
+    site_off_overflow();
     finish_run();
   endtask
 
@@ -2315,6 +2333,8 @@
     end
 
     slips();
+
+    site_off_recalibration();
     finish_run();
   endtask
 
@@ -2835,7 +2855,7 @@
     int unmapped [6];
     int address_word;
     watchdog_ps = 64'd1000000000;
-    unmapped = '{'h06, 'h0C, 'h17, 'h1F, 'h60, 'h7F};
+    unmapped = '{'h07, 'h0C, 'h17, 'h1F, 'h60, 'h7F};
     for (int l = 0; l < 4; l++) lane_run[l] = 1'b0;
     power_up();
     wait_words(100);
@@ -2973,6 +2993,344 @@
     for (int l = 0; l < 3; l++) lane_status[l] = LANE_IN;
     for (int a = REG_CONTROL; a <= REG_LOST_COUNT; a++) reg_read(a, value);
     reg_read(REG_DELAY + random_range(0, 5), value);
+
+    site_off_registers();
     finish_run();
   endtask
+
+  // LOG SITE ENABLES
+  // Site 0 sees channel 0 alone and the other sites see none of it, so a fail on channel 0 raises
+  // site 0 only. Sites 1 to 3 take the rest of the channels.
+  localparam logic [23:0] FLOOD_CHANNEL = 24'h000001;
+  localparam logic [23:0] MARKER_CHANNEL = 24'h000100;
+  localparam int WRITE_STEPS = 395;
+
+  task automatic flood(int first, int count, logic [23:0] bits);
+    for (int v = first; v < first + count; v++) force_vector(v, bits);
+  endtask
+
+  task automatic site_off_masks();
+    write_masks(24'h0000FF, 24'h00FF00 | 24'h0000F0, 24'hFF0000 | 24'h00000E, 24'h0F0F0E);
+  endtask
+
+  // New masks with every lane quiet, so that no aligned fail meets a mask write.
+  task automatic quiet_site_off_masks();
+    bit prior;
+    prior = global_quiet;
+    global_quiet = 1'b1;
+    wait_words(longest_delay() + 30);
+    site_off_masks();
+    wait_words(40);
+    global_quiet = prior;
+  endtask
+
+  function automatic int record_step(logic [127:0] r);
+    return step_of_start + int'(r[39:0]);
+  endfunction
+
+  // A LOG_SITE_OFF write among failing steps. The write's step is known from the ports only to within
+  // MARGIN steps, so the feed stops short of that window, the drained records show the first step
+  // judged with the new value, and the model takes the new value from that step. Site 0 fails in
+  // every step around the window, so the steps at P3 in the write's cycle and in the next one fail.
+  task automatic site_off_switch(logic [3:0] value, output int switch_step);
+    int predicted;
+    int first;
+    int last;
+    int marker;
+    int low;
+    int high;
+    int step;
+    bit seen;
+    bit turning_on;
+    longint deadline;
+    logic [3:0] old;
+    logic [3:0] flags;
+    logic [31:0] unused;
+
+    old = site_off_setting;
+    turning_on = old[0] && !value[0];
+    if ((old ^ value) != 4'b0001) model.bench_error("a resolved LOG_SITE_OFF write must change site 0 alone");
+    wait_words(20);
+    predicted = step_now() + WRITE_STEPS;
+    flood(predicted - 3 * MARGIN, 6 * MARGIN, FLOOD_CHANNEL);
+    feed_limit = predicted - 3 * MARGIN;
+    spi_request(SPI_RAW_WRITE, REG_LOG_SITE_OFF, {28'b0, value}, '0, unused);
+    first = last_write_step - MARGIN;
+    last = last_write_step + MARGIN;
+    if (first < predicted - 3 * MARGIN + 2 || last > predicted + 3 * MARGIN - 2)
+      model.bench_error($sformatf("LOG_SITE_OFF write at step %0d, predicted %0d", last_write_step, predicted));
+    marker = last + 20;
+    force_vector(marker, MARKER_CHANNEL);
+
+    // wait for the marker's record
+    deadline = now_ps() + 64'd100000000;
+    seen = 1'b0;
+    while (!seen && now_ps() < deadline) begin
+      wait_words(20);
+      foreach (received[i]) if (record_step(received[i]) >= marker) seen = 1'b1;
+    end
+    if (!seen) fail($sformatf("no record of marker step %0d after a LOG_SITE_OFF write", marker));
+
+    low = first;
+    high = last + 1;
+    foreach (received[i]) begin
+      step = record_step(received[i]);
+      if (step < first || step > last) continue;
+      flags = received[i][91:88];
+      if ((flags & ~old) != 0 && (flags & ~value) == 0 && step + 1 > low) low = step + 1;
+      if ((flags & ~value) != 0 && (flags & ~old) == 0 && step < high) high = step;
+    end
+    if (low > high && turning_on) fail($sformatf("site 0 logged again at step %0d but left out at step %0d", high, low - 1));
+    if (low > high && !turning_on) fail($sformatf("site 0 left out at step %0d but logged again at step %0d", high, low - 1));
+    switch_step = turning_on ? high : low;
+    if (switch_step <= first || switch_step > last)
+      fail($sformatf("LOG_SITE_OFF %h took effect at step %0d, outside steps %0d to %0d of its write",
+                     value, switch_step, first, last));
+    note($sformatf("LOG_SITE_OFF %h -> %h applies from step %0d, %0d steps after the write's step",
+                   old, value, switch_step, switch_step - last_write_step));
+    push_event(switch_step, EVENT_SITE_OFF_AT, 0, value, switch_step);
+    site_off_setting = value;
+    feed_limit = NEVER;
+  endtask
+
+  // The model knows the drain's reads only at the feed's step, so LOG_LEVEL is judged with the drain held.
+  task automatic read_log_state();
+    logic [31:0] value;
+    if (hold_mode == HOLD_HIGH) reg_read(REG_LOG_LEVEL, value);
+    reg_read(REG_LOST_COUNT, value);
+    reg_read(REG_LOG_SITE_OFF, value);
+    read_status(1'b0);
+  endtask
+
+  // Site 0 fails in every vector and is left out while the other sites' sparse fails are all logged,
+  // then the bit is set and cleared in mid-run with site 0 failing around each write.
+  localparam int FLOOD_STEPS = 1500;
+
+  task automatic site_off_flood();
+    logic [31:0] value;
+    int first;
+    int step;
+    int logged_before;
+    quiet_write(REG_LOG_SITE_OFF, 32'h1);
+    logged_before = model.written;
+    first = step_now() + 100;
+    flood(first, FLOOD_STEPS, FLOOD_CHANNEL);
+    wait_step(first + FLOOD_STEPS / 3);
+    read_log_state();
+    read_results();
+    hold_mode = HOLD_HIGH;
+    wait_words(20);
+    read_log_state();
+    hold_mode = HOLD_RANDOM;
+    wait_step(first + FLOOD_STEPS + 100);
+    logged_before = model.written - logged_before;
+    wait_records(64'd100000000);
+    reg_read(REG_LOST_COUNT, value);
+    if (value != 0) fail($sformatf("LOST_COUNT %0d with the flooding site left out of the log", value));
+    read_status(1'b1);
+    note($sformatf("%0d records of sites 1 to 3 logged beside %0d failing steps of site 0", logged_before,
+                   FLOOD_STEPS));
+    if (logged_before < 20) fail($sformatf("only %0d records logged while site 0 flooded", logged_before));
+
+    fail_ppm = 1000;
+    for (int i = 0; i < 2; i++) begin
+      site_off_switch(4'b0000, step);
+      wait_words(random_range(50, 200));
+      site_off_switch(4'b0001, step);
+      wait_words(random_range(50, 200));
+    end
+    wait_records(64'd100000000);
+  endtask
+
+  // Overflow with site 0 left out: its steps are neither lost nor counted. Then room in the log and an
+  // overflow clear among steps of site 0 alone, so the next logged step carries record bit 123, and a
+  // lost-count clear among steps of site 0 alone.
+  task automatic site_off_overflow();
+    logic [31:0] value;
+    int first;
+    int extra;
+    hold_mode = HOLD_LOW;
+    wait_records(64'd100000000);
+    quiet_site_off_masks();
+    quiet_write(REG_LOG_SITE_OFF, 32'h1);
+    hold_mode = HOLD_HIGH;
+    wait_words(100);
+    extra = random_range(20, 60);
+    first = step_now() + 100;
+    burst(first + 100, LOG_RECORDS + extra, MARKER_CHANNEL);
+    flood(first, LOG_RECORDS + extra + 400, FLOOD_CHANNEL);
+    wait_step(first + LOG_RECORDS + extra + 300);
+    read_log_state();
+    reg_read(REG_LOST_COUNT, value);
+    if (value != extra - 2)
+      fail($sformatf("lost count %0d after %0d logged steps past 2,048 and site 0 left out", value, extra));
+    wait_step(first + LOG_RECORDS + extra + 500);
+    burst_first = NEVER;
+    burst_last = NEVER;
+    reg_read(REG_LOST_COUNT, value);
+    if (value != extra - 2) fail($sformatf("lost count %0d after site 0 went on failing, want %0d", value, extra - 2));
+
+    // overflow clear
+    hold_mode = HOLD_LOW;
+    wait_words(400);
+    hold_mode = HOLD_HIGH;
+    wait_words(50);
+    read_log_state();
+    first = step_now() + 50;
+    flood(first, 900, FLOOD_CHANNEL);
+    wait_step(first + 20);
+    reg_write(REG_STATUS, 32'h1 << ST_LOG_OVERFLOW);
+    force_vector(step_now() + 100, MARKER_CHANNEL);
+    wait_words(150);
+    read_log_state();
+
+    // lost-count clear
+    reg_write(REG_COMMAND, 32'h2);
+    reg_read(REG_LOST_COUNT, value);
+    force_vector(step_now() + 60, MARKER_CHANNEL | 24'h010000);
+    wait_words(300);
+    read_log_state();
+  endtask
+
+  // The slip recalibration's writes of CONTROL (0x27, then 0x07) leave LOG_SITE_OFF as it is, with
+  // sites 0 and 2 flooding and left out, then both are logged again.
+  localparam int RECALIBRATION_FLOOD = 1500;
+
+  task automatic site_off_recalibration();
+    logic [31:0] value;
+    int first;
+    quiet_site_off_masks();
+    quiet_write(REG_LOG_SITE_OFF, 32'h5);
+    first = step_now() + 100;
+    flood(first, RECALIBRATION_FLOOD, FLOOD_CHANNEL | 24'h100000);
+    wait_step(first + 200);
+    hold_mode = HOLD_HIGH;
+    wait_words(20);
+    read_log_state();
+    hold_mode = HOLD_RANDOM;
+
+    settle_lane_quiet(1);
+    lane_leave(1, 3'b111, 3'b010);
+    reg_read(REG_LOG_SITE_OFF, value);
+    set_lane_state(1, LANE_UNKNOWN, 0);
+    write_control(3'b111, 3'b000);
+    rejoin(1, "recalibration");
+    reg_read(REG_LOG_SITE_OFF, value);
+    if (value !== 32'h5) fail($sformatf("LOG_SITE_OFF %08h after the recalibration writes, want 5", value));
+    reg_read(REG_CONTROL, value);
+    wait_step(first + RECALIBRATION_FLOOD + 100);
+    read_log_state();
+    read_results();
+
+    // sites 0 and 2 on again
+    quiet_write(REG_LOG_SITE_OFF, 32'h8);
+    first = step_now() + 100;
+    flood(first, 200, FLOOD_CHANNEL | 24'h100000);
+    wait_step(first + 250);
+    read_log_state();
+  endtask
+
+  // Register limits and the reset value, the log decision with sites 0 and 2 left out, rst_n in
+  // mid-traffic and test mode.
+  task automatic site_off_registers();
+    logic [31:0] value;
+    int first;
+    reg_read(REG_ID, value);
+    reg_read(REG_LOG_SITE_OFF, value);
+    if (value !== 32'h0) fail($sformatf("LOG_SITE_OFF %08h after rst_n", value));
+    reg_write(REG_LOG_SITE_OFF, 32'hFFFF_FFFA);
+    reg_read(REG_LOG_SITE_OFF, value);
+    for (int i = 0; i < 3; i++) begin
+      reg_write(REG_LOG_SITE_OFF, random32());
+      reg_read(REG_LOG_SITE_OFF, value);
+    end
+    reg_write(REG_LOG_SITE_OFF, 32'h0000_0005);
+    reg_read(REG_LOG_SITE_OFF, value);
+    if (value !== 32'h5) fail($sformatf("LOG_SITE_OFF reads %08h after a write of 5", value));
+    reg_read(REG_CONTROL, value);
+
+    start_session(24'h000800);
+    site_off_masks();
+    hold_mode = HOLD_RANDOM;
+    hold_ppm = 100000;
+    traffic(1500);
+    first = step_now() + 100;
+    flood(first, 400, FLOOD_CHANNEL | 24'h100000);
+    wait_step(first + 200);
+    hold_mode = HOLD_HIGH;
+    wait_words(20);
+    read_log_state();
+    hold_mode = HOLD_RANDOM;
+    wait_step(first + 500);
+    read_log_state();
+
+    // rst_n in mid-traffic returns LOG_SITE_OFF to 0
+    quiet_write(REG_LOG_SITE_OFF, 32'hF);
+    burst(step_now() + 20, 400, random_mask(500000));
+    wait_words(random_range(30, 300));
+    reset_assert();
+    #(RESET_MIN);
+    reset_release();
+    wait_words(30);
+    reg_read(REG_LOG_SITE_OFF, value);
+    if (value !== 32'h0) fail($sformatf("LOG_SITE_OFF %08h after rst_n in mid-traffic", value));
+    start_session(24'h000900);
+    site_off_masks();
+    traffic(1500);
+    first = step_now() + 100;
+    flood(first, 100, FLOOD_CHANNEL);
+    wait_step(first + 200);
+    read_log_state();
+    read_results();
+    site_off_test_mode();
+  endtask
+
+  // In test mode LOG_SITE_OFF holds 0 and a write is not kept, so every failing step is logged. The
+  // drain is held, so two records leave the banks and LOG_LEVEL shows the rest.
+  localparam int TEST_LOGGED = 6;
+
+  task automatic site_off_test_mode();
+    logic [31:0] value;
+    reset_assert();
+    armed = 1'b0;
+    hold_mode = HOLD_HIGH;
+    for (int l = 0; l < 4; l++) lane_run[l] = 1'b0;
+    pins_held = 1'b1;
+    seq_data = CODE_IDLE;
+    rx0_data = '0;
+    rx1_data = '0;
+    rx2_data = '0;
+    switch_test_mode(1'b1);
+    rst_n = 1'b1;
+    for (int i = 0; i < 30; i++) set_test_pins(CODE_IDLE, 8'h00);
+    raw_write(REG_SITE_MASK, 32'h0000_0001);
+    raw_write(REG_LOG_SITE_OFF, 32'hF);
+    reg_peek(REG_LOG_SITE_OFF, value);
+    if (value !== 32'h0) fail($sformatf("test mode: LOG_SITE_OFF reads %08h after a write of F", value));
+    for (int i = 0; i < 30; i++) set_test_pins(CODE_IDLE, 8'h00);
+    set_test_pins(CODE_START, 8'h00);
+    for (int i = 0; i < 20; i++) set_test_pins(CODE_IDLE, 8'h00);
+    for (int i = 0; i < 2 * TEST_LOGGED; i++) set_test_pins(CODE_IDLE, (i % 2 == 0) ? 8'h01 : 8'h00);
+    for (int i = 0; i < 20; i++) set_test_pins(CODE_IDLE, 8'h00);
+    set_test_pins(CODE_STOP, 8'h00);
+    for (int i = 0; i < 20; i++) set_test_pins(CODE_IDLE, 8'h00);
+    reg_peek(REG_LOG_LEVEL, value);
+    if (value !== 32'(TEST_LOGGED - 2))
+      fail($sformatf("test mode: LOG_LEVEL %0d after %0d failing steps with LOG_SITE_OFF written F, want %0d",
+                     value, TEST_LOGGED, TEST_LOGGED - 2));
+    reg_peek(REG_LOST_COUNT, value);
+    if (value !== 32'h0) fail($sformatf("test mode: LOST_COUNT %0d", value));
+
+    // back to func mode through rst_n
+    rst_n = 1'b0;
+    switch_test_mode(1'b0);
+    pins_held = 1'b0;
+    hold_mode = HOLD_LOW;
+    for (int l = 0; l < 4; l++) lane_run[l] = 1'b1;
+    #(RESET_MIN);
+    reset_release();
+    wait_words(100);
+    reg_read(REG_LOG_SITE_OFF, value);
+    read_status(1'b1);
+  endtask
 endmodule
