// BIST collar at one SRAM macro

module bist_collar
  import lsu_pkg::*;
#(
  parameter int DEPTH = 64,
  parameter int INDEX_BITS = 6,
  parameter int WIDTH = 64
)
(
  input  logic                         clk,
  input  logic                         rst_n,

  // commands from the ring stop
  input  logic                         bist_enable,
  input  logic                         bist_command_valid,
  input  logic [2:0]                   bist_op,
  input  logic [BIST_ADDRESS_BITS-1:0] bist_address,
  input  logic                         bist_value,

  // functional side
  input  logic                         read_enable,
  input  logic [INDEX_BITS-1:0]      read_address,
  input  logic                         write_enable,
  input  logic [INDEX_BITS-1:0]      write_address,
  input  logic [WIDTH-1:0]             write_data,
  input  logic [WIDTH-1:0]             write_mask,

  // macro side
  output logic                         macro_read_enable,
  output logic [INDEX_BITS-1:0]      macro_read_address,
  output logic                         macro_write_enable,
  output logic [INDEX_BITS-1:0]      macro_write_address,
  output logic [WIDTH-1:0]             macro_write_data,
  output logic [WIDTH-1:0]             macro_write_mask,
  input  logic [WIDTH-1:0]             macro_read_data,

  output logic                         fail
);

  logic in_range;
  logic test_read;
  logic test_write;
  logic compare_pending;
  logic expected_value;
  logic mismatch;

  // decode the command
  assign in_range = (int'(bist_address) < DEPTH);
  assign test_read = bist_command_valid && (bist_op == BIST_READ) && in_range;
  assign test_write = bist_command_valid && (bist_op == BIST_WRITE) && in_range;

  // select the macro pins
  assign macro_read_enable = bist_enable ? test_read : read_enable;
  assign macro_read_address = bist_enable ? bist_address[INDEX_BITS-1:0] : read_address;
  assign macro_write_enable = bist_enable ? test_write : write_enable;
  assign macro_write_address = bist_enable ? bist_address[INDEX_BITS-1:0] : write_address;
  assign macro_write_data = bist_enable ? {WIDTH{bist_value}} : write_data;
  assign macro_write_mask = bist_enable ? {WIDTH{1'b1}} : write_mask;

  // compare on the cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
      expected_value <= 1'b0;
    end else begin
      compare_pending <= bist_enable && test_read;
      expected_value <= bist_value;
    end
  end

  assign mismatch = (macro_read_data != {WIDTH{expected_value}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_command_valid && (bist_op == BIST_ENTER)) begin
      fail <= 1'b0;
    end else if (compare_pending && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
