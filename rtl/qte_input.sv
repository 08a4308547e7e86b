// West input register and macroblock framing. A macroblock is taken when its
// first pair arrives for a configured channel, and its pairs then leave one
// edge later with their index and the macroblock's context, while the
// reciprocal address of each pair goes to the SRAM controls on that edge. Gaps, words and
// early starts inside a macroblock drop it, and every drop and stray pair is
// recorded in the sticky flags and the drop count that the east port shows.
module qte_input
  import qte_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  input  logic              in_config,
  input  logic              in_mb_start,
  input  logic [3:0]        in_channel,
  input  logic              in_intra,
  input  logic              in_slice_start,
  input  logic              in_picture_start,
  input  logic [1:0]        in_picture_type,
  input  logic [COEF_W-1:0] in_coef0,
  input  logic [COEF_W-1:0] in_coef1,

  // Configuration of the channel in the input register
  input  logic              channel_configured,
  input  logic              channel_intra_vlc,
  input  logic [1:0]        channel_dc_precision,
  input  logic [2:0]        channel_intra_matrix,
  input  logic [2:0]        channel_nonintra_matrix,
  input  logic              config_error,
  input  logic              queue_overflow,

  // Input register, for the configuration decode
  output logic              word_valid,
  output logic [3:0]        word_channel,
  output logic [COEF_W-1:0] word_data0,
  output logic [COEF_W-1:0] word_data1,

  // Reciprocal read of the pair in the input register
  output logic              read_next,
  output logic [7:0]        read_address_next,

  // Taken pairs, one edge after the input register
  output logic              pair_valid,
  output logic              pair_first,
  output logic [7:0]        pair_index,
  output logic [COEF_W-1:0] pair_coef0,
  output logic [COEF_W-1:0] pair_coef1,
  output logic [3:0]        mb_channel,
  output logic              mb_intra,
  output logic              mb_intra_vlc,
  output logic [1:0]        mb_dc_precision,
  output logic              mb_dc_restart,
  output logic              mb_picture_start,
  output logic [1:0]        mb_picture_type,
  output logic              mb_done,

  output logic [5:0]        error_flags,
  output logic [7:0]        drop_count
);

  // Input register
  logic              valid_q;
  logic              config_q;
  logic              mb_start_q;
  logic [3:0]        channel_q;
  logic              intra_q;
  logic              slice_start_q;
  logic              picture_start_q;
  logic [1:0]        picture_type_q;
  logic [COEF_W-1:0] coef0_q;
  logic [COEF_W-1:0] coef1_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid_q <= 1'b0;
      config_q <= 1'b0;
      mb_start_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
      config_q <= in_config;
      mb_start_q <= in_mb_start;
    end

  always_ff @(posedge clk) begin
    channel_q <= in_channel;
    intra_q <= in_intra;
    slice_start_q <= in_slice_start;
    picture_start_q <= in_picture_start;
    picture_type_q <= in_picture_type;
    coef0_q <= in_coef0;
    coef1_q <= in_coef1;
  end

  assign word_valid = valid_q && config_q;
  assign word_channel = channel_q;
  assign word_data0 = coef0_q;
  assign word_data1 = coef1_q;

  // Framing
  typedef enum logic [1:0] {
    OUTSIDE,
    TAKING,
    DROPPING,
    DISCARDING
  } frame_t;

  frame_t     frame_q;
  frame_t     frame_next;
  logic [7:0] count_q;
  logic [7:0] count_next;

  logic pair;
  logic start;
  logic in_frame;
  logic gap;
  logic word_inside;
  logic early_start;
  logic stray;
  logic unconfigured;
  logic taken_lost;
  logic take;
  logic last;

  assign pair = valid_q && !config_q;
  assign start = pair && mb_start_q;
  assign in_frame = frame_q == TAKING || frame_q == DROPPING;
  assign gap = in_frame && !valid_q;
  assign word_inside = in_frame && word_valid;
  assign early_start = in_frame && start;
  assign stray = frame_q == OUTSIDE && pair && !mb_start_q;
  assign unconfigured = start && !channel_configured;
  assign taken_lost = frame_q == TAKING && (gap || word_inside || early_start);
  assign last = count_q == 8'(PAIRS_PER_MB - 2);
  assign take = start ? channel_configured : frame_q == TAKING && pair;

  always_comb begin
    frame_next = frame_q;
    count_next = count_q;
    if (start) begin
      frame_next = channel_configured ? TAKING : DROPPING;
      count_next = '0;
    end else if (in_frame && pair) begin
      count_next = count_q + 1'b1;
      if (last)
        frame_next = OUTSIDE;
    end else if (gap || word_inside) begin
      frame_next = DISCARDING;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frame_q <= OUTSIDE;
      count_q <= '0;
    end else begin
      frame_q <= frame_next;
      count_q <= count_next;
    end

  // Taken pairs
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      mb_done <= 1'b0;
    end else begin
      pair_valid <= take;
      pair_first <= start && channel_configured;
      mb_done <= !start && frame_q == TAKING && pair && last;
    end

  always_ff @(posedge clk) begin
    pair_index <= count_next;
    pair_coef0 <= coef0_q;
    pair_coef1 <= coef1_q;
  end

  // Reciprocal address, matrix * 32 + pair within the block
  logic [2:0] matrix_q;
  logic [2:0] matrix_next;

  assign matrix_next = !start ? matrix_q
                     : intra_q ? channel_intra_matrix : channel_nonintra_matrix;
  assign read_next = take;
  assign read_address_next = {matrix_next, count_next[4:0]};

  // Macroblock context
  always_ff @(posedge clk)
    if (start) begin
      mb_channel <= channel_q;
      mb_intra <= intra_q;
      mb_intra_vlc <= channel_intra_vlc;
      mb_dc_precision <= channel_dc_precision;
      matrix_q <= matrix_next;
      mb_dc_restart <= slice_start_q || picture_start_q;
      mb_picture_start <= picture_start_q;
      mb_picture_type <= picture_type_q;
    end

  // Status
  // A CLEAR word wins over the events of its own cycle, among them the drop
  // of the macroblock that it interrupts.
  logic       clear;
  logic [1:0] drops;
  logic [8:0] drop_sum;

  assign clear = word_valid && word_data1[11:8] == OP_CLEAR;
  assign drops = 2'(taken_lost) + 2'(unconfigured);
  assign drop_sum = {1'b0, drop_count} + 9'(drops);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      error_flags <= '0;
      drop_count <= '0;
    end else if (clear) begin
      error_flags <= '0;
      drop_count <= '0;
    end else begin
      error_flags <= error_flags | {unconfigured, config_error || queue_overflow, stray,
                                    early_start, word_inside, gap};
      drop_count <= drop_sum[8] ? 8'hff : drop_sum[7:0];
    end

endmodule
