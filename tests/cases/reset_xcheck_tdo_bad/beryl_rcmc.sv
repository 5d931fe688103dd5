// The TDO enable register has no reset and holds its value between the shift
// state and the exit from it, so jtag_tdo_en stays unknown after reset.
module beryl_rcmc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_aclk,
  input  logic        axi_aresetn,
  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [39:0] scan_out,

  input  logic [63:0] in_data,
  input  logic [8:0]  in_bin,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_eof,
  input  logic        in_valid,
  output logic        in_ready,

  output logic [63:0] out_data,
  output logic        out_last,
  output logic        out_valid,
  output logic        out_link,
  input  logic        out_credit,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  output logic        jtag_tdo_en
);

  // TAP reduced to its shift and exit states
  logic shifting;
  logic exiting;
  logic tdo;
  logic tdo_enable;

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      shifting <= 1'b0;
      exiting <= 1'b0;
    end else begin
      shifting <= !jtag_tms;
      exiting <= shifting && jtag_tms;
    end
  end

  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= shifting && jtag_tdi;
    end
  end

  always_ff @(negedge jtag_tck) begin
    if (shifting) begin
      tdo_enable <= 1'b1;
    end else if (exiting) begin
      tdo_enable <= 1'b0;
    end
  end

  assign jtag_tdo = tdo;
  assign jtag_tdo_en = tdo_enable;
  assign out_valid = 1'b0;
  assign out_link = 1'b0;
  assign out_data = '0;
  assign out_last = 1'b0;
  assign in_ready = 1'b0;
  assign scan_out = '0;
  assign s_axi_awready = 1'b0;
  assign s_axi_wready = 1'b0;
  assign s_axi_bresp = 2'b00;
  assign s_axi_bvalid = 1'b0;
  assign s_axi_arready = 1'b0;
  assign s_axi_rdata = '0;
  assign s_axi_rresp = 2'b00;
  assign s_axi_rvalid = 1'b0;

endmodule
