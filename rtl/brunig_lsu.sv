// Brunig-LSU top

module brunig_lsu
  import lsu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // PE array, element e at bits 64e+63:64e
  input  logic [ELEMENTS-1:0]             pe_in_valid,
  output logic [ELEMENTS-1:0]             pe_in_ready,
  input  logic [ELEMENTS*DATA_BITS-1:0]   pe_in_data,
  output logic [ELEMENTS-1:0]             pe_out_valid,
  input  logic [ELEMENTS-1:0]             pe_out_ready,
  output logic [ELEMENTS*DATA_BITS-1:0]   pe_out_data,

  // L1 bank ports
  output logic [BANKS-1:0]                l1_req_valid,
  input  logic [BANKS-1:0]                l1_req_ready,
  output logic [BANKS*REQUEST_BITS-1:0]   l1_req_data,
  input  logic [BANKS-1:0]                l1_rsp_valid,
  input  logic [BANKS*RESPONSE_BITS-1:0]  l1_rsp_data,

  // configuration packets
  input  logic                            cfg_in_valid,
  output logic                            cfg_in_ready,
  input  logic [31:0]                     cfg_in_data,
  output logic                            cfg_out_valid,
  input  logic                            cfg_out_ready,
  output logic [31:0]                     cfg_out_data,

  // test
  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic [SCAN_CHAINS-1:0]          scan_in,
  output logic [SCAN_CHAINS-1:0]          scan_out
);

  localparam int PORT_SCAN_LSB = QUADS * PARTITION_SCAN_CHAINS;
  localparam int TOP_SCAN_LSB = PORT_SCAN_LSB + PARTITION_SCAN_CHAINS;

  logic                            reset_n;
  logic [QUADS:0]                  partition_clk;
  logic [QUADS:0]                  wake;
  logic [QUADS:0]                  idle;
  logic [QUADS:0]                  asleep;
  logic [QUADS:0]                  awake;

  logic                            ring_valid [QUADS+2];
  logic [RING_BITS-1:0]            ring_data [QUADS+2];
  logic                            ring_return_valid;
  logic [RING_BITS-1:0]            ring_return_data;
  logic                            ring_busy;

  logic [QUADS-1:0]                quad_req_valid;
  logic [QUADS*REQUEST_BITS-1:0]   quad_req_data;
  logic [QUADS*BANKS-1:0]          quad_req_credit;
  logic [QUADS-1:0]                quad_rsp_valid;
  logic [QUADS*RESPONSE_BITS-1:0]  quad_rsp_data;

  logic [QUADS-1:0]                tag_log_valid;
  logic [QUADS*ENTRY_BITS-1:0]     tag_log_data;
  logic                            tag_log_stop;
  logic [ELEMENTS-1:0]             tag_replay_valid;
  logic [ELEMENTS*ENTRY_BITS-1:0]  tag_replay_data;
  logic [ELEMENTS-1:0]             tag_replay_credit;
  logic [QUADS-1:0]                replay_pending;

  logic                            top_write_valid;
  logic [5:0]                      top_write_offset;
  logic [ELEMENTS-1:0]             top_write_data;
  logic [3:0]                      tag_control;
  logic [ELEMENTS-1:0]             followers;

  logic                            bist_start;
  logic                            bist_command_valid;
  logic [31:0]                     bist_command;
  logic [31:0]                     bist_result;

  // clock roots and reset
  clock_root u_clock_root (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .pe_in_valid    (pe_in_valid),
    .replay_pending (replay_pending),
    .ring_busy      (ring_busy),
    .idle           (idle),
    .asleep         (asleep),
    .wake           (wake),
    .awake          (awake),
    .partition_clk  (partition_clk),
    .reset_n        (reset_n)
  );

  // configuration packets
  cfg_decoder u_cfg_decoder (
    .clk                (clk),
    .rst_n              (reset_n),
    .port_rst_n         (rst_n),
    .cfg_in_valid       (cfg_in_valid),
    .cfg_in_ready       (cfg_in_ready),
    .cfg_in_data        (cfg_in_data),
    .cfg_out_valid      (cfg_out_valid),
    .cfg_out_ready      (cfg_out_ready),
    .cfg_out_data       (cfg_out_data),
    .ring_out_valid     (ring_valid[0]),
    .ring_out_data      (ring_data[0]),
    .ring_in_valid      (ring_valid[QUADS+1]),
    .ring_in_data       (ring_data[QUADS+1]),
    .ring_return_valid  (ring_return_valid),
    .ring_return_data   (ring_return_data),
    .ring_busy          (ring_busy),
    .ring_open          (&awake),
    .top_write_valid    (top_write_valid),
    .top_write_offset   (top_write_offset),
    .top_write_data     (top_write_data),
    .tag_control        (tag_control),
    .followers          (followers),
    .bist_result        (bist_result),
    .awake              (awake),
    .bist_start         (bist_start),
    .bist_command_valid (bist_command_valid),
    .bist_command       (bist_command)
  );

  // memory BIST
  bist_controller u_bist_controller (
    .clk           (clk),
    .rst_n         (reset_n),
    .start         (bist_start),
    .command_valid (bist_command_valid),
    .command       (bist_command),
    .return_valid  (ring_return_valid),
    .return_data   (ring_return_data),
    .result        (bist_result)
  );

  // shared tag FIFO
  tag_fifo u_tag_fifo (
    .clk               (clk),
    .rst_n             (reset_n),
    .write_valid       (top_write_valid),
    .write_offset      (top_write_offset),
    .write_data        (top_write_data),
    .tag_control       (tag_control),
    .followers         (followers),
    .tag_log_valid     (tag_log_valid),
    .tag_log_data      (tag_log_data),
    .tag_log_stop      (tag_log_stop),
    .quad_awake        (awake[QUADS-1:0]),
    .tag_replay_valid  (tag_replay_valid),
    .tag_replay_data   (tag_replay_data),
    .tag_replay_credit (tag_replay_credit),
    .replay_pending    (replay_pending)
  );

  // quad partitions
  lsu_quad u_quad0 (
    .clk               (partition_clk[0]),
    .rst_n             (reset_n),
    .quad_id           (2'd0),
    .pe_in_valid       (pe_in_valid[3:0]),
    .pe_in_ready       (pe_in_ready[3:0]),
    .pe_in_data        (pe_in_data[255:0]),
    .pe_out_valid      (pe_out_valid[3:0]),
    .pe_out_ready      (pe_out_ready[3:0]),
    .pe_out_data       (pe_out_data[255:0]),
    .mem_req_valid     (quad_req_valid[0]),
    .mem_req_data      (quad_req_data[127:0]),
    .mem_req_credit    (quad_req_credit[3:0]),
    .mem_rsp_valid     (quad_rsp_valid[0]),
    .mem_rsp_data      (quad_rsp_data[75:0]),
    .tag_log_valid     (tag_log_valid[0]),
    .tag_log_data      (tag_log_data[7:0]),
    .tag_log_stop      (tag_log_stop),
    .tag_replay_valid  (tag_replay_valid[3:0]),
    .tag_replay_data   (tag_replay_data[31:0]),
    .tag_replay_credit (tag_replay_credit[3:0]),
    .ring_in_valid     (ring_valid[0]),
    .ring_in_data      (ring_data[0]),
    .ring_out_valid    (ring_valid[1]),
    .ring_out_data     (ring_data[1]),
    .wake              (wake[0]),
    .idle              (idle[0]),
    .asleep            (asleep[0]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0])
  );

  lsu_quad u_quad1 (
    .clk               (partition_clk[1]),
    .rst_n             (reset_n),
    .quad_id           (2'd1),
    .pe_in_valid       (pe_in_valid[7:4]),
    .pe_in_ready       (pe_in_ready[7:4]),
    .pe_in_data        (pe_in_data[511:256]),
    .pe_out_valid      (pe_out_valid[7:4]),
    .pe_out_ready      (pe_out_ready[7:4]),
    .pe_out_data       (pe_out_data[511:256]),
    .mem_req_valid     (quad_req_valid[1]),
    .mem_req_data      (quad_req_data[255:128]),
    .mem_req_credit    (quad_req_credit[7:4]),
    .mem_rsp_valid     (quad_rsp_valid[1]),
    .mem_rsp_data      (quad_rsp_data[151:76]),
    .tag_log_valid     (tag_log_valid[1]),
    .tag_log_data      (tag_log_data[15:8]),
    .tag_log_stop      (tag_log_stop),
    .tag_replay_valid  (tag_replay_valid[7:4]),
    .tag_replay_data   (tag_replay_data[63:32]),
    .tag_replay_credit (tag_replay_credit[7:4]),
    .ring_in_valid     (ring_valid[1]),
    .ring_in_data      (ring_data[1]),
    .ring_out_valid    (ring_valid[2]),
    .ring_out_data     (ring_data[2]),
    .wake              (wake[1]),
    .idle              (idle[1]),
    .asleep            (asleep[1]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:8]),
    .scan_out          (scan_out[15:8])
  );

  lsu_quad u_quad2 (
    .clk               (partition_clk[2]),
    .rst_n             (reset_n),
    .quad_id           (2'd2),
    .pe_in_valid       (pe_in_valid[11:8]),
    .pe_in_ready       (pe_in_ready[11:8]),
    .pe_in_data        (pe_in_data[767:512]),
    .pe_out_valid      (pe_out_valid[11:8]),
    .pe_out_ready      (pe_out_ready[11:8]),
    .pe_out_data       (pe_out_data[767:512]),
    .mem_req_valid     (quad_req_valid[2]),
    .mem_req_data      (quad_req_data[383:256]),
    .mem_req_credit    (quad_req_credit[11:8]),
    .mem_rsp_valid     (quad_rsp_valid[2]),
    .mem_rsp_data      (quad_rsp_data[227:152]),
    .tag_log_valid     (tag_log_valid[2]),
    .tag_log_data      (tag_log_data[23:16]),
    .tag_log_stop      (tag_log_stop),
    .tag_replay_valid  (tag_replay_valid[11:8]),
    .tag_replay_data   (tag_replay_data[95:64]),
    .tag_replay_credit (tag_replay_credit[11:8]),
    .ring_in_valid     (ring_valid[2]),
    .ring_in_data      (ring_data[2]),
    .ring_out_valid    (ring_valid[3]),
    .ring_out_data     (ring_data[3]),
    .wake              (wake[2]),
    .idle              (idle[2]),
    .asleep            (asleep[2]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:16]),
    .scan_out          (scan_out[23:16])
  );

  lsu_quad u_quad3 (
    .clk               (partition_clk[3]),
    .rst_n             (reset_n),
    .quad_id           (2'd3),
    .pe_in_valid       (pe_in_valid[15:12]),
    .pe_in_ready       (pe_in_ready[15:12]),
    .pe_in_data        (pe_in_data[1023:768]),
    .pe_out_valid      (pe_out_valid[15:12]),
    .pe_out_ready      (pe_out_ready[15:12]),
    .pe_out_data       (pe_out_data[1023:768]),
    .mem_req_valid     (quad_req_valid[3]),
    .mem_req_data      (quad_req_data[511:384]),
    .mem_req_credit    (quad_req_credit[15:12]),
    .mem_rsp_valid     (quad_rsp_valid[3]),
    .mem_rsp_data      (quad_rsp_data[303:228]),
    .tag_log_valid     (tag_log_valid[3]),
    .tag_log_data      (tag_log_data[31:24]),
    .tag_log_stop      (tag_log_stop),
    .tag_replay_valid  (tag_replay_valid[15:12]),
    .tag_replay_data   (tag_replay_data[127:96]),
    .tag_replay_credit (tag_replay_credit[15:12]),
    .ring_in_valid     (ring_valid[3]),
    .ring_in_data      (ring_data[3]),
    .ring_out_valid    (ring_valid[4]),
    .ring_out_data     (ring_data[4]),
    .wake              (wake[3]),
    .idle              (idle[3]),
    .asleep            (asleep[3]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:24]),
    .scan_out          (scan_out[31:24])
  );

  // port partition
  lsu_port u_port (
    .clk             (partition_clk[QUADS]),
    .rst_n           (reset_n),
    .quad_req_valid  (quad_req_valid),
    .quad_req_data   (quad_req_data),
    .quad_req_credit (quad_req_credit),
    .quad_rsp_valid  (quad_rsp_valid),
    .quad_rsp_data   (quad_rsp_data),
    .l1_req_valid    (l1_req_valid),
    .l1_req_ready    (l1_req_ready),
    .l1_req_data     (l1_req_data),
    .l1_rsp_valid    (l1_rsp_valid),
    .l1_rsp_data     (l1_rsp_data),
    .ring_in_valid   (ring_valid[QUADS]),
    .ring_in_data    (ring_data[QUADS]),
    .ring_out_valid  (ring_valid[QUADS+1]),
    .ring_out_data   (ring_data[QUADS+1]),
    .wake            (wake[QUADS]),
    .idle            (idle[QUADS]),
    .asleep          (asleep[QUADS]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[PORT_SCAN_LSB +: PARTITION_SCAN_CHAINS]),
    .scan_out        (scan_out[PORT_SCAN_LSB +: PARTITION_SCAN_CHAINS])
  );

  // top scan chains, stitched after placement
  assign scan_out[TOP_SCAN_LSB +: TOP_SCAN_CHAINS] = scan_in[TOP_SCAN_LSB +: TOP_SCAN_CHAINS];

endmodule
