// Ring stop

module ring_stop
  import lsu_pkg::*;
#(
  parameter int FAIL_BITS = 4
)
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0]           stop_id,

  input  logic                 ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic                 ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data,

  output logic                 register_write,
  output logic [5:0]           register_address,
  output logic [31:0]          register_write_data,
  input  logic [31:0]          register_read_data,

  output logic                 bist_enable,
  output logic                 bist_command_valid,
  output logic [2:0]           bist_op,
  output logic [BIST_ADDRESS_BITS-1:0] bist_address,
  output logic                 bist_value,
  input  logic [FAIL_BITS-1:0] bist_fail,

  output logic                 busy
);

  logic                 in_valid;
  logic [RING_BITS-1:0] in_data;
  logic [1:0]           in_kind;
  logic [3:0]           in_stop;
  logic                 addressed;
  logic [31:0]          collect_bits;
  logic                 read_hit;
  logic                 collect;
  logic [31:0]          in_payload;
  logic [31:0]          pass_payload;
  logic [1:0]           pass_kind;
  logic [RING_BITS-1:0] pass_data;

  // register the incoming flit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
  end

  // decode the flit
  assign in_kind = in_data[RING_KIND_LSB +: 2];
  assign in_stop = in_data[RING_ADDRESS_LSB + 6 +: 4];
  assign addressed = in_valid && (in_stop == stop_id);

  assign register_write = addressed && (in_kind == RING_WRITE);
  assign register_address = in_data[RING_ADDRESS_LSB +: 6];
  assign register_write_data = in_data[RING_DATA_LSB +: 32];

  // send BIST commands to every collar of the partition
  assign bist_command_valid = in_valid && (in_kind == RING_BIST);
  assign bist_op = in_data[RING_DATA_LSB +: 3];
  assign bist_value = in_data[RING_DATA_LSB + 3];
  assign bist_address = in_data[RING_DATA_LSB + 4 +: BIST_ADDRESS_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
    end else if (bist_command_valid && (bist_op == BIST_ENTER)) begin
      bist_enable <= 1'b1;
    end else if (bist_command_valid && (bist_op == BIST_EXIT)) begin
      bist_enable <= 1'b0;
    end
  end

  // Place fail bit k at macro 4 x stop + k. Quad q then owns macros 4q to 4q+3
  // and the port partition (stop 4) macros 16 to 23.
  assign collect_bits = 32'(bist_fail) << (BIST_RESULT_LSB + 4 * int'(stop_id));

  // answer reads, merge COLLECT results
  assign read_hit = addressed && (in_kind == RING_READ);
  assign collect = bist_command_valid && (bist_op == BIST_COLLECT);
  assign in_payload = in_data[RING_DATA_LSB +: 32];

  always_comb begin
    if (read_hit) begin
      pass_payload = register_read_data;
    end else if (collect) begin
      pass_payload = in_payload | collect_bits;
    end else begin
      pass_payload = in_payload;
    end
  end

  assign pass_kind = read_hit ? RING_REPLY : in_kind;
  assign pass_data = {pass_kind, in_data[RING_ADDRESS_LSB +: REGISTER_ADDRESS_BITS], pass_payload};

  // register the outgoing flit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= pass_data;
  end

  assign busy = in_valid || ring_out_valid;

endmodule
