module shp_smooth (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [2:0][1:0]        smooth,
  input  logic                   center_valid,
  input  logic                   center_sol,
  input  logic [2:0][7:0]        target,
  input  logic [2:0][8:0]        target_rounded,
  output logic [2:0][7:0]        gain
);

  logic [2:0][9:0] difference;
  logic [2:0][9:0] step;
  logic [2:0][7:0] gain_next;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      difference[b] = {1'b0, target_rounded[b]} - {2'b00, gain[b]};
      step[b] = 10'(signed'(difference[b]) >>> smooth[b]);
      gain_next[b] = center_sol ? target[b] : gain[b] + step[b][7:0];
    end
  end

  logic gain_clk;

  shp_clock_gate u_gate_gain (
    .clk         (clk),
    .enable      (center_valid),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain <= gain_next;
  end

endmodule
