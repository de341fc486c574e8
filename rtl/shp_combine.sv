module shp_combine (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [13:11]     center_valid,
  input  logic [2:0][11:0] cored,
  input  logic [2:0][7:0]  gain,
  input  logic [9:0]       center_pixel,
  input  logic [9:0]       lower_limit,
  input  logic [9:0]       upper_limit,
  output logic [9:0]       pixel
);

  // scaled bands, stage 12
  logic product_clk;
  logic [2:0][19:0] product;

  shp_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (center_valid[11]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int b = 0; b < 3; b++) begin
      product[b] <= 20'(signed'(cored[b])) * signed'({12'd0, gain[b]});
    end
  end

  // pixel plus detail, stage 13
  // the centre pixel enters the sum scaled by 64, so one rounding shift gives
  // pixel + detail
  logic signed [23:0] total;
  logic signed [17:0] level_next;

  always_comb begin
    total = signed'({8'd0, center_pixel, 6'd32});
    for (int b = 0; b < 3; b++) begin
      total = total + 24'(signed'(product[b]));
    end
  end

  assign level_next = total[23:6];

  logic level_clk;
  logic signed [17:0] level;

  shp_clock_gate u_gate_level (
    .clk         (clk),
    .enable      (center_valid[12]),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  always_ff @(posedge level_clk) begin
    level <= level_next;
  end

  // clamp, stage 14
  logic [9:0] pixel_next;

  always_comb begin
    if (level < signed'({8'd0, lower_limit})) begin
      pixel_next = lower_limit;
    end else if (level > signed'({8'd0, upper_limit})) begin
      pixel_next = upper_limit;
    end else begin
      pixel_next = level[9:0];
    end
  end

  logic pixel_clk;

  shp_clock_gate u_gate_pixel (
    .clk         (clk),
    .enable      (center_valid[13]),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel <= pixel_next;
  end

endmodule
