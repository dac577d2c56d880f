// Activity window around a testbench
`timescale 1ns/1ps

module vcd_window;
  string path;
  int cycles;
  int cycle = 0;

  `VCD_BENCH bench ();

  // Count clock cycles from the start
  always @(posedge bench.clk) cycle <= cycle + 1;

  // Report the bench's window marker
  initial begin
    @(posedge bench.window_on);
    $display("vcd_window: window_on rose in cycle %0d at %0.3f ns", cycle, $realtime);
    @(negedge bench.window_on);
    $display("vcd_window: window_on fell in cycle %0d at %0.3f ns", cycle, $realtime);
  end

  // Dump the design for a number of cycles from the marker
  // The dump stays on after the window closes because $dumpoff would write
  // every signal as unknown. The check cuts the file at the window's end.
  initial begin
    if ($value$plusargs("vcd=%s", path) && $value$plusargs("vcd_cycles=%d", cycles)) begin
      @(posedge bench.window_on);
      $dumpfile(path);
      $dumpvars(0, bench.dut);
      $display("vcd_window: dumping %s for %0d cycles from cycle %0d at %0.3f ns", path, cycles, cycle, $realtime);
      repeat (cycles) @(posedge bench.clk);
      $dumpflush;
      $display("vcd_window: window closed in cycle %0d at %0.3f ns", cycle, $realtime);
    end
  end
endmodule
