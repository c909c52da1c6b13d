diff -ru a/model/collagen_model.sv b/model/collagen_model.sv
--- a/model/collagen_model.sv
+++ b/model/collagen_model.sv
@@ -5,7 +5,7 @@
   localparam int LANES = 3;
   localparam int ALIGN_DEPTH = 80;           // the chip's default, never overridden
   localparam int LOG_RECORDS = 2048;
-  localparam logic [31:0] CHIP_ID = 32'h46434D01;
+  localparam logic [31:0] CHIP_ID = 32'h46434D02;
 
   // SEQUENCER CODES
   localparam logic [3:0] CODE_IDLE = 4'h0;
@@ -20,6 +20,7 @@
   localparam int REG_LOG_LEVEL = 'h03;
   localparam int REG_LOST_COUNT = 'h04;
   localparam int REG_COMMAND = 'h05;
+  localparam int REG_LOG_SITE_OFF = 'h06;
   localparam int REG_SITE_MASK = 'h08;
   localparam int REG_DELAY = 'h10;
   localparam int REG_PIN_FIRST_LO = 'h20;
@@ -45,6 +46,7 @@
   localparam int WINDOW_CLEAR_RESULTS = 1;
   localparam int WINDOW_CLEAR_LOST = 2;
   localparam int WINDOW_CLEAR_OVERFLOW = 3;
+  localparam int WINDOW_SITE_OFF = 4;
 
   typedef struct {
     logic [127:0] bits;
@@ -101,6 +103,8 @@
     logic [23:0] old_mask [SITES];
     logic [6:0] old_delay [CHANNELS];
     logic [6:0] control;
+    logic [3:0] site_off;          // sites left out of the log decision
+    logic [3:0] old_site_off;
 
     // ALIGNMENT ROWS
     logic [23:0] row_bits [ALIGN_DEPTH];
@@ -183,6 +187,8 @@
         row_known[i] = '0;
       end
       control = 7'h07;
+      site_off = '0;
+      old_site_off = '0;
       row_head = 0;
       steps = 0;
       step_index = 0;
@@ -246,6 +252,26 @@
       control = value & 7'h77;
     endfunction
 
+    // LOG_SITE_OFF is read by the log decision of the step at P3, so a write
+    // whose step is uncertain must not meet a step that the new value judges
+    // otherwise, unless the bench has found the switch step from the records.
+    function void write_site_off(logic [3:0] value, int last);
+      bit open;
+      open = 1'b0;
+      foreach (windows[i]) if (windows[i].kind == WINDOW_SITE_OFF) open = 1'b1;
+      if (!open) old_site_off = site_off;
+      windows.push_back('{WINDOW_SITE_OFF, step_index, last});
+      site_off = value;
+    endfunction
+
+    function void set_site_off(logic [3:0] value);
+      site_off = value;
+    endfunction
+
+    function automatic bit log_decision(logic [3:0] flags, logic [3:0] off);
+      return (flags & ~off) != 4'b0;
+    endfunction
+
     function void clear_results(int last);
       windows.push_back('{WINDOW_CLEAR_RESULTS, step_index, last});
       foreach (pin_valid[c]) begin
@@ -370,6 +396,11 @@
       end
 
       out.failing = out.running && (out.flags != 4'b0);
+      foreach (windows[i])
+        if (windows[i].kind == WINDOW_SITE_OFF && step_index <= windows[i].last && out.failing
+            && log_decision(out.flags, old_site_off) != log_decision(out.flags, site_off))
+          bench_error($sformatf("step %0d: a LOG_SITE_OFF write lands where it changes the log decision",
+                                step_index));
       out.logged = 1'b0;
       out.lost = 1'b0;
 
@@ -400,7 +431,7 @@
       end
 
       // log
-      if (out.failing) begin
+      if (out.failing && log_decision(out.flags, site_off)) begin
         if (overflow || stored() >= LOG_RECORDS) begin
           overflow = 1'b1;
           if (lost != 24'hFFFFFF) lost = lost + 24'd1;
@@ -439,8 +470,8 @@
               if (out.lost)
                 bench_error($sformatf("step %0d: a lost-count clear lands beside a lost record", step_index));
             WINDOW_CLEAR_OVERFLOW:
-              if (out.failing)
-                bench_error($sformatf("step %0d: an overflow clear lands beside a failing step", step_index));
+              if (out.failing && log_decision(out.flags, site_off))
+                bench_error($sformatf("step %0d: an overflow clear lands beside a logged step", step_index));
             default: ;
           endcase
         end
@@ -488,6 +519,7 @@
         REG_LOG_LEVEL: value = stored();
         REG_LOST_COUNT: value = {8'b0, lost};
         REG_COMMAND: value = '0;
+        REG_LOG_SITE_OFF: value = {28'b0, site_off};
         default: begin
           if (address_word >= REG_SITE_MASK && address_word < REG_SITE_MASK + SITES) begin
             value = {8'b0, site_mask[address_word - REG_SITE_MASK]};
