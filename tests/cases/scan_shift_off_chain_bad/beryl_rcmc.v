// The top's chains are whole, but a synchronizer's first stage was left off them
// without an entry, and no flop lies under the TAP, whose entry then matches nothing.
module beryl_rcmc (clk, rst_n, axi_aclk, axi_aresetn, jtag_tck, jtag_trst_n, scan_mode, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input axi_aclk;
  input axi_aresetn;
  input jtag_tck;
  input jtag_trst_n;
  input scan_mode;
  input scan_en;
  input [15:0] scan_in;
  output [39:0] scan_out;
  wire low;
  wire stage1;

  sg13g2_tielo tie (.L_LO(low));

  rcmc_partition \u_strip.u_partition_0  (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in[7:0]), .scan_out(scan_out[7:0]));
  rcmc_partition \u_strip.u_partition_1  (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in[7:0]), .scan_out(scan_out[15:8]));
  rcmc_partition \u_strip.u_partition_2  (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in[7:0]), .scan_out(scan_out[23:16]));
  rcmc_partition \u_strip.u_partition_3  (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in[7:0]), .scan_out(scan_out[31:24]));

  sg13g2_sdfrbpq_1 \u_regs.status_reg[0]  (.CLK(clk), .RESET_B(rst_n), .D(low), .SCD(scan_in[8]), .SCE(scan_en), .Q(scan_out[32]));
  sg13g2_sdfrbpq_1 \u_regs.status_reg[1]  (.CLK(clk), .RESET_B(rst_n), .D(low), .SCD(scan_in[9]), .SCE(scan_en), .Q(scan_out[33]));
  sg13g2_sdfrbpq_1 \u_regs.status_reg[2]  (.CLK(clk), .RESET_B(rst_n), .D(low), .SCD(scan_in[10]), .SCE(scan_en), .Q(scan_out[34]));
  sg13g2_sdfrbpq_1 \u_regs.status_reg[3]  (.CLK(clk), .RESET_B(rst_n), .D(low), .SCD(scan_in[11]), .SCE(scan_en), .Q(scan_out[35]));
  sg13g2_sdfrbpq_1 \u_regs.status_reg[4]  (.CLK(clk), .RESET_B(rst_n), .D(low), .SCD(scan_in[12]), .SCE(scan_en), .Q(scan_out[36]));
  sg13g2_sdfrbpq_1 \u_regs.status_reg[5]  (.CLK(clk), .RESET_B(rst_n), .D(low), .SCD(scan_in[13]), .SCE(scan_en), .Q(scan_out[37]));
  sg13g2_sdfrbpq_1 \u_regs.status_reg[6]  (.CLK(clk), .RESET_B(rst_n), .D(low), .SCD(scan_in[14]), .SCE(scan_en), .Q(scan_out[38]));
  sg13g2_sdfrbpq_1 \u_regs.status_reg[7]  (.CLK(clk), .RESET_B(rst_n), .D(low), .SCD(scan_in[15]), .SCE(scan_en), .Q(scan_out[39]));

  sg13g2_dfrbpq_1 \u_regs.u_axi_reset_sync.stage1_reg  (.CLK(axi_aclk), .RESET_B(axi_aresetn), .D(low), .Q(stage1));
endmodule
