// Trial partition: TRIAL_LANES lanes quantize every broadcast pair at their
// own scales and count the coded bits of each macroblock. Totals leave seven
// edges after the last pair sits in the input register. Every pair is also
// written to each lane's level buffer, and the top later reads the chosen
// lane's macroblock back out through the level output register.
module qte_trial
  import qte_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_core_n,

  input  logic                     scan_en,
  input  logic                     scan_mode,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out,

  input  logic                     bc_valid,
  input  logic                     bc_mb_start,
  input  logic [3:0]               bc_channel,
  input  logic                     bc_intra,
  input  logic                     bc_intra_vlc,
  input  logic                     bc_sign0,
  input  logic [MAG_W-1:0]         bc_mag0,
  input  logic                     bc_sign1,
  input  logic [MAG_W-1:0]         bc_mag1,
  input  logic [4:0]               bc_dc_bits,
  input  logic                     bc_cfg_valid,
  input  logic [1:0]               bc_cfg_lane,
  input  logic [3:0]               bc_cfg_channel,
  input  logic [SCALE_CODE_W-1:0]  bc_cfg_scale_code,
  input  logic [QUANT_SCALE_W-1:0] bc_cfg_quant_scale,
  input  logic [SCALE_RECIP_W-1:0] bc_cfg_reciprocal,

  input  logic                     rd_valid,
  input  logic                     rd_lane,
  input  logic [LEVEL_ADDR_W-1:0]  rd_base,

  output logic                     bits_valid,
  output logic [LEVEL_ADDR_W-1:0]  bits_base,
  output logic [BITS_W-1:0]        bits_total0,
  output logic [BITS_W-1:0]        bits_total1,
  output logic [5:0]               bits_cbp0,
  output logic [5:0]               bits_cbp1,
  output logic [SCALE_CODE_W-1:0]  bits_scale_code0,
  output logic [SCALE_CODE_W-1:0]  bits_scale_code1,
  output logic [QUANT_SCALE_W-1:0] bits_quant_scale0,
  output logic [QUANT_SCALE_W-1:0] bits_quant_scale1,

  output logic                     lvl_valid,
  output logic [LEVEL_W-1:0]       lvl_level0,
  output logic [LEVEL_W-1:0]       lvl_level1
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Local reset
  // In scan mode the pin drives the reset directly, so no scan flop does.
  logic reset_q;
  logic rst_n;

  always_ff @(posedge clk_core)
    reset_q <= rst_core_n;

  assign rst_n = scan_mode ? rst_core_n : reset_q;

  // Input registers
  logic                     valid_q;
  logic                     mb_start_q;
  logic [3:0]               channel_q;
  logic                     intra_q;
  logic                     intra_vlc_q;
  logic                     sign0_q;
  logic [MAG_W-1:0]         mag0_q;
  logic                     sign1_q;
  logic [MAG_W-1:0]         mag1_q;
  logic [4:0]               dc_bits_q;
  logic                     cfg_valid_q;
  logic [1:0]               cfg_lane_q;
  logic [3:0]               cfg_channel_q;
  logic [SCALE_CODE_W-1:0]  cfg_scale_code_q;
  logic [QUANT_SCALE_W-1:0] cfg_quant_scale_q;
  logic [SCALE_RECIP_W-1:0] cfg_reciprocal_q;
  logic                     rd_valid_q;
  logic                     rd_lane_q;
  logic [LEVEL_ADDR_W-1:0]  rd_base_q;

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      rd_valid_q <= 1'b0;
    end else begin
      valid_q <= bc_valid;
      cfg_valid_q <= bc_cfg_valid;
      rd_valid_q <= rd_valid;
    end

  always_ff @(posedge clk_core) begin
    mb_start_q <= bc_mb_start;
    channel_q <= bc_channel;
    intra_q <= bc_intra;
    intra_vlc_q <= bc_intra_vlc;
    sign0_q <= bc_sign0;
    mag0_q <= bc_mag0;
    sign1_q <= bc_sign1;
    mag1_q <= bc_mag1;
    dc_bits_q <= bc_dc_bits;
    cfg_lane_q <= bc_cfg_lane;
    cfg_channel_q <= bc_cfg_channel;
    cfg_scale_code_q <= bc_cfg_scale_code;
    cfg_quant_scale_q <= bc_cfg_quant_scale;
    cfg_reciprocal_q <= bc_cfg_reciprocal;
    rd_lane_q <= rd_lane;
    rd_base_q <= rd_base;
  end

  // Pair position
  logic       mb_first;
  logic       in_mb;
  logic [7:0] pair_index;
  logic [7:0] pair_count;
  logic       mb_active;
  logic       mb_last;
  logic       block_first;
  logic       block_last;
  logic       intra_mb_q;
  logic       intra_vlc_mb_q;
  logic       intra;
  logic       table_one;
  logic       dc;
  logic       first;

  assign mb_first = valid_q && mb_start_q;
  assign in_mb = valid_q && (mb_start_q || mb_active);
  assign pair_index = mb_start_q ? 8'd0 : pair_count;
  assign mb_last = in_mb && pair_index == 8'(PAIRS_PER_MB - 1);
  assign block_first = pair_index[4:0] == 5'd0;
  assign block_last = pair_index[4:0] == 5'(PAIRS_PER_BLOCK - 1);

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      pair_count <= '0;
      mb_active <= 1'b0;
    end else if (valid_q) begin
      pair_count <= pair_index + 1'b1;
      mb_active <= in_mb && !mb_last;
    end

  always_ff @(posedge clk_core)
    if (mb_first) begin
      intra_mb_q <= intra_q;
      intra_vlc_mb_q <= intra_vlc_q;
    end

  assign intra = mb_start_q ? intra_q : intra_mb_q;
  assign table_one = intra && (mb_start_q ? intra_vlc_q : intra_vlc_mb_q);
  assign dc = intra && block_first;
  assign first = !intra && block_first;

  // Control pipeline, one stage per lane register stage
  logic       valid_q1, valid_q2, valid_q3, valid_v1;
  logic       mb_first_q1, mb_first_q2, mb_first_q3, mb_first_v1, mb_first_v2;
  logic       mb_last_q1, mb_last_q2, mb_last_q3, mb_last_v1, mb_last_v2, mb_last_v3;
  logic       dc_q1, dc_q2, dc_q3, dc_v1;
  logic       first_q1, first_q2, first_q3, first_v1;
  logic       table_one_q1, table_one_q2, table_one_q3, table_one_v1;
  logic       block_last_q1, block_last_q2, block_last_q3, block_last_v1;
  logic [4:0] dc_bits_q1, dc_bits_q2, dc_bits_q3, dc_bits_v1;

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      {valid_q1, valid_q2, valid_q3, valid_v1} <= '0;
      {mb_last_q1, mb_last_q2, mb_last_q3, mb_last_v1, mb_last_v2, mb_last_v3} <= '0;
    end else begin
      {valid_q1, valid_q2, valid_q3, valid_v1} <= {valid_q, valid_q1, valid_q2, valid_q3};
      {mb_last_q1, mb_last_q2, mb_last_q3, mb_last_v1, mb_last_v2, mb_last_v3}
        <= {mb_last, mb_last_q1, mb_last_q2, mb_last_q3, mb_last_v1, mb_last_v2};
    end

  always_ff @(posedge clk_core) begin
    {mb_first_q1, mb_first_q2, mb_first_q3, mb_first_v1, mb_first_v2}
      <= {mb_first, mb_first_q1, mb_first_q2, mb_first_q3, mb_first_v1};
    {dc_q1, dc_q2, dc_q3, dc_v1} <= {dc, dc_q1, dc_q2, dc_q3};
    {first_q1, first_q2, first_q3, first_v1} <= {first, first_q1, first_q2, first_q3};
    {table_one_q1, table_one_q2, table_one_q3, table_one_v1}
      <= {table_one, table_one_q1, table_one_q2, table_one_q3};
    {block_last_q1, block_last_q2, block_last_q3, block_last_v1}
      <= {block_last, block_last_q1, block_last_q2, block_last_q3};
    {dc_bits_q1, dc_bits_q2, dc_bits_q3, dc_bits_v1} <= {dc_bits_q, dc_bits_q1, dc_bits_q2, dc_bits_q3};
  end

  // Lane clock enable
  // A pair in the input register opens the lane clocks for the next edge,
  // and lane_busy keeps them open until its total has been added.
  logic lane_busy;
  logic lane_enable;

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n)
      lane_busy <= 1'b0;
    else
      lane_busy <= valid_q || valid_q1 || valid_q2 || valid_q3 || valid_v1;

  assign lane_enable = valid_q || lane_busy;

  // Scale table
  logic [TRIAL_LANES-1:0][QUANT_SCALE_W-1:0] pair_quant_scale;
  logic [TRIAL_LANES-1:0][SCALE_CODE_W-1:0]  scale_code;
  logic [TRIAL_LANES-1:0][QUANT_SCALE_W-1:0] quant_scale;
  logic [TRIAL_LANES-1:0][SCALE_RECIP_W-1:0] reciprocal;

  qte_scale_table u_scale_table (
    .clk              (clk_core),
    .scan_en          (scan_en),
    .write_valid      (cfg_valid_q),
    .write_lane       (cfg_lane_q),
    .write_channel    (cfg_channel_q),
    .write_scale_code (cfg_scale_code_q),
    .write_quant_scale(cfg_quant_scale_q),
    .write_reciprocal (cfg_reciprocal_q),
    .mb_start         (mb_first),
    .channel          (channel_q),
    .pair_quant_scale (pair_quant_scale),
    .scale_code       (scale_code),
    .quant_scale      (quant_scale),
    .reciprocal       (reciprocal)
  );

  // Lanes
  logic [TRIAL_LANES-1:0][2*LEVEL_W-1:0] level_pair;
  logic [TRIAL_LANES-1:0][BITS_W-1:0]    bit_total;
  logic [TRIAL_LANES-1:0][5:0]           coded_pattern;

  for (genvar lane = 0; lane < TRIAL_LANES; lane++) begin : g_lane
    qte_lane u_lane (
      .clk           (clk_core),
      .scan_en       (scan_en),
      .clock_enable  (lane_enable),
      .sign0         (sign0_q),
      .magnitude0    (mag0_q),
      .sign1         (sign1_q),
      .magnitude1    (mag1_q),
      .intra         (intra),
      .dc            (dc),
      .quant_scale   (pair_quant_scale[lane]),
      .reciprocal    (reciprocal[lane]),
      .dc_q1         (dc_q1),
      .dc_q2         (dc_q2),
      .valid_q3      (valid_q3),
      .block_first_q3(dc_q3 || first_q3),
      .dc_q3         (dc_q3),
      .valid_v1      (valid_v1),
      .block_last_v1 (block_last_v1),
      .first_v1      (first_v1),
      .table_one_v1  (table_one_v1),
      .dc_v1         (dc_v1),
      .dc_bits_v1    (dc_bits_v1),
      .mb_first_v2   (mb_first_v2),
      .level_pair    (level_pair[lane]),
      .bit_total     (bit_total[lane]),
      .coded_pattern (coded_pattern[lane])
    );
  end

  // Level buffers
  logic [LEVEL_ADDR_W-1:0]               mb_base;
  logic [TRIAL_LANES-1:0]                read_select;
  logic [TRIAL_LANES-1:0][2*LEVEL_W-1:0] read_pair;

  qte_level_buffer u_level_buffer (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .write_valid(valid_q3),
    .write_first(mb_first_q3),
    .write_pair (level_pair),
    .read_start (rd_valid_q),
    .read_lane  (rd_lane_q),
    .read_base  (rd_base_q),
    .mb_base    (mb_base),
    .read_select(read_select),
    .read_pair  (read_pair)
  );

  // Header of the totals
  // Scale and base are taken one edge after the last pair, before the next
  // macroblock can reload them, and held until its totals leave.
  logic header_clk;

  qte_clock_gate u_header_gate (
    .clk        (clk_core),
    .enable     (mb_last_q1),
    .test_enable(scan_en),
    .gated_clk  (header_clk)
  );

  always_ff @(posedge header_clk) begin
    bits_base <= mb_base;
    bits_scale_code0 <= scale_code[0];
    bits_scale_code1 <= scale_code[1];
    bits_quant_scale0 <= quant_scale[0];
    bits_quant_scale1 <= quant_scale[1];
  end

  // Totals
  logic totals_clk;

  qte_clock_gate u_totals_gate (
    .clk        (clk_core),
    .enable     (mb_last_v3),
    .test_enable(scan_en),
    .gated_clk  (totals_clk)
  );

  always_ff @(posedge totals_clk) begin
    bits_total0 <= bit_total[0];
    bits_total1 <= bit_total[1];
    bits_cbp0 <= coded_pattern[0];
    bits_cbp1 <= coded_pattern[1];
  end

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n)
      bits_valid <= 1'b0;
    else
      bits_valid <= mb_last_v3;

  // Level read-out
  // Levels are stored as sign and magnitude and turned to two's complement
  // here, after the lane select, so only one pair of negators is needed.
  logic [2*LEVEL_W-1:0] selected_pair;

  always_comb begin
    selected_pair = '0;
    for (int lane = 0; lane < TRIAL_LANES; lane++)
      if (read_select[lane])
        selected_pair = selected_pair | read_pair[lane];
  end

  function automatic logic [LEVEL_W-1:0] signed_level(input logic [LEVEL_W-1:0] sign_magnitude);
    logic [LEVEL_W-1:0] magnitude;
    magnitude = {1'b0, sign_magnitude[LEVEL_W-2:0]};
    signed_level = sign_magnitude[LEVEL_W-1] ? -magnitude : magnitude;
  endfunction

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n)
      lvl_valid <= 1'b0;
    else
      lvl_valid <= |read_select;

  always_ff @(posedge clk_core) begin
    lvl_level0 <= signed_level(selected_pair[LEVEL_W-1:0]);
    lvl_level1 <= signed_level(selected_pair[2*LEVEL_W-1:LEVEL_W]);
  end

endmodule
