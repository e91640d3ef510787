// Small block in SLVT with a dead aclk and a square outline

module naryn_spo (clk, rst_n, aclk, aresetn, cand_valid, cand_ready, cand_data, cand_cu_last, cand_group_last, dec_valid, dec_ready, dec_data, dec_last, s_axi_awaddr, s_axi_awprot, s_axi_awvalid, s_axi_awready, s_axi_wdata, s_axi_wstrb, s_axi_wvalid, s_axi_wready
, s_axi_bresp, s_axi_bvalid, s_axi_bready, s_axi_araddr, s_axi_arprot, s_axi_arvalid, s_axi_arready, s_axi_rdata, s_axi_rresp, s_axi_rvalid, s_axi_rready, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input aclk;
  input aresetn;
  input cand_valid;
  output cand_ready;
  input [255:0] cand_data;
  input cand_cu_last;
  input cand_group_last;
  output dec_valid;
  input dec_ready;
  output [63:0] dec_data;
  output dec_last;
  input [11:0] s_axi_awaddr;
  input [2:0] s_axi_awprot;
  input s_axi_awvalid;
  output s_axi_awready;
  input [31:0] s_axi_wdata;
  input [3:0] s_axi_wstrb;
  input s_axi_wvalid;
  output s_axi_wready;
  output [1:0] s_axi_bresp;
  output s_axi_bvalid;
  input s_axi_bready;
  input [11:0] s_axi_araddr;
  input [2:0] s_axi_arprot;
  input s_axi_arvalid;
  output s_axi_arready;
  output [31:0] s_axi_rdata;
  output [1:0] s_axi_rresp;
  output s_axi_rvalid;
  input s_axi_rready;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire clk_buffered;
  wire ready_next;
  wire ready;
  wire valid_next;
  wire valid;

  BUFx2_ASAP7_75t_SL clk_buffer (.A(clk), .Y(clk_buffered));
  NAND2xp5_ASAP7_75t_SL ready_nand (.A(rst_n), .B(cand_valid), .Y(ready_next));
  INVx1_ASAP7_75t_SL valid_inv (.A(dec_ready), .Y(valid_next));
  SDFHx1_ASAP7_75t_R ready_reg (.CLK(clk_buffered), .D(ready_next), .SE(scan_en), .SI(scan_in[0]), .QN(ready));
  SDFHx1_ASAP7_75t_R valid_reg (.CLK(clk_buffered), .D(valid_next), .SE(scan_en), .SI(ready), .QN(valid));
  AND2x2_ASAP7_75t_SL ready_and (.A(ready), .B(rst_n), .Y(cand_ready));
  AND2x2_ASAP7_75t_SL valid_and (.A(valid), .B(rst_n), .Y(dec_valid));
  BUFx2_ASAP7_75t_L scan_buffer (.A(valid), .Y(scan_out[0]));
endmodule
