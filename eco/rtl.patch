--- a/rtl/ect.sv
+++ b/rtl/ect.sv
@@ -111,6 +111,8 @@
   logic log_enable;
   logic log_pop;
   logic log_pop_done;
+  logic log_remove;
+  logic log_marked;
   logic [31:0] log_data;
   logic [8:0] log_count;
   logic [31:0] log_dropped;
@@ -345,6 +347,8 @@
     .pop(log_pop),
     .pop_done(log_pop_done),
     .pop_data(log_data),
+    .remove(log_remove),
+    .marked(log_marked),
     .count(log_count),
     .dropped(log_dropped),
     .clear_dropped(log_clear_dropped)
@@ -376,6 +380,8 @@
     .log_pop(log_pop),
     .log_pop_done(log_pop_done),
     .log_data(log_data),
+    .log_remove(log_remove),
+    .log_marked(log_marked),
     .log_count(log_count),
     .log_dropped(log_dropped),
     .log_clear_dropped(log_clear_dropped)
--- a/rtl/ect_event_log.sv
+++ b/rtl/ect_event_log.sv
@@ -8,6 +8,8 @@
   input  logic        pop,
   output logic        pop_done,
   output logic [31:0] pop_data,
+  input  logic        remove,
+  output logic        marked,
   output logic [8:0]  count,
   output logic [31:0] dropped,
   input  logic        clear_dropped
@@ -31,9 +33,10 @@
   assign drop = write && full;
   assign read_start = pop && !reading && !accept && !empty;
 
-  // The read pointer moves only if the pop is still asserted when the data is
-  // returned. A pop withdrawn by a reset of the handshake then loses no entry.
-  assign commit = pop && reading;
+  // A read leaves the entry in place and marks it as read. Only a removal of a
+  // marked entry moves the read pointer, so a read or removal abandoned by a
+  // reset of the handshake loses no entry and a repeated removal removes none.
+  assign commit = remove && marked;
 
   // Answer the pop
   assign pop_done = pop && (reading || empty);
@@ -67,6 +70,15 @@
     end
   end
 
+  // Mark the oldest entry once a read has returned it
+  always_ff @(posedge clock) begin
+    if (reset || commit) begin
+      marked <= 1'b0;
+    end else if (pop && reading) begin
+      marked <= 1'b1;
+    end
+  end
+
   // Count dropped events, let a clear win
   always_ff @(posedge clock) begin
     if (reset || clear_dropped) begin
--- a/rtl/ect_regs.sv
+++ b/rtl/ect_regs.sv
@@ -25,6 +25,8 @@
   output logic        log_pop,
   input  logic        log_pop_done,
   input  logic [31:0] log_data,
+  output logic        log_remove,
+  input  logic        log_marked,
   input  logic [8:0]  log_count,
   input  logic [31:0] log_dropped,
   output logic        log_clear_dropped
@@ -37,7 +39,7 @@
   localparam logic [15:0] LOG_COUNT_ADDRESS = 16'h0028;
   localparam logic [15:0] LOG_DATA_ADDRESS = 16'h002C;
   localparam logic [15:0] LOG_DROPPED_ADDRESS = 16'h0030;
-  localparam logic [31:0] ID_VALUE = {16'h4543, 8'h01, 8'(DECODERS)};
+  localparam logic [31:0] ID_VALUE = {16'h4543, 8'h02, 8'(DECODERS)};
   localparam int COUNTERS = 6;
 
   logic                      mgmt_reset_seen;
@@ -121,7 +123,7 @@
         read_value = {23'd0, log_count};
       end
       LOG_DATA_ADDRESS: begin
-        access_valid = !held_write;
+        access_valid = !held_write || log_marked;
       end
       LOG_DROPPED_ADDRESS: begin
         read_value = log_dropped;
@@ -185,6 +187,7 @@
   end
 
   assign log_clear_dropped = write_start && address == LOG_DROPPED_ADDRESS;
+  assign log_remove = write_start && address == LOG_DATA_ADDRESS;
 
   // Collect counter events
   assign increment[0] = {1'b0, read_corrected};
