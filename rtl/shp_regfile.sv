module shp_regfile #(
  parameter int COARSE_ROWS = 5
) (
  input  logic                   cfg_clk,
  input  logic                   cfg_clear,
  input  logic                   pix_clk,
  input  logic                   pix_rst_n,
  input  logic                   pix_clear,
  input  logic                   scan_en,

  input  logic                   write_enable,
  input  logic                   write_pulse,
  input  logic [11:2]            write_address,
  input  logic [31:0]            write_data,
  input  logic [3:0]             write_strobes,
  output logic                   write_error,
  input  logic [11:2]            read_address,
  output logic [31:0]            read_data,
  output logic                   read_error,

  input  logic                   frame_load,
  input  logic [3:0]             status_events,
  output shp_pkg::shp_settings_t settings
);

  // register words
  localparam int CTRL = 0;
  localparam int WIDTH = 1;
  localparam int HEIGHT = 2;
  localparam int FINE_V = 3;
  localparam int FINE_H = 4;
  localparam int MID_V = 5;
  localparam int MID_H = 6;
  localparam int COARSE_V = 7;
  localparam int COARSE_V_HIGH = 8;
  localparam int COARSE_H = 9;
  localparam int EDGE_THRESHOLD = 10;
  localparam int TEXTURE_THRESHOLD = 11;
  localparam int CORE = 12;
  localparam int SPACING = 13;
  localparam int SMOOTH = 14;
  localparam int MARGIN = 15;
  localparam int KNOTS = 16;
  localparam int WORDS = KNOTS + 27;

  localparam logic [11:0] ID_OFFSET = 12'h000;
  localparam logic [11:0] STATUS_OFFSET = 12'h008;
  localparam logic [11:0] LATENCY_OFFSET = 12'h00C;

  localparam logic [31:0] ID_VALUE = {16'h5348, 8'h01, 8'(COARSE_ROWS)};
  localparam int LATENCY_CLOCKS = shp_pkg::FRONT_LATENCY + shp_pkg::SHARPEN_LATENCY + shp_pkg::OUTPUT_LATENCY;
  localparam int LATENCY_LINES = (COARSE_ROWS - 1) / 2;
  localparam logic [31:0] LATENCY_VALUE = {12'h000, 4'(LATENCY_LINES), 16'(LATENCY_CLOCKS)};

  localparam logic [10:0] WIDTH_MAX = 11'd1920;
  localparam logic [10:0] HEIGHT_MAX = 11'd1200;

  function automatic logic [11:0] word_offset(int index);
    case (index)
      CTRL:              return 12'h004;
      WIDTH:             return 12'h010;
      HEIGHT:            return 12'h014;
      FINE_V:            return 12'h020;
      FINE_H:            return 12'h024;
      MID_V:             return 12'h028;
      MID_H:             return 12'h02C;
      COARSE_V:          return 12'h030;
      COARSE_V_HIGH:     return 12'h034;
      COARSE_H:          return 12'h038;
      EDGE_THRESHOLD:    return 12'h040;
      TEXTURE_THRESHOLD: return 12'h044;
      CORE:              return 12'h048;
      SPACING:           return 12'h04C;
      SMOOTH:            return 12'h050;
      MARGIN:            return 12'h054;
      default:           return 12'h100 + 12'(16 * ((index - KNOTS) / 3) + 4 * ((index - KNOTS) % 3));
    endcase
  endfunction

  // implemented bits, zero for a word that is absent
  function automatic logic [31:0] word_mask(int index);
    case (index)
      CTRL:              return 32'h0000_0001;
      WIDTH:             return 32'h0000_07FF;
      HEIGHT:            return 32'h0000_07FF;
      FINE_V:            return 32'h0000_FFFF;
      FINE_H:            return 32'h0000_FFFF;
      MID_V:             return 32'h00FF_FFFF;
      MID_H:             return 32'h00FF_FFFF;
      COARSE_V:          return COARSE_ROWS == 5 ? 32'h00FF_FFFF : 32'hFFFF_FFFF;
      COARSE_V_HIGH:     return COARSE_ROWS == 9 ? 32'h0000_00FF : 32'h0000_0000;
      COARSE_H:          return 32'hFFFF_FFFF;
      EDGE_THRESHOLD:    return 32'h1FFF_1FFF;
      TEXTURE_THRESHOLD: return 32'hFFFF_FFFF;
      CORE:              return 32'h00FF_FFFF;
      SPACING:           return 32'h0000_0777;
      SMOOTH:            return 32'h0000_0333;
      MARGIN:            return 32'h0000_03FF;
      default:           return (index - KNOTS) % 3 == 2 ? 32'h0000_00FF : 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] word_reset(int index);
    logic [7:0] knot;
    knot = 8'(16 * ((index - KNOTS) / 9 + 1));
    case (index)
      CTRL:              return 32'h0000_0000;
      WIDTH:             return 32'(WIDTH_MAX);
      HEIGHT:            return 32'(HEIGHT_MAX);
      FINE_V:            return 32'h0000_1020;
      FINE_H:            return 32'h0000_F020;
      MID_V:             return 32'h0004_1018;
      MID_H:             return 32'h00F4_0018;
      COARSE_V:          return COARSE_ROWS == 5 ? 32'h0004_1018 : COARSE_ROWS == 7 ? 32'h0106_0F14 : 32'h0408_0C0E;
      COARSE_V_HIGH:     return COARSE_ROWS == 9 ? 32'h0000_0001 : 32'h0000_0000;
      COARSE_H:          return 32'hF4FC_0810;
      EDGE_THRESHOLD:    return 32'h012C_0190;
      TEXTURE_THRESHOLD: return 32'h0096_00C8;
      CORE:              return 32'h0004_0404;
      SPACING:           return 32'h0000_0555;
      SMOOTH:            return 32'h0000_0111;
      MARGIN:            return 32'h0000_0010;
      default:           return (index - KNOTS) % 3 == 2 ? {24'h000000, knot} : {4{knot}};
    endcase
  endfunction

  function automatic logic is_mapped(logic [11:2] address);
    logic found;
    found = address == ID_OFFSET[11:2]
         || address == STATUS_OFFSET[11:2]
         || address == LATENCY_OFFSET[11:2];
    for (int index = 0; index < WORDS; index++) begin
      if (word_mask(index) != '0 && {address, 2'b00} == word_offset(index)) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  function automatic logic [10:0] saturate(logic [10:0] value, logic [10:0] maximum);
    if (value == '0) begin
      return 11'd1;
    end
    return value > maximum ? maximum : value;
  endfunction

  // curve n = 3 * class + band holds knots 0 to 8 in three words
  function automatic shp_pkg::shp_settings_t to_settings(logic [WORDS-1:0][31:0] words);
    shp_pkg::shp_settings_t result;
    int word;
    result = '0;
    result.width = words[WIDTH][10:0];
    result.height = words[HEIGHT][10:0];
    result.fine_v = words[FINE_V][15:0];
    result.fine_h = words[FINE_H][15:0];
    result.mid_v = words[MID_V][23:0];
    result.mid_h = words[MID_H][23:0];
    result.coarse_v = {words[COARSE_V_HIGH][7:0], words[COARSE_V]};
    result.coarse_h = words[COARSE_H];
    result.edge_hi = words[EDGE_THRESHOLD][12:0];
    result.edge_lo = words[EDGE_THRESHOLD][28:16];
    result.texture_hi = words[TEXTURE_THRESHOLD][15:0];
    result.texture_lo = words[TEXTURE_THRESHOLD][31:16];
    result.core = words[CORE][23:0];
    result.spacing = {words[SPACING][10:8], words[SPACING][6:4], words[SPACING][2:0]};
    result.smooth = {words[SMOOTH][9:8], words[SMOOTH][5:4], words[SMOOTH][1:0]};
    result.margin = words[MARGIN][9:0];
    for (int class_index = 0; class_index < 3; class_index++) begin
      for (int band = 0; band < 3; band++) begin
        word = KNOTS + 3 * (3 * class_index + band);
        result.knots[class_index][band] = {words[word + 2][7:0], words[word + 1], words[word]};
      end
    end
    return result;
  endfunction

  function automatic logic [WORDS-1:0][31:0] reset_words();
    logic [WORDS-1:0][31:0] words;
    for (int index = 0; index < WORDS; index++) begin
      words[index] = word_reset(index);
    end
    return words;
  endfunction

  localparam shp_pkg::shp_settings_t SETTINGS_RESET = to_settings(reset_words());

  logic [WORDS-1:0][31:0] shadow;
  logic [3:0] status;

  // shadow registers
  // Each byte lane has its own gate, enabled by its write strobe, so a partial
  // write needs no read-modify-write mux. WIDTH and HEIGHT saturate on the
  // merged value and are gated as whole words.
  for (genvar index = 0; index < WORDS; index++) begin : g_shadow
    localparam logic [31:0] MASK = word_mask(index);
    localparam logic [31:0] RESET = word_reset(index);
    logic [31:0] value;

    if (MASK == '0) begin : g_absent
      assign value = '0;
    end else begin : g_present
      logic selected;

      assign selected = write_enable && {write_address, 2'b00} == word_offset(index);

      if (index == WIDTH || index == HEIGHT) begin : g_size
        logic size_clk;
        logic [10:0] merged;
        logic [10:0] size;

        assign merged[7:0] = write_strobes[0] ? write_data[7:0] : size[7:0];
        assign merged[10:8] = write_strobes[1] ? write_data[10:8] : size[10:8];

        shp_clock_gate u_gate (
          .clk         (cfg_clk),
          .enable      (selected || cfg_clear),
          .test_enable (scan_en),
          .gated_clk   (size_clk)
        );

        always_ff @(posedge size_clk) begin
          size <= cfg_clear ? RESET[10:0] : saturate(merged, index == WIDTH ? WIDTH_MAX : HEIGHT_MAX);
        end

        assign value = {21'h000000, size};
      end else begin : g_word
        for (genvar lane = 0; lane < 4; lane++) begin : g_lane
          if (MASK[8 * lane +: 8] != '0) begin : g_used
            logic lane_clk;
            logic [7:0] lane_value;

            shp_clock_gate u_gate (
              .clk         (cfg_clk),
              .enable      ((selected && write_strobes[lane]) || cfg_clear),
              .test_enable (scan_en),
              .gated_clk   (lane_clk)
            );

            always_ff @(posedge lane_clk) begin
              lane_value <= cfg_clear ? RESET[8 * lane +: 8] : write_data[8 * lane +: 8] & MASK[8 * lane +: 8];
            end

            assign value[8 * lane +: 8] = lane_value;
          end else begin : g_unused
            assign value[8 * lane +: 8] = '0;
          end
        end
      end
    end

    assign shadow[index] = value;
  end

  // address decode and read data
  assign write_error = !is_mapped(write_address);
  assign read_error = !is_mapped(read_address);

  always_comb begin
    read_data = '0;
    if (read_address == ID_OFFSET[11:2]) begin
      read_data = ID_VALUE;
    end
    if (read_address == STATUS_OFFSET[11:2]) begin
      read_data = {28'h0000000, status};
    end
    if (read_address == LATENCY_OFFSET[11:2]) begin
      read_data = LATENCY_VALUE;
    end
    for (int index = 0; index < WORDS; index++) begin
      if (word_mask(index) != '0 && {read_address, 2'b00} == word_offset(index)) begin
        read_data = shadow[index];
      end
    end
  end

  // status clear from the write strobe, once per write
  logic pulse_seen;
  logic pulse_rise;
  logic [3:0] status_clear;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pulse_seen <= 1'b0;
    end else begin
      pulse_seen <= write_pulse;
    end
  end

  assign pulse_rise = write_pulse && !pulse_seen;

  always_comb begin
    status_clear = '0;
    if (pulse_rise && write_address == STATUS_OFFSET[11:2] && write_strobes[0]) begin
      status_clear = write_data[3:0];
    end
  end

  // sticky status, a new event wins over its clear
  always_ff @(posedge pix_clk) begin
    status <= pix_clear ? '0 : (status & ~status_clear) | status_events;
  end

  // active set
  logic active_load;
  logic active_clk;

  assign active_load = frame_load && !shadow[CTRL][0];

  shp_clock_gate u_active_gate (
    .clk         (pix_clk),
    .enable      (active_load || pix_clear),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    settings <= pix_clear ? SETTINGS_RESET : to_settings(shadow);
  end

endmodule
