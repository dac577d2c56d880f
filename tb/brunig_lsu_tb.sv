// Brunig-LSU testbench
`timescale 1ns/1ps

module brunig_lsu_tb;
  import lsu_pkg::*;

  localparam int MAX_ITERATIONS = 2048;
  localparam int MAX_RECORDS = 8192;
  localparam int ERROR_LIMIT = 20;
  localparam int RESET_EDGES = 4;
  localparam int RESET_TAIL = 2;
  localparam int LATE_DROP_WINDOW = 128;
  localparam int SETTLE_CYCLES = 16;
  localparam int LATENCY_WARMUP = 8;
  localparam int STATUS_MARGIN = 8;
  localparam int SKID_WORDS = 2;
  localparam int WAKE_LIMIT = 32;
  localparam int IDLE_LIMIT = 16;
  localparam int WATCHDOG_CYCLES = 30000;
  localparam int CLOSING_LIMIT = 300;
  localparam int AGE_MARGIN = 16;
  localparam int PICK_AHEAD = 3;
  localparam int GRACE_CYCLES = 16;
  localparam int AHEAD_LIMIT = 2;
  localparam int BURST_SLACK = 14;

  // vector record kinds
  localparam logic [7:0] KIND_WRITE = 8'h01;
  localparam logic [7:0] KIND_ITERATION = 8'h02;
  localparam logic [7:0] KIND_ALTERNATE = 8'h03;
  localparam logic [7:0] KIND_READ = 8'h04;
  localparam logic [7:0] KIND_START = 8'h05;
  localparam logic [7:0] KIND_BIST = 8'h06;
  localparam logic [7:0] KIND_END = 8'hFF;

  // what an element does with its words
  localparam int ROLE_OFF = 0;
  localparam int ROLE_FIFO = 1;
  localparam int ROLE_CHAIN = 2;
  localparam int ROLE_CHAIN_PARTNER = 3;
  localparam int ROLE_STORE_ADDRESS = 4;
  localparam int ROLE_STORE_DATA = 5;
  localparam int ROLE_INDIRECT = 6;
  localparam int ROLE_FOLLOW_LOAD = 7;
  localparam int ROLE_FOLLOW_VALUE = 8;

  // ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_SINGLE_DROPS = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_HELD_LOW = 3;
  localparam int READY_ONE_IN_FOUR = 4;

  // L1 answer order
  localparam int ORDER_RANDOM = 0;
  localparam int ORDER_OLDEST = 1;
  localparam int ORDER_NEWEST = 2;

  // clock
  real period_ns = 1.0;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // design ports
  logic                           rst_n = 1'b0;
  logic [ELEMENTS-1:0]            pe_in_valid = '0;
  logic [ELEMENTS-1:0]            pe_in_ready;
  logic [ELEMENTS*DATA_BITS-1:0]  pe_in_data = '0;
  logic [ELEMENTS-1:0]            pe_out_valid;
  logic [ELEMENTS-1:0]            pe_out_ready = '1;
  logic [ELEMENTS*DATA_BITS-1:0]  pe_out_data;
  logic [BANKS-1:0]               l1_req_valid;
  logic [BANKS-1:0]               l1_req_ready;
  logic [BANKS*REQUEST_BITS-1:0]  l1_req_data;
  logic [BANKS-1:0]               l1_rsp_valid;
  logic [BANKS*RESPONSE_BITS-1:0] l1_rsp_data;
  logic                           cfg_in_valid = 1'b0;
  logic                           cfg_in_ready;
  logic [31:0]                    cfg_in_data = '0;
  logic                           cfg_out_valid;
  logic                           cfg_out_ready = 1'b1;
  logic [31:0]                    cfg_out_data;
  logic                           test_mode = 1'b0;
  logic                           scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]         scan_in = '0;
  logic [SCAN_CHAINS-1:0]         scan_out;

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

  // run state
  int    cycle = 0;
  int    errors = 0;
  string test_name = "";
  logic  checks_on = 1'b0;

  // L1 banks
  int l1_latency_min = 20;
  int l1_latency_max = 20;
  int l1_ready_mode = READY_ALWAYS;
  int l1_drop_percent = 0;
  int l1_order = ORDER_RANDOM;
  logic l1_hold = 1'b0;
  logic [BANKS-1:0] l1_hold_bank = '0;
  int l1_due_align = 0;
  int l1_errors [BANKS];
  int l1_outstanding [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : l1
    l1_bank_model #(.BANK(b)) u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .enable       (checks_on),
      .cycle        (cycle),
      .latency_min  (l1_latency_min),
      .latency_max  (l1_latency_max),
      .ready_mode   (l1_ready_mode),
      .drop_percent (l1_drop_percent),
      .order_mode   (l1_order),
      .hold         (l1_hold || l1_hold_bank[b]),
      .due_align    (l1_due_align),
      .req_valid    (l1_req_valid[b]),
      .req_ready    (l1_req_ready[b]),
      .req_data     (l1_req_data[REQUEST_BITS*b +: REQUEST_BITS]),
      .rsp_valid    (l1_rsp_valid[b]),
      .rsp_data     (l1_rsp_data[RESPONSE_BITS*b +: RESPONSE_BITS]),
      .errors       (l1_errors[b]),
      .outstanding  (l1_outstanding[b])
    );
  end

  // vectors
  logic [175:0] records [MAX_RECORDS];
  int           record_count = 0;

  // configuration seen by the bench
  logic [3:0]  mode_register [ELEMENTS];
  logic [3:0]  mode_applied [ELEMENTS];
  int          role [ELEMENTS];
  logic        closing [ELEMENTS];
  int          closing_since [ELEMENTS];
  int          pair_activity [ELEMENTS];
  int          off_since [ELEMENTS];
  logic [3:0]  tag_control = '0;
  logic [15:0] followers = '0;

  // iterations of each element since its mode took effect
  logic [63:0] in_word [ELEMENTS][MAX_ITERATIONS];
  int          in_cycle [ELEMENTS][MAX_ITERATIONS];
  logic [63:0] rsp_data [ELEMENTS][MAX_ITERATIONS];
  int          rsp_cycle [ELEMENTS][MAX_ITERATIONS];
  int          rsp_settled [ELEMENTS][MAX_ITERATIONS];
  logic        requested [ELEMENTS][MAX_ITERATIONS];
  logic        released [ELEMENTS][MAX_ITERATIONS];
  int          in_count [ELEMENTS];
  int          released_count [ELEMENTS];
  int          transfer_count [ELEMENTS];
  int          transfer_cycle [ELEMENTS];
  int          request_floor [ELEMENTS];
  int          release_floor [ELEMENTS];
  int          answered_stores [ELEMENTS];
  int          store_answer_cycle [ELEMENTS];
  int          outstanding [ELEMENTS];
  int          follower_position [ELEMENTS];
  logic [63:0] ahead [ELEMENTS][$];
  logic [63:0] retired_words [ELEMENTS][$];
  int          grace_until [ELEMENTS];
  logic        overfilled [ELEMENTS];
  int          log_order [$];
  int          discarded [$];
  int          overtakes = 0;
  int          age_margin = 0;
  int          pair_releases [ELEMENTS][$];
  int          return_backlog = 0;

  // what the model expects, by iteration
  logic [63:0] expect_word [ELEMENTS][MAX_ITERATIONS];
  logic [63:0] expect_alternate [ELEMENTS][MAX_ITERATIONS];
  logic        alternate_valid [ELEMENTS][MAX_ITERATIONS];
  logic [15:0] expect_tag [ELEMENTS][MAX_ITERATIONS];
  int          expect_count [ELEMENTS];
  logic [63:0] stock [ELEMENTS][$];
  int          pushed_count [ELEMENTS];
  logic        preoffered [ELEMENTS];
  int          start_delay [ELEMENTS];

  // requests at the L1 by tag
  int          pending_element [int];
  int          pending_iteration [int];
  logic        pending_store [int];
  logic        pending_stale [int];

  // PE ports
  logic [63:0] pe_queue [ELEMENTS][$];
  int          pe_start [ELEMENTS];
  int          pe_gap_percent [ELEMENTS];
  int          out_ready_mode [ELEMENTS];
  int          out_drop_percent [ELEMENTS];
  logic        pe_flush = 1'b0;
  int          hold_element = -1;
  int          hold_low = 0;
  int          hold_high = 0;

  // configuration port
  logic [31:0] cfg_words [$];
  int          cfg_gap_percent = 0;
  logic [9:0]  write_address = '0;
  int          cfg_out_ready_mode = READY_ALWAYS;
  int          cfg_out_drop_percent = 0;
  logic [31:0] reply_queue [$];
  int          replies_pending = 0;
  int          reply_header_cycle = 0;
  logic        write_data_next = 1'b0;
  logic        bist_pending = 1'b0;
  int          bist_header_cycle = 0;
  int          bist_reply_cycle = 0;

  // test mode
  logic        test_mode_request = 1'b0;
  int          test_mode_edges = 0;

  // reset tracking
  int          reset_countdown = 10;
  int          reset_edges = 0;
  int          rise_cycle = -1000;
  int          fall_cycle = -1000;
  int          stale_answers_all = 0;
  int          stale_answers_inside = 0;

  // measurement
  logic        window_on = 1'b0;
  int          window_requests = 0;
  int          window_returns = 0;
  int          window_element_requests [ELEMENTS];
  int          window_element_returns [ELEMENTS];
  int          window_element_releases [ELEMENTS];
  int          latency_element = -1;
  logic [ELEMENTS-1:0] return_latency_elements = '0;
  int          forward_latency_max = 0;
  int          return_latency_max = 0;
  int          request_first_seen [BANKS];

  // STATUS read window
  int          probe_element = -1;
  int          requests_total [ELEMENTS];
  int          answers_total [ELEMENTS];
  logic [1:0]  probe_closed = '0;
  logic [1:0]  probe_stores_done = '0;
  logic [7:0]  probe_modes = '0;

  // previous edge
  logic [ELEMENTS-1:0]           last_out_valid = '0;
  logic [ELEMENTS-1:0]           last_out_transfer = '0;
  logic [ELEMENTS*DATA_BITS-1:0] last_out_data = '0;
  logic [BANKS-1:0]              last_req_waiting = '0;

  initial begin
    /*verilator unroll_disable*/
    for (int e = 0; e < ELEMENTS; e++) begin
      pe_start[e] = 0;
      pe_gap_percent[e] = 0;
      out_ready_mode[e] = READY_ALWAYS;
      out_drop_percent[e] = 0;
      window_element_requests[e] = 0;
      window_element_returns[e] = 0;
      window_element_releases[e] = 0;
      preoffered[e] = 1'b0;
      overfilled[e] = 1'b0;
    end
    for (int b = 0; b < BANKS; b++) request_first_seen[b] = 0;
    clear_configuration();
  end

  // ------------------------------------------------------------------
  // reporting

  // Loops over the elements carry unroll_disable, because the simulator
  // compiler would otherwise copy their long bodies sixteen times and the
  // build would take minutes.

  task automatic finish_run();
    int total;
    total = errors;
    for (int b = 0; b < BANKS; b++) total += l1_errors[b];
    $display("[%0d] %s: %0d errors", cycle, test_name, total);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic progress(input string message);
    $display("[%0d] %s", cycle, message);
  endtask

  function automatic string role_name(input int value);
    case (value)
      ROLE_FIFO: return "FIFO load";
      ROLE_CHAIN: return "chain";
      ROLE_CHAIN_PARTNER: return "chain partner";
      ROLE_STORE_ADDRESS: return "store address";
      ROLE_STORE_DATA: return "store data";
      ROLE_INDIRECT: return "indirect align";
      ROLE_FOLLOW_LOAD: return "follower load";
      ROLE_FOLLOW_VALUE: return "follower value";
      default: return "off";
    endcase
  endfunction

  // ------------------------------------------------------------------
  // element roles

  function automatic int role_of(input int e);
    int leader;
    logic [2:0] leader_mode;
    logic [2:0] own_mode;
    leader = e & ~1;
    leader_mode = mode_applied[leader][2:0];
    own_mode = mode_applied[e][2:0];
    if (leader_mode == MODE_CHAIN) return e == leader ? ROLE_CHAIN : ROLE_CHAIN_PARTNER;
    if (leader_mode == MODE_STORE) return e == leader ? ROLE_STORE_ADDRESS : ROLE_STORE_DATA;
    if (leader_mode == MODE_INDIRECT) return ROLE_INDIRECT;
    case (own_mode)
      MODE_FIFO: return ROLE_FIFO;
      MODE_FOLLOW_LOAD: return ROLE_FOLLOW_LOAD;
      MODE_FOLLOW_VALUE: return ROLE_FOLLOW_VALUE;
      default: return ROLE_OFF;
    endcase
  endfunction

  function automatic int depth_of(input int e);
    return role[e] == ROLE_CHAIN ? 2 * BUFFER_DEPTH : BUFFER_DEPTH;
  endfunction

  function automatic logic releases_to_pe(input int e);
    return role[e] inside {ROLE_FIFO, ROLE_CHAIN, ROLE_INDIRECT, ROLE_FOLLOW_LOAD, ROLE_FOLLOW_VALUE};
  endfunction

  function automatic logic issues_requests(input int e);
    return role[e] inside {ROLE_FIFO, ROLE_CHAIN, ROLE_STORE_ADDRESS, ROLE_INDIRECT, ROLE_FOLLOW_LOAD};
  endfunction

  function automatic int log_leader();
    return 4 * int'(tag_control[2:1]) + 2 * int'(tag_control[3]);
  endfunction

  function automatic logic logging(input int leader);
    return tag_control[0] && leader == log_leader() && role[leader] == ROLE_INDIRECT && mode_applied[leader][3];
  endfunction

  function automatic int pending_stores(input int leader);
    int taken;
    taken = in_count[leader] > in_count[leader + 1] ? in_count[leader] : in_count[leader + 1];
    return taken - answered_stores[leader];
  endfunction

  // accepted iterations that have not reached the L1 yet
  function automatic int requests_owed(input int e);
    int taken;
    if (!issues_requests(e)) return 0;
    taken = role[e] == ROLE_STORE_ADDRESS && in_count[e + 1] < in_count[e] ? in_count[e + 1] : in_count[e];
    return taken > request_floor[e] ? taken - request_floor[e] : 0;
  endfunction

  // An indirect pair whose entries all hold an operand without its partner
  // can release nothing, so words left in its skids never take a tag. A MODE
  // write then takes effect and drops them.
  function automatic logic skid_stuck(input int leader);
    int last;
    if (role[leader] != ROLE_INDIRECT) return 1'b0;
    for (int i = leader; i <= leader + 1; i++)
      if (requests_owed(i) > 0 && in_count[i] - released_count[i] - requests_owed(i) < BUFFER_DEPTH) return 1'b0;
    last = in_count[leader] < in_count[leader + 1] ? in_count[leader] : in_count[leader + 1];
    for (int k = release_floor[leader]; k < last; k++)
      if (!released[leader][k] && rsp_cycle[leader][k] >= 0 && rsp_cycle[leader + 1][k] >= 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic pair_drained(input int leader);
    if (outstanding[leader] + outstanding[leader + 1] != 0) return 1'b0;
    return requests_owed(leader) + requests_owed(leader + 1) == 0 || skid_stuck(leader);
  endfunction

  function automatic logic stores_done(input int e);
    if (role[e] == ROLE_STORE_ADDRESS) return pending_stores(e) == 0;
    return 1'b1;
  endfunction

  task automatic clear_iterations(input int e);
    in_count[e] = 0;
    released_count[e] = 0;
    transfer_count[e] = 0;
    request_floor[e] = 0;
    release_floor[e] = 0;
    answered_stores[e] = 0;
    follower_position[e] = 0;
    ahead[e].delete();
    pair_releases[e].delete();
  endtask

  task automatic clear_expectations(input int e);
    expect_count[e] = 0;
    pushed_count[e] = 0;
    stock[e].delete();
  endtask

  // Returned words that the pair had not handed over are discarded when the
  // write takes effect, which the design reaches a few cycles after the last
  // L1 answer, so such words are still accepted for a short time.
  task automatic retire_words(input int i);
    retired_words[i].delete();
    grace_until[i] = cycle + GRACE_CYCLES;
    if (!releases_to_pe(i)) return;
    for (int k = release_floor[i]; k < in_count[i]; k++) begin
      if (released[i][k]) continue;
      if (role[i] == ROLE_FOLLOW_VALUE) retired_words[i].push_back(in_word[i][k]);
      else if (rsp_cycle[i][k] >= 0) retired_words[i].push_back(rsp_data[i][k]);
    end
  endtask

  // The leader logs an iteration when it picks it, so iterations that were
  // complete but not handed over when the write takes effect may have reached
  // the tag FIFO. Followers may replay them until the tag FIFO is written.
  task automatic note_discarded(input int leader);
    int last;
    last = in_count[leader] < in_count[leader + 1] ? in_count[leader] : in_count[leader + 1];
    for (int k = release_floor[leader]; k < last; k++)
      if (!released[leader][k] && rsp_cycle[leader][k] >= 0 && rsp_cycle[leader + 1][k] >= 0) discarded.push_back(k);
    progress($sformatf("pair %0d/%0d discards complete iterations that it may have logged: %0d", leader, leader + 1, discarded.size()));
  endtask

  function automatic logic follower_word(input int f, input int k, input logic [63:0] data);
    if (k >= in_count[f] || released[f][k]) return 1'b0;
    if (role[f] == ROLE_FOLLOW_VALUE) return in_word[f][k] == data;
    return rsp_cycle[f][k] >= 0 && rsp_data[f][k] == data;
  endfunction

  task automatic take_discarded(input int f, input logic [63:0] data, output logic taken);
    taken = 1'b0;
    foreach (discarded[i]) begin
      if (follower_word(f, discarded[i], data)) begin
        progress($sformatf("follower %0d replays iteration %0d, which the leader pair discarded", f, discarded[i]));
        settle_release(f, discarded[i], data);
        taken = 1'b1;
        return;
      end
    end
  endtask

  task automatic apply_mode(input int e);
    if (logging(e & ~1)) begin
      note_discarded(e & ~1);
      /*verilator unroll_disable*/
      for (int f = 0; f < ELEMENTS; f++) begin
        logic [63:0] kept [$];
        logic taken;
        while (ahead[f].size() > 0) begin
          take_discarded(f, ahead[f][0], taken);
          if (!taken) kept.push_back(ahead[f][0]);
          void'(ahead[f].pop_front());
        end
        ahead[f] = kept;
      end
    end
    for (int i = e & ~1; i <= (e | 1); i++) retire_words(i);
    for (int i = e & ~1; i <= (e | 1); i++) begin
      mode_applied[i] = mode_register[i];
      closing[i] = 1'b0;
      clear_iterations(i);
    end
    for (int i = e & ~1; i <= (e | 1); i++) begin
      role[i] = role_of(i);
      if (role[i] == ROLE_OFF) off_since[i] = cycle;
    end
  endtask

  task automatic clear_configuration();
    /*verilator unroll_disable*/
    for (int e = 0; e < ELEMENTS; e++) begin
      mode_register[e] = '0;
      mode_applied[e] = '0;
      role[e] = ROLE_OFF;
      closing[e] = 1'b0;
      closing_since[e] = 0;
      off_since[e] = cycle;
      outstanding[e] = 0;
      requests_total[e] = 0;
      answers_total[e] = 0;
      start_delay[e] = 0;
      clear_iterations(e);
      clear_expectations(e);
    end
    tag_control = '0;
    followers = '0;
    log_order.delete();
  endtask

  // bench state follows every register write at its data transfer
  task automatic register_written(input logic [9:0] address, input logic [31:0] data);
    int stop;
    int offset;
    int e;
    stop = int'(address[9:6]);
    offset = int'(address[5:0]);
    if (stop < QUADS && offset < 16 && offset % 4 == 0) begin
      e = 4 * stop + offset / 4;
      mode_register[e] = data[3:0];
      clear_expectations(e);
      clear_expectations(e ^ 1);
      preoffered[e ^ 1] = 1'b0;
      if (pair_drained(e & ~1)) begin
        apply_mode(e);
      end else begin
        closing[e & ~1] = 1'b1;
        closing[e | 1] = 1'b1;
        closing_since[e & ~1] = cycle;
        closing_since[e | 1] = cycle;
        pair_activity[e & ~1] = cycle;
        progress($sformatf("MODE of element %0d waits for %0d words to issue and %0d L1 answers", e,
                           requests_owed(e & ~1) + requests_owed(e | 1), outstanding[e & ~1] + outstanding[e | 1]));
      end
    end else if (stop == int'(STOP_TOP) && offset == int'(TOP_TAG_CONTROL)) begin
      tag_control = data[3:0];
      log_order.delete();
      discarded.delete();
      /*verilator unroll_disable*/
      for (int i = 0; i < ELEMENTS; i++) begin
        follower_position[i] = 0;
        ahead[i].delete();
      end
    end else if (stop == int'(STOP_TOP) && offset == int'(TOP_FOLLOWERS)) begin
      followers = data[15:0];
      log_order.delete();
      discarded.delete();
      /*verilator unroll_disable*/
      for (int i = 0; i < ELEMENTS; i++) begin
        follower_position[i] = 0;
        ahead[i].delete();
      end
    end
  endtask

  // everything the design forgets in a reset
  task automatic wipe_state();
    foreach (pending_stale[tag]) pending_stale[tag] = 1'b1;
    clear_configuration();
    replies_pending = 0;
    reply_queue.delete();
    write_data_next = 1'b0;
    bist_pending = 1'b0;
    probe_element = -1;
  endtask

  // ------------------------------------------------------------------
  // PE input drivers

  always @(posedge clk) begin
    /*verilator unroll_disable*/
    for (int e = 0; e < ELEMENTS; e++) begin
      logic holding;
      holding = pe_in_valid[e];
      if (pe_flush) begin
        pe_queue[e].delete();
        pe_in_valid[e] <= 1'b0;
        holding = 1'b0;
      end else if (pe_in_valid[e] && pe_in_ready[e]) begin
        void'(pe_queue[e].pop_front());
        holding = 1'b0;
        pe_in_valid[e] <= 1'b0;
      end
      if (!pe_flush && !holding && pe_queue[e].size() > 0 && cycle >= pe_start[e]
          && $urandom_range(99) >= pe_gap_percent[e]) begin
        pe_in_valid[e] <= 1'b1;
        pe_in_data[DATA_BITS*e +: DATA_BITS] <= pe_queue[e][0];
      end
    end
  end

  // PE output ready
  always @(posedge clk) begin
    /*verilator unroll_disable*/
    for (int e = 0; e < ELEMENTS; e++) begin
      if (e == hold_element) begin
        pe_out_ready[e] <= cycle % (hold_low + hold_high) >= hold_low;
        continue;
      end
      case (out_ready_mode[e])
        READY_SINGLE_DROPS: pe_out_ready[e] <= !pe_out_ready[e] || $urandom_range(99) >= out_drop_percent[e];
        READY_RANDOM: pe_out_ready[e] <= $urandom_range(99) >= out_drop_percent[e];
        READY_HELD_LOW: pe_out_ready[e] <= 1'b0;
        default: pe_out_ready[e] <= 1'b1;
      endcase
    end
    case (cfg_out_ready_mode)
      READY_SINGLE_DROPS: cfg_out_ready <= !cfg_out_ready || $urandom_range(99) >= cfg_out_drop_percent;
      READY_RANDOM: cfg_out_ready <= $urandom_range(99) >= cfg_out_drop_percent;
      default: cfg_out_ready <= 1'b1;
    endcase
  end

  // configuration words
  always @(posedge clk) begin
    logic holding;
    holding = cfg_in_valid;
    if (cfg_in_valid && cfg_in_ready) begin
      void'(cfg_words.pop_front());
      holding = 1'b0;
      cfg_in_valid <= 1'b0;
    end
    if (!holding && rst_n && cfg_words.size() > 0 && $urandom_range(99) >= cfg_gap_percent) begin
      cfg_in_valid <= 1'b1;
      cfg_in_data <= cfg_words[0];
    end
  end

  // test mode
  always @(posedge clk) test_mode <= test_mode_request;

  // reset
  always @(posedge clk) begin
    if (reset_countdown > 0) begin
      rst_n <= 1'b0;
      reset_countdown <= reset_countdown - 1;
    end else begin
      rst_n <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // monitor and scoreboard

  task automatic check_word(input int e, input int k, input logic [63:0] data, input logic [63:0] returned);
    string source;
    if (role[e] == ROLE_FOLLOW_VALUE) source = "the PE gave";
    else source = "the L1 returned";
    if (data != returned)
      fail($sformatf("element %0d iteration %0d handed %h, %s %h", e, k, data, source, returned));
    if (k < expect_count[e] && data != expect_word[e][k] && !(alternate_valid[e][k] && data == expect_alternate[e][k]))
      fail($sformatf("element %0d iteration %0d handed %h, the model expects %h", e, k, data, expect_word[e][k]));
  endtask

  task automatic release_iteration(input int e, input int k);
    released[e][k] = 1'b1;
    released_count[e]++;
    while (release_floor[e] < in_count[e] && released[e][release_floor[e]]) release_floor[e]++;
    if (window_on) window_element_releases[e]++;
  endtask

  // FIFO, chain and follower release one word at a time
  task automatic single_release(input int e, input logic [63:0] data);
    int k;
    if (role[e] inside {ROLE_FOLLOW_LOAD, ROLE_FOLLOW_VALUE}) begin
      if (!followers[e]) begin
        fail($sformatf("follower %0d released a word but is not in TOP_FOLLOWERS", e));
        return;
      end
      // The leader logs an iteration when it reads it, so a follower can hand
      // it over while the pair still holds it behind a full output register.
      if (follower_position[e] >= log_order.size()) begin
        logic taken;
        take_discarded(e, data, taken);
        if (taken) return;
        if (ahead[e].size() >= AHEAD_LIMIT) fail($sformatf("follower %0d released a word before the leader pair logged its iteration", e));
        else ahead[e].push_back(data);
        return;
      end
      k = log_order[follower_position[e]];
      follower_position[e]++;
    end else begin
      k = released_count[e];
    end
    settle_release(e, k, data);
  endtask

  task automatic settle_release(input int e, input int k, input logic [63:0] data);
    if (k >= in_count[e]) begin
      fail($sformatf("element %0d (%s) presents a word with none owed (iteration %0d, %0d taken)", e, role_name(role[e]), k, in_count[e]));
      return;
    end
    if (released[e][k]) begin
      fail($sformatf("element %0d released iteration %0d twice", e, k));
      return;
    end
    if (role[e] == ROLE_FOLLOW_VALUE) begin
      check_word(e, k, data, in_word[e][k]);
    end else if (rsp_cycle[e][k] < 0) begin
      fail($sformatf("element %0d released iteration %0d before its L1 response", e, k));
    end else begin
      check_word(e, k, data, rsp_data[e][k]);
      if ((e == latency_element && k >= LATENCY_WARMUP || return_latency_elements[e]) && cycle - rsp_cycle[e][k] > return_latency_max)
        return_latency_max = cycle - rsp_cycle[e][k];
    end
    release_iteration(e, k);
  endtask

  // an indirect pair releases one iteration on both elements at once
  task automatic pair_release(input int a, input logic [63:0] data_a, input logic [63:0] data_b);
    int found;
    int last;
    int b;
    b = a + 1;
    found = -1;
    last = in_count[a] < in_count[b] ? in_count[a] : in_count[b];
    /*verilator unroll_disable*/
    for (int k = release_floor[a]; k < last && found < 0; k++) begin
      if (!released[a][k] && rsp_cycle[a][k] >= 0 && rsp_cycle[b][k] >= 0
          && rsp_data[a][k] == data_a && rsp_data[b][k] == data_b)
        found = k;
    end
    if (found < 0) begin
      fail($sformatf("indirect pair %0d/%0d presents %h/%h, which matches no iteration with both operands", a, b, data_a, data_b));
      return;
    end
    if (found != release_floor[a]) overtakes++;
    // The pair may have picked this iteration while a few earlier ones still
    // waited in its output path, so age is judged at the release that lies
    // PICK_AHEAD releases back.
    pair_releases[a].push_back(cycle);
    if (pair_releases[a].size() > PICK_AHEAD + 1) void'(pair_releases[a].pop_front());
    if (age_margin > 0 && pair_releases[a].size() > PICK_AHEAD) begin
      /*verilator unroll_disable*/
      for (int k = release_floor[a]; k < found; k++) begin
        int complete;
        if (released[a][k] || rsp_cycle[a][k] < 0 || rsp_cycle[b][k] < 0) continue;
        complete = rsp_settled[a][k] > rsp_settled[b][k] ? rsp_settled[a][k] : rsp_settled[b][k];
        if (pair_releases[a][0] - complete >= age_margin) begin
          fail($sformatf("indirect pair %0d/%0d released iteration %0d while iteration %0d had both operands since about cycle %0d",
                         a, b, found, k, complete));
          break;
        end
      end
    end
    check_word(a, found, data_a, rsp_data[a][found]);
    check_word(b, found, data_b, rsp_data[b][found]);
    release_iteration(a, found);
    release_iteration(b, found);
    if (logging(a)) begin
      log_order.push_back(found);
      /*verilator unroll_disable*/
      for (int f = 0; f < ELEMENTS; f++) begin
        while (ahead[f].size() > 0 && follower_position[f] < log_order.size()) begin
          int k;
          k = log_order[follower_position[f]];
          follower_position[f]++;
          settle_release(f, k, ahead[f].pop_front());
        end
      end
    end
  endtask

  task automatic observe_outputs();
    logic [ELEMENTS-1:0] fresh;
    /*verilator unroll_disable*/
    for (int e = 0; e < ELEMENTS; e++) begin
      fresh[e] = pe_out_valid[e] && (!last_out_valid[e] || last_out_transfer[e]);
      if (fresh[e] && cycle <= grace_until[e]) begin
        foreach (retired_words[e][i]) begin
          if (retired_words[e][i] == pe_out_data[DATA_BITS*e +: DATA_BITS]) begin
            retired_words[e].delete(i);
            fresh[e] = 1'b0;
            break;
          end
        end
      end
      if (last_out_valid[e] && !last_out_transfer[e]) begin
        if (!pe_out_valid[e]) fail($sformatf("pe_out_valid[%0d] fell before the PE took the word", e));
        else if (pe_out_data[DATA_BITS*e +: DATA_BITS] != last_out_data[DATA_BITS*e +: DATA_BITS])
          fail($sformatf("pe_out_data[%0d] changed while pe_out_ready was low", e));
      end
    end
    /*verilator unroll_disable*/
    for (int e = 0; e < ELEMENTS; e++) begin
      if (role[e] == ROLE_INDIRECT) begin
        if (e % 2 == 0) begin
          if (fresh[e] != fresh[e + 1])
            fail($sformatf("indirect pair %0d/%0d loaded its output registers on different edges", e, e + 1));
          else if (fresh[e])
            pair_release(e, pe_out_data[DATA_BITS*e +: DATA_BITS], pe_out_data[DATA_BITS*(e+1) +: DATA_BITS]);
        end
      end else if (fresh[e]) begin
        if (releases_to_pe(e)) single_release(e, pe_out_data[DATA_BITS*e +: DATA_BITS]);
        else fail($sformatf("element %0d (%s) presents a word with none owed", e, role_name(role[e])));
      end
      if (pe_out_valid[e] && pe_out_ready[e]) begin
        transfer_count[e]++;
        transfer_cycle[e] = cycle;
        if (window_on) begin
          window_returns++;
          window_element_returns[e]++;
        end
      end
    end
  endtask

  task automatic observe_requests();
    /*verilator unroll_disable*/
    for (int b = 0; b < BANKS; b++) begin
      logic [127:0] request;
      logic [43:0]  address;
      logic [63:0]  data;
      logic [7:0]   mask;
      logic [11:0]  tag;
      int           e;
      int           k;
      int           depth;
      int           taken;
      if (l1_req_valid[b] && !last_req_waiting[b]) request_first_seen[b] = cycle;
      last_req_waiting[b] = l1_req_valid[b] && !l1_req_ready[b];
      if (!(l1_req_valid[b] && l1_req_ready[b])) continue;
      request = l1_req_data[REQUEST_BITS*b +: REQUEST_BITS];
      address = request[REQUEST_ADDRESS_LSB +: ADDRESS_BITS];
      data = request[REQUEST_DATA_LSB +: DATA_BITS];
      mask = request[REQUEST_MASK_LSB +: MASK_BITS];
      tag = request[REQUEST_TAG_LSB +: TAG_BITS];
      e = 4 * int'(tag[TAG_QUAD_LSB +: 2]) + int'(tag[TAG_ELEMENT_LSB +: 2]);
      if (window_on) begin
        window_requests++;
        window_element_requests[e]++;
      end
      if (pending_element.exists(int'(tag))) begin
        fail($sformatf("bank %0d: tag %h is already outstanding", b, tag));
        continue;
      end
      if (!issues_requests(e)) begin
        fail($sformatf("bank %0d: request tag %h names element %0d, which issues no requests (%s)", b, tag, e, role_name(role[e])));
        continue;
      end
      // Requests of one element leave each bank in tag order, so the
      // iteration is the oldest waiting one on this bank, found without the tag.
      depth = depth_of(e);
      taken = role[e] == ROLE_STORE_ADDRESS && in_count[e + 1] < in_count[e] ? in_count[e + 1] : in_count[e];
      k = -1;
      /*verilator unroll_disable*/
      for (int i = request_floor[e]; i < taken && k < 0; i++)
        if (!requested[e][i] && int'(in_word[e][i][BANK_LSB +: 2]) == b) k = i;
      if (k < 0) begin
        fail($sformatf("bank %0d: request tag %h from element %0d matches no waiting iteration for this bank (%0d taken)", b, tag, e, taken));
        continue;
      end
      if (int'(tag[7:0]) != k % depth)
        fail($sformatf("bank %0d: element %0d iteration %0d carries entry %0d, expected %0d", b, e, k, tag[7:0], k % depth));
      if (k < expect_count[e] && expect_tag[e][k][15] && expect_tag[e][k][11:0] != tag)
        fail($sformatf("bank %0d: element %0d iteration %0d carries tag %h, the model gives %h", b, e, k, tag, expect_tag[e][k][11:0]));
      if (role[e] == ROLE_STORE_ADDRESS) begin
        logic [7:0] mask_expected;
        mask_expected = in_word[e][k][STORE_MASK_LSB +: MASK_BITS] == '0 ? 8'hFF : in_word[e][k][STORE_MASK_LSB +: MASK_BITS];
        if (address != in_word[e][k][ADDRESS_BITS-1:0] || mask != mask_expected || data != in_word[e + 1][k])
          fail($sformatf("bank %0d: store %0d of pair %0d is %h/%h/%h, expected %h/%h/%h", b, k, e,
                         address, mask, data, in_word[e][k][ADDRESS_BITS-1:0], mask_expected, in_word[e + 1][k]));
        if (k < expect_count[e] && ({mask, 4'd0, address} != expect_word[e][k][55:0] || data != expect_word[e + 1][k]))
          fail($sformatf("bank %0d: store %0d of pair %0d differs from the model", b, k, e));
        taken = in_cycle[e][k] > in_cycle[e + 1][k] ? in_cycle[e][k] : in_cycle[e + 1][k];
      end else begin
        if (mask != '0)
          fail($sformatf("bank %0d: load of element %0d iteration %0d has byte mask %h", b, e, k, mask));
        if (address != in_word[e][k][ADDRESS_BITS-1:0])
          fail($sformatf("bank %0d: element %0d iteration %0d reads %h, the PE gave %h", b, e, k, address, in_word[e][k][ADDRESS_BITS-1:0]));
        taken = in_cycle[e][k];
      end
      if (e == latency_element && k >= LATENCY_WARMUP && request_first_seen[b] - taken > forward_latency_max)
        forward_latency_max = request_first_seen[b] - taken;
      requested[e][k] = 1'b1;
      pair_activity[e & ~1] = cycle;
      while (request_floor[e] < in_count[e] && requested[e][request_floor[e]]) request_floor[e]++;
      outstanding[e]++;
      requests_total[e]++;
      pending_element[int'(tag)] = e;
      pending_iteration[int'(tag)] = k;
      pending_store[int'(tag)] = role[e] == ROLE_STORE_ADDRESS;
      pending_stale[int'(tag)] = 1'b0;
    end
  endtask

  // An answer counts as present only once it can have crossed the return path.
  // Under a burst that path serves about one answer per cycle for all banks
  // together, so every answer still ahead of it adds up to four cycles.
  task automatic observe_responses();
    return_backlog = (return_backlog > 0 ? return_backlog - 1 : 0) + $countones(l1_rsp_valid);
    /*verilator unroll_disable*/
    for (int b = 0; b < BANKS; b++) begin
      logic [75:0] response;
      int tag;
      int e;
      int k;
      if (!l1_rsp_valid[b]) continue;
      response = l1_rsp_data[RESPONSE_BITS*b +: RESPONSE_BITS];
      tag = int'(response[RESPONSE_TAG_LSB +: TAG_BITS]);
      if (!pending_element.exists(tag)) continue;
      e = pending_element[tag];
      k = pending_iteration[tag];
      if (!pending_stale[tag]) begin
        outstanding[e]--;
        answers_total[e]++;
        if (pending_store[tag]) begin
          answered_stores[e]++;
          store_answer_cycle[e] = cycle;
        end else begin
          rsp_data[e][k] = response[RESPONSE_DATA_LSB +: DATA_BITS];
          rsp_cycle[e][k] = cycle;
          rsp_settled[e][k] = cycle + 4 * return_backlog;
        end
        pair_activity[e & ~1] = cycle;
      end
      pending_element.delete(tag);
      pending_iteration.delete(tag);
      pending_store.delete(tag);
      pending_stale.delete(tag);
    end
  endtask

  task automatic observe_inputs();
    /*verilator unroll_disable*/
    for (int e = 0; e < ELEMENTS; e++) begin
      int k;
      if (!(pe_in_valid[e] && pe_in_ready[e])) continue;
      if (closing[e]) fail($sformatf("element %0d took an input while closed for a MODE change", e));
      if (bist_pending) fail($sformatf("element %0d took an input during BIST", e));
      if (role[e] inside {ROLE_OFF, ROLE_CHAIN_PARTNER}) begin
        fail($sformatf("element %0d took an input in mode %s", e, role_name(role[e])));
        continue;
      end
      k = in_count[e];
      if (k >= MAX_ITERATIONS) begin
        fail($sformatf("element %0d ran past the bench's %0d iterations", e, MAX_ITERATIONS));
        continue;
      end
      in_word[e][k] = pe_in_data[DATA_BITS*e +: DATA_BITS];
      in_cycle[e][k] = cycle;
      rsp_cycle[e][k] = -1;
      requested[e][k] = 1'b0;
      released[e][k] = 1'b0;
      in_count[e]++;
      // the two-entry input skid holds words that have no tag yet
      if (releases_to_pe(e) && in_count[e] - released_count[e] - ahead[e].size() > depth_of(e) + SKID_WORDS && !overfilled[e]) begin
        overfilled[e] = 1'b1;
        fail($sformatf("element %0d took iteration %0d while %0d iterations were in it (depth %0d and a %0d-word skid)", e, k,
                       in_count[e] - 1 - released_count[e] - ahead[e].size(), depth_of(e), SKID_WORDS));
      end
    end
  endtask

  task automatic observe_configuration();
    if (replies_pending > 0 && cycle > reply_header_cycle && cfg_in_ready)
      fail("cfg_in_ready high while a reply is pending");
    if (bist_pending && cycle > bist_header_cycle && pe_in_ready != '0)
      fail($sformatf("pe_in_ready %h during BIST", pe_in_ready));
    if (cfg_out_valid && cfg_out_ready) begin
      if (replies_pending == 0) begin
        fail($sformatf("reply %h with no read or BIST packet pending", cfg_out_data));
      end else begin
        replies_pending--;
        reply_queue.push_back(cfg_out_data);
        if (bist_pending) begin
          bist_pending = 1'b0;
          bist_reply_cycle = cycle;
        end
      end
    end
    if (cfg_in_valid && cfg_in_ready) begin
      if (write_data_next) begin
        write_data_next = 1'b0;
        register_written(write_address, cfg_in_data);
      end else begin
        case (cfg_in_data[31:30])
          PACKET_WRITE: begin
            write_data_next = 1'b1;
            write_address = cfg_in_data[9:0];
          end
          PACKET_READ: begin
            replies_pending++;
            reply_header_cycle = cycle;
          end
          PACKET_BIST: begin
            replies_pending++;
            reply_header_cycle = cycle;
            bist_pending = 1'b1;
            bist_header_cycle = cycle;
          end
          default: ;
        endcase
      end
    end
  endtask

  task automatic observe_readies();
    /*verilator unroll_disable*/
    for (int e = 0; e < ELEMENTS; e++) begin
      if (!pe_in_ready[e]) continue;
      if (role[e] == ROLE_OFF && cycle - off_since[e] >= SETTLE_CYCLES)
        fail($sformatf("pe_in_ready[%0d] high while the element is off", e));
      if (closing[e] && cycle - closing_since[e] >= SETTLE_CYCLES)
        fail($sformatf("pe_in_ready[%0d] high while closed for a MODE change", e));
    end
  endtask

  // A MODE write takes effect once every accepted word has issued and been answered.
  task automatic observe_closing();
    /*verilator unroll_disable*/
    for (int e = 0; e < ELEMENTS; e += 2) begin
      if (!closing[e]) continue;
      if (pair_drained(e)) begin
        progress($sformatf("pair %0d/%0d drained, MODE takes effect", e, e + 1));
        apply_mode(e);
      end else if (outstanding[e] + outstanding[e + 1] == 0 && cycle - pair_activity[e] > CLOSING_LIMIT) begin
        fail($sformatf("pair %0d/%0d closed for a MODE change: %0d and %0d accepted words never reached the L1",
                       e, e + 1, requests_owed(e), requests_owed(e + 1)));
        apply_mode(e);
      end
    end
  endtask

  task automatic observe_status_probe();
    if (probe_element < 0) return;
    probe_closed[closing[probe_element]] = 1'b1;
    probe_stores_done[stores_done(probe_element)] = 1'b1;
    probe_modes[mode_applied[probe_element][2:0]] = 1'b1;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (errors >= ERROR_LIMIT) begin
      $display("[%0d] stopping after %0d errors", cycle, errors);
      finish_run();
    end
    if (cycle >= WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
      finish_run();
    end

    // reset sequencing
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges == 1) fall_cycle = cycle;
      if (reset_edges == RESET_EDGES) begin
        checks_on = 1'b1;
        wipe_state();
      end
    end else if (reset_edges > 0) begin
      rise_cycle = cycle;
      reset_edges = 0;
    end

    // responses that the design must drop
    if (checks_on) begin
      /*verilator unroll_disable*/
      for (int b = 0; b < BANKS; b++) begin
        if (!l1_rsp_valid[b]) continue;
        if (!rst_n || rise_cycle < fall_cycle) continue;
        if (cycle - rise_cycle <= LATE_DROP_WINDOW + 2) stale_answers_all++;
        if (cycle - rise_cycle >= 3 && cycle - rise_cycle <= LATE_DROP_WINDOW - 4) stale_answers_inside++;
      end
    end

    if (checks_on) begin
      if (!rst_n && reset_edges >= RESET_EDGES) begin
        if (cfg_in_ready) fail("cfg_in_ready high in reset");
        if (l1_req_valid != '0) fail($sformatf("l1_req_valid %h in reset", l1_req_valid));
        if (pe_out_valid != '0) fail($sformatf("pe_out_valid %h in reset", pe_out_valid));
        if (pe_in_ready != '0) fail($sformatf("pe_in_ready %h in reset", pe_in_ready));
        observe_responses();
        last_out_valid = '0;
        last_out_transfer = '0;
        last_req_waiting = '0;
      end else begin
        if (rst_n && cycle - rise_cycle < LATE_DROP_WINDOW && pe_in_ready != '0)
          fail($sformatf("pe_in_ready %h %0d cycles after reset", pe_in_ready, cycle - rise_cycle));
        // The top registers rst_n once, so its configuration port leaves reset an edge before the partitions.
        if (rst_n && cycle - rise_cycle < RESET_TAIL && cfg_in_ready) fail("cfg_in_ready high before reset ends");
        if (rst_n && cycle - rise_cycle <= RESET_TAIL) begin
          if (l1_req_valid != '0) fail($sformatf("l1_req_valid %h before reset ends", l1_req_valid));
          if (pe_out_valid != '0) fail($sformatf("pe_out_valid %h before reset ends", pe_out_valid));
        end
        test_mode_edges = test_mode ? test_mode_edges + 1 : 0;
        if (test_mode_edges > RESET_TAIL && (l1_req_valid != '0 || pe_out_valid != '0))
          fail($sformatf("l1_req_valid %h, pe_out_valid %h with test_mode high", l1_req_valid, pe_out_valid));
        observe_configuration();
        observe_outputs();
        observe_requests();
        observe_responses();
        observe_closing();
        observe_inputs();
        observe_readies();
        observe_status_probe();
        if (!rst_n) begin
          last_out_valid = '0;
          last_out_transfer = '0;
        end else begin
          last_out_valid = pe_out_valid;
          last_out_transfer = pe_out_valid & pe_out_ready;
          last_out_data = pe_out_data;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // configuration port

  task automatic cfg_send(input logic [31:0] word);
    cfg_words.push_back(word);
    while (cfg_words.size() > 0) @(posedge clk);
  endtask

  task automatic cfg_write(input logic [9:0] address, input logic [31:0] data);
    cfg_words.push_back({PACKET_WRITE, 20'd0, address});
    cfg_send(data);
  endtask

  task automatic wait_reply(input int limit, output logic [31:0] data);
    int deadline;
    deadline = cycle + limit;
    while (reply_queue.size() == 0 && cycle < deadline) @(posedge clk);
    if (reply_queue.size() == 0) begin
      fail($sformatf("no reply within %0d cycles", limit));
      data = '0;
    end else begin
      data = reply_queue.pop_front();
    end
  endtask

  task automatic serve_read(input logic [9:0] address, output logic [31:0] data);
    cfg_send({PACKET_READ, 20'd0, address});
    wait_reply(2000, data);
  endtask

  task automatic compare_register(input logic [9:0] address, input logic [31:0] value, input logic [31:0] expected, input logic [31:0] fields);
    if ((value & fields) != (expected & fields))
      fail($sformatf("register %03h reads %h, expected %h in fields %h", address, value, expected, fields));
  endtask

  task automatic bist(input logic [31:0] expected);
    logic [31:0] reply;
    logic [31:0] result;
    progress("BIST start");
    cfg_send({PACKET_BIST, 20'd0, 10'd0});
    wait_reply(6000, reply);
    progress($sformatf("BIST reply %h", reply));
    $display("FIGURE bist_cycles %0d", bist_reply_cycle - bist_header_cycle);
    if (reply != expected) fail($sformatf("BIST reply %h, the model expects %h", reply, expected));
    serve_read({STOP_TOP, TOP_BIST_RESULT}, result);
    if (result != reply) fail($sformatf("TOP_BIST_RESULT %h differs from the BIST reply %h", result, reply));
  endtask

  function automatic logic [9:0] mode_address(input int e);
    return {4'(e / 4), 6'(4 * (e % 4))};
  endfunction

  function automatic logic [9:0] status_address(input int e);
    return {4'(e / 4), 6'(4 * (e % 4) + 1)};
  endfunction

  // STATUS must match what the bench saw while the read was under way
  // The design counts a request from its issue to the return of its answer
  // to the element, so the count may lag the bench's view by a few cycles and
  // may include accepted words that still wait inside the ring for the L1.
  task automatic serve_probe(input int e);
    logic [31:0] value;
    int requests_before;
    int answers_before;
    int lowest;
    int highest;
    int owed;
    probe_closed = '0;
    probe_stores_done = '0;
    probe_modes = '0;
    probe_element = e;
    requests_before = requests_total[e];
    answers_before = answers_total[e];
    owed = requests_owed(e);
    repeat (STATUS_MARGIN) @(posedge clk);
    serve_read(status_address(e), value);
    repeat (STATUS_MARGIN) @(posedge clk);
    probe_element = -1;
    lowest = requests_before - answers_total[e];
    if (lowest < 0) lowest = 0;
    if (requests_owed(e) > owed) owed = requests_owed(e);
    highest = requests_total[e] - answers_before + owed;
    if (highest > 255) highest = 255;
    progress($sformatf("STATUS of element %0d: outstanding %0d, closed %0d, stores_done %0d, mode %0d",
                       e, value[7:0], value[8], value[9], value[18:16]));
    if (int'(value[7:0]) < lowest || int'(value[7:0]) > highest)
      fail($sformatf("STATUS of element %0d gives %0d requests outstanding, the bench allows %0d to %0d", e, value[7:0], lowest, highest));
    if (!probe_closed[value[8]]) fail($sformatf("STATUS of element %0d gives inputs closed %0d", e, value[8]));
    if (!probe_stores_done[value[9]]) fail($sformatf("STATUS of element %0d gives stores_done %0d", e, value[9]));
    if (!probe_modes[value[18:16]]) fail($sformatf("STATUS of element %0d gives mode %0d in effect", e, value[18:16]));
  endtask

  // ------------------------------------------------------------------
  // vectors

  task automatic load_vectors();
    string path;
    path = {"tb/vectors/", test_name, ".hex"};
    for (int i = 0; i < MAX_RECORDS; i++) records[i] = {8'd0, KIND_END, 160'd0};
    $readmemh(path, records);
    record_count = 0;
    while (record_count < MAX_RECORDS && records[record_count][167:160] != KIND_END) record_count++;
    if (record_count == 0) fail($sformatf("no vectors in %s", path));
    progress($sformatf("%0d records from %s", record_count, path));
  endtask

  function automatic int record_phase(input int i);
    return int'(records[i][175:168]);
  endfunction

  function automatic logic [7:0] record_kind(input int i);
    return records[i][167:160];
  endfunction

  function automatic int record_index(input int i);
    return int'(records[i][159:144]);
  endfunction

  task automatic serve_apply(input int phase);
    logic wrote;
    logic [31:0] value;
    wrote = 1'b0;
    for (int i = 0; i < record_count; i++) begin
      if (record_phase(i) != phase) continue;
      case (record_kind(i))
        KIND_WRITE: begin
          cfg_write(10'(record_index(i)), records[i][95:64]);
          wrote = 1'b1;
        end
        KIND_READ: begin
          serve_read(10'(record_index(i)), value);
          compare_register(10'(record_index(i)), value, records[i][31:0], records[i][95:64]);
        end
        KIND_BIST: bist(records[i][31:0]);
        default: ;
      endcase
    end
    // a later read returns only after every earlier write has reached its register
    if (wrote) begin
      serve_read({STOP_TOP, TOP_ID}, value);
      compare_register({STOP_TOP, TOP_ID}, value, TOP_ID_VALUE, '1);
    end
  endtask

  task automatic load_streams(input int phase);
    int e;
    int k;
    for (int i = 0; i < record_count; i++) begin
      if (record_phase(i) != phase) continue;
      e = record_index(i) % ELEMENTS;
      case (record_kind(i))
        KIND_ITERATION: begin
          k = expect_count[e];
          expect_word[e][k] = records[i][63:0];
          expect_tag[e][k] = records[i][143:128];
          alternate_valid[e][k] = 1'b0;
          expect_count[e]++;
          if (preoffered[e]) begin
            preoffered[e] = 1'b0;
            pushed_count[e]++;
          end else begin
            stock[e].push_back(records[i][127:64]);
          end
        end
        KIND_ALTERNATE: begin
          expect_alternate[e][expect_count[e] - 1] = records[i][63:0];
          alternate_valid[e][expect_count[e] - 1] = 1'b1;
        end
        KIND_START: start_delay[e] = int'(records[i][127:64]);
        default: ;
      endcase
    end
  endtask

  // hand words from the stock to the PE driver
  task automatic give(input int e, input int count);
    pe_start[e] = cycle + start_delay[e];
    start_delay[e] = 0;
    for (int n = 0; (count < 0 || n < count) && stock[e].size() > 0; n++) begin
      pe_queue[e].push_back(stock[e].pop_front());
      pushed_count[e]++;
    end
  endtask

  task automatic give_all();
    /*verilator unroll_disable*/
    for (int e = 0; e < ELEMENTS; e++) give(e, -1);
  endtask

  // offer an element's first word of a later phase before its MODE is written
  task automatic preoffer(input int phase, input int e);
    for (int i = 0; i < record_count; i++) begin
      if (record_phase(i) == phase && record_kind(i) == KIND_ITERATION && record_index(i) == e) begin
        pe_queue[e].push_back(records[i][127:64]);
        pe_start[e] = 0;
        preoffered[e] = 1'b1;
        return;
      end
    end
    fail($sformatf("phase %0d has no word for element %0d", phase, e));
  endtask

  function automatic logic element_done(input int e);
    if (pe_queue[e].size() > 0) return 1'b0;
    if (in_count[e] < pushed_count[e]) return 1'b0;
    if (releases_to_pe(e)) return transfer_count[e] >= pushed_count[e];
    if (role[e] == ROLE_STORE_ADDRESS) return answered_stores[e] >= pushed_count[e] && in_count[e + 1] >= in_count[e];
    return 1'b1;
  endfunction

  task automatic serve_wait(input int limit, input string what);
    int deadline;
    logic done;
    deadline = cycle + limit;
    do begin
      @(posedge clk);
      done = 1'b1;
      /*verilator unroll_disable*/
      for (int e = 0; e < ELEMENTS; e++) done &= element_done(e);
    end while (!done && cycle < deadline);
    if (!done) begin
      /*verilator unroll_disable*/
      for (int e = 0; e < ELEMENTS; e++)
        if (!element_done(e))
          fail($sformatf("%s: element %0d (%s) stuck with %0d words given, %0d taken, %0d released, %0d handed over, %0d outstanding",
                         what, e, role_name(role[e]), pushed_count[e], in_count[e], released_count[e], transfer_count[e], outstanding[e]));
    end else begin
      progress($sformatf("%s done", what));
    end
  endtask

  task automatic run_phase(input int phase, input int limit);
    progress($sformatf("phase %0d", phase));
    apply_records(phase);
    load_streams(phase);
    give_all();
    wait_streams(limit, $sformatf("phase %0d", phase));
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic set_l1(input int latency_min, input int latency_max, input int ready_mode, input int drop_percent);
    l1_latency_min = latency_min;
    l1_latency_max = latency_max;
    l1_ready_mode = ready_mode;
    l1_drop_percent = drop_percent;
  endtask

  task automatic set_pe(input int out_mode, input int drop_percent, input int gap_percent);
    /*verilator unroll_disable*/
    for (int e = 0; e < ELEMENTS; e++) begin
      out_ready_mode[e] = out_mode;
      out_drop_percent[e] = drop_percent;
      pe_gap_percent[e] = gap_percent;
    end
  endtask

  // the first word of a stream waits only for the wake of its partition
  task automatic wait_started(input logic [ELEMENTS-1:0] elements);
    logic started;
    int offered;
    offered = cycle;
    do begin
      @(posedge clk);
      started = 1'b1;
      /*verilator unroll_disable*/
      for (int e = 0; e < ELEMENTS; e++) if (elements[e] && in_count[e] == 0) started = 1'b0;
      if (cycle == offered + WAKE_LIMIT && !started)
        fail($sformatf("elements %h took no word within %0d cycles of the offer", elements & ~taken_mask(), WAKE_LIMIT));
    end while (!started);
  endtask

  function automatic logic [ELEMENTS-1:0] taken_mask();
    logic [ELEMENTS-1:0] mask;
    for (int e = 0; e < ELEMENTS; e++) mask[e] = in_count[e] > 0;
    return mask;
  endfunction

  task automatic open_window();
    window_requests = 0;
    window_returns = 0;
    /*verilator unroll_disable*/
    for (int e = 0; e < ELEMENTS; e++) begin
      window_element_requests[e] = 0;
      window_element_returns[e] = 0;
      window_element_releases[e] = 0;
    end
    window_on = 1'b1;
  endtask

  function automatic string rate(input int count, input int cycles);
    return $sformatf("%0.3f", real'(count) / real'(cycles));
  endfunction

  // a count of zero waits for a reset that is already under way
  task automatic reset_pulse(input int edges);
    if (edges > 0) begin
      progress($sformatf("reset for %0d cycles", edges));
      reset_countdown = edges;
    end
    @(posedge clk);
    while (!(rst_n && reset_countdown == 0)) @(posedge clk);
    @(posedge clk);
    progress("reset released");
  endtask

  task automatic flush_pe();
    pe_flush = 1'b1;
    repeat (2) @(posedge clk);
    pe_flush = 1'b0;
  endtask

  task automatic read_awake(input logic [4:0] expected, input string when);
    logic [31:0] value;
    cfg_read({STOP_TOP, TOP_AWAKE}, value);
    progress($sformatf("TOP_AWAKE %02h %s", value[4:0], when));
    if (value[4:0] != expected) fail($sformatf("TOP_AWAKE %02h %s, expected %02h", value[4:0], when, expected));
  endtask

  task automatic read_awake_bit(input int partition, input logic expected, input string when);
    logic [31:0] value;
    cfg_read({STOP_TOP, TOP_AWAKE}, value);
    progress($sformatf("TOP_AWAKE %02h %s", value[4:0], when));
    if (value[partition] != expected)
      fail($sformatf("TOP_AWAKE %02h %s, expected bit %0d at %0d", value[4:0], when, partition, expected));
  endtask

  // poll until a quad sleeps
  task automatic wait_asleep(input int quad);
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      settle(20);
      cfg_read({STOP_TOP, TOP_AWAKE}, value);
      tries++;
    end while (value[quad] && tries < 10);
    if (value[quad]) fail($sformatf("quad %0d still awake, TOP_AWAKE %02h", quad, value[4:0]));
    else progress($sformatf("quad %0d asleep, TOP_AWAKE %02h", quad, value[4:0]));
  endtask

  // ------------------------------------------------------------------
  // command process

  // Long timing tasks run in this one process and the runs call thin
  // wrappers, because the simulator compiler expands a task at every call.
  localparam int COMMAND_NONE = 0;
  localparam int COMMAND_APPLY = 1;
  localparam int COMMAND_READ = 2;
  localparam int COMMAND_WAIT = 3;
  localparam int COMMAND_PROBE = 4;

  int          command = COMMAND_NONE;
  int          command_argument = 0;
  string       command_text = "";
  logic [31:0] command_result = '0;

  initial begin
    forever begin
      @(posedge clk);
      case (command)
        COMMAND_APPLY: serve_apply(command_argument);
        COMMAND_READ: serve_read(10'(command_argument), command_result);
        COMMAND_WAIT: serve_wait(command_argument, command_text);
        COMMAND_PROBE: serve_probe(command_argument);
        default: ;
      endcase
      command = COMMAND_NONE;
    end
  end

  task automatic issue(input int kind, input int argument);
    command_argument = argument;
    command = kind;
    while (command != COMMAND_NONE) @(posedge clk);
  endtask

  task automatic apply_records(input int phase);
    issue(COMMAND_APPLY, phase);
  endtask

  task automatic cfg_read(input logic [9:0] address, output logic [31:0] data);
    issue(COMMAND_READ, int'(address));
    data = command_result;
  endtask

  task automatic cfg_check(input logic [9:0] address, input logic [31:0] expected, input logic [31:0] fields);
    logic [31:0] value;
    cfg_read(address, value);
    compare_register(address, value, expected, fields);
  endtask

  task automatic wait_streams(input int limit, input string what);
    command_text = what;
    issue(COMMAND_WAIT, limit);
  endtask

  task automatic status_probe(input int e);
    issue(COMMAND_PROBE, e);
  endtask

  // ------------------------------------------------------------------
  // runs

  // four quads, sixteen unit-stride streams from one aligned start
  task automatic test_workload();
    int window_start;
    set_l1(16, 16, READY_ALWAYS, 0);
    progress("phase 1");
    apply_records(1);
    load_streams(1);
    give_all();
    wait_started('1);
    settle(150);
    window_start = cycle;
    $display("FIGURE window_start_ns %0d", int'($realtime));
    open_window();
    settle(1000);
    window_on = 1'b0;
    $display("FIGURE window_end_ns %0d", int'($realtime));
    $display("FIGURE requests_per_cycle %s", rate(window_requests, cycle - window_start));
    $display("FIGURE returns_per_cycle %s", rate(window_returns, cycle - window_start));
    wait_streams(3000, "workload");
  endtask

  // one element alone: rate, latency, one-bank rate, stores
  task automatic test_single();
    int window_start;
    int accesses;
    set_l1(20, 20, READY_ALWAYS, 0);
    latency_element = 5;
    progress("phase 1: element 5 unit stride");
    apply_records(1);
    load_streams(1);
    give_all();
    wait_started(16'h0020);
    settle(100);
    window_start = cycle;
    open_window();
    settle(500);
    window_on = 1'b0;
    accesses = window_element_requests[5] < window_element_returns[5] ? window_element_requests[5] : window_element_returns[5];
    progress($sformatf("element 5 made %0d requests and handed over %0d words in %0d cycles",
                       window_element_requests[5], window_element_returns[5], cycle - window_start));
    $display("FIGURE element_accesses_per_cycle %s", rate(accesses, cycle - window_start));
    if (accesses < 0.98 * (cycle - window_start))
      fail($sformatf("element 5 alone made %0d accesses in %0d cycles, below one per cycle", accesses, cycle - window_start));
    wait_streams(2000, "unit stride");
    latency_element = -1;

    progress("phase 2: element 5 on one bank");
    load_streams(2);
    give_all();
    while (in_count[5] <= 700) @(posedge clk);
    settle(60);
    window_start = cycle;
    open_window();
    settle(450);
    window_on = 1'b0;
    $display("FIGURE one_bank_accesses_per_cycle %s", rate(window_element_requests[5], cycle - window_start));
    if (3 * window_element_requests[5] < 0.96 * (cycle - window_start))
      fail($sformatf("one-bank stream made %0d requests in %0d cycles, below one in three", window_element_requests[5], cycle - window_start));
    wait_streams(2000, "one bank");

    progress($sformatf("load latency: %0d forward, %0d back", forward_latency_max, return_latency_max));
    progress("phase 3: store pair 6/7");
    latency_element = 6;
    run_phase(3, 2000);
    latency_element = -1;
    progress($sformatf("forward latency with stores: %0d", forward_latency_max));
    run_phase(4, 2000);

    // two banks answer quad 1 on one edge, so one of the two answers is staged
    progress("phase 5: elements 4 and 5 answered on the same edge");
    l1_due_align = 16;
    return_latency_elements = 16'h0030;
    apply_records(5);
    load_streams(5);
    for (int round = 0; round < 20; round++) begin
      give(4, 1);
      give(5, 1);
      settle(16);
    end
    wait_streams(500, "phase 5");
    return_latency_elements = '0;
    l1_due_align = 0;
    progress($sformatf("return latency with staging: %0d", return_latency_max));
    $display("FIGURE forward_latency_cycles %0d", forward_latency_max);
    $display("FIGURE return_latency_cycles %0d", return_latency_max);

    progress("phase 6: element 5 with pe_out_ready held low, then single-cycle drops");
    out_ready_mode[5] = READY_HELD_LOW;
    load_streams(6);
    give_all();
    settle(200);
    progress($sformatf("element 5 took %0d words and handed over %0d with pe_out_ready low", in_count[5], released_count[5]));
    out_ready_mode[5] = READY_SINGLE_DROPS;
    out_drop_percent[5] = 30;
    wait_streams(2000, "phase 6");
    out_ready_mode[5] = READY_ALWAYS;

    progress("phase 7: store pair 6/7 with the PE and the L1 always ready");
    load_streams(7);
    accesses = in_count[7];
    give_all();
    while (in_count[7] < accesses + 80) @(posedge clk);
    window_start = cycle;
    open_window();
    settle(250);
    window_on = 1'b0;
    $display("FIGURE store_accesses_per_cycle %s", rate(window_element_requests[6], cycle - window_start));
    if (window_element_requests[6] < 0.98 * (cycle - window_start))
      fail($sformatf("store pair 6/7 made %0d stores in %0d cycles, below one per cycle", window_element_requests[6], cycle - window_start));
    wait_streams(2000, "phase 7");
    run_phase(8, 1000);

    // The L1 holds its answers, then banks 0 and 2 answer quad 3 in the same
    // cycles, so the return path must alternate between the two banks.
    progress("phase 9: banks 0 and 2 answer elements 12 and 13 in one burst");
    set_l1(1, 1, READY_ALWAYS, 0);
    l1_order = ORDER_OLDEST;
    l1_hold = 1'b1;
    apply_records(9);
    load_streams(9);
    give(12, -1);
    give(13, -1);
    window_start = cycle;
    while ((request_floor[12] < 20 || request_floor[13] < 20) && cycle < window_start + 100) @(posedge clk);
    window_start = cycle;
    l1_hold = 1'b0;
    begin
      int seen [2];
      logic late [2];
      seen = '{0, 0};
      late = '{1'b0, 1'b0};
      while ((released_count[12] < 20 || released_count[13] < 20) && cycle < window_start + 200) begin
        @(posedge clk);
        for (int i = 0; i < 2; i++) begin
          while (seen[i] < released_count[12 + i]) begin
            if (!late[i] && cycle > window_start + 2 * seen[i] + BURST_SLACK) begin
              late[i] = 1'b1;
              fail($sformatf("element %0d handed over answer %0d of the burst %0d cycles after it began", 12 + i, seen[i], cycle - window_start));
            end
            seen[i]++;
          end
        end
      end
    end
    progress($sformatf("elements 12 and 13 handed over both bursts %0d cycles after the L1 released them", cycle - window_start));
    l1_order = ORDER_RANDOM;
    wait_streams(500, "phase 9");
  endtask

  // random latency, out-of-order answers, gathers and back-pressure
  task automatic test_random();
    set_l1(1, 80, READY_RANDOM, 10);
    set_pe(READY_RANDOM, 20, 10);
    run_phase(1, 4000);
    set_pe(READY_RANDOM, 30, 20);
    set_l1(1, 80, READY_SINGLE_DROPS, 20);
    run_phase(2, 6000);
  endtask

  // chain pairs over 128 tags
  task automatic test_chain();
    int window_start;
    set_l1(90, 90, READY_ALWAYS, 0);
    progress("phase 1: chain 0/1 with L1 latency 90");
    apply_records(1);
    load_streams(1);
    give_all();
    wait_started(16'h0001);
    settle(120);
    window_start = cycle;
    open_window();
    settle(150);
    window_on = 1'b0;
    $display("FIGURE chain_accesses_per_cycle %s", rate(window_element_returns[0], cycle - window_start));
    if (window_element_returns[0] < 0.95 * (cycle - window_start))
      fail($sformatf("chain 0/1 handed over %0d words in %0d cycles with a round trip under 128", window_element_returns[0], cycle - window_start));
    wait_streams(3000, "phase 1");
    set_l1(1, 80, READY_RANDOM, 15);
    set_pe(READY_RANDOM, 25, 10);
    run_phase(2, 4000);

    // every bank answers a batch at once, newest first
    progress("phase 3: chain 0/1 and FIFO element 5 with answers in reverse order");
    set_l1(10, 10, READY_ALWAYS, 0);
    set_pe(READY_ALWAYS, 0, 0);
    l1_order = ORDER_NEWEST;
    l1_due_align = 32;
    run_phase(3, 4000);
    l1_order = ORDER_RANDOM;
    l1_due_align = 0;

    chain_idle_sweep(4, 0);
    chain_idle_sweep(5, 6);
  endtask

  // The chain takes 65 addresses and the PE takes the first 64 words, so
  // iteration 64 holds the only tag, in the partner's buffer. Its answer
  // waits on bank 3 until the given delay after the STATUS read is started.
  task automatic chain_idle_trial(input int leader, input int reader, input int delay, output logic [31:0] value, output int offset);
    localparam int READ_LEAD = 4;
    logic [31:0] after;
    int deadline;

    // restart the chain at tag 0
    cfg_write(mode_address(leader), 32'(MODE_CHAIN));
    cfg_write(mode_address(leader + 1), 32'(MODE_OFF));
    wait_applied();

    // load the chain with the last answer held
    l1_hold_bank[3] = 1'b1;
    for (int n = 0; n < BUFFER_DEPTH; n++)
      stock[leader].push_back(64'h0E_0000_0000 + 64'(leader) * 64'h10_0000 + 64'(32 * n + 8 * (n % 3)));
    stock[leader].push_back(64'h0E_0000_0000 + 64'(leader) * 64'h10_0000 + 64'(32 * BUFFER_DEPTH + 24));
    give(leader, -1);
    deadline = cycle + 400;
    while ((transfer_count[leader] < BUFFER_DEPTH || in_count[leader] <= BUFFER_DEPTH || !requested[leader][BUFFER_DEPTH])
           && cycle < deadline) @(posedge clk);
    out_ready_mode[leader] = READY_HELD_LOW;
    if (transfer_count[leader] < BUFFER_DEPTH || !requested[leader][BUFFER_DEPTH])
      fail($sformatf("chain %0d/%0d handed over %0d words and took %0d addresses, expected 64 and 65", leader, leader + 1,
                     transfer_count[leader], in_count[leader]));

    // read STATUS while the answer arrives
    fork
      begin
        settle(READ_LEAD);
        cfg_read(status_address(reader), value);
      end
      begin
        settle(delay);
        l1_hold_bank[3] = 1'b0;
      end
    join
    deadline = cycle + 100;
    while (!pe_out_valid[leader] && cycle < deadline) @(posedge clk);
    offset = rsp_cycle[leader][BUFFER_DEPTH] - reply_header_cycle;
    if (!pe_out_valid[leader]) fail($sformatf("chain %0d/%0d never presented the word of iteration 64", leader, leader + 1));

    // The PE holds ready low and the word stays in the output register.
    // The leader must therefore read busy at every offset.
    if (reader == leader) begin
      if (value[10])
        fail($sformatf("STATUS of chain leader %0d reads %08h, idle 1 while it still holds the word of tag 64 (answered at header %s%0d)",
                       leader, value, offset < 0 ? "" : "+", offset));
      if (value[18:16] != MODE_CHAIN || value[9:8] != 2'b10 || value[7:0] > 8'd1)
        fail($sformatf("STATUS of chain leader %0d reads %08h, expected mode 2, stores_done 1 and at most 1 outstanding", leader, value));
    end else if (value[18:16] != MODE_OFF) begin
      fail($sformatf("STATUS of chain partner %0d reads %08h, mode %0d where its own MODE holds 0", reader, value, value[18:16]));
    end

    // hand the word over, then the leader is idle
    out_ready_mode[leader] = READY_ALWAYS;
    deadline = cycle + 100;
    while (transfer_count[leader] <= BUFFER_DEPTH && cycle < deadline) @(posedge clk);
    settle(4);
    cfg_read(status_address(leader), after);
    if (after != {13'd0, MODE_CHAIN, 5'd0, 1'b1, 1'b1, 1'b0, 8'd0})
      fail($sformatf("STATUS of chain leader %0d reads %08h after the PE took every word, expected 00020600", leader, after));
  endtask

  // Sweep the answer of tag 64 across the STATUS sample point, one cycle a
  // trial. The last offsets that read nothing outstanding fall between the
  // answer reaching the quad and its word reaching the output register.
  task automatic chain_idle_sweep(input int phase, input int leader);
    localparam int FIRST_DELAY = 3;
    localparam int TRIALS = 15;
    logic [31:0] value;
    int offset [TRIALS];
    logic [1:0] seen;
    int window;
    string idle_pattern;
    string count_pattern;

    progress($sformatf("phase %0d: STATUS of chain leader %0d while the answer to tag 64 arrives", phase, leader));
    set_l1(3, 3, READY_ALWAYS, 0);
    seen = '0;
    window = -1;
    idle_pattern = "";
    count_pattern = "";
    for (int trial = 0; trial < TRIALS; trial++) begin
      chain_idle_trial(leader, leader, FIRST_DELAY + trial, value, offset[trial]);
      seen[value[7:0] != 8'd0] = 1'b1;
      if (value[7:0] == 8'd0) window = trial;
      idle_pattern = {idle_pattern, value[10] ? "1" : "0"};
      count_pattern = {count_pattern, value[7:0] != 8'd0 ? "1" : "0"};
      if (offset[trial] != offset[0] + trial)
        fail($sformatf("chain %0d/%0d: trial %0d answered tag 64 at header %0d, expected %0d", leader, leader + 1, trial,
                       offset[trial], offset[0] + trial));
    end
    progress($sformatf("answer offsets %0d to %0d from the read header: idle %s, outstanding %s",
                       offset[0], offset[TRIALS - 1], idle_pattern, count_pattern));
    if (seen != 2'b11) fail($sformatf("chain %0d/%0d: the sweep did not cross the STATUS sample point", leader, leader + 1));

    // read the partner at the last offset with nothing outstanding
    if (window >= 0) begin
      chain_idle_trial(leader, leader + 1, FIRST_DELAY + window, value, offset[window]);
      progress($sformatf("STATUS of chain partner %0d reads %08h with tag 64 answered at header %s%0d", leader + 1, value,
                         offset[window] < 0 ? "" : "+", offset[window]));
    end
  endtask

  // store align, stores_done, loads after and racing stores
  task automatic test_store();
    int requests_before;
    set_l1(10, 60, READY_ALWAYS, 0);
    progress("phase 1: store pair 4/5");
    apply_records(1);
    load_streams(1);
    give_all();
    while (in_count[5] < 30) @(posedge clk);
    status_probe(4);
    wait_streams(3000, "phase 1");
    status_probe(4);
    run_phase(2, 2000);

    progress("phase 3: loads of element 12 race stores of pair 4/5");
    set_pe(READY_RANDOM, 20, 0);
    run_phase(3, 3000);
    set_pe(READY_ALWAYS, 0, 0);

    progress("phase 4: an address without its data");
    apply_records(4);
    load_streams(4);
    give_all();
    while (in_count[4] == in_count[5]) @(posedge clk);
    settle(20);
    status_probe(4);
    wait_streams(1000, "phase 4");
    status_probe(4);
    run_phase(5, 1000);

    progress("phase 6: a store pair at every pair position, five partners start late, three are slow");
    set_l1(1, 80, READY_RANDOM, 10);
    pe_gap_percent[9] = 70;
    pe_gap_percent[11] = 70;
    pe_gap_percent[13] = 90;
    run_phase(6, 8000);
    set_pe(READY_ALWAYS, 0, 0);
    progress("phase 7: every element loads the stored words");
    run_phase(7, 4000);

    set_l1(10, 30, READY_ALWAYS, 0);
    progress("phase 8: store pair 2/3");
    run_phase(8, 1000);
    progress("phase 9: element 2 becomes FIFO load while its pair is idle");
    apply_records(9);
    settle(60);
    read_awake(5'h00, "60 cycles after the MODE write");
    cfg_check(status_address(2), {13'd0, MODE_FIFO, 16'd0}, 32'h0007_0000);
    run_phase(10, 1000);

    progress("phase 11: the L1 holds the answer of a store of pair 10/11 for 50 cycles");
    set_l1(50, 50, READY_ALWAYS, 0);
    apply_records(11);
    load_streams(11);
    requests_before = requests_total[10];
    give_all();
    while (requests_total[10] == requests_before) @(posedge clk);
    progress("phase 12: element 10 becomes FIFO load while its store is answered late");
    apply_records(12);
    status_probe(10);
    load_streams(13);
    give(10, -1);
    wait_streams(1000, "phase 13");
    if (in_cycle[10][0] <= store_answer_cycle[10])
      fail($sformatf("element 10 took a load address at cycle %0d, before its store was answered at cycle %0d",
                     in_cycle[10][0], store_answer_cycle[10]));
    cfg_check(status_address(10), {13'd0, MODE_FIFO, 6'd0, 1'b1, 1'b0, 8'd0}, 32'h0007_03FF);

    progress("phase 14: every store pair takes its data well ahead of its addresses");
    set_l1(10, 30, READY_ALWAYS, 0);
    for (int leader = 0; leader < ELEMENTS; leader += 2) cfg_write(mode_address(leader), 32'(MODE_STORE));
    wait_applied();
    for (int leader = 0; leader < ELEMENTS; leader += 2) begin
      for (int n = 0; n < 12; n++) begin
        stock[leader].push_back({8'd0, 8'(n % 3 == 0 ? 0 : 37 * n), 4'd0, 44'h0C_0000_0000 + 44'(leader) * 44'h1000 + 44'(8 * n)});
        stock[leader + 1].push_back(64'h5D00_0000_0000_0000 + 64'(leader) * 64'h1_0000 + 64'(n));
      end
      give(leader + 1, -1);
    end
    begin
      int stores_before [ELEMENTS];
      for (int leader = 0; leader < ELEMENTS; leader += 2) stores_before[leader] = requests_total[leader];
      settle(60);
      for (int leader = 0; leader < ELEMENTS; leader += 2)
        if (requests_total[leader] != stores_before[leader])
          fail($sformatf("store pair %0d/%0d issued %0d stores with data but no address", leader, leader + 1,
                         requests_total[leader] - stores_before[leader]));
    end
    for (int leader = 0; leader < ELEMENTS; leader += 2) give(leader, -1);
    wait_streams(1000, "phase 14");

    stores_done_sweep(10);
    loads_beside_store_stream(16, 2);
    loads_beside_store_stream(17, 0);
  endtask

  // A store pair of quad 0 takes a word on every cycle while the other pair
  // of the quad loads, all three streams in unit stride over the four banks.
  task automatic loads_beside_store_stream(input int phase, input int store_leader);
    localparam int WORDS = 500;
    localparam int WINDOW = 400;
    // Each bank serves the two loads and the store pair in turn, and a store
    // grant holds the quad for two cycles while loads wait, so every stream
    // should get a quarter of the cycles. 0.2 leaves room for the bank order.
    localparam real STREAM_SHARE = 0.2;
    int load_leader;
    int window_start;
    load_leader = 2 - store_leader;

    progress($sformatf("phase %0d: loads of elements %0d and %0d beside store pair %0d/%0d streaming a word a cycle",
                       phase, load_leader, load_leader + 1, store_leader, store_leader + 1));
    set_l1(1, 3, READY_ALWAYS, 0);
    cfg_write(mode_address(store_leader), 32'(MODE_STORE));
    cfg_write(mode_address(store_leader + 1), 32'(MODE_OFF));
    cfg_write(mode_address(load_leader), 32'(MODE_FIFO));
    cfg_write(mode_address(load_leader + 1), 32'(MODE_FIFO));
    wait_applied();
    for (int n = 0; n < WORDS; n++) begin
      stock[load_leader].push_back(64'h0B_0000_0000 + 64'(8 * n));
      stock[load_leader + 1].push_back(64'h0B_1000_0000 + 64'(8 * n));
      stock[store_leader].push_back({8'd0, 8'hFF, 4'd0, 44'h0B_2000_0000 + 44'(8 * n)});
      stock[store_leader + 1].push_back(64'h5B00_0000_0000_0000 + 64'(n));
    end
    give_all();
    wait_started(16'h000F);
    settle(50);
    window_start = cycle;
    open_window();
    settle(WINDOW);
    window_on = 1'b0;
    progress($sformatf("in %0d cycles store pair %0d/%0d made %0d stores, elements %0d and %0d made %0d and %0d loads", WINDOW,
                       store_leader, store_leader + 1, window_element_requests[store_leader], load_leader, load_leader + 1,
                       window_element_requests[load_leader], window_element_requests[load_leader + 1]));
    for (int e = load_leader; e <= load_leader + 1; e++)
      if (window_element_requests[e] < STREAM_SHARE * WINDOW)
        fail($sformatf("element %0d made %0d loads in %0d cycles beside the streaming store pair %0d/%0d, below %0.2f a cycle",
                       e, window_element_requests[e], WINDOW, store_leader, store_leader + 1, STREAM_SHARE));
    if (window_element_requests[store_leader] < STREAM_SHARE * WINDOW)
      fail($sformatf("store pair %0d/%0d made %0d stores in %0d cycles beside two load streams, below %0.2f a cycle",
                     store_leader, store_leader + 1, window_element_requests[store_leader], WINDOW, STREAM_SHARE));
    wait_streams(3000, $sformatf("phase %0d", phase));
  endtask

  // A read returns only after every earlier write has reached its register.
  task automatic wait_applied();
    int deadline;
    logic open;
    cfg_check({STOP_TOP, TOP_ID}, TOP_ID_VALUE, '1);
    deadline = cycle + 1000;
    do begin
      @(posedge clk);
      open = 1'b1;
      for (int e = 0; e < ELEMENTS; e++) if (closing[e]) open = 1'b0;
    end while (!open && cycle < deadline);
    if (!open) fail("a MODE change did not take effect within 1000 cycles");
  endtask

  // One half of a store reaches the pair while its STATUS is read. An address
  // and a data word are both accepted store words, so a read must see the same
  // stores_done for either half accepted at the same distance from the header.
  task automatic stores_done_trial(input int leader, input int half, input int offset, output logic done, output int distance);
    logic [31:0] value;
    int e;
    int other;
    int k;
    int deadline;
    e = leader + half;
    other = leader + 1 - half;
    k = in_count[e];
    stock[leader].push_back({16'd0, 4'd0, 44'h0C_8000_0000 + 44'(8 * k)});
    stock[leader + 1].push_back(64'hD0_0000_0000 + 64'(k));
    fork
      cfg_read(status_address(leader), value);
      begin
        settle(offset);
        give(e, 1);
      end
    join
    deadline = cycle + 100;
    while (in_count[e] == k && cycle < deadline) @(posedge clk);
    done = value[9];
    distance = in_count[e] > k ? in_cycle[e][k] - reply_header_cycle : 1000;
    give(other, 1);
    deadline = cycle + 200;
    while ((in_count[other] == k || answered_stores[leader] <= k) && cycle < deadline) @(posedge clk);
    if (answered_stores[leader] <= k) fail($sformatf("store %0d of pair %0d/%0d was not answered", k, leader, leader + 1));
    settle(4);
  endtask

  function automatic int holder(input int quad, input int leader);
    return 4 * quad + (quad == leader / 4 && leader % 4 == 0 ? 2 : 0);
  endfunction

  task automatic stores_done_sweep(input int leader);
    localparam int OFFSETS = 24;
    logic done [2][OFFSETS];
    int distance [2][OFFSETS];
    logic seen [2];
    progress($sformatf("phase 15: STATUS of store pair %0d/%0d read while one half of a store arrives", leader, leader + 1));
    set_l1(10, 10, READY_ALWAYS, 0);

    // A word held in one output register of every quad keeps the ring awake,
    // so every trial meets the same read timing.
    for (int quad = 0; quad < QUADS; quad++) cfg_write(mode_address(holder(quad, leader)), 32'(MODE_FIFO));
    wait_applied();
    for (int quad = 0; quad < QUADS; quad++) begin
      int e;
      e = holder(quad, leader);
      out_ready_mode[e] = READY_HELD_LOW;
      stock[e].push_back(64'h0C_9000_0000 + 64'(8 * quad));
      give(e, 1);
    end
    settle(80);
    read_awake(5'h1f, "with a word held in every quad");

    seen = '{1'b0, 1'b0};
    for (int offset = 0; offset < OFFSETS; offset++) begin
      for (int half = 0; half < 2; half++) begin
        stores_done_trial(leader, half, offset, done[half][offset], distance[half][offset]);
        seen[done[half][offset]] = 1'b1;
      end
      if (distance[0][offset] != distance[1][offset])
        fail($sformatf("offset %0d: address accepted %0d cycles after the read header, data %0d", offset,
                       distance[0][offset], distance[1][offset]));
      else if (done[0][offset] != done[1][offset])
        fail($sformatf("store word accepted %0d cycles after the read header: stores_done %0d for an address, %0d for data",
                       distance[0][offset], done[0][offset], done[1][offset]));
    end
    begin
      string pattern;
      pattern = "";
      for (int offset = 0; offset < OFFSETS; offset++) pattern = {pattern, done[0][offset] ? "1" : "0"};
      progress($sformatf("stores_done by offer offset 0 to %0d: %s", OFFSETS - 1, pattern));
    end
    if (!seen[0] || !seen[1]) fail("the sweep did not cross the STATUS sample point");
    for (int quad = 0; quad < QUADS; quad++) out_ready_mode[holder(quad, leader)] = READY_ALWAYS;
    wait_streams(1000, "phase 15");
  endtask

  // indirect align pair in quad 3 with followers in other quads
  task automatic test_indirect();
    int window_start;
    int alone;
    int with_followers;
    int released_before;
    set_l1(30, 30, READY_ALWAYS, 0);
    for (int phase = 1; phase <= 2; phase++) begin
      progress($sformatf("phase %0d: indirect pair 12/13%s", phase, phase == 2 ? " with followers 0 and 6" : ""));
      apply_records(phase);
      load_streams(phase);
      give_all();
      settle(60);
      window_start = cycle;
      open_window();
      settle(200);
      window_on = 1'b0;
      if (phase == 1) alone = window_element_releases[12];
      else with_followers = window_element_releases[12];
      wait_streams(2000, $sformatf("phase %0d", phase));
    end
    progress($sformatf("pair 12/13 released %0d iterations in 200 cycles alone and %0d with followers", alone, with_followers));
    $display("FIGURE indirect_iterations_per_cycle %s", rate(with_followers, 200));
    if (with_followers < 0.9 * alone)
      fail($sformatf("followers slow the leader pair from %0d to %0d iterations in 200 cycles", alone, with_followers));

    progress("phase 3: random latency, follower 9 starts 500 cycles late");
    set_l1(5, 60, READY_ALWAYS, 0);
    /*verilator unroll_disable*/
    for (int e = 0; e < ELEMENTS; e++) begin
      out_ready_mode[e] = READY_RANDOM;
      out_drop_percent[e] = 20;
    end
    overtakes = 0;
    run_phase(3, 4000);
    progress($sformatf("%0d iterations left the pair ahead of an older one", overtakes));
    set_pe(READY_ALWAYS, 0, 0);

    progress("phase 4: indirect pair 6/7 with followers 2 and 11, answers newest first");
    set_l1(5, 40, READY_ALWAYS, 0);
    l1_order = ORDER_NEWEST;
    age_margin = AGE_MARGIN;
    apply_records(4);
    load_streams(4);
    give_all();
    while (released_count[6] < 70) @(posedge clk);
    // An empty output register of element 7 can still take one word while its ready is low.
    progress("pe_out_ready of element 7 held low for 120 cycles");
    out_ready_mode[7] = READY_HELD_LOW;
    settle(2);
    released_before = released_count[6];
    settle(118);
    if (released_count[6] > released_before + 1)
      fail($sformatf("pair 6/7 released %0d iterations while element 7 held its output", released_count[6] - released_before));
    out_ready_mode[7] = READY_ALWAYS;
    // Short windows let the full buffer's oldest entry step through every position.
    progress("pe_out_ready of element 7 high for 3 of every 64 cycles");
    hold_element = 7;
    hold_low = 61;
    hold_high = 3;
    wait_streams(5000, "phase 4");
    hold_element = -1;

    progress("phase 5: indirect pair 14/15, followers 0 and 3 in a sleeping quad start late");
    set_l1(20, 20, READY_ALWAYS, 0);
    l1_order = ORDER_RANDOM;
    apply_records(5);
    load_streams(5);
    wait_asleep(0);
    give(14, -1);
    give(15, -1);
    window_start = cycle;
    while (log_order.size() == 0 && cycle < window_start + 200) @(posedge clk);
    if (log_order.size() == 0) fail("pair 14/15 logged no iteration within 200 cycles");
    settle(12);
    read_awake_bit(0, 1'b1, "with replay tags waiting for quad 0");
    settle(400);
    released_before = released_count[14];
    settle(60);
    progress($sformatf("pair 14/15 released %0d of %0d iterations while its followers read nothing", released_before, pushed_count[14]));
    if (released_count[14] != released_before || released_before >= pushed_count[14])
      fail($sformatf("pair 14/15 kept releasing (%0d, then %0d) while followers 0 and 3 held their tags", released_before, released_count[14]));
    give(0, -1);
    give(3, -1);
    wait_streams(3000, "phase 5");

    progress("phase 6: indirect pair 2/3 logs with no followers, answers in reversed batches");
    set_l1(10, 10, READY_ALWAYS, 0);
    l1_order = ORDER_NEWEST;
    l1_due_align = 24;
    hold_element = 3;
    hold_low = 100;
    hold_high = 37;
    run_phase(6, 6000);
    hold_element = -1;
    l1_order = ORDER_RANDOM;
    l1_due_align = 0;

    // The pair fills while element 7 holds its output, then drains. The last two
    // partner words come during the drain, so the two youngest entries complete
    // while older ones still wait, next to the resting allocation pointers.
    progress("phase 7: indirect pair 6/7 drains while its two youngest iterations complete");
    set_l1(20, 20, READY_ALWAYS, 0);
    l1_order = ORDER_OLDEST;
    apply_records(7);
    load_streams(7);
    give(6, -1);
    give(7, stock[7].size() - 2);
    window_start = cycle;
    while (released_count[6] < 70 && cycle < window_start + 1000) @(posedge clk);
    out_ready_mode[7] = READY_HELD_LOW;
    while ((in_count[7] < pushed_count[7] || outstanding[6] + outstanding[7] > 0) && cycle < window_start + 1000) @(posedge clk);
    settle(20);
    progress($sformatf("pair 6/7 holds %0d iterations, its output released", in_count[7] - released_count[6]));
    out_ready_mode[7] = READY_ALWAYS;
    settle(8);
    give(7, -1);
    wait_streams(2000, "phase 7");
    l1_order = ORDER_RANDOM;
    age_margin = 0;

    leader_mode_change();
    busy_follower_rewrite();
    idle_follower_rewrite();
    restart_with_lagging_follower();
  endtask

  // Follower 6 lags pair 0/1 by six tags when both are restarted, and the
  // leader logs two more iterations after the follower's MODE write has
  // cleared its replay queue. Software waits for the inputs to open, rewrites
  // TOP_FOLLOWERS and TOP_TAG_CONTROL and runs a new loop, whose first
  // follower release must pair with the leader's first release.
  task automatic restart_with_lagging_follower();
    localparam logic [63:0] VALUE_BASE = 64'h6E00_0000_0000_0000;
    localparam int OLD_LOOP = 40;
    localparam int LAG = 6;
    localparam int NEW_LOOP = 64;
    logic [31:0] value;
    int deadline;
    int follower_first;
    int leader_first;

    progress("phase 15: indirect pair 0/1 logs for follower 6");
    set_l1(1, 10, READY_ALWAYS, 0);
    cfg_write(mode_address(10), 32'(MODE_OFF));
    cfg_write(mode_address(3), 32'(MODE_OFF));
    cfg_write(mode_address(0), {28'd0, 1'b1, MODE_INDIRECT});
    cfg_write(mode_address(1), 32'(MODE_OFF));
    cfg_write(mode_address(6), 32'(MODE_FOLLOW_VALUE));
    cfg_write(mode_address(7), 32'(MODE_OFF));
    cfg_write({STOP_TOP, TOP_FOLLOWERS}, 32'h40);
    cfg_write({STOP_TOP, TOP_TAG_CONTROL}, 32'h1);
    wait_applied();
    for (int n = 0; n < OLD_LOOP + LAG + 2; n++) begin
      stock[0].push_back(64'h0E_4000_0000 + 64'(40 * n));
      stock[1].push_back(64'h0E_4100_0000 + 64'(24 * n));
    end
    for (int n = 0; n < OLD_LOOP; n++) stock[6].push_back(VALUE_BASE + 64'(n));
    give(0, OLD_LOOP + LAG);
    give(1, OLD_LOOP + LAG);
    give(6, -1);
    deadline = cycle + 1000;
    while ((transfer_count[6] < OLD_LOOP || released_count[0] < OLD_LOOP + LAG) && cycle < deadline) @(posedge clk);
    settle(20);
    progress($sformatf("pair 0/1 released %0d iterations, follower 6 handed over %0d", released_count[0], transfer_count[6]));

    // The L1 holds the last two answers while both MODE writes go in, so the
    // leader logs them after the follower's queue was cleared.
    progress("MODE written to element 0 with two answers held, then to follower 6");
    l1_hold = 1'b1;
    give(0, 2);
    give(1, 2);
    deadline = cycle + 200;
    while (outstanding[0] + outstanding[1] < 4 && cycle < deadline) @(posedge clk);
    cfg_write(mode_address(0), {28'd0, 1'b1, MODE_INDIRECT});
    cfg_write(mode_address(6), 32'(MODE_FOLLOW_VALUE));
    poll_status(6, 8, 1'b0, "with its inputs open");
    l1_hold = 1'b0;
    poll_status(0, 8, 1'b0, "with its inputs open");
    settle(20);
    cfg_read(status_address(6), value);
    progress($sformatf("STATUS of follower 6 reads %08h before the rewrite", value));
    if (value != 32'h0006_0200)
      fail($sformatf("STATUS of follower 6 reads %08h before the rewrite, expected 00060200 with two old tags queued", value));

    progress("TOP_FOLLOWERS and TOP_TAG_CONTROL written again");
    cfg_write({STOP_TOP, TOP_FOLLOWERS}, 32'h40);
    cfg_write({STOP_TOP, TOP_TAG_CONTROL}, 32'h1);
    cfg_read(status_address(6), value);
    progress($sformatf("STATUS of follower 6 reads %08h after the rewrite", value));
    if (value != 32'h0006_0600)
      fail($sformatf("STATUS of follower 6 reads %08h after the rewrite, expected 00060600 with its replay queue empty", value));

    // run the new loop and compare the first releases
    progress($sformatf("new loop of %0d iterations", NEW_LOOP));
    for (int n = 0; n < NEW_LOOP; n++) begin
      stock[0].push_back(64'h0E_5000_0000 + 64'(40 * n));
      stock[1].push_back(64'h0E_5100_0000 + 64'(24 * n));
      stock[6].push_back(VALUE_BASE + 64'h1_0000 + 64'(n));
    end
    give_all();
    deadline = cycle + 1000;
    while (!pe_out_valid[6] && cycle < deadline) @(posedge clk);
    follower_first = pe_out_valid[6] ? int'(pe_out_data[DATA_BITS * 6 +: 16]) : -1;
    leader_first = log_order.size() > 0 ? log_order[0] : -1;
    progress($sformatf("follower 6 releases iteration %0d first, pair 0/1 released iteration %0d first", follower_first, leader_first));
    if (follower_first != leader_first)
      fail($sformatf("follower 6 released iteration %0d first in the new loop, the leader pair's first release is iteration %0d",
                     follower_first, leader_first));
    wait_streams(2000, "phase 15");
  endtask

  // A MODE write reaches the logging leader pair 4/5 while the PE holds the
  // leader's output word and answers are still due, then software empties the
  // tag FIFO as the interface asks and starts a new loop.
  task automatic leader_mode_change();
    localparam logic [9:0] TAG_CONTROL = {STOP_TOP, TOP_TAG_CONTROL};
    localparam logic [9:0] FOLLOWERS = {STOP_TOP, TOP_FOLLOWERS};
    localparam logic [31:0] LEADER_4 = 32'b0011;
    logic [31:0] value;
    int deadline;
    int handed [2];
    int replayed [2];
    int follower [2];
    follower = '{9, 14};

    progress("phase 8: indirect pair 4/5 logs for followers 9 and 14");
    set_l1(40, 40, READY_ALWAYS, 0);
    cfg_write(mode_address(9), 32'(MODE_FOLLOW_LOAD));
    cfg_write(mode_address(14), 32'(MODE_FOLLOW_VALUE));
    cfg_write(FOLLOWERS, (32'd1 << 9) | (32'd1 << 14));
    cfg_write(TAG_CONTROL, LEADER_4);
    cfg_write(mode_address(4), {28'd0, 1'b1, MODE_INDIRECT});
    wait_applied();
    for (int n = 0; n < 48; n++) begin
      stock[4].push_back(64'h0E_0000_0000 + 64'(40 * n));
      stock[5].push_back(64'h0E_0100_0000 + 64'(24 * n));
      stock[9].push_back(64'h0E_0200_0000 + 64'(8 * n));
      stock[14].push_back(64'h4C00_0000_0000_0000 + 64'(n));
    end
    give(9, -1);
    give(14, -1);
    give(4, -1);
    give(5, -1);
    deadline = cycle + 1000;
    while (released_count[4] < 16 && cycle < deadline) @(posedge clk);
    out_ready_mode[4] = READY_HELD_LOW;
    while ((in_count[4] < 48 || in_count[5] < 48) && cycle < deadline) @(posedge clk);
    settle(2);
    progress($sformatf("MODE write to element 4 with %0d answers due and its output held", outstanding[4] + outstanding[5]));
    cfg_write(mode_address(4), 32'(MODE_FIFO));
    status_probe(4);
    deadline = cycle + 600;
    do begin
      cfg_read(status_address(4), value);
    end while (value[8] && cycle < deadline);
    if (value[8]) fail("STATUS of element 4 still shows its inputs closed");
    if (value[18:16] != MODE_FIFO) fail($sformatf("STATUS of element 4 gives mode %0d in effect after the write", value[18:16]));
    settle(100);

    // the word in the output register is still handed over, and nothing after it
    handed = '{transfer_count[4], transfer_count[5]};
    out_ready_mode[4] = READY_ALWAYS;
    settle(60);
    if (transfer_count[4] != handed[0] + 1 || transfer_count[5] != handed[1])
      fail($sformatf("elements 4 and 5 handed over %0d and %0d words after the write took effect, expected 1 and 0",
                     transfer_count[4] - handed[0], transfer_count[5] - handed[1]));

    progress("phase 9: the tag FIFO written again, no follower replays");
    cfg_write(TAG_CONTROL, LEADER_4);
    replayed = '{transfer_count[9], transfer_count[14]};
    settle(150);
    for (int i = 0; i < 2; i++) begin
      if (transfer_count[follower[i]] != replayed[i])
        fail($sformatf("follower %0d handed over %0d words after the tag FIFO was emptied", follower[i], transfer_count[follower[i]] - replayed[i]));
      if (ahead[follower[i]].size() > 0)
        fail($sformatf("follower %0d handed over %0d words that the leader pair neither released nor held complete", follower[i], ahead[follower[i]].size()));
    end

    // The leader's output holds iteration 0 while the answers of iteration 1
    // are due, so the pair picks iteration 1 in the cycle in which it drains.
    progress("phase 10: the last answer completes an iteration of pair 4/5 as it drains");
    cfg_write(mode_address(9), 32'(MODE_FOLLOW_LOAD));
    cfg_write(mode_address(14), 32'(MODE_FOLLOW_VALUE));
    cfg_write(FOLLOWERS, (32'd1 << 9) | (32'd1 << 14));
    cfg_write(TAG_CONTROL, LEADER_4);
    cfg_write(mode_address(4), {28'd0, 1'b1, MODE_INDIRECT});
    wait_applied();
    out_ready_mode[4] = READY_HELD_LOW;
    for (int n = 0; n < 2; n++) begin
      stock[4].push_back(64'h0E_0800_0000 + 64'(40 * n));
      stock[5].push_back(64'h0E_0900_0000 + 64'(24 * n));
      stock[9].push_back(64'h0E_0A00_0000 + 64'(8 * n));
      stock[14].push_back(64'h4C08_0000_0000_0000 + 64'(n));
    end
    give(9, -1);
    give(14, -1);
    give(4, 1);
    give(5, 1);
    deadline = cycle + 300;
    while (released_count[4] == 0 && cycle < deadline) @(posedge clk);
    give(4, 1);
    give(5, 1);
    while ((in_count[4] < 2 || in_count[5] < 2) && cycle < deadline) @(posedge clk);
    cfg_write(mode_address(4), 32'(MODE_FIFO));
    deadline = cycle + 600;
    do begin
      cfg_read(status_address(4), value);
    end while (value[8] && cycle < deadline);
    if (value[8]) fail("STATUS of element 4 still shows its inputs closed");
    settle(40);
    handed = '{transfer_count[4], transfer_count[5]};
    out_ready_mode[4] = READY_ALWAYS;
    settle(40);
    if (transfer_count[4] != handed[0] + 1 || transfer_count[5] != handed[1])
      fail($sformatf("elements 4 and 5 handed over %0d and %0d words after the write took effect, expected 1 and 0",
                     transfer_count[4] - handed[0], transfer_count[5] - handed[1]));
    cfg_write(TAG_CONTROL, LEADER_4);
    replayed = '{transfer_count[9], transfer_count[14]};
    settle(100);
    for (int i = 0; i < 2; i++)
      if (transfer_count[follower[i]] != replayed[i])
        fail($sformatf("follower %0d handed over %0d words after the tag FIFO was emptied", follower[i], transfer_count[follower[i]] - replayed[i]));

    progress("phase 11: followers restarted, pair 4/5 logs a new loop");
    cfg_write(mode_address(9), 32'(MODE_FOLLOW_LOAD));
    cfg_write(mode_address(14), 32'(MODE_FOLLOW_VALUE));
    cfg_write(FOLLOWERS, (32'd1 << 9) | (32'd1 << 14));
    cfg_write(TAG_CONTROL, LEADER_4);
    cfg_write(mode_address(4), {28'd0, 1'b1, MODE_INDIRECT});
    wait_applied();
    for (int n = 0; n < 40; n++) begin
      stock[4].push_back(64'h0E_1000_0000 + 64'(40 * n));
      stock[5].push_back(64'h0E_1100_0000 + 64'(24 * n));
      stock[9].push_back(64'h0E_1200_0000 + 64'(8 * n));
      stock[14].push_back(64'h4C10_0000_0000_0000 + 64'(n));
    end
    give_all();
    wait_streams(2000, "phase 11");

    followers_in_turn();
  endtask

  // Two followers in each of quads 0 and 1 hold their outputs until the
  // leader pair stops on a nearly full tag FIFO, then all four take their
  // words together. The tag FIFO replays to the followers of one quad in turn,
  // so neither falls far behind the other.
  task automatic followers_in_turn();
    localparam int ITERATIONS = 120;
    localparam int PACE_LIMIT = 16;
    int follower [4];
    int deadline;
    int released_before;
    int gap [2];
    logic done;
    follower = '{0, 3, 6, 7};

    progress("phase 12: indirect pair 10/11 logs for followers 0 and 3, and 6 and 7, which hold their outputs");
    set_l1(20, 20, READY_ALWAYS, 0);
    cfg_write(mode_address(2), 32'(MODE_OFF));
    for (int i = 0; i < 4; i++) cfg_write(mode_address(follower[i]), 32'(MODE_FOLLOW_VALUE));
    cfg_write({STOP_TOP, TOP_FOLLOWERS}, (32'd1 << 0) | (32'd1 << 3) | (32'd1 << 6) | (32'd1 << 7));
    cfg_write({STOP_TOP, TOP_TAG_CONTROL}, 32'b1101);
    cfg_write(mode_address(10), {28'd0, 1'b1, MODE_INDIRECT});
    wait_applied();
    for (int n = 0; n < ITERATIONS; n++) begin
      stock[10].push_back(64'h0F_0000_0000 + 64'(40 * n));
      stock[11].push_back(64'h0F_0100_0000 + 64'(24 * n));
      for (int i = 0; i < 4; i++) stock[follower[i]].push_back(64'h7E00_0000_0000_0000 + 64'(follower[i]) * 64'h1_0000 + 64'(n));
    end
    for (int i = 0; i < 4; i++) out_ready_mode[follower[i]] = READY_HELD_LOW;
    give_all();
    deadline = cycle + 1500;
    do begin
      released_before = released_count[10];
      settle(40);
    end while ((released_count[10] == 0 || released_count[10] != released_before) && cycle < deadline);
    progress($sformatf("pair 10/11 stopped after %0d iterations with its followers held", released_count[10]));

    for (int i = 0; i < 4; i++) out_ready_mode[follower[i]] = READY_ALWAYS;
    gap = '{0, 0};
    deadline = cycle + 3000;
    do begin
      @(posedge clk);
      done = 1'b1;
      for (int i = 0; i < 4; i++) if (!element_done(follower[i])) done = 1'b0;
      for (int pair = 0; pair < 2; pair++) begin
        int lead;
        lead = transfer_count[follower[2 * pair]] - transfer_count[follower[2 * pair + 1]];
        if (lead < 0) lead = -lead;
        if (lead > gap[pair]) gap[pair] = lead;
      end
    end while (!done && cycle < deadline);
    for (int pair = 0; pair < 2; pair++) begin
      progress($sformatf("followers %0d and %0d were at most %0d words apart", follower[2 * pair], follower[2 * pair + 1], gap[pair]));
      if (gap[pair] > PACE_LIMIT)
        fail($sformatf("followers %0d and %0d of one quad drifted %0d words apart", follower[2 * pair], follower[2 * pair + 1], gap[pair]));
    end
    wait_streams(2000, "phase 12");
  endtask

  // poll one STATUS bit
  task automatic poll_status(input int e, input int field, input logic wanted, input string what);
    logic [31:0] value;
    int deadline;
    deadline = cycle + 1000;
    do begin
      cfg_read(status_address(e), value);
    end while (value[field] != wanted && cycle < deadline);
    if (value[field] != wanted) fail($sformatf("STATUS of element %0d reads %08h, still not %s after 1000 cycles", e, value, what));
  endtask

  // A follower with replayed tags that it has not released must not read as
  // idle, because software takes idle as leave to rewrite the tag FIFO.
  task automatic check_follower_idle(input int f, input logic expected, input string when);
    logic [31:0] value;
    cfg_read(status_address(f), value);
    progress($sformatf("STATUS of follower %0d %s: idle %0d, mode %0d", f, when, value[10], value[18:16]));
    if (value[10] != expected) fail($sformatf("STATUS of follower %0d reads idle %0d %s, expected %0d", f, value[10], when, expected));
  endtask

  // wait for followers, failing on a stall
  task automatic watch_followers(input logic [ELEMENTS-1:0] watched, input int limit, input string what, output logic stalled);
    localparam int STALL_LIMIT = 300;
    int deadline;
    int handed [ELEMENTS];
    int moved [ELEMENTS];
    logic done;
    /*verilator unroll_disable*/
    for (int f = 0; f < ELEMENTS; f++) begin
      handed[f] = transfer_count[f];
      moved[f] = cycle;
    end
    stalled = 1'b0;
    deadline = cycle + limit;
    do begin
      @(posedge clk);
      done = 1'b1;
      /*verilator unroll_disable*/
      for (int f = 0; f < ELEMENTS; f++) begin
        if (!watched[f]) continue;
        if (transfer_count[f] != handed[f]) begin
          handed[f] = transfer_count[f];
          moved[f] = cycle;
        end
        if (element_done(f)) continue;
        done = 1'b0;
        if (cycle - moved[f] >= STALL_LIMIT && !stalled) begin
          fail($sformatf("%s: follower %0d stalled after the tag FIFO rewrite, %0d of %0d words handed over and none in %0d cycles",
                         what, f, transfer_count[f], pushed_count[f], STALL_LIMIT));
          stalled = 1'b1;
        end
      end
    end while (!done && !stalled && cycle < deadline);
    if (!done && !stalled) fail($sformatf("%s: followers %h not done within %0d cycles", what, watched, limit));
  endtask

  // Followers 3 and 6 hold replay tags of pair 10/11 because their own words
  // come late. Their MODE is written before the tag FIFO, which clears the
  // replay queues, so the 8 credits that the rewrite restores are exact. With
  // +skip_follower_mode the MODE writes are left out and the queued tags
  // return credits on top of the 8, which must show as a follower stall.
  task automatic busy_follower_rewrite();
    localparam logic [9:0] TAG_CONTROL = {STOP_TOP, TOP_TAG_CONTROL};
    localparam logic [31:0] LEADER_10 = 32'b1101;
    localparam int LOGGED = 24;
    localparam int LATER = 96;
    logic [ELEMENTS-1:0] watched;
    logic skip_mode;
    logic stalled;
    int deadline;
    watched = (16'd1 << 3) | (16'd1 << 6);
    skip_mode = $test$plusargs("skip_follower_mode");

    progress("phase 13: followers 3 and 6 hold replay tags of pair 10/11 when the tag FIFO is rewritten");
    set_l1(20, 20, READY_ALWAYS, 0);
    cfg_write(mode_address(3), 32'(MODE_FOLLOW_VALUE));
    cfg_write(mode_address(6), 32'(MODE_FOLLOW_LOAD));
    cfg_write({STOP_TOP, TOP_FOLLOWERS}, 32'(watched));
    cfg_write(TAG_CONTROL, LEADER_10);
    cfg_write(mode_address(10), {28'd0, 1'b1, MODE_INDIRECT});
    wait_applied();

    // run the leader pair ahead of its followers
    for (int n = 0; n < LOGGED; n++) begin
      stock[10].push_back(64'h0F_2000_0000 + 64'(40 * n));
      stock[11].push_back(64'h0F_2100_0000 + 64'(24 * n));
    end
    give(10, -1);
    give(11, -1);
    deadline = cycle + 1000;
    while (released_count[10] < LOGGED && cycle < deadline) @(posedge clk);
    if (released_count[10] < LOGGED) fail($sformatf("pair 10/11 released %0d of %0d iterations", released_count[10], LOGGED));
    settle(20);
    check_follower_idle(3, 1'b0, "with replay tags queued");
    check_follower_idle(6, 1'b0, "with replay tags queued");

    // clear the replay queues
    if (skip_mode) begin
      progress("followers 3 and 6 keep their replay tags (+skip_follower_mode)");
    end else begin
      progress("MODE written to followers 3 and 6 before the tag FIFO");
      cfg_write(mode_address(3), 32'(MODE_FOLLOW_VALUE));
      cfg_write(mode_address(6), 32'(MODE_FOLLOW_LOAD));
    end

    // Restart the leader pair as well, so that its entries line up with the
    // followers' tag counters again.
    cfg_write(mode_address(10), {28'd0, 1'b1, MODE_INDIRECT});
    poll_status(10, 8, 1'b0, "with its inputs open");
    if (!skip_mode) begin
      poll_status(3, 8, 1'b0, "with its inputs open");
      poll_status(6, 8, 1'b0, "with its inputs open");
      check_follower_idle(3, 1'b1, "after its MODE write");
      check_follower_idle(6, 1'b1, "after its MODE write");
    end

    // rewrite the tag FIFO and run a longer loop
    progress($sformatf("TOP_TAG_CONTROL written again, then %0d iterations on pair 10/11 and followers 3 and 6", LATER));
    cfg_write(TAG_CONTROL, LEADER_10);
    for (int n = 0; n < LATER; n++) begin
      stock[10].push_back(64'h0F_2800_0000 + 64'(40 * n));
      stock[11].push_back(64'h0F_2900_0000 + 64'(24 * n));
      stock[3].push_back(64'h7F03_0000_0000_0000 + 64'(n));
      stock[6].push_back(64'h0F_2A00_0000 + 64'(8 * n));
    end
    give_all();
    watch_followers(watched, 3000, "phase 13", stalled);

    // Stop the run at a stall, because every later phase would wait on the same follower.
    if (stalled) finish_run();
    wait_streams(1000, "phase 13");
  endtask

  // The same followers lag again, but this time software lets them catch up
  // and waits for STATUS to show them idle before it rewrites the tag FIFO,
  // with no MODE write and no restart of the loop.
  task automatic idle_follower_rewrite();
    localparam logic [31:0] LEADER_10 = 32'b1101;
    localparam int LOGGED = 24;
    localparam int LATER = 48;
    logic [ELEMENTS-1:0] watched;
    logic stalled;
    int deadline;
    int target;
    watched = (16'd1 << 3) | (16'd1 << 6);

    progress("phase 14: followers 3 and 6 catch up, and the tag FIFO is rewritten once STATUS shows them idle");
    for (int n = 0; n < LOGGED; n++) begin
      stock[10].push_back(64'h0F_3000_0000 + 64'(40 * n));
      stock[11].push_back(64'h0F_3100_0000 + 64'(24 * n));
      stock[3].push_back(64'h7F03_1000_0000_0000 + 64'(n));
      stock[6].push_back(64'h0F_3200_0000 + 64'(8 * n));
    end
    target = released_count[10] + LOGGED;
    give(10, -1);
    give(11, -1);
    deadline = cycle + 1000;
    while (released_count[10] < target && cycle < deadline) @(posedge clk);
    if (released_count[10] < target) fail($sformatf("pair 10/11 released %0d of %0d iterations", released_count[10], target));
    settle(20);
    check_follower_idle(3, 1'b0, "with replay tags queued");
    check_follower_idle(6, 1'b0, "with replay tags queued");

    // let the followers drain their replay tags
    give(3, -1);
    give(6, -1);
    poll_status(3, 10, 1'b1, "idle");
    poll_status(6, 10, 1'b1, "idle");
    progress($sformatf("followers 3 and 6 idle, TOP_TAG_CONTROL written again, then %0d iterations", LATER));
    cfg_write({STOP_TOP, TOP_TAG_CONTROL}, LEADER_10);

    // continue the loop on the restored credits
    for (int n = 0; n < LATER; n++) begin
      stock[10].push_back(64'h0F_3800_0000 + 64'(40 * n));
      stock[11].push_back(64'h0F_3900_0000 + 64'(24 * n));
      stock[3].push_back(64'h7F03_2000_0000_0000 + 64'(n));
      stock[6].push_back(64'h0F_3A00_0000 + 64'(8 * n));
    end
    give_all();
    watch_followers(watched, 3000, "phase 14", stalled);
    wait_streams(1000, "phase 14");
  endtask

  // single-cycle ready drops on every port
  task automatic test_backpressure();
    logic [31:0] value;
    set_l1(20, 20, READY_SINGLE_DROPS, 25);
    set_pe(READY_SINGLE_DROPS, 25, 0);
    cfg_out_ready_mode = READY_SINGLE_DROPS;
    cfg_out_drop_percent = 50;
    progress("phase 1");
    apply_records(1);
    load_streams(1);
    give_all();
    for (int n = 0; n < 20; n++) begin
      cfg_check({STOP_TOP, TOP_ID}, TOP_ID_VALUE, '1);
      cfg_check({STOP_TOP, TOP_FOLLOWERS}, '0, '1);
    end
    wait_streams(3000, "phase 1");
    run_phase(2, 2000);
  endtask

  // one access at a time, each a cycle later after the last answer than the one before
  task automatic sleep_trials(input int e, input int offset);
    for (int trial = 0; trial < 40; trial++) begin
      int handed;
      int deadline;
      repeat ((trial + offset) % 40) @(posedge clk);
      handed = transfer_count[e];
      give(e, 1);
      deadline = cycle + 400;
      while (transfer_count[e] == handed && cycle < deadline) @(posedge clk);
      if (transfer_count[e] == handed)
        fail($sformatf("element %0d: access offered %0d cycles after the last was not answered", e, (trial + offset) % 40));
    end
  endtask

  // sleep and wake
  task automatic test_sleep();
    logic [ELEMENTS-1:0] watched;
    set_l1(10, 10, READY_ALWAYS, 0);
    run_phase(1, 1000);

    // each quad holds its readies for 16 idle cycles after its last word
    watched = 16'h1842;
    repeat (60) begin
      @(posedge clk);
      /*verilator unroll_disable*/
      for (int e = 0; e < ELEMENTS; e++) begin
        if (!watched[e] || pe_in_ready[e]) continue;
        watched[e] = 1'b0;
        progress($sformatf("pe_in_ready[%0d] fell %0d cycles after the last word", e, cycle - transfer_cycle[e]));
        if (cycle - transfer_cycle[e] < IDLE_LIMIT)
          fail($sformatf("pe_in_ready[%0d] fell %0d cycles after the last word, before 16 idle cycles", e, cycle - transfer_cycle[e]));
      end
    end
    read_awake(5'h00, "with the ring idle");

    progress("phase 2: one access at every distance from the last");
    load_streams(2);
    fork
      sleep_trials(1, 0);
      sleep_trials(6, 10);
      sleep_trials(11, 20);
      sleep_trials(12, 30);
    join
    wait_streams(400, "phase 2");
    settle(60);

    progress("phase 3: a response owed while the ring is idle");
    set_l1(120, 120, READY_ALWAYS, 0);
    load_streams(3);
    give_all();
    settle(70);
    read_awake(5'h11, "with a load of element 1 at the L1");
    cfg_check({STOP_PORT, PORT_STATUS}, 32'h0, 32'h3);
    cfg_check({4'd0, QUAD_STATUS}, 32'h0, 32'h3);
    cfg_check({4'd3, QUAD_STATUS}, 32'h1, 32'h3);
    wait_streams(400, "phase 3");
    set_l1(10, 10, READY_ALWAYS, 0);
    settle(60);

    progress("phase 4: a word held on pe_out for 80 cycles");
    out_ready_mode[6] = READY_HELD_LOW;
    load_streams(4);
    give_all();
    while (!pe_out_valid[6]) @(posedge clk);
    settle(80);
    read_awake(5'h12, "with a word waiting on element 6");
    out_ready_mode[6] = READY_ALWAYS;
    wait_streams(400, "phase 4");
    settle(60);
    read_awake(5'h00, "after the held word");
  endtask

  // reset in mid-traffic and with the quads asleep
  task automatic test_reset();
    logic [31:0] dropped;
    int deadline;
    set_l1(100, 100, READY_ALWAYS, 0);
    progress("phase 1: all elements with L1 latency 100");
    apply_records(1);
    load_streams(1);
    give_all();
    while (in_count[15] == 0) @(posedge clk);
    settle(40);
    progress($sformatf("%0d L1 requests outstanding", l1_outstanding[0] + l1_outstanding[1] + l1_outstanding[2] + l1_outstanding[3]));
    flush_pe();

    // test_mode holds the requests and outputs back until the reset, as in a scan test
    progress("test_mode for 20 cycles, then reset");
    test_mode_request = 1'b1;
    settle(20);
    stale_answers_all = 0;
    stale_answers_inside = 0;
    reset_countdown = 8;
    while (reset_edges < RESET_EDGES) @(posedge clk);
    test_mode_request = 1'b0;
    preoffer(2, 2);
    reset_pulse(0);
    cfg_check({STOP_PORT, PORT_STATUS}, 32'h0, 32'h3);
    apply_records(2);
    load_streams(2);
    deadline = rise_cycle + LATE_DROP_WINDOW + 72;
    while (in_count[2] == 0 && cycle < deadline) @(posedge clk);
    if (in_count[2] == 0) fail("element 2 did not take its word within 200 cycles of reset");
    else progress($sformatf("element 2 took its word %0d cycles after reset", in_cycle[2][0] - rise_cycle));
    give_all();
    wait_streams(1000, "phase 2");
    while (cycle < rise_cycle + LATE_DROP_WINDOW + 12) @(posedge clk);
    cfg_read({STOP_PORT, PORT_DROPPED}, dropped);
    progress($sformatf("PORT_DROPPED %0d, the bench delivered %0d to %0d stale responses", dropped[15:0], stale_answers_inside, stale_answers_all));
    if (stale_answers_inside == 0) fail("no stale response arrived inside the drop window");
    if (int'(dropped[15:0]) < stale_answers_inside || int'(dropped[15:0]) > stale_answers_all)
      fail($sformatf("PORT_DROPPED %0d outside %0d to %0d", dropped[15:0], stale_answers_inside, stale_answers_all));
    settle(30);
    cfg_check({STOP_PORT, PORT_STATUS}, 32'h1, 32'h3);

    progress("phase 3: reset with the quads asleep");
    set_l1(10, 10, READY_ALWAYS, 0);
    run_phase(3, 1000);
    settle(80);
    read_awake(5'h00, "before the reset");
    reset_countdown = RESET_EDGES;
    while (reset_edges < RESET_EDGES) @(posedge clk);
    preoffer(4, 5);
    reset_pulse(0);
    settle(150);
    progress("phase 4: element 5 offered its word through the reset, element 13 none");
    apply_records(4);
    load_streams(4);
    give_all();
    deadline = cycle + WAKE_LIMIT;
    while (in_count[13] == 0 && cycle < deadline) @(posedge clk);
    if (in_count[13] == 0) fail($sformatf("element 13 took no word within %0d cycles of its offer", WAKE_LIMIT));
    wait_streams(1000, "phase 4");
    progress("phase 5: every mode after the reset");
    set_l1(1, 60, READY_ALWAYS, 0);
    run_phase(5, 2000);
    modes_cleared_by_reset();
  endtask

  // Every element is in FIFO mode when the reset comes. Afterwards each is
  // offered a word, which it must not take before its MODE is written.
  task automatic modes_cleared_by_reset();
    progress("phase 6: every element in FIFO mode at a reset, then offered a word");
    set_l1(10, 10, READY_ALWAYS, 0);
    for (int e = 0; e < ELEMENTS; e++) cfg_write(mode_address(e), 32'(MODE_FIFO));
    wait_applied();
    reset_pulse(RESET_EDGES);
    while (cycle < rise_cycle + LATE_DROP_WINDOW) @(posedge clk);
    for (int e = 0; e < ELEMENTS; e++) pe_queue[e].push_back(64'h0C_A000_0000 + 64'(8 * e));
    settle(60);
    if (taken_mask() != '0) fail($sformatf("elements %h took a word after the reset before any MODE write", taken_mask()));
    else progress("no element took its word");
    flush_pe();
  endtask

  // register read-back, MODE change with stores in flight, arbiter fairness
  task automatic test_config();
    int window_start;
    int deadline;
    progress("phase 1: reset values");
    apply_records(1);
    progress("phase 2: writes and read-back");
    apply_records(2);
    progress("ignored packet");
    cfg_send({2'd3, 20'd0, 10'd0});
    cfg_check({STOP_TOP, TOP_ID}, TOP_ID_VALUE, '1);

    progress("phase 3: stores of pair 8/9 with L1 latency 100");
    set_l1(100, 100, READY_ALWAYS, 0);
    apply_records(3);
    load_streams(3);
    give_all();
    deadline = cycle + 1000;
    while (request_floor[8] < 40 && cycle < deadline) @(posedge clk);
    if (request_floor[8] < 40) fail("store pair 8/9 did not issue its 40 stores");
    cfg_check({STOP_PORT, PORT_STATUS}, 32'h0, 32'h1);
    cfg_check({4'd2, QUAD_STATUS}, 32'h0, 32'h1);
    progress("phase 4: element 8 becomes FIFO load with stores in flight");
    apply_records(4);
    status_probe(8);
    load_streams(4);
    give_all();
    wait_streams(1000, "phase 4");
    status_probe(8);

    progress("phase 5: elements 0 and 1, and 4 and 5, share bank 0");
    set_l1(20, 20, READY_ALWAYS, 0);
    apply_records(5);
    load_streams(5);
    give_all();
    settle(60);
    window_start = cycle;
    open_window();
    settle(600);
    window_on = 1'b0;
    for (int quad = 0; quad < 2; quad++) begin
      int first;
      int bank_zero;
      first = 4 * quad;
      bank_zero = window_element_requests[first] + window_element_requests[first + 1];
      progress($sformatf("quad %0d requests in 600 cycles: %0d %0d %0d %0d", quad, window_element_requests[first],
                         window_element_requests[first + 1], window_element_requests[first + 2], window_element_requests[first + 3]));
      if (3 * bank_zero < 0.96 * 600)
        fail($sformatf("bank 0 served elements %0d and %0d below one request in three cycles", first, first + 1));
      for (int e = first; e <= first + 1; e++)
        if (window_element_requests[e] < 0.4 * bank_zero)
          fail($sformatf("element %0d got %0d of %0d bank-0 requests", e, window_element_requests[e], bank_zero));
      for (int e = first + 2; e <= first + 3; e++)
        if (3 * window_element_requests[e] < 0.96 * 600)
          fail($sformatf("element %0d made %0d requests on its own bank in 600 cycles", e, window_element_requests[e]));
    end
    wait_streams(3000, "phase 5");

    // The L1 holds its ready low, so the element fills its request path and its skid.
    progress("phase 6: element 12 with the L1 not ready");
    set_l1(20, 20, READY_HELD_LOW, 0);
    apply_records(6);
    load_streams(6);
    give(12, -1);
    settle(80);
    progress($sformatf("element 12 took %0d words, %0d reached the L1, pe_in_ready %0d", in_count[12], request_floor[12], pe_in_ready[12]));
    progress("phase 7: element 12 switched off with words in its skid");
    apply_records(7);
    status_probe(12);
    set_l1(20, 20, READY_ALWAYS, 0);
    deadline = cycle + 600;
    while (closing[12] && cycle < deadline) @(posedge clk);
    flush_pe();
    settle(20);
    run_phase(8, 1000);

    progress("phase 9: element 12 with its PE holding an output word");
    set_l1(30, 30, READY_ALWAYS, 0);
    load_streams(9);
    give(12, -1);
    while (!pe_out_valid[12]) @(posedge clk);
    out_ready_mode[12] = READY_HELD_LOW;
    deadline = cycle + 300;
    while (!pair_drained(12) && cycle < deadline) @(posedge clk);
    settle(10);
    progress("phase 10: MODE write to element 12 with every answer back and its output held");
    apply_records(10);
    load_streams(10);
    give(12, -1);
    settle(60);
    out_ready_mode[12] = READY_ALWAYS;
    wait_streams(1000, "phase 10");

    // All four entries of every bank queue stay occupied, so each bank must
    // serve the quads in turn.
    progress("phase 11: every quad streams to every bank, the L1 takes one request in four cycles");
    for (int e = 0; e < ELEMENTS; e++) cfg_write(mode_address(e), 32'(MODE_FIFO));
    wait_applied();
    for (int e = 0; e < ELEMENTS; e++)
      for (int n = 0; n < 60; n++) stock[e].push_back(64'h0D_0000_0000 + 64'(e) * 64'h10_0000 + 64'(8 * (e % BANKS)) + 64'(32 * n));
    set_l1(20, 20, READY_ONE_IN_FOUR, 0);
    give_all();
    settle(80);
    open_window();
    settle(400);
    window_on = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      int total;
      total = 0;
      for (int quad = 0; quad < QUADS; quad++) total += window_element_requests[4 * quad + b];
      progress($sformatf("bank %0d took %0d %0d %0d %0d requests from quads 0 to 3", b, window_element_requests[b],
                         window_element_requests[4 + b], window_element_requests[8 + b], window_element_requests[12 + b]));
      for (int quad = 0; quad < QUADS; quad++)
        if (4 * window_element_requests[4 * quad + b] < total - 4)
          fail($sformatf("bank %0d served quad %0d %0d times of %0d", b, quad, window_element_requests[4 * quad + b], total));
    end
    set_l1(20, 20, READY_ALWAYS, 0);
    wait_streams(2000, "phase 11");

    stuck_skid_mode_writes();
    full_fifo_mode_write();
    full_buffer_trickle();
  endtask

  // Elements 0 and 8 fill their buffers and skids behind a held output, then
  // the PE takes one word every 8 cycles. Each entry must stay taken until its
  // word has reached the output register.
  task automatic full_buffer_trickle();
    localparam int WORDS = 2 * BUFFER_DEPTH;
    localparam int PERIOD = 8;
    int element [2];
    element = '{0, 8};

    progress("phase 17: FIFO elements 0 and 8 fill up, then hand over a word every 8 cycles");
    set_l1(1, 3, READY_ALWAYS, 0);
    for (int i = 0; i < 2; i++) cfg_write(mode_address(element[i]), 32'(MODE_FIFO));
    wait_applied();
    for (int i = 0; i < 2; i++) begin
      out_ready_mode[element[i]] = READY_HELD_LOW;
      for (int n = 0; n < WORDS; n++) stock[element[i]].push_back(64'h0A_9000_0000 + 64'(element[i]) * 64'h10_0000 + 64'(8 * n));
      give(element[i], -1);
    end
    settle(150);
    progress($sformatf("elements 0 and 8 took %0d and %0d words", in_count[0], in_count[8]));

    // one ready edge per period
    repeat (WORDS) begin
      for (int i = 0; i < 2; i++) out_ready_mode[element[i]] = READY_ALWAYS;
      @(posedge clk);
      for (int i = 0; i < 2; i++) out_ready_mode[element[i]] = READY_HELD_LOW;
      settle(PERIOD - 1);
    end
    for (int i = 0; i < 2; i++) out_ready_mode[element[i]] = READY_ALWAYS;
    wait_streams(1000, "phase 17");
  endtask

  // reopen a stuck pair by reset
  task automatic reopen_by_reset();
    progress("reset to reopen the pair");
    reset_pulse(RESET_EDGES);
    while (cycle < rise_cycle + LATE_DROP_WINDOW) @(posedge clk);
  endtask

  // poll STATUS until the inputs open
  task automatic expect_reopened(input int e, input logic [2:0] mode, output logic open);
    localparam int REOPEN_LIMIT = 300;
    logic [31:0] value;
    logic [31:0] expected;
    int deadline;
    expected = {13'd0, mode, 5'd0, 1'b1, 1'b1, 1'b0, 8'd0};
    deadline = cycle + REOPEN_LIMIT;
    do begin
      cfg_read(status_address(e), value);
    end while (value[8] && cycle < deadline);
    progress($sformatf("STATUS of element %0d reads %08h", e, value));
    open = !value[8];
    if (value[8])
      fail($sformatf("STATUS of element %0d reads %08h %0d cycles after its MODE write, the pair never reopened in mode %0d",
                     e, value, REOPEN_LIMIT, mode));
    else if (value != expected)
      fail($sformatf("STATUS of element %0d reads %08h after its MODE write, expected %08h", e, value, expected));
  endtask

  // short FIFO stream on both elements
  task automatic fifo_loads(input int leader, input int words, input string what);
    for (int e = leader; e <= leader + 1; e++)
      for (int n = 0; n < words; n++) stock[e].push_back(64'h0A_8000_0000 + 64'(e) * 64'h10_0000 + 64'(8 * n));
    give(leader, -1);
    give(leader + 1, -1);
    wait_streams(1000, what);
  endtask

  // Words wait in a skid for an entry that only a word on the closed partner
  // input, or a replay tag that never comes, could complete. The MODE write
  // must drop them and reopen the pair in its new mode.
  task automatic stuck_skid_mode_writes();
    logic open;
    int deadline;

    progress("phase 12: store pair 4/5 holds 66 addresses and no data when its MODE is written");
    set_l1(1, 10, READY_ALWAYS, 0);
    cfg_write(mode_address(4), 32'(MODE_STORE));
    cfg_write(mode_address(5), 32'(MODE_OFF));
    wait_applied();
    for (int n = 0; n < BUFFER_DEPTH + SKID_WORDS; n++) stock[4].push_back({8'd0, 8'hFF, 4'd0, 44'h0A_0000_0000 + 44'(8 * n)});
    give(4, -1);
    deadline = cycle + 400;
    while (in_count[4] < BUFFER_DEPTH + SKID_WORDS && cycle < deadline) @(posedge clk);
    settle(20);
    progress($sformatf("element 4 took %0d addresses, pe_in_ready[4] %0d", in_count[4], pe_in_ready[4]));
    cfg_write(mode_address(4), 32'(MODE_FIFO));
    cfg_write(mode_address(5), 32'(MODE_FIFO));
    expect_reopened(4, MODE_FIFO, open);
    if (open) fifo_loads(4, 16, "phase 12");
    else reopen_by_reset();

    progress("phase 13: store pair 4/5 holds 65 data words and no address when its MODE is written");
    cfg_write(mode_address(4), 32'(MODE_STORE));
    cfg_write(mode_address(5), 32'(MODE_OFF));
    wait_applied();
    for (int n = 0; n < BUFFER_DEPTH + 1; n++) stock[5].push_back(64'h5A00_0000_0000_0000 + 64'(n));
    give(5, -1);
    deadline = cycle + 400;
    while (in_count[5] < BUFFER_DEPTH + 1 && cycle < deadline) @(posedge clk);
    settle(20);
    cfg_write(mode_address(4), 32'(MODE_FIFO));
    cfg_write(mode_address(5), 32'(MODE_FIFO));
    expect_reopened(4, MODE_FIFO, open);
    if (open) fifo_loads(4, 16, "phase 13");
    else reopen_by_reset();

    progress("phase 14: indirect pair 4/5 holds 65 answered addresses on element 4 and none on element 5");
    cfg_write(mode_address(4), 32'(MODE_INDIRECT));
    cfg_write(mode_address(5), 32'(MODE_OFF));
    wait_applied();
    for (int n = 0; n < BUFFER_DEPTH + 1; n++) stock[4].push_back(64'h0A_4000_0000 + 64'(8 * n));
    give(4, -1);
    deadline = cycle + 400;
    while ((in_count[4] < BUFFER_DEPTH + 1 || outstanding[4] > 0) && cycle < deadline) @(posedge clk);
    settle(20);
    cfg_write(mode_address(4), 32'(MODE_FIFO));
    cfg_write(mode_address(5), 32'(MODE_FIFO));
    expect_reopened(4, MODE_FIFO, open);
    if (open) fifo_loads(4, 16, "phase 14");
    else reopen_by_reset();

    progress("phase 15: follower 6 holds 66 values while its leader pair 0/1 has taken no address");
    cfg_write(mode_address(0), {28'd0, 1'b1, MODE_INDIRECT});
    cfg_write(mode_address(1), 32'(MODE_OFF));
    cfg_write(mode_address(6), 32'(MODE_FOLLOW_VALUE));
    cfg_write(mode_address(7), 32'(MODE_OFF));
    cfg_write({STOP_TOP, TOP_FOLLOWERS}, 32'h40);
    cfg_write({STOP_TOP, TOP_TAG_CONTROL}, 32'h1);
    wait_applied();
    for (int n = 0; n < BUFFER_DEPTH + SKID_WORDS; n++) stock[6].push_back(64'h6A00_0000_0000_0000 + 64'(n));
    give(6, -1);
    deadline = cycle + 400;
    while (in_count[6] < BUFFER_DEPTH + SKID_WORDS && cycle < deadline) @(posedge clk);
    settle(20);
    cfg_write(mode_address(6), 32'(MODE_FIFO));
    cfg_write(mode_address(7), 32'(MODE_FIFO));
    expect_reopened(6, MODE_FIFO, open);
    if (open) fifo_loads(6, 16, "phase 15");
    else reopen_by_reset();
    cfg_write({STOP_TOP, TOP_TAG_CONTROL}, 32'h0);
    cfg_write({STOP_TOP, TOP_FOLLOWERS}, 32'h0);
  endtask

  // A FIFO element with a full buffer and a PE that takes nothing keeps its
  // skid words until the PE takes words, so its MODE write must wait.
  task automatic full_fifo_mode_write();
    localparam int HOLD_CYCLES = 100;
    logic [31:0] value;
    logic open;
    int deadline;

    progress("phase 16: FIFO element 2 with a full buffer and its output held when its MODE is written");
    set_l1(1, 10, READY_ALWAYS, 0);
    cfg_write(mode_address(2), 32'(MODE_FIFO));
    cfg_write(mode_address(3), 32'(MODE_OFF));
    wait_applied();
    out_ready_mode[2] = READY_HELD_LOW;
    for (int n = 0; n < BUFFER_DEPTH + SKID_WORDS + 1; n++) stock[2].push_back(64'h0A_6000_0000 + 64'(8 * n));
    give(2, -1);
    deadline = cycle + 400;
    while ((in_count[2] < BUFFER_DEPTH + SKID_WORDS + 1 || outstanding[2] > 0) && cycle < deadline) @(posedge clk);
    settle(20);
    progress($sformatf("element 2 took %0d words, pe_in_ready[2] %0d", in_count[2], pe_in_ready[2]));
    flush_pe();
    cfg_write(mode_address(2), 32'(MODE_FIFO));
    settle(HOLD_CYCLES);
    cfg_read(status_address(2), value);
    progress($sformatf("STATUS of element 2 reads %08h with its output held", value));
    if (!value[8])
      fail($sformatf("STATUS of element 2 reads %08h, its MODE write took effect while the PE took nothing", value));

    // free the buffer, and the write goes through after the skid words
    out_ready_mode[2] = READY_ALWAYS;
    expect_reopened(2, MODE_FIFO, open);
    if (open) begin
      for (int n = 0; n < 16; n++) stock[2].push_back(64'h0A_7000_0000 + 64'(8 * n));
      give(2, -1);
      wait_streams(1000, "phase 16");
    end
  endtask

  // BIST, traffic on every element, a second BIST, traffic again
  task automatic test_bist();
    pe_queue[3].push_back(64'h0);
    apply_records(1);
    flush_pe();
    progress("phase 2: every element after BIST, two banks answer each quad together");
    set_l1(12, 12, READY_ALWAYS, 0);
    l1_due_align = 8;
    run_phase(2, 3000);
    l1_due_align = 0;
    progress("phase 3: every element off, BIST again");
    apply_records(3);
    run_phase(4, 2000);
    run_phase(5, 1000);
  endtask

  // every mode at once with random timing
  task automatic test_mixed();
    set_l1(1, 80, READY_RANDOM, 10);
    set_pe(READY_RANDOM, 20, 10);
    cfg_out_ready_mode = READY_RANDOM;
    cfg_out_drop_percent = 30;
    run_phase(1, 8000);
    run_phase(2, 2000);
  endtask

  // ------------------------------------------------------------------
  // main

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("[0] test %s, clock period %0.3f ns", test_name, period_ns);
    load_vectors();

    // reset, then let the inputs open
    while (!(rst_n && reset_countdown == 0)) @(posedge clk);
    @(posedge clk);
    while (cycle < rise_cycle + LATE_DROP_WINDOW) @(posedge clk);

    case (test_name)
      "workload": test_workload();
      "single": test_single();
      "random": test_random();
      "chain": test_chain();
      "store": test_store();
      "indirect": test_indirect();
      "backpressure": test_backpressure();
      "sleep": test_sleep();
      "reset": test_reset();
      "config": test_config();
      "bist": test_bist();
      "mixed": test_mixed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // drain
    settle(150);
    foreach (pending_stale[tag])
      if (!pending_stale[tag]) fail($sformatf("tag %h still outstanding at the end", tag));
    /*verilator unroll_disable*/
    for (int e = 0; e < ELEMENTS; e++)
      if (pe_out_valid[e]) fail($sformatf("element %0d still presents a word at the end", e));
    finish_run();
  end

endmodule
