// Staging SRAM wrapper

module sram_32x46_1r1w
  import lsu_pkg::*;
(
  input  logic                          clk,
  input  logic                          read_enable,
  input  logic [STAGING_INDEX_BITS-1:0] read_address,
  output logic [STAGING_WORD_BITS-1:0]  read_data,
  input  logic                          write_enable,
  input  logic [STAGING_INDEX_BITS-1:0] write_address,
  input  logic [STAGING_WORD_BITS-1:0]  write_data,
  input  logic [STAGING_WORD_BITS-1:0]  write_mask
);

  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
