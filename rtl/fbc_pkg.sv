package fbc_pkg;

  // sizing
  parameter int NUM_STEPS = 6;
  localparam int STEP_W = 3;
  localparam int NUM_PROG = NUM_STEPS - 1;

  // step table entry: {k_chroma, k_alpha, k_luma, scale}
  localparam int ENTRY_W = 17;
  typedef struct packed {
    logic [2:0] k_chroma;
    logic [2:0] k_alpha;
    logic [2:0] k_luma;
    logic [7:0] scale;
  } step_entry_t;

  // component classes
  localparam logic [1:0] CLASS_LUMA = 2'd0;
  localparam logic [1:0] CLASS_ALPHA = 2'd1;
  localparam logic [1:0] CLASS_CHROMA = 2'd2;

  // widths
  localparam int RES_W = 12;
  localparam int POINT_W = 9;
  localparam int GLEN_W = 7;
  localparam int TLEN_W = 14;
  localparam int TAG_W = 24;
  localparam int SLOTS = 16;
  localparam int HEADER_BITS = 4;
  localparam int TILE_BITS = 4096;

  // datapath pipeline
  localparam int E8_LATENCY = 4;
  localparam int LEN_LATENCY = 2;
  localparam int DEC_LEAD = 5;
  localparam int GROUPS = 80;
  localparam int SAMPLE_W = 11;
  localparam int CODE_W = 127;
  localparam int WORD_W = 128;
  localparam int WORD_IDX_W = 5;

endpackage
