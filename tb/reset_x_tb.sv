// Four-state reset bench
`timescale 1ns/1ps

module reset_x_tb;
  import lsu_pkg::*;

  localparam int RESET_CYCLES = 4;
  localparam int READY_LOW_CYCLES = 40;
  localparam int READ_START = 200;
  localparam int RUN_CYCLES = 400;
  localparam int REPLY_TIMEOUT = 500;
  localparam logic [31:0] TOP_ID_EXPECTED = 32'h42524c01;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  // inputs idle, data unknown while its valid is low
  logic                           rst_n = 1'b1;
  logic [ELEMENTS-1:0]            pe_in_valid = '0;
  wire  [ELEMENTS-1:0]            pe_in_ready;
  logic [ELEMENTS*DATA_BITS-1:0]  pe_in_data = 'x;
  wire  [ELEMENTS-1:0]            pe_out_valid;
  logic [ELEMENTS-1:0]            pe_out_ready = '0;
  wire  [ELEMENTS*DATA_BITS-1:0]  pe_out_data;
  wire  [BANKS-1:0]               l1_req_valid;
  logic [BANKS-1:0]               l1_req_ready = '0;
  wire  [BANKS*REQUEST_BITS-1:0]  l1_req_data;
  logic [BANKS-1:0]               l1_rsp_valid = '0;
  logic [BANKS*RESPONSE_BITS-1:0] l1_rsp_data = 'x;
  logic                           cfg_in_valid = 1'b0;
  wire                            cfg_in_ready;
  logic [31:0]                    cfg_in_data = 'x;
  wire                            cfg_out_valid;
  logic                           cfg_out_ready = 1'b0;
  wire  [31:0]                    cfg_out_data;
  logic                           test_mode = 1'b0;
  logic                           scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]         scan_in = '0;
  wire  [SCAN_CHAINS-1:0]         scan_out;

  brunig_lsu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pe_in_valid   (pe_in_valid),
    .pe_in_ready   (pe_in_ready),
    .pe_in_data    (pe_in_data),
    .pe_out_valid  (pe_out_valid),
    .pe_out_ready  (pe_out_ready),
    .pe_out_data   (pe_out_data),
    .l1_req_valid  (l1_req_valid),
    .l1_req_ready  (l1_req_ready),
    .l1_req_data   (l1_req_data),
    .l1_rsp_valid  (l1_rsp_valid),
    .l1_rsp_data   (l1_rsp_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (cfg_out_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int    cycle = 0;
  int    errors = 0;
  logic  checking = 1'b0;
  int    data_unknown = 0;
  int    scan_unknown = 0;
  int    check_index;
  logic  reported [256];

  always @(posedge clk) cycle <= cycle + 1;

  // Report each check once, at its first unknown bit
  task automatic check(input string name, input logic [63:0] value, input logic enable = 1'b1);
    check_index++;
    if (enable && ^value === 1'bx && reported[check_index] !== 1'b1) begin
      reported[check_index] = 1'b1;
      errors++;
      $display("reset_x_tb: FAIL cycle %0d: %s is %h", cycle, name, value);
    end
  endtask

  // top control outputs, and data under a high valid
  task automatic check_top();
    check("pe_in_ready", 64'(pe_in_ready));
    check("pe_out_valid", 64'(pe_out_valid));
    check("l1_req_valid", 64'(l1_req_valid));
    check("cfg_in_ready", 64'(cfg_in_ready));
    check("cfg_out_valid", 64'(cfg_out_valid));
    for (int e = 0; e < ELEMENTS; e++) begin
      check($sformatf("pe_out_data[%0d] under valid", e), pe_out_data[DATA_BITS*e +: DATA_BITS], pe_out_valid[e] === 1'b1);
      if (pe_out_valid[e] !== 1'b1 && ^pe_out_data[DATA_BITS*e +: DATA_BITS] === 1'bx) data_unknown++;
    end
    for (int b = 0; b < BANKS; b++) begin
      check($sformatf("l1_req_data[%0d] under valid, upper", b), l1_req_data[REQUEST_BITS*b + 64 +: 64], l1_req_valid[b] === 1'b1);
      check($sformatf("l1_req_data[%0d] under valid, lower", b), l1_req_data[REQUEST_BITS*b +: 64], l1_req_valid[b] === 1'b1);
      if (l1_req_valid[b] !== 1'b1 && ^l1_req_data[REQUEST_BITS*b +: REQUEST_BITS] === 1'bx) data_unknown++;
    end
    check("cfg_out_data under valid", 64'(cfg_out_data), cfg_out_valid === 1'b1);
    if (cfg_out_valid !== 1'b1 && ^cfg_out_data === 1'bx) data_unknown++;
    if (^scan_out === 1'bx) scan_unknown++;
  endtask

  // partition control outputs, seen at their ports inside the top
  task automatic check_partitions();
    check("u_quad0.pe_in_ready", 64'(dut.u_quad0.pe_in_ready));
    check("u_quad0.pe_out_valid", 64'(dut.u_quad0.pe_out_valid));
    check("u_quad0.mem_req_valid", 64'(dut.u_quad0.mem_req_valid));
    check("u_quad0.tag_log_valid", 64'(dut.u_quad0.tag_log_valid));
    check("u_quad0.tag_replay_credit", 64'(dut.u_quad0.tag_replay_credit));
    check("u_quad0.ring_out_valid", 64'(dut.u_quad0.ring_out_valid));
    check("u_quad0.idle", 64'(dut.u_quad0.idle));
    check("u_quad0.asleep", 64'(dut.u_quad0.asleep));
    check("u_quad1.mem_req_valid", 64'(dut.u_quad1.mem_req_valid));
    check("u_quad1.tag_log_valid", 64'(dut.u_quad1.tag_log_valid));
    check("u_quad1.tag_replay_credit", 64'(dut.u_quad1.tag_replay_credit));
    check("u_quad1.ring_out_valid", 64'(dut.u_quad1.ring_out_valid));
    check("u_quad1.idle", 64'(dut.u_quad1.idle));
    check("u_quad1.asleep", 64'(dut.u_quad1.asleep));
    check("u_quad2.mem_req_valid", 64'(dut.u_quad2.mem_req_valid));
    check("u_quad2.tag_log_valid", 64'(dut.u_quad2.tag_log_valid));
    check("u_quad2.tag_replay_credit", 64'(dut.u_quad2.tag_replay_credit));
    check("u_quad2.ring_out_valid", 64'(dut.u_quad2.ring_out_valid));
    check("u_quad2.idle", 64'(dut.u_quad2.idle));
    check("u_quad2.asleep", 64'(dut.u_quad2.asleep));
    check("u_quad3.mem_req_valid", 64'(dut.u_quad3.mem_req_valid));
    check("u_quad3.tag_log_valid", 64'(dut.u_quad3.tag_log_valid));
    check("u_quad3.tag_replay_credit", 64'(dut.u_quad3.tag_replay_credit));
    check("u_quad3.ring_out_valid", 64'(dut.u_quad3.ring_out_valid));
    check("u_quad3.idle", 64'(dut.u_quad3.idle));
    check("u_quad3.asleep", 64'(dut.u_quad3.asleep));
    check("u_port.quad_req_credit", 64'(dut.u_port.quad_req_credit));
    check("u_port.quad_rsp_valid", 64'(dut.u_port.quad_rsp_valid));
    check("u_port.ring_out_valid", 64'(dut.u_port.ring_out_valid));
    check("u_port.idle", 64'(dut.u_port.idle));
    check("u_port.asleep", 64'(dut.u_port.asleep));
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_index = 0;
      check_top();
      check_partitions();
    end
  end

  // Send a read packet and check its reply
  // Every handshake is seen at the falling edge, where the registered ready
  // and valid already hold the values that the next rising edge samples.
  task automatic read_register(input logic [9:0] address, input string name, output logic [31:0] value);
    int waited;
    @(negedge clk);
    cfg_in_valid = 1'b1;
    cfg_in_data = {2'd1, 20'd0, address};
    waited = 0;
    while (cfg_in_ready !== 1'b1 && waited < REPLY_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    cfg_in_valid = 1'b0;
    cfg_in_data = 'x;
    while (cfg_out_valid !== 1'b1 && waited < REPLY_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    value = cfg_out_data;
    if (waited >= REPLY_TIMEOUT) begin
      errors++;
      $display("reset_x_tb: FAIL no reply to the read of %s", name);
    end else begin
      $display("reset_x_tb: cycle %0d: %s reads %h", cycle, name, value);
      $fflush;
    end
    @(negedge clk);
  endtask

  initial begin
    logic [31:0] value;

    // two cycles with unknown state, then the shortest reset
    repeat (2) @(negedge clk);
    $display("reset_x_tb: cycle %0d: rst_n low for %0d cycles", cycle, RESET_CYCLES);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    checking = 1'b1;
    $display("reset_x_tb: cycle %0d: past the third edge with rst_n low, checking from here", cycle);
    repeat (RESET_CYCLES - 3) @(negedge clk);
    rst_n = 1'b1;
    $display("reset_x_tb: cycle %0d: rst_n high", cycle);

    // ready inputs low at first, so that unknown output registers stay unknown
    repeat (READY_LOW_CYCLES) @(negedge clk);
    pe_out_ready = '1;
    l1_req_ready = '1;
    cfg_out_ready = 1'b1;
    $display("reset_x_tb: cycle %0d: ready inputs high", cycle);
    $fflush;

    // read registers after the drain window
    repeat (READ_START - READY_LOW_CYCLES) @(negedge clk);
    read_register({STOP_TOP, TOP_ID}, "TOP_ID", value);
    if (value !== TOP_ID_EXPECTED) begin
      errors++;
      $display("reset_x_tb: FAIL TOP_ID reads %h, %h expected", value, TOP_ID_EXPECTED);
    end
    read_register({STOP_TOP, TOP_BIST_RESULT}, "TOP_BIST_RESULT", value);
    if (value !== 32'd0) begin
      errors++;
      $display("reset_x_tb: FAIL TOP_BIST_RESULT reads %h after reset", value);
    end
    read_register({4'd0, 6'h10}, "QUAD_STATUS of quad 0", value);
    read_register({4'd4, 6'h00}, "PORT_STATUS", value);

    // idle until the partitions sleep
    while (cycle < RUN_CYCLES) @(negedge clk);
    $display("reset_x_tb: %0d data checks unknown under a low valid, %0d with scan_out unknown (allowed)",
             data_unknown, scan_unknown);
    $display("reset_x_tb: cycle %0d: %0d errors", cycle, errors);
    if (errors == 0) $display("reset_x_tb: PASS");
    else $display("reset_x_tb: FAIL");
    $finish;
  end

endmodule
