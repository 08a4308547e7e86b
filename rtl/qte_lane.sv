// One trial lane: both slots of a pair quantized at the lane's scale, then
// runs, code lengths and the bit total of the macroblock. The zero run is
// carried from slot 0 to slot 1 and from pair to pair within a block, and
// the coded flag of each block is shifted into the coded block pattern at its
// last pair. The datapath runs on its own gated clock while pairs are in it.
module qte_lane
  import qte_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     clock_enable,

  // Input register stage
  input  logic                     sign0,
  input  logic [MAG_W-1:0]         magnitude0,
  input  logic                     sign1,
  input  logic [MAG_W-1:0]         magnitude1,
  input  logic                     intra,
  input  logic                     dc,
  input  logic [QUANT_SCALE_W-1:0] quant_scale,

  // Quantizer stages
  input  logic [SCALE_RECIP_W-1:0] reciprocal,
  input  logic                     dc_q1,
  input  logic                     dc_q2,

  // Run stage
  input  logic                     valid_q3,
  input  logic                     block_first_q3,
  input  logic                     dc_q3,

  // Length stage
  input  logic                     valid_v1,
  input  logic                     block_last_v1,
  input  logic                     first_v1,
  input  logic                     table_one_v1,
  input  logic                     dc_v1,
  input  logic [4:0]               dc_bits_v1,

  // Total stage
  input  logic                     mb_first_v2,

  output logic [2*LEVEL_W-1:0]     level_pair,
  output logic [BITS_W-1:0]        bit_total,
  output logic [5:0]               coded_pattern
);

  logic lane_clk;

  qte_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  // Intra rounding (3q + 2) >> 2
  logic [QUANT_SCALE_W+1:0] rounding_sum;
  logic [6:0]               rounding;

  assign rounding_sum = {quant_scale, 1'b0} + (QUANT_SCALE_W+2)'(quant_scale) + (QUANT_SCALE_W+2)'(2);
  assign rounding = rounding_sum[QUANT_SCALE_W+1:2];

  // High half of S follows the pair into the second multiply stage
  logic [8:0] reciprocal_high_q2;

  always_ff @(posedge lane_clk)
    reciprocal_high_q2 <= reciprocal[SCALE_RECIP_W-1:9];

  // Quantizers
  logic                 sign0_q3;
  logic                 sign1_q3;
  logic [LEVEL_W-2:0]   level0_q3;
  logic [LEVEL_W-2:0]   level1_q3;

  qte_quantizer u_quantizer0 (
    .clk            (lane_clk),
    .sign           (sign0),
    .magnitude      (magnitude0),
    .intra_ac       (intra && !dc),
    .dc_operand     (dc),
    .rounding       (rounding),
    .dc_low         (dc_q1),
    .reciprocal_low (reciprocal[8:0]),
    .dc_high        (dc_q2),
    .reciprocal_high(reciprocal_high_q2),
    .level_sign     (sign0_q3),
    .level_magnitude(level0_q3)
  );

  qte_quantizer u_quantizer1 (
    .clk            (lane_clk),
    .sign           (sign1),
    .magnitude      (magnitude1),
    .intra_ac       (intra),
    .dc_operand     (1'b0),
    .rounding       (rounding),
    .dc_low         (1'b0),
    .reciprocal_low (reciprocal[8:0]),
    .dc_high        (1'b0),
    .reciprocal_high(reciprocal_high_q2),
    .level_sign     (sign1_q3),
    .level_magnitude(level1_q3)
  );

  assign level_pair = {sign1_q3, level1_q3, sign0_q3, level0_q3};

  // Runs
  // The DC slot counts as a non-zero level, so the run of slot 1 starts at
  // position 1 in an intra block and the block is always coded.
  logic       nonzero0;
  logic       nonzero1;
  logic [5:0] zeros_in;
  logic [5:0] zeros_q;
  logic       coded_q;
  logic [5:0] run0_v1;
  logic [5:0] run1_v1;
  logic [5:0] level0_v1;
  logic [5:0] level1_v1;

  assign nonzero0 = (level0_q3 != '0) || dc_q3;
  assign nonzero1 = level1_q3 != '0;
  assign zeros_in = block_first_q3 ? 6'd0 : zeros_q;

  always_ff @(posedge lane_clk) begin
    if (valid_q3) begin
      if (nonzero1)
        zeros_q <= 6'd0;
      else if (nonzero0)
        zeros_q <= 6'd1;
      else
        zeros_q <= zeros_in + 6'd2;
      coded_q <= (coded_q && !block_first_q3) || nonzero0 || nonzero1;
    end
  end

  // Levels above 63 have no code in either table, so 63 stands for them all
  always_ff @(posedge lane_clk) begin
    run0_v1 <= zeros_in;
    run1_v1 <= nonzero0 ? 6'd0 : zeros_in + 6'd1;
    level0_v1 <= (|level0_q3[LEVEL_W-2:6]) ? 6'd63 : level0_q3[5:0];
    level1_v1 <= (|level1_q3[LEVEL_W-2:6]) ? 6'd63 : level1_q3[5:0];
  end

  // Code lengths
  logic [4:0] length0;
  logic [4:0] length1;
  logic [4:0] slot0_length;
  logic [2:0] end_length;
  logic [5:0] pair_length_q;

  qte_vlc_length u_vlc_length0 (
    .table_one(table_one_v1),
    .first    (first_v1),
    .run      (run0_v1),
    .level    (level0_v1),
    .length   (length0)
  );

  qte_vlc_length u_vlc_length1 (
    .table_one(table_one_v1),
    .first    (1'b0),
    .run      (run1_v1),
    .level    (level1_v1),
    .length   (length1)
  );

  assign slot0_length = dc_v1 ? dc_bits_v1 : length0;
  assign end_length = !(block_last_v1 && coded_q) ? 3'd0 : table_one_v1 ? 3'd4 : 3'd2;

  always_ff @(posedge lane_clk) begin
    if (valid_v1)
      pair_length_q <= 6'(slot0_length) + 6'(length1) + 6'(end_length);
    else
      pair_length_q <= 6'd0;
  end

  // Coded block pattern, Y0 ends in bit 5
  always_ff @(posedge lane_clk)
    if (valid_v1 && block_last_v1)
      coded_pattern <= {coded_pattern[4:0], coded_q};

  // Bit total
  always_ff @(posedge lane_clk)
    bit_total <= (mb_first_v2 ? '0 : bit_total) + BITS_W'(pair_length_q);

endmodule
