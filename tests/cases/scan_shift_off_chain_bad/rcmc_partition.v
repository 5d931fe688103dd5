// A clean partition: one flop on each chain, none off them.
module rcmc_partition (clk, rst_n, scan_en, scan_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input scan_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire low;

  sg13g2_tielo tie (.L_LO(low));

  sg13g2_sdfrbpq_1 \u_window.data_reg[0]  (.CLK(clk), .RESET_B(rst_n), .D(low), .SCD(scan_in[0]), .SCE(scan_en), .Q(scan_out[0]));
  sg13g2_sdfrbpq_1 \u_window.data_reg[1]  (.CLK(clk), .RESET_B(rst_n), .D(low), .SCD(scan_in[1]), .SCE(scan_en), .Q(scan_out[1]));
  sg13g2_sdfrbpq_1 \u_window.data_reg[2]  (.CLK(clk), .RESET_B(rst_n), .D(low), .SCD(scan_in[2]), .SCE(scan_en), .Q(scan_out[2]));
  sg13g2_sdfrbpq_1 \u_window.data_reg[3]  (.CLK(clk), .RESET_B(rst_n), .D(low), .SCD(scan_in[3]), .SCE(scan_en), .Q(scan_out[3]));
  sg13g2_sdfrbpq_1 \u_window.data_reg[4]  (.CLK(clk), .RESET_B(rst_n), .D(low), .SCD(scan_in[4]), .SCE(scan_en), .Q(scan_out[4]));
  sg13g2_sdfrbpq_1 \u_window.data_reg[5]  (.CLK(clk), .RESET_B(rst_n), .D(low), .SCD(scan_in[5]), .SCE(scan_en), .Q(scan_out[5]));
  sg13g2_sdfrbpq_1 \u_window.data_reg[6]  (.CLK(clk), .RESET_B(rst_n), .D(low), .SCD(scan_in[6]), .SCE(scan_en), .Q(scan_out[6]));
  sg13g2_sdfrbpq_1 \u_window.data_reg[7]  (.CLK(clk), .RESET_B(rst_n), .D(low), .SCD(scan_in[7]), .SCE(scan_en), .Q(scan_out[7]));
endmodule
