// March C- sequencer

module bist_controller
  import lsu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 start,

  // command for the ring output register
  output logic                 command_valid,
  output logic [31:0]          command,

  // flit returned from the ring, of which only kind, op and fail bits are read
  input  logic                 return_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RING_BITS-1:0] return_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [31:0]          result
);

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_ENTER,
    PHASE_UP_W0,
    PHASE_UP_R0_W1,
    PHASE_UP_R1_W0,
    PHASE_DOWN_R0_W1,
    PHASE_DOWN_R1_W0,
    PHASE_UP_R0,
    PHASE_EXIT,
    PHASE_COLLECT,
    PHASE_WAIT
  } phase_t;

  phase_t                       phase;
  logic [BUFFER_INDEX_BITS-1:0] step;
  logic                         second;

  logic                         march;
  logic                         read_write;
  logic                         descending;
  logic                         last_step;
  logic [2:0]                   operation;
  logic                         value;
  logic [BUFFER_INDEX_BITS-1:0] address;
  logic                         done;

  // decode the March element
  always_comb begin
    march = phase >= PHASE_UP_W0 && phase <= PHASE_UP_R0;
    read_write = phase >= PHASE_UP_R0_W1 && phase <= PHASE_DOWN_R1_W0;
    descending = phase == PHASE_DOWN_R0_W1 || phase == PHASE_DOWN_R1_W0;
    last_step = step == BUFFER_INDEX_BITS'(BUFFER_DEPTH - 1) && (second || !read_write);
  end

  // step through the phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      step <= '0;
      second <= 1'b0;
    end else if (start) begin
      phase <= PHASE_ENTER;
    end else if (march) begin
      second <= read_write && !second;
      if (last_step) begin
        step <= '0;
        phase <= phase_t'(phase + 1'b1);
      end else if (!read_write || second) begin
        step <= step + 1'b1;
      end
    end else if (phase == PHASE_ENTER || phase == PHASE_EXIT || phase == PHASE_COLLECT) begin
      phase <= phase_t'(phase + 1'b1);
    end else if (done) begin
      phase <= PHASE_IDLE;
    end
  end

  // form the command
  always_comb begin
    value = 1'b0;
    unique case (phase)
      PHASE_ENTER: operation = BIST_ENTER;
      PHASE_UP_W0: operation = BIST_WRITE;
      PHASE_UP_R0_W1, PHASE_DOWN_R0_W1: begin
        operation = second ? BIST_WRITE : BIST_READ;
        value = second;
      end
      PHASE_UP_R1_W0, PHASE_DOWN_R1_W0: begin
        operation = second ? BIST_WRITE : BIST_READ;
        value = !second;
      end
      PHASE_UP_R0: operation = BIST_READ;
      PHASE_EXIT: operation = BIST_EXIT;
      PHASE_COLLECT: operation = BIST_COLLECT;
      default: operation = BIST_NOP;
    endcase
    address = descending ? BUFFER_INDEX_BITS'(BUFFER_DEPTH - 1) - step : step;
  end

  assign command_valid = phase != PHASE_IDLE && phase != PHASE_WAIT;
  assign command = 32'({BIST_ADDRESS_BITS'(address), value, operation});

  // catch the returned COLLECT flit
  assign done = phase == PHASE_WAIT && return_valid && return_data[RING_KIND_LSB +: 2] == RING_BIST && return_data[2:0] == BIST_COLLECT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result <= '0;
    end else if (start) begin
      result <= '0;
    end else if (done) begin
      result <= {return_data[BIST_RESULT_LSB +: BIST_MACROS], (BIST_RESULT_LSB - 2)'(0), |return_data[BIST_RESULT_LSB +: BIST_MACROS], 1'b1};
    end
  end

endmodule
