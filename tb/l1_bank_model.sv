// L1 bank model
`timescale 1ns/1ps

module l1_bank_model #(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  int           cycle,
  input  int           latency_min,
  input  int           latency_max,
  input  int           ready_mode,
  input  int           drop_percent,
  input  int           order_mode,
  input  logic         hold,
  input  int           due_align,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,
  output logic         rsp_valid,
  output logic [75:0]  rsp_data,
  output int           errors,
  output int           outstanding
);

  localparam int OUTSTANDING_LIMIT = 32;
  localparam int ANSWER_LIMIT = 128;
  localparam int OVERDUE_CYCLES = 8;

  // ready drop patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_SINGLE_DROPS = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_HELD_LOW = 3;
  localparam int READY_ONE_IN_FOUR = 4;

  // answer order among due requests
  localparam int ORDER_RANDOM = 0;
  localparam int ORDER_OLDEST = 1;
  localparam int ORDER_NEWEST = 2;

  logic [63:0] memory [logic [40:0]];

  int          pending_due [$];
  int          pending_taken [$];
  logic [11:0] pending_tag [$];
  logic [63:0] pending_data [$];

  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [127:0] last_data = '0;

  initial begin
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_data = '0;
    errors = 0;
    outstanding = 0;
  end

  function automatic logic [63:0] word_value(input logic [43:0] address);
    logic [63:0] x;
    x = {23'd0, address[43:3]};
    x = x * 64'h9E37_79B9_7F4A_7C15 + 64'h632B_E59B_D9B4_E019;
    x = x ^ (x >> 31);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 29);
    return x;
  endfunction

  function automatic logic [63:0] load_word(input logic [43:0] address);
    if (memory.exists(address[43:3])) return memory[address[43:3]];
    return word_value(address);
  endfunction

  function automatic logic [63:0] byte_bits(input logic [7:0] mask);
    logic [63:0] bits;
    for (int i = 0; i < 8; i++) bits[8*i +: 8] = {8{mask[i]}};
    return bits;
  endfunction

  task automatic report(input string message);
    errors++;
    $display("ERROR cycle %0d: L1 bank %0d: %s", cycle, BANK, message);
  endtask

  always @(posedge clk) begin
    logic [43:0] address;
    logic [63:0] data;
    logic [7:0]  mask;
    logic [11:0] tag;
    logic [63:0] value;
    int          pick;
    int          due_count;
    int          due;

    if (!enable) begin
      req_ready <= 1'b0;
      rsp_valid <= 1'b0;
      last_valid = 1'b0;
    end else begin
      // hold rule on the request port
      if (rst_n && last_valid && !last_ready) begin
        if (!req_valid) report("l1_req_valid fell before the request was taken");
        else if (req_data != last_data) report("l1_req_data changed while waiting for ready");
      end

      // take a request
      if (req_valid && req_ready) begin
        address = req_data[127:84];
        data = req_data[83:20];
        mask = req_data[19:12];
        tag = req_data[11:0];
        if (address[4:3] != 2'(BANK))
          report($sformatf("address %h belongs to bank %0d", address, address[4:3]));
        if (pending_tag.size() >= OUTSTANDING_LIMIT)
          report($sformatf("request %0d outstanding, the limit is %0d", pending_tag.size() + 1, OUTSTANDING_LIMIT));
        foreach (pending_tag[i])
          if (pending_tag[i] == tag) report($sformatf("tag %h is already outstanding", tag));
        if (mask == '0) begin
          value = load_word(address);
        end else begin
          memory[address[43:3]] = (load_word(address) & ~byte_bits(mask)) | (data & byte_bits(mask));
          value = 64'h5707_E000_0000_0000 ^ {52'd0, tag};
        end
        due = cycle + $urandom_range(latency_max, latency_min);
        if (due_align > 0) due = (due + due_align - 1) / due_align * due_align;
        pending_due.push_back(due);
        pending_taken.push_back(cycle);
        pending_tag.push_back(tag);
        pending_data.push_back(value);
      end
      last_valid = req_valid;
      last_ready = req_ready;
      last_data = req_data;

      // answer one request for the next edge
      // Newest first skips the overdue rule, because it must keep reversing a
      // whole batch. The batch is small enough to stay inside the answer limit.
      pick = -1;
      due_count = 0;
      foreach (pending_due[i]) begin
        if (pending_due[i] <= cycle + 1) begin
          if (order_mode == ORDER_NEWEST) pick = i;
          else if (order_mode == ORDER_OLDEST && pick < 0) pick = i;
          else if (order_mode == ORDER_RANDOM && pending_due[i] + OVERDUE_CYCLES <= cycle + 1
                   && (pick < 0 || pending_due[i] < pending_due[pick])) pick = i;
          due_count++;
        end
      end
      if (hold) begin
        pick = -1;
        due_count = 0;
      end
      if (pick < 0 && due_count > 0) begin
        int choice;
        choice = $urandom_range(due_count - 1);
        foreach (pending_due[i]) begin
          if (pending_due[i] <= cycle + 1) begin
            if (choice == 0) pick = i;
            choice--;
          end
        end
      end
      if (pick >= 0) begin
        if (cycle + 1 - pending_taken[pick] > ANSWER_LIMIT)
          report($sformatf("bench answers tag %h after %0d cycles", pending_tag[pick], cycle + 1 - pending_taken[pick]));
        rsp_valid <= 1'b1;
        rsp_data <= {pending_data[pick], pending_tag[pick]};
        pending_due.delete(pick);
        pending_taken.delete(pick);
        pending_tag.delete(pick);
        pending_data.delete(pick);
      end else begin
        rsp_valid <= 1'b0;
      end
      outstanding = pending_tag.size();

      // ready for the next edge
      case (ready_mode)
        READY_SINGLE_DROPS: req_ready <= !req_ready || $urandom_range(99) >= drop_percent;
        READY_RANDOM: req_ready <= $urandom_range(99) >= drop_percent;
        READY_HELD_LOW: req_ready <= 1'b0;
        READY_ONE_IN_FOUR: req_ready <= (cycle + 1) % 4 == 0;
        default: req_ready <= 1'b1;
      endcase
    end
  end

endmodule
