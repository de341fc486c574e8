module shp_linebuf #(
  parameter  int COARSE_ROWS = 5,
  localparam int BUFFERS = COARSE_ROWS - 1,
  localparam int BUFFER_BITS = $clog2(COARSE_ROWS - 1)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [10:0]                  width,

  input  logic                         prefetch,
  input  logic [8:0]                   prefetch_word,

  input  logic                         column_valid,
  input  logic                         column_write,
  input  logic [11:0]                  column_index,
  input  logic [2:0]                   column_lane,
  input  logic [8:0]                   column_word,
  input  logic [9:0]                   column_pixel,
  input  logic [BUFFER_BITS-1:0]       line_base,

  output logic [BUFFERS-1:0][59:0]     line_words
);

  // A word is written once its sixth pixel, or the last pixel of the line,
  // has entered. That is one clock after the column strobe, and never on a
  // clock that also issues a prefetch.
  logic word_end;
  logic store;

  assign word_end = column_lane == 3'd5 || column_index + 12'd1 == {1'b0, width};
  assign store = column_valid && column_write && word_end;

  // commands
  logic [BUFFERS-1:0] read_command;
  logic [BUFFERS-1:0] write_command;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_command <= '0;
      write_command <= '0;
    end else begin
      read_command <= {BUFFERS{prefetch}};
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        write_command[buffer] <= store && line_base == BUFFER_BITS'(buffer);
      end
    end
  end

  // address
  logic [8:0] address;
  logic       address_clk;

  shp_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (prefetch || store),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= prefetch ? prefetch_word : column_word;
  end

  // write bus, assembled in place one pixel per column
  logic [5:0][9:0] write_pixels;

  for (genvar lane = 0; lane < 6; lane++) begin : g_lane
    logic       lane_clk;
    logic [9:0] lane_pixel;

    shp_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (column_valid && column_write && column_lane == 3'(lane)),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_pixel <= column_pixel;
    end

    assign write_pixels[lane] = lane_pixel;
  end

  // buffers
  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_buffer
    shp_sram u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .read       (read_command[buffer]),
      .write      (write_command[buffer]),
      .address    (address),
      .write_data (write_pixels),
      .read_data  (line_words[buffer])
    );
  end

endmodule
