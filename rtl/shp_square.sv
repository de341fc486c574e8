module shp_square #(
  parameter int WIDTH = 10
) (
  input  logic [WIDTH-1:0]   value,
  output logic [2*WIDTH-1:0] square
);

  // each bit adds its own square and twice its products with the higher bits,
  // which halves the partial products of a plain multiplier
  logic [WIDTH-1:0][2*WIDTH-1:0] row;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      if (value[i]) begin
        row[i] = ((2 * WIDTH)'(value >> (i + 1)) << (2 * i + 2)) | ((2 * WIDTH)'(1) << (2 * i));
      end else begin
        row[i] = '0;
      end
    end
  end

  always_comb begin
    square = '0;
    for (int i = 0; i < WIDTH; i++) begin
      square = square + row[i];
    end
  end

endmodule
