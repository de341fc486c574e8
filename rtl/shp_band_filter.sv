module shp_band_filter #(
  parameter int VERTICAL_HALF = 1,
  parameter int HORIZONTAL_HALF = 1
) (
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic [VERTICAL_HALF:0][7:0]       vertical_coefficient,
  input  logic [HORIZONTAL_HALF:0][7:0]     horizontal_coefficient,
  input  logic [2:0]                        column_valid,
  input  logic                              column_first,
  input  logic [2*VERTICAL_HALF:0][9:0]     column,
  input  logic [5:3]                        center_valid,
  output logic [11:0]                       band
);

  localparam int TAPS = 2 * HORIZONTAL_HALF + 1;

  // vertical pre-add, stage 1
  logic vertical_sum_clk;
  logic [VERTICAL_HALF:0][10:0] vertical_sum;
  logic sum_first;

  shp_clock_gate u_gate_vertical_sum (
    .clk         (clk),
    .enable      (column_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (vertical_sum_clk)
  );

  always_ff @(posedge vertical_sum_clk) begin
    vertical_sum[0] <= {1'b0, column[VERTICAL_HALF]};
    for (int i = 1; i <= VERTICAL_HALF; i++) begin
      vertical_sum[i] <= {1'b0, column[VERTICAL_HALF - i]} + {1'b0, column[VERTICAL_HALF + i]};
    end
    sum_first <= column_first;
  end

  // vertical products, stage 2
  logic vertical_product_clk;
  logic [VERTICAL_HALF:0][19:0] vertical_product;
  logic product_first;

  shp_clock_gate u_gate_vertical_product (
    .clk         (clk),
    .enable      (column_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (vertical_product_clk)
  );

  always_ff @(posedge vertical_product_clk) begin
    for (int i = 0; i <= VERTICAL_HALF; i++) begin
      vertical_product[i] <= 20'(signed'(vertical_coefficient[i])) * 20'(signed'({1'b0, vertical_sum[i]}));
    end
    product_first <= sum_first;
  end

  // vertical sum and column history, stage 3
  logic signed [23:0] vertical_total;
  logic [15:0] vertical_result;

  always_comb begin
    vertical_total = 24'sd32;
    for (int i = 0; i <= VERTICAL_HALF; i++) begin
      vertical_total = vertical_total + 24'(signed'(vertical_product[i]));
    end
  end

  assign vertical_result = vertical_total[21:6];

  logic history_clk;
  logic [TAPS-1:0][15:0] history;

  shp_clock_gate u_gate_history (
    .clk         (clk),
    .enable      (column_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  // the first column of a line fills every position, which replicates the left edge
  always_ff @(posedge history_clk) begin
    for (int j = 0; j < TAPS - 1; j++) begin
      history[j] <= product_first ? vertical_result : history[j + 1];
    end
    history[TAPS - 1] <= vertical_result;
  end

  // horizontal pre-add, stage 4
  logic horizontal_sum_clk;
  logic [HORIZONTAL_HALF:0][16:0] horizontal_sum;

  shp_clock_gate u_gate_horizontal_sum (
    .clk         (clk),
    .enable      (center_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (horizontal_sum_clk)
  );

  always_ff @(posedge horizontal_sum_clk) begin
    horizontal_sum[0] <= 17'(signed'(history[HORIZONTAL_HALF]));
    for (int j = 1; j <= HORIZONTAL_HALF; j++) begin
      horizontal_sum[j] <= 17'(signed'(history[HORIZONTAL_HALF - j])) + 17'(signed'(history[HORIZONTAL_HALF + j]));
    end
  end

  // horizontal products, stage 5
  logic horizontal_product_clk;
  logic [HORIZONTAL_HALF:0][24:0] horizontal_product;

  shp_clock_gate u_gate_horizontal_product (
    .clk         (clk),
    .enable      (center_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (horizontal_product_clk)
  );

  always_ff @(posedge horizontal_product_clk) begin
    for (int j = 0; j <= HORIZONTAL_HALF; j++) begin
      horizontal_product[j] <= 25'(signed'(horizontal_coefficient[j])) * 25'(signed'(horizontal_sum[j]));
    end
  end

  // horizontal sum and saturation, stage 6
  logic signed [27:0] horizontal_total;
  logic signed [21:0] horizontal_result;
  logic [11:0] band_next;

  always_comb begin
    horizontal_total = 28'sd32;
    for (int j = 0; j <= HORIZONTAL_HALF; j++) begin
      horizontal_total = horizontal_total + 28'(signed'(horizontal_product[j]));
    end
  end

  assign horizontal_result = horizontal_total[27:6];

  always_comb begin
    if (horizontal_result > 22'sd2047) begin
      band_next = 12'd2047;
    end else if (horizontal_result < -22'sd2047) begin
      band_next = 12'h801;
    end else begin
      band_next = horizontal_result[11:0];
    end
  end

  logic band_clk;

  shp_clock_gate u_gate_band (
    .clk         (clk),
    .enable      (center_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (band_clk)
  );

  always_ff @(posedge band_clk) begin
    band <= band_next;
  end

endmodule
