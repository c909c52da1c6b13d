diff -ru a/rtl/collagen_core.sv b/rtl/collagen_core.sv
--- a/rtl/collagen_core.sv
+++ b/rtl/collagen_core.sv
@@ -82,6 +82,7 @@
     logic [2:0]   lane_reset;
     logic [167:0] delays;
     logic [95:0]  site_masks;
+    logic [3:0]   log_site_off;
     logic         clear_results;
     logic         lost_clear;
     logic         overflow_clear;
@@ -350,6 +351,7 @@
         .pins           (p3_pins),
         .joined         (p3_joined),
         .nibble         (p3_nibble),
+        .log_site_off   (log_site_off),
         .overflow_clear (overflow_clear),
         .lost_clear     (lost_clear),
         .drain_holding  (drain_holding),
@@ -434,6 +436,7 @@
     csr u_csr (
         .clk                 (clk_core),
         .rst_n               (core_rst_n),
+        .test_mode           (test_mode),
         .register_address    (register_address),
         .write_strobe        (write_strobe),
         .write_data          (write_data),
@@ -442,6 +445,7 @@
         .lane_reset          (lane_reset),
         .delays              (delays),
         .site_masks          (site_masks),
+        .log_site_off        (log_site_off),
         .clear_results       (clear_results),
         .lost_clear          (lost_clear),
         .overflow_clear      (overflow_clear),
diff -ru a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -2,6 +2,7 @@
 module csr (
     input  logic               clk,
     input  logic               rst_n,
+    input  logic               test_mode,
 
     // spi_target
     input  logic [6:0]         register_address,
@@ -14,6 +15,7 @@
     output logic [2:0]         lane_reset,
     output logic [24*7-1:0]    delays,                      // channel c at [7c+6:7c]
     output logic [4*24-1:0]    site_masks,                  // site s at [24s+23:24s]
+    output logic [3:0]         log_site_off,                // site s left out of the log decision
 
     // one-cycle pulses, registered
     output logic               clear_results,
@@ -55,12 +57,13 @@
     localparam logic [6:0]  LOG_LEVEL = 7'h03;
     localparam logic [6:0]  LOST_COUNT = 7'h04;
     localparam logic [6:0]  COMMAND = 7'h05;
+    localparam logic [6:0]  LOG_SITE_OFF = 7'h06;
     localparam logic [6:0]  SITE_MASK = 7'h08;              // 4 words
     localparam logic [6:0]  DELAY = 7'h10;                  // 6 words
     localparam logic [6:0]  PIN_FIRST_LO = 7'h20;           // 24 words
     localparam logic [6:0]  PIN_INFO = 7'h38;               // 24 words
     localparam logic [6:0]  SITE_RESULTS = 7'h50;           // 4 groups of 4 words
-    localparam logic [31:0] ID_VALUE = 32'h46434D01;
+    localparam logic [31:0] ID_VALUE = 32'h46434D02;
 
     logic        command_write;
     logic        status_write;
@@ -74,6 +77,7 @@
     logic [31:0] site_word;
     logic [31:0] delay_word;
     logic [31:0] read_value;
+    logic        site_off_rst_n;
 
     // CONFIGURATION
     always_ff @(posedge clk or negedge rst_n) begin
@@ -112,6 +116,19 @@
         end
     end
 
+    // LOG SITE ENABLES
+    // test_mode holds the register in reset, so that scan capture sees the log decision
+    // with every site on and the log writer's logic stays testable.
+    assign site_off_rst_n = rst_n && !test_mode;
+
+    always_ff @(posedge clk or negedge site_off_rst_n) begin
+        if (!site_off_rst_n) begin
+            log_site_off <= '0;
+        end else if (write_strobe && (register_address == LOG_SITE_OFF)) begin
+            log_site_off <= write_data[3:0];
+        end
+    end
+
     // CLEAR PULSES
     // Registered, because the result clear fans out to every locate register across the die.
     assign command_write = write_strobe && (register_address == COMMAND);
@@ -199,6 +216,8 @@
             read_value = {20'd0, log_level};
         end else if (register_address == LOST_COUNT) begin
             read_value = {8'd0, lost_count};
+        end else if (register_address == LOG_SITE_OFF) begin
+            read_value = {28'd0, log_site_off};
         end else if (register_address[6:2] == SITE_MASK[6:2]) begin
             read_value = {8'd0, site_masks[24*register_address[1:0] +: 24]};
         end else if ((register_address[6:3] == DELAY[6:3]) && (register_address[2:0] < 3'd6)) begin
diff -ru a/rtl/log_writer.sv b/rtl/log_writer.sv
--- a/rtl/log_writer.sv
+++ b/rtl/log_writer.sv
@@ -12,6 +12,7 @@
     input  logic [23:0]             pins,
     input  logic [2:0]              joined,
     input  logic [3:0]              nibble,
+    input  logic [3:0]              log_site_off,           // from csr
 
     // csr
     input  logic                    overflow_clear,         // one-cycle pulse
@@ -39,7 +40,7 @@
 
     localparam int POINTER_BITS = ADDRESS_BITS + 3;
 
-    logic failing;
+    logic logged;
     logic full;
     logic lost;
     logic lost_counted;                                     // lost in the cycle before, not cleared
@@ -50,11 +51,11 @@
     // ACCEPT OR LOSE
     // The top pointer bit is the wrap bit, so equal word and bank bits with different wrap
     // bits mean all 2^(POINTER_BITS-1) records are stored.
-    assign failing = |site_flags;
+    assign logged = |(site_flags & ~log_site_off);
     assign full = (write_pointer[POINTER_BITS-1] != read_pointer[POINTER_BITS-1])
                && (write_pointer[POINTER_BITS-2:0] == read_pointer[POINTER_BITS-2:0]);
-    assign write_next = failing && !full && !log_overflow;
-    assign lost = failing && (full || log_overflow);
+    assign write_next = logged && !full && !log_overflow;
+    assign lost = logged && (full || log_overflow);
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
