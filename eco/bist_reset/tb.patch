diff -ruN a/tb/beryl_rcmc_tb.sv b/tb/beryl_rcmc_tb.sv
--- a/tb/beryl_rcmc_tb.sv
+++ b/tb/beryl_rcmc_tb.sv
@@ -29,8 +29,12 @@
     end
   end
 
+  real tck_half_ns = 25.0;
+  bit tck_stopped = 1'b0;
+
   // TCK is unrelated to clk; the odd offset keeps its edges wandering across the core
   // cycle, and tap_reset takes another so that BIST runs at two TCK phases
+  // a stop holds TCK low from the end of its low phase
   initial begin
     string test;
     if ($value$plusargs("test=%s", test) && test == "tap_reset")
@@ -39,9 +43,10 @@
       #13.7;
     forever begin
       jtag_tck = 1'b1;
-      #25.0;
+      #(tck_half_ns);
       jtag_tck = 1'b0;
-      #25.0;
+      #(tck_half_ns);
+      wait (!tck_stopped);
     end
   end
 
@@ -273,7 +278,7 @@
 
   // Each run is a script of commands run by one interpreter. Verilator inlines a
   // task at every call, so the bench calls each waiting task from one place only.
-  typedef enum logic [5:0] {
+  typedef enum logic [6:0] {
     OP_WRITE,
     OP_WRITE_SKEWED,
     OP_READ,
@@ -306,6 +311,12 @@
     OP_ARM,
     OP_CORE_RESET,
     OP_RESET_AT_UPDATE,
+    OP_RESET_ACROSS_UPDATE,
+    OP_MARK_UPDATE,
+    OP_TCK,
+    OP_EXPECT,
+    OP_BUSY_SPAN,
+    OP_CASE,
     OP_AXI_RESET,
     OP_TAP_IR,
     OP_TAP_DR,
@@ -409,6 +420,83 @@
       reset_after_update = 0;
     end
 
+  // core reset asserted between the TCK edge leaving Update-DR and the next
+  // rising edge of clk, so that the command reaches the core in reset, and held
+  // for the given number of rising edges
+  int reset_across_update = 0;
+  int update_cycle = 0;
+  realtime clk_rise_time = 0.0;
+
+  always @(posedge clk)
+    clk_rise_time = $realtime;
+
+  always @(posedge jtag_tck)
+    if (u_tap.leaving_update) begin
+      update_cycle = cycle;
+      if (reset_across_update > 0) begin
+        realtime gap;
+        gap = clk_rise_time + period_ns - $realtime;
+        if (gap < 0.1 || gap > period_ns - 0.1)
+          fail($sformatf("clk rises %0.3f ns after the update edge of TCK, too close to order them", gap));
+        #(gap / 2.0);
+        rst_n = 1'b0;
+        u_source.run_off = 1'b1;
+        u_source.run_on = 1'b0;
+        run = 1'b0;
+        line_len = 1024;
+        $display("core reset %0.3f ns after the update edge of TCK, midway to the next rising edge of clk",
+                 gap / 2.0);
+        repeat (reset_across_update)
+          @(posedge clk);
+        #(period_ns / 4.0);
+        rst_n = 1'b1;
+        reset_across_update = 0;
+      end
+    end
+
+  // sub-cases of one run, each judged and reported on its own
+  localparam int EXPECT_READ = 0;
+  localparam int EXPECT_SCAN = 1;
+  localparam int EXPECT_RESET = 2;
+
+  string case_names [5] = '{"1A run cut by a core reset, TCK stopped",
+                            "1B run cut by a core reset, TCK at 1 MHz",
+                            "2A command lost in a core reset, TCK stopped",
+                            "2B command lost in a core reset, TCK at 1 MHz",
+                            "control run cut by a core reset, TCK at 20 MHz"};
+  int case_index = -1;
+  int cases_failed = 0;
+  bit case_failed = 1'b0;
+  string case_reason = "";
+  logic [31:0] last_read = '0;
+  logic [63:0] last_captured = '0;
+
+  // core resets in a sub-case, and TCK rising edges while one lasts or its
+  // synchronizer has yet to release the core
+  int resets_seen = 0;
+  int tck_rises_in_reset = 0;
+  int reset_release_cycle = -100;
+
+  always @(negedge rst_n)
+    resets_seen++;
+
+  always @(posedge rst_n)
+    reset_release_cycle = cycle;
+
+  always @(posedge jtag_tck)
+    if (!rst_n || cycle - reset_release_cycle <= 2)
+      tck_rises_in_reset++;
+
+  // a sub-case goes on after a failed check, so that the later checks show what followed
+  function automatic void miss(string message);
+    if (case_index < 0)
+      fail(message);
+    $display("case %s: %s", case_names[case_index], message);
+    if (!case_failed)
+      case_reason = message;
+    case_failed = 1'b1;
+  endfunction
+
   // script building
 
   function automatic command_t command(op_t op, logic [15:0] address = '0, logic [63:0] value = '0,
@@ -1205,6 +1293,119 @@
     push(DO_FINISH);
   endfunction
 
+  // memory BIST across a core reset; each sub-case starts from a TAP reset, so
+  // that a command left outstanding by one cannot hold the next
+  localparam int TCK_FAST_PS = 25000;
+  localparam int TCK_SLOW_PS = 500000;
+  localparam int BIST_ONE_GROUP = 5143;
+
+  function automatic void expect_read(int step, logic [15:0] address, logic [31:0] value,
+                                      logic [31:0] mask);
+    push(OP_READ, address, '0, 0, OKAY, '0);
+    push(OP_EXPECT, 16'(EXPECT_READ), 64'(value), step, OKAY, 64'(mask));
+  endfunction
+
+  function automatic void expect_status(int step, logic [20:0] value);
+    push(OP_TAP_IR, '0, 64'(IR_MBIST_STATUS));
+    push(OP_TAP_DR, '0, '0, 21, OKAY, '0);
+    push(OP_EXPECT, 16'(EXPECT_SCAN), 64'(value), step, OKAY, 64'h1F_FFFF);
+  endfunction
+
+  // group 0 with start, optionally with a core reset across its Update-DR
+  function automatic void send_command(int reset_cycles);
+    push(OP_TAP_IR, '0, 64'(IR_MBIST_CTRL));
+    if (reset_cycles > 0)
+      push(OP_RESET_ACROSS_UPDATE, '0, '0, reset_cycles);
+    push(OP_TAP_DR, '0, 64'h9, 4, OKAY, '0);
+    push(OP_MARK_UPDATE);
+  endfunction
+
+  // engine stopped and the TAP in Run-Test/Idle with TCK at 20 MHz
+  function automatic void open_case(int index);
+    push(OP_CASE, '0, 0, index);
+    push(OP_TCK, '0, TCK_FAST_PS);
+    push(OP_TAP_RESET);
+    push(OP_WAIT_TCK, '0, '0, 3);
+    push(OP_TAP_WALK_FROM_RESET, '0, '0, 4);
+    expect_read(1, REG_CTRL, 0, '1);
+    expect_read(1, REG_STATUS, STATUS_IDLE, STATUS_IDLE | STATUS_BIST_BUSY);
+  endfunction
+
+  // the next command is taken and runs one group to a pass
+  function automatic void rerun(int step);
+    send_command(0);
+    push(OP_BUSY_SPAN, 16'(step), BIST_ONE_GROUP, 1000, OKAY, '1, BIST_ONE_GROUP + 1000);
+    expect_status(step, 21'h1);
+    expect_read(step, REG_STATUS, STATUS_IDLE | STATUS_TBL_STALE, '1);
+    write(REG_STATUS, STATUS_STICKY);
+    push(OP_CASE, '0, 1);
+  endfunction
+
+  // a run cut by a core reset about 300 cycles in; TCK is held low (0), or runs
+  // at the given half period, from the command until after the run time
+  function automatic void cut_run(int index, int tck_ps);
+    open_case(index);
+    if (tck_ps != 0)
+      push(OP_TCK, '0, 64'(tck_ps));
+    send_command(0);
+    if (tck_ps == 0)
+      push(OP_TCK, '0, 0);
+    push(OP_WAIT_UNTIL, '0, '0, 100);
+    expect_read(2, REG_STATUS, STATUS_IDLE | STATUS_BIST_BUSY, STATUS_IDLE | STATUS_BIST_BUSY);
+
+    // at 1 MHz the reset follows a falling edge of TCK, clear of its rising edges
+    push(OP_WAIT_UNTIL, '0, '0, 300);
+    if (tck_ps == TCK_SLOW_PS)
+      push(OP_WAIT_TCK, '0, '0, 1);
+    push(DO_CORE_RESET, '0, '0, 10);
+    push(OP_WAIT_LINK);
+    push(OP_EXPECT, 16'(EXPECT_RESET), 64'(tck_ps == TCK_FAST_PS), 4);
+    expect_read(4, REG_CTRL, 0, '1);
+    expect_read(4, REG_STATUS, STATUS_IDLE, '1);
+
+    push(OP_WAIT_UNTIL, '0, '0, BIST_ONE_GROUP + 500);
+    push(OP_TCK, '0, TCK_FAST_PS);
+    expect_status(5, 0);
+    rerun(6);
+  endfunction
+
+  // a command that reaches the core after its reset has begun; TCK is held low
+  // (0) after the command, or runs at the given half period throughout
+  function automatic void lost_command(int index, int tck_ps);
+    open_case(index);
+    push(OP_TCK, '0, 0);
+    pause(50);
+    push(OP_TCK, '0, 64'(tck_ps != 0 ? tck_ps : TCK_FAST_PS));
+    send_command(12);
+    if (tck_ps == 0)
+      push(OP_TCK, '0, 0);
+    pause(20);
+    push(OP_WAIT_LINK);
+    push(OP_EXPECT, 16'(EXPECT_RESET), 0, 3);
+    expect_read(3, REG_CTRL, 0, '1);
+    expect_read(3, REG_STATUS, STATUS_IDLE, '1);
+
+    push(OP_WAIT_UNTIL, '0, '0, BIST_ONE_GROUP + 500);
+    expect_read(4, REG_STATUS, STATUS_IDLE, '1);
+    push(OP_TCK, '0, TCK_FAST_PS);
+    expect_status(4, 0);
+    rerun(5);
+  endfunction
+
+  function automatic void build_bist_core_reset();
+    // no lines, so one empty phase for the closing count of output beats
+    phase_count = 1;
+    output_end[0] = 0;
+    push(DO_POWER_UP);
+    cut_run(0, 0);
+    cut_run(1, TCK_SLOW_PS);
+    lost_command(2, 0);
+    lost_command(3, TCK_SLOW_PS);
+    cut_run(4, TCK_FAST_PS);
+    push(OP_CASE, '0, 2, 5);
+    push(OP_END);
+  endfunction
+
   function automatic void build_credits();
     load_case("credits");
     push(DO_POWER_UP);
@@ -1265,6 +1466,127 @@
     end
   endfunction
 
+  // window read to output port, from edge 0 of the stage table in the
+  // Specification's Pipeline section (the edge at which a sequencer issues a
+  // gate and its bank samples the gate's first read try) to the edge that
+  // launches the gate's second beat; a gate counts only if all four skew FIFOs
+  // are empty at edge 0 and the merger then holds a credit for every beat up
+  // to that one
+`ifdef WINDOW_LATENCY_PROBE
+  // sign-off builds the bench without this probe, because the bench may not
+  // reach inside the design there and its netlists keep neither the
+  // sequencers nor the merger
+  localparam int WINDOW_LIMIT = 12;
+  localparam int WINDOW_SLOTS = 32;
+
+  logic [3:0] window_issue;
+  logic [3:0] window_retry;
+  logic [3:0] fifo_not_empty;
+  logic [7:0] output_credits;
+
+  assign window_issue = {dut.u_part3.u_sequencer.issue, dut.u_part2.u_sequencer.issue,
+                         dut.u_part1.u_sequencer.issue, dut.u_part0.u_sequencer.issue};
+  assign window_retry = {dut.u_part3.u_sequencer.retry, dut.u_part2.u_sequencer.retry,
+                         dut.u_part1.u_sequencer.retry, dut.u_part0.u_sequencer.retry};
+  assign fifo_not_empty = dut.u_merger.not_empty;
+  assign output_credits = dut.u_merger.credits;
+
+  // gates issued and not yet sent, oldest first, one ring per partition
+  int window_edge [4][WINDOW_SLOTS];
+  bit window_eligible [4][WINDOW_SLOTS];
+  bit window_refused [4][WINDOW_SLOTS];
+  int window_head [4] = '{default: 0};
+  int window_count [4] = '{default: 0};
+  bit second_due = 1'b0;
+  int window_worst = 0;
+  int window_gates = 0;
+  int window_refused_gates = 0;
+
+  // sampled at the falling edge, so a beat seen here was launched at edge
+  // cycle, and an issue seen here is sampled by the bank at edge cycle + 1
+  always @(negedge clk) begin
+    if (!rst_n) begin
+      window_head = '{default: 0};
+      window_count = '{default: 0};
+      second_due = 1'b0;
+    end else begin
+      // beat launched
+      if (out_valid === 1'b1) begin
+        if (second_due) begin
+          int first_edge;
+          bit eligible;
+          bit refused;
+          first_edge = cycle;
+          eligible = 1'b1;
+          refused = 1'b0;
+          for (int p = 0; p < 4; p++) begin
+            int slot;
+            slot = window_head[p];
+            if (window_count[p] == 0) begin
+              fail($sformatf("window latency: second beat in cycle %0d with no gate issued in partition %0d",
+                             cycle, p));
+            end else begin
+              if (window_edge[p][slot] < first_edge)
+                first_edge = window_edge[p][slot];
+              eligible &= window_eligible[p][slot];
+              refused |= window_refused[p][slot];
+              window_head[p] = (slot + 1) % WINDOW_SLOTS;
+              window_count[p]--;
+            end
+          end
+          if (eligible) begin
+            if (cycle - first_edge > WINDOW_LIMIT)
+              fail($sformatf("window latency: gate read at edge %0d sent its second beat at edge %0d, %0d cycles, limit %0d",
+                             first_edge, cycle, cycle - first_edge, WINDOW_LIMIT));
+            if (cycle - first_edge > window_worst)
+              window_worst = cycle - first_edge;
+            window_gates++;
+            if (refused)
+              window_refused_gates++;
+          end
+        end
+        second_due = !second_due;
+      end
+
+      // first try refused at edge 0 and retried at edge 1
+      for (int p = 0; p < 4; p++)
+        if (window_retry[p] === 1'b1 && window_count[p] > 0) begin
+          int slot;
+          slot = (window_head[p] + window_count[p] - 1) % WINDOW_SLOTS;
+          if (window_edge[p][slot] == cycle)
+            window_refused[p][slot] = 1'b1;
+        end
+
+      // gate issued
+      for (int p = 0; p < 4; p++)
+        if (window_issue[p] === 1'b1) begin
+          int slot;
+          int beats;
+          if (window_count[p] == WINDOW_SLOTS)
+            fail($sformatf("window latency: more than %0d gates in flight in partition %0d", WINDOW_SLOTS, p));
+          slot = (window_head[p] + window_count[p]) % WINDOW_SLOTS;
+          beats = 2 * (window_count[p] + 1) - int'(second_due);
+          window_edge[p][slot] = cycle + 1;
+          window_eligible[p][slot] = fifo_not_empty == 4'b0000 && int'(output_credits) >= beats;
+          window_refused[p][slot] = 1'b0;
+          window_count[p]++;
+        end
+    end
+  end
+`endif
+
+  function automatic void report_window_latency();
+`ifdef WINDOW_LATENCY_PROBE
+    if (window_gates == 0)
+      fail("window latency: no gate was issued with the skew FIFOs empty and output credits available");
+    $display("window read to port: worst %0d cycles over %0d gates issued with the skew FIFOs empty and credits available (%0d after a refused first try), limit %0d",
+             window_worst, window_gates, window_refused_gates, WINDOW_LIMIT);
+    $display("FIGURE window_latency_cycles %0d", window_worst);
+`else
+    $display("window read to port: not measured, since edge 0 lies inside the partitions and this build has no probe there (WINDOW_LATENCY_PROBE)");
+`endif
+  endfunction
+
   // from the first beat of the second group to the first beat of the last
   function automatic void report_throughput();
     int first;
@@ -1362,6 +1684,7 @@
           fail($sformatf("%s: write %s", where, response_name(u_axi.write_result)));
         response[part] = read_access ? u_axi.read_result : u_axi.write_result;
         data[part] = u_axi.read_value;
+        last_read = u_axi.read_value;
         if (c.op != OP_POLL && c.op != OP_BUSY_WINDOW)
           break;
         if (response[part] != OKAY)
@@ -1390,6 +1713,8 @@
         if (c.op != OP_TAP_IR)
           u_tap.shift_dr(c.op == OP_MBIST_WAIT ? 64'd0 : c.value, c.op == OP_MBIST_WAIT ? 21 : c.count,
                          captured, c.op == OP_TAP_DR_FROM_RESET, c.op == OP_TAP_DR ? int'(c.address) : 0);
+        if (c.op != OP_TAP_IR)
+          last_captured = captured;
         if (c.op != OP_MBIST_WAIT || captured[MBIST_DONE] === 1'b1)
           break;
         if (cycle - start > c.count)
@@ -1533,6 +1858,105 @@
       end
       OP_RESET_AT_UPDATE:
         reset_after_update = c.count;
+      OP_RESET_ACROSS_UPDATE:
+        reset_across_update = c.count;
+      OP_MARK_UPDATE:
+        mark_cycle = update_cycle;
+      // half period in ps, or 0 to hold TCK low
+      OP_TCK:
+        if (c.value == 0) begin
+          tck_stopped = 1'b1;
+        end else begin
+          tck_half_ns = real'(c.value) / 1000.0;
+          tck_stopped = 1'b0;
+        end
+      // a sub-case's check of the last read or scan, or of its core reset
+      OP_EXPECT:
+        case (int'(c.address))
+          EXPECT_READ:
+            if ((last_read & c.mask[31:0]) !== (c.value[31:0] & c.mask[31:0]))
+              miss($sformatf("step %0d: %04h reads %08h, expected %08h under mask %08h", c.count,
+                             u_axi.request_read_address, last_read, c.value[31:0], c.mask[31:0]));
+          EXPECT_SCAN:
+            if ((last_captured[20:0] & c.mask[20:0]) !== (c.value[20:0] & c.mask[20:0]))
+              miss($sformatf("step %0d: MBIST_STATUS %06h, expected %06h", c.count,
+                             last_captured[20:0], c.value[20:0]));
+          default: begin
+            $display("case %s: %0d core reset, %0d rising edges of TCK in it", case_names[case_index],
+                     resets_seen, tck_rises_in_reset);
+            if (resets_seen != 1 || (tck_rises_in_reset > 0) != c.value[0])
+              miss($sformatf("step %0d: %0d core resets, %0d rising edges of TCK in them, expected one %s",
+                             c.count, resets_seen, tck_rises_in_reset,
+                             c.value[0] ? "with TCK running" : "clear of TCK"));
+          end
+        endcase
+      // BIST_BUSY from the command to its fall. A read samples STATUS between its
+      // address and its data, so the reads around each edge bound the time high.
+      OP_BUSY_SPAN:
+        if (!case_failed) begin
+          int idle_address;
+          int busy_data;
+          int busy_address;
+          int after_data;
+          int shortest;
+          int longest;
+          idle_address = mark_cycle;
+          busy_data = -1;
+          busy_address = -1;
+          after_data = -1;
+          while (after_data < 0 && !case_failed) begin
+            u_axi.post(1'b0, 1'b1, '0, '0, '0, REG_STATUS, 0, 0);
+            while (!u_axi.finished)
+              @(negedge clk);
+            u_axi.finished = 1'b0;
+            if (u_axi.read_result != OKAY)
+              fail($sformatf("%s: read %04h %s", where, REG_STATUS, response_name(u_axi.read_result)));
+            if ((u_axi.read_value & STATUS_BIST_BUSY) != 0) begin
+              if (busy_data < 0)
+                busy_data = u_axi.r_first_cycle;
+              busy_address = u_axi.ar_cycle;
+            end else if (busy_data >= 0) begin
+              after_data = u_axi.r_first_cycle;
+            end else begin
+              idle_address = u_axi.ar_cycle;
+            end
+            if (busy_data < 0 && cycle - mark_cycle > c.count)
+              miss($sformatf("step %0d: BIST_BUSY not set within %0d cycles of the command", c.address,
+                             c.count));
+            else if (cycle - mark_cycle > int'(c.other))
+              miss($sformatf("step %0d: BIST_BUSY still set %0d cycles after the command", c.address,
+                             int'(c.other)));
+          end
+          if (!case_failed) begin
+            shortest = busy_address - busy_data + 2;
+            longest = after_data - idle_address - 2;
+            $display("case %s: BIST_BUSY high for %0d to %0d cycles", case_names[case_index], shortest,
+                     longest);
+            if (int'(c.value) < shortest || int'(c.value) > longest)
+              miss($sformatf("step %0d: BIST_BUSY high for %0d to %0d cycles, expected %0d", c.address,
+                             shortest, longest, int'(c.value)));
+          end
+        end
+      OP_CASE:
+        case (int'(c.value))
+          0: begin
+            case_index = c.count;
+            case_failed = 1'b0;
+            case_reason = "";
+            resets_seen = 0;
+            tck_rises_in_reset = 0;
+            $display("case %s", case_names[case_index]);
+          end
+          1: begin
+            if (case_failed)
+              cases_failed++;
+            $display("case %s: %s", case_names[case_index], case_failed ? {"FAIL, ", case_reason} : "PASS");
+            case_index = -1;
+          end
+          default:
+            if (cases_failed > 0)
+              fail($sformatf("%0d of %0d sub-cases failed", cases_failed, c.count));
+        endcase
       OP_AXI_RESET: begin
         @(posedge axi_aclk);
         #(period_ns / 4.0);
@@ -1581,6 +2005,7 @@
         $display("jtag_tdo_en: %0d checks at falling edges of TCK (%0d in a shift state, %0d with TRST low), %0d at TRST assertion",
                  u_tap.enable_checks, u_tap.enable_high_checks, u_tap.enable_reset_checks,
                  u_tap.enable_drop_checks);
+        report_window_latency();
         $display("FIGURE group_latency_cycles %0d", latency_worst);
         $display("FIGURE cycles %0d", cycle);
         $display("BENCH PASS");
@@ -1611,6 +2036,7 @@
       "tables":     build_tables();
       "bist":       build_bist();
       "tap_reset":  build_tap_reset();
+      "bist_core_reset": build_bist_core_reset();
       "credits":    build_credits();
       "rounding":   build_rounding();
       default:      fail($sformatf("unknown test %s", test));
