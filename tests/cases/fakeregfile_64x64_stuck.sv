// 64x64 register file model with bit 17 of word 5 stuck at 1

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam logic [5:0] STUCK_WORD = 6'd5;
  localparam logic [63:0] STUCK_BIT = 64'h0000_0000_0002_0000;

  logic [63:0] memory [64];
  logic        stuck;
  string       target;

  // stick the bit in the instance named by +stuck_macro, or in every instance
  initial begin
    stuck = 1'b1;
    if ($value$plusargs("stuck_macro=%s", target)) begin
      stuck = target == $sformatf("%m");
    end
  end

  // read port, the stuck bit reads 1
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= stuck && raddr_in == STUCK_WORD ? memory[raddr_in] | STUCK_BIT : memory[raddr_in];
    end
  end

  // write port, bit mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
