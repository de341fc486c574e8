`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 8;
  localparam int Window = 256;
  localparam int MaxCycles = 1 << 14;
  localparam real PeriodNs = 40.0;

  logic        pix_clk = 0;
  logic        cfg_clk = 0;
  logic        pix_rst_n = 1;
  logic        cfg_rst_n = 1;

  logic [15:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 0;
  logic        s_axis_tready;
  logic        s_axis_tuser = 0;
  logic        s_axis_tlast = 0;

  logic [15:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 0;
  logic        m_axis_tuser;
  logic        m_axis_tlast;

  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 0;

  logic        scan_en = 1;
  logic        test_mode = 1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  hoverla_shp dut (.*);

  // both clocks come from the tester at the shift rate with aligned edges
  initial begin
    forever begin
      #(PeriodNs / 2.0);
      pix_clk = 1;
      cfg_clk = 1;
      #(PeriodNs / 2.0);
      pix_clk = 0;
      cfg_clk = 0;
    end
  end

  int unsigned length [Chains];
  logic [Chains-1:0] sent [MaxCycles];
  logic [Chains-1:0] seen [MaxCycles];
  logic [31:0] pattern [Chains];

  function automatic logic [31:0] next_state(logic [31:0] state);
    logic [31:0] value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // the shortest delay from scan_in to scan_out over one window, 0 where there is none
  function automatic int found_delay(int chain, int cycles);
    for (int delay = 1; delay + Window <= cycles; delay++) begin
      bit same = 1;
      for (int t = delay; t < delay + Window; t++)
        if (seen[t][chain] !== sent[t - delay][chain]) begin
          same = 0;
          break;
        end
      if (same)
        return delay;
    end
    return 0;
  endfunction

  initial begin
    int unsigned longest = 0;
    int cycles;
    int failed = 0;

    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] == 0) begin
        $display("FAIL scan_shift: no length for chain %0d (+length%0d=N)", chain, chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      pattern[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193);
    end
    cycles = longest + 2 * Window;
    if (cycles > MaxCycles) begin
      $display("FAIL scan_shift: chain of %0d registers is beyond the bench's %0d cycles", longest, MaxCycles);
      $finish;
    end

    // drive and sample at the falling edge, so that the bit sent at cycle t is seen at cycle t + length
    for (int t = 0; t < cycles; t++) begin
      @(negedge pix_clk);
      seen[t] = scan_out;
      for (int chain = 0; chain < Chains; chain++) begin
        pattern[chain] = next_state(pattern[chain]);
        sent[t][chain] = pattern[chain][0];
      end
      scan_in = sent[t];
    end

    for (int chain = 0; chain < Chains; chain++) begin
      int mismatches;
      mismatches = 0;
      for (int t = length[chain]; t < cycles; t++)
        if (seen[t][chain] !== sent[t - length[chain]][chain])
          mismatches++;
      if (mismatches == 0) begin
        $display("chain %0d: %0d bits out of scan_out[%0d] after %0d cycles, as sent", chain, cycles - length[chain],
                 chain, length[chain]);
      end else begin
        int delay;
        delay = found_delay(chain, cycles);
        failed++;
        if (delay == 0)
          $display("FAIL scan_shift: scan_out[%0d] never shows the pattern sent into scan_in[%0d]", chain, chain);
        else
          $display("FAIL scan_shift: scan_out[%0d] shows the pattern after %0d cycles, the chain has %0d registers",
                   chain, delay, length[chain]);
      end
    end

    $display("FIGURE scan_shift_cycles %0d", cycles);
    if (failed == 0)
      $display("PASS scan_shift");
    $finish;
  end

endmodule
