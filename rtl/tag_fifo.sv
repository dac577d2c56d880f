// Shared tag FIFO

module tag_fifo
  import lsu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // top register writes
  input  logic                           write_valid,
  input  logic [5:0]                     write_offset,
  input  logic [ELEMENTS-1:0]            write_data,
  output logic [3:0]                     tag_control,
  output logic [ELEMENTS-1:0]            followers,

  // release order of the leader pair
  input  logic [QUADS-1:0]               tag_log_valid,
  input  logic [QUADS*ENTRY_BITS-1:0]    tag_log_data,
  output logic                           tag_log_stop,

  // replay to follower elements
  input  logic [QUADS-1:0]               quad_awake,
  output logic [ELEMENTS-1:0]            tag_replay_valid,
  output logic [ELEMENTS*ENTRY_BITS-1:0] tag_replay_data,
  input  logic [ELEMENTS-1:0]            tag_replay_credit,
  output logic [QUADS-1:0]               replay_pending
);

  localparam int INDEX_BITS = $clog2(TAG_FIFO_DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;
  localparam int CREDIT_BITS = $clog2(REPLAY_DEPTH + 1);

  logic                      clear;
  logic                      restart;
  logic                      log_valid;
  logic [ENTRY_BITS-1:0]     log_data;
  logic [ENTRY_BITS-1:0]     entry [TAG_FIFO_DEPTH];
  logic [POINTER_BITS-1:0]   head;
  logic [POINTER_BITS-1:0]   tail;
  logic [POINTER_BITS-1:0]   used;
  logic                      all_read;

  logic [POINTER_BITS-1:0]   pointer [ELEMENTS];
  logic [CREDIT_BITS-1:0]    credit [ELEMENTS];
  logic [ELEMENTS-1:0]       credit_return;
  logic [ELEMENTS-1:0]       candidate;
  logic [ELEMENTS-1:0]       grant;
  logic [ELEMENTS-1:0]       read_lane;

  logic [1:0]                last [QUADS];
  logic [1:0]                element;
  logic [POINTER_BITS-1:0]   read_pointer [QUADS];
  logic [INDEX_BITS-1:0]     read_index [QUADS];
  logic [ENTRY_BITS-1:0]     replay_data [QUADS];

  // configuration registers
  assign clear = write_valid && (write_offset == TOP_TAG_CONTROL || write_offset == TOP_FOLLOWERS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_control <= '0;
      followers <= '0;
    end else if (write_valid && write_offset == TOP_TAG_CONTROL) begin
      tag_control <= write_data[3:0];
    end else if (write_valid && write_offset == TOP_FOLLOWERS) begin
      followers <= write_data[ELEMENTS-1:0];
    end
  end

  // Follow a rewrite with a restart word to every element on the next edge.
  // It empties each replay queue of the old loop's tags, those already on
  // their way included.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else begin
      restart <= clear;
    end
  end

  // take the leader quad's log
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      log_valid <= 1'b0;
    end else begin
      log_valid <= tag_control[0] && tag_log_valid[tag_control[2:1]];
    end
  end

  always_ff @(posedge clk) begin
    log_data <= tag_log_data[tag_control[2:1]*ENTRY_BITS +: ENTRY_BITS];
  end

  // store the log
  always_ff @(posedge clk) begin
    if (log_valid) begin
      entry[head[INDEX_BITS-1:0]] <= log_data;
    end
  end

  // free an entry once every enabled follower has read it
  always_comb begin
    all_read = 1'b1;
    for (int f = 0; f < ELEMENTS; f++) begin
      if (followers[f] && pointer[f] == tail) begin
        all_read = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head <= '0;
      tail <= '0;
    end else begin
      head <= head + POINTER_BITS'(log_valid);
      tail <= tail + POINTER_BITS'(tail != head && all_read);
    end
  end

  // stop the leader while fewer than the stop level are free
  assign used = head - tail;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tag_log_stop <= 1'b0;
    end else begin
      tag_log_stop <= used > POINTER_BITS'(TAG_FIFO_DEPTH - TAG_LOG_STOP_LEVEL);
    end
  end

  // find followers with a tag to replay and a credit
  always_comb begin
    for (int f = 0; f < ELEMENTS; f++) begin
      candidate[f] = followers[f] && pointer[f] != head && credit[f] != '0;
    end
  end

  // Register the wake cause of each quad. The clock roots sit by the quads,
  // across the die from here, and there the cause meets the PE valids from
  // the north edge. The tag waits here until its quad is awake.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_pending <= '0;
    end else begin
      for (int q = 0; q < QUADS; q++) begin
        replay_pending[q] <= |candidate[q*QUAD_ELEMENTS +: QUAD_ELEMENTS];
      end
    end
  end

  // pick one follower per awake quad, round robin
  always_comb begin
    grant = '0;
    for (int q = 0; q < QUADS; q++) begin
      for (int k = 1; k <= QUAD_ELEMENTS; k++) begin
        element = last[q] + 2'(k);
        if (quad_awake[q] && grant[q*QUAD_ELEMENTS +: QUAD_ELEMENTS] == '0 && candidate[q*QUAD_ELEMENTS + int'(element)]) begin
          grant[q*QUAD_ELEMENTS + int'(element)] = 1'b1;
        end
      end
    end
  end

  // select the granted follower's pointer
  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      read_pointer[q] = '0;
      for (int e = 0; e < QUAD_ELEMENTS; e++) begin
        read_pointer[q] = read_pointer[q] | ({POINTER_BITS{grant[q*QUAD_ELEMENTS + e]}} & pointer[q*QUAD_ELEMENTS + e]);
      end
    end
  end

  // Read the entry one cycle after the grant to keep the arbiter and the
  // 64-to-1 read multiplexer in separate cycles. The pointer has already
  // moved on, but the entry stays valid because the tail waits for it.
  for (genvar q = 0; q < QUADS; q++) begin : gen_quad
    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        last[q] <= '0;
      end else if (|grant[q*QUAD_ELEMENTS +: QUAD_ELEMENTS]) begin
        last[q] <= 2'(grant[q*QUAD_ELEMENTS + 1] ? 1 : grant[q*QUAD_ELEMENTS + 2] ? 2 : grant[q*QUAD_ELEMENTS + 3] ? 3 : 0);
      end
    end

    always_ff @(posedge clk) begin
      if (|grant[q*QUAD_ELEMENTS +: QUAD_ELEMENTS]) begin
        read_index[q] <= read_pointer[q][INDEX_BITS-1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        replay_data[q] <= ENTRY_BITS'(1) << (ENTRY_BITS - 1);
      end else if (|read_lane[q*QUAD_ELEMENTS +: QUAD_ELEMENTS]) begin
        replay_data[q] <= entry[read_index[q]];
      end
    end

    for (genvar e = 0; e < QUAD_ELEMENTS; e++) begin : gen_lane
      assign tag_replay_data[(q*QUAD_ELEMENTS + e)*ENTRY_BITS +: ENTRY_BITS] = replay_data[q];
    end
  end

  // advance read pointers and credits
  // Credits that come back in the two cycles after a rewrite are for tags of
  // the old loop, so they are dropped.
  always_ff @(posedge clk) begin
    if (!rst_n || clear || restart) begin
      credit_return <= '0;
    end else begin
      credit_return <= tag_replay_credit;
    end
  end

  for (genvar f = 0; f < ELEMENTS; f++) begin : gen_follower
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer[f] <= '0;
        credit[f] <= CREDIT_BITS'(REPLAY_DEPTH);
        read_lane[f] <= 1'b0;
        tag_replay_valid[f] <= 1'b0;
      end else if (clear) begin
        pointer[f] <= '0;
        credit[f] <= CREDIT_BITS'(REPLAY_DEPTH);
        read_lane[f] <= 1'b0;
        tag_replay_valid[f] <= 1'b1;
      end else begin
        pointer[f] <= pointer[f] + POINTER_BITS'(grant[f]);
        credit[f] <= credit[f] + CREDIT_BITS'(credit_return[f]) - CREDIT_BITS'(grant[f]);
        read_lane[f] <= grant[f];
        tag_replay_valid[f] <= read_lane[f];
      end
    end
  end

endmodule
