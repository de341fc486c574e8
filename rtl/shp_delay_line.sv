module shp_delay_line #(
  parameter int WIDTH = 1,
  parameter int FIRST = 1,
  parameter int LAST = 1
) (
  input  logic [LAST:FIRST] stage_clk,
  input  logic [WIDTH-1:0]  data_in,
  output logic [WIDTH-1:0]  data_out
);

  for (genvar n = FIRST; n <= LAST; n++) begin : g_stage
    logic [WIDTH-1:0] value;

    if (n == FIRST) begin : g_head
      always_ff @(posedge stage_clk[n]) begin
        value <= data_in;
      end
    end else begin : g_tail
      always_ff @(posedge stage_clk[n]) begin
        value <= g_stage[n - 1].value;
      end
    end
  end

  assign data_out = g_stage[LAST].value;

endmodule
