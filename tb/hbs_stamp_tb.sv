// ------------------------------------------------------------------
// hbs_stamp_tb.sv   top-level bench with a preloaded start stamp
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module hbs_stamp_tb;

  hbs_tb bench ();

  logic [31:0] preload;
  logic [31:0] loaded;

  // The stamp is loaded through the design's hierarchy, so this bench
  // serves the RTL alone and never a netlist. Force and release at a
  // falling edge leave the value in the counter, which counts on from it
  // at the next rising edge. The carry into the upper half is prepared a
  // cycle ahead and is forced to 0, so a low half of FFFF fails the check.
  initial begin
    if ($value$plusargs("stamp=%h", preload)) begin
      @(posedge bench.rst_n);
      repeat (8) @(negedge bench.clk);
      force bench.dut.cycle_low  = preload[15:0];
      force bench.dut.cycle_high = preload[31:16];
      force bench.dut.low_wraps  = 1'b0;
      #0.1;
      release bench.dut.cycle_low;
      release bench.dut.cycle_high;
      release bench.dut.low_wraps;

      @(negedge bench.clk);
      loaded = {bench.dut.cycle_high, bench.dut.cycle_low};
      if (loaded !== preload + 32'd1)
        $fatal(1, "start stamp reads %h one cycle after the load of %h", loaded, preload);
      else
        $display("start stamp loaded with %h at cycle %0d", preload, bench.cycle);
    end
  end

endmodule
