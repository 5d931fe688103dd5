diff -ruN a/rtl/top/beryl_rcmc.sv b/rtl/top/beryl_rcmc.sv
--- a/rtl/top/beryl_rcmc.sv
+++ b/rtl/top/beryl_rcmc.sv
@@ -44,7 +44,8 @@
 
   input  logic        jtag_tms,
   input  logic        jtag_tdi,
-  output logic        jtag_tdo
+  output logic        jtag_tdo,
+  output logic        jtag_tdo_en
 );
 
   // core reset
@@ -123,6 +124,7 @@
     .jtag_tms         (jtag_tms),
     .jtag_tdi         (jtag_tdi),
     .jtag_tdo         (jtag_tdo),
+    .jtag_tdo_en      (jtag_tdo_en),
     .clk              (clk),
     .core_rst_n       (core_rst_n),
     .scan_mode        (scan_mode),
diff -ruN a/rtl/top/rcmc_tap.sv b/rtl/top/rcmc_tap.sv
--- a/rtl/top/rcmc_tap.sv
+++ b/rtl/top/rcmc_tap.sv
@@ -4,6 +4,7 @@
   input  logic        jtag_tms,
   input  logic        jtag_tdi,
   output logic        jtag_tdo,
+  output logic        jtag_tdo_en,
   input  logic        scan_mode,
   input  logic        scan_rst_n,
   input  logic        core_rst_n,
@@ -242,4 +243,13 @@
     end
   end
 
+  // output enable for an outside TDO driver, on the same edge as tdo
+  always_ff @(negedge jtag_tck or negedge tap_rst_n) begin
+    if (!tap_rst_n) begin
+      jtag_tdo_en <= 1'b0;
+    end else begin
+      jtag_tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
+    end
+  end
+
 endmodule
diff -ruN a/rtl/top/rcmc_test.sv b/rtl/top/rcmc_test.sv
--- a/rtl/top/rcmc_test.sv
+++ b/rtl/top/rcmc_test.sv
@@ -4,6 +4,7 @@
   input  logic        jtag_tms,
   input  logic        jtag_tdi,
   output logic        jtag_tdo,
+  output logic        jtag_tdo_en,
   input  logic        clk,
   input  logic        core_rst_n,
   input  logic        scan_mode,
@@ -38,6 +39,7 @@
     .jtag_tms       (jtag_tms),
     .jtag_tdi       (jtag_tdi),
     .jtag_tdo       (jtag_tdo),
+    .jtag_tdo_en    (jtag_tdo_en),
     .scan_mode      (scan_mode),
     .scan_rst_n     (scan_rst_n),
     .core_rst_n     (core_rst_n),
