`timescale 1ns / 1ps

module hoverla_shp_tb;

  localparam int MaxBeats = 1 << 18;
  localparam int MaxWrites = 4096;
  localparam int MaxFrames = 16;
  localparam int MaxLines = 2048;
  localparam int BeatLimit = 30000;

  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrCtrl = 12'h004;
  localparam logic [11:0] AddrStatus = 12'h008;
  localparam logic [11:0] AddrLatency = 12'h00C;
  localparam logic [11:0] AddrWidth = 12'h010;
  localparam logic [11:0] AddrHeight = 12'h014;
  localparam logic [11:0] AddrFineV = 12'h020;
  localparam logic [11:0] AddrFineH = 12'h024;
  localparam logic [11:0] AddrMidV = 12'h028;
  localparam logic [11:0] AddrMidH = 12'h02C;
  localparam logic [11:0] AddrCoarseV = 12'h030;
  localparam logic [11:0] AddrCoarseVHigh = 12'h034;
  localparam logic [11:0] AddrCoarseH = 12'h038;
  localparam logic [11:0] AddrEdgeThreshold = 12'h040;
  localparam logic [11:0] AddrTextureThreshold = 12'h044;
  localparam logic [11:0] AddrCore = 12'h048;
  localparam logic [11:0] AddrSpacing = 12'h04C;
  localparam logic [11:0] AddrSmooth = 12'h050;
  localparam logic [11:0] AddrMargin = 12'h054;
  localparam logic [11:0] AddrKnots = 12'h100;

  localparam logic [1:0] Okay = 2'b00;
  localparam logic [1:0] SlaveError = 2'b10;

  localparam logic [31:0] ShortLine = 32'h1;
  localparam logic [31:0] LongLine = 32'h2;
  localparam logic [31:0] ShortFrame = 32'h4;
  localparam logic [31:0] Unframed = 32'h8;

  localparam int SourceHold = 0;
  localparam int SourceSensor = 1;
  localparam int SourceDrop = 2;

  localparam int SinkReady = 0;
  localparam int SinkRandom = 1;
  localparam int SinkStalls = 2;

  localparam int ExpectNone = 0;
  localparam int ExpectData = 1;
  localparam int ExpectFraming = 2;

  localparam int TrackIdle = 0;
  localparam int TrackFrame = 1;
  localparam int TrackLong = 2;
  localparam int TrackDiscard = 3;

  // ports
  logic        pix_clk;
  logic        cfg_clk;
  logic        pix_rst_n;
  logic        cfg_rst_n;

  logic [15:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tuser;
  logic        s_axis_tlast;

  logic [15:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tuser;
  logic        m_axis_tlast;

  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;

  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  hoverla_shp dut (.*);

  // run settings
  real    period_ns = 8.0;
  string  test_name = "";
  string  case_dir = "tests/cases";
  int     seed = 1;
  longint watchdog_clocks = 200000;

  // bench state
  longint cycle = 0;
  bit     finished = 0;
  bit     checks_on = 0;
  int     pix_reset_count = 0;
  int     cfg_reset_count = 0;
  longint pix_release_edge = 0;
  longint cfg_release_edge = 0;
  logic [31:0] random_state = 32'h2545f491;

  // register model
  int          coarse_rows = 7;
  int          latency_clocks = 0;
  int          latency_lines = 0;
  logic [31:0] shadow [1024];
  int          active_width = 1920;
  int          active_height = 1200;
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobes;
    int          aw_delay;
    int          w_delay;
    int          b_delay;
    bit          ok;
    logic [1:0]  response;
    longint      accept_edge;
    longint      response_edge;
  } write_job_t;

  typedef struct {
    logic [11:0] address;
    int          ar_delay;
    int          r_delay;
    bit          ok;
    logic [31:0] data;
    logic [1:0]  response;
    longint      accept_edge;
    longint      response_edge;
  } read_job_t;

  bit          write_busy = 0;
  bit          write_request = 0;
  write_job_t  write_job;
  bit          read_busy = 0;
  bit          read_request = 0;
  read_job_t   read_job;

  // case data
  logic [39:0] in_beats [MaxBeats];
  logic [18:0] out_beats [MaxBeats];
  logic [63:0] reg_writes [MaxWrites];
  logic [31:0] status_word [1];
  string       case_name = "";
  int          beat_count = 0;
  int          expect_count = 0;
  int          write_count = 0;
  logic [31:0] expect_status = 0;

  // source
  int     source_mode = SourceHold;
  int     line_period = 2000;
  int     gap_percent = 0;
  int     gap_max = 1;
  int     long_gap_percent = 0;
  bit     discard_timing = 0;
  bit     measure_throughput = 0;
  longint lowest_ppm = 0;
  int     driver_beat = -1;
  int     stopped_beat = -1;
  int     dropped_discards = 0;
  longint discard_start = 0;
  bit     drive_request = 0;
  bit     drive_skip_writes = 0;
  bit     drive_aborted = 0;
  int     probe_beat = -1;
  bit     probe_stalled = 0;
  longint first_accept_edge = 0;
  logic [11:0] pending_address [$];
  logic [31:0] pending_data [$];

  // sink
  int     sink_mode = SinkReady;
  int     sink_phase = 0;
  int     sink_phase_left = 0;
  int     stall_run = 0;
  int     longest_stall = 0;
  int     expect_mode = ExpectNone;
  int     expect_index = 0;
  int     received = 0;
  int     out_frame = -1;
  int     out_x = 0;
  int     out_y = 0;
  int     framing_width = 1;
  int     framing_height = 1;
  bit     case_active = 0;
  bit     case_closing = 0;
  bit     check_latency = 0;
  int     latency_checked = 0;
  real    last_output_ns = 0.0;

  // input framing
  bit     track_on = 1;
  int     track_state = TrackIdle;
  int     track_x = 0;
  int     track_y = 0;
  int     track_width = 1920;
  int     track_height = 1200;
  int     track_frame = -1;
  longint track_gap_edge = 0;
  longint line_start [MaxFrames][MaxLines];
  int     frame_width [MaxFrames];
  int     frame_height [MaxFrames];

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    pix_clk = 0;
    cfg_clk = 0;
    forever begin
      #(period_ns / 2.0);
      cycle++;
      pix_clk = 1;
      cfg_clk = !cfg_clk;
      #(period_ns / 2.0);
      pix_clk = 0;
    end
  end

  function automatic void fail(string message);
    if (finished)
      return;
    finished = 1;
    $display("ERROR %s [edge %0d, %0.1f ns, test %s]", message, cycle, $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void report(string message);
    if (!finished)
      $display("%s", message);
  endfunction

  task automatic pix_wait(int count);
    repeat (count) @(negedge pix_clk);
  endtask

  task automatic cfg_wait(int count);
    repeat (count) begin
      @(negedge pix_clk);
      while (cfg_clk)
        @(negedge pix_clk);
    end
  endtask

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return limit == 0 ? 0 : random_state % limit;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_below(high - low + 1));
  endfunction

  // port rules at every clock
  bit awready_before = 0;
  bit arready_before = 0;

  always @(negedge pix_clk) begin
    if (checks_on) begin
      if (scan_out !== 8'h00)
        fail($sformatf("scan_out is 0x%02h in functional operation", scan_out));
      if (!pix_rst_n && s_axis_tready)
        fail("s_axis_tready high while pix_rst_n is asserted");
      if (!pix_rst_n && m_axis_tvalid)
        fail("m_axis_tvalid high while pix_rst_n is asserted");
      if (!cfg_rst_n && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
        fail($sformatf("AXI4-Lite ready or valid high while cfg_rst_n is asserted (AW %b W %b AR %b B %b R %b)",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      if (!cfg_clk) begin
        if (s_axil_awready !== s_axil_wready)
          fail($sformatf("AWREADY %b and WREADY %b are not raised together", s_axil_awready, s_axil_wready));
        if (s_axil_awready && awready_before)
          fail("AWREADY high for two cfg_clk cycles in a row");
        if (s_axil_arready && arready_before)
          fail("ARREADY high for two cfg_clk cycles in a row");
        awready_before = s_axil_awready;
        arready_before = s_axil_arready;
      end
    end
    if (cycle > watchdog_clocks)
      fail($sformatf("watchdog: the run took more than %0d clocks", watchdog_clocks));
  end

  // register map
  bit          writable_table [1024];
  bit          mapped_table [1024];
  logic [31:0] reset_table [1024];
  logic [31:0] mask_table [1024];

  function automatic bit is_writable(logic [11:0] address);
    return writable_table[address[11:2]];
  endfunction

  function automatic bit is_mapped(logic [11:0] address);
    return mapped_table[address[11:2]];
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] address);
    return reset_table[address[11:2]];
  endfunction

  function automatic logic [31:0] field_mask(logic [11:0] address);
    return mask_table[address[11:2]];
  endfunction

  function automatic bit map_writable(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    case (word)
      AddrCtrl, AddrWidth, AddrHeight, AddrFineV, AddrFineH, AddrMidV, AddrMidH, AddrCoarseV, AddrCoarseH,
      AddrEdgeThreshold, AddrTextureThreshold, AddrCore, AddrSpacing, AddrSmooth, AddrMargin:
        return 1;
      AddrCoarseVHigh:
        return coarse_rows == 9;
      default:
        return word >= AddrKnots && word <= 12'h188 && word[3:2] != 2'b11;
    endcase
  endfunction

  function automatic bit map_mapped(logic [11:0] address, bit writable);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return writable || word == AddrId || word == AddrStatus || word == AddrLatency;
  endfunction

  function automatic logic [31:0] knot_default(logic [11:0] word);
    logic [7:0] knot;
    int curve;
    curve = (word - AddrKnots) >> 4;
    knot = curve < 3 ? 8'h10 : curve < 6 ? 8'h20 : 8'h30;
    return word[3:2] == 2'd2 ? {24'h0, knot} : {4{knot}};
  endfunction

  function automatic logic [31:0] map_reset(logic [11:0] address, bit writable);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    case (word)
      AddrId: return {16'h5348, 8'h01, 8'(coarse_rows)};
      AddrWidth: return 32'd1920;
      AddrHeight: return 32'd1200;
      AddrFineV: return 32'h0000_1020;
      AddrFineH: return 32'h0000_F020;
      AddrMidV: return 32'h0004_1018;
      AddrMidH: return 32'h00F4_0018;
      AddrCoarseV: return coarse_rows == 5 ? 32'h0004_1018 : coarse_rows == 7 ? 32'h0106_0F14 : 32'h0408_0C0E;
      AddrCoarseVHigh: return coarse_rows == 9 ? 32'h1 : 32'h0;
      AddrCoarseH: return 32'hF4FC_0810;
      AddrEdgeThreshold: return 32'h012C_0190;
      AddrTextureThreshold: return 32'h0096_00C8;
      AddrCore: return 32'h0004_0404;
      AddrSpacing: return 32'h0000_0555;
      AddrSmooth: return 32'h0000_0111;
      AddrMargin: return 32'h0000_0010;
      default: return writable && word >= AddrKnots ? knot_default(word) : 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] map_mask(logic [11:0] address, bit writable);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (!writable)
      return 32'h0;
    case (word)
      AddrCtrl: return 32'h1;
      AddrWidth, AddrHeight: return 32'h7FF;
      AddrFineV, AddrFineH: return 32'hFFFF;
      AddrMidV, AddrMidH, AddrCore: return 32'hFF_FFFF;
      AddrCoarseV: return coarse_rows == 5 ? 32'hFF_FFFF : 32'hFFFF_FFFF;
      AddrCoarseVHigh: return 32'hFF;
      AddrEdgeThreshold: return 32'h1FFF_1FFF;
      AddrSpacing: return 32'h777;
      AddrSmooth: return 32'h333;
      AddrMargin: return 32'h3FF;
      default: return word >= AddrKnots && word[3:2] == 2'd2 ? 32'hFF : 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] saturate(logic [11:0] address, logic [31:0] value);
    int limit;
    if ({address[11:2], 2'b00} == AddrWidth)
      limit = 1920;
    else if ({address[11:2], 2'b00} == AddrHeight)
      limit = 1200;
    else
      return value;
    if (value == 0)
      return 32'd1;
    return value > limit ? limit : value;
  endfunction

  function automatic void build_register_map();
    logic [11:0] address;
    for (int word = 0; word < 1024; word++) begin
      address = 12'(word << 2);
      writable_table[word] = map_writable(address);
      mapped_table[word] = map_mapped(address, writable_table[word]);
      reset_table[word] = map_reset(address, writable_table[word]);
      mask_table[word] = map_mask(address, writable_table[word]);
    end
  endfunction

  function automatic void shadow_defaults();
    for (int word = 0; word < 1024; word++)
      shadow[word] = is_writable(12'(word << 2)) ? reset_value(12'(word << 2)) : 32'h0;
  endfunction

  function automatic void shadow_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes);
    logic [31:0] merged;
    if (!is_writable(address))
      return;
    merged = shadow[address[11:2]];
    for (int lane = 0; lane < 4; lane++)
      if (strobes[lane])
        merged[8 * lane +: 8] = data[8 * lane +: 8];
    shadow[address[11:2]] = saturate(address, merged & field_mask(address));
  endfunction

  // resets
  // resets change a quarter period before a rising edge, never at an edge or
  // at the falling edge where the bench samples the outputs
  task automatic reset_pulse(bit pix, bit cfg, int cfg_extra = 0);
    #(period_ns / 4.0);
    if (pix) begin
      pix_rst_n = 0;
      pix_reset_count++;
      expect_mode = ExpectNone;
      track_state = TrackIdle;
      track_x = 0;
      track_y = 0;
      active_width = 1920;
      active_height = 1200;
    end
    if (cfg) begin
      cfg_rst_n = 0;
      cfg_reset_count++;
      shadow_defaults();
    end
    #(period_ns * 8.0);
    if (pix) begin
      pix_rst_n = 1;
      pix_release_edge = cycle + 1;
      track_gap_edge = 0;
    end
    if (cfg) begin
      if (cfg_extra > 0)
        #(period_ns * cfg_extra);
      cfg_rst_n = 1;
      cfg_release_edge = cycle + 1;
    end
  endtask

  // register bus
  // each channel is served by one process, and the tasks below only hand it
  // a transfer, so Verilator compiles the channel code once
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                            input int aw_delay, input int w_delay, input int b_delay, output bit ok,
                            output logic [1:0] response, output longint accept_edge, output longint response_edge);
    while (write_busy)
      @(negedge pix_clk);
    write_busy = 1;
    write_job = '{address: address, data: data, strobes: strobes, aw_delay: aw_delay, w_delay: w_delay,
                  b_delay: b_delay, default: 0};
    write_request = 1;
    wait (!write_request);
    ok = write_job.ok;
    response = write_job.response;
    accept_edge = write_job.accept_edge;
    response_edge = write_job.response_edge;
    write_busy = 0;
  endtask

  initial begin : write_channel
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobes;
    int aw_delay;
    int w_delay;
    int b_delay;
    bit ok;
    logic [1:0] response;
    longint accept_edge;
    longint response_edge;
    int resets;
    int count;
    bit aw_open;
    bit w_open;
    bit aw_go;
    bit w_go;
    bit b_waiting;
    logic [1:0] b_seen;
    longint edge_index;
    longint aw_edge;
    longint w_edge;
    forever begin : transfer
      wait (write_request);
      address = write_job.address;
      data = write_job.data;
      strobes = write_job.strobes;
      aw_delay = write_job.aw_delay;
      w_delay = write_job.w_delay;
      b_delay = write_job.b_delay;
      ok = 0;
      response = 2'b11;
      accept_edge = 0;
      response_edge = 0;
      while (cfg_clk)
        @(negedge pix_clk);
      resets = cfg_reset_count;
      aw_open = 1;
      w_open = 1;
      aw_edge = 0;
      w_edge = 0;
      count = 0;

      // address and data
      while (aw_open || w_open) begin
        if (aw_open && count >= aw_delay) begin
          s_axil_awaddr = address;
          s_axil_awvalid = 1;
        end
        if (w_open && count >= w_delay) begin
          s_axil_wdata = data;
          s_axil_wstrb = strobes;
          s_axil_wvalid = 1;
        end
        if (s_axil_awready && !(s_axil_awvalid && s_axil_wvalid))
          fail($sformatf("AWREADY raised for 0x%03h before both AWVALID and WVALID were high", address));
        if (s_axil_wready && !(s_axil_awvalid && s_axil_wvalid))
          fail($sformatf("WREADY raised for 0x%03h before both AWVALID and WVALID were high", address));
        if (s_axil_bvalid)
          fail($sformatf("BVALID high before the write to 0x%03h was accepted", address));
        aw_go = s_axil_awvalid && s_axil_awready;
        w_go = s_axil_wvalid && s_axil_wready;
        edge_index = cycle + 1;
        cfg_wait(1);
        if (cfg_reset_count != resets) begin
          s_axil_awvalid = 0;
          s_axil_wvalid = 0;
          break;
        end
        if (aw_go) begin
          aw_open = 0;
          s_axil_awvalid = 0;
          aw_edge = edge_index;
        end
        if (w_go) begin
          w_open = 0;
          s_axil_wvalid = 0;
          w_edge = edge_index;
        end
        count++;
        if (count > 64 + aw_delay + w_delay)
          fail($sformatf("write to 0x%03h not accepted within 64 cfg_clk cycles", address));
      end
      if (aw_open || w_open) begin
        write_job.ok = 0;
        write_request = 0;
        continue;
      end
      if (aw_edge != w_edge)
        fail($sformatf("write to 0x%03h: AW accepted at edge %0d, W at edge %0d", address, aw_edge, w_edge));
      accept_edge = aw_edge;

      // response
      count = 0;
      b_waiting = 0;
      b_seen = 0;
      forever begin
        s_axil_bready = count >= b_delay;
        if (b_waiting && !s_axil_bvalid)
          fail($sformatf("BVALID for 0x%03h fell before BREADY", address));
        if (b_waiting && s_axil_bresp !== b_seen)
          fail($sformatf("BRESP for 0x%03h changed while BVALID waited", address));
        if (s_axil_bvalid && s_axil_bready) begin
          response = s_axil_bresp;
          edge_index = cycle + 1;
          cfg_wait(1);
          s_axil_bready = 0;
          if (cfg_reset_count == resets) begin
            ok = 1;
            response_edge = edge_index;
          end
          break;
        end
        b_waiting = s_axil_bvalid;
        b_seen = s_axil_bresp;
        cfg_wait(1);
        if (cfg_reset_count != resets) begin
          s_axil_bready = 0;
          break;
        end
        count++;
        if (count > 64 + b_delay)
          fail($sformatf("no write response for 0x%03h within 64 cfg_clk cycles", address));
      end
      write_job.ok = ok;
      write_job.response = response;
      write_job.accept_edge = accept_edge;
      write_job.response_edge = response_edge;
      write_request = 0;
    end
  end

  task automatic axil_read(input logic [11:0] address, input int ar_delay, input int r_delay, output bit ok,
                           output logic [31:0] data, output logic [1:0] response, output longint accept_edge,
                           output longint response_edge);
    while (read_busy)
      @(negedge pix_clk);
    read_busy = 1;
    read_job = '{address: address, ar_delay: ar_delay, r_delay: r_delay, default: 0};
    read_request = 1;
    wait (!read_request);
    ok = read_job.ok;
    data = read_job.data;
    response = read_job.response;
    accept_edge = read_job.accept_edge;
    response_edge = read_job.response_edge;
    read_busy = 0;
  endtask

  initial begin : read_channel
    logic [11:0] address;
    int ar_delay;
    int r_delay;
    bit ok;
    logic [31:0] data;
    logic [1:0] response;
    longint accept_edge;
    longint response_edge;
    int resets;
    int count;
    bit ar_go;
    bit r_waiting;
    logic [33:0] r_seen;
    longint edge_index;
    forever begin : transfer
      wait (read_request);
      address = read_job.address;
      ar_delay = read_job.ar_delay;
      r_delay = read_job.r_delay;
      ok = 0;
      data = 0;
      response = 2'b11;
      accept_edge = 0;
      response_edge = 0;
      while (cfg_clk)
        @(negedge pix_clk);
      resets = cfg_reset_count;
      count = 0;

      // address
      forever begin
        if (count >= ar_delay) begin
          s_axil_araddr = address;
          s_axil_arvalid = 1;
        end
        if (s_axil_arready && !s_axil_arvalid)
          fail($sformatf("ARREADY raised for 0x%03h before ARVALID", address));
        if (s_axil_rvalid)
          fail($sformatf("RVALID high before the read of 0x%03h was accepted", address));
        ar_go = s_axil_arvalid && s_axil_arready;
        edge_index = cycle + 1;
        cfg_wait(1);
        if (cfg_reset_count != resets) begin
          s_axil_arvalid = 0;
          break;
        end
        if (ar_go) begin
          s_axil_arvalid = 0;
          accept_edge = edge_index;
          break;
        end
        count++;
        if (count > 64 + ar_delay)
          fail($sformatf("read of 0x%03h not accepted within 64 cfg_clk cycles", address));
      end

      if (accept_edge == 0) begin
        read_job.ok = 0;
        read_request = 0;
        continue;
      end

      // data
      count = 0;
      r_waiting = 0;
      r_seen = 0;
      forever begin
        s_axil_rready = count >= r_delay;
        if (r_waiting && !s_axil_rvalid)
          fail($sformatf("RVALID for 0x%03h fell before RREADY", address));
        if (r_waiting && {s_axil_rresp, s_axil_rdata} !== r_seen)
          fail($sformatf("read of 0x%03h: RDATA or RRESP changed from 0x%09h to 0x%09h while RVALID waited",
                         address, r_seen, {s_axil_rresp, s_axil_rdata}));
        if (s_axil_rvalid && s_axil_rready) begin
          data = s_axil_rdata;
          response = s_axil_rresp;
          edge_index = cycle + 1;
          cfg_wait(1);
          s_axil_rready = 0;
          if (cfg_reset_count == resets) begin
            ok = 1;
            response_edge = edge_index;
          end
          break;
        end
        r_waiting = s_axil_rvalid;
        r_seen = {s_axil_rresp, s_axil_rdata};
        cfg_wait(1);
        if (cfg_reset_count != resets) begin
          s_axil_rready = 0;
          break;
        end
        count++;
        if (count > 64 + r_delay)
          fail($sformatf("no read data for 0x%03h within 64 cfg_clk cycles", address));
      end
      read_job.ok = ok;
      read_job.data = data;
      read_job.response = response;
      read_job.accept_edge = accept_edge;
      read_job.response_edge = response_edge;
      read_request = 0;
    end
  end

  function automatic void check_write_response(logic [11:0] address, logic [1:0] response);
    logic [1:0] expected;
    expected = is_mapped(address) ? Okay : SlaveError;
    if (response !== expected)
      fail($sformatf("write to 0x%03h: BRESP %b, expected %b", address, response, expected));
  endfunction

  task automatic register_write(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobes = 4'hF, output bit ok);
    logic [1:0] response;
    longint accepted;
    longint responded;
    axil_write(address, data, strobes, 0, 0, 0, ok, response, accepted, responded);
    if (!ok)
      return;
    check_write_response(address, response);
    shadow_write(address, data, strobes);
  endtask

  task automatic register_set(logic [11:0] address, logic [31:0] data, logic [3:0] strobes = 4'hF);
    bit ok;
    register_write(address, data, strobes, ok);
    if (!ok)
      fail($sformatf("write to 0x%03h did not complete", address));
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    bit ok;
    logic [1:0] response;
    longint accepted;
    longint responded;
    for (int attempt = 0; attempt < 3; attempt++) begin
      axil_read(address, 0, 0, ok, data, response, accepted, responded);
      if (ok)
        break;
    end
    if (!ok)
      fail($sformatf("read of 0x%03h did not complete", address));
    if (is_mapped(address) && response !== Okay)
      fail($sformatf("read of 0x%03h: RRESP %b, expected OKAY", address, response));
    if (!is_mapped(address) && (response !== SlaveError || data !== 0))
      fail($sformatf("read of unmapped 0x%03h: RRESP %b data 0x%08h, expected SLVERR and 0", address, response, data));
  endtask

  task automatic register_check(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  task automatic status_check(logic [31:0] expected, string what);
    register_check(AddrStatus, expected, $sformatf("STATUS %s", what));
  endtask

  task automatic clear_status();
    logic [31:0] value;
    bit ok;
    register_read(AddrStatus, value);
    if (value != 0) begin
      for (int attempt = 0; attempt < 3; attempt++) begin
        register_write(AddrStatus, value, 4'hF, ok);
        if (ok)
          break;
      end
      status_check(0, "after a clear");
    end
  endtask

  task automatic restore_defaults();
    for (int word = 0; word < 1024; word++)
      if (is_writable(12'(word << 2)) && shadow[word] != reset_value(12'(word << 2)))
        register_set(12'(word << 2), reset_value(12'(word << 2)));
  endtask

  task automatic check_shadows(string what);
    for (int word = 0; word < 1024; word++)
      if (is_writable(12'(word << 2)))
        register_check(12'(word << 2), shadow[word], what);
  endtask

  task automatic read_identity();
    logic [31:0] value;
    register_read(AddrId, value);
    coarse_rows = value[7:0];
    if (value[31:8] !== 24'h5348_01 || !(coarse_rows inside {5, 7, 9}))
      fail($sformatf("ID reads 0x%08h, expected 0x534801 with COARSE_ROWS 5, 7 or 9", value));
    register_read(AddrLatency, value);
    latency_clocks = value[15:0];
    latency_lines = value[19:16];
    if (latency_lines != (coarse_rows - 1) / 2 || value[31:20] != 0 || latency_clocks == 0)
      fail($sformatf("LATENCY reads 0x%08h, expected LINES %0d and CLOCKS above 0", value, (coarse_rows - 1) / 2));
    build_register_map();
    shadow_defaults();
  endtask

  // case files
  task automatic open_check(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot read %s", path));
    else
      $fclose(handle);
  endtask

  task automatic load_case(string name);
    string base;
    if (name == case_name)
      return;
    base = {case_dir, "/", name};
    open_check({base, ".in.hex"});
    open_check({base, ".out.hex"});
    open_check({base, ".regs.hex"});
    open_check({base, ".status.hex"});
    for (int index = 0; index <= beat_count && index < MaxBeats; index++)
      in_beats[index] = 0;
    for (int index = 0; index <= expect_count && index < MaxBeats; index++)
      out_beats[index] = 0;
    for (int index = 0; index <= write_count && index < MaxWrites; index++)
      reg_writes[index] = 0;
    status_word[0] = 32'hFFFF_FFFF;
    $readmemh({base, ".in.hex"}, in_beats);
    $readmemh({base, ".out.hex"}, out_beats);
    $readmemh({base, ".regs.hex"}, reg_writes);
    $readmemh({base, ".status.hex"}, status_word);

    beat_count = 0;
    while (beat_count < MaxBeats && in_beats[beat_count][18] !== 1'b1)
      beat_count++;
    expect_count = 0;
    while (expect_count < MaxBeats && out_beats[expect_count][18] !== 1'b1)
      expect_count++;
    write_count = 0;
    while (write_count < MaxWrites && reg_writes[write_count] !== 64'hFFFF_FFFF_FFFF_FFFF)
      write_count++;
    if (beat_count == MaxBeats || expect_count == MaxBeats || write_count == MaxWrites)
      fail($sformatf("case %s: a file has no end line", name));
    expect_status = status_word[0];
    if (expect_status[31:4] != 0)
      fail($sformatf("case %s: no STATUS word", name));
    for (int index = 0; index < write_count; index++) begin
      int beat;
      beat = reg_writes[index][63:44];
      if (beat >= beat_count || (beat != 0 && !in_beats[beat][19]) ||
          (index > 0 && beat < int'(reg_writes[index - 1][63:44])))
        fail($sformatf("case %s: write %0d is before beat %0d, which is neither beat 0 nor a drain beat", name, index, beat));
    end
    case_name = name;
  endtask

  function automatic bit geometry_only();
    for (int index = 0; index < write_count; index++)
      if (!(reg_writes[index][43:32] inside {AddrWidth, AddrHeight}) || reg_writes[index][63:44] != 0)
        return 0;
    return 1;
  endfunction

  task automatic apply_writes(input int beat, output bit ok);
    ok = 1;
    for (int index = 0; index < write_count; index++)
      if (reg_writes[index][63:44] == beat) begin
        register_write(reg_writes[index][43:32], reg_writes[index][31:0], 4'hF, ok);
        if (!ok)
          return;
      end
  endtask

  // input framing
  function automatic bit track_discards(logic [39:0] beat);
    case (track_state)
      TrackIdle: return !beat[17];
      TrackFrame: return beat[17];
      default: return 1;
    endcase
  endfunction

  function automatic void track_pixel(logic [39:0] beat, longint edge_index);
    if (track_x == 0 && track_frame >= 0 && track_frame < MaxFrames && track_y < MaxLines)
      line_start[track_frame][track_y] = edge_index;
    track_x++;
    if (track_x == track_width || beat[16]) begin
      track_gap_edge = edge_index + (track_width - track_x) + 4;
      track_y++;
      if (track_y >= track_height)
        track_state = TrackIdle;
      else if (!beat[16])
        track_state = TrackLong;
      track_x = 0;
    end
  endfunction

  function automatic void track_accept(logic [39:0] beat, longint edge_index);
    if (!track_on)
      return;

    // only a pixel of the open frame must wait out the line completion and
    // the flush beats, while discarded beats and a waiting start of frame may
    // be taken during them
    if (track_state == TrackFrame && !beat[17] && edge_index < track_gap_edge)
      fail($sformatf("pixel accepted at edge %0d, but s_axis_tready must stay low until edge %0d after the line end",
                     edge_index, track_gap_edge));
    case (track_state)
      TrackIdle:
        if (beat[17]) begin
          if (!shadow[AddrCtrl >> 2][0]) begin
            active_width = shadow[AddrWidth >> 2];
            active_height = shadow[AddrHeight >> 2];
          end
          track_frame++;
          track_width = active_width;
          track_height = active_height;
          track_x = 0;
          track_y = 0;
          track_state = TrackFrame;
          if (track_frame < MaxFrames) begin
            frame_width[track_frame] = track_width;
            frame_height[track_frame] = track_height;
          end
          track_pixel(beat, edge_index);
        end
      TrackFrame:
        if (beat[17])
          track_state = TrackDiscard;
        else
          track_pixel(beat, edge_index);
      TrackLong:
        if (beat[16])
          track_state = track_y >= track_height ? TrackIdle : TrackFrame;
      default: ;
    endcase
  endfunction

  // source
  function automatic string beat_place(int index);
    int frame;
    int line;
    int x;
    frame = -1;
    line = 0;
    x = 0;
    for (int scan = 0; scan < index; scan++) begin
      if (in_beats[scan][17]) begin
        frame++;
        line = 0;
        x = 0;
      end
      if (in_beats[scan][16]) begin
        line++;
        x = 0;
      end else begin
        x++;
      end
    end
    if (in_beats[index][17]) begin
      frame++;
      line = 0;
      x = 0;
    end
    return $sformatf("case %s beat %0d (input frame %0d line %0d x %0d)", case_name, index, frame, line, x);
  endfunction

  task automatic wait_for_outputs(input int count, input int beat, output bit aborted);
    int resets;
    int waited;
    resets = pix_reset_count;
    waited = 0;
    aborted = 0;
    while (received < count) begin
      pix_wait(1);
      if (pix_reset_count != resets) begin
        aborted = 1;
        return;
      end
      waited++;
      if (waited > 50000)
        fail($sformatf("case %s: before beat %0d only %0d of %0d output beats arrived in 50000 clocks",
                       case_name, beat, received, count));
    end
  endtask

  task automatic drive_case(input bit skip_writes, output bit aborted);
    drive_skip_writes = skip_writes;
    drive_request = 1;
    wait (!drive_request);
    aborted = drive_aborted;
  endtask

  initial begin : source
    bit skip_writes;
    bit aborted;
    int resets;
    int cfg_resets;
    bit line_begins;
    bit discard;
    bit ok;
    bit ready;
    longint next_slot;
    longint line_offer;
    longint offered;
    longint edge_index;
    longint ppm;
    int line_pixels;
    logic [39:0] beat;
    forever begin : drive
      wait (drive_request);
      skip_writes = drive_skip_writes;
      resets = pix_reset_count;
      line_begins = 1;
      next_slot = 0;
      line_offer = 0;
      line_pixels = 0;
      discard_start = 0;
      aborted = 0;
      for (int index = 0; index < beat_count; index++) begin
        beat = in_beats[index];
        driver_beat = index;

        // drain and writes
        if (beat[19]) begin
          s_axis_tvalid = 0;
          wait_for_outputs(int'(beat[39:20]), index, aborted);
          if (aborted)
            break;
          pix_wait(16);
          if (track_state == TrackDiscard)
            track_state = TrackIdle;
          line_begins = 1;
          next_slot = 0;
          discard_start = 0;
          while (pending_address.size() > 0) begin
            register_set(pending_address.pop_front(), pending_data.pop_front());
          end
        end
        if ((index == 0 || beat[19]) && !skip_writes) begin
          cfg_resets = cfg_reset_count;
          apply_writes(index, ok);
          if (!ok || cfg_reset_count != cfg_resets) begin
            aborted = 1;
            break;
          end
        end
        if (pix_reset_count != resets) begin
          aborted = 1;
          break;
        end

        // pacing
        if (source_mode != SourceHold) begin
          if (line_begins) begin
            s_axis_tvalid = 0;
            while (cycle + 1 < next_slot)
              pix_wait(1);
            next_slot = cycle + 1 + line_period;
          end
        end else if (index > 0 && gap_percent > 0 && random_below(100) < gap_percent) begin
          s_axis_tvalid = 0;
          if (long_gap_percent > 0 && random_below(100) < long_gap_percent)
            pix_wait(random_range(50, 300));
          else
            pix_wait(random_range(1, gap_max));
        end
        if (pix_reset_count != resets) begin
          aborted = 1;
          break;
        end
        if (line_begins) begin
          line_offer = cycle + 1;
          line_pixels = 0;
        end

        // offer until accepted
        s_axis_tdata = beat[15:0];
        s_axis_tuser = beat[17];
        s_axis_tlast = beat[16];
        s_axis_tvalid = 1;
        discard = track_on && track_discards(beat);
        offered = cycle + 1;
        if (!discard)
          discard_start = 0;
        else if (discard_start == 0)
          discard_start = offered;
        forever begin
          ready = s_axis_tready;
          edge_index = cycle + 1;
          if (!ready) begin
            if (source_mode == SourceSensor)
              fail($sformatf("%s offered at edge %0d met s_axis_tready low, and a sensor cannot pause",
                             beat_place(index), edge_index));
            if (source_mode == SourceDrop && !discard)
              fail($sformatf("%s dropped: s_axis_tready low at edge %0d for a source that cannot pause",
                             beat_place(index), edge_index));
            if (discard && discard_timing && edge_index >= discard_start + 2 && edge_index >= track_gap_edge + 2 &&
                edge_index >= pix_release_edge + 7)
              fail($sformatf("%s must be discarded with s_axis_tready high, which is low at edge %0d (discarding since edge %0d)",
                             beat_place(index), edge_index, discard_start));
            if (edge_index - offered > BeatLimit)
              fail($sformatf("%s not accepted within %0d clocks", beat_place(index), BeatLimit));
            if (index == probe_beat && edge_index - offered > 40) begin
              probe_stalled = 1;
              aborted = 1;
              break;
            end
          end
          pix_wait(1);
          if (pix_reset_count != resets) begin
            aborted = 1;
            break;
          end
          if (!ready && source_mode == SourceDrop) begin
            dropped_discards++;
            break;
          end
          if (ready) begin
            if (index == 0)
              first_accept_edge = edge_index;
            track_accept(beat, edge_index);
            line_pixels++;
            if (measure_throughput && beat[16]) begin
              ppm = 64'(line_pixels) * 1000000 / (edge_index - line_offer + 1);
              if (lowest_ppm == 0 || ppm < lowest_ppm)
                lowest_ppm = ppm;
            end
            break;
          end
        end
        if (aborted)
          break;
        line_begins = beat[16];
      end
      s_axis_tvalid = 0;
      stopped_beat = driver_beat;
      driver_beat = beat_count;
      drive_aborted = aborted;
      drive_request = 0;
    end
  end

  task automatic send_beat(input logic [15:0] data, input bit tuser, input bit tlast, output longint accept_edge);
    longint offered;
    bit ready;
    s_axis_tdata = data;
    s_axis_tuser = tuser;
    s_axis_tlast = tlast;
    s_axis_tvalid = 1;
    offered = cycle + 1;
    forever begin
      ready = s_axis_tready;
      accept_edge = cycle + 1;
      pix_wait(1);
      if (ready)
        break;
      if (accept_edge - offered > BeatLimit)
        fail("a single beat was not accepted");
    end
    s_axis_tvalid = 0;
    track_accept({20'h0, 1'b0, 1'b0, tuser, tlast, data}, accept_edge);
  endtask

  task automatic unframed_event();
    longint accepted;
    send_beat(16'h0155, 0, 0, accepted);
    pix_wait(8);
  endtask

  // sink
  function automatic bit sink_ready();
    case (sink_mode)
      SinkReady:
        return 1;
      SinkRandom:
        return random_below(100) < 65;
      default: begin
        if (sink_phase_left == 0) begin
          sink_phase = (sink_phase + 1) % 3;
          sink_phase_left = sink_phase == 0 ? random_range(40, 200) : sink_phase == 1 ? random_range(100, 300)
                                                                                    : random_range(250, 700);
        end
        sink_phase_left--;
        return sink_phase == 0 ? 1'b1 : sink_phase == 1 ? random_below(100) < 50 : 1'b0;
      end
    endcase
  endfunction

  function automatic longint source_edge(int frame, int x, int y);
    int line;
    int height;
    longint period;
    if (frame < 0 || frame >= MaxFrames)
      return -1;
    line = y + latency_lines;
    height = frame_height[frame];
    if (line < height)
      return line_start[frame][line] < 0 ? -1 : line_start[frame][line] + x;
    if (line_start[frame][height - 1] < 0)
      return -1;
    period = height >= 2 ? line_start[frame][height - 1] - line_start[frame][height - 2] : frame_width[frame] + 3;
    return line_start[frame][height - 1] + (line - height + 1) * period + x;
  endfunction

  function automatic void take_output(logic [17:0] beat, longint edge_index);
    logic [18:0] expected;
    longint source_clock;
    received++;
    last_output_ns = $realtime;
    if (beat[15:10] != 0)
      fail($sformatf("output beat %0d: m_axis_tdata 0x%04h has bits [15:10] set", received, beat[15:0]));
    case (expect_mode)
      ExpectNone:
        fail($sformatf("output beat with none expected: tdata 0x%04h tuser %b tlast %b at edge %0d",
                       beat[15:0], beat[17], beat[16], edge_index));
      ExpectFraming: begin
        if (beat[17] != (out_x == 0 && out_y == 0) || beat[16] != (out_x == framing_width - 1))
          fail($sformatf("output x %0d y %0d of a %0dx%0d frame: tuser %b tlast %b", out_x, out_y,
                         framing_width, framing_height, beat[17], beat[16]));
        out_x++;
        if (out_x == framing_width) begin
          out_x = 0;
          out_y++;
          if (out_y == framing_height)
            out_y = 0;
        end
      end
      default: begin
        if (expect_index >= expect_count)
          fail($sformatf("case %s: output beat %0d arrived beyond the %0d expected (tdata 0x%04h tuser %b tlast %b)",
                         case_name, received, expect_count, beat[15:0], beat[17], beat[16]));
        expected = out_beats[expect_index];
        if (expected[17]) begin
          out_frame++;
          out_x = 0;
          out_y = 0;
        end
        if (beat !== expected[17:0])
          fail($sformatf("case %s frame %0d x %0d y %0d (output beat %0d, edge %0d): expected tdata 0x%04h tuser %b tlast %b, got tdata 0x%04h tuser %b tlast %b",
                         case_name, out_frame, out_x, out_y, expect_index, edge_index, expected[15:0], expected[17],
                         expected[16], beat[15:0], beat[17], beat[16]));
        if (check_latency) begin
          source_clock = source_edge(out_frame, out_x, out_y);
          if (source_clock < 0)
            fail($sformatf("case %s frame %0d x %0d y %0d left at edge %0d before its source line %0d was accepted",
                           case_name, out_frame, out_x, out_y, edge_index, out_y + latency_lines));
          if (edge_index != source_clock + latency_clocks)
            fail($sformatf("case %s frame %0d x %0d y %0d left at edge %0d, expected edge %0d (source line %0d%s at edge %0d plus LATENCY.CLOCKS %0d)",
                           case_name, out_frame, out_x, out_y, edge_index, source_clock + latency_clocks,
                           out_y + latency_lines, out_y + latency_lines >= frame_height[out_frame] ? ", a flush line" : "",
                           source_clock, latency_clocks));
          latency_checked++;
        end
        if (expected[16]) begin
          out_x = 0;
          out_y++;
        end else begin
          out_x++;
        end
        expect_index++;
      end
    endcase
  endfunction

  initial begin : sink
    bit pending;
    bit holding;
    logic [17:0] sampled;
    logic [17:0] held;
    longint edge_index;
    int resets;
    pending = 0;
    holding = 0;
    held = 0;
    sampled = 0;
    edge_index = 0;
    resets = 0;
    m_axis_tready = 0;
    wait (checks_on);
    forever begin
      @(negedge pix_clk);
      if (pending && resets == pix_reset_count)
        take_output(sampled, edge_index);
      if (holding && resets == pix_reset_count && pix_rst_n) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid fell before m_axis_tready was high");
        else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== held)
          fail($sformatf("m_axis payload changed from 0x%05h to 0x%05h while waiting for m_axis_tready",
                         held, {m_axis_tuser, m_axis_tlast, m_axis_tdata}));
      end
      m_axis_tready = sink_ready();
      sampled = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
      pending = m_axis_tvalid && m_axis_tready;
      holding = m_axis_tvalid && !m_axis_tready;
      held = sampled;
      edge_index = cycle + 1;
      resets = pix_reset_count;
      if (holding) begin
        stall_run++;
        if (stall_run > longest_stall)
          longest_stall = stall_run;
      end else begin
        stall_run = 0;
      end
    end
  end

  // one case from its files
  task automatic run_case(input string name, input bit skip_writes, output bit aborted);
    int waited;
    int resets;
    logic [31:0] value;
    load_case(name);
    received = 0;
    expect_index = 0;
    out_frame = -1;
    out_x = 0;
    out_y = 0;
    probe_stalled = 0;
    latency_checked = 0;
    track_frame = -1;
    if (track_state == TrackDiscard)
      track_state = TrackIdle;
    for (int frame = 0; frame < MaxFrames; frame++)
      for (int line = 0; line < MaxLines; line++)
        line_start[frame][line] = -1;
    resets = pix_reset_count;
    driver_beat = -1;
    case_closing = 0;
    case_active = 1;
    expect_mode = ExpectData;

    drive_case(skip_writes, aborted);
    waited = 0;
    while (!aborted && expect_index < expect_count) begin
      pix_wait(1);
      aborted = pix_reset_count != resets;
      waited++;
      if (waited > 20000 + 2 * expect_count)
        fail($sformatf("case %s: %0d of %0d output beats arrived", name, expect_index, expect_count));
    end
    case_closing = 1;
    if (!aborted) begin
      pix_wait(32);
      aborted = pix_reset_count != resets;
    end
    if (aborted) begin
      expect_mode = ExpectNone;
      case_active = 0;
      if (!probe_stalled)
        report($sformatf("NOTE case %s stopped by a reset at input beat %0d of %0d, output beat %0d of %0d",
                         name, stopped_beat, beat_count, expect_index, expect_count));
      return;
    end

    register_read(AddrStatus, value);
    if (value !== expect_status)
      fail($sformatf("case %s: STATUS 0x%08h at the end, expected 0x%08h", name, value, expect_status));
    report($sformatf("CHECK case %s: %0d input beats, %0d output beats bit-exact, STATUS 0x%0h", name, beat_count,
                     expect_count, value));
    expect_mode = ExpectNone;
    case_active = 0;
  endtask

  task automatic run_checked(string name, bit skip_writes = 0);
    bit aborted;
    run_case(name, skip_writes, aborted);
    if (aborted)
      fail($sformatf("case %s did not complete", name));
  endtask

  task automatic next_case(string name);
    restore_defaults();
    clear_status();
    run_checked(name);
  endtask

  // runs
  // line period of each frame of the last case, as the flush lines use it
  function automatic string frame_periods();
    string text;
    int height;
    text = "";
    for (int frame = 0; frame <= track_frame && frame < MaxFrames; frame++) begin
      height = frame_height[frame];
      if (height >= 2 && line_start[frame][height - 1] >= 0)
        text = {text, $sformatf(" %0d", line_start[frame][height - 1] - line_start[frame][height - 2])};
      else
        text = {text, $sformatf(" %0d", frame_width[frame] + 3)};
    end
    return text;
  endfunction

  task automatic run_latency(string name);
    check_latency = 1;
    run_checked(name);
    check_latency = 0;
    if (latency_checked != expect_count)
      fail($sformatf("case %s: latency checked on %0d of %0d output pixels", name, latency_checked, expect_count));
    report($sformatf("CHECK latency of case %s: every one of %0d output pixels left LATENCY.CLOCKS %0d clocks after input line y + %0d, flush lines included, line periods%s",
                     name, latency_checked, latency_clocks, latency_lines, frame_periods()));
  endtask

  task automatic test_sensor();
    source_mode = SourceSensor;
    line_period = 2000;
    sink_mode = SinkReady;
    measure_throughput = 1;
    watchdog_clocks = 60000;
    $display("FIGURE sustained_start_ns %0d", longint'($realtime));
    run_latency("sensor");
    $display("FIGURE sustained_end_ns %0d", longint'(last_output_ns));
    report($sformatf("CHECK throughput: lowest line %0d accepted pixels per million clocks", lowest_ppm));
    $display("FIGURE throughput_ppm %0d", lowest_ppm);
  endtask

  task automatic test_idle();
    watchdog_clocks = 20000;
    run_checked("idle");
    pix_wait(64);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    pix_wait(10000);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    report($sformatf("CHECK idle: 10000 clocks with the stream idle, no output"));
    next_case("idle");
  endtask

  task automatic test_backpressure();
    watchdog_clocks = 80000;
    source_mode = SourceHold;
    gap_percent = 30;
    gap_max = 6;
    long_gap_percent = 2;
    sink_mode = SinkStalls;
    run_checked("random");
    next_case("knots");
    if (longest_stall < 200)
      fail($sformatf("longest m_axis stall with data waiting was %0d clocks, fewer than 200", longest_stall));
    report($sformatf("CHECK backpressure: longest m_axis stall %0d clocks with data waiting, nothing lost", longest_stall));
  endtask

  task automatic test_update();
    logic [11:0] group_address [$];
    logic [31:0] group_data [$];
    int written;
    watchdog_clocks = 30000;
    run_checked("update");
    unframed_event();
    pix_wait(200);
    status_check(Unframed, "after an unframed beat at idle");
    register_set(AddrStatus, Unframed);
    status_check(0, "read right after a clear written at idle");
    pix_wait(200);
    status_check(0, "200 clocks after a clear written at idle");
    report($sformatf("CHECK status clear at idle: set by an unframed beat, cleared with the pipeline drained"));
    restore_defaults();
    pix_wait(200);
    run_checked("axi");
    report($sformatf("CHECK frame from idle with new settings"));

    // a frame that starts in the middle of a group of writes made under
    // UPDATE_HOLD keeps the previous set, and the next frame takes the group
    next_case("basic");
    register_set(AddrCtrl, 32'h1);
    load_case("axi");
    group_address.delete();
    group_data.delete();
    for (int index = 0; index < write_count; index++)
      if (!(reg_writes[index][43:32] inside {AddrCtrl, AddrStatus})) begin
        group_address.push_back(reg_writes[index][43:32]);
        group_data.push_back(reg_writes[index][31:0]);
      end
    written = 0;
    fork
      begin
        wait (written >= group_address.size() / 2);
        run_checked("basic", 1);
      end
      for (int index = 0; index < group_address.size(); index++) begin
        register_set(group_address[index], group_data[index]);
        written++;
      end
    join
    if (first_accept_edge == 0 || written < group_address.size())
      fail("the group of writes did not complete");
    register_set(AddrCtrl, 32'h0);
    clear_status();
    run_checked("axi", 1);
    report($sformatf("CHECK start of frame during a group of writes under UPDATE_HOLD: old set kept, group applied at the next frame"));
  endtask

  task automatic test_errors();
    watchdog_clocks = 20000;
    discard_timing = 1;
    run_checked("errors");
    report($sformatf("CHECK stream errors: discarded beats met s_axis_tready high, short lines and line ends held it low"));
    register_set(AddrStatus, 32'h0);
    status_check(32'hF, "after writing 0");
    register_set(AddrStatus, 32'hF, 4'h0);
    status_check(32'hF, "after a write with no strobe");
    register_set(AddrStatus, 32'h0000_0F01, 4'h2);
    status_check(32'hF, "after a write to byte 1 only");
    register_set(AddrStatus, ShortLine);
    status_check(32'hE, "after clearing SHORT_LINE");
    register_set(AddrStatus, LongLine | ShortFrame | 32'hF0);
    status_check(Unframed, "after clearing LONG_LINE and SHORT_FRAME");
    register_set(AddrStatus, Unframed);
    status_check(0, "after clearing UNFRAMED");
    report($sformatf("CHECK STATUS write-1-to-clear per bit and per strobe"));
  endtask

  task automatic test_truncated();
    int frame_b;
    int trigger;
    int beats_seen;
    bit aborted;
    logic [31:0] saved [4];
    logic [11:0] changed [4];
    watchdog_clocks = 40000;
    source_mode = SourceDrop;
    line_period = 80;
    discard_timing = 1;
    load_case("truncated");
    frame_b = -1;
    beats_seen = 0;
    for (int index = 1; index < beat_count && frame_b < 0; index++)
      if (in_beats[index][17])
        frame_b = index;
    if (frame_b < 0)
      fail("case truncated has no second start of frame");
    trigger = frame_b > 200 ? frame_b - 160 : frame_b / 2;
    changed = '{AddrWidth, AddrHeight, AddrCore, AddrMargin};

    // the shadows are rewritten in the middle of frame A and put back before
    // frame C, so frame A must finish with its own settings
    fork
      run_case("truncated", 0, aborted);
      begin
        pix_wait(1);
        wait (driver_beat >= trigger);
        for (int index = 0; index < 4; index++)
          saved[index] = shadow[changed[index] >> 2];
        register_set(AddrWidth, 32'd40);
        register_set(AddrHeight, 32'd7);
        register_set(AddrCore, 32'h0030_2010);
        register_set(AddrMargin, 32'd300);
        beats_seen = driver_beat;
        for (int index = 0; index < 4; index++) begin
          pending_address.push_back(changed[index]);
          pending_data.push_back(saved[index]);
        end
      end
    join
    if (aborted)
      fail("case truncated did not complete");
    if (beats_seen >= frame_b)
      fail("the shadow rewrite did not finish before the mid-frame start of frame");
    report($sformatf("CHECK truncated: shadows rewritten at beat %0d before the mid-frame TUSER at beat %0d, frame C exact, %0d discarded beats met s_axis_tready low",
                     trigger, frame_b, dropped_discards));
  endtask

  task automatic test_pix_reset();
    int hit;
    bit aborted;
    longint accepted;
    longint previous;
    logic [31:0] value;
    watchdog_clocks = 20000;
    unframed_event();
    status_check(Unframed, "before the reset");

    // reset in the middle of a line with register traffic during it, and the
    // next frame offered in the first cycle after the release
    fork
      run_case("basic", 0, aborted);
      begin
        pix_wait(1);
        wait (received > 0 || driver_beat >= beat_count);
        while (driver_beat < beat_count && (in_beats[driver_beat][16] || in_beats[driver_beat - 1][16]))
          pix_wait(1);
        if (driver_beat >= beat_count)
          fail("the input of case basic ended before its first output, so no mid-line reset with output in flight");
        hit = driver_beat;
        fork
          begin
            reset_pulse(1, 0);
            if (!aborted)
              fail("the pix_rst_n pulse did not reach the frame in flight");
            run_checked("basic", 1);
          end
          begin
            pix_wait(1);
            register_check(AddrWidth, shadow[AddrWidth >> 2], "WIDTH during pix_rst_n");
            register_set(AddrMargin, shadow[AddrMargin >> 2]);
            register_check(AddrId, reset_value(AddrId), "ID during pix_rst_n");
            status_check(0, "right after pix_rst_n");
          end
        join
      end
    join
    if (first_accept_edge > pix_release_edge + 6)
      fail($sformatf("first beat after pix_rst_n accepted at edge %0d, release before edge %0d", first_accept_edge,
                     pix_release_edge));
    report($sformatf("CHECK pix_rst_n at %s: ports held low, register bus working, frame offered at release accepted at edge +%0d and exact",
                     beat_place(hit), first_accept_edge - pix_release_edge));

    // reset active set under UPDATE_HOLD
    if (shadow[AddrWidth >> 2] >= 40)
      fail("the probe needs a case narrower than 40 pixels in the shadows");
    register_set(AddrCtrl, 32'h1);
    pix_wait(8);
    reset_pulse(1, 0);
    pix_wait(8);
    previous = 0;
    for (int x = 0; x < 40; x++) begin
      send_beat(16'(100 + x), x == 0, x == 39, accepted);
      if (x > 0 && accepted != previous + 1)
        fail($sformatf("probe beat %0d accepted at edge %0d after %0d; a reset WIDTH of 1920 takes them back to back",
                       x, accepted, previous));
      previous = accepted;
    end
    pix_wait(16);
    status_check(ShortLine, "after a 40-pixel line under UPDATE_HOLD (reset WIDTH 1920)");
    reset_pulse(1, 0);
    register_set(AddrCtrl, 32'h0);
    pix_wait(8);
    status_check(0, "after pix_rst_n");
    report($sformatf("CHECK pix_rst_n active set: a frame held by UPDATE_HOLD ran with the reset WIDTH, STATUS cleared"));

    // old frame continued after reset
    restore_defaults();
    fork
      run_case("basic", 0, aborted);
      begin
        pix_wait(1);
        wait (driver_beat >= beat_count / 2);
        reset_pulse(1, 0);
      end
    join
    if (!aborted)
      fail("the second pix_rst_n pulse did not reach the frame in flight");
    for (int index = stopped_beat; index < stopped_beat + 40 && index < beat_count; index++)
      send_beat(in_beats[index][15:0], 0, in_beats[index][16], accepted);
    pix_wait(64);
    status_check(Unframed, "after the old frame continued past pix_rst_n without TUSER");
    clear_status();
    run_checked("basic", 1);
    report($sformatf("CHECK pix_rst_n: the rest of the old frame was discarded as unframed, the next TUSER started an exact frame"));
  endtask

  task automatic test_cfg_reset();
    int hit;
    bit aborted;
    bit ok;
    logic [31:0] value;
    logic [1:0] response;
    longint accepted;
    longint responded;
    watchdog_clocks = 20000;
    load_case("basic");
    hit = beat_count / 2;
    fork
      run_case("basic", 0, aborted);
      begin
        pix_wait(1);
        wait (driver_beat >= hit);
        fork
          axil_write(AddrMargin, 32'h155, 4'hF, 0, 0, 0, ok, response, accepted, responded);
          begin
            cfg_wait(1);
            reset_pulse(0, 1);
          end
        join
        axil_read(AddrWidth, 0, 0, ok, value, response, accepted, responded);
        if (!ok || value !== 32'd1920 || response !== Okay)
          fail($sformatf("first read after cfg_rst_n: WIDTH 0x%08h, response %b", value, response));
        if ((accepted - cfg_release_edge) / 2 + 1 > 7)
          fail($sformatf("read offered at the cfg_rst_n release accepted %0d cfg_clk cycles later",
                         (accepted - cfg_release_edge) / 2 + 1));
        report($sformatf("CHECK cfg_rst_n: read offered at the release accepted after %0d cfg_clk cycles, WIDTH back to 1920",
                         (accepted - cfg_release_edge) / 2 + 1));
      end
    join
    if (aborted)
      fail("case basic did not complete across cfg_rst_n");
    report($sformatf("CHECK cfg_rst_n mid-frame: the frame in flight completed with its own settings"));
    check_shadows("shadow after cfg_rst_n");
    report($sformatf("CHECK cfg_rst_n: every shadow reads its reset value"));
    load_case("idle");
    if (!geometry_only())
      fail("case idle writes more than WIDTH and HEIGHT, so it cannot show the reset values");
    run_checked("idle");
    report($sformatf("CHECK cfg_rst_n: the next frame ran with the reset values"));
  endtask

  task automatic check_frame();
    restore_defaults();
    clear_status();
    run_checked("idle");
  endtask

  // a frame of case axi from idle with cfg_rst_n pulsed around its start, and
  // with cut set, pulsed right after AWREADY of a write that inverts the
  // register, so that write never completes
  task automatic frame_around_cfg_reset(input int offset, input bit cut, input logic [11:0] address,
                                        output bit reset_set);
    bit aborted;
    bit ok;
    bit written;
    logic [1:0] response;
    longint accepted;
    longint responded;
    restore_defaults();
    clear_status();
    load_case("axi");
    apply_writes(0, ok);
    if (shadow[AddrCtrl >> 2][0] || shadow[AddrWidth >> 2] > 16)
      fail("case axi must end its writes with UPDATE_HOLD clear and a narrow frame");
    probe_beat = shadow[AddrWidth >> 2];
    written = 0;
    pix_wait(8);
    fork
      begin
        pix_wait(12 + offset);
        if (!cut)
          reset_pulse(0, 1);
        else
          fork
            axil_write(address, ~shadow[address >> 2], 4'hF, 0, 0, 0, written, response, accepted, responded);
            begin
              while (!(s_axil_awvalid && s_axil_awready))
                @(negedge pix_clk);
              reset_pulse(0, 1);
            end
          join
      end
      begin
        pix_wait(12);
        run_case("axi", 1, aborted);
      end
    join
    if (written)
      fail($sformatf("write to 0x%03h completed although cfg_rst_n was asserted before its handshake", address));
    reset_set = aborted && probe_stalled;
    if (reset_set) begin
      status_check(ShortLine, "after the first line of a frame loaded with the reset WIDTH");
      reset_pulse(1, 0);
      pix_wait(8);
    end else if (aborted) begin
      fail("case axi stopped around cfg_rst_n");
    end
  endtask

  task automatic test_resets();
    int kind;
    int delay;
    int outcome_reset;
    int outcome_previous;
    bit aborted;
    bit ok;
    bit ok_read;
    logic [31:0] value;
    logic [1:0] response;
    logic [1:0] read_response;
    longint accepted;
    longint responded;
    longint read_accepted;
    longint read_responded;
    bit reset_set;
    logic [11:0] cut_address [2];
    watchdog_clocks = 160000;
    cut_address = '{AddrKnots + 12'h080, AddrMargin};
    source_mode = SourceHold;
    gap_percent = 20;
    gap_max = 4;

    // random points of random traffic
    for (int round = 0; round < 6; round++) begin
      kind = round % 3;
      sink_mode = SinkRandom;
      restore_defaults();
      clear_status();
      load_case("basic");
      delay = random_range(1, 700);
      fork
        run_case("basic", 0, aborted);
        begin
          pix_wait(1);
          if (kind == 1)
            wait (track_frame >= 0 || !case_active);
          for (int tick = 0; tick < delay && !case_closing; tick++)
            pix_wait(1);
          if (case_closing)
            wait (!case_active);
          reset_pulse(kind != 1, kind != 0, kind == 2 ? random_range(0, 4) : 0);
        end
      join
      if (kind == 1 && aborted)
        fail("case basic did not complete across cfg_rst_n");
      sink_mode = SinkReady;
      check_frame();
    end
    report($sformatf("CHECK resets at random points: pix, cfg and both, each followed by an exact frame"));

    // start of frame against cfg_rst_n
    outcome_reset = 0;
    outcome_previous = 0;
    track_on = 0;
    gap_percent = 0;
    for (int offset = -12; offset <= 3; offset++) begin
      frame_around_cfg_reset(offset, 0, 12'h0, reset_set);
      if (reset_set)
        outcome_reset++;
      else
        outcome_previous++;
    end
    if (outcome_reset == 0 || outcome_previous == 0)
      fail($sformatf("cfg_rst_n around a start of frame gave %0d loads of the reset set and %0d of the previous set; both must occur",
                     outcome_reset, outcome_previous));
    report($sformatf("CHECK start of frame against cfg_rst_n: 16 offsets, %0d frames with the reset values, %0d with the complete previous set",
                     outcome_reset, outcome_previous));

    // the pulse cuts a write whose address was already taken, so the write
    // must not reach a frame loaded before the shadows clear
    outcome_reset = 0;
    outcome_previous = 0;
    foreach (cut_address[index])
      for (int offset = -8; offset <= 0; offset++) begin
        frame_around_cfg_reset(offset, 1, cut_address[index], reset_set);
        if (reset_set)
          outcome_reset++;
        else
          outcome_previous++;
      end
    probe_beat = -1;
    track_on = 1;
    report($sformatf("CHECK start of frame against cfg_rst_n cutting a write to 0x%03h and 0x%03h: %0d frames with the reset values, %0d with the complete previous set",
                     cut_address[0], cut_address[1], outcome_reset, outcome_previous));
    check_frame();

    // pix_rst_n across a STATUS read
    for (int offset = 0; offset < 10; offset++) begin
      unframed_event();
      status_check(Unframed, "before pix_rst_n");
      fork
        axil_read(AddrStatus, 0, 2, ok, value, response, accepted, responded);
        begin
          pix_wait(offset);
          reset_pulse(1, 0);
        end
      join
      if (!ok || response !== Okay || !(value inside {32'h0, Unframed}))
        fail($sformatf("STATUS read across pix_rst_n (offset %0d): ok %b, response %b, data 0x%08h", offset, ok,
                       response, value));
      pix_wait(8);
      status_check(0, "after pix_rst_n");
      run_checked("idle", 1);
    end
    report($sformatf("CHECK pix_rst_n across a STATUS read: 10 offsets, old or cleared value, stable data, exact frames after"));

    // resets across register writes
    for (int offset = 0; offset < 8; offset++) begin
      unframed_event();
      fork
        axil_write(AddrStatus, Unframed, 4'hF, 0, 0, 0, ok, response, accepted, responded);
        begin
          pix_wait(offset);
          reset_pulse(1, 0);
        end
      join
      if (!ok || response !== Okay)
        fail($sformatf("STATUS clear across pix_rst_n (offset %0d) did not complete", offset));
      pix_wait(8);
      status_check(0, "after a clear across pix_rst_n");
      run_checked("idle", 1);
    end
    for (int offset = 0; offset < 12; offset++) begin
      kind = offset < 8 ? 1 : 2;
      fork
        axil_write(AddrMargin, 32'h2A5, 4'hF, 0, 0, 0, ok, response, accepted, responded);
        axil_read(AddrStatus, 0, 0, ok_read, value, read_response, read_accepted, read_responded);
        begin
          pix_wait(kind == 1 ? offset : 2 * (offset - 8));
          reset_pulse(kind == 2, 1);
        end
      join
      pix_wait(8);
      register_check(AddrMargin, reset_value(AddrMargin), "MARGIN after a write across cfg_rst_n");
      check_frame();
    end
    report($sformatf("CHECK resets across register writes: pix_rst_n on STATUS clears, cfg_rst_n and both on shadow writes"));
  endtask

  task automatic test_sizes();
    watchdog_clocks = 40000;
    source_mode = SourceHold;
    gap_percent = 30;
    gap_max = 5;
    run_checked("sizes");

    // without gaps every line start is known, so the latency rule holds for
    // every pixel, and a start of frame that arrives during the drain waits
    gap_percent = 0;
    restore_defaults();
    clear_status();
    run_latency("periods");
  endtask

  task automatic test_edges();
    watchdog_clocks = 20000;
    run_checked("edges");
    next_case("basic");
  endtask

  // a 2x3 frame with a short line and a long line sets two status bits and
  // has no expected data, so only its framing is checked
  task automatic line_errors();
    longint accepted;
    register_set(AddrWidth, 2);
    register_set(AddrHeight, 3);
    out_x = 0;
    out_y = 0;
    received = 0;
    framing_width = 2;
    framing_height = 3;
    expect_mode = ExpectFraming;
    send_beat(16'h0100, 1, 1, accepted);
    send_beat(16'h0200, 0, 0, accepted);
    send_beat(16'h0210, 0, 0, accepted);
    send_beat(16'h0220, 0, 0, accepted);
    send_beat(16'h0230, 0, 1, accepted);
    send_beat(16'h0300, 0, 0, accepted);
    send_beat(16'h0310, 0, 1, accepted);
    for (int waited = 0; received < 6; waited++) begin
      pix_wait(1);
      if (waited > 2000)
        fail($sformatf("a 2x3 frame with line errors gave %0d of 6 outputs", received));
    end
    pix_wait(32);
    expect_mode = ExpectNone;
    status_check(ShortLine | LongLine, "after a short line and a long line");
  endtask

  task automatic test_axi();
    bit ok;
    bit ok_read;
    int same_edge;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [1:0] response;
    logic [1:0] read_response;
    longint accepted;
    longint responded;
    longint read_accepted;
    longint read_responded;
    longint event_edge;
    int events_before;
    int events_after;
    logic [11:0] unmapped [$];
    watchdog_clocks = 30000;

    // reset values
    for (int word = 0; word < 1024; word++)
      if (is_mapped(12'(word << 2)) && (word << 2) != AddrLatency)
        register_check(12'(word << 2), reset_value(12'(word << 2)), "reset value");
    report($sformatf("CHECK register reset values"));

    // unmapped and read-only
    unmapped = '{12'h018, 12'h01C, 12'h03C, 12'h058, 12'h0FC, 12'h10C, 12'h17C, 12'h18C, 12'h190, 12'hFFC};
    if (coarse_rows != 9)
      unmapped.push_back(AddrCoarseVHigh);
    foreach (unmapped[index]) begin
      register_read(unmapped[index], value);
      register_set(unmapped[index], 32'hFFFF_FFFF);
    end
    register_set(AddrId, 32'h0);
    register_set(AddrLatency, 32'h0);
    register_check(AddrId, reset_value(AddrId), "ID after a write");
    register_read(AddrLatency, value);
    if (value[15:0] != latency_clocks)
      fail("LATENCY changed after a write");
    check_shadows("after writes to unmapped and read-only registers");
    report($sformatf("CHECK unmapped addresses answer SLVERR with data 0, read-only registers ignore writes"));

    // masks, saturation and strobes
    for (int word = 0; word < 1024; word++)
      if (is_writable(12'(word << 2))) begin
        register_set(12'(word << 2), 32'hFFFF_FFFF);
        register_check(12'(word << 2), shadow[word], "all ones written");
        register_set(12'(word << 2), 32'h0);
        register_check(12'(word << 2), shadow[word], "zero written");
      end
    register_set(AddrWidth, 1921);
    register_check(AddrWidth, 1920, "WIDTH 1921 written");
    register_set(AddrWidth, 640);
    register_check(AddrWidth, 640, "WIDTH 640 written");
    register_set(AddrWidth, 1);
    register_check(AddrWidth, 1, "WIDTH 1 written");
    register_set(AddrHeight, 1201);
    register_check(AddrHeight, 1200, "HEIGHT 1201 written");
    register_set(AddrHeight, 1200);
    register_check(AddrHeight, 1200, "HEIGHT 1200 written");
    register_set(AddrCoarseH, 32'h0);
    for (int lane = 0; lane < 4; lane++) begin
      register_set(AddrCoarseH, 32'hA5C3_7E19, 4'(1 << lane));
      register_check(AddrCoarseH, shadow[AddrCoarseH >> 2], $sformatf("COARSE_H after a write to byte %0d", lane));
    end
    register_set(AddrEdgeThreshold, 32'hFFFF_FFFF, 4'b0100);
    register_check(AddrEdgeThreshold, shadow[AddrEdgeThreshold >> 2], "EDGE_THRESHOLD after a write to byte 2");
    register_set(AddrMargin, 32'h3FF, 4'h0);
    register_check(AddrMargin, shadow[AddrMargin >> 2], "MARGIN after a write with no strobe");
    register_set(12'h017, 32'd77);
    register_check(12'h016, 32'd77, "HEIGHT through address bits [1:0] = 2");
    register_check(12'h013, shadow[AddrWidth >> 2], "WIDTH through address bits [1:0] = 3");
    restore_defaults();
    check_shadows("after restoring the reset values");
    report($sformatf("CHECK field masks, WIDTH and HEIGHT saturation, byte strobes, address bits [1:0]"));

    // write orders
    axil_write(AddrHeight, 32'd55, 4'hF, 0, 3, 0, ok, response, accepted, responded);
    if (!ok)
      fail("write with W after AW did not complete");
    shadow_write(AddrHeight, 32'd55, 4'hF);
    register_check(AddrHeight, 32'd55, "HEIGHT written with W three cycles after AW");
    axil_write(AddrHeight, 32'd66, 4'hF, 3, 0, 2, ok, response, accepted, responded);
    if (!ok)
      fail("write with AW after W did not complete");
    shadow_write(AddrHeight, 32'd66, 4'hF);
    register_check(AddrHeight, 32'd66, "HEIGHT written with AW three cycles after W");

    // read and write together
    same_edge = 0;
    for (int delay = 0; delay < 3; delay++) begin
      old_value = shadow[AddrMargin >> 2];
      new_value = (old_value ^ 32'h155) & 32'h3FF;
      fork
        axil_write(AddrMargin, new_value, 4'hF, 0, 0, 0, ok, response, accepted, responded);
        axil_read(AddrMargin, delay, 0, ok_read, value, read_response, read_accepted, read_responded);
      join
      if (!ok || !ok_read)
        fail("read and write offered together did not complete");
      shadow_write(AddrMargin, new_value, 4'hF);
      if (read_accepted <= accepted && value !== old_value)
        fail($sformatf("read accepted at edge %0d with the write at edge %0d returned 0x%08h, expected the old 0x%08h",
                       read_accepted, accepted, value, old_value));
      if (read_accepted > responded && value !== new_value)
        fail($sformatf("read accepted after the write response returned 0x%08h, expected 0x%08h", value, new_value));
      if (read_accepted == accepted)
        same_edge++;
    end
    if (same_edge == 0)
      fail("a read and a write offered on one cycle were never accepted on one edge");
    report($sformatf("CHECK AW before W, W before AW, read and write on one edge return the old value"));

    // back-to-back writes, BREADY held high
    line_errors();
    unframed_event();
    write_pair(AddrMargin, 32'h2A5, AddrStatus, ShortLine);
    register_check(AddrMargin, 32'h2A5, "MARGIN from the first of two back-to-back writes");
    status_check(LongLine | Unframed, "after a STATUS clear written right behind another write");
    write_pair(AddrStatus, LongLine, AddrStatus, Unframed);
    status_check(0, "after two back-to-back STATUS clears");
    write_pair(AddrStatus, 32'h0, AddrWidth, 32'd123);
    register_check(AddrWidth, 32'd123, "WIDTH from the second of two back-to-back writes");
    restore_defaults();
    report($sformatf("CHECK back-to-back writes with BREADY held high: both take effect"));

    // status clear against events
    events_before = 0;
    events_after = 0;
    for (int count = 2; count <= 26; count += 2) begin
      clear_status();
      event_edge = 0;
      fork
        begin
          cfg_wait(4);
          axil_write(AddrStatus, Unframed, 4'hF, 0, 0, 0, ok, response, accepted, responded);
        end
        begin
          pix_wait(2);
          for (int beat = 0; beat < count; beat++)
            send_beat(16'h0077, 0, 0, event_edge);
        end
      join
      pix_wait(16);
      register_read(AddrStatus, value);
      if (event_edge >= responded) begin
        events_after++;
        if (value !== Unframed)
          fail($sformatf("unframed beat at edge %0d after the clear response at edge %0d, STATUS 0x%08h",
                         event_edge, responded, value));
      end
      if (event_edge + 4 <= accepted) begin
        events_before++;
        if (value !== 32'h0)
          fail($sformatf("last unframed beat at edge %0d before the clear accepted at edge %0d, STATUS 0x%08h",
                         event_edge, accepted, value));
      end
    end
    if (events_before == 0 || events_after == 0)
      fail($sformatf("STATUS clear against events: %0d runs ended before the clear, %0d after its response; both must occur",
                     events_before, events_after));
    clear_status();
    report($sformatf("CHECK STATUS clear against events: %0d runs cleared, %0d kept the bit set by a later event",
                     events_before, events_after));

    restore_defaults();
    run_checked("axi");
  endtask

  task automatic write_pair(logic [11:0] first_address, logic [31:0] first_data, logic [11:0] second_address,
                            logic [31:0] second_data);
    int count;
    int responses;
    int accepted;
    bit go;
    while (write_busy)
      cfg_wait(1);
    write_busy = 1;
    while (cfg_clk)
      @(negedge pix_clk);
    s_axil_bready = 1;
    s_axil_awaddr = first_address;
    s_axil_wdata = first_data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    responses = 0;
    accepted = 0;
    count = 0;
    while (responses < 2) begin
      go = s_axil_awvalid && s_axil_awready;
      if (go && accepted == 1 && responses == 0)
        fail("the second of two back-to-back writes was accepted before the first response completed");
      if (s_axil_bvalid) begin
        if (s_axil_bresp !== Okay)
          fail($sformatf("back-to-back write %0d: BRESP %b", responses, s_axil_bresp));
        responses++;
      end
      cfg_wait(1);
      if (go) begin
        accepted++;
        if (accepted == 1) begin
          s_axil_awaddr = second_address;
          s_axil_wdata = second_data;
        end else begin
          s_axil_awvalid = 0;
          s_axil_wvalid = 0;
        end
      end
      count++;
      if (count > 64)
        fail($sformatf("back-to-back writes: %0d accepted, %0d responses after 64 cfg_clk cycles", accepted, responses));
    end
    if (accepted != 2)
      fail("back-to-back writes: two responses for fewer than two writes");
    s_axil_bready = 0;
    shadow_write(first_address, first_data, 4'hF);
    shadow_write(second_address, second_data, 4'hF);
    write_busy = 0;
  endtask

  // main sequence
  initial begin : main
    pix_rst_n = 0;
    cfg_rst_n = 0;
    s_axis_tdata = 0;
    s_axis_tvalid = 0;
    s_axis_tuser = 0;
    s_axis_tlast = 0;
    s_axil_awaddr = 0;
    s_axil_awvalid = 0;
    s_axil_wdata = 0;
    s_axil_wstrb = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_araddr = 0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    for (int frame = 0; frame < MaxFrames; frame++) begin
      frame_width[frame] = 0;
      frame_height[frame] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;

    build_register_map();
    shadow_defaults();
    pix_wait(16);
    #(period_ns / 4.0);
    pix_rst_n = 1;
    cfg_rst_n = 1;
    pix_wait(1);
    checks_on = 1;
    pix_wait(12);
    read_identity();

    case (test_name)
      "sensor": test_sensor();
      "idle": test_idle();
      "backpressure": test_backpressure();
      "update": test_update();
      "errors": test_errors();
      "truncated": test_truncated();
      "pix_reset": test_pix_reset();
      "cfg_reset": test_cfg_reset();
      "resets": test_resets();
      "sizes": test_sizes();
      "edges": test_edges();
      "axi": test_axi();
      default: fail($sformatf("unknown run '+test=%s'", test_name));
    endcase

    pix_wait(32);
    register_check(AddrLatency, {12'h0, 4'(latency_lines), 16'(latency_clocks)}, "LATENCY at the end of the run");
    if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
