// Quad request arbiter and return decode

module quad_arbiter
  import lsu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [1:0]                        quad_id,

  // load request buffer heads of the four elements
  input  logic [QUAD_ELEMENTS-1:0]          load_valid,
  input  logic [QUAD_ELEMENTS*ADDRESS_BITS-1:0] load_address,
  input  logic [QUAD_ELEMENTS*ENTRY_BITS-1:0]   load_entry,
  output logic [QUAD_ELEMENTS-1:0]          load_grant,

  // store releases of the two pairs
  input  logic [1:0]                        store_valid,
  input  logic [3:0]                        store_bank,
  input  logic [2*ENTRY_BITS-1:0]           store_entry,
  input  logic [2*ADDRESS_BITS-1:0]         store_address,
  input  logic [2*MASK_BITS-1:0]            store_mask,
  input  logic [2*DATA_BITS-1:0]            store_data,
  output logic [1:0]                        store_in_flight,

  // port partition request and credits
  output logic                              mem_req_valid,
  output logic [REQUEST_BITS-1:0]           mem_req_data,
  input  logic [BANKS-1:0]                  mem_req_credit,
  output logic [BANKS-1:0]                  credits,
  output logic [QUAD_ELEMENTS-1:0]          issued,

  // port partition responses
  input  logic                              mem_rsp_valid,
  input  logic [RESPONSE_BITS-1:0]          mem_rsp_data,
  output logic [QUAD_ELEMENTS-1:0]          return_valid,
  output logic [ENTRY_BITS-1:0]             return_entry,
  output logic [DATA_BITS-1:0]              return_data,

  output logic                              busy
);

  localparam int CANDIDATES = QUAD_ELEMENTS + 2;

  logic [1:0]                   candidate_bank [CANDIDATES];
  logic [CANDIDATES-1:0]        want;
  logic [CANDIDATES-1:0]        bank_request [BANKS];
  logic [CANDIDATES-1:0]        bank_winner [BANKS];
  logic [CANDIDATES-1:0]        bank_last [BANKS];
  logic [BANKS-1:0]             bank_active;
  logic [BANKS-1:0]             bank_store;
  logic [BANKS-1:0]             bank_held;
  logic [BANKS-1:0]             bank_waiting;
  logic [QUAD_ELEMENTS-1:0]     load_request [BANKS];
  logic [CANDIDATES-1:0]        first_load [BANKS];
  logic [BANKS-1:0]             credit_available;
  logic [BANKS-1:0]             bank_ready;
  logic [BANKS-1:0]             bank_grant;
  logic [BANKS-1:0]             last_bank;
  logic [CANDIDATES-1:0]        grant;
  logic                         any_grant;
  logic [1:0]                   store_grant;
  logic [BANKS-1:0]             bank_earlier [BANKS];

  logic [ADDRESS_BITS-1:0]      winner_address [BANKS];
  logic [ENTRY_BITS-1:0]        winner_entry [BANKS];
  logic [1:0]                   winner_element [BANKS];
  logic [ADDRESS_BITS-1:0]      load_request_address;
  logic [ENTRY_BITS-1:0]        load_request_entry;
  logic [1:0]                   load_request_element;
  logic                         load_request_valid;

  logic                         store_stage_valid;
  logic                         store_yield;
  logic [ENTRY_BITS-1:0]        winner_store_entry [BANKS];
  logic [ENTRY_BITS-1:0]        granted_store_entry;
  logic                         store_stage_pair;
  logic [ENTRY_BITS-1:0]        store_stage_entry;
  logic [REQUEST_BITS-1:0]      request_next;

  // Round robin among the set bits of request, starting after the one-hot
  // last. The order masks depend on last alone, so request passes two gates.
  function automatic logic [CANDIDATES-1:0] round_robin(input logic [CANDIDATES-1:0] request,
                                                        input logic [CANDIDATES-1:0] last);
    logic [CANDIDATES-1:0] earlier;
    logic [CANDIDATES-1:0] pick;
    for (int c = 0; c < CANDIDATES; c++) begin
      earlier = '0;
      for (int k = 1; k <= CANDIDATES; k++) begin
        for (int j = 0; j < CANDIDATES; j++) begin
          if (last[(c - k + CANDIDATES) % CANDIDATES] && ((j - c + CANDIDATES) % CANDIDATES > CANDIDATES - k)) begin
            earlier[j] = 1'b1;
          end
        end
      end
      pick[c] = request[c] && !(|(request & earlier));
    end
    return pick;
  endfunction

  // list the candidates, four load heads and then the two store releases
  for (genvar e = 0; e < QUAD_ELEMENTS; e++) begin : g_load_bank
    assign candidate_bank[e] = load_address[ADDRESS_BITS*e + BANK_LSB +: 2];
  end
  assign candidate_bank[QUAD_ELEMENTS] = store_bank[1:0];
  assign candidate_bank[QUAD_ELEMENTS+1] = store_bank[3:2];

  // A store granted in the last cycle takes the request register on the next
  // edge, so no load may be granted now. No store is granted then either
  // while a load waits, so that the loads meet the stores in the next cycle's
  // round robin and a streaming store pair can't shut them out.
  assign store_yield = store_stage_valid && (|load_valid);
  assign want = {store_valid & {2{!store_yield}}, load_valid & {QUAD_ELEMENTS{!store_stage_valid}}};

  // pick round robin per bank among the candidates that want it
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    always_comb begin
      for (int c = 0; c < CANDIDATES; c++) begin
        bank_request[b][c] = want[c] && (candidate_bank[c] == 2'(b));
      end
    end

    assign bank_winner[b] = round_robin(bank_request[b], bank_last[b]);
    assign bank_active[b] = |bank_request[b];

    // The load fields follow the first load in this bank's order, which comes
    // from registers alone. When a store or the store stage wins the bank
    // instead, no load is granted and the fields are not used.
    always_comb begin
      for (int e = 0; e < QUAD_ELEMENTS; e++) begin
        load_request[b][e] = load_valid[e] && (candidate_bank[e] == 2'(b));
      end
    end

    assign first_load[b] = round_robin({2'b00, load_request[b]}, bank_last[b]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_last[b] <= CANDIDATES'(1) << (CANDIDATES - 1);
      end else if (bank_grant[b]) begin
        bank_last[b] <= bank_winner[b];
      end
    end

    assign bank_store[b] = |bank_winner[b][QUAD_ELEMENTS +: 2];

    always_comb begin
      winner_store_entry[b] = '0;
      if (bank_winner[b][QUAD_ELEMENTS]) begin
        winner_store_entry[b] = store_entry[0 +: ENTRY_BITS];
      end else if (bank_winner[b][QUAD_ELEMENTS+1]) begin
        winner_store_entry[b] = store_entry[ENTRY_BITS +: ENTRY_BITS];
      end
    end

    // Select this bank's load fields ahead of the late bank choice. They stay
    // zero while the store stage owns the request register.
    always_comb begin
      winner_address[b] = '0;
      winner_entry[b] = '0;
      winner_element[b] = '0;
      for (int e = 0; e < QUAD_ELEMENTS; e++) begin
        if (first_load[b][e] && !store_stage_valid) begin
          winner_address[b] = winner_address[b] | load_address[ADDRESS_BITS*e +: ADDRESS_BITS];
          winner_entry[b] = winner_entry[b] | load_entry[ENTRY_BITS*e +: ENTRY_BITS];
          winner_element[b] = winner_element[b] | 2'(e);
        end
      end
    end
  end

  // Round robin over the banks that have a request and a credit. A credit that
  // returns in this cycle is used at once to keep the loop at three cycles.
  // Everything but the credit input is settled from registers first, so the
  // credit passes only the bank grant and the last level of each mux.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < BANKS; j++) begin
        bank_earlier[b][j] = 1'b0;
        for (int k = 1; k <= BANKS; k++) begin
          if (last_bank[(b - k + BANKS) % BANKS] && ((j - b + BANKS) % BANKS > BANKS - k)) begin
            bank_earlier[b][j] = 1'b1;
          end
        end
      end
    end
  end

  assign bank_held = bank_active & credits;
  assign bank_waiting = bank_active & ~credits;
  assign credit_available = credits | mem_req_credit;
  assign bank_ready = bank_held | (bank_waiting & mem_req_credit);
  assign any_grant = |bank_ready;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_grant
    assign bank_grant[b] = bank_ready[b] && !(|(bank_ready & bank_earlier[b]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_bank <= BANKS'(1) << (BANKS - 1);
      credits <= '1;
    end else begin
      if (any_grant) begin
        last_bank <= bank_grant;
      end
      credits <= credit_available & ~bank_grant;
    end
  end

  // spread the bank grant to the candidates
  always_comb begin
    grant = '0;
    load_request_valid = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_grant[b]) begin
        grant = grant | bank_winner[b];
        load_request_valid = load_request_valid | !bank_store[b];
      end
    end
  end

  assign load_grant = grant[QUAD_ELEMENTS-1:0];
  assign store_grant = grant[QUAD_ELEMENTS +: 2];

  // select the load fields of the granted bank
  always_comb begin
    load_request_address = '0;
    load_request_entry = '0;
    load_request_element = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_grant[b]) begin
        load_request_address = load_request_address | winner_address[b];
        load_request_entry = load_request_entry | winner_entry[b];
        load_request_element = load_request_element | winner_element[b];
      end
    end
  end

  // Track the store stage, the pair reads both macros on the grant edge. Each
  // pair gets its own flag, so that the request mux select stays local.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_stage_valid <= 1'b0;
      store_in_flight <= '0;
    end else begin
      store_stage_valid <= |store_grant;
      store_in_flight <= store_grant;
    end
  end

  // The stage fields load every cycle and count only while the stage is valid.
  always_comb begin
    granted_store_entry = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_grant[b]) begin
        granted_store_entry = granted_store_entry | winner_store_entry[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    store_stage_pair <= store_grant[1];
    store_stage_entry <= granted_store_entry;
  end

  // Load the quad request register. The load fields are zero while the store
  // stage is valid, so they are merged with an OR.
  always_comb begin
    request_next = '0;
    request_next[REQUEST_TAG_LSB + TAG_QUAD_LSB +: 2] = quad_id;
    if (store_stage_valid) begin
      request_next[REQUEST_ADDRESS_LSB +: ADDRESS_BITS] =
        store_address[ADDRESS_BITS*store_stage_pair +: ADDRESS_BITS];
      request_next[REQUEST_DATA_LSB +: DATA_BITS] = store_data[DATA_BITS*store_stage_pair +: DATA_BITS];
      request_next[REQUEST_MASK_LSB +: MASK_BITS] = store_mask[MASK_BITS*store_stage_pair +: MASK_BITS];
      request_next[REQUEST_TAG_LSB + TAG_ELEMENT_LSB +: 2] = {store_stage_pair, 1'b0};
      request_next[REQUEST_TAG_LSB + TAG_ENTRY_LSB +: ENTRY_BITS] = store_stage_entry;
    end
    request_next[REQUEST_ADDRESS_LSB +: ADDRESS_BITS] =
      request_next[REQUEST_ADDRESS_LSB +: ADDRESS_BITS] | load_request_address;
    request_next[REQUEST_TAG_LSB + TAG_ELEMENT_LSB +: 2] =
      request_next[REQUEST_TAG_LSB + TAG_ELEMENT_LSB +: 2] | load_request_element;
    request_next[REQUEST_TAG_LSB + TAG_ENTRY_LSB +: ENTRY_BITS] =
      request_next[REQUEST_TAG_LSB + TAG_ENTRY_LSB +: ENTRY_BITS] | load_request_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_req_valid <= 1'b0;
    end else begin
      mem_req_valid <= load_request_valid || store_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    mem_req_data <= request_next;
  end

  // Count requests on their way to the L1. The element is kept one-hot beside
  // the request register, so that the port flops drive nothing else.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= '0;
    end else begin
      for (int e = 0; e < QUAD_ELEMENTS; e++) begin
        issued[e] <= load_grant[e] || ((e % 2 == 0) && store_in_flight[e / 2]);
      end
    end
  end

  // Capture the quad return register with the element decoded, so that the
  // table fills start from flops. The quad field is not kept, because the port
  // partition returns only this quad's responses here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      for (int e = 0; e < QUAD_ELEMENTS; e++) begin
        return_valid[e] <= mem_rsp_valid && (mem_rsp_data[RESPONSE_TAG_LSB + TAG_ELEMENT_LSB +: 2] == 2'(e));
      end
    end
  end

  always_ff @(posedge clk) begin
    return_entry <= mem_rsp_data[RESPONSE_TAG_LSB + TAG_ENTRY_LSB +: ENTRY_BITS];
    return_data <= mem_rsp_data[RESPONSE_DATA_LSB +: DATA_BITS];
  end

  assign busy = (|issued) || store_stage_valid || (|return_valid) || (credits != '1);

endmodule
