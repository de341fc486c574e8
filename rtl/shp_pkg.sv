package shp_pkg;

  // active register set, one field per register field
  typedef struct packed {
    logic [10:0]               width;
    logic [10:0]               height;
    logic [1:0][7:0]           fine_v;
    logic [1:0][7:0]           fine_h;
    logic [2:0][7:0]           mid_v;
    logic [2:0][7:0]           mid_h;
    logic [4:0][7:0]           coarse_v;
    logic [3:0][7:0]           coarse_h;
    logic [12:0]               edge_hi;
    logic [12:0]               edge_lo;
    logic [15:0]               texture_hi;
    logic [15:0]               texture_lo;
    logic [2:0][7:0]           core;
    logic [2:0][2:0]           spacing;
    logic [2:0][1:0]           smooth;
    logic [9:0]                margin;
    logic [2:0][2:0][8:0][7:0] knots;
  } shp_settings_t;

  // pipeline depths in pix_clk cycles
  localparam int FRONT_LATENCY = 6;
  localparam int SHARPEN_LATENCY = 14;
  localparam int OUTPUT_LATENCY = 2;

endpackage
