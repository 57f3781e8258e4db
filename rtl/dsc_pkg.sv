// Hasel-DSC shared constants
package dsc_pkg;

  // history depth, the one sizing parameter (8 to 24)
  localparam int ICH_ENTRIES = 8;
  localparam int ICH_IDX_BITS = $clog2(ICH_ENTRIES);

  // slice geometry
  localparam int MAX_SLICE_WIDTH = 960;
  localparam int X_BITS = 10;
  localparam int Y_BITS = 12;

  // line buffers
  localparam int LB_READ_LATENCY = 8;

  // substream multiplexer and rate buffer
  localparam int MUX_WORD_BITS = 48;
  localparam int MAX_SE_BITS = 44;
  localparam int RB_WORDS = 128;
  localparam int RB_ADDR_BITS = 7;

  // rate control
  localparam int MAX_QP = 19;
  localparam int MAXQP_GROUP_BITS = 15;

  // scan
  localparam int SCAN_CHAINS_PE = 23;
  localparam int SCAN_CHAINS_TOP = 104;

  // parameter set words, (APB address - 0x100) >> 2
  localparam int CFG_WORDS = 64;
  localparam int CFG_SLICE_WIDTH = 0;
  localparam int CFG_SLICE_HEIGHT = 1;
  localparam int CFG_BITS_PER_PIXEL = 2;
  localparam int CFG_CHUNK_SIZE = 3;
  localparam int CFG_INITIAL_XMIT_DELAY = 4;
  localparam int CFG_INITIAL_OFFSET = 5;
  localparam int CFG_RC_MODEL_SIZE = 6;
  localparam int CFG_FIRST_LINE_BPG_OFFSET = 7;
  localparam int CFG_NFL_BPG_OFFSET = 8;
  localparam int CFG_FINAL_OFFSET = 9;
  localparam int CFG_QP_CTRL = 10;
  localparam int CFG_FLATNESS_THRESH = 11;
  localparam int CFG_RC_TGT_OFFSET = 12;
  localparam int CFG_RELEASE_THRESHOLD = 13;
  localparam int CFG_BLOCK_PRED = 14;
  localparam int CFG_RC_BUF_THRESH = 16;
  localparam int CFG_RC_RANGE = 32;

endpackage
