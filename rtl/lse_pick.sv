// Ready-tag pick of one element pair

module lse_pick
  import lsu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // roles in effect
  input  logic                         fifo_leader,
  input  logic                         fifo_partner,
  input  logic                         follower_leader,
  input  logic                         follower_partner,
  input  logic                         chain,
  input  logic                         store,
  input  logic                         indirect,
  input  logic                         log_enable,

  // ready tables and pointers
  input  logic [BUFFER_DEPTH-1:0]      ready_leader,
  input  logic [BUFFER_DEPTH-1:0]      ready_partner,
  input  logic [BUFFER_INDEX_BITS:0]   release_leader,
  input  logic [BUFFER_INDEX_BITS-1:0] release_partner,
  input  logic [BUFFER_INDEX_BITS:0]   allocate_leader,
  input  logic [BUFFER_INDEX_BITS:0]   allocate_partner,
  input  logic                         replay_valid_leader,
  input  logic [BUFFER_INDEX_BITS-1:0] replay_head_leader,
  input  logic                         replay_valid_partner,
  input  logic [BUFFER_INDEX_BITS-1:0] replay_head_partner,

  // space at the output registers, tag FIFO and L1
  input  logic                         room_leader,
  input  logic                         room_partner,
  input  logic                         log_stop,
  input  logic                         store_grant,

  // macro reads
  output logic                         read_enable_leader,
  output logic [BUFFER_INDEX_BITS-1:0] read_address_leader,
  output logic                         read_enable_partner,
  output logic [BUFFER_INDEX_BITS-1:0] read_address_partner,

  // releases
  output logic                         release_table_leader,
  output logic [BUFFER_DEPTH-1:0]      release_select_leader,
  output logic                         release_table_partner,
  output logic [BUFFER_DEPTH-1:0]      release_select_partner,
  output logic                         advance_leader,
  output logic                         advance_partner,
  output logic                         replay_pop_leader,
  output logic                         replay_pop_partner,
  output logic                         issue_leader,
  output logic                         issue_from_partner,
  output logic                         issue_partner,
  output logic                         store_valid,
  output logic                         log_valid,
  output logic [BUFFER_INDEX_BITS-1:0] log_index
);

  localparam int INDEX_BITS = BUFFER_INDEX_BITS;
  localparam int DEPTH = BUFFER_DEPTH;

  logic [INDEX_BITS-1:0] head_leader;
  logic [INDEX_BITS-1:0] head_partner;
  logic                  chain_upper;
  logic                  head_ready_leader;
  logic                  head_ready_partner;
  logic                  chain_ready;
  logic                  store_ready;
  logic                  replay_ready_leader;
  logic                  replay_ready_partner;
  logic                  take_leader;
  logic                  take_partner;
  logic                  pick_leader;
  logic                  pick_partner;
  logic                  pick_indirect;
  logic                  store_release;

  logic [INDEX_BITS:0]   pointer_distance;
  logic [INDEX_BITS-1:0] search_start;
  logic [DEPTH-1:0]      at_or_above_start;
  logic [DEPTH-1:0]      candidate;
  logic [DEPTH-1:0]      upper_candidate;
  logic [DEPTH-1:0]      first_upper;
  logic [DEPTH-1:0]      first_any;
  logic                  any_upper;
  logic                  any_candidate;
  logic [INDEX_BITS-1:0] index_upper;
  logic [INDEX_BITS-1:0] index_any;
  logic [DEPTH-1:0]      search_select;
  logic [INDEX_BITS-1:0] search_index;

  logic [INDEX_BITS-1:0] table_address_leader;
  logic [INDEX_BITS-1:0] table_address_partner;

  // lowest set bit, with a log-depth prefix OR instead of a carry chain
  function automatic logic [DEPTH-1:0] lowest_set(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] prefix;
    prefix = bits;
    for (int span = 1; span < DEPTH; span = span * 2) begin
      prefix = prefix | (prefix << span);
    end
    return bits & ~(prefix << 1);
  endfunction

  function automatic logic [INDEX_BITS-1:0] encode(input logic [DEPTH-1:0] one_hot);
    logic [INDEX_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (one_hot[i]) begin
        index = index | INDEX_BITS'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [DEPTH-1:0] decode(input logic [INDEX_BITS-1:0] index);
    logic [DEPTH-1:0] one_hot;
    one_hot = '0;
    one_hot[index] = 1'b1;
    return one_hot;
  endfunction

  // ready bits at the in-order heads
  assign head_leader = release_leader[INDEX_BITS-1:0];
  assign head_partner = release_partner;
  assign chain_upper = release_leader[INDEX_BITS];

  assign head_ready_leader = ready_leader[head_leader];
  assign head_ready_partner = ready_partner[head_partner];
  assign chain_ready = chain_upper ? ready_partner[head_leader] : head_ready_leader;
  assign store_ready = head_ready_leader && ready_partner[head_leader];
  assign replay_ready_leader = replay_valid_leader && ready_leader[replay_head_leader];
  assign replay_ready_partner = replay_valid_partner && ready_partner[replay_head_partner];

  // in-order picks
  always_comb begin
    take_leader = 1'b0;
    if (fifo_leader) begin
      take_leader = head_ready_leader;
    end else if (follower_leader) begin
      take_leader = replay_ready_leader;
    end else if (chain) begin
      take_leader = chain_ready;
    end
  end

  always_comb begin
    take_partner = 1'b0;
    if (fifo_partner) begin
      take_partner = head_ready_partner;
    end else if (follower_partner) begin
      take_partner = replay_ready_partner;
    end
  end

  assign pick_leader = take_leader && room_leader;
  assign pick_partner = take_partner && room_partner;

  // Start the indirect search at the allocation pointer of the element that is
  // further ahead, which is the oldest entry that can still be in use. The start
  // is registered and lags by a cycle, which is harmless because an entry
  // allocated in the last cycle can't have both operands yet.
  assign pointer_distance = allocate_leader - allocate_partner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_start <= '0;
    end else if (pointer_distance[INDEX_BITS]) begin
      search_start <= allocate_partner[INDEX_BITS-1:0];
    end else begin
      search_start <= allocate_leader[INDEX_BITS-1:0];
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      at_or_above_start[i] = (INDEX_BITS'(i) >= search_start);
    end
  end

  // oldest entry with both operands
  assign candidate = ready_leader & ready_partner;
  assign upper_candidate = candidate & at_or_above_start;
  assign first_upper = lowest_set(upper_candidate);
  assign first_any = lowest_set(candidate);
  assign any_upper = |upper_candidate;
  assign any_candidate = |candidate;
  assign index_upper = encode(first_upper);
  assign index_any = encode(first_any);
  assign search_select = any_upper ? first_upper : first_any;
  assign search_index = any_upper ? index_upper : index_any;

  assign pick_indirect = indirect && any_candidate && room_leader && room_partner
                         && !(log_enable && log_stop);

  // store release waits for the arbiter
  assign store_valid = store && store_ready;
  assign store_release = store_valid && store_grant;

  // Macro read addresses. The indirect search result comes last in the mux
  // because it is the late input.
  assign table_address_leader = follower_leader ? replay_head_leader : head_leader;

  always_comb begin
    if (chain || store) begin
      table_address_partner = head_leader;
    end else if (follower_partner) begin
      table_address_partner = replay_head_partner;
    end else begin
      table_address_partner = head_partner;
    end
  end

  assign read_address_leader = indirect ? search_index : table_address_leader;
  assign read_address_partner = indirect ? search_index : table_address_partner;

  // Store reads run ahead of the grant: the macros read the head every cycle
  // while it is complete, so the read does not wait for the credit input.
  assign read_enable_leader = (pick_leader && !(chain && chain_upper)) || pick_indirect || store_valid;
  assign read_enable_partner = pick_partner || (pick_leader && chain && chain_upper) || pick_indirect
                               || store_valid;

  // table releases
  assign release_table_leader = (pick_leader && !(chain && chain_upper)) || pick_indirect || store_release;
  assign release_table_partner = pick_partner || (pick_leader && chain && chain_upper) || pick_indirect
                                 || store_release;
  assign release_select_leader = indirect ? search_select : decode(table_address_leader);
  assign release_select_partner = indirect ? search_select : decode(table_address_partner);

  // pointers and replay queues
  assign advance_leader = (pick_leader && !follower_leader) || store_release;
  assign advance_partner = pick_partner && !follower_partner;
  assign replay_pop_leader = pick_leader && follower_leader;
  assign replay_pop_partner = pick_partner && follower_partner;

  // words on their way to the output registers
  assign issue_leader = pick_leader || pick_indirect;
  assign issue_from_partner = chain && chain_upper;
  assign issue_partner = pick_partner || pick_indirect;

  // release order of an indirect pair
  assign log_valid = pick_indirect && log_enable;
  assign log_index = search_index;

endmodule
