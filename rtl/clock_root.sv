// Partition clock roots

module clock_root
  import lsu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // wake causes
  input  logic [ELEMENTS-1:0]  pe_in_valid,
  input  logic [QUADS-1:0]     replay_pending,
  input  logic                 ring_busy,

  // sleep handshake, quads 0 to 3 then the port partition
  input  logic [QUADS:0]       idle,
  input  logic [QUADS:0]       asleep,
  output logic [QUADS:0]       wake,
  output logic [QUADS:0]       awake,
  output logic [QUADS:0]       partition_clk,

  // registered reset for every partition and the top units
  output logic                 reset_n
);

  localparam int COUNT_BITS = $clog2(IDLE_CYCLES);

  logic [QUADS:0]            cause;
  logic [QUADS-1:0]          quad_running;
  logic [QUADS:0]            gate_enable;
  logic [COUNT_BITS-1:0]     idle_count [QUADS+1];

  // register the reset once
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // collect wake causes
  // The port partition follows the quads' own wake registers rather than
  // their causes. The PE valids come from the whole north edge, too far for
  // one counter in a cycle, and a waking quad needs several cycles before
  // its first request.
  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      cause[q] = |pe_in_valid[q*QUAD_ELEMENTS +: QUAD_ELEMENTS] | replay_pending[q] | ring_busy;
      quad_running[q] = wake[q] | ~asleep[q];
    end
    cause[QUADS] = |quad_running | ring_busy;
  end

  // count idle cycles and drop wake
  for (genvar p = 0; p <= QUADS; p++) begin : gen_partition
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        idle_count[p] <= '0;
        wake[p] <= 1'b1;
      end else if (cause[p] || !idle[p]) begin
        idle_count[p] <= '0;
        wake[p] <= 1'b1;
      end else if (idle_count[p] == COUNT_BITS'(IDLE_CYCLES - 1)) begin
        wake[p] <= 1'b0;
      end else begin
        idle_count[p] <= idle_count[p] + 1'b1;
      end
    end

    // The clock stops only once the partition has answered asleep to a low wake.
    assign gate_enable[p] = wake[p] | ~asleep[p] | ~reset_n;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (gate_enable[p]),
      .test_mode (test_mode),
      .gated_clk (partition_clk[p])
    );
  end

  // register the awake state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      awake <= '1;
    end else begin
      awake <= wake & ~asleep;
    end
  end

endmodule
