// Broadcast of weighted pairs and scale table writes to the four partitions.
// The root register sits in the west strip and drives one register beside
// each partition's west pins, so every partition has its own load. A scale
// write goes only to the partition of its candidate.
module qte_broadcast
  import qte_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           pair_valid,
  input  logic                           pair_mb_start,
  input  logic [3:0]                     pair_channel,
  input  logic                           pair_intra,
  input  logic                           pair_intra_vlc,
  input  logic                           pair_sign0,
  input  logic [MAG_W-1:0]               pair_mag0,
  input  logic                           pair_sign1,
  input  logic [MAG_W-1:0]               pair_mag1,
  input  logic [4:0]                     pair_dc_bits,

  input  logic                           scale_write,
  input  logic [2:0]                     scale_candidate,
  input  logic [3:0]                     scale_channel,
  input  logic [SCALE_CODE_W-1:0]        scale_code,
  input  logic [QUANT_SCALE_W-1:0]       scale_quant,
  input  logic [SCALE_RECIP_W-1:0]       scale_reciprocal,

  output logic [3:0]                     bc_valid,
  output logic [3:0]                     bc_mb_start,
  output logic [3:0][3:0]                bc_channel,
  output logic [3:0]                     bc_intra,
  output logic [3:0]                     bc_intra_vlc,
  output logic [3:0]                     bc_sign0,
  output logic [3:0][MAG_W-1:0]          bc_mag0,
  output logic [3:0]                     bc_sign1,
  output logic [3:0][MAG_W-1:0]          bc_mag1,
  output logic [3:0][4:0]                bc_dc_bits,
  output logic [3:0]                     bc_cfg_valid,
  output logic [3:0][1:0]                bc_cfg_lane,
  output logic [3:0][3:0]                bc_cfg_channel,
  output logic [3:0][SCALE_CODE_W-1:0]   bc_cfg_scale_code,
  output logic [3:0][QUANT_SCALE_W-1:0]  bc_cfg_quant_scale,
  output logic [3:0][SCALE_RECIP_W-1:0]  bc_cfg_reciprocal
);

  // Root register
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
  logic [2:0]               cfg_candidate_q;
  logic [3:0]               cfg_channel_q;
  logic [SCALE_CODE_W-1:0]  cfg_code_q;
  logic [QUANT_SCALE_W-1:0] cfg_quant_q;
  logic [SCALE_RECIP_W-1:0] cfg_reciprocal_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      valid_q <= pair_valid;
      cfg_valid_q <= scale_write;
    end

  always_ff @(posedge clk) begin
    mb_start_q <= pair_mb_start;
    channel_q <= pair_channel;
    intra_q <= pair_intra;
    intra_vlc_q <= pair_intra_vlc;
    sign0_q <= pair_sign0;
    mag0_q <= pair_mag0;
    sign1_q <= pair_sign1;
    mag1_q <= pair_mag1;
    dc_bits_q <= pair_dc_bits;
    cfg_candidate_q <= scale_candidate;
    cfg_channel_q <= scale_channel;
    cfg_code_q <= scale_code;
    cfg_quant_q <= scale_quant;
    cfg_reciprocal_q <= scale_reciprocal;
  end

  // One register beside each partition
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        bc_valid[p] <= 1'b0;
        bc_cfg_valid[p] <= 1'b0;
      end else begin
        bc_valid[p] <= valid_q;
        bc_cfg_valid[p] <= cfg_valid_q && cfg_candidate_q[2:1] == 2'(p);
      end

    always_ff @(posedge clk) begin
      bc_mb_start[p] <= mb_start_q;
      bc_channel[p] <= channel_q;
      bc_intra[p] <= intra_q;
      bc_intra_vlc[p] <= intra_vlc_q;
      bc_sign0[p] <= sign0_q;
      bc_mag0[p] <= mag0_q;
      bc_sign1[p] <= sign1_q;
      bc_mag1[p] <= mag1_q;
      bc_dc_bits[p] <= dc_bits_q;
      bc_cfg_lane[p] <= {1'b0, cfg_candidate_q[0]};
      bc_cfg_channel[p] <= cfg_channel_q;
      bc_cfg_scale_code[p] <= cfg_code_q;
      bc_cfg_quant_scale[p] <= cfg_quant_q;
      bc_cfg_reciprocal[p] <= cfg_reciprocal_q;
    end
  end

endmodule
