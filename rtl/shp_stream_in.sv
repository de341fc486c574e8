module shp_stream_in #(
  parameter  int COARSE_ROWS = 5,
  localparam int ROW_BITS = $clog2(COARSE_ROWS + 1),
  localparam int BUFFER_BITS = $clog2(COARSE_ROWS - 1)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clear,
  input  logic                         scan_en,

  input  logic [15:0]                  s_axis_tdata,
  input  logic                         s_axis_tvalid,
  output logic                         s_axis_tready,
  input  logic                         s_axis_tuser,
  input  logic                         s_axis_tlast,

  input  logic [10:0]                  width,
  input  logic [10:0]                  height,
  input  logic                         output_pop,
  output logic                         frame_load,
  output logic [3:0]                   status_events,

  output logic                         column_valid,
  output logic                         column_first,
  output logic                         column_flush,
  output logic                         column_write,
  output logic                         column_center,
  output logic                         column_sol,
  output logic                         column_eol,
  output logic                         column_sof,
  output logic [11:0]                  column_index,
  output logic [2:0]                   column_lane,
  output logic [8:0]                   column_word,
  output logic [9:0]                   column_pixel,

  output logic [ROW_BITS-1:0]          line_top_rows,
  output logic [ROW_BITS-1:0]          line_bottom_rows,
  output logic [BUFFER_BITS-1:0]       line_base,
  output logic [BUFFER_BITS-1:0]       line_last_buffer,

  output logic                         prefetch,
  output logic [8:0]                   prefetch_word
);

  localparam int BUFFERS = COARSE_ROWS - 1;
  localparam int HALF = (COARSE_ROWS - 1) / 2;
  localparam int CREDITS = 32;
  // The last column leaves the window 2 clocks after issue and shp_sharpen
  // SHARPEN_LATENCY clocks later, so the next load comes one clock after that.
  localparam int DRAIN_CLOCKS = shp_pkg::SHARPEN_LATENCY + 2;
  localparam int DRAIN_BITS = $clog2(DRAIN_CLOCKS + 1);

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_LINE,
    MODE_FLUSH,
    MODE_DRAIN
  } mode_t;

  // state
  mode_t                  mode;
  logic [11:0]            column;
  logic [2:0]             lane;
  logic [8:0]             word;
  logic [10:0]            line;
  logic                   frame_open;
  logic                   tlast_seen;
  logic                   line_full;
  logic                   long_line;
  logic                   completing;
  logic                   discarding;
  logic                   repeating;
  logic [ROW_BITS-1:0]    top_rows;
  logic [ROW_BITS-1:0]    bottom_rows;
  logic [BUFFER_BITS-1:0] base;
  logic [BUFFER_BITS-1:0] last_buffer;
  logic [1:0]             line_starts;
  logic [15:0]            line_clock;
  logic [15:0]            line_period;
  logic [15:0]            beat_age;
  logic [DRAIN_BITS-1:0]  drain_count;
  logic [5:0]             credit;
  logic                   frame_start;
  logic                   beat_valid;
  logic                   beat_user;
  logic                   beat_last;
  logic [9:0]             beat_pixel;

  mode_t                  mode_next;
  logic [11:0]            column_next;
  logic [2:0]             lane_next;
  logic [8:0]             word_next;
  logic [10:0]            line_next;
  logic                   frame_open_next;
  logic                   tlast_seen_next;
  logic                   line_full_next;
  logic                   long_line_next;
  logic                   completing_next;
  logic                   discarding_next;
  logic                   repeating_next;
  logic [ROW_BITS-1:0]    top_rows_next;
  logic [ROW_BITS-1:0]    bottom_rows_next;
  logic [BUFFER_BITS-1:0] base_next;
  logic [BUFFER_BITS-1:0] last_buffer_next;
  logic [1:0]             line_starts_next;
  logic [15:0]            line_clock_next;
  logic [DRAIN_BITS-1:0]  drain_count_next;

  // geometry
  logic [11:0] width_wide;
  logic [11:0] line_end;
  logic [10:0] last_line_index;
  logic [10:0] final_line_index;
  logic [15:0] default_period;
  logic [15:0] period;

  assign width_wide = {1'b0, width};
  assign line_end = width_wide + 12'd2;
  assign last_line_index = height - 11'd1;
  assign final_line_index = height + 11'(HALF - 1);
  assign default_period = {4'd0, width_wide} + 16'd3;
  assign period = line_starts[1] ? line_period : default_period;

  logic in_line;
  logic in_flush;
  logic column_short;
  logic column_at_end;
  logic last_line;
  logic final_line;

  assign in_line = mode == MODE_LINE;
  assign in_flush = mode == MODE_FLUSH;
  assign column_short = column < width_wide;
  assign column_at_end = column == line_end;
  assign last_line = line == last_line_index;
  assign final_line = line == final_line_index;

  // line condition
  logic full_now;
  logic long_now;
  logic ended;
  logic closing;
  logic open_now;

  assign full_now = in_line && !column_short && !line_full;
  assign long_now = long_line || (full_now && !tlast_seen && !completing && !discarding);
  assign ended = tlast_seen || completing || !column_short;
  assign closing = last_line && (tlast_seen || !column_short);
  assign open_now = frame_open && !closing;

  // credit
  logic take;
  logic credit_ok;

  assign take = column >= 12'd3 && line >= 11'(HALF) && !frame_start;
  assign credit_ok = !take || credit != 6'd0;

  // beat and column decisions
  logic regular;
  logic discard_all;
  logic discard_long;
  logic discard_unframed;
  logic short_frame;
  logic beat_issue;
  logic repeat_issue;
  logic flush_issue;
  logic fill_issue;
  logic issue;
  logic consume;
  logic wrap;
  logic line_begins;
  logic continue_frame;

  assign regular = beat_valid && !beat_user;
  assign discard_all = beat_valid && discarding;
  assign discard_long = regular && !discarding && long_now;
  assign discard_unframed = regular && !discarding && !long_now && !open_now;
  assign short_frame = beat_valid && beat_user && !discarding && open_now;
  assign beat_issue = regular && !discarding && !long_now && open_now && !ended && credit_ok;
  assign repeat_issue = in_line && (tlast_seen || completing) && column_short && credit_ok;
  assign flush_issue = (in_line || in_flush) && !column_short && credit_ok;
  assign fill_issue = in_flush && column_short && (column != 12'd0 || line_clock >= period) && credit_ok;
  assign issue = frame_start || beat_issue || repeat_issue || flush_issue || fill_issue;
  assign consume = frame_start || beat_issue || discard_all || discard_long || discard_unframed || short_frame;
  assign wrap = flush_issue && column_at_end;
  assign line_begins = beat_issue && column == 12'd0;
  assign continue_frame = in_line && frame_open && !last_line && !short_frame;

  // line buffer prefetch, one word ahead of the column that enters
  assign prefetch = ((beat_issue || repeat_issue || fill_issue) && lane == 3'd5 && column + 12'd1 < width_wide) || wrap;
  assign prefetch_word = wrap ? 9'd0 : word + 9'd1;

  // sequencer
  always_comb begin
    mode_next = mode;
    column_next = column;
    lane_next = lane;
    word_next = word;
    line_next = line;
    frame_open_next = frame_open;
    tlast_seen_next = tlast_seen;
    line_full_next = line_full || full_now;
    long_line_next = long_now;
    completing_next = completing;
    discarding_next = discarding;
    repeating_next = repeating || (repeat_issue && tlast_seen);
    top_rows_next = top_rows;
    bottom_rows_next = bottom_rows;
    base_next = base;
    last_buffer_next = last_buffer;
    line_starts_next = line_starts;
    drain_count_next = drain_count;

    if (discard_long && beat_last) begin
      long_line_next = 1'b0;
    end

    if (beat_issue && beat_last) begin
      tlast_seen_next = 1'b1;
    end

    // column position
    if (issue && !frame_start) begin
      if (wrap) begin
        column_next = '0;
        lane_next = '0;
        word_next = '0;
      end else begin
        column_next = column + 12'd1;
        lane_next = lane == 3'd5 ? 3'd0 : lane + 3'd1;
        word_next = lane == 3'd5 ? word + 9'd1 : word;
      end
    end

    // next line
    if (wrap) begin
      line_next = line + 11'd1;
      tlast_seen_next = 1'b0;
      line_full_next = 1'b0;
      completing_next = 1'b0;
      repeating_next = 1'b0;
      top_rows_next = top_rows == '0 ? '0 : top_rows - 1'b1;
      base_next = base == BUFFER_BITS'(BUFFERS - 1) ? '0 : base + 1'b1;
      frame_open_next = continue_frame;
      if (final_line) begin
        mode_next = MODE_DRAIN;
        drain_count_next = DRAIN_BITS'(DRAIN_CLOCKS - 1);
      end else if (continue_frame) begin
        mode_next = MODE_LINE;
      end else begin
        mode_next = MODE_FLUSH;
        if (in_flush) begin
          bottom_rows_next = bottom_rows == ROW_BITS'(COARSE_ROWS) ? bottom_rows : bottom_rows + 1'b1;
        end else begin
          bottom_rows_next = ROW_BITS'(1);
          last_buffer_next = base;
        end
      end
    end

    // start of frame in the middle of one
    if (short_frame) begin
      long_line_next = 1'b0;
      discarding_next = 1'b1;
      frame_open_next = 1'b0;
      if (!ended && column != 12'd0) begin
        completing_next = 1'b1;
      end
      if (!ended && column == 12'd0) begin
        mode_next = MODE_FLUSH;
        bottom_rows_next = ROW_BITS'(1);
        last_buffer_next = base == '0 ? BUFFER_BITS'(BUFFERS - 1) : base - 1'b1;
      end
    end

    // line period
    if (line_begins) begin
      line_starts_next = line_starts[1] ? line_starts : line_starts + 2'd1;
    end

    if (mode == MODE_DRAIN) begin
      if (drain_count == '0) begin
        mode_next = MODE_IDLE;
        discarding_next = 1'b0;
      end else begin
        drain_count_next = drain_count - 1'b1;
      end
    end

    if (frame_start) begin
      mode_next = MODE_LINE;
      column_next = 12'd1;
      lane_next = 3'd1;
      word_next = '0;
      line_next = '0;
      frame_open_next = 1'b1;
      tlast_seen_next = beat_last;
      line_full_next = 1'b0;
      long_line_next = 1'b0;
      completing_next = 1'b0;
      discarding_next = 1'b0;
      repeating_next = 1'b0;
      top_rows_next = ROW_BITS'(COARSE_ROWS - 1);
      bottom_rows_next = '0;
      base_next = '0;
      line_starts_next = 2'd1;
    end
  end

  // The clock counts from the last accepted line start. A beat that waited
  // in the input register carries its age, so the period is measured between
  // acceptances and not between issues.
  always_comb begin
    if (frame_start || line_begins) begin
      line_clock_next = beat_age;
    end else if (fill_issue && column == 12'd0) begin
      line_clock_next = 16'd1;
    end else if (line_clock != 16'hFFFF) begin
      line_clock_next = line_clock + 16'd1;
    end else begin
      line_clock_next = line_clock;
    end
  end

  // period between the last two accepted line starts
  logic period_clk;

  shp_clock_gate u_period_gate (
    .clk         (clk),
    .enable      (line_begins),
    .test_enable (scan_en),
    .gated_clk   (period_clk)
  );

  always_ff @(posedge period_clk) begin
    line_period <= line_clock + 16'd1 - beat_age;
  end

  // input register
  logic accept;
  logic beat_valid_next;
  logic beat_user_next;
  logic beat_last_next;
  logic beat_promised_next;
  logic frame_start_next;

  assign accept = s_axis_tvalid && s_axis_tready;
  assign beat_valid_next = accept || (beat_valid && !consume);
  assign beat_user_next = accept ? s_axis_tuser : beat_user;
  assign beat_last_next = accept ? s_axis_tlast : beat_last;
  assign beat_promised_next = accept && !s_axis_tuser;
  assign frame_start_next = beat_valid_next && beat_user_next && mode_next == MODE_IDLE && !frame_start;

  // Input ready is a register, so it promises that a beat taken on the next
  // edge is consumed on the edge after. The decision looks two edges ahead
  // at the sequencer. On the edge that loads a new frame's settings the old
  // width and height are still visible, so only TLAST ends a line there.
  logic stale;
  logic ahead_short;
  logic ahead_end;
  logic ahead_before_last;
  logic ahead_last_line;
  logic ahead_in_line;
  logic ahead_full_now;
  logic ahead_long;
  logic ahead_open;
  logic ahead_discard;
  logic ahead_promised;
  logic ahead_beat;
  logic ahead_repeat;
  logic ahead_wrap;
  logic after_tlast;
  logic after_full;
  logic after_line_full;
  logic after_long;
  logic blocked;

  // column and line one edge ahead, compared before the issue decision
  logic next_short;
  logic next_end;
  logic next_before_last;
  logic after_next_before_last;
  logic next_last_line;

  assign next_short = column + 12'd1 < width_wide;
  assign next_end = column + 12'd1 == line_end;
  assign next_before_last = column + 12'd1 == width_wide;
  assign after_next_before_last = column + 12'd2 == width_wide;
  assign next_last_line = line + 11'd1 == last_line_index;

  assign stale = frame_start;
  assign ahead_short = stale || wrap || (issue ? next_short : column_short);
  assign ahead_end = !stale && !wrap && (issue ? next_end : column_at_end);
  assign ahead_before_last = !stale && (wrap ? width == 11'd1 : (issue ? after_next_before_last : next_before_last));
  assign ahead_last_line = !stale && (wrap ? next_last_line : last_line);
  assign ahead_in_line = mode_next == MODE_LINE;
  assign ahead_full_now = ahead_in_line && !ahead_short && !line_full_next;
  assign ahead_long = long_line_next || (ahead_full_now && !tlast_seen_next && !completing_next && !discarding_next);
  assign ahead_open = frame_open_next && !(ahead_last_line && (tlast_seen_next || !ahead_short));
  assign ahead_discard = discarding_next || ahead_long || !ahead_open;
  assign ahead_promised = beat_valid_next && beat_promised_next;
  assign ahead_beat = ahead_promised && !ahead_discard;
  assign ahead_repeat = ahead_in_line && (tlast_seen_next || completing_next) && ahead_short;
  assign ahead_wrap = (ahead_in_line || mode_next == MODE_FLUSH) && !ahead_short && ahead_end;

  assign after_tlast = tlast_seen_next || (ahead_beat && beat_last_next);
  assign after_full = !ahead_short || (ahead_before_last && (ahead_beat || ahead_repeat));
  assign after_line_full = line_full_next || ahead_full_now;
  assign after_long = ahead_long && !(ahead_promised && !discarding_next && beat_last_next);

  always_comb begin
    if (frame_start_next) begin
      blocked = beat_last_next;
    end else begin
      blocked = ahead_in_line && !ahead_wrap && frame_open_next && !ahead_last_line && !after_long
                && (after_tlast || (after_full && after_line_full));
    end
  end

  logic [5:0] credit_spare;
  logic       room;
  logic       tready_next;

  assign credit_spare = credit - {5'd0, issue && take};
  assign room = !beat_valid_next || beat_promised_next || frame_start_next;
  assign tready_next = !clear && credit_spare >= 6'd2 && room && !blocked;

  // control registers, ungated
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
      column <= '0;
      lane <= '0;
      word <= '0;
      line <= '0;
      frame_open <= 1'b0;
      tlast_seen <= 1'b0;
      line_full <= 1'b0;
      long_line <= 1'b0;
      completing <= 1'b0;
      discarding <= 1'b0;
      repeating <= 1'b0;
      top_rows <= '0;
      bottom_rows <= '0;
      base <= '0;
      last_buffer <= '0;
      line_starts <= '0;
      line_clock <= '0;
      drain_count <= '0;
      beat_valid <= 1'b0;
      beat_user <= 1'b0;
      beat_last <= 1'b0;
      beat_age <= '0;
      frame_start <= 1'b0;
      credit <= 6'(CREDITS);
      s_axis_tready <= 1'b0;
      column_valid <= 1'b0;
      status_events <= '0;
    end else begin
      mode <= mode_next;
      column <= column_next;
      lane <= lane_next;
      word <= word_next;
      line <= line_next;
      frame_open <= frame_open_next;
      tlast_seen <= tlast_seen_next;
      line_full <= line_full_next;
      long_line <= long_line_next;
      completing <= completing_next;
      discarding <= discarding_next;
      repeating <= repeating_next;
      top_rows <= top_rows_next;
      bottom_rows <= bottom_rows_next;
      base <= base_next;
      last_buffer <= last_buffer_next;
      line_starts <= line_starts_next;
      line_clock <= line_clock_next;
      drain_count <= drain_count_next;
      beat_valid <= beat_valid_next;
      beat_user <= beat_user_next;
      beat_last <= beat_last_next;
      if (accept) begin
        beat_age <= 16'd1;
      end else if (beat_age != 16'hFFFF) begin
        beat_age <= beat_age + 16'd1;
      end
      frame_start <= frame_start_next;
      credit <= credit - {5'd0, issue && take} + {5'd0, output_pop};
      s_axis_tready <= tready_next;
      column_valid <= issue;
      status_events[0] <= repeat_issue && tlast_seen && !repeating;
      status_events[1] <= discard_long;
      status_events[2] <= short_frame;
      status_events[3] <= discard_unframed;
    end
  end

  assign frame_load = frame_start;
  assign line_top_rows = top_rows;
  assign line_bottom_rows = bottom_rows;
  assign line_base = base;
  assign line_last_buffer = last_buffer;

  // input pixel
  logic beat_clk;

  shp_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_pixel <= s_axis_tdata[9:0];
  end

  // column strobe
  logic column_clk;
  logic pixel_clk;

  shp_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_first <= frame_start || column == 12'd0;
    column_flush <= !frame_start && !column_short;
    column_write <= frame_start || beat_issue || repeat_issue;
    column_center <= take;
    column_sol <= take && column == 12'd3;
    column_eol <= take && column_at_end;
    column_sof <= take && column == 12'd3 && line == 11'(HALF);
    column_index <= frame_start ? 12'd0 : column;
    column_lane <= frame_start ? 3'd0 : lane;
    column_word <= frame_start ? 9'd0 : word;
  end

  // Repeat columns leave the pixel register alone, so it holds the last pixel.
  shp_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (frame_start || beat_issue),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    column_pixel <= beat_pixel;
  end

endmodule
