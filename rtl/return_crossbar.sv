// Return crossbar

module return_crossbar
  import lsu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // one candidate per bank
  input  logic [BANKS-1:0]               candidate_valid,
  input  logic [BANKS*RESPONSE_BITS-1:0] candidate_data,
  output logic [BANKS-1:0]               granted,

  // port return registers
  output logic [QUADS-1:0]               quad_rsp_valid,
  output logic [QUADS*RESPONSE_BITS-1:0] quad_rsp_data
);

  logic [1:0]       candidate_quad [BANKS];
  logic [BANKS-1:0] quad_grant [QUADS];

  // decode the destination quad from the tag
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign candidate_quad[b] = candidate_data[b*RESPONSE_BITS + RESPONSE_TAG_LSB + TAG_QUAD_LSB +: 2];
  end

  for (genvar q = 0; q < QUADS; q++) begin : g_quad
    logic [BANKS-1:0]         request;
    logic                     any;
    logic [RESPONSE_BITS-1:0] selected;

    for (genvar b = 0; b < BANKS; b++) begin : g_request
      assign request[b] = candidate_valid[b] && (candidate_quad[b] == 2'(q));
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
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        quad_rsp_valid[q] <= 1'b0;
      end else begin
        quad_rsp_valid[q] <= any;
      end
    end

    always_ff @(posedge clk) begin
      if (any) begin
        quad_rsp_data[q*RESPONSE_BITS +: RESPONSE_BITS] <= selected;
      end
    end
  end

  // a bank's candidate goes to exactly one quad
  always_comb begin
    granted = '0;
    for (int q = 0; q < QUADS; q++) begin
      granted = granted | quad_grant[q];
    end
  end

endmodule
