// Bank return staging buffer

module staging_buffer
  import lsu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // L1 response port, dropped while draining after reset
  input  logic                         drop,
  input  logic                         l1_rsp_valid,
  input  logic [RESPONSE_BITS-1:0]     l1_rsp_data,
  output logic                         dropped,

  // offer to the return crossbar
  output logic                         candidate_valid,
  output logic [1:0]                   candidate_quad,
  output logic [RESPONSE_BITS-1:0]     candidate_data,
  input  logic                         granted,

  // BIST from the ring stop
  input  logic                         bist_enable,
  input  logic                         bist_command_valid,
  input  logic [2:0]                   bist_op,
  input  logic [BIST_ADDRESS_BITS-1:0] bist_address,
  input  logic                         bist_value,
  output logic [STAGING_MACROS-1:0]    bist_fail
);

  localparam int WORD_BITS = STAGING_MACROS * STAGING_WORD_BITS;

  logic                          response_valid;
  logic [RESPONSE_BITS-1:0]      response_data;
  logic                          response_live;
  logic [STAGING_INDEX_BITS-1:0] write_pointer;
  logic [STAGING_INDEX_BITS-1:0] read_pointer;
  logic [STAGING_COUNT_BITS-1:0] stored;
  logic                          head_valid;
  logic [1:0]                    entry_quad [STAGING_DEPTH];
  logic [1:0]                    head_quad;
  logic [1:0]                    response_quad;
  logic                          empty;
  logic                          bypass;
  logic                          take;
  logic                          write;
  logic                          read;
  logic [WORD_BITS-1:0]          write_word;
  // the top 16 bits of the second macro hold no response bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_BITS-1:0]          head_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // L1 response register
  // The valid bit samples in reset as well, so that it lines up with the reset
  // register and the response taken on the edge that ends reset is dropped.
  always_ff @(posedge clk) begin
    response_valid <= l1_rsp_valid;
  end

  always_ff @(posedge clk) begin
    if (l1_rsp_valid) begin
      response_data <= l1_rsp_data;
    end
  end

  assign response_live = response_valid && !drop;
  assign dropped = response_valid && drop;
  assign response_quad = response_data[RESPONSE_TAG_LSB + TAG_QUAD_LSB +: 2];

  // offer the staged head, or the new response when nothing is staged
  assign empty = (stored == '0) && !head_valid;
  assign candidate_valid = head_valid || (empty && response_live);
  assign candidate_quad = head_valid ? head_quad : response_quad;
  assign candidate_data = head_valid ? head_word[RESPONSE_BITS-1:0] : response_data;

  assign bypass = granted && !head_valid;
  assign take = granted && head_valid;
  assign write = response_live && !bypass;

  // prefetch the next entry into the macro output register
  assign read = (stored != '0) && (!head_valid || take);

  // pointers and head state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (read) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
    end else if (write && !read) begin
      stored <= stored + 1'b1;
    end else if (read && !write) begin
      stored <= stored - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (read) begin
      head_valid <= 1'b1;
    end else if (take) begin
      head_valid <= 1'b0;
    end
  end

  // Every live response is written at the write pointer, which is always a
  // free entry, so that the write enables do not wait for the return
  // arbitration. Only a staged response moves the pointer on.
  // Each entry's quad is kept in flops as well, because the return arbiters
  // cannot wait for the macro read data within the cycle.
  always_ff @(posedge clk) begin
    if (response_live) begin
      entry_quad[write_pointer] <= response_quad;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      head_quad <= entry_quad[read_pointer];
    end
  end

  // two macros side by side, upper bits of the second unused
  assign write_word = WORD_BITS'(response_data);

  for (genvar k = 0; k < STAGING_MACROS; k++) begin : g_macro
    logic                          macro_read_enable;
    logic [STAGING_INDEX_BITS-1:0] macro_read_address;
    logic                          macro_write_enable;
    logic [STAGING_INDEX_BITS-1:0] macro_write_address;
    logic [STAGING_WORD_BITS-1:0]  macro_write_data;
    logic [STAGING_WORD_BITS-1:0]  macro_write_mask;
    logic [STAGING_WORD_BITS-1:0]  macro_read_data;

    bist_collar #(
      .DEPTH      (STAGING_DEPTH),
      .INDEX_BITS (STAGING_INDEX_BITS),
      .WIDTH      (STAGING_WORD_BITS)
    ) u_collar (
      .clk                 (clk),
      .rst_n               (rst_n),
      .bist_enable         (bist_enable),
      .bist_command_valid  (bist_command_valid),
      .bist_op             (bist_op),
      .bist_address        (bist_address),
      .bist_value          (bist_value),
      .read_enable         (read),
      .read_address        (read_pointer),
      .write_enable        (response_live),
      .write_address       (write_pointer),
      .write_data          (write_word[k*STAGING_WORD_BITS +: STAGING_WORD_BITS]),
      .write_mask          ('1),
      .macro_read_enable   (macro_read_enable),
      .macro_read_address  (macro_read_address),
      .macro_write_enable  (macro_write_enable),
      .macro_write_address (macro_write_address),
      .macro_write_data    (macro_write_data),
      .macro_write_mask    (macro_write_mask),
      .macro_read_data     (macro_read_data),
      .fail                (bist_fail[k])
    );

    sram_32x46_1r1w u_sram (
      .clk           (clk),
      .read_enable   (macro_read_enable),
      .read_address  (macro_read_address),
      .read_data     (macro_read_data),
      .write_enable  (macro_write_enable),
      .write_address (macro_write_address),
      .write_data    (macro_write_data),
      .write_mask    (macro_write_mask)
    );

    assign head_word[k*STAGING_WORD_BITS +: STAGING_WORD_BITS] = macro_read_data;
  end

endmodule
