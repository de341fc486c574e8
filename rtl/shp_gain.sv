module shp_gain (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic [2:0][7:0]           core,
  input  logic [2:0][2:0]           spacing,
  input  logic [2:0][1:0]           smooth,
  input  logic [2:0][2:0][8:0][7:0] knots,
  input  logic [9:6]                center_valid,
  input  logic [2:0][11:0]          band,
  input  logic [1:0]                pixel_class,
  output logic [2:0][11:0]          cored,
  output logic [2:0][7:0]           target,
  output logic [2:0][8:0]           target_rounded
);

  localparam logic [1:0] TEXTURE = 2'd1;
  localparam logic [1:0] EDGE = 2'd2;

  // soft coring, stage 7
  logic [2:0][12:0] less_core;
  logic [2:0][12:0] plus_core;
  logic [2:0][12:0] negated_plus_core;
  logic [2:0][10:0] magnitude_next;
  logic [2:0][11:0] cored_next;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      less_core[b] = 13'(signed'(band[b])) - {5'd0, core[b]};
      plus_core[b] = 13'(signed'(band[b])) + {5'd0, core[b]};
      negated_plus_core[b] = -13'(signed'(band[b])) - {5'd0, core[b]};
      if (!band[b][11]) begin
        magnitude_next[b] = less_core[b][12] ? 11'd0 : less_core[b][10:0];
        cored_next[b] = less_core[b][12] ? 12'd0 : less_core[b][11:0];
      end else begin
        magnitude_next[b] = negated_plus_core[b][12] ? 11'd0 : negated_plus_core[b][10:0];
        cored_next[b] = plus_core[b][12] ? plus_core[b][11:0] : 12'd0;
      end
    end
  end

  logic coring_clk;
  logic [2:0][10:0] magnitude;
  logic [1:0] curve_class;

  shp_clock_gate u_gate_coring (
    .clk         (clk),
    .enable      (center_valid[6]),
    .test_enable (scan_en),
    .gated_clk   (coring_clk)
  );

  always_ff @(posedge coring_clk) begin
    magnitude <= magnitude_next;
    cored <= cored_next;
    curve_class <= pixel_class;
  end

  // knot selection, stage 8
  logic [2:0][10:0] knot_index;
  logic [2:0] beyond_last;
  logic [2:0][2:0][7:0] class_lower;
  logic [2:0][2:0][7:0] class_upper;
  logic [2:0][7:0] lower_knot_next;
  logic [2:0][7:0] upper_knot_next;
  logic [2:0][10:0] fraction_wide;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      knot_index[b] = magnitude[b] >> spacing[b];
      beyond_last[b] = knot_index[b][10:3] != 8'd0;
      for (int c = 0; c < 3; c++) begin
        class_lower[b][c] = beyond_last[b] ? knots[c][b][8] : knots[c][b][knot_index[b][2:0]];
        class_upper[b][c] = beyond_last[b] ? knots[c][b][8] : knots[c][b][4'(knot_index[b][2:0]) + 4'd1];
      end
      case (curve_class)
        TEXTURE: begin
          lower_knot_next[b] = class_lower[b][1];
          upper_knot_next[b] = class_upper[b][1];
        end
        EDGE: begin
          lower_knot_next[b] = class_lower[b][2];
          upper_knot_next[b] = class_upper[b][2];
        end
        default: begin
          lower_knot_next[b] = class_lower[b][0];
          upper_knot_next[b] = class_upper[b][0];
        end
      endcase
      fraction_wide[b] = magnitude[b] << (3'd7 - spacing[b]);
    end
  end

  logic knot_clk;
  logic [2:0][7:0] lower_knot;
  logic [2:0][7:0] upper_knot;
  logic [2:0][6:0] fraction;

  shp_clock_gate u_gate_knot (
    .clk         (clk),
    .enable      (center_valid[7]),
    .test_enable (scan_en),
    .gated_clk   (knot_clk)
  );

  always_ff @(posedge knot_clk) begin
    lower_knot <= lower_knot_next;
    upper_knot <= upper_knot_next;
    for (int b = 0; b < 3; b++) begin
      fraction[b] <= fraction_wide[b][6:0];
    end
  end

  // interpolation products, stage 9
  // the knots are weighted separately to keep a subtract out of the multiplier
  // stage, and the fraction is scaled to 7 bits, which turns the rounding shift
  // by the spacing into a fixed shift by 7
  logic product_clk;
  logic [2:0][7:0] lower_base;
  logic [2:0][8:0] rounded_base;
  logic [2:0][14:0] upper_product;
  logic [2:0][14:0] lower_product;

  shp_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (center_valid[8]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    lower_base <= lower_knot;
    for (int b = 0; b < 3; b++) begin
      rounded_base[b] <= 9'(lower_knot[b]) + 9'(smooth_half(smooth[b]));
      upper_product[b] <= 15'(upper_knot[b]) * 15'(fraction[b]);
      lower_product[b] <= 15'(lower_knot[b]) * 15'(fraction[b]);
    end
  end

  // target and target plus the smoother rounding, stage 10
  logic [2:0][16:0] point;
  logic [2:0][16:0] point_rounded;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      point[b] = {2'b00, lower_base[b], 7'd64} + 17'(upper_product[b]) - 17'(lower_product[b]);
      point_rounded[b] = {1'b0, rounded_base[b], 7'd64} + 17'(upper_product[b]) - 17'(lower_product[b]);
    end
  end

  logic target_clk;

  shp_clock_gate u_gate_target (
    .clk         (clk),
    .enable      (center_valid[9]),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk) begin
    for (int b = 0; b < 3; b++) begin
      target[b] <= point[b][14:7];
      target_rounded[b] <= point_rounded[b][15:7];
    end
  end

  function automatic logic [2:0] smooth_half(input logic [1:0] shift);
    smooth_half = (shift == 2'd0) ? 3'd0 : 3'(3'd1 << (shift - 2'd1));
  endfunction

endmodule
