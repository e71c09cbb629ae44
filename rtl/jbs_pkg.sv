// ============================================================================
// jbs_pkg.sv : sizes and constants shared by every unit
// ============================================================================

package jbs_pkg;

  // ---------------------------------------------------------------- sizing
  localparam int FLOWS      = 6;
  localparam int FLOW_BITS  = (FLOWS <= 8) ? 3 : 4;
  localparam int RING       = (FLOWS <= 8) ? 128 : 64;
  localparam int RING_BITS  = (FLOWS <= 8) ? 7 : 6;
  localparam int DESCS      = RING / 4;
  localparam int DESC_BITS  = RING_BITS - 2;
  localparam int SPS        = 115000000 / FLOWS;
  localparam int READ_QUEUE = 8;

  // ---------------------------------------------------------------- widths
  localparam int TIME_BITS  = 28;
  localparam int LEN_BITS   = 8;
  localparam int ADDR_BITS  = 16;

  // ---------------------------------------------------------------- packets
  localparam logic [3:0]  PKT_TYPE_DATA = 4'h1;
  localparam logic [31:0] CFG_STREAM_ID = 32'hFFFF_FFFF;
  localparam int          HEADER_WORDS  = 5;
  localparam int          MIN_SAMPLES   = 4;

  // ---------------------------------------------------------------- status
  localparam logic [3:0]  MSG_ACK   = 4'h1;
  localparam logic [3:0]  MSG_RDATA = 4'h2;
  localparam logic [31:0] ID_VALUE  = 32'h4A42_5301;

  // ---------------------------------------------------------------- latencies
  localparam int REF_LATENCY  = 2;
  localparam int PLAY_LATENCY = 10;

endpackage
