// Shared sizes of the quantizer trial engine
package qte_pkg;

  // Trial lanes per partition. A hardened partition takes no parameter
  // override, so the count lives here.
  localparam int TRIAL_LANES = 2;
  localparam int PARTITIONS = 4;
  localparam int CANDIDATES = PARTITIONS * TRIAL_LANES;

  localparam int CHANNELS = 12;
  localparam int PAIRS_PER_MB = 192;
  localparam int PAIRS_PER_BLOCK = 32;
  localparam int LATENCY = 224;

  localparam int COEF_W = 12;
  localparam int LEVEL_W = 12;
  localparam int MAG_W = 16;
  localparam int BITS_W = 16;
  localparam int SCALE_CODE_W = 5;
  localparam int QUANT_SCALE_W = 7;
  localparam int SCALE_RECIP_W = 18;
  localparam int LEVEL_ADDR_W = 9;

  localparam int FULLNESS_W = 40;
  localparam int TARGET_W = 24;
  localparam int DRAIN_W = 32;
  localparam int COMPLEXITY_W = 32;
  localparam int PICTURE_BITS_W = 28;

  // Configuration opcodes
  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_WEIGHT = 4'd1;
  localparam logic [3:0] OP_PICTURE = 4'd2;
  localparam logic [3:0] OP_SCALE = 4'd3;
  localparam logic [3:0] OP_STAGE = 4'd4;
  localparam logic [3:0] OP_TARGET = 4'd5;
  localparam logic [3:0] OP_FULLNESS = 4'd6;
  localparam logic [3:0] OP_DRAIN = 4'd7;
  localparam logic [3:0] OP_CLEAR = 4'd8;

endpackage
