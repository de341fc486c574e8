module shp_bandpass #(
  parameter int COARSE_ROWS = 5
) (
  input  logic                             clk,
  input  logic                             scan_en,
  input  logic [1:0][7:0]                  fine_v,
  input  logic [1:0][7:0]                  fine_h,
  input  logic [2:0][7:0]                  mid_v,
  input  logic [2:0][7:0]                  mid_h,
  input  logic [(COARSE_ROWS-1)/2:0][7:0]  coarse_v,
  input  logic [3:0][7:0]                  coarse_h,
  input  logic [2:0]                       column_valid,
  input  logic                             column_first,
  input  logic [5:3]                       center_valid,
  input  logic [COARSE_ROWS-1:0][6:0][9:0] window,
  output logic [2:0][11:0]                 band
);

  localparam int CENTER_ROW = (COARSE_ROWS - 1) / 2;

  // each band filters the newest column its horizontal taps need (x + 1, x + 2
  // and x + 3), so every history is only as deep as its taps
  logic [2:0][9:0] fine_column;
  logic [4:0][9:0] mid_column;
  logic [COARSE_ROWS-1:0][9:0] coarse_column;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      fine_column[r] = window[CENTER_ROW - 1 + r][4];
    end
    for (int r = 0; r < 5; r++) begin
      mid_column[r] = window[CENTER_ROW - 2 + r][5];
    end
    for (int r = 0; r < COARSE_ROWS; r++) begin
      coarse_column[r] = window[r][6];
    end
  end

  shp_band_filter #(
    .VERTICAL_HALF   (1),
    .HORIZONTAL_HALF (1)
  ) u_fine (
    .clk                    (clk),
    .scan_en                (scan_en),
    .vertical_coefficient   (fine_v),
    .horizontal_coefficient (fine_h),
    .column_valid           (column_valid),
    .column_first           (column_first),
    .column                 (fine_column),
    .center_valid           (center_valid),
    .band                   (band[0])
  );

  shp_band_filter #(
    .VERTICAL_HALF   (2),
    .HORIZONTAL_HALF (2)
  ) u_mid (
    .clk                    (clk),
    .scan_en                (scan_en),
    .vertical_coefficient   (mid_v),
    .horizontal_coefficient (mid_h),
    .column_valid           (column_valid),
    .column_first           (column_first),
    .column                 (mid_column),
    .center_valid           (center_valid),
    .band                   (band[1])
  );

  shp_band_filter #(
    .VERTICAL_HALF   (CENTER_ROW),
    .HORIZONTAL_HALF (3)
  ) u_coarse (
    .clk                    (clk),
    .scan_en                (scan_en),
    .vertical_coefficient   (coarse_v),
    .horizontal_coefficient (coarse_h),
    .column_valid           (column_valid),
    .column_first           (column_first),
    .column                 (coarse_column),
    .center_valid           (center_valid),
    .band                   (band[2])
  );

endmodule
