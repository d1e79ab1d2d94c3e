diff -ru a/rtl/lane_check.sv b/rtl/lane_check.sv
--- a/rtl/lane_check.sv
+++ b/rtl/lane_check.sv
@@ -11,6 +11,7 @@
   input  logic [5:0]  threshold,
   input  logic        enable,
   input  logic        restart,        // one-cycle pulse, back to HUNT without a record
+  input  logic        moving,         // a map write moves this unit at the next edge
   output logic        slip,
   output logic        locked,
   output logic        counted,        // L9, a counted compare
@@ -259,6 +260,8 @@
   // before a map write, shows in the words here 4 cycles later. Reset, restart and disable
   // therefore load settle with 4 rather than clear it, so the first seed takes a word at the
   // final offset.
+  // A slip from the last compare before a map write that moves this unit is dropped. It would
+  // leave in the first cycle of the new map, and the crossbar would take it to the new source.
   always_ff @(posedge clk) begin
     if (reset || abort) begin
       locked      <= 1'b0;
@@ -268,7 +271,7 @@
       event_valid <= 1'b0;
     end else begin
       locked      <= attempt_pass | (locked_compare & ~loss);
-      slip        <= relock;
+      slip        <= relock & ~moving;
       settle      <= relock ? 3'd5 : settle - 3'(settle != 3'd0);
       counted     <= attempt_pass | locked_compare;
       event_valid <= attempt_pass | (locked_compare & any_error);
diff -ru a/rtl/ripple_lm.sv b/rtl/ripple_lm.sv
--- a/rtl/ripple_lm.sv
+++ b/rtl/ripple_lm.sv
@@ -87,6 +87,7 @@
   logic [LANES-1:0][5:0]  threshold;
   logic [LANES-1:0]       enable;
   logic [LANES-1:0]       restart;
+  logic [LANES-1:0]       moving;
   logic [LANES-1:0]       skew_written;
   logic                   snapshot;
   logic                   clear;
@@ -259,6 +260,7 @@
       .threshold      (threshold[l]),
       .enable         (enable[l]),
       .restart        (restart[l]),
+      .moving         (moving[l]),
       .slip           (logical_slip[l]),
       .locked         (locked[l]),
       .counted        (counted[l]),
@@ -449,6 +451,7 @@
     .threshold    (threshold),
     .enable       (enable),
     .restart      (restart),
+    .moving       (moving),
     .skew_written (skew_written),
     .snapshot     (snapshot),
     .clear        (clear),
diff -ru a/rtl/rx_regs.sv b/rtl/rx_regs.sv
--- a/rtl/rx_regs.sv
+++ b/rtl/rx_regs.sv
@@ -14,6 +14,7 @@
   output logic [7:0][5:0]  threshold,
   output logic [7:0]       enable,
   output logic [7:0]       restart,      // logical lanes moved by a map write or given a new order
+  output logic [7:0]       moving,       // logical lanes that this cycle's map write moves
   output logic [7:0]       skew_written, // physical lanes whose skew was written
   output logic             snapshot,
   output logic             clear,
@@ -63,6 +64,7 @@
     for (int lane = 0; lane < 8; lane++) begin
       skew_write[lane]  = write_access & (addr[7:3] == PAGE_SKEW) & (addr[2:0] == 3'(lane));
       check_write[lane] = write_access & (addr[7:3] == PAGE_CHECK) & (addr[2:0] == 3'(lane));
+      moving[lane]      = map_write & (wdata[3*lane +: 3] != lane_map[lane]);
     end
   end
 
