module shp_classify #(
  parameter int COARSE_ROWS = 5
) (
  input  logic                             clk,
  input  logic                             scan_en,
  input  logic [12:0]                      edge_hi,
  input  logic [12:0]                      edge_lo,
  input  logic [15:0]                      texture_hi,
  input  logic [15:0]                      texture_lo,
  input  logic [1:0]                       column_valid,
  input  logic                             column_first,
  input  logic [5:0]                       center_valid,
  input  logic                             center_sol,
  input  logic [COARSE_ROWS-1:0][6:0][9:0] window,
  output logic [1:0]                       pixel_class
);

  localparam int CENTER_ROW = (COARSE_ROWS - 1) / 2;
  localparam logic [1:0] FLAT = 2'd0;
  localparam logic [1:0] TEXTURE = 2'd1;
  localparam logic [1:0] EDGE = 2'd2;

  // sobel edge sums, stage 1
  logic sobel_sum_clk;
  logic [11:0] left_sum;
  logic [11:0] right_sum;
  logic [11:0] top_sum;
  logic [11:0] bottom_sum;

  shp_clock_gate u_gate_sobel_sum (
    .clk         (clk),
    .enable      (center_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (sobel_sum_clk)
  );

  always_ff @(posedge sobel_sum_clk) begin
    left_sum <= 12'(window[CENTER_ROW - 1][2]) + {1'b0, window[CENTER_ROW][2], 1'b0} + 12'(window[CENTER_ROW + 1][2]);
    right_sum <= 12'(window[CENTER_ROW - 1][4]) + {1'b0, window[CENTER_ROW][4], 1'b0} + 12'(window[CENTER_ROW + 1][4]);
    top_sum <= 12'(window[CENTER_ROW - 1][2]) + {1'b0, window[CENTER_ROW - 1][3], 1'b0} + 12'(window[CENTER_ROW - 1][4]);
    bottom_sum <= 12'(window[CENTER_ROW + 1][2]) + {1'b0, window[CENTER_ROW + 1][3], 1'b0} + 12'(window[CENTER_ROW + 1][4]);
  end

  // gradient magnitudes, stage 2
  logic gradient_part_clk;
  logic [11:0] gradient_x;
  logic [11:0] gradient_y;

  shp_clock_gate u_gate_gradient_part (
    .clk         (clk),
    .enable      (center_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (gradient_part_clk)
  );

  always_ff @(posedge gradient_part_clk) begin
    gradient_x <= (right_sum >= left_sum) ? right_sum - left_sum : left_sum - right_sum;
    gradient_y <= (bottom_sum >= top_sum) ? bottom_sum - top_sum : top_sum - bottom_sum;
  end

  // the activity column sums come from window column x + 2, which the window
  // already replicates at the line start, so five entries cover x - 2 to x + 2
  logic [4:0][9:0] activity_column;

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      activity_column[r] = window[CENTER_ROW - 2 + r][5];
    end
  end

  // column sum history and squares, stage 1
  logic [12:0] column_sum;
  logic [4:0][19:0] square_next;
  logic column_clk;
  logic [4:0][12:0] sum_history;
  logic [4:0][19:0] square;
  logic square_first;

  always_comb begin
    column_sum = '0;
    for (int r = 0; r < 5; r++) begin
      column_sum = column_sum + 13'(activity_column[r]);
    end
  end

  for (genvar r = 0; r < 5; r++) begin : g_square
    shp_square #(
      .WIDTH (10)
    ) u_square (
      .value  (activity_column[r]),
      .square (square_next[r])
    );
  end

  shp_clock_gate u_gate_column (
    .clk         (clk),
    .enable      (column_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    for (int c = 0; c < 4; c++) begin
      sum_history[c] <= column_first ? column_sum : sum_history[c + 1];
    end
    sum_history[4] <= column_sum;
    square <= square_next;
    square_first <= column_first;
  end

  // column square-sum history, stage 2
  logic [22:0] column_square_sum;
  logic square_history_clk;
  logic [4:0][22:0] square_history;

  always_comb begin
    column_square_sum = '0;
    for (int r = 0; r < 5; r++) begin
      column_square_sum = column_square_sum + 23'(square[r]);
    end
  end

  shp_clock_gate u_gate_square_history (
    .clk         (clk),
    .enable      (column_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (square_history_clk)
  );

  always_ff @(posedge square_history_clk) begin
    for (int c = 0; c < 4; c++) begin
      square_history[c] <= square_first ? column_square_sum : square_history[c + 1];
    end
    square_history[4] <= column_square_sum;
  end

  // window sum, stage 2
  logic [14:0] window_sum_next;
  logic window_sum_clk;
  logic [14:0] window_sum;

  always_comb begin
    window_sum_next = '0;
    for (int c = 0; c < 5; c++) begin
      window_sum_next = window_sum_next + 15'(sum_history[c]);
    end
  end

  shp_clock_gate u_gate_window_sum (
    .clk         (clk),
    .enable      (center_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (window_sum_clk)
  );

  always_ff @(posedge window_sum_clk) begin
    window_sum <= window_sum_next;
  end

  // gradient, window square sum and squared sum, stage 3
  logic [24:0] window_square_sum_next;
  logic [29:0] window_sum_squared_next;
  logic moment_clk;
  logic [12:0] gradient;
  logic [24:0] window_square_sum;
  logic [29:0] window_sum_squared;

  always_comb begin
    window_square_sum_next = '0;
    for (int c = 0; c < 5; c++) begin
      window_square_sum_next = window_square_sum_next + 25'(square_history[c]);
    end
  end

  shp_square #(
    .WIDTH (15)
  ) u_window_sum_square (
    .value  (window_sum),
    .square (window_sum_squared_next)
  );

  shp_clock_gate u_gate_moment (
    .clk         (clk),
    .enable      (center_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (moment_clk)
  );

  always_ff @(posedge moment_clk) begin
    gradient <= 13'(gradient_x) + 13'(gradient_y);
    window_square_sum <= window_square_sum_next;
    window_sum_squared <= window_sum_squared_next;
  end

  // edge tests and activity, stage 4
  logic [29:0] variance_scaled;
  logic [15:0] activity_next;
  logic activity_clk;
  logic above_edge_hi;
  logic above_edge_lo;
  logic [15:0] activity;

  assign variance_scaled = 30'(window_square_sum) * 30'd25 - window_sum_squared;
  assign activity_next = 16'(variance_scaled >> 12);

  shp_clock_gate u_gate_activity (
    .clk         (clk),
    .enable      (center_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (activity_clk)
  );

  always_ff @(posedge activity_clk) begin
    above_edge_hi <= gradient >= edge_hi;
    above_edge_lo <= gradient >= edge_lo;
    activity <= activity_next;
  end

  // class candidates for each previous class, stage 5
  logic above_texture_hi;
  logic above_texture_lo;
  logic candidate_clk;
  logic [1:0] candidate_flat;
  logic [1:0] candidate_texture;
  logic [1:0] candidate_edge;

  assign above_texture_hi = activity >= texture_hi;
  assign above_texture_lo = activity >= texture_lo;

  shp_clock_gate u_gate_candidate (
    .clk         (clk),
    .enable      (center_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_flat <= above_edge_hi ? EDGE : (above_texture_hi ? TEXTURE : FLAT);
    candidate_texture <= above_edge_hi ? EDGE : (above_texture_lo ? TEXTURE : FLAT);
    candidate_edge <= above_edge_lo ? EDGE : (above_texture_hi ? TEXTURE : FLAT);
  end

  // class loop, stage 6
  logic [1:0] class_next;
  logic class_clk;

  always_comb begin
    if (center_sol) begin
      class_next = candidate_flat;
    end else begin
      case (pixel_class)
        TEXTURE: class_next = candidate_texture;
        EDGE: class_next = candidate_edge;
        default: class_next = candidate_flat;
      endcase
    end
  end

  shp_clock_gate u_gate_class (
    .clk         (clk),
    .enable      (center_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (class_clk)
  );

  always_ff @(posedge class_clk) begin
    pixel_class <= class_next;
  end

endmodule
