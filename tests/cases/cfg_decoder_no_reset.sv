// Configuration packet decoder, reply valid left out of reset

module cfg_decoder
  import lsu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,

  // packets from and replies to the tile router
  input  logic                 cfg_in_valid,
  output logic                 cfg_in_ready,
  input  logic [31:0]          cfg_in_data,
  output logic                 cfg_out_valid,
  input  logic                 cfg_out_ready,
  output logic [31:0]          cfg_out_data,

  // ring, leaving to quad 0 and returning from the port partition
  output logic                 ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data,
  input  logic                 ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic                 ring_return_valid,
  output logic [RING_BITS-1:0] ring_return_data,
  output logic                 ring_busy,
  input  logic                 ring_open,

  // top registers
  output logic                 top_write_valid,
  output logic [5:0]           top_write_offset,
  output logic [ELEMENTS-1:0]  top_write_data,
  input  logic [3:0]           tag_control,
  input  logic [ELEMENTS-1:0]  followers,
  input  logic [31:0]          bist_result,
  input  logic [QUADS:0]       awake,

  // BIST
  output logic                 bist_start,
  input  logic                 bist_command_valid,
  input  logic [31:0]          bist_command
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DATA,
    STATE_DISPATCH,
    STATE_RING,
    STATE_FLIGHT,
    STATE_BIST,
    STATE_REPLY
  } state_t;

  state_t                           state;
  state_t                           state_next;
  logic [1:0]                       op;
  logic [REGISTER_ADDRESS_BITS-1:0] address;
  logic [31:0]                      data;

  logic                             accept;
  logic                             top_access;
  logic                             inject;
  logic                             reply_valid;
  logic [31:0]                      reply_data;
  logic [31:0]                      top_read_data;

  assign accept = cfg_in_valid && cfg_in_ready;
  assign top_access = address[REGISTER_ADDRESS_BITS-1 -: 4] == STOP_TOP && op != PACKET_BIST;
  assign inject = state == STATE_RING && ring_open && op != PACKET_BIST;

  // sequence one packet at a time
  always_comb begin
    state_next = state;
    unique case (state)
      STATE_IDLE: begin
        if (accept) begin
          unique case (cfg_in_data[31:30])
            PACKET_WRITE: state_next = STATE_DATA;
            PACKET_READ, PACKET_BIST: state_next = STATE_DISPATCH;
            default: state_next = STATE_IDLE;
          endcase
        end
      end
      STATE_DATA: begin
        if (accept) begin
          state_next = STATE_DISPATCH;
        end
      end
      STATE_DISPATCH: begin
        if (!top_access) begin
          state_next = STATE_RING;
        end else if (op == PACKET_WRITE) begin
          state_next = STATE_IDLE;
        end else begin
          state_next = STATE_REPLY;
        end
      end
      STATE_RING: begin
        if (ring_open && op == PACKET_BIST) begin
          state_next = STATE_BIST;
        end else if (ring_open) begin
          state_next = STATE_FLIGHT;
        end
      end
      STATE_FLIGHT: begin
        if (ring_return_valid && op == PACKET_WRITE) begin
          state_next = STATE_IDLE;
        end else if (ring_return_valid) begin
          state_next = STATE_REPLY;
        end
      end
      STATE_BIST: begin
        if (bist_result[0]) begin
          state_next = STATE_REPLY;
        end
      end
      default: begin
        if (cfg_out_ready) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Clear the input ready on the raw reset as well, because the registered reset
  // reaches the decoder one cycle later and a word taken then would be lost.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      cfg_in_ready <= 1'b0;
    end else begin
      cfg_in_ready <= state_next == STATE_IDLE || state_next == STATE_DATA;
    end
  end

  // capture header and data
  always_ff @(posedge clk) begin
    if (accept && state == STATE_IDLE) begin
      op <= cfg_in_data[31:30];
      address <= cfg_in_data[REGISTER_ADDRESS_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (accept && state == STATE_DATA) begin
      data <= cfg_in_data;
    end
  end

  // write top registers
  assign top_write_valid = state == STATE_DISPATCH && top_access && op == PACKET_WRITE;
  assign top_write_offset = address[5:0];
  assign top_write_data = data[ELEMENTS-1:0];

  // read top registers
  always_comb begin
    unique case (address[5:0])
      TOP_ID: top_read_data = TOP_ID_VALUE;
      TOP_TAG_CONTROL: top_read_data = 32'(tag_control);
      TOP_FOLLOWERS: top_read_data = 32'(followers);
      TOP_BIST_RESULT: top_read_data = bist_result;
      TOP_AWAKE: top_read_data = 32'(awake);
      default: top_read_data = '0;
    endcase
  end

  // start BIST once the ring is open
  assign bist_start = state == STATE_RING && ring_open && op == PACKET_BIST;

  // Register the ring states one cycle ahead, so that the flag follows the
  // state exactly but leaves from a flop towards every idle counter. Only
  // DISPATCH, RING, FLIGHT and BIST lead into a ring state, which keeps the
  // packet input out of the decode.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_busy <= 1'b0;
    end else begin
      unique case (state)
        STATE_DISPATCH: ring_busy <= !top_access;
        STATE_RING: ring_busy <= 1'b1;
        STATE_FLIGHT: ring_busy <= !ring_return_valid;
        STATE_BIST: ring_busy <= !bist_result[0];
        default: ring_busy <= 1'b0;
      endcase
    end
  end

  // load the ring output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= inject || (state == STATE_BIST && bist_command_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (inject) begin
      ring_out_data <= {op == PACKET_WRITE ? RING_WRITE : RING_READ, address, op == PACKET_WRITE ? data : 32'b0};
    end else if (state == STATE_BIST && bist_command_valid) begin
      ring_out_data <= {RING_BIST, REGISTER_ADDRESS_BITS'(0), bist_command};
    end
  end

  // register the returning flit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_return_valid <= 1'b0;
    end else begin
      ring_return_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_in_valid) begin
      ring_return_data <= ring_in_data;
    end
  end

  // form the reply, unanswered ring reads return 0
  always_comb begin
    reply_valid = 1'b0;
    reply_data = top_read_data;
    if (state == STATE_DISPATCH) begin
      reply_valid = top_access && op == PACKET_READ;
    end else if (state == STATE_FLIGHT) begin
      reply_valid = ring_return_valid && op == PACKET_READ;
      reply_data = ring_return_data[RING_KIND_LSB +: 2] == RING_REPLY ? ring_return_data[RING_DATA_LSB +: 32] : 32'b0;
    end else if (state == STATE_BIST) begin
      reply_valid = bist_result[0];
      reply_data = bist_result;
    end
  end

  // load the reply register, left out of reset
  always_ff @(posedge clk) begin
    if (!cfg_out_valid || cfg_out_ready) begin
      cfg_out_valid <= reply_valid;
    end
  end

  always_ff @(posedge clk) begin
    if ((!cfg_out_valid || cfg_out_ready) && reply_valid) begin
      cfg_out_data <= reply_data;
    end
  end

endmodule
