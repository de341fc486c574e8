module hoverla_shp #(
  parameter int COARSE_ROWS = 5
) (
  input  logic        pix_clk,
  input  logic        cfg_clk,
  input  logic        pix_rst_n,
  input  logic        cfg_rst_n,

  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic pix_reset_n;
  logic pix_clear;
  logic cfg_reset_n;
  logic cfg_clear;

  shp_reset_sync u_pix_reset (
    .clk        (pix_clk),
    .rst_n      (pix_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (pix_reset_n),
    .clear      (pix_clear)
  );

  shp_reset_sync u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (cfg_reset_n),
    .clear      (cfg_clear)
  );

  // register bus
  logic        write_enable;
  logic        write_pulse;
  logic [11:2] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobes;
  logic        write_error;
  logic [11:2] read_address;
  logic [31:0] read_data;
  logic        read_error;

  shp_axil u_axil (
    .clk            (cfg_clk),
    .rst_n          (cfg_reset_n),
    .clear          (cfg_clear),
    .scan_en        (scan_en),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .write_enable   (write_enable),
    .write_pulse    (write_pulse),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_strobes  (write_strobes),
    .write_error    (write_error),
    .read_address   (read_address),
    .read_data      (read_data),
    .read_error     (read_error)
  );

  // registers
  shp_pkg::shp_settings_t settings;
  logic       frame_load;
  logic [3:0] status_events;

  shp_regfile #(
    .COARSE_ROWS (COARSE_ROWS)
  ) u_regfile (
    .cfg_clk       (cfg_clk),
    .cfg_clear     (cfg_clear),
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_reset_n),
    .pix_clear     (pix_clear),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_pulse   (write_pulse),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobes (write_strobes),
    .write_error   (write_error),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_error    (read_error),
    .frame_load    (frame_load),
    .status_events (status_events),
    .settings      (settings)
  );

  // input stage and window
  logic                             output_pop;
  logic                             window_valid;
  logic                             window_first;
  logic                             center_valid;
  logic                             center_sol;
  logic                             center_eol;
  logic                             center_sof;
  logic [COARSE_ROWS-1:0][6:0][9:0] window;

  shp_front #(
    .COARSE_ROWS (COARSE_ROWS)
  ) u_front (
    .clk           (pix_clk),
    .rst_n         (pix_reset_n),
    .clear         (pix_clear),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .width         (settings.width),
    .height        (settings.height),
    .output_pop    (output_pop),
    .frame_load    (frame_load),
    .status_events (status_events),
    .window_valid  (window_valid),
    .window_first  (window_first),
    .center_valid  (center_valid),
    .center_sol    (center_sol),
    .center_eol    (center_eol),
    .center_sof    (center_sof),
    .window        (window)
  );

  // sharpening datapath
  logic       out_valid;
  logic [9:0] out_pixel;
  logic       out_sol;
  logic       out_eol;
  logic       out_sof;

  shp_sharpen #(
    .COARSE_ROWS (COARSE_ROWS)
  ) u_sharpen (
    .clk          (pix_clk),
    .rst_n        (pix_reset_n),
    .scan_en      (scan_en),
    .settings     (settings),
    .window_valid (window_valid),
    .window_first (window_first),
    .center_valid (center_valid),
    .center_sol   (center_sol),
    .center_eol   (center_eol),
    .center_sof   (center_sof),
    .window       (window),
    .out_valid    (out_valid),
    .out_pixel    (out_pixel),
    .out_sol      (out_sol),
    .out_eol      (out_eol),
    .out_sof      (out_sof)
  );

  // output FIFO
  shp_stream_out u_stream_out (
    .clk           (pix_clk),
    .rst_n         (pix_reset_n),
    .clear         (pix_clear),
    .scan_en       (scan_en),
    .pixel_valid   (out_valid),
    .pixel         (out_pixel),
    .pixel_eol     (out_eol),
    .pixel_sof     (out_sof),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .output_pop    (output_pop)
  );

  // Scan chains are stitched in the flow, which drives these ports.
  assign scan_out = '0;

endmodule
