`timescale 1ns / 1ps

// bound into the design, so that the testbench itself never writes a file
module power_dump;

  string file;
  real   from_ns = 0.0;
  real   to_ns = 0.0;

  initial begin
    if ($value$plusargs("power_dump=%s", file)) begin
      void'($value$plusargs("power_from_ns=%f", from_ns));
      void'($value$plusargs("power_to_ns=%f", to_ns));
      if (to_ns <= from_ns) begin
        $display("ERROR power_dump: window %0.1f to %0.1f ns is empty", from_ns, to_ns);
        $finish;
      end
      #(from_ns);
      $dumpfile(file);
      $dumpvars;
      $display("POWER dump from %0d ns", longint'($realtime));
      #(to_ns - from_ns);
      $display("POWER dump to %0d ns", longint'($realtime));
      // the run is cut here so that the file holds exactly the window
      $finish;
    end
  end

endmodule

bind hoverla_shp power_dump u_power_dump ();
