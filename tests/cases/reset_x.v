// Output valid behind a clock gate whose enable flop is never reset

module naryn_spo (clk, aclk, rst_n, aresetn, scan_en, cand_ready, dec_valid, s_axi_awready, s_axi_wready,
                  s_axi_bvalid, s_axi_arready, s_axi_rvalid);
  input clk;
  input aclk;
  input rst_n;
  input aresetn;
  input scan_en;
  output cand_ready;
  output dec_valid;
  output s_axi_awready;
  output s_axi_wready;
  output s_axi_bvalid;
  output s_axi_arready;
  output s_axi_rvalid;
  wire low;
  wire core_reset;
  wire axi_reset;
  wire ready;
  wire axi_ready;
  wire enable;
  wire enable_next;
  wire gated_clk;
  wire valid_next;
  wire valid;

  TIELOx1_ASAP7_75t_R tie (.L(low));
  INVx1_ASAP7_75t_R core_reset_inv (.A(rst_n), .Y(core_reset));
  INVx1_ASAP7_75t_R axi_reset_inv (.A(aresetn), .Y(axi_reset));
  DFFHQNx1_ASAP7_75t_R ready_reg (.CLK(clk), .D(core_reset), .QN(ready));
  AND2x2_ASAP7_75t_R cand_ready_and (.A(ready), .B(rst_n), .Y(cand_ready));
  DFFHQNx1_ASAP7_75t_R axi_ready_reg (.CLK(aclk), .D(axi_reset), .QN(axi_ready));
  AND2x2_ASAP7_75t_R awready_and (.A(axi_ready), .B(aresetn), .Y(s_axi_awready));
  AND2x2_ASAP7_75t_R wready_and (.A(axi_ready), .B(aresetn), .Y(s_axi_wready));
  AND2x2_ASAP7_75t_R arready_and (.A(axi_ready), .B(aresetn), .Y(s_axi_arready));
  BUFx2_ASAP7_75t_R bvalid_buf (.A(low), .Y(s_axi_bvalid));
  BUFx2_ASAP7_75t_R rvalid_buf (.A(low), .Y(s_axi_rvalid));
  INVx1_ASAP7_75t_R enable_inv (.A(enable), .Y(enable_next));
  DFFHQNx1_ASAP7_75t_R enable_reg (.CLK(clk), .D(enable_next), .QN(enable));
  ICGx2_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  OR2x2_ASAP7_75t_R valid_clear (.A(core_reset), .B(low), .Y(valid_next));
  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(gated_clk), .D(valid_next), .QN(valid));
  AND2x2_ASAP7_75t_R dec_valid_and (.A(valid), .B(rst_n), .Y(dec_valid));
endmodule
