module shp_stream_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,

  input  logic        pixel_valid,
  input  logic [9:0]  pixel,
  input  logic        pixel_eol,
  input  logic        pixel_sof,

  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        output_pop
);

  // The output register is the 32nd entry, so the storage holds 31.
  localparam int DEPTH = 31;

  logic [DEPTH-1:0][11:0] storage;
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic [4:0] count;
  logic output_free;
  logic storage_read;
  logic storage_write;
  logic bypass;
  logic output_clk;
  logic [11:0] output_entry;

  assign output_free = !m_axis_tvalid || m_axis_tready;
  assign storage_read = output_free && count != '0;
  assign bypass = output_free && count == '0 && pixel_valid && !clear;
  assign storage_write = pixel_valid && !bypass && !clear;
  assign output_pop = m_axis_tvalid && m_axis_tready;

  // storage, one gated bank per entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;
    logic [11:0] entry;

    shp_clock_gate u_gate (
      .clk         (clk),
      .enable      (storage_write && write_pointer == 5'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {pixel_sof, pixel_eol, pixel};
    end

    assign storage[index] = entry;
  end

  // pointers and fill count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (storage_write) begin
        write_pointer <= write_pointer == 5'(DEPTH - 1) ? '0 : write_pointer + 5'd1;
      end
      if (storage_read) begin
        read_pointer <= read_pointer == 5'(DEPTH - 1) ? '0 : read_pointer + 5'd1;
      end
      if (storage_write && !storage_read) begin
        count <= count + 5'd1;
      end
      if (storage_read && !storage_write) begin
        count <= count - 5'd1;
      end
    end
  end

  // credit in the input stage keeps the storage from overflowing
  assert property (@(posedge clk) disable iff (!rst_n) !(storage_write && !storage_read && count == 5'(DEPTH)));

  // output register
  // An empty storage passes the incoming pixel straight to the output
  // register, which sets the output latency at 2 clocks.
  shp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (storage_read || bypass || clear),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (clear) begin
      output_entry <= '0;
    end else if (storage_read) begin
      output_entry <= storage[read_pointer];
    end else begin
      output_entry <= {pixel_sof, pixel_eol, pixel};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (clear) begin
      m_axis_tvalid <= 1'b0;
    end else if (output_free) begin
      m_axis_tvalid <= count != '0 || pixel_valid;
    end
  end

  assign m_axis_tdata = {6'b000000, output_entry[9:0]};
  assign m_axis_tlast = output_entry[10];
  assign m_axis_tuser = output_entry[11];

endmodule
