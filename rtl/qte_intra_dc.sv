// Intra DC of every intra block, once for all candidates. The DC is rounded
// to intra_dc_precision, differenced against the channel's predictor of the
// block's component, and sized with table B-12 or B-13 of ISO/IEC 13818-2.
// Predictors restart at the first block of an intra macroblock that starts a
// slice or a picture, follows a taken non-intra macroblock of its channel, or
// is the channel's first since a core reset (clause 7.2.1).
module qte_intra_dc
  import qte_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Taken pairs
  input  logic              pair_valid,
  input  logic [7:0]        pair_index,
  input  logic [COEF_W-1:0] pair_coef0,
  input  logic [3:0]        mb_channel,
  input  logic              mb_intra,
  input  logic [1:0]        mb_dc_precision,
  input  logic              mb_dc_restart,

  // Completed macroblocks
  input  logic              mb_done,

  output logic              result_valid,
  output logic              result_sign,
  output logic [10:0]       result_magnitude,
  output logic [4:0]        result_bits
);

  // Restart after a non-intra macroblock or a core reset
  logic [CHANNELS-1:0] restart_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      restart_q <= '1;
    else if (mb_done)
      restart_q[mb_channel] <= !mb_intra;

  // First pair of an intra block
  logic              dc_valid;
  logic [3:0]        dc_channel;
  logic [1:0]        dc_precision;
  logic [2:0]        dc_block;
  logic [COEF_W-1:0] dc_coef;

  assign dc_valid = pair_valid && mb_intra && pair_index[4:0] == 5'd0;
  assign dc_channel = mb_channel;
  assign dc_precision = mb_dc_precision;
  assign dc_block = pair_index[7:5];
  assign dc_coef = pair_coef0;

  // Rounding to the precision, then clipping
  logic signed [12:0] rounded;
  logic signed [12:0] shifted;
  logic [10:0]        clip_high;
  logic [10:0]        quantized;
  logic [10:0]        restart_value;

  always_comb begin
    case (dc_precision)
      2'd0:    rounded = 13'(signed'(dc_coef)) + 13'sd4;
      2'd1:    rounded = 13'(signed'(dc_coef)) + 13'sd2;
      2'd2:    rounded = 13'(signed'(dc_coef)) + 13'sd1;
      default: rounded = 13'(signed'(dc_coef));
    endcase
    shifted = rounded >>> (2'd3 - dc_precision);
    clip_high = 11'((12'd256 << dc_precision) - 12'd1);
    if (shifted < 0)
      quantized = '0;
    else if (shifted > $signed({2'b00, clip_high}))
      quantized = clip_high;
    else
      quantized = shifted[10:0];
  end

  assign restart_value = 11'(11'd128 << dc_precision);

  // Stage 2
  logic        valid_q2;
  logic [10:0] quantized_q2;
  logic [10:0] restart_value_q2;
  logic [1:0]  component_q2;
  logic        restart_q2;
  logic [3:0]  channel_q2;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid_q2 <= 1'b0;
    else
      valid_q2 <= dc_valid;

  always_ff @(posedge clk) begin
    quantized_q2 <= quantized;
    restart_value_q2 <= restart_value;
    component_q2 <= dc_block[2] ? {dc_block[0], !dc_block[0]} : 2'd0;
    restart_q2 <= dc_block == 3'd0 && (mb_dc_restart || restart_q[dc_channel]);
    channel_q2 <= dc_channel;
  end

  // Predictors, luma, Cb and Cr of each channel
  logic [10:0] predictor_q [CHANNELS][3];
  logic [10:0] predicted;

  assign predicted = restart_q2 ? restart_value_q2 : predictor_q[channel_q2][component_q2];

  always_ff @(posedge clk)
    if (valid_q2) begin
      predictor_q[channel_q2][component_q2] <= quantized_q2;
      if (restart_q2) begin
        predictor_q[channel_q2][1] <= restart_value_q2;
        predictor_q[channel_q2][2] <= restart_value_q2;
      end
    end

  // Stage 3, differential
  logic               valid_q3;
  logic signed [11:0] difference_q3;
  logic               luma_q3;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid_q3 <= 1'b0;
    else
      valid_q3 <= valid_q2;

  always_ff @(posedge clk) begin
    difference_q3 <= signed'({1'b0, quantized_q2}) - signed'({1'b0, predicted});
    luma_q3 <= component_q2 == 2'd0;
  end

  // Stage 4, dct_dc_size
  logic [10:0] size_magnitude;
  logic [3:0]  size;
  logic        valid_q4;
  logic        sign_q4;
  logic [10:0] magnitude_q4;
  logic [3:0]  size_q4;
  logic        luma_q4;

  assign size_magnitude = difference_q3[11] ? 11'(-difference_q3) : difference_q3[10:0];

  always_comb begin
    size = '0;
    for (int b = 0; b < 11; b++)
      if (size_magnitude[b])
        size = 4'(b + 1);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid_q4 <= 1'b0;
    else
      valid_q4 <= valid_q3;

  always_ff @(posedge clk) begin
    sign_q4 <= difference_q3[11];
    magnitude_q4 <= size_magnitude;
    size_q4 <= size;
    luma_q4 <= luma_q3;
  end

  // Stage 5, length of the dct_dc_size code, tables B-12 and B-13
  logic [3:0] code_length;

  always_comb
    if (luma_q4)
      case (size_q4)
        4'd0:    code_length = 4'd3;
        4'd1:    code_length = 4'd2;
        4'd2:    code_length = 4'd2;
        4'd3:    code_length = 4'd3;
        4'd4:    code_length = 4'd3;
        4'd5:    code_length = 4'd4;
        4'd6:    code_length = 4'd5;
        4'd7:    code_length = 4'd6;
        4'd8:    code_length = 4'd7;
        4'd9:    code_length = 4'd8;
        default: code_length = 4'd9;
      endcase
    else
      case (size_q4)
        4'd0:    code_length = 4'd2;
        4'd1:    code_length = 4'd2;
        4'd2:    code_length = 4'd2;
        4'd3:    code_length = 4'd3;
        4'd4:    code_length = 4'd4;
        4'd5:    code_length = 4'd5;
        4'd6:    code_length = 4'd6;
        4'd7:    code_length = 4'd7;
        4'd8:    code_length = 4'd8;
        4'd9:    code_length = 4'd9;
        default: code_length = 4'd10;
      endcase

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= valid_q4;

  always_ff @(posedge clk) begin
    result_sign <= sign_q4;
    result_magnitude <= magnitude_q4;
    result_bits <= 5'(code_length) + 5'(size_q4);
  end

endmodule
