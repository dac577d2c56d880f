// Bank request queue

module bank_queue
  import lsu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // one entry for each quad
  input  logic [QUADS-1:0]              write,
  input  logic [QUADS*REQUEST_BITS-1:0] write_data,
  output logic [QUADS-1:0]              credit,

  // staging entry freed by the return crossbar
  input  logic                          staging_release,

  // L1 request register
  output logic                          l1_req_valid,
  input  logic                          l1_req_ready,
  output logic [REQUEST_BITS-1:0]       l1_req_data,

  output logic                          idle
);

  logic [QUADS-1:0]              entry_valid;
  logic [REQUEST_BITS-1:0]       entry_data [QUADS];
  logic [STAGING_COUNT_BITS-1:0] staging_credits;
  logic                          request_valid;
  logic                          load;
  logic [QUADS-1:0]              eligible;
  logic [QUADS-1:0]              grant;
  logic                          issue;
  logic [REQUEST_BITS-1:0]       selected;
  logic [QUADS-1:0]              credit_n;

  // queue entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~(grant & {QUADS{issue}})) | write;
    end
  end

  // A free entry samples its quad's request bus on every edge, so the late
  // request valid only sets the valid bit. The credit rule keeps a quad from
  // sending to this bank while its entry is taken.
  for (genvar q = 0; q < QUADS; q++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!entry_valid[q]) begin
        entry_data[q] <= write_data[q*REQUEST_BITS +: REQUEST_BITS];
      end
    end
  end

  // serve occupied entries round robin while a staging entry is free
  assign load = !request_valid || (l1_req_ready && !test_mode);
  assign eligible = (staging_credits != '0) ? entry_valid : '0;
  assign issue = load && (eligible != '0);

  round_robin #(
    .WIDTH (QUADS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .advance (issue),
    .grant   (grant)
  );

  always_comb begin
    selected = '0;
    for (int q = 0; q < QUADS; q++) begin
      selected = selected | (entry_data[q] & {REQUEST_BITS{grant[q]}});
    end
  end

  // L1 request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (load) begin
      request_valid <= issue;
    end
  end

  // Load the data whenever the register may change, so that the arbitration
  // stays out of the wide enable. The data reads 0 while valid is low. Scan
  // shift matters only for the valid, so leaving test_mode out gives the 128
  // enables a net of their own, apart from the issue logic.
  always_ff @(posedge clk) begin
    if (!request_valid || l1_req_ready) begin
      l1_req_data <= selected;
    end
  end

  // Gate the valid after its register so that scan shift never makes a transfer.
  assign l1_req_valid = request_valid && !test_mode;

  // staging credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_credits <= STAGING_COUNT_BITS'(STAGING_DEPTH);
    end else if (issue && !staging_release) begin
      staging_credits <= staging_credits - 1'b1;
    end else if (staging_release && !issue) begin
      staging_credits <= staging_credits + 1'b1;
    end
  end

  // return the entry's credit to its quad
  // The register holds the complement, so that the port is driven straight
  // from the QN output of the kit's flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_n <= '1;
    end else begin
      credit_n <= ~(grant & {QUADS{issue}});
    end
  end

  assign credit = ~credit_n;

  // A credit on its way back always has its staging entry taken, so the
  // credit registers are left out of idle and drive only their ports.
  assign idle = (entry_valid == '0) && (staging_credits == STAGING_COUNT_BITS'(STAGING_DEPTH));

endmodule
