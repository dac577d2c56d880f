// Brunig-LSU shared definitions

package lsu_pkg;

  // sizing parameter: tags, ready table and element buffer depth
  parameter int BUFFER_DEPTH = 64;
  parameter int BUFFER_INDEX_BITS = $clog2(BUFFER_DEPTH);

  // ring geometry
  parameter int QUADS = 4;
  parameter int QUAD_ELEMENTS = 4;
  parameter int ELEMENTS = QUADS * QUAD_ELEMENTS;
  parameter int BANKS = 4;

  // data words
  parameter int ADDRESS_BITS = 44;
  parameter int DATA_BITS = 64;
  parameter int MASK_BITS = 8;
  parameter int ENTRY_BITS = 8;
  parameter int TAG_BITS = 12;

  // L1 request {address, data, byte_mask, tag}
  parameter int REQUEST_BITS = 128;
  parameter int REQUEST_TAG_LSB = 0;
  parameter int REQUEST_MASK_LSB = 12;
  parameter int REQUEST_DATA_LSB = 20;
  parameter int REQUEST_ADDRESS_LSB = 84;

  // L1 response {data, tag}
  parameter int RESPONSE_BITS = 76;
  parameter int RESPONSE_TAG_LSB = 0;
  parameter int RESPONSE_DATA_LSB = 12;

  // tag {quad, element, entry}
  parameter int TAG_ENTRY_LSB = 0;
  parameter int TAG_ELEMENT_LSB = 8;
  parameter int TAG_QUAD_LSB = 10;

  // bank select is address bits [4:3]
  parameter int BANK_LSB = 3;

  // store address word from the PE: byte mask in bits [55:48], zero means all bytes
  parameter int STORE_MASK_LSB = 48;

  // port partition queues
  parameter int STAGING_DEPTH = 32;
  parameter int STAGING_INDEX_BITS = $clog2(STAGING_DEPTH);

  // tag FIFO and follower replay
  parameter int TAG_FIFO_DEPTH = 64;
  parameter int REPLAY_DEPTH = 8;
  parameter int TAG_LOG_STOP_LEVEL = 8;

  // reset drain of stale L1 responses
  parameter int DRAIN_CYCLES = 128;

  // sleep handshake
  parameter int IDLE_CYCLES = 16;

  // scan chains declared per level
  parameter int PARTITION_SCAN_CHAINS = 8;
  parameter int TOP_SCAN_CHAINS = 4;
  parameter int SCAN_CHAINS = QUADS * PARTITION_SCAN_CHAINS + PARTITION_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // element modes
  parameter logic [2:0] MODE_OFF = 3'd0;
  parameter logic [2:0] MODE_FIFO = 3'd1;
  parameter logic [2:0] MODE_CHAIN = 3'd2;
  parameter logic [2:0] MODE_STORE = 3'd3;
  parameter logic [2:0] MODE_INDIRECT = 3'd4;
  parameter logic [2:0] MODE_FOLLOW_LOAD = 3'd5;
  parameter logic [2:0] MODE_FOLLOW_VALUE = 3'd6;

  // ring flit {kind, address, data}
  parameter int RING_BITS = 44;
  parameter int RING_DATA_LSB = 0;
  parameter int RING_ADDRESS_LSB = 32;
  parameter int RING_KIND_LSB = 42;
  parameter logic [1:0] RING_WRITE = 2'd0;
  parameter logic [1:0] RING_READ = 2'd1;
  parameter logic [1:0] RING_BIST = 2'd2;
  parameter logic [1:0] RING_REPLY = 2'd3;

  // register address {stop[3:0], offset[5:0]}
  parameter int REGISTER_ADDRESS_BITS = 10;
  parameter logic [3:0] STOP_PORT = 4'd4;
  parameter logic [3:0] STOP_TOP = 4'd8;

  // quad register offsets: element e at 4e, quad registers from 0x10
  parameter logic [1:0] ELEMENT_MODE = 2'd0;
  parameter logic [1:0] ELEMENT_STATUS = 2'd1;
  parameter logic [5:0] QUAD_STATUS = 6'h10;
  parameter logic [5:0] QUAD_BIST = 6'h11;

  // port partition register offsets
  parameter logic [5:0] PORT_STATUS = 6'h00;
  parameter logic [5:0] PORT_BIST = 6'h01;
  parameter logic [5:0] PORT_DROPPED = 6'h02;

  // top register offsets
  parameter logic [5:0] TOP_ID = 6'h00;
  parameter logic [5:0] TOP_TAG_CONTROL = 6'h01;
  parameter logic [5:0] TOP_FOLLOWERS = 6'h02;
  parameter logic [5:0] TOP_BIST_RESULT = 6'h03;
  parameter logic [5:0] TOP_AWAKE = 6'h04;
  parameter logic [31:0] TOP_ID_VALUE = 32'h4252_4c01;

  // configuration packet header {op[31:30], reserved, address[9:0]}
  parameter logic [1:0] PACKET_WRITE = 2'd0;
  parameter logic [1:0] PACKET_READ = 2'd1;
  parameter logic [1:0] PACKET_BIST = 2'd2;

  // BIST command in a ring flit's data field {address[10:4], value[3], op[2:0]}
  parameter logic [2:0] BIST_NOP = 3'd0;
  parameter logic [2:0] BIST_ENTER = 3'd1;
  parameter logic [2:0] BIST_EXIT = 3'd2;
  parameter logic [2:0] BIST_WRITE = 3'd3;
  parameter logic [2:0] BIST_READ = 3'd4;
  parameter logic [2:0] BIST_COLLECT = 3'd5;
  parameter int BIST_ADDRESS_BITS = 7;
  parameter int BIST_MACROS = 24;
  parameter int BIST_RESULT_LSB = 8;

  // port partition internals: a response spans two 46-bit staging macros
  parameter int STAGING_WORD_BITS = 46;
  parameter int STAGING_MACROS = 2;
  parameter int STAGING_COUNT_BITS = $clog2(STAGING_DEPTH + 1);
  parameter int DRAIN_COUNT_BITS = $clog2(DRAIN_CYCLES);
  parameter int DROPPED_BITS = 16;

endpackage
