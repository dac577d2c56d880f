// Idle ring testbench
`timescale 1ns/1ps

module idle_tb;
  import lsu_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int REPLY_LIMIT = 200;
  localparam logic [31:0] TOP_ID_VALUE = 32'h42524c01;
  localparam logic [5:0] TOP_ID = 6'h00;
  localparam logic [5:0] TOP_AWAKE = 6'h04;

  // clock
  real period_ns = 1.0;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // design ports
  logic                           rst_n = 1'b0;
  logic [ELEMENTS-1:0]            pe_in_ready;
  logic [ELEMENTS-1:0]            pe_out_valid;
  logic [ELEMENTS*DATA_BITS-1:0]  pe_out_data;
  logic [BANKS-1:0]               l1_req_valid;
  logic [BANKS*REQUEST_BITS-1:0]  l1_req_data;
  logic                           cfg_in_valid = 1'b0;
  logic                           cfg_in_ready;
  logic [31:0]                    cfg_in_data = '0;
  logic                           cfg_out_valid;
  logic [31:0]                    cfg_out_data;
  logic [SCAN_CHAINS-1:0]         scan_out;

  // No requests: every input stays still, and L1 is always ready.
  brunig_lsu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pe_in_valid   ('0),
    .pe_in_ready   (pe_in_ready),
    .pe_in_data    ('0),
    .pe_out_valid  (pe_out_valid),
    .pe_out_ready  ('1),
    .pe_out_data   (pe_out_data),
    .l1_req_valid  (l1_req_valid),
    .l1_req_ready  ('1),
    .l1_req_data   (l1_req_data),
    .l1_rsp_valid  ('0),
    .l1_rsp_data   ('0),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (1'b1),
    .cfg_out_data  (cfg_out_data),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  int cycle = 0;
  int errors = 0;
  int idle_cycles = 2000;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("[%0d] IDLE FAIL %s", cycle, message);
    errors++;
  endtask

  // Send one configuration word
  // Inputs change and outputs are sampled on the falling edge, away from
  // the design's own edge.
  task automatic cfg_send(input logic [31:0] word);
    @(negedge clk);
    cfg_in_valid = 1'b1;
    cfg_in_data = word;
    while (!cfg_in_ready) @(negedge clk);
    @(posedge clk);
    @(negedge clk);
    cfg_in_valid = 1'b0;
  endtask

  task automatic cfg_write(input logic [3:0] stop, input logic [5:0] offset, input logic [31:0] data);
    cfg_send({2'd0, 20'd0, stop, offset});
    cfg_send(data);
  endtask

  task automatic cfg_read(input logic [3:0] stop, input logic [5:0] offset, output logic [31:0] data);
    int waited;
    cfg_send({2'd1, 20'd0, stop, offset});
    waited = 0;
    while (!cfg_out_valid && waited < REPLY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!cfg_out_valid) fail($sformatf("no reply to a read of stop %0d offset %h", stop, offset));
    data = cfg_out_data;
    @(negedge clk);
  endtask

  // Watch for any request or output while idle
  logic watching = 1'b0;
  always @(posedge clk) begin
    if (watching && l1_req_valid != '0) fail($sformatf("l1_req_valid %h with no request sent", l1_req_valid));
    if (watching && pe_out_valid != '0) fail($sformatf("pe_out_valid %h with no request sent", pe_out_valid));
  end

  // Power window marker
  logic window_on = 1'b0;

  initial begin
    logic [31:0] value;
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    $display("[0] idle run, %0d idle cycles, clock period %0.3f ns", idle_cycles, period_ns);

    // Reset, then wait out the drain window
    // Reset rises on the falling edge like every other input: driven on the
    // rising edge, a netlist register behind the clock tree took it one
    // edge before the RTL's register did in a zero-delay run.
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (DRAIN_CYCLES + 16) @(posedge clk);

    // Configure every element for FIFO loads
    for (int quad = 0; quad < QUADS; quad++)
      for (int element = 0; element < QUAD_ELEMENTS; element++)
        cfg_write(4'(quad), 6'(4 * element), {29'd0, MODE_FIFO});
    cfg_read(STOP_TOP, TOP_ID, value);
    if (value !== TOP_ID_VALUE) fail($sformatf("TOP_ID read %h", value));
    cfg_read(4'd0, 6'd0, value);
    if (value[2:0] !== MODE_FIFO) fail($sformatf("element 0 MODE read %h", value));
    $display("[%0d] every element configured for FIFO loads", cycle);

    // Stay idle
    watching = 1'b1;
    repeat (64) @(posedge clk);
    cfg_read(STOP_TOP, TOP_AWAKE, value);
    $display("[%0d] TOP_AWAKE %h after 64 idle cycles", cycle, value[4:0]);

    // Mark the power window on the rising edge
    // The power check counts its window in cycles from window_on, because a
    // netlist can reach this point a cycle earlier or later than the RTL.
    @(posedge clk);
    window_on = 1'b1;
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    repeat (idle_cycles) @(posedge clk);
    window_on = 1'b0;
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    repeat (16) @(posedge clk);
    if (pe_in_ready != '0) $display("[%0d] pe_in_ready %h while idle", cycle, pe_in_ready);

    if (errors == 0) $display("IDLE PASS");
    else $display("IDLE FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(period_ns * (idle_cycles + 3000));
    $display("IDLE FAIL watchdog");
    $finish;
  end

endmodule
