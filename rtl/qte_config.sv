// Configuration decode. PICTURE words, the staging register and the written
// masks take effect on the edge after the input register, so the next pair
// already sees them. R(w) of a WEIGHT word and S(q) of a SCALE word come from
// tables that are computed at elaboration, so a weight reaches the reciprocal
// SRAM in the slot that a pair in its place would have read.
module qte_config
  import qte_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     word_valid,
  input  logic [3:0]               word_channel,
  input  logic [COEF_W-1:0]        word_data0,
  input  logic [COEF_W-1:0]        word_data1,

  // Channel in the input register
  output logic                     channel_configured,
  output logic                     channel_intra_vlc,
  output logic [1:0]               channel_dc_precision,
  output logic [2:0]               channel_intra_matrix,
  output logic [2:0]               channel_nonintra_matrix,
  output logic                     config_error,

  // East queue
  input  logic                     queue_full,
  output logic                     queue_push,
  output logic [1:0]               queue_kind,
  output logic [3:0]               queue_channel,
  output logic [FULLNESS_W-1:0]    queue_data,

  // Reciprocal write, for the SRAM controls of the next edge
  output logic                     weight_write,
  output logic [7:0]               weight_address,
  output logic                     weight_odd,
  output logic [15:0]              weight_reciprocal,

  // Scale table write, one edge after the input register
  output logic                     scale_write,
  output logic [2:0]               scale_candidate,
  output logic [3:0]               scale_channel,
  output logic [SCALE_CODE_W-1:0]  scale_code,
  output logic [QUANT_SCALE_W-1:0] scale_quant,
  output logic [SCALE_RECIP_W-1:0] scale_reciprocal
);

  // Fields
  logic [3:0]  opcode;
  logic [7:0]  field_a;
  logic [11:0] field_d;
  logic        channel_ok;

  assign opcode = word_data1[11:8];
  assign field_a = word_data1[7:0];
  assign field_d = word_data0;
  assign channel_ok = word_channel < 4'(CHANNELS);

  // Decode
  logic per_channel;
  logic weight_ok;
  logic picture_ok;
  logic scale_ok;
  logic stage_load;
  logic east_word;
  logic reserved;

  assign per_channel = opcode == OP_PICTURE || opcode == OP_SCALE || opcode == OP_TARGET
                    || opcode == OP_FULLNESS || opcode == OP_DRAIN;
  assign weight_ok = word_valid && opcode == OP_WEIGHT && field_d[7:0] != 8'd0;
  assign picture_ok = word_valid && opcode == OP_PICTURE && channel_ok;
  assign scale_ok = word_valid && opcode == OP_SCALE && channel_ok && field_d[4:0] != 5'd0;
  assign stage_load = word_valid && opcode == OP_STAGE;
  assign east_word = word_valid && channel_ok
                  && (opcode == OP_TARGET || opcode == OP_FULLNESS || opcode == OP_DRAIN);
  assign reserved = opcode > OP_CLEAR;

  assign config_error = word_valid && (reserved
                                    || (per_channel && !channel_ok)
                                    || (opcode == OP_WEIGHT && field_d[7:0] == 8'd0)
                                    || (opcode == OP_SCALE && field_d[4:0] == 5'd0));

  // Picture parameters, one gated bank per channel
  typedef struct packed {
    logic [2:0] nonintra_matrix;
    logic [2:0] intra_matrix;
    logic       intra_vlc;
    logic       q_scale_type;
    logic [1:0] dc_precision;
  } picture_t;

  picture_t picture_q [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_picture
    logic bank_clk;

    qte_clock_gate u_gate (
      .clk        (clk),
      .enable     (picture_ok && word_channel == 4'(c)),
      .test_enable(scan_en),
      .gated_clk  (bank_clk)
    );

    picture_t bank_q;

    always_ff @(posedge bank_clk)
      bank_q <= {field_d[10:8], field_d[6:4], field_d[3], field_d[2], field_d[1:0]};

    assign picture_q[c] = bank_q;
  end

  picture_t current;

  assign current = channel_ok ? picture_q[word_channel] : '0;
  assign channel_intra_vlc = current.intra_vlc;
  assign channel_dc_precision = current.dc_precision;
  assign channel_intra_matrix = current.intra_matrix;
  assign channel_nonintra_matrix = current.nonintra_matrix;

  // Written masks
  // Bit 0 PICTURE, 1 TARGET, 2 FULLNESS, 3 DRAIN, 4 to 11 SCALE of each candidate
  logic [11:0] written_q [CHANNELS];
  logic [11:0] written_set;

  always_comb begin
    written_set = '0;
    written_set[0] = picture_ok;
    written_set[1] = east_word && !queue_full && opcode == OP_TARGET;
    written_set[2] = east_word && !queue_full && opcode == OP_FULLNESS;
    written_set[3] = east_word && !queue_full && opcode == OP_DRAIN;
    written_set[4 + field_a[2:0]] = scale_ok;
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_written
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        written_q[c] <= '0;
      else if (word_channel == 4'(c))
        written_q[c] <= written_q[c] | written_set;
  end

  assign channel_configured = channel_ok && &written_q[word_channel];

  // Staging register
  logic        stage_clk;
  logic [19:0] stage_q;

  qte_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (stage_load),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n)
    if (!rst_n)
      stage_q <= '0;
    else
      stage_q <= {field_a, field_d};

  // East words
  assign queue_push = east_word;
  assign queue_kind = opcode[1:0] - 2'd1;
  assign queue_channel = word_channel;

  always_comb
    case (opcode)
      OP_TARGET:   queue_data = FULLNESS_W'({stage_q[3:0], field_a, field_d});
      OP_FULLNESS: queue_data = {stage_q, field_a, field_d};
      default:     queue_data = FULLNESS_W'({stage_q[11:0], field_a, field_d});
    endcase

  // quantiser_scale, ISO/IEC 13818-2 table 7-6
  function automatic logic [QUANT_SCALE_W-1:0] quantiser_scale(input logic q_scale_type,
                                                              input logic [4:0] code);
    if (!q_scale_type)
      return {1'b0, code, 1'b0};
    case (code)
      5'd1:    return 7'd1;
      5'd2:    return 7'd2;
      5'd3:    return 7'd3;
      5'd4:    return 7'd4;
      5'd5:    return 7'd5;
      5'd6:    return 7'd6;
      5'd7:    return 7'd7;
      5'd8:    return 7'd8;
      5'd9:    return 7'd10;
      5'd10:   return 7'd12;
      5'd11:   return 7'd14;
      5'd12:   return 7'd16;
      5'd13:   return 7'd18;
      5'd14:   return 7'd20;
      5'd15:   return 7'd22;
      5'd16:   return 7'd24;
      5'd17:   return 7'd28;
      5'd18:   return 7'd32;
      5'd19:   return 7'd36;
      5'd20:   return 7'd40;
      5'd21:   return 7'd44;
      5'd22:   return 7'd48;
      5'd23:   return 7'd52;
      5'd24:   return 7'd56;
      5'd25:   return 7'd64;
      5'd26:   return 7'd72;
      5'd27:   return 7'd80;
      5'd28:   return 7'd88;
      5'd29:   return 7'd96;
      5'd30:   return 7'd104;
      5'd31:   return 7'd112;
      default: return 7'd0;
    endcase
  endfunction

  // Reciprocal tables
  // R(w) = floor((65536 + w) / 2w) for every weight, and S(q) =
  // floor((262144 + q) / 2q) for every q_scale_type and code. Both are
  // constants, so synthesis builds them as small tables, not dividers.
  typedef logic [15:0]              weight_table_t [256];
  typedef logic [SCALE_RECIP_W-1:0] scale_table_t [64];

  function automatic weight_table_t weight_table();
    weight_table_t table_out;
    for (int w = 0; w < 256; w++)
      table_out[w] = w == 0 ? 16'd0 : 16'((65536 + w) / (2 * w));
    return table_out;
  endfunction

  function automatic scale_table_t scale_table();
    scale_table_t table_out;
    int           q;
    for (int i = 0; i < 64; i++) begin
      q = int'(quantiser_scale(i[5], i[4:0]));
      table_out[i] = q == 0 ? '0 : SCALE_RECIP_W'((262144 + q) / (2 * q));
    end
    return table_out;
  endfunction

  localparam weight_table_t WEIGHT_RECIPROCAL = weight_table();
  localparam scale_table_t SCALE_RECIPROCAL = scale_table();

  // Weight write
  assign weight_write = weight_ok;
  assign weight_address = field_a;
  assign weight_odd = field_d[8];
  assign weight_reciprocal = WEIGHT_RECIPROCAL[field_d[7:0]];

  // Scale table write
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      scale_write <= 1'b0;
    else
      scale_write <= scale_ok;

  always_ff @(posedge clk) begin
    scale_candidate <= field_a[2:0];
    scale_channel <= word_channel;
    scale_code <= field_d[4:0];
    scale_quant <= quantiser_scale(current.q_scale_type, field_d[4:0]);
    scale_reciprocal <= SCALE_RECIPROCAL[{current.q_scale_type, field_d[4:0]}];
  end

endmodule
