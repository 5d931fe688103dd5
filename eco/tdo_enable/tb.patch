--- a/tb/rcmc_tb_tap.sv
+++ b/tb/rcmc_tb_tap.sv
@@ -5,7 +5,8 @@
   output logic jtag_trst_n,
   output logic jtag_tms,
   output logic jtag_tdi,
-  input  logic jtag_tdo
+  input  logic jtag_tdo,
+  input  logic jtag_tdo_en
 );
 
   timeunit 1ns;
@@ -33,6 +34,18 @@
   tap_state_t state = TEST_LOGIC_RESET;
   bit armed = 1'b0;
 
+  // jtag_trst_n is released through a two-flop synchronizer on TCK, so the
+  // TAP ignores TMS at the first two rising edges after the release
+  int edges_since_release = 0;
+
+  // checks of jtag_tdo_en
+  int enable_checks = 0;
+  int enable_high_checks = 0;
+  int enable_reset_checks = 0;
+  int enable_drop_checks = 0;
+  int first_enable_edge = 0;
+  logic enable_seen = 1'b0;
+
   // the next rising edge leaves Update-DR, where the design takes the data register
   bit leaving_update = 1'b0;
 
@@ -42,6 +55,7 @@
   bit active = 1'b0;
   bit release_first = 1'b0;
   bit assert_reset = 1'b0;
+  int reset_step = -1;
   logic [127:0] sequence_tms;
   logic [127:0] sequence_tdi;
   logic [127:0] sequence_tdo;
@@ -78,7 +92,9 @@
   // mid-way through the low phase of TCK: TDO launched at the falling edge is
   // settled, and TMS and TDI are set up for the next rising edge
   always @(negedge jtag_tck) begin
+    logic expected_enable;
     #12.5;
+    expected_enable = jtag_trst_n && (state == SHIFT_DR || state == SHIFT_IR);
     if (armed) begin
       if (state == SHIFT_DR || state == SHIFT_IR) begin
         if ($isunknown(jtag_tdo))
@@ -86,6 +102,31 @@
       end else if (jtag_tdo !== 1'b0) begin
         fail($sformatf("jtag_tdo is %b in %s", jtag_tdo, state.name()));
       end
+
+      // the register takes the state that the last rising edge entered
+      if (jtag_tdo_en !== expected_enable)
+        fail($sformatf("jtag_tdo_en is %b in %s%s, expected %b", jtag_tdo_en, state.name(),
+                       jtag_trst_n ? "" : " with jtag_trst_n low", expected_enable));
+      enable_checks++;
+      if (expected_enable)
+        enable_high_checks++;
+      if (!jtag_trst_n)
+        enable_reset_checks++;
+      if (expected_enable && first_enable_edge < 0)
+        first_enable_edge = edges_since_release;
+    end
+    enable_seen = jtag_tdo_en;
+
+    // TRST cuts the scan in its shift state, with TDO and its enable high
+    if (active && step == reset_step) begin
+      if (jtag_tdo_en !== 1'b1 || jtag_tdo !== 1'b1)
+        fail($sformatf("TRST would not cut a shift: %s, jtag_tdo %b, jtag_tdo_en %b",
+                       state.name(), jtag_tdo, jtag_tdo_en));
+      assert_reset = 1'b1;
+      active = 1'b0;
+      request = 1'b0;
+      finished = 1'b1;
+      reset_step = -1;
     end
 
     if (assert_reset) begin
@@ -95,8 +136,10 @@
     if (request && !active) begin
       active = 1'b1;
       step = 0;
-      if (release_first)
+      if (release_first) begin
         jtag_trst_n = 1'b1;
+        first_enable_edge = -1;
+      end
     end
     if (active) begin
       sequence_tdo[step] = jtag_tdo;
@@ -114,7 +157,32 @@
     end
 
     leaving_update = jtag_trst_n && state == UPDATE_DR;
-    state = jtag_trst_n ? next_state(state, jtag_tms) : TEST_LOGIC_RESET;
+    if (!jtag_trst_n) begin
+      state = TEST_LOGIC_RESET;
+      edges_since_release = 0;
+    end else begin
+      if (edges_since_release >= 2)
+        state = next_state(state, jtag_tms);
+      edges_since_release++;
+    end
+  end
+
+  // the enable changes only on the falling edge of TCK
+  always @(posedge jtag_tck) begin
+    #12.5;
+    if (armed && jtag_tdo_en !== (jtag_trst_n ? enable_seen : 1'b0))
+      fail($sformatf("jtag_tdo_en is %b in the high phase of TCK, %b at the falling edge before",
+                     jtag_tdo_en, enable_seen));
+  end
+
+  // TRST clears TDO and its enable at once, without a TCK edge
+  always @(negedge jtag_trst_n) begin
+    #1.0;
+    if (armed) begin
+      if (jtag_tdo_en !== 1'b0 || jtag_tdo !== 1'b0)
+        fail($sformatf("jtag_tdo %b, jtag_tdo_en %b 1 ns after jtag_trst_n fell", jtag_tdo, jtag_tdo_en));
+      enable_drop_checks++;
+    end
   end
 
   task automatic scan(input logic [127:0] tms, input logic [127:0] tdi, input int length,
@@ -221,4 +289,15 @@
       @(negedge jtag_tck);
   endtask
 
+  // from Run-Test/Idle into Shift-DR, shifting ones, and TRST after the given
+  // number of bits; more than 32 bits leave a one at TDO in every data register
+  task automatic shift_reset(input int bits);
+    logic [127:0] tdo;
+    logic [127:0] tms;
+    tms = '0;
+    tms[0] = 1'b1;
+    reset_step = 3 + bits;
+    scan(tms, '1, reset_step + 1, 1'b0, tdo);
+  endtask
+
 endmodule
--- a/tb/beryl_rcmc_tb.sv
+++ b/tb/beryl_rcmc_tb.sv
@@ -55,6 +55,7 @@
   logic        jtag_tms;
   logic        jtag_tdi;
   logic        jtag_tdo;
+  logic        jtag_tdo_en;
   logic [39:0] scan_out;
   logic [63:0] in_data;
   logic [8:0]  in_bin;
@@ -98,6 +99,7 @@
     .jtag_tms      (jtag_tms),
     .jtag_tdi      (jtag_tdi),
     .jtag_tdo      (jtag_tdo),
+    .jtag_tdo_en   (jtag_tdo_en),
     .scan_mode     (1'b0),
     .scan_en       (1'b0),
     .scan_in       (16'h0000),
@@ -192,7 +194,8 @@
     .jtag_trst_n (jtag_trst_n),
     .jtag_tms    (jtag_tms),
     .jtag_tdi    (jtag_tdi),
-    .jtag_tdo    (jtag_tdo)
+    .jtag_tdo    (jtag_tdo),
+    .jtag_tdo_en (jtag_tdo_en)
   );
 
   // case files
@@ -637,6 +640,15 @@
     push(OP_TAP_DR, '0, data, length, OKAY, mask, expected);
   endfunction
 
+  // TMS path for OP_TAP_WALK, first bit first
+  function automatic logic [63:0] tms_path(string bits);
+    logic [63:0] path;
+    path = '0;
+    for (int i = 0; i < bits.len(); i++)
+      path[i] = bits[i] == "1";
+    return path;
+  endfunction
+
   // start a BIST, wait for done, and compare the whole status; a run takes at
   // least ten cycles per word of its largest SRAM for every group
   function automatic void mbist_run(logic [2:0] groups, bit refused, int limit, int shortest = 0);
@@ -1025,6 +1037,9 @@
     push(OP_TAP_WALK, '0, TMS_EMPTY_DR, 5);
     tap_data(64'hFFFF_FFFF, 32, 64'(IDCODE_VALUE), 64'hFFFF_FFFF);
 
+    // pause held for two edges, Exit2 back to Shift and Update-DR to Select-DR-Scan, in both scans
+    push(OP_TAP_WALK, '0, tms_path("1000100101111000100101011100110"), 31);
+
     // no command, refused, update only
     push(DO_MBIST_STATUS, '0, 0);
     mbist_run(3'b000, 1'b1, 5000);
@@ -1146,6 +1161,21 @@
     push(OP_TAP_WALK_FROM_RESET, '0, '0, 4);
     push(DO_MBIST_STATUS, '0, 0);
 
+    // TRST in Shift-DR clears TDO and its enable, and the instruction returns to IDCODE
+    tap_instruction(IR_BYPASS);
+    push(OP_TAP_RESET, '0, '0, 40);
+    push(OP_WAIT_TCK, '0, '0, 3);
+    push(OP_TAP_DR_FROM_RESET, '0, 64'hFFFF_FFFF, 32, OKAY, 64'hFFFF_FFFF, 64'(IDCODE_VALUE));
+
+    // TMS low from the release: the first two edges keep Test-Logic-Reset, the third
+    // enters Run-Test/Idle, and a TMS high at the third must leave the TAP in reset
+    push(OP_TAP_RESET);
+    push(OP_WAIT_TCK, '0, '0, 3);
+    push(OP_TAP_WALK_FROM_RESET, '0, tms_path("0001000110"), 10);
+    push(OP_TAP_RESET);
+    push(OP_WAIT_TCK, '0, '0, 3);
+    push(OP_TAP_WALK_FROM_RESET, '0, tms_path("0010100110"), 10);
+
     // TRST during BIST
     push(DO_MBIST_START, '0, 3'b111);
     push(OP_MARK_CYCLE);
@@ -1511,8 +1541,12 @@
       OP_TAP_DR, OP_TAP_DR_FROM_RESET:
         if ((captured & c.mask) !== (c.other & c.mask))
           fail($sformatf("%s: shifted %h out, expected %h under mask %h", where, captured, c.other, c.mask));
+      // with a count, TRST cuts a Shift-DR after that many bits
       OP_TAP_RESET:
-        u_tap.hold_reset();
+        if (c.count > 0)
+          u_tap.shift_reset(c.count);
+        else
+          u_tap.hold_reset();
       OP_TAP_WALK, OP_TAP_WALK_FROM_RESET:
         u_tap.walk(128'(c.value), c.count, c.op == OP_TAP_WALK_FROM_RESET);
       OP_WAIT_TCK:
@@ -1542,6 +1576,11 @@
       OP_END: begin
         if (u_sink.next_beat != output_end[phase_count - 1])
           fail($sformatf("%0d beats received, %0d expected", u_sink.next_beat, output_end[phase_count - 1]));
+        if (u_tap.enable_high_checks == 0 || u_tap.enable_reset_checks == 0)
+          fail("jtag_tdo_en was never checked in a shift state or with jtag_trst_n low");
+        $display("jtag_tdo_en: %0d checks at falling edges of TCK (%0d in a shift state, %0d with TRST low), %0d at TRST assertion",
+                 u_tap.enable_checks, u_tap.enable_high_checks, u_tap.enable_reset_checks,
+                 u_tap.enable_drop_checks);
         $display("FIGURE group_latency_cycles %0d", latency_worst);
         $display("FIGURE cycles %0d", cycle);
         $display("BENCH PASS");
@@ -1550,6 +1589,10 @@
       end
       default: ;
     endcase
+
+    if (c.op inside {OP_TAP_DR_FROM_RESET, OP_TAP_WALK_FROM_RESET} && u_tap.first_enable_edge > 0)
+      $display("%s: jtag_tdo_en first set after rising edge %0d of TCK from the release of jtag_trst_n",
+               where, u_tap.first_enable_edge);
   endtask
 
   initial begin
