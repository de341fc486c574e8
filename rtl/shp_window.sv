module shp_window #(
  parameter  int COARSE_ROWS = 5,
  localparam int BUFFERS = COARSE_ROWS - 1,
  localparam int ROW_BITS = $clog2(COARSE_ROWS + 1),
  localparam int BUFFER_BITS = $clog2(COARSE_ROWS - 1)
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             column_valid,
  input  logic                             column_first,
  input  logic                             column_flush,
  input  logic                             column_center,
  input  logic                             column_sol,
  input  logic                             column_eol,
  input  logic                             column_sof,
  input  logic [2:0]                       column_lane,
  input  logic [9:0]                       column_pixel,

  input  logic [ROW_BITS-1:0]              line_top_rows,
  input  logic [ROW_BITS-1:0]              line_bottom_rows,
  input  logic [BUFFER_BITS-1:0]           line_base,
  input  logic [BUFFER_BITS-1:0]           line_last_buffer,
  input  logic [BUFFERS-1:0][59:0]         line_words,

  output logic                             window_valid,
  output logic                             window_first,
  output logic                             center_valid,
  output logic                             center_sol,
  output logic                             center_eol,
  output logic                             center_sof,
  output logic [COARSE_ROWS-1:0][6:0][9:0] window
);

  localparam int SOURCE_BITS = $clog2(COARSE_ROWS);
  // source index of a row that takes the entering pixel itself
  localparam logic [SOURCE_BITS-1:0] ENTERING = SOURCE_BITS'(BUFFERS);

  // row sources, fixed for a line
  // Rows above row 0 take row 0, and rows below the last received row take
  // that row, so a buffer still holding an earlier frame is never chosen.
  logic [COARSE_ROWS-1:0][SOURCE_BITS-1:0] source_next;

  for (genvar row = 0; row < COARSE_ROWS; row++) begin : g_source
    localparam int WRAP = row < BUFFERS ? BUFFERS - row : 1;

    logic [SOURCE_BITS-1:0] row_source;

    always_comb begin
      if (ROW_BITS'(row) < line_top_rows) begin
        row_source = line_top_rows == ROW_BITS'(COARSE_ROWS - 1) ? ENTERING : '0;
      end else if (ROW_BITS'(COARSE_ROWS - row) <= line_bottom_rows) begin
        row_source = SOURCE_BITS'(line_last_buffer);
      end else if (row == COARSE_ROWS - 1) begin
        row_source = ENTERING;
      end else if (int'(line_base) >= WRAP) begin
        row_source = SOURCE_BITS'(int'(line_base) - WRAP);
      end else begin
        row_source = SOURCE_BITS'(line_base + BUFFER_BITS'(row));
      end
    end

    assign source_next[row] = row_source;
  end

  logic [COARSE_ROWS-1:0][SOURCE_BITS-1:0] source;
  logic                                    source_clk;

  shp_clock_gate u_source_gate (
    .clk         (clk),
    .enable      (column_valid && column_first),
    .test_enable (scan_en),
    .gated_clk   (source_clk)
  );

  always_ff @(posedge source_clk) begin
    source <= source_next;
  end

  // column entry stage, while the line buffers read
  logic       entry_valid;
  logic       entry_center;
  logic       entry_first;
  logic       entry_flush;
  logic       entry_sol;
  logic       entry_eol;
  logic       entry_sof;
  logic [9:0] entry_pixel;
  logic       entry_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_center <= 1'b0;
    end else begin
      entry_valid <= column_valid;
      entry_center <= column_valid && column_center;
    end
  end

  shp_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (column_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_first <= column_first;
    entry_flush <= column_flush;
    entry_sol <= column_sol;
    entry_eol <= column_eol;
    entry_sof <= column_sof;
    entry_pixel <= column_pixel;
  end

  // lane select, one decoded copy for each line buffer
  // A single select register fans out to the lane multiplexers of every
  // line buffer, which sit beside their SRAMs across the width of the die,
  // and that net missed setup in the sign-off timing of the routed layout.
  // Each buffer therefore gets its own one-hot copy, kept apart in
  // synthesis so that it can be placed beside the multiplexers that it
  // drives (the keep attribute stops synthesis from merging the
  // copies). Lanes 5 to 7 select lane 5.
  logic [5:0] lane_decoded;

  always_comb begin
    for (int lane = 0; lane < 5; lane++) begin
      lane_decoded[lane] = column_lane == 3'(lane);
    end
    lane_decoded[5] = column_lane >= 3'd5;
  end

  logic [BUFFERS-1:0][5:0] entry_select;

  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_select
    (* keep *)
    always_ff @(posedge entry_clk) begin
      entry_select[buffer] <= lane_decoded;
    end
  end

  // pixel of the entering column from each buffer
  logic [BUFFERS-1:0][9:0] buffer_pixels;

  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_lane_select
    logic [5:0][9:0] lanes;
    logic [9:0]      lane_pixel;

    assign lanes = line_words[buffer];

    always_comb begin
      lane_pixel = '0;
      for (int lane = 0; lane < 6; lane++) begin
        lane_pixel |= lanes[lane] & {10{entry_select[buffer][lane]}};
      end
    end

    assign buffer_pixels[buffer] = lane_pixel;
  end

  // entering column
  // A flush column repeats the column that entered last.
  logic [COARSE_ROWS-1:0][9:0] entering;

  for (genvar row = 0; row < COARSE_ROWS; row++) begin : g_entering
    logic [9:0] row_pixel;

    always_comb begin
      row_pixel = entry_pixel;
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        if (source[row] == SOURCE_BITS'(buffer)) begin
          row_pixel = buffer_pixels[buffer];
        end
      end
      if (entry_flush) begin
        row_pixel = window[row][6];
      end
    end

    assign entering[row] = row_pixel;
  end

  // window, one gated bank per row
  for (genvar row = 0; row < COARSE_ROWS; row++) begin : g_row
    logic            row_clk;
    logic [6:0][9:0] row_pixels;

    shp_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (entry_valid),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      for (int column = 0; column < 6; column++) begin
        row_pixels[column] <= entry_first ? entering[row] : row_pixels[column + 1];
      end
      row_pixels[6] <= entering[row];
    end

    assign window[row] = row_pixels;
  end

  // window flags
  logic flag_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      center_valid <= 1'b0;
    end else begin
      window_valid <= entry_valid;
      center_valid <= entry_center;
    end
  end

  shp_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (entry_valid),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    window_first <= entry_first;
    center_sol <= entry_sol;
    center_eol <= entry_eol;
    center_sof <= entry_sof;
  end

endmodule
