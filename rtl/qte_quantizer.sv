// Forward quantizer of one coefficient slot at one candidate scale.
// The operand (X, or X plus the intra rounding) is registered first, then the
// product with the reciprocal S is formed in two halves of S over two stages
// and clipped to 2047. An intra DC differential goes through the same stages
// with the operand doubled and S forced to 2^17, so it leaves unchanged.
module qte_quantizer
  import qte_pkg::*;
(
  input  logic                     clk,
  input  logic                     sign,
  input  logic [MAG_W-1:0]         magnitude,
  input  logic                     intra_ac,
  input  logic                     dc_operand,
  input  logic [6:0]               rounding,
  input  logic                     dc_low,
  input  logic [8:0]               reciprocal_low,
  input  logic                     dc_high,
  input  logic [8:0]               reciprocal_high,
  output logic                     level_sign,
  output logic [LEVEL_W-2:0]       level_magnitude
);

  localparam int OPERAND_W = MAG_W + 1;
  localparam int SUM_W = OPERAND_W + 10;

  // Operand
  logic [OPERAND_W-1:0] operand_d;
  logic [OPERAND_W-1:0] operand_q1;
  logic                 sign_q1;

  always_comb begin
    if (dc_operand)
      operand_d = {magnitude, 1'b0};
    else if (intra_ac)
      operand_d = OPERAND_W'(magnitude) + OPERAND_W'(rounding);
    else
      operand_d = OPERAND_W'(magnitude);
  end

  always_ff @(posedge clk) begin
    operand_q1 <= operand_d;
    sign_q1 <= sign;
  end

  // Low half of the reciprocal
  logic [8:0]           scale_low;
  logic [OPERAND_W+8:0] product_low;
  logic [OPERAND_W-1:0] partial_q2;
  logic [OPERAND_W-1:0] operand_q2;
  logic                 sign_q2;

  assign scale_low = dc_low ? 9'd0 : reciprocal_low;
  assign product_low = operand_q1 * scale_low;

  always_ff @(posedge clk) begin
    partial_q2 <= product_low[OPERAND_W+8:9];
    operand_q2 <= operand_q1;
    sign_q2 <= sign_q1;
  end

  // High half, then clip
  logic [8:0]           scale_high;
  logic [OPERAND_W+8:0] product_high;
  logic [SUM_W-1:0]     product_sum;
  logic [SUM_W-10:0]    quotient;

  assign scale_high = dc_high ? 9'd256 : reciprocal_high;
  assign product_high = operand_q2 * scale_high;
  assign product_sum = SUM_W'(product_high) + SUM_W'(partial_q2);
  assign quotient = product_sum[SUM_W-1:9];

  always_ff @(posedge clk) begin
    level_magnitude <= (|quotient[SUM_W-10:LEVEL_W-1]) ? {(LEVEL_W-1){1'b1}} : quotient[LEVEL_W-2:0];
    level_sign <= sign_q2;
  end

endmodule
