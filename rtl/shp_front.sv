module shp_front #(
  parameter int COARSE_ROWS = 5
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             clear,
  input  logic                             scan_en,
  input  logic [15:0]                      s_axis_tdata,
  input  logic                             s_axis_tvalid,
  output logic                             s_axis_tready,
  input  logic                             s_axis_tuser,
  input  logic                             s_axis_tlast,
  input  logic [10:0]                      width,
  input  logic [10:0]                      height,
  input  logic                             output_pop,
  output logic                             frame_load,
  output logic [3:0]                       status_events,
  output logic                             window_valid,
  output logic                             window_first,
  output logic                             center_valid,
  output logic                             center_sol,
  output logic                             center_eol,
  output logic                             center_sof,
  output logic [COARSE_ROWS-1:0][6:0][9:0] window
);

  localparam int BUFFERS = COARSE_ROWS - 1;
  localparam int ROW_BITS = $clog2(COARSE_ROWS + 1);
  localparam int BUFFER_BITS = $clog2(COARSE_ROWS - 1);

  // column strobe
  logic                   column_valid;
  logic                   column_first;
  logic                   column_flush;
  logic                   column_write;
  logic                   column_center;
  logic                   column_sol;
  logic                   column_eol;
  logic                   column_sof;
  logic [11:0]            column_index;
  logic [2:0]             column_lane;
  logic [8:0]             column_word;
  logic [9:0]             column_pixel;
  logic [ROW_BITS-1:0]    line_top_rows;
  logic [ROW_BITS-1:0]    line_bottom_rows;
  logic [BUFFER_BITS-1:0] line_base;
  logic [BUFFER_BITS-1:0] line_last_buffer;
  logic                   prefetch;
  logic [8:0]             prefetch_word;

  shp_stream_in #(
    .COARSE_ROWS (COARSE_ROWS)
  ) u_stream_in (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .width            (width),
    .height           (height),
    .output_pop       (output_pop),
    .frame_load       (frame_load),
    .status_events    (status_events),
    .column_valid     (column_valid),
    .column_first     (column_first),
    .column_flush     (column_flush),
    .column_write     (column_write),
    .column_center    (column_center),
    .column_sol       (column_sol),
    .column_eol       (column_eol),
    .column_sof       (column_sof),
    .column_index     (column_index),
    .column_lane      (column_lane),
    .column_word      (column_word),
    .column_pixel     (column_pixel),
    .line_top_rows    (line_top_rows),
    .line_bottom_rows (line_bottom_rows),
    .line_base        (line_base),
    .line_last_buffer (line_last_buffer),
    .prefetch         (prefetch),
    .prefetch_word    (prefetch_word)
  );

  // line buffers
  logic [BUFFERS-1:0][59:0] line_words;

  shp_linebuf #(
    .COARSE_ROWS (COARSE_ROWS)
  ) u_linebuf (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .width         (width),
    .prefetch      (prefetch),
    .prefetch_word (prefetch_word),
    .column_valid  (column_valid),
    .column_write  (column_write),
    .column_index  (column_index),
    .column_lane   (column_lane),
    .column_word   (column_word),
    .column_pixel  (column_pixel),
    .line_base     (line_base),
    .line_words    (line_words)
  );

  // window
  shp_window #(
    .COARSE_ROWS (COARSE_ROWS)
  ) u_window (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .column_valid     (column_valid),
    .column_first     (column_first),
    .column_flush     (column_flush),
    .column_center    (column_center),
    .column_sol       (column_sol),
    .column_eol       (column_eol),
    .column_sof       (column_sof),
    .column_lane      (column_lane),
    .column_pixel     (column_pixel),
    .line_top_rows    (line_top_rows),
    .line_bottom_rows (line_bottom_rows),
    .line_base        (line_base),
    .line_last_buffer (line_last_buffer),
    .line_words       (line_words),
    .window_valid     (window_valid),
    .window_first     (window_first),
    .center_valid     (center_valid),
    .center_sol       (center_sol),
    .center_eol       (center_eol),
    .center_sof       (center_sof),
    .window           (window)
  );

endmodule
