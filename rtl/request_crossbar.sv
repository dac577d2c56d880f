// Request crossbar

module request_crossbar
  import lsu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // quad requests and returned credits, credit 4q+b for bank b
  input  logic [QUADS-1:0]              quad_req_valid,
  input  logic [QUADS*REQUEST_BITS-1:0] quad_req_data,
  output logic [QUADS*BANKS-1:0]        quad_req_credit,

  // staging entries freed, one per bank
  input  logic [BANKS-1:0]              staging_release,

  // L1 bank ports
  output logic [BANKS-1:0]              l1_req_valid,
  input  logic [BANKS-1:0]              l1_req_ready,
  output logic [BANKS*REQUEST_BITS-1:0] l1_req_data,

  output logic                          idle
);

  logic [1:0]       quad_bank [QUADS];
  logic [QUADS-1:0] bank_write [BANKS];
  logic [QUADS-1:0] bank_credit [BANKS];
  logic [BANKS-1:0] bank_idle;

  // decode the bank of each quad request
  for (genvar q = 0; q < QUADS; q++) begin : g_decode
    assign quad_bank[q] = quad_req_data[q*REQUEST_BITS + REQUEST_ADDRESS_LSB + BANK_LSB +: 2];
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar q = 0; q < QUADS; q++) begin : g_quad
      assign bank_write[b][q] = quad_req_valid[q] && (quad_bank[q] == 2'(b));
      assign quad_req_credit[q*BANKS + b] = bank_credit[b][q];
    end

    bank_queue u_queue (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_mode       (test_mode),
      .write           (bank_write[b]),
      .write_data      (quad_req_data),
      .credit          (bank_credit[b]),
      .staging_release (staging_release[b]),
      .l1_req_valid    (l1_req_valid[b]),
      .l1_req_ready    (l1_req_ready[b]),
      .l1_req_data     (l1_req_data[b*REQUEST_BITS +: REQUEST_BITS]),
      .idle            (bank_idle[b])
    );
  end

  assign idle = &bank_idle;

endmodule
