// Quantizer trial engine. Pairs enter on the west edge, are weighted once
// and broadcast to four trial partitions, each quantizing them at two
// candidate scales. The rate controller picks one candidate per macroblock
// from the bit totals and the channel's VBV record, and its levels leave on
// the east edge 224 edges after the first pair came in. The north link
// exchanges allocations and complexity messages on clk_mux.
module qte_top
  import qte_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      clk_mux,
  input  logic                      rst_core_n,
  input  logic                      rst_mux_n,

  input  logic                      in_valid,
  input  logic                      in_config,
  input  logic                      in_mb_start,
  input  logic [3:0]                in_channel,
  input  logic                      in_intra,
  input  logic                      in_slice_start,
  input  logic                      in_picture_start,
  input  logic [1:0]                in_picture_type,
  input  logic [COEF_W-1:0]         in_coef0,
  input  logic [COEF_W-1:0]         in_coef1,

  output logic                      out_valid,
  output logic                      out_mb_start,
  output logic [LEVEL_W-1:0]        out_level0,
  output logic [LEVEL_W-1:0]        out_level1,
  output logic [3:0]                out_channel,
  output logic [SCALE_CODE_W-1:0]   out_scale_code,
  output logic [BITS_W-1:0]         out_bit_count,
  output logic [5:0]                out_cbp,
  output logic [5:0]                out_error_flags,
  output logic [7:0]                out_drop_count,

  input  logic                      mux_alloc_valid,
  output logic                      mux_alloc_ready,
  input  logic [3:0]                mux_alloc_channel,
  input  logic [DRAIN_W-1:0]        mux_alloc_drain,
  output logic                      mux_cplx_valid,
  input  logic                      mux_cplx_ready,
  output logic [3:0]                mux_cplx_channel,
  output logic [1:0]                mux_cplx_picture_type,
  output logic [COMPLEXITY_W-1:0]   mux_cplx_complexity,
  output logic [PICTURE_BITS_W-1:0] mux_cplx_bits,
  output logic                      mux_cplx_overrun,

  input  logic                      scan_en,
  input  logic                      scan_mode,
  input  logic [20:0]               scan_in,
  output logic [20:0]               scan_out
);

  // Scan chains of the top are stitched after synthesis
  assign scan_out[20:16] = '0;

  // Resets
  logic       rst_n;
  logic [3:0] trial_rst_n;
  logic       link_rst_n;
  logic       link_stop_n;
  logic       core_up_mux;
  logic       link_up_core;

  qte_reset u_reset (
    .clk_core    (clk_core),
    .clk_mux     (clk_mux),
    .rst_core_n  (rst_core_n),
    .rst_mux_n   (rst_mux_n),
    .scan_mode   (scan_mode),
    .core_rst_n  (rst_n),
    .trial_rst_n (trial_rst_n),
    .link_rst_n  (link_rst_n),
    .link_stop_n (link_stop_n),
    .core_up_mux (core_up_mux),
    .link_up_core(link_up_core)
  );

  // Input and configuration
  logic                     channel_configured;
  logic                     channel_intra_vlc;
  logic [1:0]               channel_dc_precision;
  logic [2:0]               channel_intra_matrix;
  logic [2:0]               channel_nonintra_matrix;
  logic                     config_error;
  logic                     queue_overflow;
  logic                     word_valid;
  logic                     read_next;
  logic [7:0]               read_address_next;
  logic [3:0]               word_channel;
  logic [COEF_W-1:0]        word_data0;
  logic [COEF_W-1:0]        word_data1;
  logic                     pair_valid;
  logic                     pair_first;
  logic [7:0]               pair_index;
  logic [COEF_W-1:0]        pair_coef0;
  logic [COEF_W-1:0]        pair_coef1;
  logic [3:0]               mb_channel;
  logic                     mb_intra;
  logic                     mb_intra_vlc;
  logic [1:0]               mb_dc_precision;
  logic                     mb_dc_restart;
  logic                     mb_picture_start;
  logic [1:0]               mb_picture_type;
  logic                     mb_done;
  logic [5:0]               error_flags;
  logic [7:0]               drop_count;

  qte_input u_input (
    .clk                    (clk_core),
    .rst_n                  (rst_n),
    .in_valid               (in_valid),
    .in_config              (in_config),
    .in_mb_start            (in_mb_start),
    .in_channel             (in_channel),
    .in_intra               (in_intra),
    .in_slice_start         (in_slice_start),
    .in_picture_start       (in_picture_start),
    .in_picture_type        (in_picture_type),
    .in_coef0               (in_coef0),
    .in_coef1               (in_coef1),
    .channel_configured     (channel_configured),
    .channel_intra_vlc      (channel_intra_vlc),
    .channel_dc_precision   (channel_dc_precision),
    .channel_intra_matrix   (channel_intra_matrix),
    .channel_nonintra_matrix(channel_nonintra_matrix),
    .config_error           (config_error),
    .queue_overflow         (queue_overflow),
    .word_valid             (word_valid),
    .word_channel           (word_channel),
    .word_data0             (word_data0),
    .word_data1             (word_data1),
    .read_next              (read_next),
    .read_address_next      (read_address_next),
    .pair_valid             (pair_valid),
    .pair_first             (pair_first),
    .pair_index             (pair_index),
    .pair_coef0             (pair_coef0),
    .pair_coef1             (pair_coef1),
    .mb_channel             (mb_channel),
    .mb_intra               (mb_intra),
    .mb_intra_vlc           (mb_intra_vlc),
    .mb_dc_precision        (mb_dc_precision),
    .mb_dc_restart          (mb_dc_restart),
    .mb_picture_start       (mb_picture_start),
    .mb_picture_type        (mb_picture_type),
    .mb_done                (mb_done),
    .error_flags            (error_flags),
    .drop_count             (drop_count)
  );

  logic                     queue_full;
  logic                     queue_push;
  logic [1:0]               queue_kind;
  logic [3:0]               queue_channel;
  logic [FULLNESS_W-1:0]    queue_data;
  logic                     weight_write;
  logic [7:0]               weight_address;
  logic                     weight_odd;
  logic [15:0]              weight_reciprocal;
  logic                     scale_write;
  logic [2:0]               scale_candidate;
  logic [3:0]               scale_channel;
  logic [SCALE_CODE_W-1:0]  scale_code;
  logic [QUANT_SCALE_W-1:0] scale_quant;
  logic [SCALE_RECIP_W-1:0] scale_reciprocal;

  qte_config u_config (
    .clk                    (clk_core),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .word_valid             (word_valid),
    .word_channel           (word_channel),
    .word_data0             (word_data0),
    .word_data1             (word_data1),
    .channel_configured     (channel_configured),
    .channel_intra_vlc      (channel_intra_vlc),
    .channel_dc_precision   (channel_dc_precision),
    .channel_intra_matrix   (channel_intra_matrix),
    .channel_nonintra_matrix(channel_nonintra_matrix),
    .config_error           (config_error),
    .queue_full             (queue_full),
    .queue_push             (queue_push),
    .queue_kind             (queue_kind),
    .queue_channel          (queue_channel),
    .queue_data             (queue_data),
    .weight_write           (weight_write),
    .weight_address         (weight_address),
    .weight_odd             (weight_odd),
    .weight_reciprocal      (weight_reciprocal),
    .scale_write            (scale_write),
    .scale_candidate        (scale_candidate),
    .scale_channel          (scale_channel),
    .scale_code             (scale_code),
    .scale_quant            (scale_quant),
    .scale_reciprocal       (scale_reciprocal)
  );

  // Weighting and intra DC
  logic             dc_valid;
  logic             dc_sign;
  logic [10:0]      dc_magnitude;
  logic [4:0]       dc_bits;
  logic             weighted_valid;
  logic             weighted_mb_start;
  logic [3:0]       weighted_channel;
  logic             weighted_intra;
  logic             weighted_intra_vlc;
  logic             weighted_sign0;
  logic [MAG_W-1:0] weighted_mag0;
  logic             weighted_sign1;
  logic [MAG_W-1:0] weighted_mag1;
  logic [4:0]       weighted_dc_bits;

  qte_weight u_weight (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .read_next        (read_next),
    .read_address_next(read_address_next),
    .weight_write     (weight_write),
    .weight_address   (weight_address),
    .weight_odd       (weight_odd),
    .weight_reciprocal(weight_reciprocal),
    .pair_valid       (pair_valid),
    .pair_first       (pair_first),
    .pair_coef0       (pair_coef0),
    .pair_coef1       (pair_coef1),
    .mb_channel       (mb_channel),
    .mb_intra         (mb_intra),
    .mb_intra_vlc     (mb_intra_vlc),
    .dc_valid         (dc_valid),
    .dc_sign          (dc_sign),
    .dc_magnitude     (dc_magnitude),
    .dc_bits          (dc_bits),
    .out_valid        (weighted_valid),
    .out_mb_start     (weighted_mb_start),
    .out_channel      (weighted_channel),
    .out_intra        (weighted_intra),
    .out_intra_vlc    (weighted_intra_vlc),
    .out_sign0        (weighted_sign0),
    .out_mag0         (weighted_mag0),
    .out_sign1        (weighted_sign1),
    .out_mag1         (weighted_mag1),
    .out_dc_bits      (weighted_dc_bits)
  );

  qte_intra_dc u_intra_dc (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .pair_valid      (pair_valid),
    .pair_index      (pair_index),
    .pair_coef0      (pair_coef0),
    .mb_channel      (mb_channel),
    .mb_intra        (mb_intra),
    .mb_dc_precision (mb_dc_precision),
    .mb_dc_restart   (mb_dc_restart),
    .mb_done         (mb_done),
    .result_valid    (dc_valid),
    .result_sign     (dc_sign),
    .result_magnitude(dc_magnitude),
    .result_bits     (dc_bits)
  );

  // Broadcast
  logic [3:0]                    bc_valid;
  logic [3:0]                    bc_mb_start;
  logic [3:0][3:0]               bc_channel;
  logic [3:0]                    bc_intra;
  logic [3:0]                    bc_intra_vlc;
  logic [3:0]                    bc_sign0;
  logic [3:0][MAG_W-1:0]         bc_mag0;
  logic [3:0]                    bc_sign1;
  logic [3:0][MAG_W-1:0]         bc_mag1;
  logic [3:0][4:0]               bc_dc_bits;
  logic [3:0]                    bc_cfg_valid;
  logic [3:0][1:0]               bc_cfg_lane;
  logic [3:0][3:0]               bc_cfg_channel;
  logic [3:0][SCALE_CODE_W-1:0]  bc_cfg_scale_code;
  logic [3:0][QUANT_SCALE_W-1:0] bc_cfg_quant_scale;
  logic [3:0][SCALE_RECIP_W-1:0] bc_cfg_reciprocal;

  qte_broadcast u_broadcast (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .pair_valid        (weighted_valid),
    .pair_mb_start     (weighted_mb_start),
    .pair_channel      (weighted_channel),
    .pair_intra        (weighted_intra),
    .pair_intra_vlc    (weighted_intra_vlc),
    .pair_sign0        (weighted_sign0),
    .pair_mag0         (weighted_mag0),
    .pair_sign1        (weighted_sign1),
    .pair_mag1         (weighted_mag1),
    .pair_dc_bits      (weighted_dc_bits),
    .scale_write       (scale_write),
    .scale_candidate   (scale_candidate),
    .scale_channel     (scale_channel),
    .scale_code        (scale_code),
    .scale_quant       (scale_quant),
    .scale_reciprocal  (scale_reciprocal),
    .bc_valid          (bc_valid),
    .bc_mb_start       (bc_mb_start),
    .bc_channel        (bc_channel),
    .bc_intra          (bc_intra),
    .bc_intra_vlc      (bc_intra_vlc),
    .bc_sign0          (bc_sign0),
    .bc_mag0           (bc_mag0),
    .bc_sign1          (bc_sign1),
    .bc_mag1           (bc_mag1),
    .bc_dc_bits        (bc_dc_bits),
    .bc_cfg_valid      (bc_cfg_valid),
    .bc_cfg_lane       (bc_cfg_lane),
    .bc_cfg_channel    (bc_cfg_channel),
    .bc_cfg_scale_code (bc_cfg_scale_code),
    .bc_cfg_quant_scale(bc_cfg_quant_scale),
    .bc_cfg_reciprocal (bc_cfg_reciprocal)
  );

  // Partitions, u_trial0 south to u_trial3 north
  logic [3:0]                    rd_valid;
  logic [3:0]                    rd_lane;
  logic [3:0][LEVEL_ADDR_W-1:0]  rd_base;
  logic [3:0]                    bits_valid;
  logic [3:0][LEVEL_ADDR_W-1:0]  bits_base;
  logic [3:0][BITS_W-1:0]        bits_total0;
  logic [3:0][BITS_W-1:0]        bits_total1;
  logic [3:0][5:0]               bits_cbp0;
  logic [3:0][5:0]               bits_cbp1;
  logic [3:0][SCALE_CODE_W-1:0]  bits_scale_code0;
  logic [3:0][SCALE_CODE_W-1:0]  bits_scale_code1;
  logic [3:0][QUANT_SCALE_W-1:0] bits_quant_scale0;
  logic [3:0][QUANT_SCALE_W-1:0] bits_quant_scale1;
  logic [3:0]                    lvl_valid;
  logic [3:0][LEVEL_W-1:0]       lvl_level0;
  logic [3:0][LEVEL_W-1:0]       lvl_level1;

  qte_trial u_trial0 (
    .clk_core          (clk_core),
    .rst_core_n        (trial_rst_n[0]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .bc_valid          (bc_valid[0]),
    .bc_mb_start       (bc_mb_start[0]),
    .bc_channel        (bc_channel[0]),
    .bc_intra          (bc_intra[0]),
    .bc_intra_vlc      (bc_intra_vlc[0]),
    .bc_sign0          (bc_sign0[0]),
    .bc_mag0           (bc_mag0[0]),
    .bc_sign1          (bc_sign1[0]),
    .bc_mag1           (bc_mag1[0]),
    .bc_dc_bits        (bc_dc_bits[0]),
    .bc_cfg_valid      (bc_cfg_valid[0]),
    .bc_cfg_lane       (bc_cfg_lane[0]),
    .bc_cfg_channel    (bc_cfg_channel[0]),
    .bc_cfg_scale_code (bc_cfg_scale_code[0]),
    .bc_cfg_quant_scale(bc_cfg_quant_scale[0]),
    .bc_cfg_reciprocal (bc_cfg_reciprocal[0]),
    .rd_valid          (rd_valid[0]),
    .rd_lane           (rd_lane[0]),
    .rd_base           (rd_base[0]),
    .bits_valid        (bits_valid[0]),
    .bits_base         (bits_base[0]),
    .bits_total0       (bits_total0[0]),
    .bits_total1       (bits_total1[0]),
    .bits_cbp0         (bits_cbp0[0]),
    .bits_cbp1         (bits_cbp1[0]),
    .bits_scale_code0  (bits_scale_code0[0]),
    .bits_scale_code1  (bits_scale_code1[0]),
    .bits_quant_scale0 (bits_quant_scale0[0]),
    .bits_quant_scale1 (bits_quant_scale1[0]),
    .lvl_valid         (lvl_valid[0]),
    .lvl_level0        (lvl_level0[0]),
    .lvl_level1        (lvl_level1[0])
  );

  qte_trial u_trial1 (
    .clk_core          (clk_core),
    .rst_core_n        (trial_rst_n[1]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .bc_valid          (bc_valid[1]),
    .bc_mb_start       (bc_mb_start[1]),
    .bc_channel        (bc_channel[1]),
    .bc_intra          (bc_intra[1]),
    .bc_intra_vlc      (bc_intra_vlc[1]),
    .bc_sign0          (bc_sign0[1]),
    .bc_mag0           (bc_mag0[1]),
    .bc_sign1          (bc_sign1[1]),
    .bc_mag1           (bc_mag1[1]),
    .bc_dc_bits        (bc_dc_bits[1]),
    .bc_cfg_valid      (bc_cfg_valid[1]),
    .bc_cfg_lane       (bc_cfg_lane[1]),
    .bc_cfg_channel    (bc_cfg_channel[1]),
    .bc_cfg_scale_code (bc_cfg_scale_code[1]),
    .bc_cfg_quant_scale(bc_cfg_quant_scale[1]),
    .bc_cfg_reciprocal (bc_cfg_reciprocal[1]),
    .rd_valid          (rd_valid[1]),
    .rd_lane           (rd_lane[1]),
    .rd_base           (rd_base[1]),
    .bits_valid        (bits_valid[1]),
    .bits_base         (bits_base[1]),
    .bits_total0       (bits_total0[1]),
    .bits_total1       (bits_total1[1]),
    .bits_cbp0         (bits_cbp0[1]),
    .bits_cbp1         (bits_cbp1[1]),
    .bits_scale_code0  (bits_scale_code0[1]),
    .bits_scale_code1  (bits_scale_code1[1]),
    .bits_quant_scale0 (bits_quant_scale0[1]),
    .bits_quant_scale1 (bits_quant_scale1[1]),
    .lvl_valid         (lvl_valid[1]),
    .lvl_level0        (lvl_level0[1]),
    .lvl_level1        (lvl_level1[1])
  );

  qte_trial u_trial2 (
    .clk_core          (clk_core),
    .rst_core_n        (trial_rst_n[2]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .bc_valid          (bc_valid[2]),
    .bc_mb_start       (bc_mb_start[2]),
    .bc_channel        (bc_channel[2]),
    .bc_intra          (bc_intra[2]),
    .bc_intra_vlc      (bc_intra_vlc[2]),
    .bc_sign0          (bc_sign0[2]),
    .bc_mag0           (bc_mag0[2]),
    .bc_sign1          (bc_sign1[2]),
    .bc_mag1           (bc_mag1[2]),
    .bc_dc_bits        (bc_dc_bits[2]),
    .bc_cfg_valid      (bc_cfg_valid[2]),
    .bc_cfg_lane       (bc_cfg_lane[2]),
    .bc_cfg_channel    (bc_cfg_channel[2]),
    .bc_cfg_scale_code (bc_cfg_scale_code[2]),
    .bc_cfg_quant_scale(bc_cfg_quant_scale[2]),
    .bc_cfg_reciprocal (bc_cfg_reciprocal[2]),
    .rd_valid          (rd_valid[2]),
    .rd_lane           (rd_lane[2]),
    .rd_base           (rd_base[2]),
    .bits_valid        (bits_valid[2]),
    .bits_base         (bits_base[2]),
    .bits_total0       (bits_total0[2]),
    .bits_total1       (bits_total1[2]),
    .bits_cbp0         (bits_cbp0[2]),
    .bits_cbp1         (bits_cbp1[2]),
    .bits_scale_code0  (bits_scale_code0[2]),
    .bits_scale_code1  (bits_scale_code1[2]),
    .bits_quant_scale0 (bits_quant_scale0[2]),
    .bits_quant_scale1 (bits_quant_scale1[2]),
    .lvl_valid         (lvl_valid[2]),
    .lvl_level0        (lvl_level0[2]),
    .lvl_level1        (lvl_level1[2])
  );

  qte_trial u_trial3 (
    .clk_core          (clk_core),
    .rst_core_n        (trial_rst_n[3]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .bc_valid          (bc_valid[3]),
    .bc_mb_start       (bc_mb_start[3]),
    .bc_channel        (bc_channel[3]),
    .bc_intra          (bc_intra[3]),
    .bc_intra_vlc      (bc_intra_vlc[3]),
    .bc_sign0          (bc_sign0[3]),
    .bc_mag0           (bc_mag0[3]),
    .bc_sign1          (bc_sign1[3]),
    .bc_mag1           (bc_mag1[3]),
    .bc_dc_bits        (bc_dc_bits[3]),
    .bc_cfg_valid      (bc_cfg_valid[3]),
    .bc_cfg_lane       (bc_cfg_lane[3]),
    .bc_cfg_channel    (bc_cfg_channel[3]),
    .bc_cfg_scale_code (bc_cfg_scale_code[3]),
    .bc_cfg_quant_scale(bc_cfg_quant_scale[3]),
    .bc_cfg_reciprocal (bc_cfg_reciprocal[3]),
    .rd_valid          (rd_valid[3]),
    .rd_lane           (rd_lane[3]),
    .rd_base           (rd_base[3]),
    .bits_valid        (bits_valid[3]),
    .bits_base         (bits_base[3]),
    .bits_total0       (bits_total0[3]),
    .bits_total1       (bits_total1[3]),
    .bits_cbp0         (bits_cbp0[3]),
    .bits_cbp1         (bits_cbp1[3]),
    .bits_scale_code0  (bits_scale_code0[3]),
    .bits_scale_code1  (bits_scale_code1[3]),
    .bits_quant_scale0 (bits_quant_scale0[3]),
    .bits_quant_scale1 (bits_quant_scale1[3]),
    .lvl_valid         (lvl_valid[3]),
    .lvl_level0        (lvl_level0[3]),
    .lvl_level1        (lvl_level1[3])
  );

  // East configuration queue
  logic                  queue_pop;
  logic                  queue_valid;
  logic [1:0]            queue_head_kind;
  logic [3:0]            queue_head_channel;
  logic [FULLNESS_W-1:0] queue_head_data;

  qte_east_config u_east_config (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (queue_push),
    .push_kind   (queue_kind),
    .push_channel(queue_channel),
    .push_data   (queue_data),
    .full        (queue_full),
    .overflow    (queue_overflow),
    .pop         (queue_pop),
    .head_valid  (queue_valid),
    .head_kind   (queue_head_kind),
    .head_channel(queue_head_channel),
    .head_data   (queue_head_data)
  );

  // Rate decision
  logic                     alloc_request;
  logic [3:0]               alloc_channel;
  logic [DRAIN_W-1:0]       alloc_drain;
  logic                     alloc_acknowledge;
  logic [4:0]               step;
  logic [3:0]               current_channel;
  logic                     current_picture_start;
  logic [1:0]               current_picture_type;
  logic [1:0]               chosen_partition;
  logic                     chosen_lane;
  logic [LEVEL_ADDR_W-1:0]  chosen_base;
  logic [BITS_W-1:0]        chosen_bits;
  logic [5:0]               chosen_cbp;
  logic [SCALE_CODE_W-1:0]  chosen_scale_code;
  logic [QUANT_SCALE_W-1:0] chosen_quant_scale;

  qte_rate u_rate (
    .clk                  (clk_core),
    .rst_n                (rst_n),
    .link_up              (link_up_core),
    .mb_done              (mb_done),
    .mb_channel           (mb_channel),
    .mb_picture_start     (mb_picture_start),
    .mb_picture_type      (mb_picture_type),
    .bits_valid           (bits_valid),
    .bits_base            (bits_base),
    .bits_total0          (bits_total0),
    .bits_total1          (bits_total1),
    .bits_cbp0            (bits_cbp0),
    .bits_cbp1            (bits_cbp1),
    .bits_scale_code0     (bits_scale_code0),
    .bits_scale_code1     (bits_scale_code1),
    .bits_quant_scale0    (bits_quant_scale0),
    .bits_quant_scale1    (bits_quant_scale1),
    .queue_valid          (queue_valid),
    .queue_kind           (queue_head_kind),
    .queue_channel        (queue_head_channel),
    .queue_data           (queue_head_data),
    .queue_pop            (queue_pop),
    .alloc_request        (alloc_request),
    .alloc_channel        (alloc_channel),
    .alloc_drain          (alloc_drain),
    .alloc_acknowledge    (alloc_acknowledge),
    .step                 (step),
    .current_channel      (current_channel),
    .current_picture_start(current_picture_start),
    .current_picture_type (current_picture_type),
    .chosen_partition     (chosen_partition),
    .chosen_lane          (chosen_lane),
    .chosen_base          (chosen_base),
    .chosen_bits          (chosen_bits),
    .chosen_cbp           (chosen_cbp),
    .chosen_scale_code    (chosen_scale_code),
    .chosen_quant_scale   (chosen_quant_scale)
  );

  // Complexity
  logic                      message_request;
  logic                      message_acknowledge;
  logic [3:0]                message_channel;
  logic [1:0]                message_picture_type;
  logic                      message_overrun;
  logic [COMPLEXITY_W-1:0]   message_complexity;
  logic [PICTURE_BITS_W-1:0] message_bits;

  qte_complexity u_complexity (
    .clk                  (clk_core),
    .rst_n                (rst_n),
    .link_up              (link_up_core),
    .mb_done              (mb_done),
    .step                 (step),
    .current_channel      (current_channel),
    .current_picture_start(current_picture_start),
    .current_picture_type (current_picture_type),
    .chosen_bits          (chosen_bits),
    .chosen_quant_scale   (chosen_quant_scale),
    .message_request      (message_request),
    .message_acknowledge  (message_acknowledge),
    .message_channel      (message_channel),
    .message_picture_type (message_picture_type),
    .message_overrun      (message_overrun),
    .message_complexity   (message_complexity),
    .message_bits         (message_bits)
  );

  // Read-out and east output
  qte_output u_output (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .step             (step),
    .current_channel  (current_channel),
    .chosen_partition (chosen_partition),
    .chosen_lane      (chosen_lane),
    .chosen_base      (chosen_base),
    .chosen_bits      (chosen_bits),
    .chosen_cbp       (chosen_cbp),
    .chosen_scale_code(chosen_scale_code),
    .rd_valid         (rd_valid),
    .rd_lane          (rd_lane),
    .rd_base          (rd_base),
    .lvl_valid        (lvl_valid),
    .lvl_level0       (lvl_level0),
    .lvl_level1       (lvl_level1),
    .error_flags      (error_flags),
    .drop_count       (drop_count),
    .out_valid        (out_valid),
    .out_mb_start     (out_mb_start),
    .out_level0       (out_level0),
    .out_level1       (out_level1),
    .out_channel      (out_channel),
    .out_scale_code   (out_scale_code),
    .out_bit_count    (out_bit_count),
    .out_cbp          (out_cbp),
    .out_error_flags  (out_error_flags),
    .out_drop_count   (out_drop_count)
  );

  // North link
  qte_link u_link (
    .clk                  (clk_mux),
    .rst_n                (link_rst_n),
    .link_stop_n          (link_stop_n),
    .core_up              (core_up_mux),
    .mux_alloc_valid      (mux_alloc_valid),
    .mux_alloc_ready      (mux_alloc_ready),
    .mux_alloc_channel    (mux_alloc_channel),
    .mux_alloc_drain      (mux_alloc_drain),
    .mux_cplx_valid       (mux_cplx_valid),
    .mux_cplx_ready       (mux_cplx_ready),
    .mux_cplx_channel     (mux_cplx_channel),
    .mux_cplx_picture_type(mux_cplx_picture_type),
    .mux_cplx_complexity  (mux_cplx_complexity),
    .mux_cplx_bits        (mux_cplx_bits),
    .mux_cplx_overrun     (mux_cplx_overrun),
    .alloc_request        (alloc_request),
    .alloc_channel        (alloc_channel),
    .alloc_drain          (alloc_drain),
    .alloc_acknowledge    (alloc_acknowledge),
    .message_request      (message_request),
    .message_acknowledge  (message_acknowledge),
    .message_channel      (message_channel),
    .message_picture_type (message_picture_type),
    .message_overrun      (message_overrun),
    .message_complexity   (message_complexity),
    .message_bits         (message_bits)
  );

endmodule
