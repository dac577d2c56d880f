// Return crossbar

module return_crossbar
  import lsu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // one candidate per bank
  input  logic [BANKS-1:0]               candidate_valid,
  input  logic [BANKS*2-1:0]             candidate_quad,
  input  logic [BANKS*RESPONSE_BITS-1:0] candidate_data,
  output logic [BANKS-1:0]               granted,

  // port return registers
  output logic [QUADS-1:0]               quad_rsp_valid,
  output logic [QUADS*RESPONSE_BITS-1:0] quad_rsp_data
);

  logic [BANKS-1:0]         quad_grant [QUADS];
  logic [QUADS-1:0]         return_valid_n;
  logic [RESPONSE_BITS-1:0] return_data_n [QUADS];

  for (genvar q = 0; q < QUADS; q++) begin : g_quad
    logic [BANKS-1:0]         request;
    logic                     any;
    logic [RESPONSE_BITS-1:0] selected;

    for (genvar b = 0; b < BANKS; b++) begin : g_request
      assign request[b] = candidate_valid[b] && (candidate_quad[b*2 +: 2] == 2'(q));
    end

    assign any = request != '0;

    // one bank per quad and cycle, round robin
    round_robin #(
      .WIDTH (BANKS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
      .advance (any),
      .grant   (quad_grant[q])
    );

    always_comb begin
      selected = '0;
      for (int b = 0; b < BANKS; b++) begin
        selected = selected | (candidate_data[b*RESPONSE_BITS +: RESPONSE_BITS] & {RESPONSE_BITS{quad_grant[q][b]}});
      end
    end

    // port return register
    // The register holds the complement, because the kit's flops have only a
    // QN output and the port must be driven straight from the flop. The data
    // is loaded on every edge and reads 0 while valid is low.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        return_valid_n[q] <= 1'b1;
      end else begin
        return_valid_n[q] <= !any;
      end
    end

    always_ff @(posedge clk) begin
      return_data_n[q] <= ~selected;
    end

    assign quad_rsp_valid[q] = !return_valid_n[q];
    assign quad_rsp_data[q*RESPONSE_BITS +: RESPONSE_BITS] = ~return_data_n[q];
  end

  // a bank's candidate goes to exactly one quad
  always_comb begin
    granted = '0;
    for (int q = 0; q < QUADS; q++) begin
      granted = granted | quad_grant[q];
    end
  end

endmodule
