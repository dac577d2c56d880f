// Quad partition

module lsu_quad
  import lsu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [1:0]               quad_id,

  // PE array, element e at bits 64e+63:64e
  input  logic [3:0]               pe_in_valid,
  output logic [3:0]               pe_in_ready,
  input  logic [255:0]             pe_in_data,
  output logic [3:0]               pe_out_valid,
  input  logic [3:0]               pe_out_ready,
  output logic [255:0]             pe_out_data,

  // requests to the port partition, one credit per bank
  output logic                     mem_req_valid,
  output logic [REQUEST_BITS-1:0]  mem_req_data,
  input  logic [BANKS-1:0]         mem_req_credit,

  // responses from the port partition
  input  logic                     mem_rsp_valid,
  input  logic [RESPONSE_BITS-1:0] mem_rsp_data,

  // release order of the leader pair
  output logic                     tag_log_valid,
  output logic [ENTRY_BITS-1:0]    tag_log_data,
  input  logic                     tag_log_stop,

  // replayed order for follower elements
  input  logic [3:0]               tag_replay_valid,
  input  logic [4*ENTRY_BITS-1:0]  tag_replay_data,
  output logic [3:0]               tag_replay_credit,

  // configuration and BIST ring
  input  logic                     ring_in_valid,
  input  logic [RING_BITS-1:0]     ring_in_data,
  output logic                     ring_out_valid,
  output logic [RING_BITS-1:0]     ring_out_data,

  // sleep handshake
  input  logic                     wake,
  output logic                     idle,
  output logic                     asleep,

  // test
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out
);

  localparam int HOLD_BITS = $clog2(DRAIN_CYCLES);

  logic                         reset_n;
  logic [1:0]                   quad_index;
  logic                         hold;
  logic [HOLD_BITS-1:0]         hold_count;
  logic                         input_enable;

  logic                         register_write;
  logic [5:0]                   register_address;
  logic [31:0]                  register_write_data;
  logic [31:0]                  register_read_data;
  logic [1:0]                   register_group;
  logic [1:0]                   register_element;
  logic [1:0]                   register_field;
  logic                         bist_enable;
  logic                         bist_command_valid;
  logic [2:0]                   bist_op;
  logic [BIST_ADDRESS_BITS-1:0] bist_address;
  logic                         bist_value;
  logic [QUAD_ELEMENTS-1:0]     bist_fail;
  logic                         ring_busy;

  logic [QUAD_ELEMENTS-1:0]     mode_write;
  logic [4*QUAD_ELEMENTS-1:0]   mode_register;
  logic [32*QUAD_ELEMENTS-1:0]  status;

  logic [QUAD_ELEMENTS-1:0]     pe_out_valid_register;
  logic [QUAD_ELEMENTS-1:0]     request_valid;
  logic [QUAD_ELEMENTS*ADDRESS_BITS-1:0] request_address;
  logic [QUAD_ELEMENTS*ENTRY_BITS-1:0]   request_entry;
  logic [QUAD_ELEMENTS-1:0]     request_grant;
  logic [1:0]                   store_valid;
  logic [3:0]                   store_bank;
  logic [2*ENTRY_BITS-1:0]      store_entry;
  logic [2*ADDRESS_BITS-1:0]    store_address;
  logic [2*MASK_BITS-1:0]       store_mask;
  logic [2*DATA_BITS-1:0]       store_data;
  logic [1:0]                   store_in_flight;
  logic                         mem_req_valid_register;
  logic [BANKS-1:0]             credits;
  logic [QUAD_ELEMENTS-1:0]     issued;
  logic [QUAD_ELEMENTS-1:0]     return_valid;
  logic [ENTRY_BITS-1:0]        return_entry;
  logic [DATA_BITS-1:0]         return_data;
  logic                         arbiter_busy;

  logic                         log_stop;
  logic [1:0]                   log_valid;
  logic [2*ENTRY_BITS-1:0]      log_data;

  logic [1:0]                   pair_changing;
  logic [1:0]                   pair_idle;
  logic                         idle_now;
  logic [1:0]                   sleep_count;

  // register the local reset copy
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // The top ties the index off. It is registered once, so that the pin has an
  // ordinary input budget.
  always_ff @(posedge clk) begin
    quad_index <= quad_id;
  end

  // Hold the PE inputs closed after reset, because the L1 may still answer
  // requests issued before it for up to DRAIN_CYCLES.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold <= 1'b1;
      hold_count <= '0;
    end else if (hold) begin
      hold_count <= hold_count + 1'b1;
      if (hold_count == HOLD_BITS'(DRAIN_CYCLES - 1)) begin
        hold <= 1'b0;
      end
    end
  end

  assign input_enable = !hold && !bist_enable && wake;

  // configuration and BIST ring
  ring_stop #(
    .FAIL_BITS (QUAD_ELEMENTS)
  ) u_ring_stop (
    .clk                 (clk),
    .rst_n               (reset_n),
    .stop_id             ({2'b00, quad_index}),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .bist_enable         (bist_enable),
    .bist_command_valid  (bist_command_valid),
    .bist_op             (bist_op),
    .bist_address        (bist_address),
    .bist_value          (bist_value),
    .bist_fail           (bist_fail),
    .busy                (ring_busy)
  );

  // decode MODE writes
  for (genvar e = 0; e < QUAD_ELEMENTS; e++) begin : g_mode_write
    assign mode_write[e] = register_write && (register_group == 2'd0) && (register_element == 2'(e))
                           && (register_field == ELEMENT_MODE);
  end

  // select register reads
  assign register_group = register_address[5:4];
  assign register_element = register_address[3:2];
  assign register_field = register_address[1:0];

  always_comb begin
    register_read_data = '0;
    if (register_group == 2'd0) begin
      if (register_field == ELEMENT_MODE) begin
        register_read_data = 32'(mode_register[4*register_element +: 4]);
      end else if (register_field == ELEMENT_STATUS) begin
        register_read_data = status[32*register_element +: 32];
      end
    end else if (register_address == QUAD_STATUS) begin
      register_read_data = {26'd0, credits, bist_enable, idle};
    end else if (register_address == QUAD_BIST) begin
      register_read_data = {28'd0, bist_fail};
    end
  end

  // register the tag FIFO stop
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      log_stop <= 1'b1;
    end else begin
      log_stop <= tag_log_stop;
    end
  end

  // element pairs
  for (genvar p = 0; p < 2; p++) begin : g_pair
    lse_pair u_pair (
      .clk                (clk),
      .rst_n              (reset_n),
      .mode_write         (mode_write[2*p +: 2]),
      .mode_write_data    (register_write_data[3:0]),
      .mode_register      (mode_register[8*p +: 8]),
      .status             (status[64*p +: 64]),
      .input_enable       (input_enable),
      .pe_in_valid        (pe_in_valid[2*p +: 2]),
      .pe_in_ready        (pe_in_ready[2*p +: 2]),
      .pe_in_data         (pe_in_data[128*p +: 128]),
      .pe_out_valid       (pe_out_valid_register[2*p +: 2]),
      .pe_out_ready       (pe_out_ready[2*p +: 2]),
      .pe_out_data        (pe_out_data[128*p +: 128]),
      .request_valid      (request_valid[2*p +: 2]),
      .request_address    (request_address[2*ADDRESS_BITS*p +: 2*ADDRESS_BITS]),
      .request_entry      (request_entry[2*ENTRY_BITS*p +: 2*ENTRY_BITS]),
      .request_grant      (request_grant[2*p +: 2]),
      .store_valid        (store_valid[p]),
      .store_bank         (store_bank[2*p +: 2]),
      .store_entry        (store_entry[ENTRY_BITS*p +: ENTRY_BITS]),
      .store_address      (store_address[ADDRESS_BITS*p +: ADDRESS_BITS]),
      .store_mask         (store_mask[MASK_BITS*p +: MASK_BITS]),
      .store_data         (store_data[DATA_BITS*p +: DATA_BITS]),
      .issued             (issued[2*p +: 2]),
      .store_in_flight    (store_in_flight[p]),
      .return_valid       (return_valid[2*p +: 2]),
      .return_entry       (return_entry),
      .return_data        (return_data),
      .log_stop           (log_stop),
      .log_valid          (log_valid[p]),
      .log_data           (log_data[ENTRY_BITS*p +: ENTRY_BITS]),
      .replay_valid       (tag_replay_valid[2*p +: 2]),
      .replay_data        (tag_replay_data[2*ENTRY_BITS*p +: 2*ENTRY_BITS]),
      .replay_credit      (tag_replay_credit[2*p +: 2]),
      .bist_enable        (bist_enable),
      .bist_command_valid (bist_command_valid),
      .bist_op            (bist_op),
      .bist_address       (bist_address),
      .bist_value         (bist_value),
      .bist_fail          (bist_fail[2*p +: 2]),
      .changing           (pair_changing[p]),
      .idle               (pair_idle[p])
    );
  end

  // requests and responses
  quad_arbiter u_arbiter (
    .clk             (clk),
    .rst_n           (reset_n),
    .quad_id         (quad_index),
    .load_valid      (request_valid),
    .load_address    (request_address),
    .load_entry      (request_entry),
    .load_grant      (request_grant),
    .store_valid     (store_valid),
    .store_bank      (store_bank),
    .store_entry     (store_entry),
    .store_address   (store_address),
    .store_mask      (store_mask),
    .store_data      (store_data),
    .store_in_flight (store_in_flight),
    .mem_req_valid   (mem_req_valid_register),
    .mem_req_data    (mem_req_data),
    .mem_req_credit  (mem_req_credit),
    .credits         (credits),
    .issued          (issued),
    .mem_rsp_valid   (mem_rsp_valid),
    .mem_rsp_data    (mem_rsp_data),
    .return_valid    (return_valid),
    .return_entry    (return_entry),
    .return_data     (return_data),
    .busy            (arbiter_busy)
  );

  // Only one pair in the ring may log, so the two are merged without priority
  // ahead of the log register.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_log_valid <= 1'b0;
    end else begin
      tag_log_valid <= |log_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|log_valid) begin
      tag_log_data <= log_valid[1] ? log_data[ENTRY_BITS +: ENTRY_BITS] : log_data[0 +: ENTRY_BITS];
    end
  end

  // report idle
  // The quad stays awake through the hold after reset, because its counter
  // would stop with the clock. The log and replay credit registers need no
  // check, because the word picked with them keeps its element busy.
  assign idle_now = &pair_idle && !(|pair_changing) && !arbiter_busy && !ring_busy && !bist_enable && !hold;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= idle_now;
    end
  end

  // The readies fall on the edge that samples wake low, and asleep follows two
  // edges later if nothing arrived in between.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sleep_count <= 2'd0;
      asleep <= 1'b0;
    end else if (wake || !idle_now) begin
      sleep_count <= 2'd0;
      asleep <= 1'b0;
    end else begin
      if (sleep_count != 2'd2) begin
        sleep_count <= sleep_count + 2'd1;
      end
      asleep <= (sleep_count == 2'd2);
    end
  end

  // hold transfers in test mode
  assign pe_out_valid = pe_out_valid_register & {QUAD_ELEMENTS{!test_mode}};
  assign mem_req_valid = mem_req_valid_register && !test_mode;

  // tie the scan chains through, they are stitched in the netlist
  assign scan_out = scan_in;

endmodule
