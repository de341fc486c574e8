diff -ruN a/rtl/hoverla_shp.sv b/rtl/hoverla_shp.sv
--- a/rtl/hoverla_shp.sv
+++ b/rtl/hoverla_shp.sv
@@ -110,30 +110,83 @@
 
   // registers
   shp_pkg::shp_settings_t settings;
-  logic       frame_load;
-  logic [3:0] status_events;
+  logic                   frame_load;
+  logic [3:0]             status_events;
+  logic                   memtest_start;
+  logic                   memtest_busy;
+  logic                   memtest_done;
+  logic                   memtest_refused;
+  logic [COARSE_ROWS-2:0] memtest_fail;
 
   shp_regfile #(
     .COARSE_ROWS (COARSE_ROWS)
   ) u_regfile (
-    .cfg_clk       (cfg_clk),
-    .cfg_clear     (cfg_clear),
-    .pix_clk       (pix_clk),
-    .pix_rst_n     (pix_reset_n),
-    .pix_clear     (pix_clear),
-    .scan_en       (scan_en),
-    .write_enable  (write_enable),
-    .write_pulse   (write_pulse),
-    .write_address (write_address),
-    .write_data    (write_data),
-    .write_strobes (write_strobes),
-    .write_error   (write_error),
-    .read_address  (read_address),
-    .read_data     (read_data),
-    .read_error    (read_error),
-    .frame_load    (frame_load),
-    .status_events (status_events),
-    .settings      (settings)
+    .cfg_clk         (cfg_clk),
+    .cfg_clear       (cfg_clear),
+    .pix_clk         (pix_clk),
+    .pix_rst_n       (pix_reset_n),
+    .pix_clear       (pix_clear),
+    .scan_en         (scan_en),
+    .write_enable    (write_enable),
+    .write_pulse     (write_pulse),
+    .write_address   (write_address),
+    .write_data      (write_data),
+    .write_strobes   (write_strobes),
+    .write_error     (write_error),
+    .read_address    (read_address),
+    .read_data       (read_data),
+    .read_error      (read_error),
+    .frame_load      (frame_load),
+    .status_events   (status_events),
+    .settings        (settings),
+    .memtest_start   (memtest_start),
+    .memtest_busy    (memtest_busy),
+    .memtest_done    (memtest_done),
+    .memtest_refused (memtest_refused),
+    .memtest_fail    (memtest_fail)
+  );
+
+  // memory self-test
+  logic                   stream_quiet;
+  logic                   memtest_hold;
+  logic                   bist_enable;
+  logic                   bist_memory_enable;
+  logic                   bist_write;
+  logic                   bist_read;
+  logic [8:0]             bist_address;
+  logic                   bist_data_even;
+  logic                   bist_data_odd;
+  logic                   bist_mask_even;
+  logic                   bist_mask_odd;
+  logic                   bist_expect_even;
+  logic                   bist_expect_odd;
+  logic [COARSE_ROWS-2:0] bist_mismatch;
+
+  shp_memory_test #(
+    .COARSE_ROWS (COARSE_ROWS)
+  ) u_memory_test (
+    .clk                (pix_clk),
+    .clear              (pix_clear),
+    .scan_en            (scan_en),
+    .start              (memtest_start),
+    .quiet              (stream_quiet),
+    .hold               (memtest_hold),
+    .busy               (memtest_busy),
+    .done               (memtest_done),
+    .refused            (memtest_refused),
+    .fail               (memtest_fail),
+    .bist_enable        (bist_enable),
+    .bist_memory_enable (bist_memory_enable),
+    .bist_write         (bist_write),
+    .bist_read          (bist_read),
+    .bist_address       (bist_address),
+    .bist_data_even     (bist_data_even),
+    .bist_data_odd      (bist_data_odd),
+    .bist_mask_even     (bist_mask_even),
+    .bist_mask_odd      (bist_mask_odd),
+    .bist_expect_even   (bist_expect_even),
+    .bist_expect_odd    (bist_expect_odd),
+    .bist_mismatch      (bist_mismatch)
   );
 
   // input stage and window
@@ -149,27 +202,41 @@
   shp_front #(
     .COARSE_ROWS (COARSE_ROWS)
   ) u_front (
-    .clk           (pix_clk),
-    .rst_n         (pix_reset_n),
-    .clear         (pix_clear),
-    .scan_en       (scan_en),
-    .s_axis_tdata  (s_axis_tdata),
-    .s_axis_tvalid (s_axis_tvalid),
-    .s_axis_tready (s_axis_tready),
-    .s_axis_tuser  (s_axis_tuser),
-    .s_axis_tlast  (s_axis_tlast),
-    .width         (settings.width),
-    .height        (settings.height),
-    .output_pop    (output_pop),
-    .frame_load    (frame_load),
-    .status_events (status_events),
-    .window_valid  (window_valid),
-    .window_first  (window_first),
-    .center_valid  (center_valid),
-    .center_sol    (center_sol),
-    .center_eol    (center_eol),
-    .center_sof    (center_sof),
-    .window        (window)
+    .clk                (pix_clk),
+    .rst_n              (pix_reset_n),
+    .clear              (pix_clear),
+    .scan_en            (scan_en),
+    .s_axis_tdata       (s_axis_tdata),
+    .s_axis_tvalid      (s_axis_tvalid),
+    .s_axis_tready      (s_axis_tready),
+    .s_axis_tuser       (s_axis_tuser),
+    .s_axis_tlast       (s_axis_tlast),
+    .width              (settings.width),
+    .height             (settings.height),
+    .output_pop         (output_pop),
+    .frame_load         (frame_load),
+    .status_events      (status_events),
+    .window_valid       (window_valid),
+    .window_first       (window_first),
+    .center_valid       (center_valid),
+    .center_sol         (center_sol),
+    .center_eol         (center_eol),
+    .center_sof         (center_sof),
+    .window             (window),
+    .quiet              (stream_quiet),
+    .memtest_hold       (memtest_hold),
+    .bist_enable        (bist_enable),
+    .bist_memory_enable (bist_memory_enable),
+    .bist_write         (bist_write),
+    .bist_read          (bist_read),
+    .bist_address       (bist_address),
+    .bist_data_even     (bist_data_even),
+    .bist_data_odd      (bist_data_odd),
+    .bist_mask_even     (bist_mask_even),
+    .bist_mask_odd      (bist_mask_odd),
+    .bist_expect_even   (bist_expect_even),
+    .bist_expect_odd    (bist_expect_odd),
+    .bist_mismatch      (bist_mismatch)
   );
 
   // sharpening datapath
diff -ruN a/rtl/shp_front.sv b/rtl/shp_front.sv
--- a/rtl/shp_front.sv
+++ b/rtl/shp_front.sv
@@ -21,7 +21,22 @@
   output logic                             center_sol,
   output logic                             center_eol,
   output logic                             center_sof,
-  output logic [COARSE_ROWS-1:0][6:0][9:0] window
+  output logic [COARSE_ROWS-1:0][6:0][9:0] window,
+
+  output logic                             quiet,
+  input  logic                             memtest_hold,
+  input  logic                             bist_enable,
+  input  logic                             bist_memory_enable,
+  input  logic                             bist_write,
+  input  logic                             bist_read,
+  input  logic [8:0]                       bist_address,
+  input  logic                             bist_data_even,
+  input  logic                             bist_data_odd,
+  input  logic                             bist_mask_even,
+  input  logic                             bist_mask_odd,
+  input  logic                             bist_expect_even,
+  input  logic                             bist_expect_odd,
+  output logic [COARSE_ROWS-2:0]           bist_mismatch
 );
 
   localparam int BUFFERS = COARSE_ROWS - 1;
@@ -82,7 +97,9 @@
     .line_base        (line_base),
     .line_last_buffer (line_last_buffer),
     .prefetch         (prefetch),
-    .prefetch_word    (prefetch_word)
+    .prefetch_word    (prefetch_word),
+    .quiet            (quiet),
+    .memtest_hold     (memtest_hold)
   );
 
   // line buffers
@@ -91,20 +108,32 @@
   shp_linebuf #(
     .COARSE_ROWS (COARSE_ROWS)
   ) u_linebuf (
-    .clk           (clk),
-    .rst_n         (rst_n),
-    .scan_en       (scan_en),
-    .width         (width),
-    .prefetch      (prefetch),
-    .prefetch_word (prefetch_word),
-    .column_valid  (column_valid),
-    .column_write  (column_write),
-    .column_index  (column_index),
-    .column_lane   (column_lane),
-    .column_word   (column_word),
-    .column_pixel  (column_pixel),
-    .line_base     (line_base),
-    .line_words    (line_words)
+    .clk                (clk),
+    .rst_n              (rst_n),
+    .scan_en            (scan_en),
+    .width              (width),
+    .prefetch           (prefetch),
+    .prefetch_word      (prefetch_word),
+    .column_valid       (column_valid),
+    .column_write       (column_write),
+    .column_index       (column_index),
+    .column_lane        (column_lane),
+    .column_word        (column_word),
+    .column_pixel       (column_pixel),
+    .line_base          (line_base),
+    .line_words         (line_words),
+    .bist_enable        (bist_enable),
+    .bist_memory_enable (bist_memory_enable),
+    .bist_write         (bist_write),
+    .bist_read          (bist_read),
+    .bist_address       (bist_address),
+    .bist_data_even     (bist_data_even),
+    .bist_data_odd      (bist_data_odd),
+    .bist_mask_even     (bist_mask_even),
+    .bist_mask_odd      (bist_mask_odd),
+    .bist_expect_even   (bist_expect_even),
+    .bist_expect_odd    (bist_expect_odd),
+    .bist_mismatch      (bist_mismatch)
   );
 
   // window
diff -ruN a/rtl/shp_linebuf.sv b/rtl/shp_linebuf.sv
--- a/rtl/shp_linebuf.sv
+++ b/rtl/shp_linebuf.sv
@@ -19,7 +19,20 @@
   input  logic [9:0]                   column_pixel,
   input  logic [BUFFER_BITS-1:0]       line_base,
 
-  output logic [BUFFERS-1:0][59:0]     line_words
+  output logic [BUFFERS-1:0][59:0]     line_words,
+
+  input  logic                         bist_enable,
+  input  logic                         bist_memory_enable,
+  input  logic                         bist_write,
+  input  logic                         bist_read,
+  input  logic [8:0]                   bist_address,
+  input  logic                         bist_data_even,
+  input  logic                         bist_data_odd,
+  input  logic                         bist_mask_even,
+  input  logic                         bist_mask_odd,
+  input  logic                         bist_expect_even,
+  input  logic                         bist_expect_odd,
+  output logic [BUFFERS-1:0]           bist_mismatch
 );
 
   // A word is written once its sixth pixel, or the last pixel of the line,
@@ -86,14 +99,26 @@
   // buffers
   for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_buffer
     shp_sram u_sram (
-      .clk        (clk),
-      .rst_n      (rst_n),
-      .scan_en    (scan_en),
-      .read       (read_command[buffer]),
-      .write      (write_command[buffer]),
-      .address    (address),
-      .write_data (write_pixels),
-      .read_data  (line_words[buffer])
+      .clk                (clk),
+      .rst_n              (rst_n),
+      .scan_en            (scan_en),
+      .read               (read_command[buffer]),
+      .write              (write_command[buffer]),
+      .address            (address),
+      .write_data         (write_pixels),
+      .read_data          (line_words[buffer]),
+      .bist_enable        (bist_enable),
+      .bist_memory_enable (bist_memory_enable),
+      .bist_write         (bist_write),
+      .bist_read          (bist_read),
+      .bist_address       (bist_address),
+      .bist_data_even     (bist_data_even),
+      .bist_data_odd      (bist_data_odd),
+      .bist_mask_even     (bist_mask_even),
+      .bist_mask_odd      (bist_mask_odd),
+      .bist_expect_even   (bist_expect_even),
+      .bist_expect_odd    (bist_expect_odd),
+      .bist_mismatch      (bist_mismatch[buffer])
     );
   end
 
diff -ruN a/rtl/shp_memory_test.sv b/rtl/shp_memory_test.sv
--- /dev/null
+++ b/rtl/shp_memory_test.sv
@@ -0,0 +1,214 @@
+module shp_memory_test #(
+  parameter  int COARSE_ROWS = 5,
+  localparam int BUFFERS = COARSE_ROWS - 1
+) (
+  input  logic               clk,
+  input  logic               clear,
+  input  logic               scan_en,
+
+  input  logic               start,
+  input  logic               quiet,
+  output logic               hold,
+  output logic               busy,
+  output logic               done,
+  output logic               refused,
+  output logic [BUFFERS-1:0] fail,
+
+  output logic               bist_enable,
+  output logic               bist_memory_enable,
+  output logic               bist_write,
+  output logic               bist_read,
+  output logic [8:0]         bist_address,
+  output logic               bist_data_even,
+  output logic               bist_data_odd,
+  output logic               bist_mask_even,
+  output logic               bist_mask_odd,
+  output logic               bist_expect_even,
+  output logic               bist_expect_odd,
+  input  logic [BUFFERS-1:0] bist_mismatch
+);
+
+  // march elements
+  typedef enum logic [2:0] {
+    ELEMENT_W0,
+    ELEMENT_UP_R0_W1,
+    ELEMENT_UP_R1_W0,
+    ELEMENT_DOWN_R0_W1,
+    ELEMENT_DOWN_R1_W0,
+    ELEMENT_R0,
+    ELEMENT_MASK,
+    ELEMENT_END
+  } element_t;
+
+  function automatic logic descending(element_t step);
+    return step == ELEMENT_DOWN_R0_W1 || step == ELEMENT_DOWN_R1_W0;
+  endfunction
+
+  element_t   element;
+  logic       phase;
+  logic       background;
+  logic [8:0] address;
+
+  // operation decode
+  logic pair;
+  logic write;
+  logic value;
+
+  always_comb begin
+    pair = 1'b1;
+    write = phase;
+    case (element)
+      ELEMENT_W0: begin
+        pair = 1'b0;
+        write = 1'b1;
+        value = 1'b0;
+      end
+      ELEMENT_UP_R0_W1, ELEMENT_DOWN_R0_W1: begin
+        value = phase;
+      end
+      ELEMENT_UP_R1_W0, ELEMENT_DOWN_R1_W0: begin
+        value = !phase;
+      end
+      ELEMENT_MASK: begin
+        write = !phase;
+        value = 1'b1;
+      end
+      default: begin
+        pair = 1'b0;
+        write = 1'b0;
+        value = 1'b0;
+      end
+    endcase
+  end
+
+  // even and odd bit data
+  logic pattern_even;
+  logic pattern_odd;
+
+  assign pattern_even = value ^ (background && address[0]);
+  assign pattern_odd = value ^ (background && !address[0]);
+
+  // The mask pass writes the checkerboard's 1 through a mask of the same
+  // pattern, so a masked bit that is written anyway turns from 1 to 0.
+  assign bist_write = write;
+  assign bist_read = !write;
+  assign bist_address = address;
+  assign bist_data_even = pattern_even;
+  assign bist_data_odd = pattern_odd;
+  assign bist_mask_even = element != ELEMENT_MASK || pattern_even;
+  assign bist_mask_odd = element != ELEMENT_MASK || pattern_odd;
+
+  // next operation
+  element_t   element_next;
+  logic       background_next;
+  logic [8:0] address_next;
+
+  always_comb begin
+    element_next = element;
+    background_next = background;
+    address_next = descending(element) ? address - 9'd1 : address + 9'd1;
+    if (pair && !phase) begin
+      address_next = address;
+    end else if (address == (descending(element) ? 9'd0 : 9'd511)) begin
+      case (element)
+        ELEMENT_R0: begin
+          element_next = background ? ELEMENT_MASK : ELEMENT_W0;
+          background_next = 1'b1;
+        end
+        ELEMENT_MASK: begin
+          element_next = ELEMENT_END;
+        end
+        default: begin
+          element_next = element_t'(element + 3'd1);
+        end
+      endcase
+      address_next = descending(element_next) ? 9'd511 : 9'd0;
+    end
+  end
+
+  // start
+  logic accept;
+  logic finish;
+
+  assign accept = start && !busy && !clear && quiet;
+  assign finish = busy && !bist_enable && element == ELEMENT_END;
+  assign hold = busy || accept;
+
+  // The gate also opens for the pixel clear, so a reset after a test still
+  // clears the status.
+  logic engine_clk;
+
+  shp_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (busy || start || clear),
+    .test_enable (scan_en),
+    .gated_clk   (engine_clk)
+  );
+
+  // expected data, two edges behind the operation
+  logic compare_valid;
+  logic read_issued;
+  logic read_even;
+  logic read_odd;
+
+  always_ff @(posedge engine_clk) begin
+    read_issued <= !clear && bist_memory_enable && !write;
+    read_even <= element == ELEMENT_MASK || pattern_even;
+    read_odd <= element == ELEMENT_MASK || pattern_odd;
+    compare_valid <= !clear && read_issued;
+    bist_expect_even <= read_even;
+    bist_expect_odd <= read_odd;
+  end
+
+  // status
+  always_ff @(posedge engine_clk) begin
+    if (clear || accept) begin
+      busy <= accept;
+      done <= 1'b0;
+      refused <= 1'b0;
+      fail <= '0;
+    end else begin
+      if (start) begin
+        refused <= 1'b1;
+      end
+      if (finish) begin
+        busy <= 1'b0;
+        done <= 1'b1;
+      end
+      fail <= fail | ({BUFFERS{compare_valid}} & bist_mismatch);
+    end
+  end
+
+  // A_BIST_EN changes only with A_BIST_MEN low on both sides, because the
+  // macro has no timing arc on it. The pixel clear lasts at least two edges,
+  // long enough for the same exit.
+  always_ff @(posedge engine_clk) begin
+    if (clear) begin
+      bist_enable <= bist_enable && bist_memory_enable;
+      bist_memory_enable <= 1'b0;
+    end else if (bist_memory_enable) begin
+      bist_memory_enable <= element_next != ELEMENT_END;
+    end else if (bist_enable) begin
+      bist_enable <= element != ELEMENT_END;
+      bist_memory_enable <= element != ELEMENT_END;
+    end else begin
+      bist_enable <= busy && element != ELEMENT_END;
+    end
+  end
+
+  // operation
+  always_ff @(posedge engine_clk) begin
+    if (accept) begin
+      element <= ELEMENT_W0;
+      phase <= 1'b0;
+      background <= 1'b0;
+      address <= '0;
+    end else if (bist_memory_enable) begin
+      element <= element_next;
+      phase <= pair && !phase;
+      background <= background_next;
+      address <= address_next;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/shp_regfile.sv b/rtl/shp_regfile.sv
--- a/rtl/shp_regfile.sv
+++ b/rtl/shp_regfile.sv
@@ -20,7 +20,13 @@
 
   input  logic                   frame_load,
   input  logic [3:0]             status_events,
-  output shp_pkg::shp_settings_t settings
+  output shp_pkg::shp_settings_t settings,
+
+  output logic                   memtest_start,
+  input  logic                   memtest_busy,
+  input  logic                   memtest_done,
+  input  logic                   memtest_refused,
+  input  logic [COARSE_ROWS-2:0] memtest_fail
 );
 
   // register words
@@ -46,8 +52,9 @@
   localparam logic [11:0] ID_OFFSET = 12'h000;
   localparam logic [11:0] STATUS_OFFSET = 12'h008;
   localparam logic [11:0] LATENCY_OFFSET = 12'h00C;
+  localparam logic [11:0] MEMTEST_OFFSET = 12'h060;
 
-  localparam logic [31:0] ID_VALUE = {16'h5348, 8'h01, 8'(COARSE_ROWS)};
+  localparam logic [31:0] ID_VALUE = {16'h5348, 8'h02, 8'(COARSE_ROWS)};
   localparam int LATENCY_CLOCKS = shp_pkg::FRONT_LATENCY + shp_pkg::SHARPEN_LATENCY + shp_pkg::OUTPUT_LATENCY;
   localparam int LATENCY_LINES = (COARSE_ROWS - 1) / 2;
   localparam logic [31:0] LATENCY_VALUE = {12'h000, 4'(LATENCY_LINES), 16'(LATENCY_CLOCKS)};
@@ -128,7 +135,8 @@
     logic found;
     found = address == ID_OFFSET[11:2]
          || address == STATUS_OFFSET[11:2]
-         || address == LATENCY_OFFSET[11:2];
+         || address == LATENCY_OFFSET[11:2]
+         || address == MEMTEST_OFFSET[11:2];
     for (int index = 0; index < WORDS; index++) begin
       if (word_mask(index) != '0 && {address, 2'b00} == word_offset(index)) begin
         found = 1'b1;
@@ -266,6 +274,12 @@
     if (read_address == LATENCY_OFFSET[11:2]) begin
       read_data = LATENCY_VALUE;
     end
+    if (read_address == MEMTEST_OFFSET[11:2]) begin
+      read_data[0] = memtest_busy;
+      read_data[1] = memtest_done;
+      read_data[2] = memtest_refused;
+      read_data[8 +: COARSE_ROWS - 1] = memtest_fail;
+    end
     for (int index = 0; index < WORDS; index++) begin
       if (word_mask(index) != '0 && {read_address, 2'b00} == word_offset(index)) begin
         read_data = shadow[index];
@@ -295,6 +309,9 @@
     end
   end
 
+  // memory self-test command
+  assign memtest_start = pulse_rise && write_address == MEMTEST_OFFSET[11:2] && write_strobes[0] && write_data[0];
+
   // sticky status, a new event wins over its clear
   always_ff @(posedge pix_clk) begin
     status <= pix_clear ? '0 : (status & ~status_clear) | status_events;
diff -ruN a/rtl/shp_sram.sv b/rtl/shp_sram.sv
--- a/rtl/shp_sram.sv
+++ b/rtl/shp_sram.sv
@@ -6,14 +6,29 @@
   input  logic        write,
   input  logic [8:0]  address,
   input  logic [59:0] write_data,
-  output logic [59:0] read_data
+  output logic [59:0] read_data,
+
+  input  logic        bist_enable,
+  input  logic        bist_memory_enable,
+  input  logic        bist_write,
+  input  logic        bist_read,
+  input  logic [8:0]  bist_address,
+  input  logic        bist_data_even,
+  input  logic        bist_data_odd,
+  input  logic        bist_mask_even,
+  input  logic        bist_mask_odd,
+  input  logic        bist_expect_even,
+  input  logic        bist_expect_odd,
+  output logic        bist_mismatch
 );
 
   logic [63:0] macro_data;
 
+  // Both enables are held low while scan_en is high, so a shift never
+  // writes the array. A_BIST_CLK shares the A_CLK net.
   RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (read || write),
+    .A_MEN       ((read || write) && !scan_en),
     .A_WEN       (write),
     .A_REN       (read),
     .A_ADDR      (address),
@@ -21,14 +36,14 @@
     .A_DLY       (1'b1),
     .A_DOUT      (macro_data),
     .A_BM        ({64{1'b1}}),
-    .A_BIST_CLK  (1'b0),
-    .A_BIST_EN   (1'b0),
-    .A_BIST_MEN  (1'b0),
-    .A_BIST_WEN  (1'b0),
-    .A_BIST_REN  (1'b0),
-    .A_BIST_ADDR (9'd0),
-    .A_BIST_DIN  (64'd0),
-    .A_BIST_BM   (64'd0)
+    .A_BIST_CLK  (clk),
+    .A_BIST_EN   (bist_enable),
+    .A_BIST_MEN  (bist_memory_enable && !scan_en),
+    .A_BIST_WEN  (bist_write),
+    .A_BIST_REN  (bist_read),
+    .A_BIST_ADDR (bist_address),
+    .A_BIST_DIN  ({32{bist_data_odd, bist_data_even}}),
+    .A_BIST_BM   ({32{bist_mask_odd, bist_mask_even}})
   );
 
   // read data register
@@ -41,7 +56,7 @@
     if (!rst_n) begin
       read_pending <= 1'b0;
     end else begin
-      read_pending <= read;
+      read_pending <= read || (bist_memory_enable && bist_read);
     end
   end
 
@@ -56,4 +71,15 @@
     read_data <= macro_data[59:0];
   end
 
+  // Bits 63:60 hold no pixel data. They get registers of their own beside
+  // the macro only so that the self-test can check them.
+  logic [3:0] spare_data;
+
+  always_ff @(posedge read_clk) begin
+    spare_data <= macro_data[63:60];
+  end
+
+  // self-test compare
+  assign bist_mismatch = {spare_data, read_data} != {32{bist_expect_odd, bist_expect_even}};
+
 endmodule
diff -ruN a/rtl/shp_stream_in.sv b/rtl/shp_stream_in.sv
--- a/rtl/shp_stream_in.sv
+++ b/rtl/shp_stream_in.sv
@@ -39,7 +39,10 @@
   output logic [BUFFER_BITS-1:0]       line_last_buffer,
 
   output logic                         prefetch,
-  output logic [8:0]                   prefetch_word
+  output logic [8:0]                   prefetch_word,
+
+  output logic                         quiet,
+  input  logic                         memtest_hold
 );
 
   localparam int BUFFERS = COARSE_ROWS - 1;
@@ -76,6 +79,7 @@
   logic [BUFFER_BITS-1:0] last_buffer;
   logic [1:0]             line_starts;
   logic [15:0]            line_clock;
+  logic                   start_pending;
   logic [15:0]            line_period;
   logic [15:0]            beat_age;
   logic [DRAIN_BITS-1:0]  drain_count;
@@ -104,6 +108,7 @@
   logic [BUFFER_BITS-1:0] last_buffer_next;
   logic [1:0]             line_starts_next;
   logic [15:0]            line_clock_next;
+  logic                   start_pending_next;
   logic [DRAIN_BITS-1:0]  drain_count_next;
 
   // geometry
@@ -278,10 +283,10 @@
       line_starts_next = line_starts[1] ? line_starts : line_starts + 2'd1;
     end
 
+    // A discard after a SHORT_FRAME lasts until the next frame starts.
     if (mode == MODE_DRAIN) begin
       if (drain_count == '0) begin
         mode_next = MODE_IDLE;
-        discarding_next = 1'b0;
       end else begin
         drain_count_next = drain_count - 1'b1;
       end
@@ -307,11 +312,19 @@
     end
   end
 
-  // The clock counts from the last accepted line start. A beat that waited
-  // in the input register carries its age, so the period is measured between
-  // acceptances and not between issues.
+  // The clock counts from the last line start. A beat that waited in the
+  // input register carries its age, so the period is measured between
+  // acceptances and not between issues. The first line of a frame starts at
+  // the first edge, from the frame's start on, after which s_axis_tready is
+  // high: the edge that accepted its first beat when the frame starts at once,
+  // or the edge at which the ready returns after that beat waited, so that a
+  // wait for the previous frame's drain is not counted into the period.
+  assign start_pending_next = (frame_start || start_pending) && !s_axis_tready;
+
   always_comb begin
-    if (frame_start || line_begins) begin
+    if ((frame_start || start_pending) && s_axis_tready) begin
+      line_clock_next = 16'd1;
+    end else if (line_begins) begin
       line_clock_next = beat_age;
     end else if (fill_issue && column == 12'd0) begin
       line_clock_next = 16'd1;
@@ -423,7 +436,10 @@
 
   assign credit_spare = credit - {5'd0, issue && take};
   assign room = !beat_valid_next || beat_promised_next || frame_start_next;
-  assign tready_next = !clear && credit_spare >= 6'd2 && room && !blocked;
+  assign tready_next = !clear && credit_spare >= 6'd2 && room && !blocked && !memtest_hold;
+
+  // no frame, no pixel in flight and no beat held or arriving
+  assign quiet = mode == MODE_IDLE && credit == 6'(CREDITS) && !beat_valid && !frame_start && !accept;
 
   // control registers, ungated
   always_ff @(posedge clk or negedge rst_n) begin
@@ -446,6 +462,7 @@
       last_buffer <= '0;
       line_starts <= '0;
       line_clock <= '0;
+      start_pending <= 1'b0;
       drain_count <= '0;
       beat_valid <= 1'b0;
       beat_user <= 1'b0;
@@ -475,6 +492,7 @@
       last_buffer <= last_buffer_next;
       line_starts <= line_starts_next;
       line_clock <= line_clock_next;
+      start_pending <= start_pending_next;
       drain_count <= drain_count_next;
       beat_valid <= beat_valid_next;
       beat_user <= beat_user_next;
@@ -488,7 +506,11 @@
       credit <= credit - {5'd0, issue && take} + {5'd0, output_pop};
       s_axis_tready <= tready_next;
       column_valid <= issue;
-      status_events[0] <= repeat_issue && tlast_seen && !repeating;
+      // SHORT_LINE when the TLAST beat is issued, or for TLAST on the first
+      // beat of a frame, whose width is known only once the frame has loaded,
+      // with the first repeat column, which follows at once
+      status_events[0] <= (beat_issue && beat_last && next_short)
+                          || (repeat_issue && tlast_seen && !repeating && line == 11'd0 && column == 12'd1);
       status_events[1] <= discard_long;
       status_events[2] <= short_frame;
       status_events[3] <= discard_unframed;
