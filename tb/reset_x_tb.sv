`timescale 1ns / 1ps

module reset_x_tb;

  logic        pix_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [15:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  wire  [15:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  hoverla_shp dut (.*);

  always #4 pix_clk = ~pix_clk;
  always #8 cfg_clk = ~cfg_clk;

  wire [13:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast,
                         s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                         s_axil_arready, s_axil_rvalid, s_axil_rresp, ^scan_out};

  integer cycle;
  integer unknown = 0;

  initial begin
    repeat (20) @(posedge cfg_clk);
    pix_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
      @(negedge pix_clk);
      if (^control === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5) begin
          $display("unknown control output at cycle %0d after reset: %b", cycle, control);
        end
      end
    end
    if (unknown == 0) begin
      $display("RESET_X PASS: no control output unknown in 64 cycles after reset");
    end else begin
      $display("RESET_X FAIL: %0d cycles with an unknown control output", unknown);
    end
    $finish;
  end

endmodule
