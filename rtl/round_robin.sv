// Round-robin arbiter

module round_robin
  import lsu_pkg::*;
#(
  parameter int WIDTH = 4
)
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] candidates;

  // prefer requests above the last winner, then wrap
  assign masked = request & priority_mask;
  assign candidates = (masked != '0) ? masked : request;
  assign grant = candidates & (~candidates + WIDTH'(1));

  // move the priority past the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (advance) begin
      priority_mask <= ~((grant << 1) - WIDTH'(1));
    end
  end

endmodule
