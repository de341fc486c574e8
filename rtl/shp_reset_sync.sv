module shp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync,
  output logic clear
);

  logic [1:0] sync_stages;
  logic [1:0] clear_stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stages <= 2'b00;
    end else begin
      sync_stages <= {sync_stages[0], 1'b1};
    end
  end

  assign rst_n_sync = test_mode ? rst_n : sync_stages[1];

  // no reset on these, so the synchronous clear only moves on a clock edge
  always_ff @(posedge clk) begin
    clear_stages <= {clear_stages[0], ~rst_n_sync};
  end

  assign clear = clear_stages[1];

endmodule
