diff -ruN a/tb/hoverla_shp_tb.sv b/tb/hoverla_shp_tb.sv
--- a/tb/hoverla_shp_tb.sv
+++ b/tb/hoverla_shp_tb.sv
@@ -27,6 +27,7 @@
   localparam logic [11:0] AddrSpacing = 12'h04C;
   localparam logic [11:0] AddrSmooth = 12'h050;
   localparam logic [11:0] AddrMargin = 12'h054;
+  localparam logic [11:0] AddrMemoryTest = 12'h060;
   localparam logic [11:0] AddrKnots = 12'h100;
 
   localparam logic [1:0] Okay = 2'b00;
@@ -37,6 +38,14 @@
   localparam logic [31:0] ShortFrame = 32'h4;
   localparam logic [31:0] Unframed = 32'h8;
 
+  localparam logic [31:0] TestBusy = 32'h1;
+  localparam logic [31:0] TestDone = 32'h2;
+  localparam logic [31:0] TestRefused = 32'h4;
+  localparam int TestCycles = 11268;
+  localparam int TestEnableCycles = 11266;
+  localparam int TestReads = 5632;
+  localparam int TestWrites = 5632;
+
   localparam int SourceHold = 0;
   localparam int SourceSensor = 1;
   localparam int SourceDrop = 2;
@@ -44,6 +53,7 @@
   localparam int SinkReady = 0;
   localparam int SinkRandom = 1;
   localparam int SinkStalls = 2;
+  localparam int SinkHold = 3;
 
   localparam int ExpectNone = 0;
   localparam int ExpectData = 1;
@@ -116,6 +126,7 @@
 
   // register model
   int          coarse_rows = 7;
+  int          buffers = 6;
   int          latency_clocks = 0;
   int          latency_lines = 0;
   logic [31:0] shadow [1024];
@@ -339,7 +350,7 @@
   function automatic bit map_mapped(logic [11:0] address, bit writable);
     logic [11:0] word;
     word = {address[11:2], 2'b00};
-    return writable || word == AddrId || word == AddrStatus || word == AddrLatency;
+    return writable || word == AddrId || word == AddrStatus || word == AddrLatency || word == AddrMemoryTest;
   endfunction
 
   function automatic logic [31:0] knot_default(logic [11:0] word);
@@ -354,7 +365,7 @@
     logic [11:0] word;
     word = {address[11:2], 2'b00};
     case (word)
-      AddrId: return {16'h5348, 8'h01, 8'(coarse_rows)};
+      AddrId: return {16'h5348, 8'h02, 8'(coarse_rows)};
       AddrWidth: return 32'd1920;
       AddrHeight: return 32'd1200;
       AddrFineV: return 32'h0000_1020;
@@ -828,8 +839,9 @@
     logic [31:0] value;
     register_read(AddrId, value);
     coarse_rows = value[7:0];
-    if (value[31:8] !== 24'h5348_01 || !(coarse_rows inside {5, 7, 9}))
-      fail($sformatf("ID reads 0x%08h, expected 0x534801 with COARSE_ROWS 5, 7 or 9", value));
+    if (value[31:8] !== 24'h5348_02 || !(coarse_rows inside {5, 7, 9}))
+      fail($sformatf("ID reads 0x%08h, expected 0x534802 with COARSE_ROWS 5, 7 or 9", value));
+    buffers = coarse_rows - 1;
     register_read(AddrLatency, value);
     latency_clocks = value[15:0];
     latency_lines = value[19:16];
@@ -1215,6 +1227,8 @@
         return 1;
       SinkRandom:
         return random_below(100) < 65;
+      SinkHold:
+        return 0;
       default: begin
         if (sink_phase_left == 0) begin
           sink_phase = (sink_phase + 1) % 3;
@@ -1416,6 +1430,642 @@
     run_checked(name);
   endtask
 
+  // memory self-test
+  typedef struct {
+    longint edge_index;
+    bit     level;
+  } tready_change_t;
+
+  tready_change_t tready_changes [$];
+  bit     tready_watch = 0;
+  bit     tready_before = 0;
+  bit     tready_high_at_start = 0;
+  int     test_starts = 0;
+  longint test_start_edge = 0;
+  longint test_tready_rise = 0;
+  longint poll_edges [$];
+  logic [31:0] poll_values [$];
+  longint aimed_edge = 0;
+  logic [31:0] aimed_value = 0;
+
+  always @(negedge pix_clk) begin
+    bit level;
+    level = s_axis_tready === 1'b1;
+    if (tready_watch && level != tready_before)
+      tready_changes.push_back('{edge_index: cycle, level: level});
+    tready_before = level;
+  end
+
+  function automatic longint edge_at(real time_ns);
+    return longint'((time_ns - period_ns / 2.0) / period_ns) + 1;
+  endfunction
+
+  function automatic logic [31:0] test_status(logic [31:0] flags, logic [3:0] failed);
+    return flags | {20'h0, failed, 8'h00};
+  endfunction
+
+  function automatic logic [3:0] faulty_buffers();
+    logic [3:0] failed;
+    failed = 0;
+    for (int buffer = 0; buffer < buffers && buffer < 4; buffer++)
+      if (shp_sram_faults::kind[buffer] != shp_sram_faults::NoFault)
+        failed[buffer] = 1;
+    return failed;
+  endfunction
+
+  function automatic string fault_list();
+    string text;
+    text = "";
+    for (int buffer = 0; buffer < buffers; buffer++)
+      if (shp_sram_faults::kind[buffer] == shp_sram_faults::AddressPair)
+        text = {text, $sformatf(", buffer %0d: word %0d also at address %0d", buffer, shp_sram_faults::address[buffer],
+                                shp_sram_faults::second_address[buffer])};
+      else if (shp_sram_faults::kind[buffer] != shp_sram_faults::NoFault)
+        text = {text, $sformatf(", buffer %0d: %s at word %0d bit %0d", buffer,
+                                shp_sram_faults::fault_name(shp_sram_faults::kind[buffer]), shp_sram_faults::address[buffer],
+                                shp_sram_faults::bit_index[buffer])};
+    return text;
+  endfunction
+
+  function automatic void models_present();
+    for (int buffer = 0; buffer < shp_sram_faults::Buffers; buffer++)
+      if (shp_sram_faults::present[buffer] != (buffer < buffers))
+        fail($sformatf("the memory model of line buffer %0d is %s, and the design has %0d line buffers", buffer,
+                       shp_sram_faults::present[buffer] ? "present" : "missing", buffers));
+  endfunction
+
+  function automatic void models_quiet(string what);
+    for (int buffer = 0; buffer < buffers; buffer++)
+      if (shp_sram_faults::enable_changes[buffer] != 0 || shp_sram_faults::enable_cycles[buffer] != 0)
+        fail($sformatf("%s: A_BIST_EN of line buffer %0d changed %0d times and was high for %0d clocks, expected never",
+                       what, buffer, shp_sram_faults::enable_changes[buffer], shp_sram_faults::enable_cycles[buffer]));
+  endfunction
+
+  task automatic memory_read(output logic [31:0] value, output longint accepted);
+    bit ok;
+    logic [1:0] response;
+    longint responded;
+    for (int attempt = 0; attempt < 3; attempt++) begin
+      axil_read(AddrMemoryTest, 0, 0, ok, value, response, accepted, responded);
+      if (ok)
+        break;
+    end
+    if (!ok || response !== Okay)
+      fail($sformatf("read of MEMTEST: completed %b, RRESP %b", ok, response));
+    if (value[31:12] != 0 || value[7:3] != 0 || (value[11:8] >> buffers) != 0)
+      fail($sformatf("MEMTEST reads 0x%08h, with bits set outside BUSY, DONE, REFUSED and the FAIL bits of %0d line buffers",
+                     value, buffers));
+    if (value[0] && value[1])
+      fail($sformatf("MEMTEST reads 0x%08h, BUSY and DONE together", value));
+  endtask
+
+  task automatic memory_expect(logic [31:0] expected, string what);
+    logic [31:0] value;
+    longint accepted;
+    memory_read(value, accepted);
+    if (value !== expected)
+      fail($sformatf("MEMTEST %s: reads 0x%08h, expected 0x%08h", what, value, expected));
+  endtask
+
+  task automatic memory_start(logic [31:0] data = 32'h1, logic [3:0] strobes = 4'h1);
+    test_starts++;
+    register_set(AddrMemoryTest, data, strobes);
+  endtask
+
+  function automatic void memory_watch();
+    shp_sram_faults::clear_counts();
+    tready_changes.delete();
+    poll_edges.delete();
+    poll_values.delete();
+    tready_watch = 1;
+    tready_high_at_start = s_axis_tready === 1'b1;
+  endfunction
+
+  // a START that must be accepted, and the first read after its response
+  task automatic memory_begin(string what, logic [31:0] data = 32'h1, logic [3:0] strobes = 4'h1);
+    memory_watch();
+    memory_start(data, strobes);
+    memory_expect(TestBusy, $sformatf("(%s) after the START response", what));
+  endtask
+
+  // Poll until DONE and check every read. With aim set, one read is placed
+  // so that its handshake falls on the cfg_clk edge next to DONE on that
+  // side. DONE is known from the edge at which s_axis_tready fell, so this
+  // needs a test started from idle.
+  task automatic memory_finish(logic [3:0] failed, bit refused, string what, int aim = 0);
+    logic [31:0] value;
+    logic [31:0] expected;
+    longint accepted;
+    longint offered;
+    longint begun;
+    longint done_edge;
+    longint target;
+    longint read_latency;
+    begun = cycle;
+    done_edge = 0;
+    read_latency = -1;
+    aimed_edge = 0;
+    forever begin
+      if (aim != 0 && done_edge == 0 && tready_high_at_start)
+        foreach (tready_changes[index])
+          if (!tready_changes[index].level && done_edge == 0)
+            done_edge = tready_changes[index].edge_index + TestCycles;
+      pix_wait(1);
+      while (cfg_clk)
+        pix_wait(1);
+      if (aim != 0 && done_edge != 0 && read_latency >= 0 && aimed_edge == 0 && cycle + 1 + read_latency >= done_edge - 40) begin
+        target = done_edge + aim;
+        if ((target - cycle - 1 - read_latency) % 2 != 0)
+          target += aim < 0 ? -1 : 1;
+        while (cycle + 1 + read_latency < target)
+          pix_wait(2);
+        offered = cycle;
+        memory_read(value, accepted);
+        aimed_edge = accepted;
+        aimed_value = value;
+        report($sformatf("CHECK MEMTEST read (%s) accepted at edge %0d, %0d from DONE: 0x%08h", what, accepted,
+                         accepted - done_edge, value));
+      end else begin
+        offered = cycle;
+        memory_read(value, accepted);
+      end
+      read_latency = accepted - offered - 1;
+      poll_edges.push_back(accepted);
+      poll_values.push_back(value);
+      if (value[1])
+        break;
+      if (!value[0])
+        fail($sformatf("MEMTEST (%s) reads 0x%08h during a test, neither BUSY nor DONE", what, value));
+      if ((value[11:8] & ~failed) != 0)
+        fail($sformatf("MEMTEST (%s) reads 0x%08h while BUSY, with a FAIL bit of a clean line buffer", what, value));
+      if (cycle - begun > TestCycles + 2000)
+        fail($sformatf("MEMTEST (%s) still reads 0x%08h %0d clocks after the test began", what, value, cycle - begun));
+    end
+    expected = test_status(refused ? TestDone | TestRefused : TestDone, failed);
+    if (value !== expected)
+      fail($sformatf("MEMTEST (%s) reads 0x%08h at DONE, expected 0x%08h", what, value, expected));
+  endtask
+
+  // the test as the macros and s_axis_tready saw it, against the schedule
+  task automatic memory_schedule(string what);
+    longint first_enable;
+    longint last_enable;
+    longint first_access;
+    longint last_access;
+    longint edges [4];
+    longint fall;
+    longint rise;
+    longint length;
+    bit low;
+
+    for (int buffer = 0; buffer < buffers; buffer++) begin
+      if (!shp_sram_faults::present[buffer])
+        fail($sformatf("(%s) no memory model answered for line buffer %0d", what, buffer));
+      if (shp_sram_faults::enable_cycles[buffer] != TestEnableCycles || shp_sram_faults::enable_changes[buffer] != 2 ||
+          shp_sram_faults::enable_now[buffer])
+        fail($sformatf("(%s) A_BIST_EN of line buffer %0d was high for %0d clocks in %0d changes and is now %b, expected %0d clocks in 2 changes",
+                       what, buffer, shp_sram_faults::enable_cycles[buffer], shp_sram_faults::enable_changes[buffer],
+                       shp_sram_faults::enable_now[buffer], TestEnableCycles));
+      if (shp_sram_faults::reads[buffer] != TestReads || shp_sram_faults::writes[buffer] != TestWrites)
+        fail($sformatf("(%s) line buffer %0d saw %0d reads and %0d writes on its BIST port, expected %0d and %0d",
+                       what, buffer, shp_sram_faults::reads[buffer], shp_sram_faults::writes[buffer], TestReads, TestWrites));
+      if (shp_sram_faults::functional_in_test[buffer] != 0)
+        fail($sformatf("(%s) A_MEN of line buffer %0d was high at %0d clock edges with A_BIST_EN high", what, buffer,
+                       shp_sram_faults::functional_in_test[buffer]));
+      first_enable = edge_at(shp_sram_faults::first_enable_ns[buffer]);
+      last_enable = edge_at(shp_sram_faults::last_enable_ns[buffer]);
+      first_access = edge_at(shp_sram_faults::first_access_ns[buffer]);
+      last_access = edge_at(shp_sram_faults::last_access_ns[buffer]);
+      if (buffer > 0 && {first_enable, last_enable, first_access, last_access} != {edges[0], edges[1], edges[2], edges[3]})
+        fail($sformatf("(%s) line buffer %0d ran from edge %0d to %0d, line buffer 0 from edge %0d to %0d", what,
+                       buffer, first_enable, last_enable, edges[0], edges[1]));
+      edges = '{first_enable, last_enable, first_access, last_access};
+    end
+    if (first_access != first_enable + 1 || last_enable != last_access + 1)
+      fail($sformatf("(%s) A_BIST_EN high from edge %0d to %0d and accesses from edge %0d to %0d, expected one quiet edge on each side",
+                     what, first_enable, last_enable, first_access, last_access));
+
+    // s_axis_tready falls on the accepting edge, two edges before the
+    // macros see A_BIST_EN, and rises one edge after DONE
+    test_start_edge = first_enable - 2;
+    low = !tready_high_at_start;
+    fall = 0;
+    rise = 0;
+    foreach (tready_changes[index]) begin
+      if (tready_changes[index].edge_index <= test_start_edge) begin
+        low = !tready_changes[index].level;
+        fall = tready_changes[index].level ? 0 : tready_changes[index].edge_index;
+      end else if (tready_changes[index].level && rise == 0) begin
+        rise = tready_changes[index].edge_index;
+      end
+    end
+    tready_watch = 0;
+    if (!low || (tready_high_at_start && fall != test_start_edge))
+      fail($sformatf("(%s) s_axis_tready %s, and the test was accepted at edge %0d", what,
+                     low ? $sformatf("fell at edge %0d", fall) : "was high after the accepting edge", test_start_edge));
+    if (rise == 0)
+      fail($sformatf("(%s) s_axis_tready did not rise after the test", what));
+    length = rise - 1 - test_start_edge;
+    if (length != TestCycles || rise != last_enable + 2)
+      fail($sformatf("(%s) DONE %0d clocks after the accepting edge (s_axis_tready high again at edge %0d, A_BIST_EN last high at edge %0d), expected %0d",
+                     what, length, rise, last_enable, TestCycles));
+    test_tready_rise = rise;
+
+    // a read accepted on the DONE edge or before returns BUSY, a later one DONE
+    foreach (poll_edges[index])
+      if (poll_values[index][1:0] != (poll_edges[index] > rise - 1 ? 2'b10 : 2'b01))
+        fail($sformatf("(%s) MEMTEST read accepted at edge %0d returned 0x%08h, and DONE set at edge %0d", what,
+                       poll_edges[index], poll_values[index], rise - 1));
+    $display("FIGURE memtest_cycles %0d", length);
+    report($sformatf("CHECK memory self-test (%s): DONE %0d clocks after the accepting edge %0d, A_BIST_EN high for %0d clocks, %0d reads and %0d writes on each of %0d line buffers",
+                     what, length, test_start_edge, TestEnableCycles, TestReads, TestWrites, buffers));
+  endtask
+
+  // one complete test with the faults in the package
+  task automatic fault_test(string what, int aim = 0);
+    logic [3:0] failed;
+    string placed;
+    failed = faulty_buffers();
+    placed = fault_list();
+    memory_begin(what);
+    memory_finish(failed, 0, what, aim);
+    memory_schedule(what);
+    shp_sram_faults::clear_faults();
+    report($sformatf("CHECK memory faults (%s)%s: FAIL %04b, every other line buffer passed", what, placed, failed));
+  endtask
+
+  // START offered in the middle of a frame of case basic
+  task automatic memory_mid_frame(logic [31:0] kept);
+    bit aborted;
+    restore_defaults();
+    clear_status();
+    load_case("basic");
+    fork
+      run_case("basic", 0, aborted);
+      begin
+        pix_wait(1);
+        wait (driver_beat >= beat_count / 2);
+        shp_sram_faults::clear_counts();
+        memory_start();
+        memory_expect(kept | TestRefused, "after a START in mid-frame");
+      end
+    join
+    if (aborted)
+      fail("case basic did not complete around a START");
+    models_quiet("START in mid-frame");
+    report($sformatf("CHECK START in mid-frame: REFUSED set, MEMTEST otherwise kept at 0x%08h, no BIST access, the frame exact",
+                     kept));
+  endtask
+
+  // START and the first beat of a frame on nearby edges
+  task automatic memory_same_edge();
+    bit ok;
+    logic [1:0] response;
+    longint accepted;
+    longint responded;
+    longint offered;
+    longint start_latency;
+    restore_defaults();
+    clear_status();
+    load_case("idle");
+    apply_writes(0, ok);
+
+    // a START from idle with the frame offered well after it gives the
+    // distance from the write offer to the accepting edge
+    pix_wait(1);
+    while (cfg_clk)
+      pix_wait(1);
+    memory_watch();
+    offered = cycle;
+    fork
+      begin
+        test_starts++;
+        axil_write(AddrMemoryTest, 32'h1, 4'h1, 0, 0, 0, ok, response, accepted, responded);
+        memory_finish(0, 0, "frame offered after the START");
+      end
+      begin
+        pix_wait(40);
+        run_checked("idle", 1);
+      end
+    join
+    memory_schedule("frame offered after the START");
+    if (first_accept_edge != test_tready_rise + 1)
+      fail($sformatf("the frame offered during the test was accepted at edge %0d, s_axis_tready rose at edge %0d",
+                     first_accept_edge, test_tready_rise));
+    start_latency = test_start_edge - offered;
+
+    // the first beat accepted two edges before, one edge before and on the
+    // edge at which START reaches the pixel domain
+    for (int early = 2; early >= 0; early--) begin
+      pix_wait(1);
+      while (cfg_clk)
+        pix_wait(1);
+      shp_sram_faults::clear_counts();
+      offered = cycle;
+      fork
+        begin
+          test_starts++;
+          axil_write(AddrMemoryTest, 32'h1, 4'h1, 0, 0, 0, ok, response, accepted, responded);
+        end
+        begin
+          while (cycle < offered + start_latency - early - 1)
+            pix_wait(1);
+          run_checked("idle", 1);
+        end
+      join
+      if (first_accept_edge != offered + start_latency - early)
+        fail($sformatf("the first beat was accepted at edge %0d, aimed at edge %0d", first_accept_edge,
+                       offered + start_latency - early));
+      memory_expect(test_status(TestDone | TestRefused, 0),
+                    $sformatf("after a START with the first beat accepted %0d edges before it", early));
+      models_quiet($sformatf("START with the first beat accepted %0d edges before it", early));
+    end
+    report($sformatf("CHECK START and a first beat accepted on the same edge, one and two edges before: refused, frames exact"));
+  endtask
+
+  // resets in each cycle of a START from the write offer on, and cfg_rst_n
+  // with no START
+  task automatic memory_resets();
+    bit ok;
+    logic [1:0] response;
+    longint accepted;
+    longint responded;
+    longint read_edge;
+    logic [31:0] value;
+    int started;
+    started = 0;
+    for (int kind = 0; kind < 3; kind++) begin
+      for (int offset = 0; offset < 12; offset++) begin
+        pix_wait(1);
+        while (cfg_clk)
+          pix_wait(1);
+        shp_sram_faults::clear_counts();
+        test_starts++;
+        fork
+          axil_write(AddrMemoryTest, 32'h1, 4'h1, 0, 0, 0, ok, response, accepted, responded);
+          begin
+            pix_wait(offset);
+            reset_pulse(kind != 1, kind != 0);
+          end
+        join
+        pix_wait(16);
+        memory_read(value, read_edge);
+
+        // pix_rst_n clears whatever the START did, and after cfg_rst_n alone
+        // the START either never arrived or runs
+        if ((kind != 1 && value !== 0) || (kind == 1 && value !== 0 && value !== TestBusy))
+          fail($sformatf("MEMTEST reads 0x%08h after %s %0d clocks into a START write", value,
+                         kind == 0 ? "pix_rst_n" : kind == 1 ? "cfg_rst_n" : "both resets", offset));
+        if (value === TestBusy) begin
+          started++;
+          reset_pulse(1, 0);
+          pix_wait(16);
+          memory_expect(0, "after pix_rst_n cut a test started across cfg_rst_n");
+        end
+        for (int buffer = 0; buffer < buffers; buffer++)
+          if (shp_sram_faults::enable_now[buffer] || shp_sram_faults::enable_changes[buffer] % 2 != 0)
+            fail($sformatf("A_BIST_EN of line buffer %0d is still high after %s %0d clocks into a START write", buffer,
+                           kind == 0 ? "pix_rst_n" : kind == 1 ? "cfg_rst_n" : "both resets", offset));
+      end
+    end
+    shp_sram_faults::clear_counts();
+    reset_pulse(0, 1);
+    pix_wait(32);
+    memory_expect(0, "after cfg_rst_n with no START");
+    models_quiet("cfg_rst_n with no START");
+    report($sformatf("CHECK resets across a START write: 12 offsets each of pix_rst_n, cfg_rst_n and both, MEMTEST 0 after every pix_rst_n, %0d tests started across cfg_rst_n alone",
+                     started));
+    check_frame();
+  endtask
+
+  task automatic memory_registers();
+    // writes that carry no START
+    shp_sram_faults::clear_counts();
+    memory_start(32'h1, 4'hE);
+    memory_start(32'hFFFF_FFFE, 4'hF);
+    memory_start(32'h0, 4'h1);
+    pix_wait(64);
+    memory_expect(0, "after writes without START");
+    models_quiet("writes to MEMTEST without START");
+    report($sformatf("CHECK MEMTEST writes with WSTRB[0] low or bit 0 clear start nothing"));
+
+    // START among other written bits, and a START while BUSY
+    memory_begin("every bit written", 32'hFFFF_FFFF, 4'hF);
+    pix_wait(2000);
+    memory_start();
+    memory_expect(TestBusy | TestRefused, "after a START while BUSY");
+    memory_finish(0, 1, "START while BUSY", 1);
+    memory_schedule("START while BUSY");
+
+    // the next START clears DONE and REFUSED, and a frame offered during the
+    // test waits for it
+    restore_defaults();
+    clear_status();
+    fork
+      begin
+        memory_begin("after DONE and REFUSED");
+        memory_finish(0, 0, "frame offered during the test");
+      end
+      begin
+        pix_wait(400);
+        run_checked("basic");
+      end
+    join
+    memory_schedule("frame offered during the test");
+    if (first_accept_edge != test_tready_rise + 1)
+      fail($sformatf("the frame offered during the test was accepted at edge %0d, s_axis_tready rose at edge %0d",
+                     first_accept_edge, test_tready_rise));
+    report($sformatf("CHECK frame offered during a test: first beat accepted one edge after s_axis_tready rose, frame exact"));
+  endtask
+
+  // design review E1: output pixels waiting at m_axis when START comes
+  task automatic memory_output_waiting();
+    bit aborted;
+    int waiting;
+    sink_mode = SinkReady;
+    gap_percent = 0;
+    long_gap_percent = 0;
+    restore_defaults();
+    clear_status();
+    load_case("basic");
+    waiting = 0;
+    fork
+      run_case("basic", 0, aborted);
+      begin
+        pix_wait(1);
+        wait (received >= expect_count - 24);
+        sink_mode = SinkHold;
+        wait (driver_beat >= beat_count);
+        pix_wait(100);
+        waiting = expect_count - received;
+        if (m_axis_tvalid !== 1'b1 || waiting == 0)
+          fail("no output pixel waits with m_axis_tready low");
+        shp_sram_faults::clear_counts();
+        memory_start();
+        memory_expect(TestRefused, "after a START with output pixels waiting");
+        pix_wait(32);
+        models_quiet("START with output pixels waiting");
+        if (expect_count - received != waiting)
+          fail("output pixels left with m_axis_tready low");
+        sink_mode = SinkReady;
+      end
+    join
+    if (aborted)
+      fail("case basic did not complete around a START");
+    report($sformatf("CHECK START with %0d output pixels waiting and m_axis_tready low: REFUSED, no BIST access, the pixels left unchanged",
+                     waiting));
+    memory_begin("after the output drained");
+    memory_finish(0, 0, "after the output drained");
+    memory_schedule("after the output drained");
+    next_case("basic");
+  endtask
+
+  task automatic memory_faults();
+    shp_sram_faults::set_fault(0, shp_sram_faults::StuckAtZero, 300, 17);
+    shp_sram_faults::set_fault(2, shp_sram_faults::StuckAtOne, 5, 44);
+    fault_test("stuck bits");
+    shp_sram_faults::set_fault(1, shp_sram_faults::Transition, 0, 0);
+    shp_sram_faults::set_fault(3, shp_sram_faults::AddressPair, 170, 0, 341);
+    fault_test("transition and address pair");
+    shp_sram_faults::set_fault(3, shp_sram_faults::Coupling, 77, 30);
+    shp_sram_faults::set_fault(0, shp_sram_faults::MaskIgnored, 511, 22);
+    fault_test("coupling and mask", 1);
+
+    // a refused START keeps DONE and FAIL, an accepted one clears them
+    memory_mid_frame(test_status(TestDone, 4'b1001));
+    memory_begin("after a refused START");
+    memory_finish(0, 0, "after a refused START");
+    memory_schedule("after a refused START");
+    next_case("basic");
+  endtask
+
+  task automatic memory_pix_reset();
+    bit ok;
+    int accesses;
+    logic [31:0] value;
+    logic [1:0] response;
+    longint accepted;
+    longint responded;
+    longint read_edge;
+    longint release_edge;
+    longint first_accepted;
+    longint last_lost;
+
+    // a test cut by pix_rst_n, with a MEMTEST read and a frame offered in
+    // the first cycle after the release
+    restore_defaults();
+    clear_status();
+    load_case("idle");
+    apply_writes(0, ok);
+    memory_begin("cut by pix_rst_n");
+    pix_wait(3000);
+    reset_pulse(1, 0);
+    fork
+      memory_expect(0, "read offered at the release of a pix_rst_n that cut a test");
+      run_checked("idle", 1);
+    join
+    for (int buffer = 0; buffer < buffers; buffer++) begin
+      accesses = shp_sram_faults::reads[buffer] + shp_sram_faults::writes[buffer];
+      if (shp_sram_faults::enable_changes[buffer] != 2 || shp_sram_faults::enable_now[buffer] ||
+          edge_at(shp_sram_faults::last_enable_ns[buffer]) >= pix_release_edge)
+        fail($sformatf("line buffer %0d: A_BIST_EN changed %0d times, last high at edge %0d, after a pix_rst_n released at edge %0d",
+                       buffer, shp_sram_faults::enable_changes[buffer], edge_at(shp_sram_faults::last_enable_ns[buffer]),
+                       pix_release_edge));
+      if (accesses == 0 || accesses >= TestReads + TestWrites)
+        fail($sformatf("line buffer %0d saw %0d BIST accesses in a test cut by pix_rst_n", buffer, accesses));
+    end
+    report($sformatf("CHECK pix_rst_n in mid-test: test cut after %0d accesses, A_BIST_EN low before the release, MEMTEST 0, frame offered at the release exact",
+                     shp_sram_faults::reads[0] + shp_sram_faults::writes[0]));
+
+    // design review E3: a failed test, the engine idle, then pix_rst_n
+    shp_sram_faults::set_fault(3, shp_sram_faults::MaskIgnored, 511, 62);
+    fault_test("mask in bits 63:60 before pix_rst_n", -1);
+    if (aimed_edge == 0 || aimed_value !== TestBusy)
+      fail($sformatf("MEMTEST read next to DONE at edge %0d returned 0x%08h, expected BUSY alone, since the fault shows only at the last read",
+                     aimed_edge, aimed_value));
+    pix_wait(200);
+    memory_expect(test_status(TestDone, 4'b1000), "200 clocks after a failed test");
+    reset_pulse(1, 0);
+    memory_expect(0, "read offered at the release of a pix_rst_n after a failed test");
+    report($sformatf("CHECK pix_rst_n after a failed test: DONE and FAIL cleared"));
+
+    // START written during pix_rst_n
+    shp_sram_faults::clear_counts();
+    fork
+      reset_pulse(1, 0);
+      begin
+        pix_wait(1);
+        memory_start();
+      end
+    join
+    pix_wait(16);
+    memory_expect(0, "after a START written during pix_rst_n");
+    models_quiet("START written during pix_rst_n");
+
+    // START offered 0 to 7 clocks after the release: no effect while the
+    // clear is asserted, accepted once it has ended, and an accepted test is
+    // cut by the next pulse
+    first_accepted = -1;
+    last_lost = -1;
+    for (int offset = 0; offset < 8; offset++) begin
+      reset_pulse(1, 0);
+      release_edge = pix_release_edge;
+      pix_wait(offset);
+      memory_watch();
+      test_starts++;
+      axil_write(AddrMemoryTest, 32'h1, 4'h1, 0, 0, 0, ok, response, accepted, responded);
+      if (!ok || response !== Okay)
+        fail($sformatf("START %0d clocks after the pix_rst_n release did not complete", offset));
+      memory_read(value, read_edge);
+      if (value === 0) begin
+        if (first_accepted >= 0)
+          fail($sformatf("START handshake %0d clocks after the pix_rst_n release had no effect, one at %0d clocks was accepted",
+                         accepted - release_edge, first_accepted));
+        last_lost = accepted - release_edge;
+        pix_wait(16);
+        models_quiet($sformatf("START handshake %0d clocks after the pix_rst_n release", accepted - release_edge));
+      end else if (value === TestBusy) begin
+        if (first_accepted < 0)
+          first_accepted = accepted - release_edge;
+      end else begin
+        fail($sformatf("MEMTEST reads 0x%08h after a START %0d clocks after the pix_rst_n release", value,
+                       accepted - release_edge));
+      end
+    end
+    if (first_accepted < 0)
+      fail("no START within 8 clocks after the pix_rst_n release was accepted");
+    memory_finish(0, 0, "START after the pix_rst_n release");
+    memory_schedule("START after the pix_rst_n release");
+    report($sformatf("CHECK START after pix_rst_n: written during it no effect, handshake up to %0d clocks after the release no effect, from %0d clocks accepted, tests cut by the next pulse",
+                     last_lost, first_accepted));
+    check_frame();
+  endtask
+
+  task automatic memory_cfg_reset();
+    logic [31:0] value;
+    longint accepted;
+    shp_sram_faults::set_fault(2, shp_sram_faults::Transition, 256, 59);
+    memory_begin("cut by cfg_rst_n");
+    pix_wait(4000);
+    reset_pulse(0, 1);
+
+    // a MEMTEST read and a START, both offered in the first cycle after the
+    // release
+    fork
+      memory_read(value, accepted);
+      memory_start();
+    join
+    if (value[1:0] !== 2'b01 || value[11:8] !== 4'b0100)
+      fail($sformatf("MEMTEST reads 0x%08h at the release of cfg_rst_n in mid-test, expected BUSY and FAIL 0100", value));
+    memory_finish(4'b0100, 1, "cfg_rst_n in mid-test");
+    memory_schedule("cfg_rst_n in mid-test");
+    shp_sram_faults::clear_faults();
+    reset_pulse(0, 1);
+    memory_expect(test_status(TestDone | TestRefused, 4'b0100), "read offered at the release of cfg_rst_n after the test");
+    report($sformatf("CHECK cfg_rst_n in mid-test and after: the test ran on, START at the release refused, MEMTEST kept"));
+    check_frame();
+  endtask
+
   // runs
   // line period of each frame of the last case, as the flush lines use it
   function automatic string frame_periods();
@@ -1467,7 +2117,7 @@
   endtask
 
   task automatic test_backpressure();
-    watchdog_clocks = 80000;
+    watchdog_clocks = 100000;
     source_mode = SourceHold;
     gap_percent = 30;
     gap_max = 6;
@@ -1478,13 +2128,14 @@
     if (longest_stall < 200)
       fail($sformatf("longest m_axis stall with data waiting was %0d clocks, fewer than 200", longest_stall));
     report($sformatf("CHECK backpressure: longest m_axis stall %0d clocks with data waiting, nothing lost", longest_stall));
+    memory_output_waiting();
   endtask
 
   task automatic test_update();
     logic [11:0] group_address [$];
     logic [31:0] group_data [$];
     int written;
-    watchdog_clocks = 30000;
+    watchdog_clocks = 50000;
     run_checked("update");
     unframed_event();
     pix_wait(200);
@@ -1528,10 +2179,11 @@
     clear_status();
     run_checked("axi", 1);
     report($sformatf("CHECK start of frame during a group of writes under UPDATE_HOLD: old set kept, group applied at the next frame"));
+    memory_same_edge();
   endtask
 
   task automatic test_errors();
-    watchdog_clocks = 20000;
+    watchdog_clocks = 70000;
     discard_timing = 1;
     run_checked("errors");
     report($sformatf("CHECK stream errors: discarded beats met s_axis_tready high, short lines and line ends held it low"));
@@ -1548,6 +2200,7 @@
     register_set(AddrStatus, Unframed);
     status_check(0, "after clearing UNFRAMED");
     report($sformatf("CHECK STATUS write-1-to-clear per bit and per strobe"));
+    memory_faults();
   endtask
 
   task automatic test_truncated();
@@ -1606,7 +2259,7 @@
     longint accepted;
     longint previous;
     logic [31:0] value;
-    watchdog_clocks = 20000;
+    watchdog_clocks = 60000;
     unframed_event();
     status_check(Unframed, "before the reset");
 
@@ -1687,6 +2340,7 @@
     clear_status();
     run_checked("basic", 1);
     report($sformatf("CHECK pix_rst_n: the rest of the old frame was discarded as unframed, the next TUSER started an exact frame"));
+    memory_pix_reset();
   endtask
 
   task automatic test_cfg_reset();
@@ -1697,7 +2351,7 @@
     logic [1:0] response;
     longint accepted;
     longint responded;
-    watchdog_clocks = 20000;
+    watchdog_clocks = 40000;
     load_case("basic");
     hit = beat_count / 2;
     fork
@@ -1732,6 +2386,7 @@
       fail("case idle writes more than WIDTH and HEIGHT, so it cannot show the reset values");
     run_checked("idle");
     report($sformatf("CHECK cfg_rst_n: the next frame ran with the reset values"));
+    memory_cfg_reset();
   endtask
 
   task automatic check_frame();
@@ -1930,6 +2585,7 @@
       check_frame();
     end
     report($sformatf("CHECK resets across register writes: pix_rst_n on STATUS clears, cfg_rst_n and both on shadow writes"));
+    memory_resets();
   endtask
 
   task automatic test_sizes();
@@ -1948,8 +2604,11 @@
   endtask
 
   task automatic test_edges();
-    watchdog_clocks = 20000;
+    watchdog_clocks = 40000;
     run_checked("edges");
+    shp_sram_faults::set_fault(1, shp_sram_faults::StuckAtOne, 400, 63);
+    shp_sram_faults::set_fault(2, shp_sram_faults::StuckAtZero, 3, 60);
+    fault_test("bits 63:60");
     next_case("basic");
   endtask
 
@@ -1999,7 +2658,7 @@
     int events_before;
     int events_after;
     logic [11:0] unmapped [$];
-    watchdog_clocks = 30000;
+    watchdog_clocks = 70000;
 
     // reset values
     for (int word = 0; word < 1024; word++)
@@ -2146,6 +2805,7 @@
     report($sformatf("CHECK STATUS clear against events: %0d runs cleared, %0d kept the bit set by a later event",
                      events_before, events_after));
 
+    memory_registers();
     restore_defaults();
     run_checked("axi");
   endtask
@@ -2235,12 +2895,17 @@
 
     build_register_map();
     shadow_defaults();
+    shp_sram_faults::clear_faults();
+    shp_sram_faults::clear_counts();
+    shp_sram_faults::rule_armed = 0;
     pix_wait(16);
     #(period_ns / 4.0);
     pix_rst_n = 1;
     cfg_rst_n = 1;
     pix_wait(1);
     checks_on = 1;
+    shp_sram_faults::clear_counts();
+    shp_sram_faults::rule_armed = 1;
     pix_wait(12);
     read_identity();
 
@@ -2262,6 +2927,9 @@
 
     pix_wait(32);
     register_check(AddrLatency, {12'h0, 4'(latency_lines), 16'(latency_clocks)}, "LATENCY at the end of the run");
+    models_present();
+    if (test_starts == 0)
+      models_quiet("a run without START");
     if (!finished) begin
       finished = 1;
       $display("BENCH PASS");
diff -ruN a/tb/scan_shift_tb.sv b/tb/scan_shift_tb.sv
--- a/tb/scan_shift_tb.sv
+++ b/tb/scan_shift_tb.sv
@@ -6,6 +6,8 @@
   localparam int Window = 256;
   localparam int MaxCycles = 1 << 14;
   localparam real PeriodNs = 40.0;
+  localparam int Buffers = 4;
+  localparam int Words = 512;
 
   logic        pix_clk = 0;
   logic        cfg_clk = 0;
@@ -74,6 +76,44 @@
     return value;
   endfunction
 
+  // line-buffer words, through the memory model's array
+  logic [63:0] kept [Buffers][Words];
+  int          enabled [Buffers];
+
+  task automatic word_write(int buffer, int address, logic [63:0] value);
+    case (buffer)
+      0: dut.\u_front.u_linebuf.g_buffer[0].u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = value;
+      1: dut.\u_front.u_linebuf.g_buffer[1].u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = value;
+      2: dut.\u_front.u_linebuf.g_buffer[2].u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = value;
+      default: dut.\u_front.u_linebuf.g_buffer[3].u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = value;
+    endcase
+  endtask
+
+  function automatic logic [63:0] word_read(int buffer, int address);
+    case (buffer)
+      0: return dut.\u_front.u_linebuf.g_buffer[0].u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
+      1: return dut.\u_front.u_linebuf.g_buffer[1].u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
+      2: return dut.\u_front.u_linebuf.g_buffer[2].u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
+      default: return dut.\u_front.u_linebuf.g_buffer[3].u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
+    endcase
+  endfunction
+
+  // memory enables at each macro clock edge, functional or BIST
+  always @(posedge pix_clk) begin
+    if (dut.\u_front.u_linebuf.g_buffer[0].u_sram.u_macro .A_MEN !== 1'b0 ||
+        dut.\u_front.u_linebuf.g_buffer[0].u_sram.u_macro .A_BIST_MEN !== 1'b0)
+      enabled[0]++;
+    if (dut.\u_front.u_linebuf.g_buffer[1].u_sram.u_macro .A_MEN !== 1'b0 ||
+        dut.\u_front.u_linebuf.g_buffer[1].u_sram.u_macro .A_BIST_MEN !== 1'b0)
+      enabled[1]++;
+    if (dut.\u_front.u_linebuf.g_buffer[2].u_sram.u_macro .A_MEN !== 1'b0 ||
+        dut.\u_front.u_linebuf.g_buffer[2].u_sram.u_macro .A_BIST_MEN !== 1'b0)
+      enabled[2]++;
+    if (dut.\u_front.u_linebuf.g_buffer[3].u_sram.u_macro .A_MEN !== 1'b0 ||
+        dut.\u_front.u_linebuf.g_buffer[3].u_sram.u_macro .A_BIST_MEN !== 1'b0)
+      enabled[3]++;
+  end
+
   // the shortest delay from scan_in to scan_out over one window, 0 where there is none
   function automatic int found_delay(int chain, int cycles);
     for (int delay = 1; delay + Window <= cycles; delay++) begin
@@ -109,6 +149,22 @@
       $finish;
     end
 
+    // every word gets a value of its own before the first edge
+    begin
+      logic [63:0] state;
+      state = 64'h9e37_79b9_7f4a_7c15;
+      for (int buffer = 0; buffer < Buffers; buffer++) begin
+        enabled[buffer] = 0;
+        for (int address = 0; address < Words; address++) begin
+          state ^= state << 13;
+          state ^= state >> 7;
+          state ^= state << 17;
+          kept[buffer][address] = state;
+          word_write(buffer, address, state);
+        end
+      end
+    end
+
     // drive and sample at the falling edge, so that the bit sent at cycle t is seen at cycle t + length
     for (int t = 0; t < cycles; t++) begin
       @(negedge pix_clk);
@@ -141,6 +197,22 @@
       end
     end
 
+    // the shift must leave the line buffers as they were
+    for (int buffer = 0; buffer < Buffers; buffer++) begin
+      int changed;
+      changed = 0;
+      for (int address = 0; address < Words; address++)
+        if (word_read(buffer, address) !== kept[buffer][address])
+          changed++;
+      if (changed == 0 && enabled[buffer] == 0) begin
+        $display("line buffer %0d: %0d words unchanged, no memory enable at any clock edge", buffer, Words);
+      end else begin
+        failed++;
+        $display("FAIL scan_shift: line buffer %0d had a memory enable at %0d clock edges, and %0d of its %0d words changed",
+                 buffer, enabled[buffer], changed, Words);
+      end
+    end
+
     $display("FIGURE scan_shift_cycles %0d", cycles);
     if (failed == 0)
       $display("PASS scan_shift");
diff -ruN a/tb/shp_sram_faults.sv b/tb/shp_sram_faults.sv
--- /dev/null
+++ b/tb/shp_sram_faults.sv
@@ -0,0 +1,81 @@
+package shp_sram_faults;
+
+  localparam int Buffers = 8;
+
+  typedef enum int {
+    NoFault,
+    StuckAtZero,
+    StuckAtOne,
+    Transition,
+    AddressPair,
+    Coupling,
+    MaskIgnored
+  } fault_kind_t;
+
+  // faults, one per line buffer
+  // A fault acts at one word and bit. AddressPair sends every access to
+  // second_address into the word at address. Coupling takes bit_index as the
+  // aggressor and bit_index + 1 as the victim.
+  fault_kind_t kind [Buffers];
+  int          address [Buffers];
+  int          second_address [Buffers];
+  int          bit_index [Buffers];
+
+  // seen by the memory models
+  bit  rule_armed;
+  bit  present [Buffers];
+  bit  enable_now [Buffers];
+  int  enable_changes [Buffers];
+  int  enable_cycles [Buffers];
+  int  reads [Buffers];
+  int  writes [Buffers];
+  int  functional_in_test [Buffers];
+  real first_enable_ns [Buffers];
+  real last_enable_ns [Buffers];
+  real first_access_ns [Buffers];
+  real last_access_ns [Buffers];
+
+  function automatic void clear_faults();
+    for (int buffer = 0; buffer < Buffers; buffer++) begin
+      kind[buffer] = NoFault;
+      address[buffer] = 0;
+      second_address[buffer] = 0;
+      bit_index[buffer] = 0;
+    end
+  endfunction
+
+  function automatic void clear_counts();
+    for (int buffer = 0; buffer < Buffers; buffer++) begin
+      present[buffer] = 0;
+      enable_changes[buffer] = 0;
+      enable_cycles[buffer] = 0;
+      reads[buffer] = 0;
+      writes[buffer] = 0;
+      functional_in_test[buffer] = 0;
+      first_enable_ns[buffer] = 0.0;
+      last_enable_ns[buffer] = 0.0;
+      first_access_ns[buffer] = 0.0;
+      last_access_ns[buffer] = 0.0;
+    end
+  endfunction
+
+  function automatic void set_fault(int buffer, fault_kind_t fault, int word, int bit_at, int second_word = 0);
+    kind[buffer] = fault;
+    address[buffer] = word;
+    bit_index[buffer] = bit_at;
+    second_address[buffer] = second_word;
+  endfunction
+
+  function automatic string fault_name(fault_kind_t fault);
+    case (fault)
+      StuckAtZero: return "stuck-at-0";
+      StuckAtOne: return "stuck-at-1";
+      Transition: return "transition";
+      AddressPair: return "address pair";
+      Coupling: return "coupling";
+      MaskIgnored: return "mask ignored";
+      default: return "none";
+    endcase
+  endfunction
+
+endpackage
diff -ruN a/tb/shp_sram_model.sv b/tb/shp_sram_model.sv
--- /dev/null
+++ b/tb/shp_sram_model.sv
@@ -0,0 +1,198 @@
+`timescale 1ns / 1ps
+
+module RM_IHPSG13_1P_512x64_c2_bm_bist (
+  input  wire        A_CLK,
+  input  wire        A_MEN,
+  input  wire        A_WEN,
+  input  wire        A_REN,
+  input  wire [8:0]  A_ADDR,
+  input  wire [63:0] A_DIN,
+  input  wire        A_DLY,
+  output wire [63:0] A_DOUT,
+  input  wire [63:0] A_BM,
+  input  wire        A_BIST_CLK,
+  input  wire        A_BIST_EN,
+  input  wire        A_BIST_MEN,
+  input  wire        A_BIST_WEN,
+  input  wire        A_BIST_REN,
+  input  wire [8:0]  A_BIST_ADDR,
+  input  wire [63:0] A_BIST_DIN,
+  input  wire [63:0] A_BIST_BM
+);
+
+  // line buffer number from the instance path
+  string instance_path;
+  int    buffer = -1;
+
+  function automatic int buffer_of(string path);
+    string key;
+    int value;
+    key = "g_buffer[";
+    for (int start = 0; start + key.len() <= path.len(); start++) begin
+      if (path.substr(start, start + key.len() - 1) == key) begin
+        value = 0;
+        for (int index = start + key.len(); index < path.len(); index++) begin
+          if (path.getc(index) < 8'h30 || path.getc(index) > 8'h39)
+            break;
+          value = 10 * value + int'(path.getc(index) - 8'h30);
+        end
+        return value;
+      end
+    end
+    return -1;
+  endfunction
+
+  initial begin
+    instance_path = $sformatf("%m");
+    buffer = buffer_of(instance_path);
+  end
+
+  function automatic shp_sram_faults::fault_kind_t fault();
+    if (buffer < 0 || buffer >= shp_sram_faults::Buffers)
+      return shp_sram_faults::NoFault;
+    return shp_sram_faults::kind[buffer];
+  endfunction
+
+  function automatic logic [8:0] word_reached(logic [8:0] address);
+    if (fault() == shp_sram_faults::AddressPair && address == 9'(shp_sram_faults::second_address[buffer]))
+      return 9'(shp_sram_faults::address[buffer]);
+    return address;
+  endfunction
+
+  // The faulty word is computed here and handed to the core as a write of
+  // the whole word, so the core's own write and read paths stay as the kit
+  // has them.
+  function automatic logic [63:0] written(logic [8:0] address, logic [63:0] old, logic [63:0] data,
+                                          logic [63:0] mask);
+    logic [63:0] word;
+    int position;
+    position = shp_sram_faults::bit_index[buffer];
+    if (fault() == shp_sram_faults::MaskIgnored)
+      mask[position] = 1'b1;
+    word = (old & ~mask) | (data & mask);
+    case (fault())
+      shp_sram_faults::StuckAtZero:
+        word[position] = 1'b0;
+      shp_sram_faults::StuckAtOne:
+        word[position] = 1'b1;
+      shp_sram_faults::Transition:
+        if (!old[position] && word[position])
+          word[position] = 1'b0;
+      shp_sram_faults::Coupling:
+        if (!old[position] && word[position] && position < 63)
+          word[position + 1] = 1'b1;
+      default: ;
+    endcase
+    return word;
+  endfunction
+
+  function automatic bit at_fault(logic [8:0] address);
+    return fault() != shp_sram_faults::NoFault && fault() != shp_sram_faults::AddressPair &&
+           address == 9'(shp_sram_faults::address[buffer]);
+  endfunction
+
+  // core ports with the fault applied
+  logic [8:0]  core_address;
+  logic [63:0] core_data;
+  logic [63:0] core_mask;
+  logic [8:0]  core_bist_address;
+  logic [63:0] core_bist_data;
+  logic [63:0] core_bist_mask;
+
+  always_comb begin
+    core_address = word_reached(A_ADDR);
+    core_data = A_DIN;
+    core_mask = A_BM;
+    if (at_fault(core_address)) begin
+      core_data = written(core_address, i_SRAM_1P_behavioral_bm_bist.memory[core_address], A_DIN, A_BM);
+      core_mask = {64{1'b1}};
+    end
+  end
+
+  always_comb begin
+    core_bist_address = word_reached(A_BIST_ADDR);
+    core_bist_data = A_BIST_DIN;
+    core_bist_mask = A_BIST_BM;
+    if (at_fault(core_bist_address)) begin
+      core_bist_data = written(core_bist_address, i_SRAM_1P_behavioral_bm_bist.memory[core_bist_address],
+                               A_BIST_DIN, A_BIST_BM);
+      core_bist_mask = {64{1'b1}};
+    end
+  end
+
+  SRAM_1P_behavioral_bm_bist #(
+    .P_DATA_WIDTH (64),
+    .P_ADDR_WIDTH (9)
+  ) i_SRAM_1P_behavioral_bm_bist (
+    .A_CLK       (A_CLK),
+    .A_MEN       (A_MEN),
+    .A_WEN       (A_WEN),
+    .A_REN       (A_REN),
+    .A_ADDR      (core_address),
+    .A_DLY       (A_DLY),
+    .A_DIN       (core_data),
+    .A_DOUT      (A_DOUT),
+    .A_BM        (core_mask),
+    .A_BIST_CLK  (A_BIST_CLK),
+    .A_BIST_EN   (A_BIST_EN),
+    .A_BIST_MEN  (A_BIST_MEN),
+    .A_BIST_WEN  (A_BIST_WEN),
+    .A_BIST_REN  (A_BIST_REN),
+    .A_BIST_ADDR (core_bist_address),
+    .A_BIST_DIN  (core_bist_data),
+    .A_BIST_BM   (core_bist_mask)
+  );
+
+  // A_BIST_EN rule and access counts
+  // A_BIST_EN has no timing arc in the macro's Liberty, so it may change only
+  // between two clock edges at which both memory enables are low.
+  bit   sampled = 0;
+  bit   enable_before;
+  logic memory_enable_before;
+  logic bist_enable_before;
+  real  before_ns;
+
+  always @(posedge A_CLK) begin
+    bit quiet;
+    bit enable;
+    quiet = A_MEN === 1'b0 && A_BIST_MEN === 1'b0;
+    enable = A_BIST_EN === 1'b1;
+
+    if (shp_sram_faults::rule_armed && sampled && enable != enable_before) begin
+      if (memory_enable_before !== 1'b0 || bist_enable_before !== 1'b0 || !quiet)
+        $error("%s: A_BIST_EN changed from %b to %b between the clock edges at %0.3f ns and %0.3f ns, with A_MEN %b then %b and A_BIST_MEN %b then %b",
+               instance_path, enable_before, enable, before_ns, $realtime, memory_enable_before, A_MEN, bist_enable_before, A_BIST_MEN);
+      if (buffer >= 0)
+        shp_sram_faults::enable_changes[buffer]++;
+    end
+
+    if (buffer >= 0 && buffer < shp_sram_faults::Buffers) begin
+      shp_sram_faults::present[buffer] = 1;
+      shp_sram_faults::enable_now[buffer] = enable;
+      if (enable) begin
+        if (shp_sram_faults::enable_cycles[buffer] == 0)
+          shp_sram_faults::first_enable_ns[buffer] = $realtime;
+        shp_sram_faults::enable_cycles[buffer]++;
+        shp_sram_faults::last_enable_ns[buffer] = $realtime;
+        if (A_BIST_MEN === 1'b1 && (A_BIST_WEN === 1'b1 || A_BIST_REN === 1'b1)) begin
+          if (shp_sram_faults::reads[buffer] + shp_sram_faults::writes[buffer] == 0)
+            shp_sram_faults::first_access_ns[buffer] = $realtime;
+          shp_sram_faults::last_access_ns[buffer] = $realtime;
+          if (A_BIST_WEN === 1'b1)
+            shp_sram_faults::writes[buffer]++;
+          if (A_BIST_REN === 1'b1)
+            shp_sram_faults::reads[buffer]++;
+        end
+        if (A_MEN !== 1'b0)
+          shp_sram_faults::functional_in_test[buffer]++;
+      end
+    end
+
+    sampled = 1;
+    enable_before = enable;
+    memory_enable_before = A_MEN;
+    bist_enable_before = A_BIST_MEN;
+    before_ns = $realtime;
+  end
+
+endmodule
