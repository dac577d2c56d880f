// Scan shift bench
`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 8;
  parameter int CYCLES = 1024;

  // 100 MHz shift clock
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [CHAINS-1:0] stream [CYCLES];
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  string in_file;
  string out_file;
  integer out_handle;

  scan_dut dut (
    .clk       (clk),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    if (!$value$plusargs("in=%s", in_file) || !$value$plusargs("out=%s", out_file)) begin
      $display("scan_shift_tb: FAIL needs +in=FILE and +out=FILE");
      $finish;
    end
    $readmemb(in_file, stream);
    out_handle = $fopen(out_file, "w");
    $display("scan_shift_tb: %0d chains, %0d cycles", CHAINS, CYCLES);

    // record scan_out after every shift edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stream[cycle];
      @(posedge clk);
      #2;
      $fwrite(out_handle, "%b\n", scan_out);
      if (cycle % 256 == 255) begin
        $display("scan_shift_tb: cycle %0d", cycle + 1);
        $fflush;
      end
    end

    $fclose(out_handle);
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
