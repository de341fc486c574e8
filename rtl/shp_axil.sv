module shp_axil (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        write_enable,
  output logic        write_pulse,
  output logic [11:2] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobes,
  input  logic        write_error,
  output logic [11:2] read_address,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic write_ready;
  logic write_take;
  logic write_clk;
  logic read_ready;
  logic read_take;
  logic read_clk;
  logic response_clk;

  // write request
  // Address and data are captured on the edge that raises the ready, one
  // clock before the handshake. The master must hold them until then.
  assign write_take = s_axil_awvalid
                   && s_axil_wvalid
                   && !write_ready
                   && (!s_axil_bvalid || s_axil_bready)
                   && !clear;

  shp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_take || clear),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= clear ? '0 : s_axil_awaddr[11:2];
    write_data <= clear ? '0 : s_axil_wdata;
    write_strobes <= clear ? '0 : s_axil_wstrb;
  end

  // write handshake and response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
    end else begin
      write_ready <= write_take;
      if (write_ready) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= write_error ? SLVERR : OKAY;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign write_enable = write_ready;

  // strobe to the pixel domain, high for the one clock after the handshake
  always_ff @(posedge clk) begin
    write_pulse <= write_ready && !clear;
  end

  // read request
  assign read_take = s_axil_arvalid
                  && !read_ready
                  && (!s_axil_rvalid || s_axil_rready)
                  && !clear;

  shp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_take || clear),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_address <= clear ? '0 : s_axil_araddr[11:2];
  end

  // read handshake and response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= OKAY;
    end else begin
      read_ready <= read_take;
      if (read_ready) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rresp <= read_error ? SLVERR : OKAY;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  assign s_axil_arready = read_ready;

  shp_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (read_ready || clear),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    s_axil_rdata <= clear ? '0 : read_data;
  end

endmodule
