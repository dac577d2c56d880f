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

  // table fills of this cycle and mode change
  input  logic                         fill_leader,
  input  logic                         fill_partner,
  input  logic [BUFFER_INDEX_BITS-1:0] fill_index,
  input  logic [BUFFER_DEPTH-1:0]      fill_decoded,
  input  logic                         clear,

  // space behind the macro outputs, tag FIFO and L1
  input  logic                         room_leader,
  input  logic                         room_partner,
  input  logic                         log_stop,
  input  logic                         store_in_flight,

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
  output logic [BUFFER_INDEX_BITS-1:0] store_index,
  output logic                         log_valid,
  output logic [BUFFER_INDEX_BITS-1:0] log_index,
  output logic                         waiting
);

  localparam int INDEX_BITS = BUFFER_INDEX_BITS;
  localparam int DEPTH = BUFFER_DEPTH;

  logic [INDEX_BITS-1:0] head_leader;
  logic [INDEX_BITS-1:0] head_partner;
  logic [INDEX_BITS-1:0] head_after_leader;
  logic [INDEX_BITS:0]   release_next_leader;
  logic [INDEX_BITS-1:0] release_next_partner;
  logic                  chain_upper;
  logic                  head_ready_leader;
  logic                  head_ready_partner;
  logic                  store_ready;
  logic [INDEX_BITS:0]   stored_leader;
  logic [INDEX_BITS:0]   stored_partner;
  logic                  replay_ready_leader;
  logic                  replay_ready_partner;
  logic                  take_leader;
  logic                  take_partner;
  logic                  pick_leader;
  logic                  pick_partner;
  logic                  pick_indirect;

  localparam int GROUP_BITS = 3;
  localparam int GROUP = 1 << GROUP_BITS;
  localparam int GROUPS = DEPTH / GROUP;

  logic [INDEX_BITS:0]   pointer_distance;
  logic [INDEX_BITS-1:0] search_start;
  logic [DEPTH-1:0]      upper;
  logic [DEPTH-1:0]      candidate;
  logic                  pick_valid;
  logic [INDEX_BITS-1:0] pick_index;
  logic [DEPTH-1:0]      pick_select;
  logic [DEPTH-1:0]      remaining;
  logic                  remaining_any;
  logic [INDEX_BITS-1:0] remaining_index;
  logic                  fill_completes;
  logic                  fill_upper;
  logic                  pick_upper;
  logic [DEPTH-1:0]      fill_select;
  logic                  fill_before_pick;
  logic                  next_valid;
  logic [INDEX_BITS-1:0] next_index;

  logic [INDEX_BITS-1:0] table_address_leader;
  logic [INDEX_BITS-1:0] table_address_partner;

  // Oldest set entry in rotated order: entries in upper first, then all of
  // them. The search runs over groups of eight so that the tree stays shallow.
  function automatic logic [INDEX_BITS:0] oldest(input logic [DEPTH-1:0] entries,
                                                 input logic [DEPTH-1:0] upper_entries);
    logic [2*DEPTH-1:0]                     doubled;
    logic [2*GROUPS-1:0]                    group_any;
    logic [2*GROUPS-1:0][GROUP_BITS-1:0]    local_index;
    logic [2*GROUPS-1:0]                    group_seen;
    logic [2*GROUPS-1:0]                    group_below;
    logic [INDEX_BITS-1:0]                  index;
    logic                                   found;
    doubled = {entries, entries & upper_entries};
    for (int g = 0; g < 2 * GROUPS; g++) begin
      group_any[g] = |doubled[g*GROUP +: GROUP];
      local_index[g] = '0;
      found = 1'b0;
      for (int i = 0; i < GROUP; i++) begin
        if (doubled[g*GROUP + i] && !found) begin
          local_index[g] = GROUP_BITS'(i);
          found = 1'b1;
        end
      end
    end
    group_seen = group_any;
    for (int span = 1; span < 2 * GROUPS; span = span * 2) begin
      group_seen = group_seen | (group_seen << span);
    end
    group_below = group_seen << 1;
    index = '0;
    for (int g = 0; g < 2 * GROUPS; g++) begin
      if (group_any[g] && !group_below[g]) begin
        index = index | {(INDEX_BITS-GROUP_BITS)'(g % GROUPS), local_index[g]};
      end
    end
    return {|group_any, index};
  endfunction

  // Ready bit of one entry after this cycle's fill
  function automatic logic ready_after_fill(input logic [DEPTH-1:0] ready,
                                            input logic fill,
                                            input logic [INDEX_BITS-1:0] fill_at,
                                            input logic [INDEX_BITS-1:0] index);
    return ready[index] || (fill && (fill_at == index));
  endfunction

  function automatic logic [DEPTH-1:0] decode(input logic [INDEX_BITS-1:0] index);
    logic [DEPTH-1:0] one_hot;
    one_hot = '0;
    one_hot[index] = 1'b1;
    return one_hot;
  endfunction

  assign head_leader = release_leader[INDEX_BITS-1:0];
  assign head_partner = release_partner;
  assign chain_upper = release_leader[INDEX_BITS];

  // Keep the ready bit at each in-order head in a register, so that the pick
  // does not wait for a 64-entry look-up. It is taken from the head that the
  // pointer moves to, with this cycle's fill. The entries behind a head are the
  // only ones that a pick or a hand-over clears, and load entries are never
  // ready when they are allocated. A chain head from depth upward lies in the
  // partner's table.
  assign release_next_leader = release_leader + (INDEX_BITS+1)'(advance_leader);
  assign release_next_partner = release_partner + INDEX_BITS'(advance_partner);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head_ready_leader <= 1'b0;
      head_ready_partner <= 1'b0;
    end else begin
      if (chain && release_next_leader[INDEX_BITS]) begin
        head_ready_leader <= ready_after_fill(ready_partner, fill_partner, fill_index,
                                              release_next_leader[INDEX_BITS-1:0]);
      end else begin
        head_ready_leader <= ready_after_fill(ready_leader, fill_leader, fill_index,
                                              release_next_leader[INDEX_BITS-1:0]);
      end
      head_ready_partner <= ready_after_fill(ready_partner, fill_partner, fill_index, release_next_partner);
    end
  end

  // look up the replayed heads
  assign replay_ready_leader = replay_valid_leader && ready_leader[replay_head_leader];
  assign replay_ready_partner = replay_valid_partner && ready_partner[replay_head_partner];

  // pick in order
  always_comb begin
    take_leader = 1'b0;
    if (fifo_leader) begin
      take_leader = head_ready_leader;
    end else if (follower_leader) begin
      take_leader = replay_ready_leader;
    end else if (chain) begin
      take_leader = head_ready_leader;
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
  // further ahead, which is the oldest entry that can still be in use. The
  // start and its mask lag the pointers by up to two cycles. That is harmless,
  // because the pointer never passes an entry with both operands and an entry
  // allocated in the last two cycles can't have its data yet.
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

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      upper[i] <= (INDEX_BITS'(i) >= search_start);
    end
  end

  // The indirect pick is found a cycle ahead, from the tables, the fill of this
  // cycle and whether the current pick is taken, so the read address comes
  // straight from a register. The latency is the same as a search in the cycle
  // of the read.
  assign candidate = ready_leader & ready_partner;
  assign pick_select = decode(pick_index);
  assign fill_select = fill_decoded & (({DEPTH{fill_leader}} & ready_partner) | ({DEPTH{fill_partner}} & ready_leader));
  assign remaining = (candidate | fill_select) & ~pick_select;
  assign {remaining_any, remaining_index} = oldest(remaining, upper);

  // without a release, the fill only has to be compared with the current pick
  assign fill_completes = |fill_select;
  assign fill_upper = |(fill_decoded & upper);
  assign pick_upper = |(pick_select & upper);
  assign fill_before_pick = fill_completes
                            && (!pick_valid || (fill_upper && !pick_upper)
                                || ((fill_upper == pick_upper) && (fill_index < pick_index)));

  always_comb begin
    if (pick_indirect) begin
      next_valid = remaining_any;
      next_index = remaining_index;
    end else begin
      next_valid = pick_valid || fill_completes;
      next_index = fill_before_pick ? fill_index : pick_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick_index <= next_index;
  end

  assign pick_indirect = indirect && pick_valid && room_leader && room_partner
                         && !(log_enable && log_stop);

  // A granted store leaves the table on the next edge, from the registered
  // store stage, so that the late grant drives no table flop. Meanwhile the
  // entry behind it is offered. Store halves are allocated ready and released
  // in order, so an entry is complete once both allocation pointers have
  // passed it, which the pointer distances show without a table look-up.
  assign head_after_leader = head_leader + 1'b1;
  assign store_index = store_in_flight ? head_after_leader : head_leader;
  assign stored_leader = allocate_leader - release_leader;
  assign stored_partner = allocate_partner - release_leader;
  assign store_ready = store_in_flight ? ((stored_leader > 1) && (stored_partner > 1))
                                       : ((stored_leader != 0) && (stored_partner != 0));
  assign store_valid = store && store_ready;

  // select the macro read addresses
  always_comb begin
    if (store) begin
      table_address_leader = store_index;
    end else if (follower_leader) begin
      table_address_leader = replay_head_leader;
    end else begin
      table_address_leader = head_leader;
    end
  end

  always_comb begin
    if (store) begin
      table_address_partner = store_index;
    end else if (chain) begin
      table_address_partner = head_leader;
    end else if (follower_partner) begin
      table_address_partner = replay_head_partner;
    end else begin
      table_address_partner = head_partner;
    end
  end

  assign read_address_leader = indirect ? pick_index : table_address_leader;
  assign read_address_partner = indirect ? pick_index : table_address_partner;

  // Store reads run ahead of the grant: the macros read the head every cycle
  // while it is complete, so the read does not wait for the credit input.
  assign read_enable_leader = (pick_leader && !(chain && chain_upper)) || pick_indirect || store_valid;
  assign read_enable_partner = pick_partner || (pick_leader && chain && chain_upper) || pick_indirect
                               || store_valid;

  // release table entries
  assign release_table_leader = (pick_leader && !(chain && chain_upper)) || pick_indirect || store_in_flight;
  assign release_table_partner = pick_partner || (pick_leader && chain && chain_upper) || pick_indirect
                                 || store_in_flight;
  assign release_select_leader = decode(store ? head_leader : read_address_leader);
  assign release_select_partner = decode(store ? head_leader : read_address_partner);

  // advance pointers and replay queues
  assign advance_leader = (pick_leader && !follower_leader) || store_in_flight;
  assign advance_partner = pick_partner && !follower_partner;
  assign replay_pop_leader = pick_leader && follower_leader;
  assign replay_pop_partner = pick_partner && follower_partner;

  // issue words to the output registers
  assign issue_leader = pick_leader || pick_indirect;
  assign issue_from_partner = chain && chain_upper;
  assign issue_partner = pick_partner || pick_indirect;

  // log the release order of an indirect pair
  assign log_valid = pick_indirect && log_enable;
  assign log_index = pick_index;

  // Report an entry that only the output registers hold back. An indirect
  // pick held by the tag FIFO does not count, since the followers may never
  // read on.
  assign waiting = take_leader || take_partner || (indirect && pick_valid && !(log_enable && log_stop));

endmodule
