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

  // prefer requests above the last winner, then wrap
  // A request wins when no request ahead of it is set. The order comes from
  // the mask register alone, so a request passes two gates to the grant.
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      grant[i] = request[i];
      for (int j = 0; j < WIDTH; j++) begin
        if (j != i && request[j] && ((priority_mask[j] && !priority_mask[i]) || (priority_mask[j] == priority_mask[i] && j < i))) begin
          grant[i] = 1'b0;
        end
      end
    end
  end

  // move the priority past the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (advance) begin
      priority_mask <= ~((grant << 1) - WIDTH'(1));
    end
  end

endmodule
