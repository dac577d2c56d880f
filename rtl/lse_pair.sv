// Element pair with its buffers

module lse_pair
  import lsu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // MODE writes and status, element 0 is the leader
  input  logic [1:0]                    mode_write,
  input  logic [3:0]                    mode_write_data,
  output logic [7:0]                    mode_register,
  output logic [63:0]                   status,

  // PE ports
  input  logic                          input_enable,
  input  logic [1:0]                    pe_in_valid,
  output logic [1:0]                    pe_in_ready,
  input  logic [2*DATA_BITS-1:0]        pe_in_data,
  output logic [1:0]                    pe_out_valid,
  input  logic [1:0]                    pe_out_ready,
  output logic [2*DATA_BITS-1:0]        pe_out_data,

  // load requests
  output logic [1:0]                    request_valid,
  output logic [2*ADDRESS_BITS-1:0]     request_address,
  output logic [2*ENTRY_BITS-1:0]       request_entry,
  input  logic [1:0]                    request_grant,

  // store release
  output logic                          store_valid,
  output logic [1:0]                    store_bank,
  output logic [ENTRY_BITS-1:0]         store_entry,
  output logic [ADDRESS_BITS-1:0]       store_address,
  output logic [MASK_BITS-1:0]          store_mask,
  output logic [DATA_BITS-1:0]          store_data,

  // requests in flight and responses
  input  logic [1:0]                    issued,
  input  logic                          store_in_flight,
  input  logic [1:0]                    return_valid,
  input  logic [ENTRY_BITS-1:0]         return_entry,
  input  logic [DATA_BITS-1:0]          return_data,

  // tag FIFO
  input  logic                          log_stop,
  output logic                          log_valid,
  output logic [ENTRY_BITS-1:0]         log_data,
  input  logic [1:0]                    replay_valid,
  input  logic [2*ENTRY_BITS-1:0]       replay_data,
  output logic [1:0]                    replay_credit,

  // BIST
  input  logic                          bist_enable,
  input  logic                          bist_command_valid,
  input  logic [2:0]                    bist_op,
  input  logic [BIST_ADDRESS_BITS-1:0]  bist_address,
  input  logic                          bist_value,
  output logic [1:0]                    bist_fail,

  output logic                          changing,
  output logic                          idle
);

  localparam int INDEX_BITS = BUFFER_INDEX_BITS;
  localparam int DEPTH = BUFFER_DEPTH;

  // per element, index 0 leader, 1 partner
  logic [2:0]            mode_effective [2];
  logic                  role_load [2];
  logic                  role_write [2];
  logic                  role_follower [2];
  logic                  role_chain [2];
  logic                  input_open [2];
  logic                  entry_free [2];
  logic                  allocate [2];
  logic [INDEX_BITS:0]   allocate_pointer [2];
  logic [INDEX_BITS:0]   allocate_next [2];
  logic                  chain_upper_next;
  logic                  partner_taken;
  logic [DATA_BITS-1:0]  allocate_word [2];
  logic                  table_allocate [2];
  logic                  table_allocate_ready [2];
  logic [DEPTH-1:0]      allocate_decoded [2];
  logic [DEPTH-1:0]      table_allocate_select [2];
  logic                  table_fill [2];
  logic [DEPTH-1:0]      fill_decoded;
  logic                  table_release [2];
  logic [DEPTH-1:0]      table_release_select [2];
  logic [INDEX_BITS-1:0] release_index [2];
  logic [DEPTH-1:0]      table_valid [2];
  logic [DEPTH-1:0]      table_ready [2];
  logic                  release_advance [2];
  logic [INDEX_BITS:0]   release_pointer [2];
  logic                  replay_head_valid [2];
  logic [INDEX_BITS-1:0] replay_head [2];
  logic                  replay_pop [2];
  logic                  read_issue [2];
  logic                  read_from_partner [2];
  logic [DATA_BITS-1:0]  read_data [2];
  logic                  output_enable [2];
  logic                  output_free [2];
  logic                  output_room [2];
  logic [7:0]            outstanding [2];
  logic                  skid_empty [2];
  logic                  read_pending [2];
  logic                  request_empty [2];
  logic                  table_empty [2];
  logic                  element_idle [2];
  logic                  status_idle [2];

  logic                  read_enable [2];
  logic [INDEX_BITS-1:0] read_address [2];
  logic                  write_enable [2];
  logic [INDEX_BITS-1:0] write_address [2];
  logic [DATA_BITS-1:0]  write_data [2];

  logic [2:0]            mode_leader;
  logic [2:0]            mode_partner;
  logic                  log_enable;
  logic                  chain;
  logic                  store;
  logic                  indirect;
  logic                  pair_mode;
  logic                  fifo [2];
  logic                  follow_load [2];
  logic                  follow_value [2];
  logic                  chain_upper_allocate;
  logic                  chain_upper_return;
  logic [1:0]            bank [DEPTH];
  logic                  bank_write;
  logic [1:0]            bank_word;
  logic [INDEX_BITS-1:0] store_head_next;
  logic [INDEX_BITS-1:0] store_after_next;
  logic [1:0]            store_bank_head;
  logic [1:0]            store_bank_after;

  logic                  mode_apply;
  logic                  drained;
  logic                  skid_stuck;
  logic                  pick_waiting;
  logic                  pick_stop;
  logic                  stores_done;
  logic                  pick_store_valid;
  logic [INDEX_BITS-1:0] store_index;
  logic [MASK_BITS-1:0]  stored_mask;
  logic                  pick_log_valid;
  logic [INDEX_BITS-1:0] pick_log_index;

  // Entry free after this cycle's release
  function automatic logic free_after(input logic [DEPTH-1:0] valid,
                                      input logic release_table,
                                      input logic [INDEX_BITS-1:0] release_at,
                                      input logic [INDEX_BITS-1:0] index);
    return !valid[index] || (release_table && (release_at == index));
  endfunction

  // Roles are decoded from both MODE registers when a change takes effect, so
  // the pick and the buffer muxes start from flops. The leader's mode decides
  // for the pair.
  assign mode_leader = mode_register[2:0];
  assign mode_partner = mode_register[6:4];
  assign pair_mode = (mode_leader == MODE_CHAIN) || (mode_leader == MODE_STORE) || (mode_leader == MODE_INDIRECT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain <= 1'b0;
      store <= 1'b0;
      indirect <= 1'b0;
      log_enable <= 1'b0;
      fifo[0] <= 1'b0;
      fifo[1] <= 1'b0;
      follow_load[0] <= 1'b0;
      follow_load[1] <= 1'b0;
      follow_value[0] <= 1'b0;
      follow_value[1] <= 1'b0;
    end else if (mode_apply) begin
      chain <= (mode_leader == MODE_CHAIN);
      store <= (mode_leader == MODE_STORE);
      indirect <= (mode_leader == MODE_INDIRECT);
      log_enable <= (mode_leader == MODE_INDIRECT) && mode_register[3];
      fifo[0] <= (mode_leader == MODE_FIFO);
      fifo[1] <= !pair_mode && (mode_partner == MODE_FIFO);
      follow_load[0] <= (mode_leader == MODE_FOLLOW_LOAD);
      follow_load[1] <= !pair_mode && (mode_partner == MODE_FOLLOW_LOAD);
      follow_value[0] <= (mode_leader == MODE_FOLLOW_VALUE);
      follow_value[1] <= !pair_mode && (mode_partner == MODE_FOLLOW_VALUE);
    end
  end

  assign role_load[0] = fifo[0] || chain || indirect || follow_load[0];
  assign role_load[1] = fifo[1] || indirect || follow_load[1];
  assign role_write[0] = store || follow_value[0];
  assign role_write[1] = store || follow_value[1];
  assign role_follower[0] = follow_load[0] || follow_value[0];
  assign role_follower[1] = follow_load[1] || follow_value[1];
  assign role_chain[0] = chain;
  assign role_chain[1] = 1'b0;

  // Mode change: close both inputs, let the skid words take tags and every
  // request come back, then stop the pick and apply both MODE registers
  // together. The stop is registered to keep the drain test off the pick, so
  // a word picked in the cycle before is still read and then discarded with
  // the words at the macro outputs and in the catch registers.
  // Skid words that wait for an entry which only a word from a closed input
  // or a replay tag could free would hold the change for ever. They are
  // dropped once no word takes a tag and the pick has nothing that only the
  // PE holds back, because no entry can be freed after that.
  assign skid_stuck = !allocate[0] && !allocate[1] && !pick_waiting && !read_pending[0] && !read_pending[1];
  assign drained = ((skid_empty[0] && skid_empty[1]) || skid_stuck) && request_empty[0] && request_empty[1]
                   && (outstanding[0] == 8'd0) && (outstanding[1] == 8'd0)
                   && !(|issued) && !store_in_flight && !pick_store_valid;
  assign mode_apply = changing && pick_stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      changing <= 1'b0;
      pick_stop <= 1'b0;
    end else begin
      if (|mode_write) begin
        changing <= 1'b1;
      end else if (mode_apply) begin
        changing <= 1'b0;
      end
      pick_stop <= changing && drained;
    end
  end

  assign input_open[0] = role_load[0] || role_write[0];
  assign input_open[1] = role_load[1] || role_write[1];

  // Keep whether the entry at each allocation pointer is free in a register,
  // taken from the entry that the pointer moves to after this cycle's updates,
  // so that allocation and the buffer write start from flops. Chain entries
  // from depth upward lie in the partner, where the leader also allocates.
  assign chain_upper_allocate = chain && allocate_pointer[0][INDEX_BITS];
  assign allocate_next[0] = allocate_pointer[0] + (INDEX_BITS+1)'(allocate[0]);
  assign allocate_next[1] = allocate_pointer[1] + (INDEX_BITS+1)'(allocate[1]);
  assign chain_upper_next = chain && allocate_next[0][INDEX_BITS];
  assign partner_taken = allocate[0] && chain_upper_allocate
                         && (allocate_pointer[0][INDEX_BITS-1:0] == allocate_next[1][INDEX_BITS-1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n || mode_apply) begin
      entry_free[0] <= 1'b1;
      entry_free[1] <= 1'b1;
    end else begin
      if (chain_upper_next) begin
        entry_free[0] <= free_after(table_valid[1], table_release[1], release_index[1],
                                    allocate_next[0][INDEX_BITS-1:0]);
      end else begin
        entry_free[0] <= free_after(table_valid[0], table_release[0], release_index[0],
                                    allocate_next[0][INDEX_BITS-1:0]);
      end
      entry_free[1] <= free_after(table_valid[1], table_release[1], release_index[1],
                                  allocate_next[1][INDEX_BITS-1:0]) && !partner_taken;
    end
  end

  assign table_allocate[0] = allocate[0] && !chain_upper_allocate;
  assign table_allocate[1] = allocate[1] || (allocate[0] && chain_upper_allocate);
  assign table_allocate_ready[0] = role_write[0];
  assign table_allocate_ready[1] = role_write[1];
  // decode entries once for both tables, the bank bits and the pick
  assign allocate_decoded[0] = DEPTH'(1) << allocate_pointer[0][INDEX_BITS-1:0];
  assign allocate_decoded[1] = DEPTH'(1) << allocate_pointer[1][INDEX_BITS-1:0];
  assign fill_decoded = DEPTH'(1) << return_entry[INDEX_BITS-1:0];

  assign table_allocate_select[0] = allocate_decoded[0];
  assign table_allocate_select[1] = chain ? allocate_decoded[0] : allocate_decoded[1];

  // mark returned load data, store responses only count
  assign chain_upper_return = chain && return_entry[INDEX_BITS];
  assign table_fill[0] = return_valid[0] && !store && !chain_upper_return;
  assign table_fill[1] = return_valid[1] || (return_valid[0] && chain_upper_return);

  // Bank of each store address, beside the ready table. A free entry at the
  // allocation pointer follows the skid head until it is taken, so the write
  // does not wait for the allocation decision. Only store align reads it.
  assign bank_write = entry_free[0] && !chain_upper_allocate;
  assign bank_word = allocate_word[0][BANK_LSB +: 2];

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (allocate_decoded[0][i] && bank_write) begin
        bank[i] <= bank_word;
      end
    end
  end

  // Keep the banks of the store head and of the entry behind it in registers,
  // taken after this cycle's release and write, so that the arbiter starts
  // from flops.
  assign store_head_next = release_pointer[0][INDEX_BITS-1:0] + INDEX_BITS'(store_in_flight);
  assign store_after_next = store_head_next + 1'b1;

  always_ff @(posedge clk) begin
    if (bank_write && (allocate_pointer[0][INDEX_BITS-1:0] == store_head_next)) begin
      store_bank_head <= bank_word;
    end else begin
      store_bank_head <= bank[store_head_next];
    end
    if (bank_write && (allocate_pointer[0][INDEX_BITS-1:0] == store_after_next)) begin
      store_bank_after <= bank_word;
    end else begin
      store_bank_after <= bank[store_after_next];
    end
  end

  // write the buffers from the skid in store align and follower value, else from L1
  assign write_enable[0] = table_fill[0] || (allocate[0] && role_write[0]);
  assign write_enable[1] = table_fill[1] || (allocate[1] && role_write[1]);
  assign write_address[0] = role_write[0] ? allocate_pointer[0][INDEX_BITS-1:0] : return_entry[INDEX_BITS-1:0];
  assign write_address[1] = role_write[1] ? allocate_pointer[1][INDEX_BITS-1:0] : return_entry[INDEX_BITS-1:0];
  assign write_data[0] = role_write[0] ? allocate_word[0] : return_data;
  assign write_data[1] = role_write[1] ? allocate_word[1] : return_data;

  // elements
  for (genvar e = 0; e < 2; e++) begin : g_element
    lse_element u_element (
      .clk                  (clk),
      .rst_n                (rst_n),
      .mode_write           (mode_write[e]),
      .mode_write_data      (mode_write_data),
      .mode_apply           (mode_apply),
      .mode_register        (mode_register[4*e +: 4]),
      .mode_effective       (mode_effective[e]),
      .role_load            (role_load[e]),
      .role_write           (role_write[e]),
      .role_follower        (role_follower[e]),
      .role_chain           (role_chain[e]),
      .input_enable         (input_enable),
      .input_open           (input_open[e] && !changing && !(|mode_write)),
      .pe_in_valid          (pe_in_valid[e]),
      .pe_in_ready          (pe_in_ready[e]),
      .pe_in_data           (pe_in_data[DATA_BITS*e +: DATA_BITS]),
      .entry_free           (entry_free[e]),
      .allocate             (allocate[e]),
      .allocate_pointer     (allocate_pointer[e]),
      .allocate_word        (allocate_word[e]),
      .request_valid        (request_valid[e]),
      .request_address      (request_address[ADDRESS_BITS*e +: ADDRESS_BITS]),
      .request_entry        (request_entry[ENTRY_BITS*e +: ENTRY_BITS]),
      .request_grant        (request_grant[e]),
      .table_allocate       (table_allocate[e]),
      .table_allocate_ready (table_allocate_ready[e]),
      .table_allocate_select (table_allocate_select[e]),
      .table_fill           (table_fill[e]),
      .table_fill_select    (fill_decoded),
      .table_release        (table_release[e]),
      .table_release_select (table_release_select[e]),
      .table_valid          (table_valid[e]),
      .table_ready          (table_ready[e]),
      .release_advance      (release_advance[e]),
      .release_pointer      (release_pointer[e]),
      .replay_valid         (replay_valid[e]),
      .replay_data          (replay_data[ENTRY_BITS*e +: ENTRY_BITS]),
      .replay_head_valid    (replay_head_valid[e]),
      .replay_head          (replay_head[e]),
      .replay_pop           (replay_pop[e]),
      .replay_credit        (replay_credit[e]),
      .read_issue           (read_issue[e]),
      .read_from_partner    (read_from_partner[e]),
      .read_index           (read_address[e]),
      .own_read_data        (read_data[e]),
      .partner_read_data    (read_data[1-e]),
      .output_enable        (output_enable[e]),
      .output_free          (output_free[e]),
      .output_room          (output_room[e]),
      .pe_out_valid         (pe_out_valid[e]),
      .pe_out_ready         (pe_out_ready[e]),
      .pe_out_data          (pe_out_data[DATA_BITS*e +: DATA_BITS]),
      .issued               (issued[e]),
      .responded            (return_valid[e]),
      .outstanding          (outstanding[e]),
      .skid_empty           (skid_empty[e]),
      .read_pending         (read_pending[e]),
      .request_empty        (request_empty[e]),
      .table_empty          (table_empty[e]),
      .idle                 (element_idle[e])
    );
  end

  // indirect align loads both output registers on the same edge
  assign output_enable[0] = indirect ? (output_free[0] && output_free[1]) : output_free[0];
  assign output_enable[1] = indirect ? (output_free[0] && output_free[1]) : output_free[1];

  // ready-tag pick
  lse_pick u_pick (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .fifo_leader            (fifo[0]),
    .fifo_partner           (fifo[1]),
    .follower_leader        (role_follower[0]),
    .follower_partner       (role_follower[1]),
    .chain                  (chain),
    .store                  (store),
    .indirect               (indirect),
    .log_enable             (log_enable),
    .ready_leader           (table_ready[0]),
    .ready_partner          (table_ready[1]),
    .release_leader         (release_pointer[0]),
    .release_partner        (release_pointer[1][INDEX_BITS-1:0]),
    .allocate_leader        (allocate_pointer[0]),
    .allocate_partner       (allocate_pointer[1]),
    .replay_valid_leader    (replay_head_valid[0]),
    .replay_head_leader     (replay_head[0]),
    .replay_valid_partner   (replay_head_valid[1]),
    .replay_head_partner    (replay_head[1]),
    .room_leader            (output_room[0] && !pick_stop),
    .room_partner           (output_room[1] && !pick_stop),
    .fill_leader            (table_fill[0]),
    .fill_partner           (table_fill[1]),
    .fill_index             (return_entry[INDEX_BITS-1:0]),
    .fill_decoded           (fill_decoded),
    .clear                  (mode_apply),
    .log_stop               (log_stop),
    .store_in_flight        (store_in_flight),
    .read_enable_leader     (read_enable[0]),
    .read_address_leader    (read_address[0]),
    .read_enable_partner    (read_enable[1]),
    .read_address_partner   (read_address[1]),
    .release_table_leader   (table_release[0]),
    .release_select_leader  (table_release_select[0]),
    .release_table_partner  (table_release[1]),
    .release_select_partner (table_release_select[1]),
    .advance_leader         (release_advance[0]),
    .advance_partner        (release_advance[1]),
    .replay_pop_leader      (replay_pop[0]),
    .replay_pop_partner     (replay_pop[1]),
    .issue_leader           (read_issue[0]),
    .issue_from_partner     (read_from_partner[0]),
    .issue_partner          (read_issue[1]),
    .store_valid            (pick_store_valid),
    .store_index            (store_index),
    .log_valid              (pick_log_valid),
    .log_index              (pick_log_index),
    .waiting                (pick_waiting)
  );

  assign read_from_partner[1] = 1'b0;

  // entries that the pick releases from each table
  assign release_index[0] = store ? release_pointer[0][INDEX_BITS-1:0] : read_address[0];
  assign release_index[1] = store ? release_pointer[0][INDEX_BITS-1:0] : read_address[1];

  // place the buffers behind their BIST collars
  for (genvar e = 0; e < 2; e++) begin : g_buffer
    logic                  macro_read_enable;
    logic [INDEX_BITS-1:0] macro_read_address;
    logic                  macro_write_enable;
    logic [INDEX_BITS-1:0] macro_write_address;
    logic [DATA_BITS-1:0]  macro_write_data;
    logic [DATA_BITS-1:0]  macro_write_mask;

    bist_collar #(
      .DEPTH      (DEPTH),
      .INDEX_BITS (INDEX_BITS),
      .WIDTH      (DATA_BITS)
    ) u_collar (
      .clk                 (clk),
      .rst_n               (rst_n),
      .bist_enable         (bist_enable),
      .bist_command_valid  (bist_command_valid),
      .bist_op             (bist_op),
      .bist_address        (bist_address),
      .bist_value          (bist_value),
      .read_enable         (read_enable[e]),
      .read_address        (read_address[e]),
      .write_enable        (write_enable[e]),
      .write_address       (write_address[e]),
      .write_data          (write_data[e]),
      .write_mask          ('1),
      .macro_read_enable   (macro_read_enable),
      .macro_read_address  (macro_read_address),
      .macro_write_enable  (macro_write_enable),
      .macro_write_address (macro_write_address),
      .macro_write_data    (macro_write_data),
      .macro_write_mask    (macro_write_mask),
      .macro_read_data     (read_data[e]),
      .fail                (bist_fail[e])
    );

    sram_64x64_1r1w u_buffer (
      .clk           (clk),
      .read_enable   (macro_read_enable),
      .read_address  (macro_read_address),
      .read_data     (read_data[e]),
      .write_enable  (macro_write_enable),
      .write_address (macro_write_address),
      .write_data    (macro_write_data),
      .write_mask    (macro_write_mask)
    );
  end

  // send the store from the two macros
  assign store_valid = pick_store_valid;
  assign store_bank = store_in_flight ? store_bank_after : store_bank_head;
  assign store_entry = ENTRY_BITS'(store_index);
  assign store_address = read_data[0][ADDRESS_BITS-1:0];

  // A zero byte mask means all eight bytes. It is resolved after the macro,
  // where the path has slack, rather than on the buffer write.
  assign stored_mask = read_data[0][STORE_MASK_LSB +: MASK_BITS];
  assign store_mask = (stored_mask == '0) ? '1 : stored_mask;
  assign store_data = read_data[1];

  // log the release order to the tag FIFO, registered in the quad
  assign log_valid = pick_log_valid;
  assign log_data = ENTRY_BITS'(pick_log_index);

  // assemble the status words
  assign stores_done = !store || (skid_empty[0] && skid_empty[1] && table_empty[0] && table_empty[1]
                                  && (outstanding[0] == 8'd0) && !issued[0] && !store_in_flight);

  // A chain leader's entries from depth upward lie in the partner's table,
  // so its idle bit also waits for that table to empty.
  assign status_idle[0] = element_idle[0] && (!chain || table_empty[1]);
  assign status_idle[1] = element_idle[1];

  for (genvar e = 0; e < 2; e++) begin : g_status
    assign status[32*e +: 32] = {13'd0, mode_effective[e], 5'd0, status_idle[e], stores_done,
                                 changing, outstanding[e]};
  end

  assign idle = element_idle[0] && element_idle[1] && !changing;

endmodule
