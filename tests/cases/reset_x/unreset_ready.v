// bad input for scripts/reset_x_check.sh: s_axis_tready comes from a flop that
// reset never reaches, so it stays unknown after reset and the check must fail
module hoverla_shp (
  input  pix_clk, cfg_clk, pix_rst_n, cfg_rst_n,
  input  [15:0] s_axis_tdata, input s_axis_tvalid, output s_axis_tready, input s_axis_tuser, input s_axis_tlast,
  output [15:0] m_axis_tdata, output m_axis_tvalid, input m_axis_tready, output m_axis_tuser, output m_axis_tlast,
  input  [11:0] s_axil_awaddr, input s_axil_awvalid, output s_axil_awready,
  input  [31:0] s_axil_wdata, input [3:0] s_axil_wstrb, input s_axil_wvalid, output s_axil_wready,
  output [1:0] s_axil_bresp, output s_axil_bvalid, input s_axil_bready,
  input  [11:0] s_axil_araddr, input s_axil_arvalid, output s_axil_arready,
  output [31:0] s_axil_rdata, output [1:0] s_axil_rresp, output s_axil_rvalid, input s_axil_rready,
  input  scan_en, input test_mode, input [7:0] scan_in, output [7:0] scan_out
);
  wire ready_q;
  sg13g2_dfrbpq_1 ready_reg (.CLK(pix_clk), .D(ready_q), .RESET_B(1'b1), .Q(ready_q));
  assign s_axis_tready = ready_q;
  assign m_axis_tdata = 16'h0;
  assign m_axis_tvalid = 1'b0;
  assign m_axis_tuser = 1'b0;
  assign m_axis_tlast = 1'b0;
  assign s_axil_awready = 1'b0;
  assign s_axil_wready = 1'b0;
  assign s_axil_bresp = 2'b00;
  assign s_axil_bvalid = 1'b0;
  assign s_axil_arready = 1'b0;
  assign s_axil_rdata = 32'h0;
  assign s_axil_rresp = 2'b00;
  assign s_axil_rvalid = 1'b0;
  assign scan_out = 8'h0;
endmodule
