module rcmc_partition_tb;

  import rcmc_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS = 16;
  localparam int GATES = 16;
  localparam int LONGER = 32;
  localparam int CYCLE_LIMIT = 2000;

  real period_ns = 8.695;
  logic clk = 1'b0;
  int cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk)
    if (cycle > CYCLE_LIMIT)
      fail($sformatf("watchdog: still running after %0d cycles", CYCLE_LIMIT));

  // design
  logic        rst_n = 1'b0;
  logic        fill_valid = 1'b0;
  logic [63:0] fill_data = '0;
  logic        fill_done = 1'b0;
  logic        prm_valid = 1'b0;
  logic [23:0] prm_offset_start = '0;
  logic [23:0] prm_offset_step = '0;
  logic [31:0] prm_phase_start = '0;
  logic [31:0] prm_phase_step = '0;
  logic        grp_start = 1'b0;
  logic [10:0] grp_len = 11'(GATES);
  logic        grp_clear = 1'b0;
  logic        grp_idle;
  logic        smp_valid;
  logic [31:0] smp_data;
  logic        smp_last;
  logic        smp_credit = 1'b0;
  logic        tbl_req = 1'b0;
  logic        tbl_write = 1'b0;
  logic        tbl_sel = 1'b0;
  logic [8:0]  tbl_addr = '0;
  logic [47:0] tbl_wdata = '0;
  logic        tbl_ack;
  logic [47:0] tbl_rdata;
  logic [3:0]  bist_fail;
  logic [7:0]  scan_out;

  rcmc_partition dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .fill_valid       (fill_valid),
    .fill_data        (fill_data),
    .fill_done        (fill_done),
    .prm_valid        (prm_valid),
    .prm_offset_start (prm_offset_start),
    .prm_offset_step  (prm_offset_step),
    .prm_phase_start  (prm_phase_start),
    .prm_phase_step   (prm_phase_step),
    .grp_start        (grp_start),
    .grp_len          (grp_len),
    .grp_clear        (grp_clear),
    .grp_idle         (grp_idle),
    .smp_valid        (smp_valid),
    .smp_data         (smp_data),
    .smp_last         (smp_last),
    .smp_credit       (smp_credit),
    .tbl_req          (tbl_req),
    .tbl_write        (tbl_write),
    .tbl_sel          (tbl_sel),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tbl_ack          (tbl_ack),
    .tbl_rdata        (tbl_rdata),
    .bist_en          (2'b00),
    .bist_men         (1'b0),
    .bist_wen         (1'b0),
    .bist_ren         (1'b0),
    .bist_addr        (9'd0),
    .bist_wdata       (1'b0),
    .bist_expect      (1'b0),
    .bist_clear       (1'b0),
    .bist_fail        (bist_fail),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out)
  );

  bit failed = 1'b0;

  function automatic void fail(string message);
    if (!failed)
      $display("BENCH FAIL %s", message);
    failed = 1'b1;
    $finish;
  endfunction

  // line samples, small enough that no stage saturates
  function automatic logic [31:0] sample(int index);
    logic signed [15:0] in_phase;
    logic signed [15:0] quadrature;
    in_phase = 16'(1000 + 37 * index);
    quadrature = 16'(-2000 - 53 * index);
    return {quadrature, in_phase};
  endfunction

  function automatic logic signed [15:0] saturate(longint value);
    if (value > 32767)
      return 16'sd32767;
    if (value < -32768)
      return -16'sd32768;
    return 16'(value);
  endfunction

  // only one tap is set, to 0.5, and the reference is cosine 32767 and sine
  // 0, so gate g returns half of sample g - TAPS/2 + 1 + tap, rounded twice
  function automatic logic [31:0] expected(int gate, int line_len, int tap = TAPS - 1);
    int index;
    logic signed [15:0] x [2];
    logic signed [15:0] y [2];
    logic signed [15:0] z [2];
    index = gate - TAPS / 2 + 1 + tap;
    {x[1], x[0]} = index < line_len ? sample(index) : 32'd0;
    for (int part = 0; part < 2; part++) begin
      y[part] = saturate((1024 * longint'(x[part]) + 1024) >>> 11);
      z[part] = saturate((32767 * longint'(y[part]) + 16384) >>> 15);
    end
    return {z[1], z[0]};
  endfunction

  // samples of both groups, with a credit back for each
  logic [31:0] received [2 * GATES];
  int count = 0;
  int group_base = 0;

  // outputs are judged only once the reset has acted
  always @(posedge clk) begin
    smp_credit <= rst_n && smp_valid;
    if (rst_n && smp_valid) begin
      if (count >= 2 * GATES)
        fail($sformatf("sample %0d, more than two groups give", count));
      else
        received[count] <= smp_data;
      if (smp_last != (count - group_base == GATES - 1))
        fail($sformatf("smp_last is %b on gate %0d", smp_last, count - group_base));
      count <= count + 1;
    end
  end

  task automatic table_write(input logic select, input logic [8:0] address, input logic [47:0] data);
    @(negedge clk);
    tbl_req = 1'b1;
    tbl_write = 1'b1;
    tbl_sel = select;
    tbl_addr = address;
    tbl_wdata = data;
    @(negedge clk);
    tbl_req = 1'b0;
    tbl_write = 1'b0;
    while (!tbl_ack)
      @(negedge clk);
  endtask

  // one line of WORDS words at position 0, step 1.0 and phase 0
  task automatic fill_line();
    @(negedge clk);
    prm_valid = 1'b1;
    prm_offset_start = '0;
    prm_offset_step = 24'h002000;
    prm_phase_start = '0;
    prm_phase_step = '0;
    @(negedge clk);
    prm_valid = 1'b0;
    for (int w = 0; w < WORDS; w++) begin
      fill_valid = 1'b1;
      fill_data = {sample(2 * w + 1), sample(2 * w)};
      @(negedge clk);
    end
    fill_valid = 1'b0;
    fill_done = 1'b1;
    @(negedge clk);
    fill_done = 1'b0;
  endtask

  // a group of GATES gates; grp_len may change once the start has reached the pin
  task automatic run_group(input int later_len);
    group_base = count;
    @(negedge clk);
    grp_len = 11'(GATES);
    grp_start = 1'b1;
    @(negedge clk);
    grp_start = 1'b0;
    grp_len = 11'(later_len);
    while (count < group_base + GATES)
      @(negedge clk);
    repeat (4)
      @(negedge clk);
    if (!grp_idle)
      fail("grp_idle low after the last sample");
    grp_len = 11'(GATES);
    for (int g = 0; g < GATES; g++)
      if (received[group_base + g] !== expected(g, GATES))
        fail($sformatf("grp_len %0d after the start: gate %0d gives %h, expected %h", later_len, g,
                       received[group_base + g], expected(g, GATES)));
  endtask

  // A group is cleared as its preload begins, and the next group starts on a
  // one-word line two cycles after the clear. Tap TAPS/2 - 1 is set, so gates
  // 0 and 1 return the new line's samples 0 and 1 and the rest are zero.
  task automatic clear_in_preload();
    localparam int SHORT_WORDS = 1;
    localparam int TAP = TAPS / 2 - 1;

    table_write(1'b0, 9'd0, 48'(1024) << (12 * TAP));
    table_write(1'b0, 9'd1, '0);
    table_write(1'b1, 9'd0, 48'h0000_7FFF);

    fill_line();
    @(negedge clk);
    grp_start = 1'b1;
    @(negedge clk);
    grp_start = 1'b0;
    grp_clear = 1'b1;
    @(negedge clk);
    grp_clear = 1'b0;

    // short line, with its parameters beside the first word
    prm_valid = 1'b1;
    prm_offset_start = '0;
    prm_offset_step = 24'h002000;
    prm_phase_start = '0;
    prm_phase_step = '0;
    for (int w = 0; w < SHORT_WORDS; w++) begin
      fill_valid = 1'b1;
      fill_data = {sample(2 * w + 1), sample(2 * w)};
      fill_done = (w == SHORT_WORDS - 1);
      @(negedge clk);
      prm_valid = 1'b0;
    end
    fill_valid = 1'b0;
    fill_done = 1'b0;

    group_base = count;
    grp_start = 1'b1;
    @(negedge clk);
    grp_start = 1'b0;
    while (count < group_base + GATES)
      @(negedge clk);
    repeat (4)
      @(negedge clk);
    if (count != GATES)
      fail($sformatf("%0d samples after the clear, expected %0d", count, GATES));
    for (int g = 0; g < GATES; g++)
      if (received[g] !== expected(g, 2 * SHORT_WORDS, TAP))
        fail($sformatf("gate %0d after a clear in the preload gives %h, expected %h", g,
                       received[g], expected(g, 2 * SHORT_WORDS, TAP)));
  endtask

  initial begin
    string test = "grp_len";

    void'($value$plusargs("test=%s", test));
    repeat (6)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (4)
      @(negedge clk);

    if (test == "clear_preload") begin
      clear_in_preload();
      if (!failed)
        $display("BENCH PASS");
      $finish;
    end

    // every position is whole, so only phase 0 is read
    table_write(1'b0, 9'd0, '0);
    table_write(1'b0, 9'd1, 48'(1024) << (12 * (TAPS / 2 - 1)));
    table_write(1'b1, 9'd0, 48'h0000_7FFF);

    // the line holds more samples than the group reads, and grp_len is read
    // only with grp_start
    fill_line();
    run_group(GATES);
    fill_line();
    run_group(LONGER);

    $display("BENCH PASS");
    $finish;
  end

endmodule
