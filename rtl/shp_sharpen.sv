module shp_sharpen #(
  parameter int COARSE_ROWS = 5
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  shp_pkg::shp_settings_t           settings,
  input  logic                             window_valid,
  input  logic                             window_first,
  input  logic                             center_valid,
  input  logic                             center_sol,
  input  logic                             center_eol,
  input  logic                             center_sof,
  input  logic [COARSE_ROWS-1:0][6:0][9:0] window,
  output logic                             out_valid,
  output logic [9:0]                       out_pixel,
  output logic                             out_sol,
  output logic                             out_eol,
  output logic                             out_sof
);

  // the units fix the output at stage 14, so SHARPEN_LATENCY must stay 14 to
  // keep the flags and valid aligned with the pixel
  localparam int LATENCY = shp_pkg::SHARPEN_LATENCY;
  localparam int CENTER_ROW = (COARSE_ROWS - 1) / 2;

  // stage valid bits
  logic [2:1] column_delay;
  logic [LATENCY:1] center_delay;
  logic [2:0] column_stage;
  logic [LATENCY:0] center_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_delay <= '0;
      center_delay <= '0;
    end else begin
      column_delay <= column_stage[1:0];
      center_delay <= center_stage[LATENCY-1:0];
    end
  end

  assign column_stage = {column_delay, window_valid};
  assign center_stage = {center_delay, center_valid};
  assign out_valid = center_stage[LATENCY];

  // stage clock gates
  logic [LATENCY:1] stage_clk;

  for (genvar n = 1; n <= LATENCY; n++) begin : g_stage_gate
    shp_clock_gate u_gate (
      .clk         (clk),
      .enable      (center_stage[n - 1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[n])
    );
  end

  // flags and centre pixel
  logic [2:0] flags_5;
  logic [2:0] flags_10;
  logic [2:0] flags_out;
  logic [9:0] center_pixel;

  shp_delay_line #(
    .WIDTH (3),
    .FIRST (1),
    .LAST  (5)
  ) u_flag_delay_class (
    .stage_clk (stage_clk[5:1]),
    .data_in   ({center_sof, center_eol, center_sol}),
    .data_out  (flags_5)
  );

  shp_delay_line #(
    .WIDTH (3),
    .FIRST (6),
    .LAST  (10)
  ) u_flag_delay_smooth (
    .stage_clk (stage_clk[10:6]),
    .data_in   (flags_5),
    .data_out  (flags_10)
  );

  shp_delay_line #(
    .WIDTH (3),
    .FIRST (11),
    .LAST  (LATENCY)
  ) u_flag_delay_out (
    .stage_clk (stage_clk[LATENCY:11]),
    .data_in   (flags_10),
    .data_out  (flags_out)
  );

  shp_delay_line #(
    .WIDTH (10),
    .FIRST (1),
    .LAST  (12)
  ) u_pixel_delay (
    .stage_clk (stage_clk[12:1]),
    .data_in   (window[CENTER_ROW][3]),
    .data_out  (center_pixel)
  );

  // 3x3 minimum and maximum, stages 1 and 2
  logic [2:0][9:0] column_low_next;
  logic [2:0][9:0] column_high_next;
  logic [2:0][9:0] column_low;
  logic [2:0][9:0] column_high;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      column_low_next[c] = minimum3(window[CENTER_ROW - 1][c + 2], window[CENTER_ROW][c + 2], window[CENTER_ROW + 1][c + 2]);
      column_high_next[c] = maximum3(window[CENTER_ROW - 1][c + 2], window[CENTER_ROW][c + 2], window[CENTER_ROW + 1][c + 2]);
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    column_low <= column_low_next;
    column_high <= column_high_next;
  end

  logic [9:0] area_low;
  logic [9:0] area_high;

  always_ff @(posedge stage_clk[2]) begin
    area_low <= minimum3(column_low[0], column_low[1], column_low[2]);
    area_high <= maximum3(column_high[0], column_high[1], column_high[2]);
  end

  // clamp limits with margin, stages 3 to 13
  logic [10:0] lower_sum;
  logic [10:0] upper_sum;
  logic [19:0] limit_next;
  logic [19:0] limit;

  assign lower_sum = {1'b0, area_low} - {1'b0, settings.margin};
  assign upper_sum = {1'b0, area_high} + {1'b0, settings.margin};
  assign limit_next[9:0] = lower_sum[10] ? 10'd0 : lower_sum[9:0];
  assign limit_next[19:10] = upper_sum[10] ? 10'd1023 : upper_sum[9:0];

  shp_delay_line #(
    .WIDTH (20),
    .FIRST (3),
    .LAST  (13)
  ) u_limit_delay (
    .stage_clk (stage_clk[13:3]),
    .data_in   (limit_next),
    .data_out  (limit)
  );

  // band filters and classifier, to stage 6
  logic [2:0][11:0] band;
  logic [1:0] pixel_class;

  shp_bandpass #(
    .COARSE_ROWS (COARSE_ROWS)
  ) u_bandpass (
    .clk          (clk),
    .scan_en      (scan_en),
    .fine_v       (settings.fine_v),
    .fine_h       (settings.fine_h),
    .mid_v        (settings.mid_v),
    .mid_h        (settings.mid_h),
    .coarse_v     (settings.coarse_v[CENTER_ROW:0]),
    .coarse_h     (settings.coarse_h),
    .column_valid (column_stage),
    .column_first (window_first),
    .center_valid (center_stage[5:3]),
    .window       (window),
    .band         (band)
  );

  shp_classify #(
    .COARSE_ROWS (COARSE_ROWS)
  ) u_classify (
    .clk          (clk),
    .scan_en      (scan_en),
    .edge_hi      (settings.edge_hi),
    .edge_lo      (settings.edge_lo),
    .texture_hi   (settings.texture_hi),
    .texture_lo   (settings.texture_lo),
    .column_valid (column_stage[1:0]),
    .column_first (window_first),
    .center_valid (center_stage[5:0]),
    .center_sol   (flags_5[0]),
    .window       (window),
    .pixel_class  (pixel_class)
  );

  // gains, stages 7 to 11
  logic [2:0][11:0] cored;
  logic [2:0][7:0] target;
  logic [2:0][8:0] target_rounded;
  logic [2:0][7:0] gain;
  logic [2:0][11:0] cored_delay;

  shp_gain u_gain (
    .clk            (clk),
    .scan_en        (scan_en),
    .core           (settings.core),
    .spacing        (settings.spacing),
    .smooth         (settings.smooth),
    .knots          (settings.knots),
    .center_valid   (center_stage[9:6]),
    .band           (band),
    .pixel_class    (pixel_class),
    .cored          (cored),
    .target         (target),
    .target_rounded (target_rounded)
  );

  shp_smooth u_smooth (
    .clk            (clk),
    .scan_en        (scan_en),
    .smooth         (settings.smooth),
    .center_valid   (center_stage[10]),
    .center_sol     (flags_10[0]),
    .target         (target),
    .target_rounded (target_rounded),
    .gain           (gain)
  );

  shp_delay_line #(
    .WIDTH (36),
    .FIRST (8),
    .LAST  (11)
  ) u_cored_delay (
    .stage_clk (stage_clk[11:8]),
    .data_in   (cored),
    .data_out  (cored_delay)
  );

  // output, stage 14
  shp_combine u_combine (
    .clk          (clk),
    .scan_en      (scan_en),
    .center_valid (center_stage[13:11]),
    .cored        (cored_delay),
    .gain         (gain),
    .center_pixel (center_pixel),
    .lower_limit  (limit[9:0]),
    .upper_limit  (limit[19:10]),
    .pixel        (out_pixel)
  );

  assign out_sol = flags_out[0];
  assign out_eol = flags_out[1];
  assign out_sof = flags_out[2];

  // three comparisons in parallel, then one select
  function automatic logic [9:0] minimum3(input logic [9:0] a, input logic [9:0] b, input logic [9:0] c);
    if (a <= b && a <= c) begin
      minimum3 = a;
    end else if (b <= c) begin
      minimum3 = b;
    end else begin
      minimum3 = c;
    end
  endfunction

  function automatic logic [9:0] maximum3(input logic [9:0] a, input logic [9:0] b, input logic [9:0] c);
    if (a >= b && a >= c) begin
      maximum3 = a;
    end else if (b >= c) begin
      maximum3 = b;
    end else begin
      maximum3 = c;
    end
  endfunction

endmodule
