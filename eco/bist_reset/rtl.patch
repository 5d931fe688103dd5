diff -ruN a/rtl/top/rcmc_mbist.sv b/rtl/top/rcmc_mbist.sv
--- a/rtl/top/rcmc_mbist.sv
+++ b/rtl/top/rcmc_mbist.sv
@@ -6,6 +6,7 @@
   input  logic        command_toggle,
   input  logic [2:0]  command_mask,
   output logic        answer_toggle,
+  output logic        lost_toggle,
   output logic        answer_refused,
   output logic        answer_fail,
   output logic [17:0] answer_flags,
@@ -98,6 +99,7 @@
   logic        stop;
   logic        accept;
   logic        refuse;
+  logic        send;
   logic [2:0]  group_next;
 
   assign stop = ~core_run | tap_reset_seen;
@@ -277,14 +279,26 @@
     endcase
   end
 
+  // A command that a core reset ends without an answer toggles lost_toggle
+  // once: one whose toggle arrives while the core is in reset or settling
+  // from it, and an accepted run that a core reset cuts before its answer
+  // is sent. A run that a TAP reset aborted toggles nothing.
+  logic lost;
+  logic cut;
+  logic owed;
+
+  assign lost = (command_delayed != command_seen) & adopt & ~tap_reset_seen;
+  assign cut = owed & ~core_run & ~send;
+
   // answer data one cycle ahead of its toggle
-  logic send;
 
   always_ff @(posedge clk) begin
     send <= 1'b0;
 
     if (tap_reset_seen) begin
       answer_toggle <= 1'b0;
+      lost_toggle <= 1'b0;
+      owed <= 1'b0;
       answer_refused <= 1'b0;
       answer_fail <= 1'b0;
       answer_flags <= '0;
@@ -293,6 +307,16 @@
         answer_toggle <= ~answer_toggle;
       end
 
+      if (lost || cut) begin
+        lost_toggle <= ~lost_toggle;
+      end
+
+      if (accept) begin
+        owed <= 1'b1;
+      end else if (send || cut) begin
+        owed <= 1'b0;
+      end
+
       if (state == RUN_FREEZE && !aborted && !stop) begin
         answer_refused <= 1'b0;
         answer_fail <= |bist_fail;
diff -ruN a/rtl/top/rcmc_tap.sv b/rtl/top/rcmc_tap.sv
--- a/rtl/top/rcmc_tap.sv
+++ b/rtl/top/rcmc_tap.sv
@@ -7,11 +7,11 @@
   output logic        jtag_tdo_en,
   input  logic        scan_mode,
   input  logic        scan_rst_n,
-  input  logic        core_rst_n,
   output logic        tap_reset,
   output logic        command_toggle,
   output logic [2:0]  command_mask,
   input  logic        answer_toggle,
+  input  logic        lost_toggle,
   input  logic        answer_refused,
   input  logic        answer_fail,
   input  logic [17:0] answer_flags
@@ -122,7 +122,9 @@
   // answer from the core
   logic       answer_sync;
   logic       answer_seen;
-  logic       core_up;
+  logic       lost_sync;
+  logic       lost_seen;
+  logic       lost_new;
   logic [1:0] settle;
   logic       adopt;
   logic       answer_new;
@@ -137,17 +139,22 @@
     .sync_out (answer_sync)
   );
 
-  rcmc_sync u_core_reset_sync (
+  // the core toggles lost_toggle for each command that a core reset ends
+  // without an answer, so the TAP learns of a core reset at any TCK rate,
+  // stopped TCK included; a synchronizer of the reset level would miss one
+  // that starts and ends between two TCK edges
+  rcmc_sync u_lost_sync (
     .clk      (jtag_tck),
     .rst_n    (tap_rst_n),
-    .async_in (core_rst_n),
-    .sync_out (core_up)
+    .async_in (lost_toggle),
+    .sync_out (lost_sync)
   );
 
-  // the core clears its answer toggle while it sees this TAP in reset, so the
-  // toggle is taken as it stands until it has settled
+  // the core clears its answer and lost toggles while it sees this TAP in
+  // reset, so the toggles are taken as they stand until they have settled
   assign adopt = tap_reset | (settle != 2'd0);
   assign answer_new = ~adopt & (answer_sync != answer_seen);
+  assign lost_new = ~adopt & (lost_sync != lost_seen);
 
   // one data register for every instruction
   logic [31:0] dr_shift;
@@ -189,6 +196,7 @@
     if (!tap_rst_n) begin
       settle <= 2'd3;
       answer_seen <= 1'b0;
+      lost_seen <= 1'b0;
       pending <= 1'b0;
       done <= 1'b0;
       control <= 4'd0;
@@ -196,6 +204,7 @@
     end else if (entering_reset) begin
       settle <= 2'd3;
       answer_seen <= answer_sync;
+      lost_seen <= lost_sync;
       pending <= 1'b0;
       done <= 1'b0;
       control <= 4'd0;
@@ -205,14 +214,17 @@
       end
 
       answer_seen <= answer_sync;
+      lost_seen <= lost_sync;
 
       if (answer_new) begin
         pending <= 1'b0;
         done <= 1'b1;
       end
 
-      // a command lost in a core reset is never answered
-      if (!core_up) begin
+      // a command that a core reset ended is never answered: at most one
+      // command is outstanding, and each ends with one change of either
+      // toggle, so the next command is sent only after that change
+      if (lost_new) begin
         pending <= 1'b0;
       end
 
diff -ruN a/rtl/top/rcmc_test.sv b/rtl/top/rcmc_test.sv
--- a/rtl/top/rcmc_test.sv
+++ b/rtl/top/rcmc_test.sv
@@ -28,6 +28,7 @@
   logic        command_toggle;
   logic [2:0]  command_mask;
   logic        answer_toggle;
+  logic        lost_toggle;
   logic        answer_refused;
   logic        answer_fail;
   logic [17:0] answer_flags;
@@ -42,11 +43,11 @@
     .jtag_tdo_en    (jtag_tdo_en),
     .scan_mode      (scan_mode),
     .scan_rst_n     (scan_rst_n),
-    .core_rst_n     (core_rst_n),
     .tap_reset      (tap_reset),
     .command_toggle (command_toggle),
     .command_mask   (command_mask),
     .answer_toggle  (answer_toggle),
+    .lost_toggle    (lost_toggle),
     .answer_refused (answer_refused),
     .answer_fail    (answer_fail),
     .answer_flags   (answer_flags)
@@ -60,6 +61,7 @@
     .command_toggle   (command_toggle),
     .command_mask     (command_mask),
     .answer_toggle    (answer_toggle),
+    .lost_toggle      (lost_toggle),
     .answer_refused   (answer_refused),
     .answer_fail      (answer_fail),
     .answer_flags     (answer_flags),
