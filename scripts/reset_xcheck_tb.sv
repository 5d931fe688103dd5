`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 8.695;
  localparam real TCK_PERIOD = 50.0;
  localparam int RESET_CYCLES = 12;
  localparam int RUN_CYCLES = 32;

  logic        clk = 1'b0;
  logic        axi_aclk = 1'b0;
  logic        jtag_tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_aresetn = 1'b0;
  logic        jtag_trst_n = 1'b0;
  logic [39:0] scan_out;
  logic        in_ready;
  logic [63:0] out_data;
  logic        out_last;
  logic        out_valid;
  logic        out_link;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        jtag_tdo;
`ifdef TDO_ENABLE
  logic        jtag_tdo_en;
`endif
  string       phase = "";

  // axi_aclk is clk divided by two, rising edges aligned
  initial begin
    forever begin
      #(CORE_PERIOD / 2);
      clk = 1'b1;
      axi_aclk = ~axi_aclk;
      #(CORE_PERIOD / 2);
      clk = 1'b0;
    end
  end

  always #(TCK_PERIOD / 2) jtag_tck = ~jtag_tck;

  // every input other than clocks and resets is held at its idle level
  beryl_rcmc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (axi_aresetn),
    .jtag_tck      (jtag_tck),
    .jtag_trst_n   (jtag_trst_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .in_data       (64'h0),
    .in_bin        (9'h000),
    .in_first      (1'b0),
    .in_last       (1'b0),
    .in_eof        (1'b0),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_valid     (out_valid),
    .out_link      (out_link),
    .out_credit    (1'b0),
    .s_axi_awaddr  (16'h0000),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (16'h0000),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
`ifdef TDO_ENABLE
    .jtag_tdo_en   (jtag_tdo_en),
`endif
    .jtag_tms      (1'b1),
    .jtag_tdi      (1'b0),
    .jtag_tdo      (jtag_tdo)
  );

  // control outputs, sampled mid-cycle
  always @(negedge clk) begin
    if (phase != "") begin
      $display("SAMPLE %s %0t in_ready %b", phase, $realtime, in_ready);
      $display("SAMPLE %s %0t out_valid %b", phase, $realtime, out_valid);
      $display("SAMPLE %s %0t out_last %b", phase, $realtime, out_last);
      $display("SAMPLE %s %0t out_link %b", phase, $realtime, out_link);
      $display("SAMPLE %s %0t s_axi_awready %b", phase, $realtime, s_axi_awready);
      $display("SAMPLE %s %0t s_axi_wready %b", phase, $realtime, s_axi_wready);
      $display("SAMPLE %s %0t s_axi_arready %b", phase, $realtime, s_axi_arready);
      $display("SAMPLE %s %0t s_axi_bvalid %b", phase, $realtime, s_axi_bvalid);
      $display("SAMPLE %s %0t s_axi_rvalid %b", phase, $realtime, s_axi_rvalid);
      $display("SAMPLE %s %0t jtag_tdo %b", phase, $realtime, jtag_tdo);
`ifdef TDO_ENABLE
      $display("SAMPLE %s %0t jtag_tdo_en %b", phase, $realtime, jtag_tdo_en);
`endif
      $display("SAMPLE %s %0t scan_out %b", phase, $realtime, scan_out);
    end
  end

  // The resets are released together, away from any clock edge. The last
  // cycles of the reset are sampled as well as those after it.
  initial begin
    $timeformat(-9, 3, "", 0);
    repeat (RESET_CYCLES - 4) @(posedge clk);
    phase = "reset";
    repeat (4) @(posedge clk);
    #1.3;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    jtag_trst_n = 1'b1;
    phase = "run";
    repeat (RUN_CYCLES) @(posedge clk);
    #(CORE_PERIOD / 2 + 0.1);
    $display("DONE");
    $finish;
  end

endmodule
