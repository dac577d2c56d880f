// Port partition

module lsu_port
  import lsu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // requests from the quads, credit q*4+b returns one credit of bank b to quad q
  input  logic [QUADS-1:0]                quad_req_valid,
  input  logic [QUADS*REQUEST_BITS-1:0]   quad_req_data,
  output logic [QUADS*BANKS-1:0]          quad_req_credit,

  // responses to the quads
  output logic [QUADS-1:0]                quad_rsp_valid,
  output logic [QUADS*RESPONSE_BITS-1:0]  quad_rsp_data,

  // L1 bank ports
  output logic [BANKS-1:0]                l1_req_valid,
  input  logic [BANKS-1:0]                l1_req_ready,
  output logic [BANKS*REQUEST_BITS-1:0]   l1_req_data,
  input  logic [BANKS-1:0]                l1_rsp_valid,
  input  logic [BANKS*RESPONSE_BITS-1:0]  l1_rsp_data,

  // configuration and BIST ring
  input  logic                            ring_in_valid,
  input  logic [RING_BITS-1:0]            ring_in_data,
  output logic                            ring_out_valid,
  output logic [RING_BITS-1:0]            ring_out_data,

  // sleep handshake
  input  logic                            wake,
  output logic                            idle,
  output logic                            asleep,

  // test
  input  logic                            test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                            scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]                      scan_in,
  output logic [7:0]                      scan_out
);

  logic                          reset_n;
  logic [DRAIN_COUNT_BITS-1:0]   drain_count;
  logic                          draining;
  logic                          drop;

  logic [5:0]                    register_address;
  logic [31:0]                   register_read_data;
  logic                          bist_enable;
  logic                          bist_command_valid;
  logic [2:0]                    bist_op;
  logic [BIST_ADDRESS_BITS-1:0]  bist_address;
  logic                          bist_value;
  logic [BANKS*STAGING_MACROS-1:0] bist_fail;
  logic                          ring_busy;

  logic [BANKS-1:0]              staging_release;
  logic                          request_idle;
  logic [BANKS-1:0]              dropped;
  logic [2:0]                    dropped_now;
  logic [DROPPED_BITS:0]         dropped_sum;
  logic [DROPPED_BITS-1:0]       dropped_count;
  logic [BANKS-1:0]              candidate_valid;
  logic [BANKS*2-1:0]            candidate_quad;
  logic [BANKS*RESPONSE_BITS-1:0] candidate_data;

  logic                          idle_now;
  logic                          quiet;
  logic [1:0]                    sleep_count;
  logic                          idle_n;
  logic                          asleep_n;

  // partition reset register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Drop L1 responses for DRAIN_CYCLES after reset, because the L1 is not
  // reset and may still answer requests issued before it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_count <= '0;
    end else if (draining) begin
      drain_count <= drain_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      draining <= 1'b1;
    end else if (drain_count == DRAIN_COUNT_BITS'(DRAIN_CYCLES - 1)) begin
      draining <= 1'b0;
    end
  end

  assign drop = !reset_n || draining;

  // configuration and BIST ring
  // The port partition has no writable register, so the write strobe and data stay open.
  /* verilator lint_off PINCONNECTEMPTY */
  ring_stop #(
    .FAIL_BITS (BANKS * STAGING_MACROS)
  ) u_ring_stop (
    .clk                 (clk),
    .rst_n               (reset_n),
    .stop_id             (4'(STOP_PORT)),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .register_write      (),
    .register_address    (register_address),
    .register_write_data (),
    .register_read_data  (register_read_data),
    .bist_enable         (bist_enable),
    .bist_command_valid  (bist_command_valid),
    .bist_op             (bist_op),
    .bist_address        (bist_address),
    .bist_value          (bist_value),
    .bist_fail           (bist_fail),
    .busy                (ring_busy)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // register reads
  always_comb begin
    case (register_address)
      PORT_STATUS: register_read_data = {30'd0, bist_enable, idle};
      PORT_BIST: register_read_data = 32'(bist_fail);
      PORT_DROPPED: register_read_data = 32'(dropped_count);
      default: register_read_data = '0;
    endcase
  end

  // requests, bank queues and L1 request registers
  request_crossbar u_request_crossbar (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .quad_req_valid  (quad_req_valid),
    .quad_req_data   (quad_req_data),
    .quad_req_credit (quad_req_credit),
    .staging_release (staging_release),
    .l1_req_valid    (l1_req_valid),
    .l1_req_ready    (l1_req_ready),
    .l1_req_data     (l1_req_data),
    .idle            (request_idle)
  );

  // responses, one staging buffer per bank
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    staging_buffer u_staging (
      .clk                (clk),
      .rst_n              (reset_n),
      .drop               (drop),
      .l1_rsp_valid       (l1_rsp_valid[b]),
      .l1_rsp_data        (l1_rsp_data[b*RESPONSE_BITS +: RESPONSE_BITS]),
      .dropped            (dropped[b]),
      .candidate_valid    (candidate_valid[b]),
      .candidate_quad     (candidate_quad[b*2 +: 2]),
      .candidate_data     (candidate_data[b*RESPONSE_BITS +: RESPONSE_BITS]),
      .granted            (staging_release[b]),
      .bist_enable        (bist_enable),
      .bist_command_valid (bist_command_valid),
      .bist_op            (bist_op),
      .bist_address       (bist_address),
      .bist_value         (bist_value),
      .bist_fail          (bist_fail[b*STAGING_MACROS +: STAGING_MACROS])
    );
  end

  return_crossbar u_return_crossbar (
    .clk             (clk),
    .rst_n           (reset_n),
    .candidate_valid (candidate_valid),
    .candidate_quad  (candidate_quad),
    .candidate_data  (candidate_data),
    .granted         (staging_release),
    .quad_rsp_valid  (quad_rsp_valid),
    .quad_rsp_data   (quad_rsp_data)
  );

  // count dropped responses, saturating
  always_comb begin
    dropped_now = '0;
    for (int b = 0; b < BANKS; b++) begin
      dropped_now = dropped_now + 3'(dropped[b]);
    end
  end

  assign dropped_sum = {1'b0, dropped_count} + (DROPPED_BITS + 1)'(dropped_now);

  // Hold the count at zero in reset, because a reset of unknown start gives no
  // edge to clear it on. Responses dropped while in reset are not counted.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dropped_count <= '0;
    end else if (dropped_sum[DROPPED_BITS]) begin
      dropped_count <= '1;
    end else begin
      dropped_count <= dropped_sum[DROPPED_BITS-1:0];
    end
  end

  // idle and sleep handshake
  // Both outputs are held as complements, so that the ports are driven
  // straight from the QN output of the kit's flops.
  assign idle_now = !draining && request_idle && (quad_rsp_valid == '0) && !ring_busy && !bist_enable;
  assign quiet = idle_now && (quad_req_valid == '0) && (l1_rsp_valid == '0) && !ring_in_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle_n <= 1'b1;
    end else begin
      idle_n <= !idle_now;
    end
  end

  assign idle = !idle_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sleep_count <= '0;
    end else if (wake || !quiet) begin
      sleep_count <= '0;
    end else if (sleep_count != 2'd2) begin
      sleep_count <= sleep_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      asleep_n <= 1'b1;
    end else begin
      asleep_n <= wake || !quiet || (sleep_count != 2'd2);
    end
  end

  assign asleep = !asleep_n;

  // Scan chains are stitched in the netlist, so the RTL passes them through.
  assign scan_out = scan_in;

endmodule
