// Activity window around a testbench
`timescale 1ns/1ps

module vcd_window;
  string path;
  longint from_ns;
  longint to_ns;

  `VCD_BENCH bench ();

  // Dump the design from the window's start and let the bench run to its verdict
  // The dump stays on after the window closes because $dumpoff would write
  // every signal as unknown. The check cuts the file at the window's end.
  initial begin
    if ($value$plusargs("vcd=%s", path) && $value$plusargs("vcd_from_ns=%d", from_ns)
        && $value$plusargs("vcd_to_ns=%d", to_ns)) begin
      #(from_ns * 1.0);
      $dumpfile(path);
      $dumpvars(0, bench.dut);
      $display("vcd_window: dumping %s from %0d ns", path, from_ns);
      #((to_ns - from_ns) * 1.0);
      $dumpflush;
      $display("vcd_window: window closed at %0d ns", to_ns);
    end
  end
endmodule
